# ----------------------------------------------------------------------
# check_grid.tcl: supply grid connectivity after the power-grid stage
# ----------------------------------------------------------------------

source flow/common.tcl
read_db $build_dir/pdn.odb

set block [ord::get_db_block]

# ======================================================================
# Grid
# ======================================================================

check_supply_grid
puts "PASS grid: every shape of VDD and VSS is connected"

# ======================================================================
# Negative case
# ======================================================================

# Without its M5 straps the VDD rails reach no pin, which must be caught
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "negative case: VDD has no M5 strap to remove"
}
if {![catch {check_power_grid -net VDD} message]} {
  error "negative case: VDD passed without its $removed M5 straps"
}
puts "caught [lindex [split $message \n] 0]"
puts "PASS negative case: VDD without its $removed M5 straps failed"

set report [open $build_dir/reports/grid_check.txt w]
puts $report "grid: VDD and VSS connected on $build_dir/pdn.odb"
puts $report "negative case: VDD without its $removed M5 straps failed"
close $report
