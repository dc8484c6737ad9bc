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

source [file join [file dirname [info script]] expander_common.sdc]

# ======================================================================
# Test controls
# ======================================================================

# scan_en and test_mode are at 1 through a shift, but the tester switches
# scan_en between shift and capture and test_mode on entering and leaving
# test, so both are timed here rather than held by case analysis. Their
# paths reach every scan flop's SE, both clock gates' test enables and
# the reset selects.

# Both domains shift together, so scan_en takes the budget against both
# clocks, and every SE pin is timed against its own clock
set_input_delay {*}$core_clock   -max 2250 [get_ports scan_en]
set_input_delay {*}$core_clock   -min 0    [get_ports scan_en]
set_input_delay {*}$config_clock -max 2250 -add_delay [get_ports scan_en]
set_input_delay {*}$config_clock -min 0    -add_delay [get_ports scan_en]

# test_mode takes the budget against cfg_clk alone. Through the register
# port's reset gate it reaches reg_ack, a cfg_clk output, with 350 ps to
# spare, and an arrival on clk would reach it as a crossing whose
# set_max_delay ignores clock latency but counts the reference pin's, the
# whole clk insertion delay once the tree is built. Its clk registers and
# m_axis_tvalid are bound by the crossing's set_max_delay instead, and,
# like every crossing, their hold is not checked. The hold is waived
# because test_mode is set before a test session and held through it.
set_input_delay {*}$config_clock -max 2250 [get_ports test_mode]
set_input_delay {*}$config_clock -min 0    [get_ports test_mode]
