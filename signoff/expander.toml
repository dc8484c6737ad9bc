# ----------------------------------------------------------------------
# expander.toml: sign-off configuration of the expander
# ----------------------------------------------------------------------

include = ["signoff/expander.limits.toml", "signoff/expander.shared.toml"]
design  = "design.json"

[files]
synth = "build/expander/synth.v"
odb   = "build/expander/final.odb"
gds   = "build/expander/final.gds"
