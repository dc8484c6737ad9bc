# ----------------------------------------------------------------------
# route.tcl: routes of the ECO's new and rewired nets
# ----------------------------------------------------------------------

# Only nets without wires are routed: the new nets, and every start net
# whose pins the earlier stages changed, whose wires are taken off here.
# Every other wire of release 1.1 stays.

source flow/common.tcl
read_db $build_dir/clock.odb

set block [ord::get_db_block]

# ======================================================================
# Nets to route
# ======================================================================

# A start net whose pins changed keeps wires that miss its new pins. The
# netlist, scan and clock stages each list the start nets that they
# rewired.
set rewired {}
foreach stage {netlist place scan clock} {
  set channel [open $build_dir/reports/rewired_$stage.txt]
  foreach name [split [read $channel] "\n"] {
    if {$name ne "" && $name ni $rewired} {
      lappend rewired $name
    }
  }
  close $channel
}

set destroyed 0
foreach name $rewired {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: rewired net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

set bare 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr bare
  }
}
puts "eco route: wires of $destroyed rewired nets taken off, $bare nets to route"

# ======================================================================
# Global and detailed route
# ======================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# The global router routes the nets without wires and keeps the guides of
# the rest (flow/eco.tcl)
tee -variable route_log [list global_route -congestion_iterations $global_route_iterations \
  -congestion_report_file $build_dir/reports/route_congestion.rpt -allow_congestion -verbose]
set overflow [routed_overflow $route_log]
if {$overflow > 0} {
  error "global routing of the ECO's nets left $overflow overflow"
}

global_connect
check_supplies
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations \
  -drc_report_iter_step 5 -verbose 1

set drc_count 0
if {[file exists $drc_report]} {
  set drc_count [regexp -all -line {^\s*violation type:} [exec cat $drc_report]]
}
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets after the ECO's route"
}

report_stage route {} [list \
  "nets rewired" [llength $rewired] \
  "nets routed" $bare \
  "overflow" $overflow \
  "router violations" $drc_count]
save_stage route
