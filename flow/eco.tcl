# ----------------------------------------------------------------------
# eco.tcl: timing repair on the routed database
# ----------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage route $repair_corners

set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer

# ======================================================================
# Extracted parasitics
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_input.spef
foreach corner $repair_corners {
  read_spef -corner [string tolower $corner] $build_dir/eco_input.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set pre_eco [list \
  "setup worst slack before" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  "hold worst slack before" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]]

# ======================================================================
# Repair
# ======================================================================

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_slack_margin_ps -repair_tns $repair_tns_pct \
  -max_utilization $repair_max_utilization_pct
repair_timing -hold -hold_margin $hold_slack_margin_ps \
  -max_utilization $repair_max_utilization_pct
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_slack_margin_ps \
  -max_utilization $repair_max_utilization_pct
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and resized cells move: the others are locked while the
# placer legalizes, and placed again after it
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Every net on a changed cell loses its wires and is routed again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
}
puts "ECO: [llength $changed] new or resized cells, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# ======================================================================
# Routing
# ======================================================================

set drc_report $build_dir/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1
if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

set drc_count 0
if {[file exists $drc_report]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
report_stage eco $repair_corners [concat $pre_eco [list \
  "changed cells" [llength $changed] \
  "rerouted nets" [dict size $rerouted] \
  "router violations" $drc_count]]

save_stage eco
