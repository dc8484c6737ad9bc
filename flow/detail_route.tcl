# ----------------------------------------------------------------------
# detail_route.tcl: detailed routing and antenna check
# ----------------------------------------------------------------------

source flow/common.tcl
set ::clock_tree_built 1
load_stage grt

if {![grt::have_routes]} {
  error "the global-route database holds no guides"
}

# ======================================================================
# Detailed routing
# ======================================================================

set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -output_maze $build_dir/logs/route_maze.log \
  -droute_end_iter $detail_route_iterations -drc_report_iter_step 5 -verbose 1

# The antenna check can take long on a net that spans the die, so the
# routed design is kept before it
write_db $build_dir/route_unchecked.odb

# ======================================================================
# Antennas
# ======================================================================

# The kit's technology LEF states no antenna rules and the library has
# no diode, so the check is made and any finding stops the stage
set antenna_count [check_antennas -report_file $build_dir/reports/route_antennas.txt]
if {$antenna_count > 0} {
  error "$antenna_count nets break antenna rules"
}

# ======================================================================
# Reports
# ======================================================================

set drc_count 0
if {[file exists $drc_report]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_wire_length -detailed_route -summary
report_stage route {} [list \
  "router violations" $drc_count \
  "antenna violations" $antenna_count]

save_stage route
