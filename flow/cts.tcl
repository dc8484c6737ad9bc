# ----------------------------------------------------------------------
# cts.tcl: clock trees, then setup and hold repair
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage stitch $repair_corners

set block [ord::get_db_block]

# ======================================================================
# Setup
# ======================================================================

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# The platform's clock wire is far more resistive than the M5 that the
# tree is routed on
set_wire_rc -clock -layer $clock_wire_layer
scale_signal_wire_rc $estimate_wire_scale

# ======================================================================
# Memory clock pins
# ======================================================================

# The tree builder gives macros a tree of their own, clocked well before
# the flops. The memories leave the clock net here and join a leaf of
# the register tree once it is built.
set memories [concat [instances_of $point_buffer_master] [instances_of $side_buffer_master]]
foreach memory $memories {
  [$memory findITerm $memory_clock_pin] disconnect
}

# ======================================================================
# Trees
# ======================================================================

# The root nets' non-default rule stops repair_timing later (ODB-0445),
# so the trees are built without one
clock_tree_synthesis -buf_list $cts_buffer -root_buf $cts_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter_um \
  -repair_clock_nets -apply_ndr none
report_cts -out_file $build_dir/reports/cts_tree.txt

# The clock port at the root of a tree net, or nothing where a clock
# gate lies on the way
proc ungated_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Leaf nets of the clk tree: driven by a tree buffer, loading flops, and
# not behind a clock gate
set leaves {}
foreach inst [$block getInsts] {
  if {![string match ${scan_flop_twin}x* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [[$driver getMaster] getName] eq $cts_buffer && [ungated_root $net] eq "clk"} {
    dict set leaves [$net getName] [list $net {*}[$driver getLocation]]
  }
}
puts "ungated clk leaf nets: [dict size $leaves]"

# Each memory gets a leaf buffer of its own, fed from the net that feeds
# the nearest leaf. A memory's clock pin loads 25 fF, as much as 40
# flops, and on a shared leaf it took the clock-pin slew to 76 ps at TT
# against the limit of 60 (run T7).
set buffer_master [[ord::get_db] findMaster $cts_buffer]
set memory_index 0
foreach memory $memories {
  set pin [$memory findITerm $memory_clock_pin]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest ""
  set best_distance 1e18
  dict for {name leaf} $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set nearest $net
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no clk leaf for [$memory getName]"
  }
  set leaf_driver ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_driver [$iterm getInst]
    }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_memory_$memory_index"]
  set memory_net [odb::dbNet_create $block "clknet_memory_$memory_index"]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  $buffer setLocation [expr {int($pin_x) + [dbu 1.0]}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr memory_index
  puts [format "%-50s on clkbuf_memory_%d, fed from %s" [$memory getName] [expr {$memory_index - 1}] [$feed getName]]
}

detailed_placement
check_placement -verbose

# ======================================================================
# Propagated clocks
# ======================================================================

# The constraints are read again with the tree in place, so that the
# port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
load_constraints constraints/expander_func.sdc
estimate_parasitics -placement

set report $build_dir/reports/cts.txt
puts "before repair"
report_clock_skew -setup > $report
report_clock_skew -hold >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set pre_repair [list \
  "setup worst slack before repair" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  "hold worst slack before repair" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]]

# ======================================================================
# Repair
# ======================================================================

# Slew and capacitance first: no repair reached the nets that the tree
# stage left over the limit (110 pins at SS in run T7)
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct \
  -max_utilization $repair_max_utilization_pct

# No gate cloning from the clone stage on: a cloned gate adds a sink to
# each net that feeds it, and the fan-out limit counts sinks through
# buffers and inverters (place.tcl). Buffer removal stays off after the
# tree as in run T8; before the tree it stays on, since without it the
# placement buffers on the join unit's quotient paths cost about 40 ps
# (trial T8a, -47.4 against -5.4 ps at placement). As at placement,
# every failing endpoint is repaired (trial T18c).
set tree_repair_tns_pct 100
repair_timing -setup -setup_margin $setup_slack_margin_ps -repair_tns $tree_repair_tns_pct \
  -skip_buffer_removal -skip_gate_cloning -max_utilization $repair_max_utilization_pct

# Chain hold first. The kit's scan flop times SI hold whatever SE holds,
# and a chain that passes between two clock gates' trees meets about
# 100 ps of skew (run T22). With scan_en and test_mode held at 1 the
# timer finds no path to the scan-data pins, so the repair runs with the
# case analysis lifted; hold does not depend on the period.
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -min -digits 1
set shift_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
repair_timing -hold -hold_margin $hold_slack_margin_ps \
  -max_utilization $repair_max_utilization_pct
set shift_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin $hold_slack_margin_ps \
  -max_utilization $repair_max_utilization_pct

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $report
foreach corner $repair_corners {
  report_checks -path_delay min -group_path_count 5 -scenes [string tolower $corner] \
    -digits 1 >> $report
}
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Insertion delay of each clock at each corner: mean, earliest and latest
# register clock pin. On the repaired tree of trial T8a the measurement
# stopped with a Tcl error that the same tree before repair did not give,
# so an error is reported in the stage summary instead of ending the stage.
set insertion {}
if {[catch {
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend insertion "$clock insertion $corner" [format "%.1f ps mean, %.1f to %.1f ps, %d pins" \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
  }
}
} message]} {
  puts "clock insertion not measured: $::errorInfo"
  lappend insertion "clock insertion" "not measured: $message"
}

set tree_buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    incr tree_buffers
  }
}
report_stage cts $repair_corners [concat $pre_repair $insertion [list \
  "clock tree buffers" $tree_buffers \
  "chain hold before repair" [format "%.1f ps" $shift_before] \
  "chain hold after repair" [format "%.1f ps" $shift_after]]]

save_stage cts
