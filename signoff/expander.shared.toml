# ----------------------------------------------------------------------
# expander.shared.toml: modes, macros, ports and crossings of both releases
# ----------------------------------------------------------------------

patience = 4

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/expander_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/expander_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit ships only an empty stub of this memory
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchronizer"

# Register port: a four-phase handshake whose request and acknowledge each
# cross through a two-flop synchronizer, with the command and read data
# held stable while they cross
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_block.cfg_req", "u_reg_block.core_ack"]
reason = "register-port request and acknowledge levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.command_we", "u_reg_block.command_addr", "u_reg_block.command_wdata"]
to     = ["u_reg_block.access_we", "u_reg_block.access_addr", "u_reg_block.access_wdata"]
reason = "the command is held from the request until the acknowledge and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_block.read_hold"]
to     = ["u_reg_block.reg_rdata"]
reason = "the read data is held from the core's acknowledge until the request falls and taken on the synchronized acknowledge"

# ----------------------------------------------------------------------
# Ports beyond the locked entries
# ----------------------------------------------------------------------

# Clocks, resets and test controls come from the north edge
[[timing.port]]
name    = "clk"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name    = "cfg_clk"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name    = "*rst_n"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name    = "test_mode"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name    = "scan_en"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The test controls are timed in shift mode alone, with the input budget
# of the Expander Specification, section 2, and func holds them at 0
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

# In func mode the chains are false paths, and their ports keep the
# driver and load of the shift mode
[[timing.port]]
name    = "scan_in*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name    = "scan_out*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# In shift mode the functional ports keep their functional budgets
[[timing.port]]
name      = "s_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------

[[coverage.exclude]]
module = "arc_setup"
text   = ["if (arc_r[30:23] == 8'hFF) begin", "rs = (arc_r[22:0] != 23'd0) ? FP_QNAN : arc_r;"]
reason = "the record reader rejects an arc whose radius is infinite or NaN, so no arc that the set-up takes has a radius of exponent 255"

[[coverage.exclude]]
module = "arc_unit"
text   = ["assign ao_count = out_pair ? 2'd2 : 2'd1;"]
reason = "with ARC_LANES = 1, as built, no lane pair is issued and out_pair stays low"

[[coverage.exclude]]
module = "fp_rsqrt"
text   = ["assign y0_square = (square_exponent <= 10'sd0)", "if (x_nan || (x[31] && !x_zero)) begin",
          "end else if (x_inf) begin"]
reason = "the one instance takes the sum of the squares of two integer deltas of 33 bits, which is never negative, NaN or infinite and stays below 2^67, so y0 squared stays normal"
