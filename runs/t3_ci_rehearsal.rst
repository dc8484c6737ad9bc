.. ----------------------------------------------------------------------
.. t3_ci_rehearsal.rst: the CI flow on a clean checkout
.. ----------------------------------------------------------------------

==================================
T3: CI Flow on a Clean Checkout
==================================

Run T3 is ``.ci/run`` on a clean clone of commit dc6de8c with an empty
``HOME`` and an environment that held only ``PATH``, ``FLOW_HOME`` and
``PDK_ROOT``. Every step passed (``CI PASS``) in 33 minutes of wall time on
15 cores, with the flow at 4 threads beside the bench and mutant runs. The
flow took the RTL of commit 10c2ba8 (seed square from the table, arc end
angle registered) through synthesis, floorplan, power grid, scan flop swap,
timing-driven global placement, repair bounded to 5% of the failing
endpoints and detailed placement. ``signoff run --early`` passed on the
synthesized netlist and on the placed database, and the floorplan check and
its negative case passed.

.. table:: T2 against T3

   =====================  ===========  ===========
   Figure                 T2           T3
   =====================  ===========  ===========
   synthesized cells      155,883      156,332
   flops                  20,895       20,895
   cell area (um2)        20,208       20,231
   core (um)              277.5 x 183.6  277.7 x 183.6
   floorplan utilization  53.8%        53.8%
   placed utilization     58.3%        58.2%
   placed cells           163,639      163,702
   worst setup slack      -132.1 ps    -125.4 ps
   total negative slack   -40.3 ns     -64.7 ns
   SLVT share (placed)    11.0%        9.9%
   =====================  ===========  ===========

The repair log shows the start and end of the bounded repair.

.. code-block:: text

   [INFO RSZ-0094] Found 2031 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 101 out of 2031 (5.00%) violating endpoints...
   0*    | ... | -250.755 | -126112.2 | -106950.7 | 2031 | u_arc_unit.u_setup.state_q\[1\]$_DFF_P_/D
   final | ... | -119.300 |  -76166.6 |  -59662.2 | 1699 | u_arc_unit.g_lane\[0\].u_lane.g_stage\[4\].x_q\[25\]$_DFF_P_/D

1,768 endpoints failed after detailed placement. Grouped by register, the
worst were these (slack in ps, count of failing bits).

.. code-block:: text

   -125.4   150  u_arc_unit.g_lane[].u_lane.g_stage[].x_q[]
    -99.9   104  u_arc_unit.g_lane[].u_lane.g_stage[].y_q[]
    -97.9     7  u_arc_unit.u_setup.u_div.triple_q[]
    -96.8    13  u_segment_unit.delta_y[]
    -94.9    69  u_arc_unit.u_setup.u_mul.s1_rows[]
    -89.3    31  u_join_unit.dot_or_cross[]
    -88.6    31  u_segment_unit.u_rsqrt.factor[]
    -82.2    66  u_segment_unit.u_length_sum.s1_partial_sum[]
    -72.8   241  u_join_unit.u_quotient.stage_state[]

Three causes were read from the paths. Each CORDIC rotation's x and y sums
were 26-cell chains of OA211, OR and AO cells, so the generic adder had not
come out of mapping as a prefix adder there. The chord count of the arc
set-up and its reject test were taken straight from the shared multiplier's
output into the state register (-250.8 ps before repair). The other paths
hold 23 to 31 cells, and RVT cells on them take 40 to 65 ps each, where the
bounded repair had swapped only 2,906 cells to a faster Vt.

The fixes that followed are commit 920a5d7 (the chord product is registered
before the count), commit ab83d82 (the CORDIC adders are written as
Kogge-Stone prefix adders) and run T4 (LVT in place of RVT for the logic).

The unit map (``runs/t3/layout.png``) shows the join unit in two pieces, one
along the north edge and one in the south-east, with the arc unit between
them around the keep-out.

Not run: clock tree, routing and sign-off timing with extracted parasitics.
Hold was not timed.
