# ----------------------------------------------------------------------
# expander.toml: sign-off configuration of the expander
# ----------------------------------------------------------------------

include = "signoff/expander.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/expander/synth.v"
odb   = "build/expander/final.odb"
gds   = "build/expander/final.gds"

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
