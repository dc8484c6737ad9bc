# ----------------------------------------------------------------------
# expander.limits.toml: sign-off limits of the expander
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Planned size corrected to the frozen netlist's count (about 160,000
# cells, binary32 operators included); the ceiling is twice that
cells = 320000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis, at 1.2 GHz
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_128x64 = 2.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# Both clock pins run at 200 MHz during scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Input stream; tready takes the same budget as the data it returns with
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Output stream; tready takes the same budget as the data
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Register port
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Scan chains, from the north edge like the register port
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 2.25]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Test controls: the specification's 2.25 ns in shift
[[timing.port]]
name     = "scan_en"
modes    = ["shift"]
input_ns = [0.0, 2.25]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

[[timing.port]]
name     = "test_mode"
modes    = ["shift"]
input_ns = [0.0, 2.25]
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 5.0

# ----------------------------------------------------------------------
# Throughput and vertex latency, from the workload bench
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_path_cycles_per_kvertex"
max    = 2000

[[goal]]
figure = "bench_arc_lane_cycles_per_kpoint"
max    = 1000

# The rates hold for records of every length: short paths (two and three
# vertices) and short arcs (a few points each), back to back at full input rate
[[goal]]
figure = "bench_short_path_cycles_per_kvertex"
max    = 2000

# Runs of short paths between paths of 256 vertices, at full input rate
[[goal]]
figure = "bench_mixed_path_cycles_per_kvertex"
max    = 2000

[[goal]]
figure = "bench_short_arc_lane_cycles_per_kpoint"
max    = 1000

# Paths with arcs between them, at full input rate: the vertex issue span
# per 1,000 cycles that the two rates give (two a vertex, one a group of
# ARC_LANES points of each arc between the first and the last vertex issue)
[[goal]]
figure = "bench_mixed_kind_cycles_per_kwork"
max    = 1000

[[goal]]
figure = "bench_max_vertex_latency_max"
max    = 48

[[goal]]
figure = "vertex_latency_spread"
value  = "bench_max_vertex_latency_max - bench_min_vertex_latency_min"
max    = 0

# ----------------------------------------------------------------------
# Outline, fixed at the RTL freeze
# ----------------------------------------------------------------------

# Die of 359.748 x 241.92 um: the core that gives 54% utilization of the
# cells, taps and macros of the netlist in which paths and arcs follow one
# another (69-record queue, 16-arc queue, 145-entry record order), plus
# the core margin
[[goal]]
figure = "die_area_um2"
max    = 87031
