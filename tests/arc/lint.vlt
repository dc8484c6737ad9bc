`verilator_config
// Shared constants serve other units too, and the operators are linted by
// their own check
lint_off -rule UNUSEDPARAM -file "*expander_pkg.sv"
lint_off -file "*rtl/fp_*.sv"
