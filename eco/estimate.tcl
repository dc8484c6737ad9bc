# ----------------------------------------------------------------------
# estimate.tcl: timing of the placed ECO before routing
# ----------------------------------------------------------------------

# Reads an ECO stage's database (ESTIMATE_STAGE) at one corner with the
# start design's extraction (ESTIMATE_SPEF). Nets that kept their pins
# take the extraction; new and rewired nets, which the SPEF lacks or
# whose pins differ, are estimated from placement. Writes the worst
# paths through the new cells.

source flow/common.tcl
set ::clock_tree_built 1

set corner [expr {[info exists ::env(ESTIMATE_CORNER)] ? $::env(ESTIMATE_CORNER) : "SS"}]
foreach lib [concat [cell_liberty_files $corner] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $build_dir/$::env(ESTIMATE_STAGE).odb
load_constraints constraints/expander_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

# Rewired start nets lose the extraction of their old pins
set rewired {}
foreach stage {netlist place scan clock} {
  set file $build_dir/reports/rewired_$stage.txt
  if {[file exists $file]} {
    foreach name [split [exec cat $file] "\n"] {
      if {$name ne ""} {
        lappend rewired $name
      }
    }
  }
}
set drop_file $build_dir/reports/estimate_rewired.txt
set channel [open $drop_file w]
puts $channel [join $rewired \n]
close $channel
set spef $build_dir/estimate_kept.spef
puts [exec python3 scripts/spef_subset.py --spef $::env(ESTIMATE_SPEF) --drop $drop_file --out $spef]
estimate_parasitics -placement
read_spef $spef

set new_nets {}
foreach line [split [exec cat $build_dir/reports/eco_netlist.txt] "\n"] {
  if {[lindex $line 0] eq "net"} {
    lappend new_nets [lindex $line 1]
  }
}
set through [get_nets $new_nets]
puts "estimate: [llength $new_nets] new nets, [llength $rewired] rewired start nets"

set report $build_dir/reports/estimate_[string tolower $corner]_$::env(ESTIMATE_STAGE).txt
report_checks -path_delay max -through $through -group_path_count 10 \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -through $through -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
puts [exec grep -m 4 "slack" $report]
