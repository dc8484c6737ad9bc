# ----------------------------------------------------------------------
# common.tcl: database and library loading shared by stages
# ----------------------------------------------------------------------

source flow/config.tcl
source flow/libraries.tcl

# A run may pin another thread count through FLOW_THREADS
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count
suppress_message STA 1212
set stage_start [clock seconds]

# Slow-corner timing views; the memories have a typical view only
proc load_liberty {} {
  foreach lib [concat [cell_liberty_files SS] [macro_liberty_files]] {
    read_liberty $lib
  }
}

# Constraints are read through tee so that a name matching nothing
# stops the stage instead of passing as a warning
proc load_constraints {sdc} {
  tee -variable sdc_log [list read_sdc $sdc]
  set unmatched {}
  foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|matched no|no .* matched} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched]} {
    error "constraints name objects that do not exist:\n[join $unmatched \n]"
  }
}

# Several corners, each with its own cell views and the memories' one
# typical view; scenes are named after the corners in lower case
proc load_corners {corners} {
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [concat [cell_liberty_files $corner] [macro_liberty_files]] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
}

proc load_stage {stage {corners SS}} {
  global build_dir platform_dir
  if {[llength $corners] > 1} {
    load_corners $corners
  } else {
    foreach lib [concat [cell_liberty_files $corners] [macro_liberty_files]] {
      read_liberty $lib
    }
  }
  read_db $build_dir/$stage.odb
  load_constraints constraints/expander_func.sdc
  source $platform_dir/setRC.tcl
}

# Signal wires at a multiple of the platform's estimate. The repairs
# ahead of global routing judge setup on these estimates. In trial T13e
# (runs/t13a_trials.rst) the platform's own figures read the 828
# endpoints that fail at global route 28.5 ps better on average than the
# global-route parasitics did; at 1.25 times the platform's RC global
# route ended at -42.7 ps against -56.5 ps. The platform's figures are
# read from its setRC.tcl, so that no number of the kit is copied here.
proc scale_signal_wire_rc {scale} {
  global platform_dir
  set resistance ""
  set capacitance ""
  set rc_file [open $platform_dir/setRC.tcl]
  foreach line [split [read $rc_file] "\n"] {
    if {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
      set resistance $r
      set capacitance $c
    }
  }
  close $rc_file
  if {$resistance eq "" || $capacitance eq ""} {
    error "scale_signal_wire_rc: no signal wire RC in $platform_dir/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $scale}] \
    -capacitance [expr {$capacitance * $scale}]
  puts "signal wire RC at $scale times the platform's: [expr {$resistance * $scale}] ohm/um, [expr {$capacitance * $scale}] fF/um"
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {micron} {
  return [expr {round($micron * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Instances of one master, found by query and ordered by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Monitor keep-out in database units: the hard placement blockage that
# lies under the first keep-out routing blockage of the same box
proc monitor_keepout {} {
  global keepout_route_layers
  set block [ord::get_db_block]
  set found {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach obstruction [$block getObstructions] {
      set cover [$obstruction getBBox]
      if {[[$cover getTechLayer] getName] eq [lindex $keepout_route_layers 0] &&
          $corners eq [list [$cover xMin] [$cover yMin] [$cover xMax] [$cover yMax]]} {
        lappend found $corners
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] keep-outs found, one expected"
  }
  return [lindex $found 0]
}

# Monitor corridor in database units, from the keep-out's north side to
# the die's north edge and centred over the keep-out. On each corridor
# layer it holds the monitor's signals beside one pair of the grid's
# straps, whichever tracks the pair takes, and one track at each edge,
# where a wire would sit closer to the block's obstruction than the
# layer's spacing allows. The west edge lies on the coarsest pitch.
proc monitor_corridor {} {
  global corridor_layers corridor_signals
  lassign [monitor_keepout] keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set tech  [ord::get_db_tech]
  set width 0
  set grid  1
  foreach name $corridor_layers {
    set layer     [$tech findLayer $name]
    set pitch     [$layer getPitch]
    set clearance [expr {[$layer getWidth] / 2.0 + [$layer getSpacing]}]
    lassign [set ::strap_[string tolower $name]] strap_width strap_spacing
    set strap_span   [dbu [expr {2 * $strap_width + $strap_spacing}]]
    set strap_tracks [expr {int(ceil(($strap_span + 2 * $clearance) / $pitch))}]
    set width [expr {max($width, ($corridor_signals + $strap_tracks + 2) * $pitch)}]
    set grid  [expr {max($grid, $pitch)}]
  }
  set centre [expr {($keepout_x0 + $keepout_x1) / 2.0}]
  set x0 [expr {$grid * round(($centre - $width / 2.0) / $grid)}]
  return [list $x0 $keepout_y1 [expr {$x0 + $width}] [[[ord::get_db_block] getDieArea] yMax]]
}

# Area of standard cells (taps and filler apart), taps and macros in um2
proc placed_areas {} {
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set scale [expr {pow([[ord::get_db_tech] getDbUnitsPerMicron], 2)}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $scale}]
    if {[$master isBlock]} {
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} {
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } else {
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}

proc core_area_um2 {} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {[micron [$core dx]] * [micron [$core dy]]}]
}

proc utilization_pct {} {
  set areas [placed_areas]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  return [expr {100.0 * $used / [core_area_um2]}]
}

# Unconstrained endpoints, unclocked registers and loops stop the stage.
# check_setup also lists the first stages behind the reset pins, which
# only a set_max_delay bounds, so an endpoint with a timed path passes.
# Scan-data pins stay open until the chains are stitched, so those alone
# are counted and let pass.
proc check_constraints {} {
  tee -quiet -variable report \
    {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  set findings {}
  set open_scan 0
  set bounded 0
  foreach line [split $report "\n"] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There are *" $item]} {
      continue
    }
    set pin [sta::find_pin $item]
    if {[string match */SI $item]} {
      incr open_scan
    } elseif {$pin ne "NULL" && [llength [find_timing_paths -to $pin -path_delay max]]} {
      incr bounded
    } else {
      lappend findings $item
    }
  }
  puts "constraint check: $open_scan open scan-data pins, $bounded endpoints bounded by\
    set_max_delay alone, [llength $findings] other findings"
  if {[llength $findings]} {
    error "check_setup:\n[join [lrange $findings 0 20] \n]"
  }
}

# Every supply pin on its net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected: [lrange $open 0 5]"
  }
}

# Each supply net in one piece
proc check_supply_grid {} {
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

proc check_supplies {} {
  check_supply_pins
  check_supply_grid
}

# Slack by corner, area and run time of a stage, written to
# reports/STAGE_summary.txt; extra holds further label and value pairs
proc report_stage {stage corners {extra {}}} {
  global build_dir stage_start
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene [string tolower $corner]]
    foreach {check side} {setup max hold min} {
      if {$check eq "setup" && $corner ne [lindex $corners 0]} {
        continue
      }
      lappend lines [list "$check worst slack $corner" \
        [format "%.1f ps" [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]]
      lappend lines [list "$check total negative $corner" \
        [format "%.1f ns" [expr {[sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] / 1000.0}]]]
    }
  }
  set areas [placed_areas]
  set cell_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      incr cell_count
    }
  }
  lappend lines [list "standard cells" $cell_count]
  lappend lines [list "standard-cell area" [format "%.1f um2" [dict get $areas cells]]]
  lappend lines [list utilization [format "%.1f %%" [utilization_pct]]]
  foreach {label value} $extra {
    lappend lines [list $label $value]
  }
  lappend lines [list "run time" [format "%.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]]

  set summary [open $build_dir/reports/${stage}_summary.txt w]
  foreach line $lines {
    puts $summary [format "%-28s %s" {*}$line]
  }
  close $summary
  puts [exec cat $build_dir/reports/${stage}_summary.txt]
}

# Overflow of the last global_route call, from its final congestion
# table. An incremental call that rerouted nothing prints no table and
# leaves the earlier figure; any other log without one stops the stage.
proc routed_overflow {log {earlier ""}} {
  set total ""
  foreach line [split $log "\n"] {
    if {[regexp {^\s*Total\s+\d+\s+\d+\s+[\d.]+%\s+(.*)$} $line -> overflows]} {
      set total [lindex [regexp -all -inline {\d+} $overflows] end]
    }
  }
  if {$total eq "" && $earlier ne "" && ![regexp {GRT-0009} $log]} {
    set total $earlier
  }
  if {$total eq ""} {
    error "no congestion table in the global router's log"
  }
  return $total
}
