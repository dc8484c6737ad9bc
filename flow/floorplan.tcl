# ----------------------------------------------------------------------
# floorplan.tcl: outline, macros, pins, keep-out and taps
# ----------------------------------------------------------------------

source flow/common.tcl

foreach lef [lef_files] {
  read_lef $lef
}
load_liberty
read_verilog $build_dir/synth.v
link_design $design_name
load_constraints constraints/expander_func.sdc
check_constraints

set block [ord::get_db_block]

# ======================================================================
# Core outline
# ======================================================================

# The core holds the synthesized cells, their taps and the macros at the
# planned utilization. Taps are estimated here and measured below.
set areas      [placed_areas]
set cell_area  [dict get $areas cells]
set macro_area [dict get $areas macros]
set tap_area   [expr {0.012 * $cell_area}]
set core_area  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_utilization_pct}]

# The height steps by whole rows that are also whole M4 pitches, so that
# the side buffers, flush with the north edge, keep their pins on track.
# The width then makes up the area, which moves the aspect by under 1%.
set derived_height [expr {$core_height_step_um * round(sqrt($core_area / $core_aspect) / $core_height_step_um)}]
set derived_width  [expr {$site_width_um * round($core_area / $derived_height / $site_width_um)}]

# From the RTL freeze on, the outline is the one derived from the frozen
# netlist, held in config.tcl; the outline above is printed beside it.
if {[info exists core_width_um] && [info exists core_height_um]} {
  set core_width  $core_width_um
  set core_height $core_height_um
} else {
  set core_width  $derived_width
  set core_height $derived_height
}
puts [format "outline from this netlist %.2f x %.2f um, used %.2f x %.2f um" \
  $derived_width $derived_height $core_width $core_height]
set core_x0     $core_margin_um
set core_y0     $core_margin_um
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set die_x1      [expr {$core_x1 + $core_margin_um}]
set die_y1      [expr {$core_y1 + $core_margin_um}]

puts [format "cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# ======================================================================
# Macros
# ======================================================================

# The plan sized a 200 x 133 um core for about 7,000 um2 of cells. The
# synthesized units take close to three times that, so the core is sized
# from the netlist above and the regions keep their places relative to
# the edges and the keep-out: the report below gives each planned region
# its unit's fill, which stays near or below half at this size.

# Point buffers: one column flush with the west edge, mirrored so that
# their pins face the record reader, vertically centered. A gap of one
# halo between them keeps the power pins of neighbours apart.
set point_buffers [instances_of $point_buffer_master]
set point_master  [[lindex $point_buffers 0] getMaster]
set point_width   [micron [$point_master getWidth]]
set point_height  [micron [$point_master getHeight]]
set point_gap     $macro_halo_um
set column_height [expr {[llength $point_buffers] * ($point_height + $point_gap) - $point_gap}]
set point_y       [expr {$core_y0 + $row_height_um * round(($core_height - $column_height) / 2 / $row_height_um)}]

foreach inst $point_buffers {
  place_macro -macro_name [$inst getName] -location [list $core_x0 $point_y] -orientation MY
  set point_y [expr {$point_y + $point_height + $point_gap}]
}

# Side buffers: flush with the north and east edges as two facing pairs,
# left side west and right side east. Each pair shares one pin channel,
# and the pairs stand back to back. Sorted by name, the packer's side
# index puts the left side's two macros first.
set side_buffers [instances_of $side_buffer_master]
set side_master  [[lindex $side_buffers 0] getMaster]
set side_width   [micron [$side_master getWidth]]
set side_height  [micron [$side_master getHeight]]
set side_y       [expr {$core_y1 - $side_height}]
set pair_width   [expr {2 * $side_width + $side_channel_um}]
set side_x0      [expr {$core_x1 - 2 * $pair_width}]

set slots [list \
  [list $side_x0 MY] \
  [list [expr {$side_x0 + $side_width + $side_channel_um}] R0] \
  [list [expr {$side_x0 + $pair_width}] MY] \
  [list [expr {$side_x0 + $pair_width + $side_width + $side_channel_um}] R0]]

foreach inst $side_buffers slot $slots {
  lassign $slot x orientation
  place_macro -macro_name [$inst getName] -location [list $x $side_y] -orientation $orientation
}

foreach inst [concat $point_buffers $side_buffers] {
  $inst setPlacementStatus FIRM
}

# ======================================================================
# Keep-out
# ======================================================================

# The monitor's keep-out takes no cells and no routing below M4. Rows
# are cut around it, so rails and taps stop at its edge.
set keepout_x0 [expr {$site_width_um * round(($core_x0 + $keepout_x_fraction * $core_width - $keepout_size_um / 2) / $site_width_um)}]
set keepout_y0 [expr {$row_height_um * round(($core_y0 + $keepout_y_fraction * $core_height - $keepout_size_um / 2) / $row_height_um)}]
set keepout_x1 [expr {$keepout_x0 + $site_width_um * ceil($keepout_size_um / $site_width_um)}]
set keepout_y1 [expr {$keepout_y0 + $row_height_um * ceil($keepout_size_um / $row_height_um)}]
set keepout [list [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]]

set blockage [odb::dbBlockage_create $block {*}$keepout]
foreach layer_name $keepout_route_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}

# The row cutter knows macros but not blockages, so each row across the
# keep-out is split here into a west and an east part. The rows that
# touch its north and south edges are split too: the routing blockage
# clips the rail on the edge, which those rows share.
lassign $keepout cut_x0 cut_y0 cut_x1 cut_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $cut_y1 || [$box yMax] < $cut_y0} {
    continue
  }
  set name     [$row getName]
  set site     [$row getSite]
  set orient   [$row getOrient]
  set spacing  [$row getSpacing]
  set row_x0   [$box xMin]
  set row_x1   [$box xMax]
  set row_y    [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($cut_x0 - $row_x0) / $spacing}]
  set east_x     [expr {$row_x0 + $spacing * int(ceil(double($cut_x1 - $row_x0) / $spacing))}]
  set east_sites [expr {($row_x1 - $east_x) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $spacing
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $spacing
  }
}
puts [format "keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# ======================================================================
# Pins
# ======================================================================

# Bus order of a port name: base name, then bit index
proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [format "%s %06d" $base $bit]
  }
  return [format "%s %06d" $name 0]
}

proc ports_named {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -command {apply {{a b} {string compare [port_key $a] [port_key $b]}}} $names]
}

# Ports spread evenly along one edge over one or more spans, given as
# pairs of coordinates from west to east or south to north, each port on
# a track of its layer. Empty spans are skipped.
proc place_edge {names edge layer_name spans} {
  global die_x1 die_y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [micron [$layer getWidth]]
  set pitch [micron [$layer getPitch]]
  set offset [micron [$layer getOffset]]
  set length 0.24
  set spans [lmap span $spans {
    if {[lindex $span 1] <= [lindex $span 0]} continue
    set span
  }]
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set count [llength $names]
  set step [expr {$total / $count}]
  set index 0
  foreach name $names {
    set along [expr {($index + 0.5) * $step}]
    foreach span $spans {
      lassign $span from to
      if {$along <= $to - $from} {
        break
      }
      set along [expr {$along - ($to - $from)}]
    }
    set along [expr {$from + $along}]
    set along [expr {$offset + $pitch * round(($along - $offset) / $pitch)}]
    switch $edge {
      west  { set location [list 0 $along];       set size [list $length $width] }
      east  { set location [list $die_x1 $along]; set size [list $length $width] }
      north { set location [list $along $die_y1]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Input stream on the west edge, on M6 over the point buffers
set column_y0 [expr {[micron [[[lindex $point_buffers 0] getBBox] yMin]]}]
set column_y1 [expr {[micron [[[lindex $point_buffers end] getBBox] yMax]]}]
place_edge [ports_named {s_axis_*}] west $pin_layer_west [list [list $column_y0 $column_y1]]

# Output stream on the east edge, south of the side buffers
place_edge [ports_named {m_axis_*}] east $pin_layer_east \
  [list [list [expr {$core_y0 + 2.0}] [expr {$side_y - 2.0}]]]

# Register port, clocks, resets, scan and test on the north edge, west
# of the side buffers, in two spans that leave the monitor's corridor
# free for the chip's wires
lassign [monitor_corridor] corridor_x0 - corridor_x1
set north_x0   [expr {$core_x0 + 2.0}]
set north_x1   [expr {$side_x0 - 2.0}]
set corridor_west [expr {[micron $corridor_x0] - 2.0}]
set corridor_east [expr {[micron $corridor_x1] + 2.0}]
set north_spans [list \
  [list $north_x0 [expr {min($north_x1, $corridor_west)}]] \
  [list [expr {max($north_x0, $corridor_east)}] $north_x1]]
set north_ports [ports_named {reg_* clk cfg_clk rst_n cfg_rst_n scan_* test_mode}]
place_edge $north_ports north $pin_layer_north $north_spans
puts [format "corridor %.3f to %.3f um, north pins %.3f to %.3f and %.3f to %.3f um" \
  [micron $corridor_x0] [micron $corridor_x1] $north_x0 $corridor_west $corridor_east $north_x1]

# ======================================================================
# Taps
# ======================================================================

tapcell -distance $tap_distance_um -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# ======================================================================
# Reports
# ======================================================================

set report [open $build_dir/reports/floorplan.txt w]
set areas [placed_areas]
puts $report [format "%-22s %10.2f x %.2f um" core [micron [[$block getCoreArea] dx]] [micron [[$block getCoreArea] dy]]]
foreach kind {cells taps macros} {
  puts $report [format "%-22s %10.1f um2" $kind [dict get $areas $kind]]
}
puts $report [format "%-22s %10.1f %%" utilization [utilization_pct]]
# Standard-cell area of each unit, by the first segment of its names
set unit_areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  if {$unit eq [$inst getName]} {
    set unit top
  }
  if {![dict exists $unit_areas $unit]} {
    dict set unit_areas $unit 0.0
  }
  dict set unit_areas $unit [expr {[dict get $unit_areas $unit] + \
    [micron [$master getWidth]] * [micron [$master getHeight]]}]
}
foreach unit [lsort [dict keys $unit_areas]] {
  puts $report [format "%-22s %10.1f um2" $unit [dict get $unit_areas $unit]]
}

# Planned regions against the units that fill them. The join band runs
# south from the side buffers only as far as its unit fills it to
# join_band_fill_pct, so that the join unit stays compact and the rest of
# the south-east is left to the units around it.
set column_x1 [expr {$core_x0 + $point_width}]
set join_area [expr {[dict exists $unit_areas u_join_unit] ? [dict get $unit_areas u_join_unit] : 0.0}]
set join_y0   [expr {max($core_y0, $side_y - 100.0 * $join_area / $join_band_fill_pct / ($core_x1 - $keepout_x1))}]
set join_y0   [expr {$core_y0 + $core_height_step_um * floor(($join_y0 - $core_y0) / $core_height_step_um)}]
set regions [list \
  "join band"    u_join_unit    $keepout_x1 $join_y0 $core_x1 $side_y \
  "segment area" u_segment_unit $column_x1 $core_y0 $keepout_x0 $keepout_y1 \
  "arc band"     u_arc_unit     $column_x1 $keepout_y1 $side_x0 $core_y1]
foreach {region unit x0 y0 x1 y1} $regions {
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set fill [expr {[dict exists $unit_areas $unit] ? [dict get $unit_areas $unit] : 0.0}]
  puts $report [format "%-22s %10.1f um2, %5.1f %% filled by %s" $region $area [expr {100.0 * $fill / $area}] $unit]
}

# The regions in the settings are kept for the placer under their units'
# names. An inclusive region holds its unit's cells, and the repair
# buffers, which join no group, can sit anywhere.
foreach {region unit x0 y0 x1 y1} $regions {
  if {$unit ni $placement_regions} {
    continue
  }
  set placement_region [odb::dbRegion_create $block $unit]
  $placement_region setRegionType INCLUSIVE
  odb::dbBox_create $placement_region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
foreach inst [concat $point_buffers $side_buffers] {
  set box [$inst getBBox]
  puts $report [format "%-60s %8.3f %8.3f %s" [$inst getName] [micron [$box xMin]] [micron [$box yMin]] [$inst getOrient]]
}
close $report
puts [exec cat $build_dir/reports/floorplan.txt]

save_stage floorplan
