# ----------------------------------------------------------------------
# eco.tcl: timing repair on the routed, extracted design
# ----------------------------------------------------------------------

# The repair reads the extraction of the routed design. Nets whose pins
# it keeps are read from that extraction again after every repair step,
# so only new and rewired nets are estimated. Only the nets that the
# repair touched lose their wires and are routed again; every other wire
# stays as extracted. Every extraction runs in a process of its own
# (flow/extract.tcl), since the extractor rewrites the wires of the
# database that it reads.
#
# flow/eco.sh runs the stage as a sequence of processes, each naming its
# step in ECO_STEP: repair (round 1), route, check (round 1's result,
# then round 2's repair where needed), route again and finish. The
# detailed router peaks above 30 GB, and beside the timing data of two
# corners the stage reached 45 GB, so the router never shares a process
# with the timing data. The figures pass from step to step in
# eco_state.tcl.

source flow/common.tcl
set ::clock_tree_built 1
set eco_step   $::env(ECO_STEP)
set state_file $build_dir/eco_state.tcl

# ======================================================================
# Figures
# ======================================================================

# Hold with the test controls free, which times the scan-data pins; with
# scan_en and test_mode held at 1 the timer finds no path to them
proc chain_hold {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $slack
}

proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Figures of one step, under the step's name in step_figures
proc record_step {step} {
  global repair_corners step_figures
  set figures {}
  foreach corner $repair_corners {
    set scene [sta::find_scene [string tolower $corner]]
    foreach {check side} {setup max hold min} {
      if {$check eq "setup" && $corner ne [lindex $repair_corners 0]} {
        continue
      }
      lappend figures "$check worst slack $corner" \
        [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
      lappend figures "$check total negative $corner" \
        [format "%.3f ns" [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] / 1000.0}]]
    }
  }
  set setup_misses 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
    incr setup_misses
  }
  lappend figures "setup failing endpoints" $setup_misses
  lappend figures "chain hold" [format "%.1f ps" [chain_hold]]
  lappend figures "slew violations" [sta::max_slew_violation_count]
  lappend figures "capacitance violations" [sta::max_capacitance_violation_count]
  lappend figures "SLVT share" [format "%.1f %%" [slvt_share_pct]]
  dict set step_figures $step $figures
  puts "eco $step:"
  foreach {label value} $figures {
    puts [format "  %-28s %s" $label $value]
  }
}

proc slvt_share_pct {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> flavor]} {
      continue
    }
    incr cells
    if {$flavor eq "SL"} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / $cells}]
}

# Worst setup endpoints before the repair, followed through every step
proc worst_endpoints {count} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend pins [get_full_name [$path pin]]
  }
  return $pins
}

proc endpoint_slacks {pins} {
  set slacks {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend slacks --
    } else {
      lappend slacks [format "%.1f" [get_property $pin slack_max]]
    }
  }
  return $slacks
}

# ======================================================================
# Parasitics
# ======================================================================

# A routed database on disk is extracted by flow/extract.tcl in a process
# of its own, which also counts its antennas, and the result is read at
# each repair corner. Returns the antenna count.
proc extract_routed {name odb} {
  global build_dir repair_corners eco_spef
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
  set eco_spef $spef
  return $antenna_count
}

# The resizer estimates the nets around every cell that it changes, even
# where the wires stay: a flavor swap keeps every wire. It also estimates
# nets that an earlier legalization or route had marked, so a repair that
# changed no cell can still replace extracted nets. After each repair
# step the extraction is read again for every net whose pins are those
# it was extracted with, so that only new and rewired nets keep their
# estimates.
proc annotate_extracted {extracted_pins} {
  global build_dir repair_corners eco_spef
  set current [net_pins]
  set rewired {}
  set wired 0
  dict for {name pins} $extracted_pins {
    if {![dict exists $current $name] || [dict get $current $name] ne $pins} {
      lappend rewired $name
      if {[llength $pins] > 1} {
        incr wired
      }
    }
  }
  set spef $eco_spef
  if {[llength $rewired] > 0} {
    set drop_file $build_dir/eco_rewired_nets.txt
    set drop [open $drop_file w]
    puts $drop [join $rewired \n]
    close $drop
    set spef $build_dir/eco_kept.spef
    set result [exec python3 scripts/spef_subset.py --spef $eco_spef --drop $drop_file --out $spef]
    puts $result
    # A rewired net that stayed in the copy would take the old wires'
    # parasitics onto its new pins. Names that fail to match leave most of
    # them in, which stops the stage.
    if {![regexp {(\d+) left out} $result -> left_out] || $left_out < $wired / 2} {
      error "the extraction kept nets that the repair rewired: $result, $wired rewired nets with wires"
    }
    if {$left_out != $wired} {
      puts "eco: $left_out nets left out of the extraction, $wired rewired nets had two or more pins"
    }
  }
  foreach corner $repair_corners {
    read_spef -corner [string tolower $corner] $spef
  }
  return [llength $rewired]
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

proc signal_nets_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Signal nets of the cells that abut a changed cell in its row, within
# two sites of it
proc neighbour_nets {changed_cells} {
  set block [ord::get_db_block]
  set reach [dbu 0.108]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set nets [dict create]
  foreach name $changed_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    set left  [expr {[$box xMin] - $reach}]
    set right [expr {[$box xMax] + $reach}]
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x_min x_max other
      if {$other ne $inst && $x_max >= $left && $x_min <= $right} {
        foreach net [signal_nets_of $other] {
          dict set nets $net 1
        }
      }
    }
  }
  return [dict keys $nets]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# ======================================================================
# Routing of the touched nets
# ======================================================================

# The global router routes only nets without wires and keeps the guides
# of the rest: on run T10's routed database, with the wires of 20 nets
# taken off, it routed those 20 and left the guides of the other 176,514
# in place. Its incremental session is not used, because it holds no
# routes for nets that have wires: the first buffer removal in it stopped
# with GRT-0703 (run T11).
proc route_bare_nets {label} {
  global build_dir global_route_iterations
  tee -variable route_log [list global_route -congestion_iterations $global_route_iterations \
    -congestion_report_file $build_dir/reports/eco_congestion_$label.rpt -allow_congestion -verbose]
  return [routed_overflow $route_log]
}

# The detailed router routes the nets without wires and leaves the other
# wires alone unless they conflict with the new ones. In run T12's first
# try it stopped with DRT-1231 on a flop pin beside new cells whose net
# had kept its wires. Such a stop takes the wires off that pin's net and
# off the nets of every cell beside a changed cell, and the route is run
# again.
proc route_touched_nets {round changed_cells} {
  global build_dir detail_route_iterations
  set drc_report $build_dir/reports/eco_drc_round$round.rpt
  set widened 0
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set failed [catch {tee -variable route_log [list detailed_route -output_drc $drc_report \
      -droute_end_iter $detail_route_iterations -drc_report_iter_step 5 -verbose 1]} message]
    if {!$failed} {
      return [list $drc_report [expr {$attempt - 1}]]
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
    if {[llength $pins] == 0} {
      error "detailed route of ECO round $round stopped: $message"
    }
    set names {}
    foreach {line pin_name} $pins {
      set split [string last / $pin_name]
      set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "detailed route of ECO round $round stopped on $pin_name, which is not found"
      }
      set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    if {!$widened} {
      lappend names {*}[neighbour_nets $changed_cells]
      set widened 1
    }
    puts "eco round $round: DRT-1231 on [lrange $pins 1 1], wires of [destroy_wires $names] more nets taken off"
    set overflow [route_bare_nets round${round}_retry$attempt]
    if {$overflow > 0} {
      error "global routing in ECO round $round left $overflow overflow"
    }
  }
  error "detailed route of ECO round $round stopped with DRT-1231 four times"
}

# ======================================================================
# Repairs on placement estimates
# ======================================================================

# The resizer estimates every net around a cell that it changes.
# repair_timing takes those estimates from the global router as soon as
# every net has wires, and the router holds no route for a wired net. On
# the platform's gcd example, routed, that read a resized cell's output
# net at 3.8 fF (5.8 fF extracted, 6.3 fF by placement), and a second
# setup pass stopped with RSZ-0074. Runs T10 to T13 repaired on placement
# estimates only because their slew buffers had left nets without wires.
# The resizer is therefore called here as repair_timing calls it, with
# the estimates set to placement.
proc repair_setup_placed {sequence} {
  global setup_slack_margin_ps repair_tns_pct repair_max_utilization_pct
  est::set_parasitics_src placement
  rsz::set_max_utilization [expr {$repair_max_utilization_pct / 100.0}]
  # margin, TNS share, passes, iterations, repairs a pass, footprint,
  # verbose, sequence, phases, then the skip flags: pin swap, cloning,
  # size down, buffering, buffer removal, last gasp, VT swap, critical
  # VT swap
  rsz::repair_setup [sta::time_ui_sta $setup_slack_margin_ps] [expr {$repair_tns_pct / 100.0}] \
    10000 -1 1 0 0 $sequence "" 0 1 0 0 0 0 0 0
}

proc repair_hold_placed {} {
  global setup_slack_margin_ps hold_slack_margin_ps repair_max_utilization_pct
  est::set_parasitics_src placement
  rsz::set_max_utilization [expr {$repair_max_utilization_pct / 100.0}]
  # setup margin, hold margin, setup violations allowed, buffer share,
  # passes, iterations, footprint, verbose
  rsz::repair_hold [sta::time_ui_sta $setup_slack_margin_ps] [sta::time_ui_sta $hold_slack_margin_ps] \
    0 0.2 10000 -1 0 0
}

# ======================================================================
# One round: repair, legalize, route the touched nets
# ======================================================================

proc eco_round {round setup_sequence} {
  global build_dir dont_use_cells slew_margin_pct cap_margin_pct repair_max_utilization_pct \
    setup_slack_margin_ps repair_tns_pct hold_slack_margin_ps endpoints eco_setup_passes slvt_max_pct
  set block [ord::get_db_block]
  set cells_before [cell_states]
  set pins_before  [net_pins]
  set figures {}

  set_dont_use $dont_use_cells
  repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
    -max_utilization $repair_max_utilization_pct
  annotate_extracted $pins_before

  # Setup in passes, each judged on the extraction read again
  for {set pass 1} {$pass <= $eco_setup_passes} {incr pass} {
    set start [worst_setup]
    tee -variable repair_log [list repair_setup_placed $setup_sequence]
    set estimated [worst_setup]
    set rewired [annotate_extracted $pins_before]
    set extracted [worst_setup]
    set final_row "no repair table"
    regexp -line {^\s*final \|.*$} $repair_log final_row
    puts $final_row
    puts "eco round $round setup pass $pass: [format %.1f $start] ps before,\
      [format %.1f $estimated] ps on the repair's estimates, [format %.1f $extracted] ps\
      with the extraction read again ($rewired rewired nets estimated)"
    lappend figures "round $round setup pass $pass" [format "%.1f ps estimated, %.1f ps extracted" $estimated $extracted]
    if {$extracted < $start + 0.5} {
      break
    }
  }

  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_hold_placed
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_hold_placed
  set rewired [annotate_extracted $pins_before]
  record_step "round $round after repair"
  set slvt_pct [slvt_share_pct]
  if {$slvt_pct > $slvt_max_pct} {
    error "ECO round $round took the SLVT share to [format %.1f $slvt_pct]%, over $slvt_max_pct%"
  }
  lappend figures "round $round nets estimated" $rewired
  dict set endpoints "round $round after repair" [endpoint_slacks [dict get $endpoints pins]]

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
  remove_fillers
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # Every net of a cell that was added, resized or moved, and every net
  # whose pins changed, loses its wires ahead of the global route. Run T8
  # took them off afterwards: the global router gave 5,598 um of guides
  # for 5,270 bare nets, and the detailed router met 4.8 million
  # violations and stopped.
  set cells_after [cell_states]
  set pins_after  [net_pins]
  set touched [dict create]
  set changed_cells {}
  set flavor_swaps 0
  set resized 0
  set moved 0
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
      if {[lindex $old 0] ne [lindex $state 0]} {
        incr resized
      } else {
        incr moved
      }
    }
    lappend changed_cells $name
    foreach net [signal_nets_of [$block findInst $name]] {
      dict set touched $net 1
    }
  }
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set added   [llength [lmap name [dict keys $cells_after] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]
  set removed [llength [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
  set destroyed [destroy_wires [dict keys $touched]]
  puts "eco round $round: $added cells added, $removed removed, $flavor_swaps flavor swaps,\
    $resized resized, $moved moved; wires of $destroyed of [dict size $touched] touched nets taken off"

  set overflow [route_bare_nets round$round]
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

  set untouched_wires 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr untouched_wires
    }
  }
  puts "eco round $round: $untouched_wires nets keep their wires"

  # The routing step reads the changed cells for its retries
  set changed_file [open $build_dir/eco_round${round}_changed.txt w]
  puts $changed_file [join $changed_cells \n]
  close $changed_file
  write_db $build_dir/eco_round${round}_guided.odb

  lappend figures \
    "round $round cells added" $added \
    "round $round cells removed" $removed \
    "round $round flavor swaps" $flavor_swaps \
    "round $round cells resized" $resized \
    "round $round cells moved" $moved \
    "round $round nets routed again" [dict size $touched] \
    "round $round nets kept" $untouched_wires \
    "round $round overflow" $overflow
  return $figures
}

# Detailed route of a round's guided database, in a process that holds
# no timing data. The router's figures are written for the next step.
proc eco_route {round} {
  global build_dir
  read_db $build_dir/eco_round${round}_guided.odb
  set_layers
  set changed_cells [split [string trim [exec cat $build_dir/eco_round${round}_changed.txt]] \n]
  set drc_report ""
  set retries 0
  if {[llength $changed_cells] > 0} {
    lassign [route_touched_nets $round $changed_cells] drc_report retries
  }
  set drc_count 0
  if {[file exists $drc_report]} {
    set drc_count [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
  }
  # The routed state, before any extraction, for the extraction process
  write_db $build_dir/eco_round$round.odb
  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets after ECO round $round"
  }
  set result [open $build_dir/eco_round${round}_route.tcl w]
  puts $result [list lappend figures \
    "round $round route retries" $retries \
    "round $round router violations" $drc_count]
  close $result
}

proc save_state {} {
  global state_file step_figures figures endpoints
  set state [open $state_file w]
  foreach name {step_figures figures endpoints} {
    puts $state [list set $name [set $name]]
  }
  close $state
}

# ======================================================================
# Steps
# ======================================================================

proc set_layers {} {
  global min_routing_layer max_routing_layer clock_routing_layer routing_adjustment
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
}

proc write_next {step} {
  global build_dir
  set next [open $build_dir/eco_next.txt w]
  puts $next $step
  close $next
}

set eco_setup_passes 3

switch $eco_step {
  repair {
    # Round 1: slew, then setup by buffer removal, sizing and flavor
    # swaps, then hold. Buffer removal serves a net that the placement
    # repair buffered far from its driver: in run T10 a divider digit ran
    # 66 um west to a BUFx24 and back to sinks beside its driver, and
    # removing that buffer took its endpoint from -45.0 to -35.9 ps.
    load_stage route $repair_corners
    set_layers
    extract_routed eco $build_dir/route.odb
    set step_figures [dict create]
    set figures {}
    record_step "before repair"
    set endpoints [dict create pins [worst_endpoints 30]]
    dict set endpoints "before repair" [endpoint_slacks [dict get $endpoints pins]]
    lappend figures {*}[eco_round 1 "unbuffer,vt_swap,sizeup"]
    save_state
    exit
  }
  route {
    eco_route $::env(ECO_ROUND)
    exit
  }
  check {
    load_stage eco_round1 $repair_corners
    set_layers
    source $state_file
    source $build_dir/eco_round1_route.tcl
    set antenna_count [extract_routed eco_round1 $build_dir/eco_round1.odb]
    record_step "round 1 after route"
    dict set endpoints "round 1 after route" [endpoint_slacks [dict get $endpoints pins]]

    # Round 2 on round 1's wires, when these break a slew or capacitance
    # limit or leave hold at a repair corner or in shift below two thirds
    # of the hold margin: slew, capacitance and hold, and setup by flavor
    # swaps only. Run T10's flow read +2.4 ps of shift hold where the
    # sign-off, with its 5% OCV, read -5.1 ps.
    set hold_scenes [lmap corner $repair_corners {sta::find_scene [string tolower $corner]}]
    set hold_worst [tcl::mathfunc::min {*}[lmap scene $hold_scenes {sta::time_sta_ui [sta::worst_slack_scene $scene min]}] [chain_hold]]
    set slew_misses [sta::max_slew_violation_count]
    set cap_misses  [sta::max_capacitance_violation_count]
    puts "eco after round 1: $slew_misses slew and $cap_misses capacitance violations, worst hold [format %.1f $hold_worst] ps"
    if {$slew_misses > 0 || $cap_misses > 0 || $hold_worst < 2.0 * $hold_slack_margin_ps / 3.0} {
      lappend figures {*}[eco_round 2 "vt_swap"]
      save_state
      write_next route
      exit
    }
    lappend figures "round 2" "not needed"
    write_next done
  }
  finish {
    load_stage eco_round2 $repair_corners
    source $state_file
    source $build_dir/eco_round2_route.tcl
    set antenna_count [extract_routed eco_round2 $build_dir/eco_round2.odb]
    record_step "round 2 after route"
    dict set endpoints "round 2 after route" [endpoint_slacks [dict get $endpoints pins]]
  }
  default {
    error "unknown ECO step $eco_step"
  }
}

# Antennas as the last extraction process counted them on the last
# round's routed database
if {$antenna_count > 0} {
  error "$antenna_count nets break antenna rules after the ECO"
}

set slvt_pct [slvt_share_pct]
if {$slvt_pct > $slvt_max_pct} {
  error "the ECO took the SLVT share to [format %.1f $slvt_pct]%, over $slvt_max_pct%"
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

# Setup slack at SS of the worst endpoints before the repair, in ps, at
# each step
set steps [lsearch -all -inline -not [dict keys $endpoints] pins]
set table [open $build_dir/reports/eco_endpoints.txt w]
puts $table "[join [lmap step $steps {format %-22s $step}] {}]endpoint"
set index 0
foreach pin [dict get $endpoints pins] {
  puts $table "[join [lmap step $steps {format %-22s [lindex [dict get $endpoints $step] $index]}] {}]$pin"
  incr index
}
close $table

# Each figure at each step, all on the extraction of the wires as they
# stand, with the nets that wait for new wires estimated after a repair
set steps [dict keys $step_figures]
set table [list step [join [lmap step $steps {format %-24s $step}] {}]]
foreach {label value} [dict get $step_figures [lindex $steps 0]] {
  lappend table $label [join [lmap step $steps {format %-24s [dict get [dict get $step_figures $step] $label]}] {}]
}
report_stage eco $repair_corners [concat $table $figures [list "antenna violations" $antenna_count]]

save_stage eco
