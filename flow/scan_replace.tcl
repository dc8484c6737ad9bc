# ----------------------------------------------------------------------
# scan_replace.tcl: swap every flop for its scan twin
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# Flop swap
# ======================================================================

# SDFH has the pins of DFFHQN plus SE and SI, so odb refuses swapMaster;
# each flop is rebuilt under its own name on the same nets instead. SE
# joins scan_en, and SI stays open until the chains are stitched after
# placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match $scan_flop_pattern $master_name]} {
    continue
  }
  regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_.*)$} $master_name -> drive suffix
  set twin [$db findMaster ${scan_flop_twin}${drive}${suffix}]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

global_connect

# ======================================================================
# Checks
# ======================================================================

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan flops swapped: $swapped, plain flops left: $left"
if {$left > 0} {
  error "$left flops have no scan twin"
}

# The swap leaves the grid as the power-grid stage built it
check_supply_pins

# ======================================================================
# Chain plan
# ======================================================================

# Stitching follows placement (scan_stitch.tcl). Sixteen chains are cut
# by location: chains 0 to 14 take the clk flops in west-to-east bands of
# equal count, chain 15 takes every cfg_clk flop, so no chain crosses
# clocks and none needs a lockup latch. QN drives the next SI, so data is
# inverted at every stage. No chain ends on the first stage of a
# synchronizer: where one would, the last two flops trade places.

save_stage scan
