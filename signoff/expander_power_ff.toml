# ----------------------------------------------------------------------
# expander_power_ff.toml: workload power at the FF corner
# ----------------------------------------------------------------------

# Run with --only power; the sign-off itself reads expander.toml
include = "signoff/expander.toml"
name    = "expander-power-ff"

[power]
corner = "FF"
