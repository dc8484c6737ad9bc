# ----------------------------------------------------------------------
# views.tcl: timing model of the routed block at one corner
# ----------------------------------------------------------------------

source flow/common.tcl

# One corner a session: with several loaded, a model takes the slow
# clock-to-output at the fast corner too
set corner $::env(VIEW_CORNER)
set view_dir $build_dir/views

foreach lib [concat [cell_liberty_files $corner] [macro_liberty_files]] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# The model's constraints have no driving cell, which would otherwise be
# counted into every arc
set ::clock_tree_built 1
load_constraints $view_dir/${design_name}_model.sdc
read_spef $build_dir/final.spef
set_propagated_clock [all_clocks]

# The model carries the tree's own latency, without a source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_name}_[string tolower $corner] \
  -cell_name $design_name $view_dir/${design_name}_[string tolower $corner].lib
