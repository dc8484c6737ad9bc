# ----------------------------------------------------------------------
# place.tcl: ECO cells placed beside their drivers and loads
# ----------------------------------------------------------------------

source flow/common.tcl
read_db $build_dir/netlist.odb

set block [ord::get_db_block]

# ======================================================================
# Target places
# ======================================================================

set new_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lappend new_cells $inst
  }
}
if {[llength $new_cells] == 0} {
  error "eco place: no unplaced cell in the netlist stage's database"
}

proc is_register {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# The cells at the other end of each connection: the driver of each
# input net and the loads of each output net. Nets with more pins than a
# leaf of the reset or scan-enable trees say nothing of a place.
set net_pin_limit 32
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# A register whose data input comes from one other register, through new
# gates and the reset alone, carries an event across the die: it follows
# its loads, so that the wire runs between the two registers. Any other
# register follows the driver of its data input, and a gate follows both
# ends. The core reset reaches every register and says nothing of a place.
set reset_nets {rst}
proc transports {inst} {
  global reset_nets new_cell_set
  set sources {}
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[$net getName] in $reset_nets || $net in $seen} {
      continue
    }
    lappend seen $net
    set driver [driver_of $net]
    if {$driver eq "" || [is_register $driver] || ![dict exists $new_cell_set $driver]} {
      lappend sources [expr {$driver eq "" ? $net : $driver}]
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set sources [lsort -unique $sources]
  return [expr {[llength $sources] == 1 && [is_register [lindex $sources 0]]}]
}

proc neighbours {inst} {
  global net_pin_limit reset_nets
  set found {}
  set transport [expr {[is_register $inst] && [transports $inst]}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] > $net_pin_limit || [$net getName] in $reset_nets} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[is_register $inst] && !$transport} {
        continue
      }
      lappend found {*}[loads_of $net]
      foreach bterm [$net getBTerms] {
        lappend found $bterm
      }
    } elseif {![is_register $inst] || ($pin eq "D" && !$transport)} {
      set driver [driver_of $net]
      if {$driver ne ""} {
        lappend found $driver
      }
      foreach bterm [$net getBTerms] {
        lappend found $bterm
      }
    }
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc bterm_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each pass sets every new cell to the mean place of its neighbours,
# counting the new cells from the pass before. Start cells and ports are
# fixed anchors; a cell that reaches none yet waits for a later pass.
set new_cell_set [dict create]
foreach inst $new_cells {
  dict set new_cell_set $inst 1
}
set neighbour_lists [dict create]
foreach inst $new_cells {
  dict set neighbour_lists $inst [neighbours $inst]
}
set known [dict create]
for {set pass 1} {$pass <= 60} {incr pass} {
  set moved 0.0
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach other [dict get $neighbour_lists $inst] {
      if {[string match *dbBTerm* $other]} {
        lassign [bterm_center $other] x y
      } elseif {[dict exists $known $other]} {
        lassign [dict get $known $other] x y
      } elseif {[$other getPlacementStatus] ni {NONE UNPLACED}} {
        lassign [center $other] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count == 0} {
      continue
    }
    set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    if {[dict exists $known $inst]} {
      lassign [dict get $known $inst] old_x old_y
      set moved [expr {max($moved, abs($old_x - [lindex $target 0]) + abs($old_y - [lindex $target 1]))}]
    } else {
      set moved Inf
    }
    dict set known $inst $target
  }
  if {$moved < [dbu 0.1]} {
    break
  }
}
if {[dict size $known] != [llength $new_cells]} {
  error "eco place: [expr {[llength $new_cells] - [dict size $known]}] new cells reach no placed cell"
}
puts "eco place: targets settled after $pass passes"

# Placed at the target, lower left corner, then legalized
set core [$block getCoreArea]
dict for {inst target} $known {
  lassign $target x y
  set master [$inst getMaster]
  set x [expr {round($x - [$master getWidth] / 2.0)}]
  set y [expr {round($y - [$master getHeight] / 2.0)}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ======================================================================
# Legalization
# ======================================================================

# Every start cell stays where it is; only the new cells take free sites
set start_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $known $inst]} {
    dict set start_status $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
check_placement -verbose

# ======================================================================
# Loads on buffer trees
# ======================================================================

# A start net that feeds a buffer tree, such as the core reset, hands each
# new load to the net of that tree whose driver is nearest the load. In the
# trial, five new loads on the reset's root, one of them 140 um away at the
# east edge, slowed every synchronous reset and missed setup at SS by 38 ps.
proc tree_nets {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
          && ![string match *eco1_* [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
          lappend queue $output
        }
      }
    }
  }
  return $found
}

proc load_count {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

set rewired [dict create]
set handed 0
set tree_cache [dict create]
foreach inst $new_cells {
  lassign [center $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco1_* [$net getName]]
        || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {![dict exists $tree_cache $net]} {
      dict set tree_cache $net [tree_nets $net]
    }
    set candidates [dict get $tree_cache $net]
    if {[llength $candidates] < 2} {
      continue
    }
    set best ""
    set best_distance Inf
    foreach candidate $candidates {
      if {[llength [$candidate getBTerms]] > 0 || [load_count $candidate] >= $place_max_fanout} {
        continue
      }
      set driver [driver_of $candidate]
      if {$driver eq ""} {
        continue
      }
      lassign [center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $candidate
      }
    }
    if {$best ne "" && $best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set rewired [$net getName] 1
      dict set rewired [$best getName] 1
      incr handed
    }
  }
}

set channel [open $build_dir/reports/rewired_place.txt w]
puts $channel [join [dict keys $rewired] \n]
close $channel

# ======================================================================
# Reports
# ======================================================================

set report [open $build_dir/reports/eco_place.txt w]
puts $report [format "%-56s %-24s %9s %9s %9s" cell master x_um y_um moved_um]
set worst 0.0
set total 0.0
dict for {inst target} $known {
  lassign [center $inst] x y
  set distance [expr {[micron [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]]}]
  set worst [expr {max($worst, $distance)}]
  set total [expr {$total + $distance}]
  puts $report [format "%-56s %-24s %9.2f %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [micron $x] [micron $y] $distance]
}
close $report

report_stage place {} [list \
  "cells placed" [dict size $known] \
  "largest move from target" [format "%.2f um" $worst] \
  "loads handed to tree nets" $handed \
  "mean move from target" [format "%.2f um" [expr {$total / [dict size $known]}]]]
save_stage place
