# ----------------------------------------------------------------------
# clone.tcl: register clones for vertex-pipeline fan-out
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]
set db    [ord::get_db]

# The specification's limit is 16 sinks a register. The stitch stage
# that follows adds the next flop's SI to each output, so a copy takes
# at most 15 sinks here.
set fanout_limit     16
set copy_sinks       [expr {$fanout_limit - 1}]
set inverter_master  INVx2_ASAP7_75t_L

# Vertex-pipeline registers by name prefix, from the point-ring read to
# the side-ring write. Synthesis names some of the output packer's
# registers after a wire on their output: a_clamped is ev_clamped,
# b_vertex is ev_latency_valid, and bit 0 of each side's write pointer
# is g_side[s].g_macro[1].first_here. Under g_side[ lie only that bit
# and the macro-pin registers.
set vertex_prefixes {
  g_point_buffer[
  u_vertex_issue.
  u_segment_unit.
  u_join_unit.
  u_output_packer.a_vertex
  u_output_packer.a_end
  u_output_packer.a_stamp[
  u_output_packer.a_count[
  u_output_packer.a_flush[
  u_output_packer.a_point0[
  u_output_packer.a_point1[
  u_output_packer.ev_clamped[
  u_output_packer.write_pointer[
  u_output_packer.hold_valid[
  u_output_packer.hold_point[
  u_output_packer.g_side[
  u_output_packer.ev_latency_valid
  u_output_packer.b_stamp[
}

# ======================================================================
# Sink trees
# ======================================================================

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The prefix that a register matches, or nothing
proc vertex_prefix {inst} {
  global vertex_prefixes scan_flop_twin
  if {![string match ${scan_flop_twin}x* [[$inst getMaster] getName]]} {
    return ""
  }
  set name [plain_name $inst]
  foreach prefix $vertex_prefixes {
    if {[string first $prefix $name] == 0} {
      return $prefix
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Leaves of the tree below a register output, each with the parity of the
# inverters on its way, and the buffers and inverters of the tree. A port
# on the tree is returned as a leaf of its own kind.
proc sink_tree {net} {
  set leaves {}
  set repeaters {}
  set ports 0
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] current parity
    set pending [lrange $pending 1 end]
    incr ports [llength [$current getBTerms]]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
        lappend repeaters $inst
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$parity ^ [is_inverter $inst]}]]
        }
      } else {
        lappend leaves [list $iterm $parity]
      }
    }
  }
  return [list $leaves $repeaters $ports]
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc family_sinks {copies} {
  set count 0
  foreach copy $copies {
    set net [output_net $copy]
    if {$net ne "NULL"} {
      lassign [sink_tree $net] leaves repeaters ports
      incr count [expr {[llength $leaves] + $ports}]
    }
  }
  return $count
}

# Worst setup slack at an output pin, in ps
proc output_slack {inst} {
  set pin [sta::find_pin "[$inst getName]/QN"]
  if {$pin eq "NULL"} {
    return ""
  }
  return [format %.1f [get_property $pin slack_max]]
}

proc design_slack {} {
  return [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# ======================================================================
# Registers over the limit
# ======================================================================

estimate_parasitics -placement
set design_before [design_slack]

set registers {}
set prefix_counts [dict create]
foreach prefix $vertex_prefixes {
  dict set prefix_counts $prefix 0
}
foreach inst [$block getInsts] {
  set prefix [vertex_prefix $inst]
  if {$prefix ne ""} {
    lappend registers $inst
    dict incr prefix_counts $prefix
  }
}

# A prefix that matches no register means a name has changed, and the
# set would lose that register unseen
set unmatched {}
dict for {prefix count} $prefix_counts {
  if {$count == 0} {
    lappend unmatched $prefix
  }
}
if {[llength $unmatched]} {
  error "vertex-pipeline prefixes match no register: $unmatched"
}

set before [dict create]
foreach inst $registers {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [family_sinks [list $inst]]
  if {$sinks > $copy_sinks} {
    dict set before [$inst getName] [list $sinks [output_slack $inst]]
  }
}
puts "clone: [dict size $before] of [llength $registers] vertex-pipeline registers\
  drive more than $copy_sinks sinks before stitching"

# ======================================================================
# Clones
# ======================================================================

# A clone shares the D, CLK and SE nets of its register and joins a
# chain at stitching. Clones load the nets that feed them, and so can
# push an upstream register over the limit in turn; copies are added
# until no family needs another.
set families [dict create]
dict for {name figures} $before {
  dict set families $name [list [$block findInst $name]]
}

proc add_clone {original index} {
  global block
  set clone [odb::dbInst_create $block [$original getMaster] "[$original getName]_clone$index"]
  foreach pin {D CLK SE} {
    set net [[$original findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$clone findITerm $pin] connect $net
    }
  }
  lassign [$original getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $clone
}

for {set round 1} {$round <= 20} {incr round} {
  set added 0
  foreach inst $registers {
    set name [$inst getName]
    set copies [expr {[dict exists $families $name] ? [dict get $families $name] : [list $inst]}]
    set sinks [family_sinks $copies]
    set needed [expr {($sinks + $copy_sinks - 1) / $copy_sinks}]
    while {[llength $copies] < $needed} {
      lappend copies [add_clone $inst [llength $copies]]
      incr added
    }
    if {[llength $copies] > 1} {
      dict set families $name $copies
      if {![dict exists $before $name]} {
        dict set before $name [list $sinks [output_slack $inst]]
      }
    }
  }
  puts "clone round $round: $added clones added"
  if {$added == 0} {
    break
  }
}
if {$added} {
  error "clone copies did not settle after $round rounds"
}

# ======================================================================
# Sink split
# ======================================================================

proc leaf_location {leaf} {
  return [[[lindex $leaf 0] getInst] getLocation]
}

# Recursive bisection along the wider spread, in groups of at most
# copy_sinks leaves
proc split_leaves {leaves groups} {
  global copy_sinks
  if {$groups == 1} {
    return [list $leaves]
  }
  set xs {}
  set ys {}
  foreach leaf $leaves {
    lassign [leaf_location $leaf] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap leaf $leaves {
    list $leaf [lindex [leaf_location $leaf] $axis]
  }]]
  set sorted [lmap entry $sorted {lindex $entry 0}]
  set first_groups [expr {$groups / 2}]
  set first_count [expr {round(double([llength $sorted]) * $first_groups / $groups)}]
  set first_count [expr {min($first_count, $first_groups * $copy_sinks)}]
  set first_count [expr {max($first_count, [llength $sorted] - ($groups - $first_groups) * $copy_sinks)}]
  return [concat [split_leaves [lrange $sorted 0 $first_count-1] $first_groups] \
    [split_leaves [lrange $sorted $first_count end] [expr {$groups - $first_groups}]]]
}

proc centroid {leaves} {
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lassign [leaf_location $leaf] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]]
}

set inverter_cell [$db findMaster $inverter_master]
set net_index 0
set inverter_index 0
set skipped {}

dict for {name copies} $families {
  set original [lindex $copies 0]
  lassign [sink_tree [output_net $original]] leaves repeaters ports
  if {$ports} {
    lappend skipped $name
    continue
  }

  # The old tree goes: leaves are freed, then its buffers and inverters
  foreach leaf $leaves {
    [lindex $leaf 0] disconnect
  }
  foreach repeater $repeaters {
    foreach iterm [$repeater getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $repeater
  }

  # The original takes the group nearest to it, each clone another
  set groups [split_leaves $leaves [llength $copies]]
  lassign [$original getLocation] origin_x origin_y
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [centroid [lindex $groups $index]] x y
    set distance [expr {abs($x - $origin_x) + abs($y - $origin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  set order [list $nearest]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if {$index != $nearest} {
      lappend order $index
    }
  }

  set copy_index 0
  foreach group_index $order {
    set copy [lindex $copies $copy_index]
    set group [lindex $groups $group_index]
    if {$copy_index > 0} {
      lassign [centroid $group] x y
      $copy setLocation $x $y
    }
    set net [output_net $copy]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "clone_net_[incr net_index]"]
      [$copy findITerm QN] connect $net
    }

    # Leaves behind an odd number of inverters share one new inverter
    set inverted_net ""
    foreach leaf $group {
      lassign $leaf iterm parity
      if {$parity} {
        if {$inverted_net eq ""} {
          set inverter [odb::dbInst_create $block $inverter_cell "clone_inverter_[incr inverter_index]"]
          lassign [$copy getLocation] x y
          $inverter setLocation $x $y
          $inverter setPlacementStatus PLACED
          [$inverter findITerm A] connect $net
          set inverted_net [odb::dbNet_create $block "clone_net_[incr net_index]"]
          [$inverter findITerm Y] connect $inverted_net
        }
        $iterm connect $inverted_net
      } else {
        $iterm connect $net
      }
    }
    incr copy_index
  }
}
if {[llength $skipped]} {
  puts "clone: [llength $skipped] registers drive a port and were left alone: [lrange $skipped 0 4]"
}

# ======================================================================
# Legalization and repair
# ======================================================================

# The old trees were buffered for timing, and a copy now drives its
# sinks from its own output. Electrical repair runs here; timing repair
# is left to the clock tree stage, because repair_timing on this
# database had not finished its first pass after 35 minutes.
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization_pct
detailed_placement
check_placement -verbose
global_connect
check_supplies

# ======================================================================
# Clone table
# ======================================================================

estimate_parasitics -placement
set design_after [design_slack]
set table [open $build_dir/reports/clones.csv w]
puts $table "# generated by flow/clone.tcl"
puts $table "# before: $design_before"
puts $table "# after:  $design_after"
puts $table "register,sinks_before,copies,sinks_after_max,slack_before_ps,slack_after_ps"
set worst_after 0
set clone_count 0
dict for {name copies} $families {
  if {$name in $skipped} {
    continue
  }
  set largest 0
  set slack_after ""
  foreach copy $copies {
    set largest [expr {max($largest, [family_sinks [list $copy]])}]
    set slack [output_slack $copy]
    if {$slack_after eq "" || ($slack ne "" && $slack < $slack_after)} {
      set slack_after $slack
    }
  }
  set worst_after [expr {max($worst_after, $largest)}]
  incr clone_count [expr {[llength $copies] - 1}]
  lassign [dict get $before $name] sinks slack_before
  puts $table "[string map {\\ {}} $name],$sinks,[llength $copies],$largest,$slack_before,$slack_after"
}
close $table
puts "clone: $clone_count clones for [dict size $families] registers, at most $worst_after sinks a copy"
puts "clone: before, $design_before"
puts "clone: after,  $design_after"
if {$worst_after > $copy_sinks} {
  error "a copy still drives $worst_after sinks"
}

save_stage clone
