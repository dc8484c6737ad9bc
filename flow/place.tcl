# ----------------------------------------------------------------------
# place.tcl: timing repair and detailed placement
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage clone

set block [ord::get_db_block]

# ======================================================================
# Setup
# ======================================================================

set_dont_use $dont_use_cells
unset_dont_use $scan_flop_sizes
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# The platform's clock wire is far more resistive than the M5 that the
# tree will use
set_wire_rc -clock -layer $clock_wire_layer
scale_signal_wire_rc $estimate_wire_scale

# ======================================================================
# Repair
# ======================================================================

# Timing repair here takes the worst endpoints alone; the full repair
# follows the clock tree, where the clock skew is known
estimate_parasitics -placement
set_max_fanout $place_max_fanout [current_design]

# The functional constraints hold scan_en and test_mode by case
# analysis, which kept buffer_ports and keeps the repair off their nets,
# yet the shift mode times both against its budget. Each gets its port
# buffer here, inside the core below its pin, and their trees are built
# behind it with the case analysis lifted.
set core_top [micron [[$block getCoreArea] yMax]]
foreach port {scan_en test_mode} {
  set pin [[$block findBTerm $port] getBBox]
  insert_buffer -buffer_cell [lindex $buffer_cell 0] -net $port -buffer_name input_$port \
    -location [list [micron [expr {([$pin xMin] + [$pin xMax]) / 2}]] [expr {$core_top - 1.0}]]
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
  -max_utilization $repair_max_utilization_pct
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Gate cloning copies a gate and so adds a sink to each net that feeds
# it: in run T8 it took a register clone from 15 to 16 sinks here and to
# 17 once stitching added its chain successor. It stays off from the
# clone stage on.
#
# Every failing endpoint is repaired here, not the worst 5% of them. The
# fan-out bound's buffers cost 2,399 endpoints in trial T18b; repairing
# 119 of them left -46.2 ps and 698 failing endpoints, most behind two or
# three of those buffers. Repairing all of them (trial T18c, on T18b's
# clone database) ended at -4.7 ps with 10 failing endpoints, the same
# cell area, and a run time no longer (runs/t18_repair_trial.rst).
set place_repair_tns_pct 100
repair_timing -setup -setup_margin $setup_slack_margin_ps -repair_tns $place_repair_tns_pct \
  -skip_gate_cloning -max_utilization $repair_max_utilization_pct

# ======================================================================
# Test controls in shift mode
# ======================================================================

# The shift mode times scan_en and test_mode against 2.25 ns budgets,
# and the path from test_mode through the reset select to reg_ack has
# only 350 ps between the two north-edge pins. The functional
# constraints hold both pins, so the shift constraints replace them for
# this repair alone. Before the tree no port delay has a reference pin,
# so the clocks, and every delay and exception on them, can be deleted
# here; the scan-port exceptions of the functional file are unset by
# hand. The margin covers the later stages, which time func alone.
set shift_setup_margin_ps 30
delete_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
sta::unset_path_exceptions -setup -from [get_ports scan_in*]
sta::unset_path_exceptions -setup -to [get_ports scan_out*]
load_constraints constraints/expander_shift.sdc
estimate_parasitics -placement
set shift_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
repair_timing -setup -setup_margin $shift_setup_margin_ps -skip_gate_cloning \
  -max_utilization $repair_max_utilization_pct
set shift_after [sta::time_sta_ui [sta::worst_slack_cmd max]]

delete_clock [all_clocks]
load_constraints constraints/expander_func.sdc

# ======================================================================
# Detailed placement
# ======================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constraints

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
set report $build_dir/reports/place.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $build_dir/reports/place_summary.txt w]
set areas [placed_areas]
puts $summary [format "%-26s %10.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "%-26s %10.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "%-26s %10.1f ps" "shift setup before repair" $shift_before]
puts $summary [format "%-26s %10.1f ps" "shift setup after repair" $shift_after]
puts $summary [format "%-26s %10.1f um2" "standard cells" [dict get $areas cells]]
puts $summary [format "%-26s %10.1f %%" utilization [utilization_pct]]
set cell_count 0
foreach flavor $vt_flavors {
  set count($flavor) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cell_count
  foreach flavor $vt_flavors {
    if {[string match *_ASAP7_75t_$flavor [$master getName]]} {
      incr count($flavor)
    }
  }
}
puts $summary [format "%-26s %10d" cells $cell_count]
foreach flavor $vt_flavors {
  puts $summary [format "%-26s %10.1f %%" "${flavor}VT share" [expr {100.0 * $count($flavor) / $cell_count}]]
}
close $summary
puts [exec cat $build_dir/reports/place_summary.txt]

save_stage place
