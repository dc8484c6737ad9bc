# ----------------------------------------------------------------------
# global_route.tcl: global routing and repair on its parasitics
# ----------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage cts $repair_corners

set block [ord::get_db_block]

# ======================================================================
# Setup
# ======================================================================

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

# ======================================================================
# Constant and test control nets
# ======================================================================

# Synthesis leaves one tie cell of each kind, and the low one drove 136
# pins at a slew of 2.7 ns. Each load gets a tie cell of its own.
foreach tie [list $tie_low_cell $tie_high_cell] {
  set port [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
  if {![llength $port]} {
    error "no Liberty pin [join $tie /]"
  }
  repair_tie_fanout [lindex $port 0]
}

# The repairs since placement read the functional constraints, whose
# case analysis keeps them off the scan_en and test_mode trees. Those
# trees are repaired once more here with it lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization_pct
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

# ======================================================================
# Global routing
# ======================================================================

# A congested result is kept for inspection under another name, and the
# stage stops there
pin_access
tee -variable route_log [list global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build_dir/reports/grt_congestion.rpt -allow_congestion -verbose]
set first_overflow [routed_overflow $route_log]
if {$first_overflow > 0} {
  write_db $build_dir/grt_congested.odb
  error "global routing left $first_overflow overflow"
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set pre_repair [list \
  "setup worst slack before repair" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  "hold worst slack before repair" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]]

# ======================================================================
# Repair
# ======================================================================

repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
  -max_utilization $repair_max_utilization_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

# Setup repair with every move on global-route parasitics ran over 30
# minutes on 170 endpoints without ending. Flavor swaps and sizing alone
# took the extracted design of run T8 from -82.4 to -29.3 ps in the ECO
# stage, so they are made here too, ahead of detailed routing: run T8
# reached the router 70 ps short. The detailed placement below
# legalizes the sized cells. Every failing endpoint is repaired, as at
# placement and after the tree: in trial T18b the worst 5% left 698
# endpoints failing at placement, and all of them 23 (trial T18c).
estimate_parasitics -global_routing
set route_repair_tns_pct 100
repair_timing -setup -setup_margin $setup_slack_margin_ps -repair_tns $route_repair_tns_pct \
  -sequence "vt_swap,sizeup" -skip_gate_cloning -max_utilization $repair_max_utilization_pct
set setup_after_repair [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Chain hold with the case analysis lifted, then functional hold, as
# after the tree
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_slack_margin_ps \
  -max_utilization $repair_max_utilization_pct
set chain_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_slack_margin_ps \
  -max_utilization $repair_max_utilization_pct

global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental \
  -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt -verbose]
set final_overflow [routed_overflow $route_log $first_overflow]

check_placement -verbose
global_connect

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -global_routing
set report $build_dir/reports/grt.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report
foreach corner $repair_corners {
  report_checks -path_delay min -group_path_count 5 -scenes [string tolower $corner] \
    -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wire_length -global_route -summary >> $report

report_stage grt $repair_corners [concat $pre_repair [list \
  "overflow first pass" $first_overflow \
  "overflow after repair" $final_overflow \
  "setup worst slack after setup repair" [format "%.1f ps" $setup_after_repair] \
  "chain hold after repair" [format "%.1f ps" $chain_hold]]]

if {$final_overflow > 0} {
  write_db $build_dir/grt_congested.odb
  error "global routing after repair left $final_overflow overflow"
}
save_stage grt
