# ----------------------------------------------------------------------
# expander_eco1.toml: sign-off configuration of release 1.2 (ECO)
# ----------------------------------------------------------------------

# The patched copy and its netlists are built by make eco1; the limits
# are those of release 1.1
include = ["signoff/expander.limits.toml", "signoff/expander.shared.toml"]
name    = "expander_eco1"
design  = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/synth.v"
odb   = "build/eco1/final.odb"
gds   = "build/eco1/final.gds"

# ----------------------------------------------------------------------
# Frozen design of release 1.1
# ----------------------------------------------------------------------

# The ECO keeps the ports, pins, outline and every placed cell of the
# final database of release 1.1
[frozen]
start  = "build/expander/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]

# Bounds derived from the change's size in the specification, section 11.6
[[goal]]
figure = "cells_added"
max    = 600

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 10

[[goal]]
figure = "nets_rerouted"
max    = 2000
