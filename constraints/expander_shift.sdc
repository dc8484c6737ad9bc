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

# ======================================================================
# Scan ports
# ======================================================================

# Chains 0 to 14 shift on clk, chain 15 on cfg_clk
set core_scan_in    [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                                scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                                scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_clock   -max 2250 $core_scan_in
set_input_delay  {*}$core_clock   -min 0    $core_scan_in
set_output_delay {*}$core_clock   -max 2250 $core_scan_out
set_output_delay {*}$core_clock   -min 0    $core_scan_out

set_input_delay  {*}$config_clock -max 2250 [get_ports {scan_in[15]}]
set_input_delay  {*}$config_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$config_clock -max 2250 [get_ports {scan_out[15]}]
set_output_delay {*}$config_clock -min 0    [get_ports {scan_out[15]}]
