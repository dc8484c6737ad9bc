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

# Nets that a cell's place follows. A register follows the nets of its
# data input, so that it lands beside its drivers and a long wire runs
# from register to register with a whole cycle. Nets with more pins than
# a leaf of the reset or scan-enable trees say nothing of a place.
set net_pin_limit 32
proc placing_nets {inst} {
  global net_pin_limit
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[is_register $inst] && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    if {[llength [$net getITerms]] > $net_pin_limit} {
      continue
    }
    lappend nets $net
  }
  return $nets
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each pass sets every new cell to the mean place of the pins that share
# its nets, counting the new cells from the pass before. Start cells are
# fixed anchors; a cell that reaches none yet waits for a later pass. A
# gate does not follow the new registers, which follow it: a counter's
# gates then stay beside the register block although their event
# register sits at the far edge of the die.
set new_registers [dict create]
foreach inst $new_cells {
  if {[is_register $inst]} {
    dict set new_registers $inst 1
  }
}
set known [dict create]
for {set pass 1} {$pass <= 40} {incr pass} {
  set moved 0.0
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach net [placing_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || (![is_register $inst] && [dict exists $new_registers $other])} {
          continue
        }
        if {[dict exists $known $other]} {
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
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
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
  "mean move from target" [format "%.2f um" [expr {$total / [dict size $known]}]]]
save_stage place
