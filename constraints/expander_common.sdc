# ----------------------------------------------------------------------
# expander_common.sdc: ports, derates and crossings of every mode
# ----------------------------------------------------------------------

# The mode's file sets core_period and config_period and creates the
# clocks before it sources this one. The functional file also holds
# scan_en and test_mode, and the shift file times them after it.

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ======================================================================
# Derates
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view alone, so they carry a wider margin
set memories [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ======================================================================
# Port budgets
# ======================================================================

source /opt/signoff/sdc.tcl
set core_clock   [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Input stream, west edge
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$core_clock -max 420 $stream_in
set_input_delay  {*}$core_clock -min 0   $stream_in
set_output_delay {*}$core_clock -max 420 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0   [get_ports s_axis_tready]

# Output stream, east edge
set stream_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core_clock -max 330 $stream_out
set_output_delay {*}$core_clock -min 0   $stream_out
set_input_delay  {*}$core_clock -max 330 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_axis_tready]

# Register port, captured and launched by cfg_clk flops
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$config_clock -max 2250 $register_in
set_input_delay  {*}$config_clock -min 0    $register_in
set_output_delay {*}$config_clock -max 2250 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$config_clock -min 0    [get_ports {reg_ack reg_rdata*}]

# Scan chains, north edge: chains 0 to 14 shift on clk, chain 15 on cfg_clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                              scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                              scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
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

# ======================================================================
# Asynchronous reset pins
# ======================================================================

# rst_n enters two-flop synchronizers, so its delay is bounded by one
# core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]

# rst_n is asynchronous to every clock, so hold does not apply
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n enters the register port's two-flop synchronizer, bounded by
# one cfg_clk period
set_max_delay -ignore_clock_latency $config_period -from [get_ports cfg_rst_n]

# cfg_rst_n is asynchronous to every clock, so hold does not apply
set_false_path -hold -from [get_ports cfg_rst_n]

# ======================================================================
# Crossings between clk and cfg_clk
# ======================================================================

# The register request and its held address and data cross to the core
# through a two-flop synchronizer, bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge and the held read data return the same way
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks cfg_clk]

# The clocks are unrelated, so hold is not checked from cfg_clk to clk
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Nor from clk to cfg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
