# ----------------------------------------------------------------------
# eco.tcl: timing repair on the routed design, with extracted parasitics
# ----------------------------------------------------------------------

# The routed design is extracted and repaired in one or two rounds. Each
# round repairs on the extraction of the wires as they are. The nets whose
# cells were added, resized or moved, or whose pins changed, lose their
# wires and get new guides from the global router; every other net keeps
# its guides, and the detailed router routes every net again on them. A
# second round, run only when the first round's
# wires break a slew or capacitance limit or leave hold below two thirds
# of its margin, repairs those on the extraction of the first round's
# wires, with setup repair by flavor swaps only. Every extraction runs in
# a process of its own (flow/extract.tcl), since the extractor rewrites
# the wires of the database that it reads; this session's wires are
# therefore always the detailed router's. The final stage extracts again.

source flow/common.tcl
set ::clock_tree_built 1
load_stage route $repair_corners

set block [ord::get_db_block]

# ======================================================================
# Figures
# ======================================================================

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
  lappend figures "slew violations $when" [sta::max_slew_violation_count]
  lappend figures "capacitance violations $when" [sta::max_capacitance_violation_count]
  return $figures
}

# A routed database on disk is extracted by flow/extract.tcl in a process
# of its own, which also checks its antennas, and the result is read at
# each repair corner. Nets that a repair changes are then estimated by
# placement: global-route estimates read about half again the extracted
# delay and turned a repair of run T5's routed design from -48.1 to
# -64.2 ps. Returns the antenna count.
proc extract_routed {name odb} {
  global build_dir repair_corners
  set spef $build_dir/$name.spef
  set log $build_dir/logs/${name}_extract.log
  file delete -force $spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_ANTENNAS) $build_dir/reports/${name}_antennas.txt
  exec openroad -no_init -no_splash -exit flow/extract.tcl >& $log
  unset ::env(EXTRACT_ODB) ::env(EXTRACT_SPEF) ::env(EXTRACT_ANTENNAS)
  set text [exec cat $log]
  if {![file exists $spef] || ![regexp -line {^ANTENNA VIOLATIONS (\d+)$} $text -> antenna_count]} {
    error "extraction of $odb gave no parasitics or no antenna count, see $log"
  }
  estimate_parasitics -placement
  foreach corner $repair_corners {
    read_spef -corner [string tolower $corner] $spef
  }
  return $antenna_count
}

# ======================================================================
# Changes made by a repair
# ======================================================================

# Cells and their places before a repair, to find what it changed
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}

# Each signal net's pins, to find nets that a repair rewired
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

# A flavor swap keeps the footprint and pins of its cell, so its wires
# stay
proc footprint {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master {}]
}

# ======================================================================
# One round: repair, legalize, route the changed nets
# ======================================================================

# The global router routes only nets without wires and keeps the guides
# of the rest: on run T10's routed database, with the wires of 20 nets
# taken off, it routed those 20 and left the guides of the other 176,514
# in place. So the touched nets lose their wires and one plain global
# route gives them new guides, while every other net keeps the guides
# that its wires were routed on. The incremental session serves no
# routed database here: opened on one, it holds no routes, and the first
# buffer removal then stopped with GRT-0703.
proc eco_round {round setup_sequence} {
  global build_dir dont_use_cells slew_margin_pct cap_margin_pct repair_max_utilization_pct \
    setup_slack_margin_ps repair_tns_pct hold_slack_margin_ps detail_route_iterations
  set block [ord::get_db_block]
  set cells_before [cell_states]
  set pins_before  [net_pins]

  set_dont_use $dont_use_cells
  repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
    -max_utilization $repair_max_utilization_pct
  repair_timing -setup -setup_margin $setup_slack_margin_ps -repair_tns $repair_tns_pct \
    -sequence $setup_sequence -max_utilization $repair_max_utilization_pct
  repair_timing -hold -hold_margin $hold_slack_margin_ps -max_utilization $repair_max_utilization_pct
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $hold_slack_margin_ps -max_utilization $repair_max_utilization_pct
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  # Cells that the repair left as they were stay put while the new and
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
  detailed_placement

  # Every net of a cell that was added, resized or moved, and every net
  # whose pins changed, loses its wires ahead of the global route. Run T8
  # took them off afterwards: the global router gave 5,598 um of guides
  # for 5,270 bare nets, and the detailed router met 4.8 million
  # violations and stopped.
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
  set added   [llength [lmap name [dict keys $cells_after] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]
  set removed [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
  set changed [llength [lmap name [dict keys $cells_after] {
    expr {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [dict get $cells_after $name] ? $name : [continue]}}]]
  puts "eco round $round: $added cells added, $removed removed, $changed resized or moved ($flavor_swaps flavor swaps in place), [dict size $touched] nets routed again"

  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global global_route_iterations
  tee -variable route_log [list global_route -congestion_iterations $global_route_iterations \
    -congestion_report_file $build_dir/reports/eco_congestion_round$round.rpt -allow_congestion -verbose]
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  set overflow [routed_overflow $route_log]
  if {$overflow > 0} {
    error "global routing in ECO round $round left $overflow overflow"
  }
  check_placement -verbose
  global_connect
  check_supplies

  # Every touched net that still has pins on two or more cells or ports
  # must have guides, or the detailed router leaves it unrouted
  set unguided {}
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    error "ECO round $round: [llength $unguided] touched nets have no guides, first [lrange $unguided 0 4]"
  }

  # The detailed router then routes every signal net again on these
  # guides: the old ones for nets that the repair left alone, the new
  # ones for the touched nets. Routing only the bare nets over the kept
  # wires failed twice. In run T11 the kept wires had been through the
  # extractor in the same session (see flow/extract.tcl), and the router
  # counted 3.1 million violations at 60% of its first pass. In run T12's
  # first try, with wires straight from the router, it counted 1,967 and
  # 142 in its first two passes and then stopped with DRT-1231 on a flop
  # pin beside the new cells that had kept its wires
  # (g_point_buffer[1].u_point_buffer.read_data[60] D); routed again in
  # full in the same session after that stop, it ended with 139
  # violations where run T11's full route ended with none. Routing every
  # net on unchanged guides keeps the wires close to the extracted ones
  # that the repair read: each full route moved the worst path of run
  # T11 by about 6 ps, where runs T9 and T10, which routed every net
  # globally again, moved it by up to 31 ps.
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
  puts "eco round $round: wires of $wires_destroyed more nets taken off, guides kept"
  set drc_report $build_dir/reports/eco_drc_round$round.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations \
    -drc_report_iter_step 5 -verbose 1
  set drc_count 0
  if {[file exists $drc_report]} {
    set drc_count [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  # The routed state, before any extraction, for the extraction process
  write_db $build_dir/eco_round$round.odb
  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets after ECO round $round"
  }
  return [list \
    "round $round cells added" $added \
    "round $round cells removed" $removed \
    "round $round cells resized or moved" $changed \
    "round $round flavor swaps in place" $flavor_swaps \
    "round $round nets routed again" [dict size $touched] \
    "round $round overflow" $overflow \
    "round $round router violations" $drc_count]
}

# ======================================================================
# Rounds
# ======================================================================

# The router's layers and adjustments are set as in the global route
# stage. On the routed database this first call routes no net, since
# every net has wires.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
tee -variable route_log [list global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt -allow_congestion -verbose]
set eco_overflow [routed_overflow $route_log]
if {$eco_overflow > 0} {
  error "global routing in the ECO left $eco_overflow overflow"
}

extract_routed eco $build_dir/route.odb
set figures [slack_figures "before repair"]
puts [join $figures \n]

# Round 1: slew, then setup by buffer removal, sizing and flavor swaps,
# without buffering (buffering moves stopped with RSZ-0074 on a 116-pin
# net in run T7), then hold. Buffer removal serves a net that the
# placement repair buffered far from its driver: in run T10 a divider
# digit ran 66 um west to a BUFx24 and back to sinks beside its driver,
# and removing that buffer took its endpoint from -45.0 to -35.9 ps.
lappend figures {*}[eco_round 1 "unbuffer,vt_swap,sizeup"]
set antenna_count [extract_routed eco_round1 $build_dir/eco_round1.odb]
lappend figures {*}[slack_figures "after round 1"]

# Round 2 on round 1's wires, when these break a slew or capacitance
# limit or leave hold at a repair corner or in shift below two thirds of
# the hold margin: slew, capacitance and hold, and setup by flavor swaps
# only. Run T10's flow read +2.4 ps of shift hold where the sign-off,
# with its 5% OCV, read -5.1 ps.
set hold_scenes [lmap corner $repair_corners {sta::find_scene [string tolower $corner]}]
set hold_worst [tcl::mathfunc::min {*}[lmap scene $hold_scenes {sta::time_sta_ui [sta::worst_slack_scene $scene min]}] [shift_hold]]
set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts "eco after round 1: $slew_misses slew and $cap_misses capacitance violations, worst hold [format %.1f $hold_worst] ps"
if {$slew_misses > 0 || $cap_misses > 0 || $hold_worst < 2.0 * $hold_slack_margin_ps / 3.0} {
  lappend figures {*}[eco_round 2 "vt_swap"]
  set antenna_count [extract_routed eco_round2 $build_dir/eco_round2.odb]
  lappend figures {*}[slack_figures "after round 2"]
} else {
  lappend figures "round 2" "not needed"
}

# Antennas as the last extraction process counted them on the last
# round's routed database
if {$antenna_count > 0} {
  error "$antenna_count nets break antenna rules after the ECO"
}

# ======================================================================
# Reports
# ======================================================================

set report $build_dir/reports/eco.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report
foreach corner $repair_corners {
  report_checks -path_delay min -group_path_count 5 -scenes [string tolower $corner] \
    -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_stage eco $repair_corners [concat $figures [list "antenna violations" $antenna_count]]

save_stage eco
