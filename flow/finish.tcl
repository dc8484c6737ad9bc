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
# Netlist and constraints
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
write_sdc -no_timestamp $build_dir/final.sdc

# ======================================================================
# Abstract
# ======================================================================

# Every occupied layer is obstructed over the block, except over the
# monitor's keep-out. There the abstract obstructs only the block's own
# wires and vias, so the monitor can be placed with its own layers
# below M4 and reached on the free tracks above.
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# The keep-out is the hard placement blockage that lies under the M1
# routing blockage of the same box
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach obstruction [$block getObstructions] {
    set cover [$obstruction getBBox]
    if {[[$cover getTechLayer] getName] eq [lindex $keepout_route_layers 0] &&
        $corners eq [list [$cover xMin] [$cover yMin] [$cover xMax] [$cover yMax]]} {
      lappend keepout $corners
    }
  }
}
if {[llength $keepout] != 1} {
  error "abstract: [llength $keepout] keep-outs found, one expected"
}
lassign [lindex $keepout 0] keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Part of a rectangle inside the keep-out, or nothing
proc inside_keepout {x0 y0 x1 y1} {
  global keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set x0 [expr {max($x0, $keepout_x0)}]
  set y0 [expr {max($y0, $keepout_y0)}]
  set x1 [expr {min($x1, $keepout_x1)}]
  set y1 [expr {min($y1, $keepout_y1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Pieces of a rectangle outside the keep-out
proc outside_keepout {x0 y0 x1 y1} {
  global keepout_x0 keepout_y0 keepout_x1 keepout_y1
  if {[inside_keepout $x0 $y0 $x1 $y1] eq ""} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set pieces {}
  if {$y0 < $keepout_y0} {
    lappend pieces [list $x0 $y0 $x1 $keepout_y0]
  }
  if {$y1 > $keepout_y1} {
    lappend pieces [list $x0 $keepout_y1 $x1 $y1]
  }
  set band_y0 [expr {max($y0, $keepout_y0)}]
  set band_y1 [expr {min($y1, $keepout_y1)}]
  if {$x0 < $keepout_x0} {
    lappend pieces [list $x0 $band_y0 $keepout_x0 $band_y1]
  }
  if {$x1 > $keepout_x1} {
    lappend pieces [list $keepout_x1 $band_y0 $x1 $band_y1]
  }
  return $pieces
}

# Shapes of a via placed at x y, each clipped to the keep-out
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set piece [inside_keepout [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    if {$piece ne ""} {
      lappend shapes [list [[$box getTechLayer] getName] $piece]
    }
  }
  return $shapes
}

# The block's wires and vias over the keep-out, by layer
set keepout_shapes [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq ""} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach shape [via_shapes $via {*}[$box getViaXY]] {
          dict lappend keepout_shapes {*}$shape
        }
      } else {
        dict lappend keepout_shapes [[$box getTechLayer] getName] \
          [inside_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set step  [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach piece [via_shapes $via {*}[$shape getViaXY]] {
          dict lappend keepout_shapes {*}$piece
        }
      } else {
        set piece [inside_keepout [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$piece ne ""} {
          dict lappend keepout_shapes [[$shape getTechLayer] getName] $piece
        }
      }
    }
  }
}

# The obstructions are written again layer by layer in the technology's
# order: the rectangles of the bloated abstract less the keep-out, then
# the shapes over it. Any other statement in them stops the stage.
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set digits [expr {int(ceil(log10($units)))}]
set lef [open $build_dir/final.lef]
set lines [split [read -nonewline $lef] "\n"]
close $lef
set start [lsearch -regexp $lines {^\s*OBS\s*$}]
set end   [lsearch -regexp -start $start $lines {^\s*END\s*$}]
if {$start < 0 || $end < 0} {
  error "abstract: no obstructions in $build_dir/final.lef"
}

set bloated [dict create]
foreach line [lrange $lines $start+1 $end-1] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    dict set bloated $layer {}
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
    set corners [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    dict lappend bloated $layer {*}[outside_keepout {*}$corners]
  } else {
    error "abstract: unexpected obstruction statement '$line'"
  }
}
foreach name [dict keys $bloated] {
  if {[[ord::get_db_tech] findLayer $name] eq "NULL"} {
    error "abstract: obstruction on unknown layer $name"
  }
}

set obstructions {}
foreach layer [[ord::get_db_tech] getLayers] {
  set name [$layer getName]
  set rects {}
  if {[dict exists $bloated $name]} {
    set rects [dict get $bloated $name]
  }
  if {[dict exists $keepout_shapes $name]} {
    lappend rects {*}[lsort -unique [dict get $keepout_shapes $name]]
  }
  if {![llength $rects]} {
    continue
  }
  lappend obstructions "    LAYER $name ;"
  foreach rect $rects {
    lappend obstructions "     RECT  [join [lmap value $rect {format %.${digits}f [expr {double($value) / $units}]}]] ;"
  }
}

set lef [open $build_dir/final.lef w]
puts $lef [join [concat [lrange $lines 0 $start] $obstructions [lrange $lines $end end]] "\n"]
close $lef
puts [format "abstract: keep-out %s um, open below M4; over it %s" \
  [join [lmap value [lindex $keepout 0] {format %.3f [micron $value]}]] \
  [join [lmap name [dict keys $keepout_shapes] {
    format "%s %d" $name [llength [lsort -unique [dict get $keepout_shapes $name]]]
  }] ", "]]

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
