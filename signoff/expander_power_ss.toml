# ----------------------------------------------------------------------
# expander_power_ss.toml: workload power at the SS corner
# ----------------------------------------------------------------------

# Run with --only power; the sign-off itself reads expander.toml
include = "signoff/expander.toml"
name    = "expander-power-ss"

[power]
corner = "SS"
