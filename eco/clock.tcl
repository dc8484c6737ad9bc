# ----------------------------------------------------------------------
# clock.tcl: ECO registers on leaves of the ungated register tree
# ----------------------------------------------------------------------

# Every new register is clocked by clk without a gate, as in the RTL. It
# joins the nearest leaf net of the register tree that still has room,
# where room means no more sinks than the fullest leaf that the tree
# builder made. No clock buffer is added or moved.

source flow/common.tcl
read_db $build_dir/scan.odb

set block [ord::get_db_block]

# ======================================================================
# Leaves of the ungated tree
# ======================================================================

# The clock port behind a net through buffers and inverters; empty where
# a clock gate or anything else lies on the way
proc ungated_port {net} {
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
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc sinks_of {net} {
  return [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
}

proc driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "eco clock: leaf net [$net getName] has no driver"
}

set leaves {}
set fullest 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk_regs [$net getName]]} {
    continue
  }
  if {[ungated_port $net] ne "clk"} {
    error "eco clock: leaf net [$net getName] does not come from clk without a gate"
  }
  lappend leaves $net
  set fullest [expr {max($fullest, [sinks_of $net])}]
}
if {[llength $leaves] == 0} {
  error "eco clock: no leaf net of the register tree"
}

# ======================================================================
# Connection
# ======================================================================

set new_registers {}
foreach inst [$block getInsts] {
  if {[string match ${scan_flop_twin}x* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend new_registers $inst
  }
}
if {[llength $new_registers] == 0} {
  error "eco clock: no register without a clock"
}

set report [open $build_dir/reports/eco_clock.txt w]
puts $report [format "%-48s %-28s %9s %6s" register leaf distance_um sinks]
set joined [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best Inf
  foreach net $leaves {
    if {[sinks_of $net] >= $fullest} {
      continue
    }
    lassign [driver_center $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$nearest eq ""} {
    error "eco clock: no leaf has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $nearest
  dict incr joined [$nearest getName]
  puts $report [format "%-48s %-28s %9.2f %6d" [$inst getName] [$nearest getName] [micron $best] [sinks_of $nearest]]
}
close $report

set channel [open $build_dir/reports/rewired_clock.txt w]
puts $channel [join [dict keys $joined] \n]
close $channel

report_stage clock {} [list \
  "registers clocked" [llength $new_registers] \
  "leaves used" [dict size $joined] \
  "sinks of the fullest leaf" $fullest]
save_stage clock
