# ----------------------------------------------------------------------
# finish.tcl: filler, final database, netlist, parasitics and SDC
# ----------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage eco $repair_corners

set block [ord::get_db_block]

# ======================================================================
# Filler
# ======================================================================

# Plain filler only: the decap cells' M1 can meet the routed wires
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage final

# ======================================================================
# Netlist, abstract and constraints
# ======================================================================

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef
write_sdc -no_timestamp $build_dir/final.sdc

# ======================================================================
# Extraction
# ======================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner $repair_corners {
  read_spef -corner [string tolower $corner] $build_dir/final.spef
}

# ======================================================================
# Reports
# ======================================================================

set report $build_dir/reports/final.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $report
foreach corner $repair_corners {
  report_checks -path_delay min -group_path_count 5 -scenes [string tolower $corner] \
    -digits 1 >> $report
}
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set_case_analysis 1 [get_ports {scan_en test_mode}]
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports {scan_en test_mode}]

report_stage final $repair_corners [list \
  "shift hold" [format "%.1f ps" $shift_hold]]
