# ----------------------------------------------------------------------
# eco.tcl: timing repair on the routed design, with extracted parasitics
# ----------------------------------------------------------------------

# The routed design is extracted, setup and hold are repaired on those
# parasitics at SS and FF (hold in shift mode too), the nets whose cells
# were added, resized or moved are routed again globally, and the
# detailed router then routes every signal net from the guides. The
# final stage extracts the result.

source flow/common.tcl
set ::clock_tree_built 1
load_stage route $repair_corners

set block [ord::get_db_block]

# ======================================================================
# Extraction and global routing
# ======================================================================

# The global router routes the whole design again before the repair. A
# database read from disk gives the router no routes of its own, and a
# repair without them stopped with RSZ-0074 or crashed in the router's
# net callbacks.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
tee -variable route_log [list global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt -allow_congestion -verbose]
set eco_overflow [routed_overflow $route_log]
if {$eco_overflow > 0} {
  error "global routing in the ECO left $eco_overflow overflow"
}
# Changed nets are estimated by placement: global-route estimates read
# about half again the extracted delay and turned a repair of run T5's
# routed design from -48.1 to -64.2 ps
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner [string tolower $corner] $build_dir/eco.spef
}

proc shift_hold {} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $slack
}

proc slack_figures {when} {
  global repair_corners
  set figures {}
  foreach corner $repair_corners {
    set scene [sta::find_scene [string tolower $corner]]
    foreach {check side} {setup max hold min} {
      if {$check eq "setup" && $corner ne [lindex $repair_corners 0]} {
        continue
      }
      lappend figures "$check worst slack $corner $when" \
        [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      lappend figures "$check total negative $corner $when" \
        [format "%.3f ns" [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] / 1000.0}]]
    }
  }
  lappend figures "shift hold $when" [format "%.1f ps" [shift_hold]]
  return $figures
}

set before [slack_figures "before repair"]
puts [join $before \n]

# ======================================================================
# Repair
# ======================================================================

# Cells and their places before the repair, to find what it changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}

# Each signal net's pins, to find nets that the repair rewired
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states]
set pins_before  [net_pins]

# Slew is repaired on the extracted nets. Setup is repaired by buffer
# removal, sizing and flavor swaps, without buffering, because buffering
# moves stopped with RSZ-0074 on a 116-pin net in run T7. Buffer removal
# serves a net that the placement repair buffered far from its driver: in
# run T10 a divider digit ran 66 um west to a BUFx24 and back to sinks
# beside its driver, and on T10's global-route database with placement
# estimates, removing that buffer took the worst slack from -37.3 to
# -25.8 ps, where sizing and swaps alone left it at -37.3 ps.
set_dont_use $dont_use_cells
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
  -max_utilization $repair_max_utilization_pct
repair_timing -setup -setup_margin $setup_slack_margin_ps -repair_tns $repair_tns_pct \
  -sequence "unbuffer,vt_swap,sizeup" -max_utilization $repair_max_utilization_pct
repair_timing -hold -hold_margin $hold_slack_margin_ps -max_utilization $repair_max_utilization_pct
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_slack_margin_ps -max_utilization $repair_max_utilization_pct
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Cells that the repair left in place stay put while the new and
# resized ones are legalized around them
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
global_route -start_incremental
detailed_placement

# A flavor swap keeps the footprint and pins of its cell, so its wires
# stay. Every other change takes the wires off its nets ahead of the end
# of the incremental global route, which routes only the nets that lack
# wires. Run T8 took them off afterwards: the global router gave 5,598 um
# of guides for 5,270 bare nets, and the detailed router met 4.8 million
# violations and stopped (checkConnectivity break on 1,422 nets).
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master {}]
}

set cells_after [cell_states]
set pins_after  [net_pins]
set touched [dict create]
set flavor_swaps 0
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name]} {
    set old [dict get $cells_before $name]
    if {$old eq $state} {
      continue
    }
    if {[lrange $old 1 end] eq [lrange $state 1 end]
        && [footprint [lindex $old 0]] eq [footprint [lindex $state 0]]} {
      incr flavor_swaps
      continue
    }
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
set cells_added   [llength [lmap name [dict keys $cells_after] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]
set cells_removed [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
set cells_changed [llength [lmap name [dict keys $cells_after] {
  expr {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [dict get $cells_after $name] ? $name : [continue]}}]]
puts "eco: $cells_added cells added, $cells_removed removed, $cells_changed resized or moved ($flavor_swaps flavor swaps in place), [dict size $touched] nets with new guides"

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

tee -variable route_log [list global_route -end_incremental \
  -congestion_report_file $build_dir/reports/eco_congestion_repair.rpt -verbose]
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
set eco_overflow [routed_overflow $route_log $eco_overflow]
if {$eco_overflow > 0} {
  error "global routing after the repair left $eco_overflow overflow"
}
check_placement -verbose
global_connect
check_supplies

# ======================================================================
# Routing
# ======================================================================

# Every signal net is routed again, globally and then in detail, as in the
# global and detailed route stages. The incremental route of the touched
# nets alone crashed in run T8. In run T9 the detailed route of every net
# on the guides of the incremental global route ended with no violation
# but with unrouted nets. That route had given new guides to only 821 of
# the 1,581 touched nets, the likely cause; the nets were not listed.
set wires_destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires_destroyed
  }
}
puts "eco: wires of $wires_destroyed nets taken off ahead of routing"

pin_access
tee -variable route_log [list global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build_dir/reports/eco_congestion_final.rpt -allow_congestion -verbose]
set eco_overflow [routed_overflow $route_log $eco_overflow]
if {$eco_overflow > 0} {
  error "global routing of the repaired design left $eco_overflow overflow"
}
set drc_report $build_dir/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations \
  -drc_report_iter_step 5 -verbose 1
set drc_count 0
if {[file exists $drc_report]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
write_db $build_dir/eco_unchecked.odb
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets after the ECO"
}
set antenna_count [check_antennas -report_file $build_dir/reports/eco_antennas.txt]
if {$antenna_count > 0} {
  error "$antenna_count nets break antenna rules after the ECO"
}

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -global_routing
set after [slack_figures "after repair, global-route estimate"]
set report $build_dir/reports/eco.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report
foreach corner $repair_corners {
  report_checks -path_delay min -group_path_count 5 -scenes [string tolower $corner] \
    -digits 1 >> $report
}
report_stage eco $repair_corners [concat $before $after [list \
  "cells added" $cells_added \
  "cells removed" $cells_removed \
  "cells resized or moved" $cells_changed \
  "nets with new guides" [dict size $touched] \
  "overflow" $eco_overflow \
  "router violations" $drc_count \
  "antenna violations" $antenna_count]]

save_stage eco
