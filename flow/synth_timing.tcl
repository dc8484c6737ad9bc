# ----------------------------------------------------------------------
# synth_timing.tcl: slow-corner timing of the synthesized netlist
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/libraries.tcl

set top $design_name
if {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne ""} {
  set top $::env(SYNTH_TOP)
}
set out_dir $build_dir
if {$top ne $design_name} {
  set out_dir $build_dir/trial/$top
}

suppress_msg 1212
foreach lib [concat [cell_liberty_files SS] [macro_liberty_files]] {
  read_liberty $lib
}
read_verilog $out_dir/synth.v
link_design $top

# Operators alone get the core clock and nothing else, so that only
# register-to-register paths count
if {$top eq $design_name} {
  read_sdc constraints/expander_func.sdc
} else {
  create_clock -name clk -period $clock_period_ps [get_ports clk]
  set_clock_uncertainty -setup 25 [get_clocks clk]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

set report $out_dir/reports/synth_timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
puts "[file tail $out_dir]: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
