# ----------------------------------------------------------------------
# probe_estimate_gap.tcl: setup slack of the worst endpoints with
# placement estimates against global-route parasitics, as a probe
# ----------------------------------------------------------------------

# Usage (from the repository root, with a built design):
#   PROBE_ODB=<global-route stage database> PROBE_OUT=<folder> \
#     openroad -no_init -no_splash -exit scripts/probe_estimate_gap.tcl
#
# Reads the database at SS, routes it globally again with the stage's
# settings, and writes the slack of the worst endpoints with global-route
# parasitics, then with placement estimates at the platform's signal wire
# RC scaled by each factor of PROBE_SCALES (default 1.0 1.1 1.2 1.3 1.4).
# Each list goes to PROBE_OUT/slack_<name>.txt as OpenSTA's end report.
# Nothing is written to the database. The repairs before global route
# judge setup on placement estimates; this shows by how much those read
# better than the parasitics of the route that follows.

source flow/common.tcl
set ::clock_tree_built 1
set odb [expr {[info exists ::env(PROBE_ODB)] ? $::env(PROBE_ODB) : "$build_dir/grt.odb"}]
set out $::env(PROBE_OUT)
set scales [expr {[info exists ::env(PROBE_SCALES)] ? $::env(PROBE_SCALES) : {1.0 1.1 1.2 1.3 1.4}}]
file mkdir $out

foreach lib [concat [cell_liberty_files SS] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $odb
load_constraints constraints/expander_func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_wire_rc -clock -layer $clock_wire_layer

proc endpoint_report {name} {
  global out
  report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -format end -digits 2 > $out/slack_$name.txt
  puts [format "PROBE %-12s WNS %.1f ps, TNS %.3f ns" $name \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [expr {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] / 1000.0}]]
}

global_route -congestion_iterations $global_route_iterations -allow_congestion
estimate_parasitics -global_routing
endpoint_report grt

# The platform's signal wire RC, read from its settings and scaled
set rc_file [open $platform_dir/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> signal_r signal_c]} {
  error "no signal wire RC in $platform_dir/setRC.tcl"
}
foreach scale $scales {
  set_wire_rc -signal -resistance [expr {$signal_r * $scale}] -capacitance [expr {$signal_c * $scale}]
  estimate_parasitics -placement
  endpoint_report [format "place_%.1f" $scale]
}
