`verilator_config
// Shared constants serve other units too, and the contract operators are
// linted by their own check
lint_off -rule UNUSEDPARAM -file "*expander_pkg.sv"
lint_off -file "*rtl/fp_mul.sv"
lint_off -file "*rtl/fp_rsqrt_seed.sv"
