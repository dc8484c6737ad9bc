# ----------------------------------------------------------------------
# probe_clock_flavor.tcl: setup and hold with the clock tree's buffers
# and clock gates swapped to SLVT, as a probe
# ----------------------------------------------------------------------

# Usage (from the repository root, with a built design):
#   PROBE_SPEF=<extraction of the routed database> \
#     openroad -no_init -no_splash -exit scripts/probe_clock_flavor.tcl
#
# Reads the routed database and the given extraction at the repair
# corners, prints setup at SS and hold at SS and FF, swaps every LVT or
# RVT buffer, inverter and clock gate that drives a clock net to its SLVT
# flavor (same footprint, so the wires stay), and prints the figures
# again with the worst setup path. Nothing is written. A flavor swap
# shortens the clock tree's insertion, and with it the part of each path's
# clock that the on-chip variation derates late at launch and early at
# capture beyond the common path.

source flow/common.tcl
set ::clock_tree_built 1
load_stage route $repair_corners
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner [string tolower $corner] $::env(PROBE_SPEF)
}

proc figures {when} {
  set ss [sta::find_scene ss]
  set ff [sta::find_scene ff]
  puts [format "PROBE %s: setup SS %.1f ps, TNS %.3f ns, hold SS %.1f ps, hold FF %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_scene $ss max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]] / 1000.0}] \
    [sta::time_sta_ui [sta::worst_slack_scene $ss min]] \
    [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]
}

figures "as routed"
set swapped [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG|INV)\S*_ASAP7_75t_(L|R)$} $master]} {
    continue
  }
  set drives_clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set drives_clock 1
    }
  }
  if {$drives_clock} {
    set flavor [regsub {_(L|R)$} $master {_SL}]
    replace_cell [$inst getName] $flavor
    dict incr swapped "$master to $flavor"
  }
}
puts "PROBE swapped: $swapped"
figures "clock cells in SLVT"
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1
