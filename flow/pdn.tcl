# ----------------------------------------------------------------------
# pdn.tcl: power grid from M1 rails to the M9 mesh
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage floorplan

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

# Rails follow the rows, which stop at the keep-out, so the rails do too
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width_um -followpins

proc add_straps {layer strap} {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_straps M5 $strap_m5
add_straps M6 $strap_m6
add_straps M7 $strap_m7
add_straps M8 $strap_m8
add_straps M9 $strap_m9

# Vias above M6 at the kit's default pitch break the cut spacing of the
# DRC deck, so those stacks get a wider cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ======================================================================
# Macro grids
# ======================================================================

# The memories bring their supply on M4 bars along their whole width;
# the M5 straps above them take it up
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# ======================================================================
# Monitor corridor
# ======================================================================

# The corridor's routing blockages are made after the grid, because
# pdngen cuts its straps out of any routing blockage, and the straps
# stay in the corridor where the grid puts them
set corridor [monitor_corridor]
foreach layer_name $corridor_layers {
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer_name] {*}$corridor
}

set corridor_tracks {}
foreach layer_name $corridor_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set edge  [expr {[$layer getWidth] / 2.0 + [$layer getSpacing]}]
  set grid  [[ord::get_db_block] findTrackGrid $layer]
  set tracks 0
  foreach x [$grid getGridX] {
    if {$x >= [lindex $corridor 0] + $edge && $x <= [lindex $corridor 2] - $edge} {
      incr tracks
    }
  }
  lappend corridor_tracks "$tracks on $layer_name"
}
puts [format "corridor %s um, tracks %s" \
  [join [lmap value $corridor {format %.3f [micron $value]}]] [join $corridor_tracks ", "]]

# ======================================================================
# Checks
# ======================================================================

# The grid's own connectivity check takes about three minutes here, so it
# runs as a target of its own beside the later stages (make grid-check)
check_supply_pins

save_stage pdn
