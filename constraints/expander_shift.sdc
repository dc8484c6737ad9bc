# ----------------------------------------------------------------------
# expander_shift.sdc: scan-shift constraints of the expander
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF. Both clock pins run at 200 MHz.
set core_period    5000
set config_period  5000

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]

set_clock_uncertainty -setup 150 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8   [get_clocks {clk cfg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Every flop takes its scan-data input
set_case_analysis 1 [get_ports scan_en]

# The reset pins bypass their synchronizers during scan test
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] expander_common.sdc]
