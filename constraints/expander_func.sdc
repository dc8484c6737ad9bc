# ----------------------------------------------------------------------
# expander_func.sdc: functional-mode constraints of the expander
# ----------------------------------------------------------------------

# Times in ps, capacitances in fF
set core_period    833
set config_period  5000

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]

set_clock_uncertainty -setup 25  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Scan shift is off, so every flop captures its functional input
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers drive the resets outside scan test
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] expander_common.sdc]

# ======================================================================
# Scan ports
# ======================================================================

# The tester reads the chain outputs only in shift mode, and the shift
# budget does not fit the core period, so setup is not checked here.
# Before the scan flops are swapped in, the outputs are constants and the
# exception would match no path.
set scan_flops [get_cells * -filter "ref_name =~ SDFH*"]
if {[llength $scan_flops]} {
  set_false_path -setup -to [get_ports scan_out*]
}

# With scan_en held at 0 every scan flop takes D, so a chain input
# reaches no register in this mode. The timer checks SI whatever SE
# holds, and would hold the shift budget against the core period. Hold
# stays checked on the chain ports: it is the shift mode's hold check,
# and the flow, which times this mode alone, then repairs it.
if {[llength $scan_flops]} {
  set_false_path -setup -from [get_ports scan_in*]
}
