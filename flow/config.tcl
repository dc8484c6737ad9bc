# ----------------------------------------------------------------------
# config.tcl: flow settings of the expander, by stage
# ----------------------------------------------------------------------

# ======================================================================
# Design and platform
# ======================================================================

set design_name       expander
set build_dir         build/expander
# Side-by-side trials build in a folder of their own
if {[info exists ::env(FLOW_BUILD_DIR)] && $::env(FLOW_BUILD_DIR) ne ""} {
  set build_dir $::env(FLOW_BUILD_DIR)
}
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set library_dir       $build_dir/lib
set thread_count      4

set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters     {fakeram7_128x64 fakeram_256x128}
set point_buffer_master fakeram7_128x64
set side_buffer_master  fakeram_256x128

# The first flavor gives flops, clock buffers, ties and taps. RVT is left
# out, because its cells on the placed critical paths were half again as
# slow as LVT and the repair reached too few of them.
set vt_flavors        {L SL}
set slvt_max_pct      25

# ======================================================================
# Synthesis
# ======================================================================

set clock_period_ps   833
set abc_script        $::env(FLOW_HOME)/scripts/abc_speed.script
set lcu_map           $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Operators mapped by ABC each in a run of their own. In one run per unit,
# area recovery lets every path grow to the unit's deepest one, which put
# 25 cells into the multipliers' second stage (run T5). The multipliers
# alone are mapped so. Every binary32 operator on its own added 663 um2
# of cells (run T7), more than the fixed outline leaves.
if {[info exists ::env(ABC_ISLANDS)]} {
  set abc_islands $::env(ABC_ISLANDS)
} else {
  set abc_islands {fp_mul}
}

# Input cones of registers mapped ahead of the rest of their module, as
# module and register pairs. Mapped with the multiplier's adder, the
# rounding's all-ones detection became a chain of eight OR gates (run T7).
set abc_cones         {fp_mul result}

# Each ABC run recovers area until every path is as deep as the run's
# deepest one. The arc unit's deepest was 888 ps and the join unit's 880 ps
# in ABC's own estimate (run T9), and the CORDIC iterations' prefix adders
# became chains of 22 cells under it. The CORDIC's first stage (iterations
# 0 to 2), its other iterations, and its last iteration with the quadrant
# swap are mapped in runs of their own, as are the join unit's divider
# stages and the first stage of its denominator adder. Register names
# decide the cones: the flops of CORDIC stage 9 took the name of stage 10's
# source wire, so the iterations from 3 on form one cone, and the
# divider's remainders are named stage_state and its digits and
# converted quotient g_stage. The divider's other stage registers, whose
# first-stage significand compare came out of the unit's run as a ripple
# of MAJ cells (857 ps), form one more cone. The arc set-up's divider
# stages, its quotient registers (the divider's rounding and the held q)
# and its step stages are mapped so too: in the arc unit's run their digit
# and rounding logic came out up to -53.0 ps at SS in the netlist's own
# timing, and +217.5 ps or more in runs of their own.
lappend abc_cones \
  arc_unit  g_lane*.u_lane.g_stage?2?. \
  arc_unit  g_lane*.u_lane.g_stage \
  arc_unit  g_lane*.u_lane.coord_ \
  arc_unit  u_setup.u_div.g_stage \
  arc_unit  u_setup.quotient \
  arc_unit  u_setup.g_step \
  join_unit u_quotient.stage_state \
  join_unit u_quotient.g_stage \
  join_unit u_quotient.stage_ \
  join_unit u_den.s1_

# The grid rounding's second stage forms its carry out once for each
# group of result bits (0-9, 10-19, 20-29, 30-31), so that no select
# drives more than ten flops. Mapped in one run, the copies would merge
# again, so each group is a cone of its own. Mapped with the join unit,
# the stage's prefix adder came out as a chain of MAJ cells (run T13).
foreach point {outer_first outer_second inner_normal inner_miter inner_second} {
  foreach tens {{} 1 2 3} {
    lappend abc_cones join_unit ${point}_point?${tens}?]
  }
}

# Registers that keep their own flip-flops, as module and register pairs.
# Synthesis merged the arc unit's line_valid_q[0] with its equal
# ev_arc_points[0] (issued_points_q) at one lane, and bit 16 of each
# multiplier's s2_exponent with its equal bit, and the proof of the RTL
# against the netlist then found no partner for them (runs T8 and T9).
# The five grid roundings take the same point, and their merged point
# register launched the worst path of run T13 from an SDFHx1 clone with 14
# loads, so each rounding keeps its own.
set kept_registers {
  arc_unit   line_valid_q
  arc_unit   issued_points_q
  fp_mul     s2_exponent
  fp_to_grid s1_point
}

# DFFHQx4 has no scan twin, and the platform bars the slow x1p and xp sizes
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set abc_driver_cell   BUFx2_ASAP7_75t_L
set abc_load_ff       3.898
set tie_high_cell     {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell      {TIELOx1_ASAP7_75t_L L}
set buffer_cell       {BUFx2_ASAP7_75t_L A Y}

# ======================================================================
# Floorplan
# ======================================================================

# Utilization counts cells, taps and macros over the whole core
set core_aspect           1.5
set core_utilization_pct  54

# The outline derived from the netlist of the present RTL (340,728
# cells, 44,524.9 um2): 54% of their area, their estimated taps and
# 7,062.5 um2 of macros, at 1.5:1 with the height in whole steps below.
# The die adds the margin on each side: 386.262 x 257.04 um, 99,285 um2.
set core_width_um         381.942
set core_height_um        252.72
set utilization_tolerance 2
set core_margin_um        2.16
set site_name             asap7sc7p5t
set row_height_um         0.27
set site_width_um         0.054
set core_height_step_um   2.16

# Thermal and process monitor keep-out, centre as fractions of the core
set keepout_size_um       15.0
set keepout_x_fraction    0.40
set keepout_y_fraction    0.55
set keepout_route_layers  {M1 M2 M3}

# Monitor corridor: the vertical signal layers above M4, kept free of the
# block's routing from the keep-out to the north edge for the chip's
# wires to the monitor
set corridor_layers       {M5 M7}
set corridor_signals      16

# Units held to their regions in placement. The placer keeps every other
# cell out of a region, and with the segment and arc regions as well the
# rest had too little room (run T8a: global placement diverged, GPL-0305).
set placement_regions     {u_join_unit}

# Side buffers: two facing pairs, each sharing one pin channel
set side_channel_um       12.0
set macro_halo_um         1.08

# Pin layers by edge
set pin_layer_west        M6
set pin_layer_east        M4
set pin_layer_north       M5

# Taps, at the kit's well-tie distance
set tap_cell              TAPCELL_ASAP7_75t_L
set tap_distance_um       30

# ======================================================================
# Power grid
# ======================================================================

set supply_pin_layer      M9
set rail_width_um         0.018
set strap_m5              {0.12  0.072 5.4   0.300}
set strap_m6              {0.288 0.096 5.4   0.513}
set strap_m7              {0.544 0.544 10.8  2.0}
set strap_m8              {1.6   1.6   21.6  4.0}
set strap_m9              {1.6   1.6   21.6  4.0}
set cut_pitch_m6_m7       {0.078 0.078}
set cut_pitch_m8_m9       {0.114 0.114}

# ======================================================================
# Scan
# ======================================================================

set scan_chain_count      16
set scan_cfg_chain        15
set scan_enable_port      scan_en
set scan_flop_pattern     DFFHQNx*_ASAP7_75t_*
set scan_flop_twin        SDFH

# Scan flop sizes that the placement repair may choose. Synthesis bars
# every SDF cell, so that the swap to the scan twin finds each flop at x1.
# After the tree, a flop's new clock-pin load retimes its leaf, and with
# the sizes free the tree stage's repair ran over twice its time (trial
# T14c), so the later stages keep them barred.
set scan_flop_sizes       {SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L SDFHx4_ASAP7_75t_L}

# ======================================================================
# Placement and routing layers
# ======================================================================

set place_density         0.62

# The join band holds the join unit at this fill, below the side buffers.
# Global placement adds about 14% to the unit, which must leave the band
# under the placer's target density (run T20: 0.630 needed at 55%).
set join_band_fill_pct    50
set cell_padding_sites    0
set setup_slack_margin_ps 0
set repair_tns_pct        5
set repair_max_utilization_pct 75

# Slew and capacitance are repaired with headroom over the Liberty
# limits, because the routed, extracted nets read up to 30% slower than
# their estimates (run T7: 416 ps against 320 at SS)
set slew_margin_pct       20
set cap_margin_pct        10
set clock_wire_layer      M5

# Signals route on M1 to M7, and M8 and M9 carry power alone
set signal_layers         {M1 M2 M3 M4 M5 M6 M7}
set power_only_layers     {M8 M9}
set min_routing_layer     M2
set max_routing_layer     M7
set clock_routing_layer   M4
set routing_adjustment    0.25

# ======================================================================
# Clock tree
# ======================================================================

# One buffer size from root to leaf, with leaf clusters sized for the
# clock-pin slew limit at TT. The buffers are SLVT: in trial T13a
# (runs/t13a_trials.rst) that took the mean insertion at SS from 419 to
# 373 ps, and the setup miss at global route by 3.7 ps and 4.6 ns of TNS,
# since the failing paths lose about 21 ps to the derate on the part of
# the tree that launch and capture do not share. The two clock gates stay
# LVT, since the RTL instantiates them by cell name.
set cts_buffer            BUFx12_ASAP7_75t_SL
set cts_cluster_size      30
set cts_cluster_diameter_um 30
set memory_clock_pin      clk

# Signal wires are estimated at this multiple of the platform's RC in the
# placement and tree stages (scale_signal_wire_rc in flow/common.tcl)
set estimate_wire_scale   1.25

# Fan-out bound of the placement repair. Without it, the worst path of
# run T13 ran behind one buffer with 62 loads. With it, trial T16f ended
# the tree stage at -0.9 ps and global routing at +0.3 ps, against -8.6 and
# -5.6 ps in run T16 without it.
set place_max_fanout      24

# Post-tree repair, judged at SS for setup and at SS and FF for hold
set repair_corners        {SS FF}
set hold_slack_margin_ps  12

# ======================================================================
# Routing
# ======================================================================

set global_route_iterations 50
set detail_route_iterations 64

# ======================================================================
# Finishing and views
# ======================================================================

# The filler placer matches each gap's implant, so SLVT neighbours need
# SLVT fillers
set filler_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set view_corners          {SS TT FF}
set rcx_rules             $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
