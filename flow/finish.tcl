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
# monitor's keep-out on every layer and over its corridor on the
# corridor layers. There the abstract obstructs only the block's own
# wires and vias, so the monitor can be placed with its own layers below
# M4 and the chip can route to it from the north edge.
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

set keepout [monitor_keepout]

# The corridor is the one routing blockage box of the corridor layers
set corridor {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $corridor_layers} {
    lappend corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $corridor] != [llength $corridor_layers] || [llength [lsort -unique $corridor]] != 1} {
  error "abstract: corridor blockages [lsort -unique $corridor] on $corridor_layers, one box on each expected"
}
set corridor [lindex $corridor 0]

# Openings as box and layers, an empty list standing for every layer
set openings [list [list $keepout {}] [list $corridor $corridor_layers]]

# Part of a rectangle inside a box, or nothing
proc clip_to {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box box_x0 box_y0 box_x1 box_y1
  set x0 [expr {max($x0, $box_x0)}]
  set y0 [expr {max($y0, $box_y0)}]
  set x1 [expr {min($x1, $box_x1)}]
  set y1 [expr {min($y1, $box_y1)}]
  if {$x0 >= $x1 || $y0 >= $y1} {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

# Pieces of a rectangle outside a box
proc cut_out {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box box_x0 box_y0 box_x1 box_y1
  if {[clip_to $rect $box] eq ""} {
    return [list $rect]
  }
  set pieces {}
  if {$y0 < $box_y0} {
    lappend pieces [list $x0 $y0 $x1 $box_y0]
  }
  if {$y1 > $box_y1} {
    lappend pieces [list $x0 $box_y1 $x1 $y1]
  }
  set band_y0 [expr {max($y0, $box_y0)}]
  set band_y1 [expr {min($y1, $box_y1)}]
  if {$x0 < $box_x0} {
    lappend pieces [list $x0 $band_y0 $box_x0 $band_y1]
  }
  if {$x1 > $box_x1} {
    lappend pieces [list $box_x1 $band_y0 $x1 $band_y1]
  }
  return $pieces
}

# Parts of a shape on a layer inside the openings of that layer
proc open_parts {layer rect} {
  global openings
  set parts {}
  foreach opening $openings {
    lassign $opening box layers
    if {[llength $layers] && $layer ni $layers} {
      continue
    }
    set part [clip_to $rect $box]
    if {$part ne ""} {
      lappend parts $part
    }
  }
  return $parts
}

proc touches_opening {rect} {
  global openings
  foreach opening $openings {
    if {[clip_to $rect [lindex $opening 0]] ne ""} {
      return 1
    }
  }
  return 0
}

# Shapes of a via placed at x y inside the openings, as layer and rect
proc via_shapes {via x y} {
  set shapes {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    foreach part [open_parts $layer $rect] {
      lappend shapes $layer $part
    }
  }
  return $shapes
}

# The block's wires and vias over the openings, by layer
set open_shapes [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![touches_opening [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach {layer part} [via_shapes $via {*}[$box getViaXY]] {
          dict lappend open_shapes $layer $part
        }
      } else {
        set layer [[$box getTechLayer] getName]
        foreach part [open_parts $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {
          dict lappend open_shapes $layer $part
        }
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
        foreach {layer part} [via_shapes $via {*}[$shape getViaXY]] {
          dict lappend open_shapes $layer $part
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        foreach part [open_parts $layer [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]] {
          dict lappend open_shapes $layer $part
        }
      }
    }
  }
}

# The obstructions are written again layer by layer in the technology's
# order: the rectangles of the bloated abstract less the openings of
# their layer, then the block's shapes over those openings. Any other
# statement in them stops the stage.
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
    set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]]
    foreach opening $openings {
      lassign $opening box layers
      if {[llength $layers] && $layer ni $layers} {
        continue
      }
      set pieces [concat {*}[lmap piece $pieces {cut_out $piece $box}]]
    }
    dict lappend bloated $layer {*}$pieces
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
  if {[dict exists $open_shapes $name]} {
    lappend rects {*}[lsort -unique [dict get $open_shapes $name]]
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
puts [format "abstract: keep-out %s um, open below M4; corridor %s um, open on %s; block shapes there %s" \
  [join [lmap value $keepout {format %.3f [micron $value]}]] \
  [join [lmap value $corridor {format %.3f [micron $value]}]] [join $corridor_layers ", "] \
  [join [lmap name [dict keys $open_shapes] {
    format "%s %d" $name [llength [lsort -unique [dict get $open_shapes $name]]]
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

# With the test controls free the timer sees the scan-data pins
unset_case_analysis [get_ports {scan_en test_mode}]
set chain_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports {scan_en test_mode}]

report_stage final $repair_corners [list \
  "chain hold" [format "%.1f ps" $chain_hold]]
