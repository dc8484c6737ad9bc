# ----------------------------------------------------------------------
# views.tcl: timing model at one corner, or one mode's constraints
# ----------------------------------------------------------------------

source flow/common.tcl

set view_dir $build_dir/views

# ======================================================================
# Constraints of one mode
# ======================================================================

# Written by OpenSTA from the mode's own SDC on the extracted design, so
# the port budgets come out as numbers against the register that
# at_mean_arrival picks, and nothing is sourced. Every corner is loaded,
# so that the register is the one nearest the mean at each of them.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  load_corners $view_corners
  read_db $build_dir/final.odb
  foreach corner $view_corners {
    read_spef -corner [string tolower $corner] $build_dir/final.spef
  }
  set ::clock_tree_built 1
  load_constraints constraints/${design_name}_$mode.sdc
  write_sdc -no_timestamp $view_dir/${design_name}_$mode.sdc
  exit
}

# ======================================================================
# Timing model of one corner
# ======================================================================

# One corner a session: with several loaded, a model takes the slow
# clock-to-output at the fast corner too
set corner $::env(VIEW_CORNER)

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
