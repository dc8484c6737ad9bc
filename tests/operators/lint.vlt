`verilator_config
// Each operator uses only some of the shared constants
lint_off -rule UNUSEDPARAM -file "*expander_pkg.sv"
