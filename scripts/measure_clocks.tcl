# ----------------------------------------------------------------------
# measure_clocks.tcl: clock insertion delay and port-register skew
# ----------------------------------------------------------------------

source flow/common.tcl

# One corner a session, as for the timing models
set corner   $::env(MEASURE_CORNER)
set database [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : "$build_dir/final.odb"}]
set spef     [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : "$build_dir/final.spef"}]

foreach lib [concat [cell_liberty_files $corner] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
load_constraints constraints/expander_func.sdc
read_spef $spef
set_propagated_clock [all_clocks]

# ======================================================================
# Latencies
# ======================================================================

# Latency of a clock pin's rising edge, midway between early and late,
# which is how the port budgets' reference is chosen
proc pin_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

# Flop clock pins of a clock; the memories' pins are not tree sinks
proc register_pins {clock} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells] -filter "is_register_clock"] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Flops that capture from, or launch to, the ports timed against a clock
proc port_registers {ports_in ports_out} {
  set cells {}
  foreach path [find_timing_paths -from $ports_in -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  }
  foreach path [find_timing_paths -to $ports_out -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1] {
    lappend cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  }
  set pins {}
  foreach name [lsort -unique $cells] {
    set cell [get_cells $name]
    if {![get_property $cell is_macro]} {
      lappend pins [get_pins -of_objects $cell -filter "is_register_clock"]
    }
  }
  return $pins
}

proc summary {pins} {
  set values [lmap pin $pins {pin_latency $pin}]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [expr {$total / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ======================================================================
# Report
# ======================================================================

# Ports timed against each clock, as in the constraints
set budgets [dict create \
  clk     {{s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}
           {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}} \
  cfg_clk {{reg_req reg_we reg_addr* reg_wdata*} {reg_ack reg_rdata*}}]

puts "corner $corner, $database with $spef, latencies in ps"
puts [format "%-8s %-11s %6s %8s %8s %8s %10s" clock flops count mean min max "from mean"]
dict for {clock ports} $budgets {
  lassign $ports inputs outputs
  lassign [summary [register_pins $clock]] count mean low high
  puts [format "%-8s %-11s %6d %8.1f %8.1f %8.1f %10s" $clock all $count $mean $low $high --]
  lassign [summary [port_registers [get_ports $inputs] [get_ports $outputs]]] \
    port_count port_mean port_low port_high
  set worst [expr {max($port_high - $mean, $mean - $port_low)}]
  puts [format "%-8s %-11s %6d %8.1f %8.1f %8.1f %10.1f" $clock port $port_count $port_mean \
    $port_low $port_high $worst]
}
