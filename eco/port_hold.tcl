# ----------------------------------------------------------------------
# port_hold.tcl: hold at FF as sign-off sees it, repaired and routed
# ----------------------------------------------------------------------

# The repair stage times SS and FF in one session, where the port
# budgets count from the register that is nearest the mean clock arrival
# at both corners. Sign-off times FF alone and picks the register nearest
# the mean at FF, so input hold read 4 ps worse there (release 1.1: +7.9
# ps on s_axis_tdata[89] against the stage's +11.9 ps). This stage loads
# FF alone, reads the extraction of the repaired database, and repairs
# hold to the flow's margin in that view, in func and in shift. Only the
# nets that the repair touched lose their wires and are routed again.

source flow/common.tcl
set ::clock_tree_built 1

set corner FF
foreach lib [concat [cell_liberty_files $corner] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $build_dir/repair.odb
load_constraints constraints/expander_func.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ======================================================================
# Extraction
# ======================================================================

# In a process of its own, since the extractor rewrites the wires of the
# database that it reads
proc extract_database {name odb} {
  global build_dir
  set spef $build_dir/$name.spef
  set log $build_dir/logs/${name}_extract.log
  file delete -force $spef
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  set ::env(EXTRACT_ANTENNAS) $build_dir/reports/${name}_antennas.txt
  exec openroad -no_init -no_splash -exit flow/extract.tcl >& $log
  unset ::env(EXTRACT_ODB) ::env(EXTRACT_SPEF) ::env(EXTRACT_ANTENNAS)
  set text [exec cat $log]
  if {![file exists $spef] || ![regexp -line {^ANTENNA VIOLATIONS (\d+)$} $text -> antennas]} {
    error "extraction of $odb gave no parasitics or no antenna count, see $log"
  }
  return [list $spef $antennas]
}

proc shift_hold {} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  return $slack
}

# Worst hold from the inputs, with the endpoint
proc input_hold {} {
  set path [lindex [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 1] 0]
  if {$path eq ""} {
    return [list -- none]
  }
  return [list [format "%.1f" [sta::time_sta_ui [get_property $path slack]]] [get_full_name [$path pin]]]
}

proc figures {label} {
  lassign [input_hold] slack endpoint
  set lines [list \
    "$label hold FF" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    "$label input hold FF" "$slack ps at $endpoint" \
    "$label shift hold FF" [format "%.1f ps" [shift_hold]] \
    "$label setup FF" [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]]
  foreach {name value} $lines {
    puts [format "port hold %-32s %s" $name $value]
  }
  return $lines
}

lassign [extract_database port_hold [file normalize $build_dir/repair.odb]] spef antennas
read_spef $spef
set summary [figures before]

# ======================================================================
# Repair
# ======================================================================

proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set states [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set cells_before [cell_states]
set pins_before  [net_pins]

# The resizer is called as repair_timing calls it, on placement
# estimates for the nets that it changes (see flow/eco.tcl)
set_dont_use $dont_use_cells
proc repair_hold_placed {} {
  global setup_slack_margin_ps hold_slack_margin_ps repair_max_utilization_pct
  est::set_parasitics_src placement
  rsz::set_max_utilization [expr {$repair_max_utilization_pct / 100.0}]
  rsz::repair_hold [sta::time_ui_sta $setup_slack_margin_ps] [sta::time_ui_sta $hold_slack_margin_ps] \
    0 0.2 10000 -1 0 0
}

set hold_worst [expr {min([sta::time_sta_ui [sta::worst_slack_cmd min]], [shift_hold])}]
if {$hold_worst < $hold_slack_margin_ps} {
  repair_hold_placed
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  repair_hold_placed
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ======================================================================
# Legalization and route of the touched nets
# ======================================================================

set added {}
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name]} {
    lappend added $name
  }
}

set touched {}
if {[llength $added] > 0} {
  set unchanged {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend touched $name
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $clock_routing_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  tee -variable route_log [list global_route -congestion_iterations $global_route_iterations \
    -congestion_report_file $build_dir/reports/port_hold_congestion.rpt -allow_congestion -verbose]
  set overflow [routed_overflow $route_log]
  if {$overflow > 0} {
    error "global routing of the port-hold repair left $overflow overflow"
  }
  global_connect
  check_supplies
  detailed_route -output_drc $build_dir/reports/port_hold_drc.rpt \
    -droute_end_iter $detail_route_iterations -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed -verbose]} {
    error "the design has unrouted nets after the port-hold repair"
  }
}

# The routed state, before any extraction
save_stage eco

# ======================================================================
# Reports
# ======================================================================

if {[llength $added] > 0} {
  lassign [extract_database port_hold_after [file normalize $build_dir/eco.odb]] spef antennas
  read_spef $spef
  lappend summary {*}[figures after]
}
if {$antennas > 0} {
  error "$antennas nets break antenna rules after the port-hold stage"
}

report_stage port_hold {} [concat $summary [list \
  "hold buffers added" [llength $added] \
  "nets routed again" [llength $touched] \
  "antenna violations" $antennas]]
