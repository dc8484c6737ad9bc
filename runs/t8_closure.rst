.. ----------------------------------------------------------------------
.. t8_closure.rst: closure round from the changed RTL to sign-off
.. ----------------------------------------------------------------------

===================================
T8: Closure Round to Sign-off
===================================

Run T8 is one ``make signoff`` on a clean clone of commit 11bd8b9 (an empty
``build/``), at 8 threads (``FLOW_THREADS=8``) and with ``SIGNOFF_JOBS=6``.
It rebuilt synthesis to GDS with the ECO stage in the chain, then ran the
sign-off command and the project's own checks. The clone was started at
commit 98468fd and brought forward before each stage that changed; the
clock tree stage was stopped once and started again from the stitched
database to pick up commit 11bd8b9 (trial T8a). The commits in between
changed the bench, the documents and the tree stage's report only.

Causes and fixes
================

The classes that run T7 left open were fixed as follows. Each RTL change
names the report line that called for it.

.. table:: Fixes of this round

   =============================  ==========================================================  =========
   Class (T7 figure)              Fix                                                         Commit
   =============================  ==========================================================  =========
   Setup, reader control fan-out  parameter-file writes and the arc command registered at     76ff7ea
   (-81.0 ps, ``cell_6886`` to    each unit's boundary; the reader drives 7 registers, where
   ``hw2_entry``)                 it reached about 1,000 enables
   Setup, input stream            ``s_axis_*`` captured by plain registers at the pins,       fa45306
   (-72 ps, ``s_axis_tvalid``)    ``s_axis_tready`` from a register, skid of two beats
   Setup, multiplier rounding     rounding cones mapped by ABC ahead of each multiplier:      680c2be
   (793 ps, chain of eight ORs)   559.6 to 360.6 ps at synthesis
   Placement ignores data flow    join region for global placement (trial T8a)                fed24cf
   Clock-pin slew (76.4 ps TT)    a leaf buffer for each memory clock pin (25 fF a pin)       c5cbb89
   Electrical (110 pins at SS)    slew and capacitance repair with margins after the tree,    c5cbb89
                                  at global route and in the ECO stage
   ECO not in the chain           ``make final`` reads ``eco.odb``                            c5cbb89
   Fan-out 17 on one clone        no buffer removal in setup repair after the tree            47f252d
   rtl, 7,766 unmatched           flops keep their RTL names, no state-machine recoding       cf9a970
   Chord error 1.036 e            chord count with the angle-rounding margin                  cbcc3a0
   =============================  ==========================================================  =========

Stages
======

The figures below are the flow's own, at SS for setup and at the repair
corners for hold, with placement estimates up to the tree, global-route
parasitics at global route and extracted parasitics after routing.

.. table:: T8 by stage, against T7

   ========================  =========  =========
   Figure                    T7         T8
   ========================  =========  =========
   synthesized cells         159,279    161,490
   synthesized area (um2)    20,747.5   21,188.9
   utilization, floorplan    53.8%      54.7%
   setup WNS, placement      -5.4       -19.6
   setup WNS, clock tree     -54.2      -25.0
   setup WNS, global route   -88.1      -70.2
   setup TNS, global route   -48.8 ns   -43.2 ns
   hold WNS FF, global route 11.8       12.0
   overflow                  0          0
   router violations         0          0
   wire length (um)          820,568    893,874
   setup WNS, final          -81.0      -82.4
   setup TNS, final          -16.5 ns   -24.3 ns
   hold WNS FF, final        -0.1       -10.9
   cells, final              176,064    175,060
   cell area, final (um2)    24,503     24,788
   ========================  =========  =========

At placement the worst path runs from ``u_segment_unit.u_length_sum``'s
carry register to the clones of ``length_squared[17]``. After the tree the
clock tree stage measured ``clk`` at 419.3 ps mean at SS (372.4 to 436.6
ps over 23,191 pins) and 260.4 ps at FF, with 977 tree buffers. At global
route the worst paths lie inside the join unit, from ``den_hw2`` through
the operand checks of the ``u_den`` multiplier, where two placement
buffers drive 30 and 32 sinks, to its first-stage registers, and from the
products into ``u_dot_cross``:

.. code-block:: text

   Startpoint: u_join_unit.den_hw2[24]$_DFF_P_
   Endpoint: u_join_unit.u_den.s1_jam$_DFF_P_
       30   26.7   55.4   28.2  852.4 ^ place13860/Y (BUFx6f_ASAP7_75t_SL)
       32   24.6   59.1   51.9 1014.6 v place13395/Y (BUFx4f_ASAP7_75t_SL)
                                -70.2   slack (VIOLATED)

Detailed routing started with setup 70 ps short at global route, well past
the 20 ps at which a route should start. The global-route estimate read
about 7 ps worse than extraction in run T7, and the ECO stage repairs on
the extracted design, but there was no time for another placement round in
this session.

Detailed routing took 52.2 minutes and ended with no router or antenna
violation and 893,874 um of wire. On the extracted design the setup slack
read -82.4 ps, 12 ps worse than at global route, the reverse of run T7.
Hold read -10.9 ps at FF on the register port's synchronizer
(``u_reg_block.u_req_sync.stage1`` SI), on paths that the repair at global
route had left at 12 ps.

ECO stage
=========

The ECO stage repaired the extracted design as intended. Slew repair found
4 nets over the limit with its 20% margin (5 buffers), setup repair by
sizing and flavor swaps took the slack from -82.4 to -29.3 ps on its own
estimate (1,506 cells, 1,362 of them flavor swaps, 195 endpoints left), and
hold repair placed 702 buffers for a margin of 12 ps:

.. code-block:: text

       0* | ... |  -82.364 |   -10237.8 |   -24292.0 |   1145 | u_join_unit.u_den.s1_jam$_DFF_P_/D
    final | ... |  -29.292 |    -1100.0 |    -1054.4 |    195 | u_arc_unit...g_stage[7].y_q[21]$_DFF_P_/D
   eco: 709 cells added, 0 removed, 1453 resized or moved, 5270 nets rerouted

Its detailed route then failed. The global router had given only 5,598 um
of guides, because the stage took the wires off the touched nets after the
incremental global route had ended, and it took them off the nets of every
flavor swap too, whose pins had not moved. The first pass ended with
4,814,764 violations at 36 GB, and the router stopped with a segmentation
fault after 1,422 ``checkConnectivity break`` errors (the last on
``m_axis_tdata[18]``). Commit 4acb9c0 keeps the wires of flavor swaps and
takes the others off before the incremental route ends. It was not run in
this session.

To sign off the rest of the design, the run went on from the routed
database: ``eco.odb`` was made a copy of ``route.odb`` by hand, and ``make
signoff SIGNOFF_JOBS=8`` built the final stage, the GDS and the sign-off
from it. The final database of T8 therefore holds no ECO repair.

Sign-off
========

``make signoff`` ran the command with ``SIGNOFF_JOBS=8`` on the final
database from 20:38 UTC. When this session ended the items below had
finished (``runs/t8/signoff_partial.txt``); IR, routing and the goals were
still running, and the verdict
and the own checks of the target were not reached.

.. table:: Sign-off of run T8, finished checks

   ==========================  =========  ========================================================
   Check                       State      Figure
   ==========================  =========  ========================================================
   lock, size, structure,      pass
   design, placement
   bench                       pass       16 of 16 items, the records run included
   coverage, mutants           pass       100% of lines and branches
   grid, crossings, macros     pass
   LVS, equiv, gatesim         pass
   DRC                         pass       on the tool's sample of windows
   power, parasitics, corners  pass
   exceptions, constrained,    pass
   SDC
   clocks                      pass       no clock pin over the slew limit (T7: 76.4 ps on 33
                                          pins); only the pending row is left to remove
   electrical                  pass       no pin over its limits (T7: 110 at SS); only the
                                          pending row is left to remove
   rtl                         open       28 of 24,379 registers differ, all through 3 RTL
                                          registers that synthesis removed
   slack                       open       setup -82.4 ps at SS, 1,145 of 47,346 endpoints,
                                          -24.3 ns; hold -6.4 ps at FF on 2 scan inputs
   ==========================  =========  ========================================================

The three registers behind the rtl check's differences are
``u_arc_unit.line_valid_q[0]``, which synthesis merged with its equal
``ev_arc_points[0]`` (one arc lane), and
``u_arc_unit.u_setup.u_div.divisor_q[23]`` and
``u_segment_unit.u_rsqrt.u_mul_correction.s2_exponent[16]``, which it
replaced by constants. The own checks were run by hand on the same final
database (``runs/t8/own_checks_final.txt``): the SLVT share is 12.5%, every
one of the 16 chains shifts, and the five control outputs are known after
reset. The fan-out check fails on one register with 17 sinks,
``u_join_unit.u_quotient.stage_state[269]``, which drives 16 after placement
and gains its chain successor at stitching.

Not run
=======

The ECO stage with commit 4acb9c0, ``make views`` on T8's database, and the
IR, routing and goal checks, the verdict and the own checks of the sign-off
run.
