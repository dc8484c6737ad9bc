# ----------------------------------------------------------------------
# extract.tcl: parasitics and antenna check of a routed database, in a
# process of its own
# ----------------------------------------------------------------------

# Reads the database EXTRACT_ODB and writes EXTRACT_SPEF. With
# EXTRACT_ANTENNAS set, it first checks antennas into that report and
# prints their count.
#
# The extractor rewrites every net's wires in the database that it reads
# as ordered paths, and the rewritten wires break the routing rules: on
# run T11's routed database the detailed router's own check found no
# violation before extract_parasitics and 37,268 after it, in the same
# session (corner spacing, end-of-line, shorts to the M2 rails). The ECO
# stage therefore extracts in this separate process and never saves or
# routes a database that has been extracted.

source flow/common.tcl

read_db $::env(EXTRACT_ODB)
if {[info exists ::env(EXTRACT_ANTENNAS)]} {
  set antenna_count [check_antennas -report_file $::env(EXTRACT_ANTENNAS)]
  puts "ANTENNA VIOLATIONS $antenna_count"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "EXTRACTED $::env(EXTRACT_SPEF)"
