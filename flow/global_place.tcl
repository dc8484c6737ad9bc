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
# Global placement
# ======================================================================

# Synthesis buffers go, so that the placer sees the logic alone and
# repair buffers by distance. Every port that switches gets a buffer.
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $cell_padding_sites -pad_right $cell_padding_sites
save_stage global_place

