# ----------------------------------------------------------------------
# check_global_place.tcl: supplies, constraints and macros after placement
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]

# ======================================================================
# Checks
# ======================================================================

proc macro_faults {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    return [list "no macro in the database"]
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned [$inst getOrient]"
    }
    foreach blockage [$block getBlockages] {
      if {[boxes_overlap $box [$blockage getBBox]]} {
        lappend faults "$name overlaps a placement blockage"
      }
    }
  }
  foreach inst $macros {
    foreach other [lrange $macros [expr {[lsearch -exact $macros $inst] + 1}] end] {
      if {[boxes_overlap [$inst getBBox] [$other getBBox]]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  return $faults
}

proc boxes_overlap {a b} {
  return [expr {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
                min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])}]
}

# The grid's own connectivity is checked on the power-grid stage (make
# grid-check). Cells are not yet on the rails here, so only the netlist
# side is checked: every supply pin on a net.
proc open_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}

# Each check runs whatever the others give; the failures are returned
proc run_checks {} {
  set failures {}
  set open [open_supply_pins]
  if {[llength $open]} {
    lappend failures "supplies: [llength $open] supply pins unconnected, e.g. [lrange $open 0 2]"
  }
  if {[catch check_constraints message]} {
    lappend failures "constraints: $message"
  }
  foreach fault [macro_faults] {
    lappend failures "macros: $fault"
  }
  return $failures
}

# ======================================================================
# Placed design
# ======================================================================

# Buffers added by global placement have no supply nets until the
# connection rules are applied again, as the placement stage does
global_connect

set failures [run_checks]
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "global placement: [llength $failures] checks failed"
}
puts "PASS global placement: supplies connected, every endpoint constrained, macros legal"

# ======================================================================
# Negative case
# ======================================================================

# One cell loses its VDD, the register-port clock is removed, and the
# second macro moves onto the first; each check must catch its fault
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
    [$inst findITerm VDD] disconnect
    break
  }
}
delete_clock [get_clocks cfg_clk]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 1] setPlacementStatus PLACED
[lindex $macros 1] setLocation $x $y

set failures [run_checks]
set missed {}
foreach kind {supplies constraints macros} {
  if {[lsearch -glob $failures "$kind: *"] < 0} {
    lappend missed $kind
  }
}
foreach failure $failures {
  puts "caught [lindex [split $failure \n] 0]"
}
if {[llength $missed]} {
  error "negative case: no failure of [join $missed {, }]"
}
puts "PASS negative case: supplies, constraints and macros each failed on the bad copy"
