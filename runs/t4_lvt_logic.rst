.. ----------------------------------------------------------------------
.. t4_lvt_logic.rst: LVT logic, CORDIC prefix adders, registered chord count
.. ----------------------------------------------------------------------

==================================
T4: LVT Logic, Placed
==================================

Run T4 took the RTL and flow of the commit that records it through
synthesis, floorplan, power grid, scan flop swap, timing-driven global
placement, repair bounded to 5% of the failing endpoints and detailed
placement, at 4 threads. The run was made on commit ab83d82 with that
commit's flow change (logic mapped to LVT and SLVT, RVT left out, the clock
gate cell LVT). The commits between them touch only the testbench, its
vectors and the sign-off configuration. Its RTL holds the two fixes that
run T3 pointed to (chord product registered, CORDIC prefix adders).

A second placement of the same netlist with repair over all failing
endpoints (run T4b, a copy of the flow with ``repair_tns_pct`` at 100) ended
at the same slack, -33.4 ps, with a total of -267.6 ps against -243.2 ps. So
the bound on repair costs nothing at this stage and stays.

.. table:: T3 against T4

   =====================  ===========  ===========
   Figure                 T3           T4
   =====================  ===========  ===========
   synthesized cells      156,332      155,017
   flops                  20,895       20,927
   cell area (um2)        20,231       20,188
   core (um)              277.7 x 183.6  277.3 x 183.6
   floorplan utilization  53.8%        53.8%
   placed utilization     58.2%        56.8%
   placed cells           163,702      153,862
   failing endpoints      2,031        567
   (before repair)
   worst setup slack      -125.4 ps    -33.4 ps
   total negative slack   -64.7 ns     -0.24 ns
   Vt share (placed)      24.3% LVT,   93.8% LVT,
                          65.8% RVT,   6.2% SLVT
                          9.9% SLVT
   =====================  ===========  ===========

The repair log of T4 shows the start and end.

.. code-block:: text

   [INFO RSZ-0094] Found 567 endpoints with setup violations.
   0*    | ... |  -90.601 | -40948.1 | -7620.1 | 567 | u_arc_unit.angle_q\[37\]$_DFFE_PP_/D
   final | ... |  -31.291 | -36271.8 |   -64.2 |   3 | u_arc_unit.u_setup.u_mul.mantissa_high\[21\]$_DFF_P_/D

The endpoints that still fail after detailed placement are these (slack in
ps, estimated wire parasitics, ideal clocks, SS corner).

.. code-block:: text

   -33.4  u_arc_unit.u_setup.u_mul.mantissa_high[21]   <- u_mul.s1_rows[111]
   -23.7  u_arc_unit.u_setup.u_mul.product_high        <- u_mul.s1_rows[111]
   -15.2  u_arc_unit.angle_q[39]                       <- u_arc_unit.backward_q
    -8.4  u_segment_unit.u_convert_x.s1_zeros[0]       <- u_segment_unit.delta_x[2]
    -7.4  u_arc_unit.g_lane[0].u_lane.g_stage[3].z_q[21]
    -7.0  u_arc_unit.g_lane[0].u_lane.u_scale_y.mantissa_high[22]

The two worst lie in the arc set-up's shared multiplier, between its
carry-save rows and the product register (the last 3:2 level and the 48-bit
prefix adder). The CORDIC stages, which were the worst of T3, now fail by at
most 7.4 ps. The slack meets the trial's target of no worse than about
-42 ps at placement. The unit map (``runs/t4/layout.png``) shows each unit
in one piece, with the join unit wrapped round the keep-out on its east and
south sides.

Not run in T4: clock tree, routing, hold, and sign-off timing with
extracted parasitics.
