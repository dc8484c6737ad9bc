# ----------------------------------------------------------------------
# router_window_check.tcl: the detailed router's design-rule check on a
# window of a routed database, as a diagnostic
# ----------------------------------------------------------------------

# Usage (from the repository root):
#   CHECK_ODB=<database> CHECK_REPORT=<report> [CHECK_WINDOW="x0 y0 x1 y1"]
#   [CHECK_EXTRACT=1] openroad -no_init -no_splash -exit scripts/router_window_check.tcl
#
# The window is in micrometres (default 55 155 80 175, a window of the
# arc and join units). With CHECK_EXTRACT=1 the database is extracted
# first, in the same session, to show what the extractor does to the
# wires that it reads. Prints "MARKERS <count>". This is a diagnostic of
# the flow's own databases; the sign-off routing check is the sign-off
# command's.

source flow/common.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EXTRACT)] && $::env(CHECK_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
}
set window {55 155 80 175}
if {[info exists ::env(CHECK_WINDOW)]} {
  set window $::env(CHECK_WINDOW)
}
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
drt::check_drc -box [lmap value $window {dbu $value}] -output_file $::env(CHECK_REPORT) \
  -marker_name window_check
puts "MARKERS [[$block findMarkerCategory window_check] getMarkerCount]"
