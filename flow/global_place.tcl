# ----------------------------------------------------------------------
# global_place.tcl: timing-driven global placement
# ----------------------------------------------------------------------

source flow/common.tcl
load_stage scan

set block [ord::get_db_block]

# ======================================================================
# Setup
# ======================================================================

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# The platform's clock wire is far more resistive than the M5 that the
# tree will use
set_wire_rc -clock -layer $clock_wire_layer

# ======================================================================
# Unit regions
# ======================================================================

# The floorplan's regions take their units' cells by name
set region_fill [dict create]
foreach placement_region [$block getRegions] {
  set unit [$placement_region getName]
  set group [odb::dbGroup_create $placement_region $unit]
  dict set region_fill $unit 0
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]]} {
      $group addInst $inst
      dict incr region_fill $unit
    }
  }
}
dict for {unit count} $region_fill {
  puts [format "region %-16s %7d cells" $unit $count]
}

# ======================================================================
# Global placement
# ======================================================================

# Synthesis buffers go, so that the placer sees the logic alone and
# repair buffers by distance. Every port that switches gets a buffer.
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding_sites -pad_right $cell_padding_sites

# The regions end with global placement. The detailed placer keeps every
# cell outside a group out of its region, and the clone inverters and
# repair buffers that later stages add inside the join band could not be
# legalized (DPL-0036 and DPL-0017, trial T8a).
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach placement_region [$block getRegions] {
  odb::dbRegion_destroy $placement_region
}
save_stage global_place

