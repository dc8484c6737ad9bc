.. ----------------------------------------------------------------------
.. t9_release.rst: release run of version 1.0
.. ----------------------------------------------------------------------

=====================
T9: Release Run
=====================

Run T9 is one ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` on a clean
clone (an empty ``build/``), which rebuilt synthesis to GDS, the ECO stage
and the hand-off views, and then ran the sign-off command and the project's
own checks. It was started at commit 78f40f5 for synthesis and brought
forward before each stage that changed. The synthesis inputs are the same
at every commit up to ae8a00f, and the stage scripts from the clone stage
on are those of commit ae8a00f. The ECO stage failed once and was started
again from the routed database with the fix of commits bb8025a and ae8a00f
(see below). The sign-off ran on commit ae8a00f, which is release 1.0.

Changes of this round
=====================

.. table:: Changes since run T8

   ==============================  =========================================================  =========
   Class (T8 figure)               Change                                                     Commit
   ==============================  =========================================================  =========
   Fan-out, 17 sinks on one clone  no gate cloning in the setup repair after the clone        50ef975
                                   stage: a cloned gate adds a sink to every net that feeds
                                   it, and the limit counts sinks through buffers
   Setup at global route           flavor swaps and sizing on global-route parasitics         50ef975
   (-70.2 ps)                      before detailed routing
   ECO route crash                 the ECO routes every signal net again (first from the      50ef975,
                                   incremental guides, then from a new global route)          bb8025a
   rtl, 28 registers               the 3 registers that synthesis removed are listed for      50ef975
                                   the check with their reason
   Mutant 101 survives             arcs with a chord product of 2^16 or more in the bench     a0b502c
   ==============================  =========================================================  =========

Stages
======

The figures below are the flow's own: SS for setup and the repair corners
for hold, placement estimates up to the tree, global-route parasitics at
global route, extracted parasitics after routing.

.. table:: T9 by stage, against T8

   ==========================  =========  =========
   Figure                      T8         T9
   ==========================  =========  =========
   synthesized cells (a)       161,490    161,490
   utilization, floorplan      54.7%      54.7%
   clones                      1,634      1,634
   largest clone fan-out,      16         15
   placement
   setup WNS, placement        -19.6      -18.0
   setup WNS, clock tree       -25.0      -29.3
   setup WNS, global route     -70.2      -47.5
   setup TNS, global route     -43.2 ns   -12.7 ns
   hold WNS FF, global route   12.0       11.7
   overflow                    0          0
   router violations           0          0
   detailed route (min)        52.2       37.5
   setup WNS, routed           -82.4      -39.8
   hold WNS FF, routed         -10.9      -12.3
   ==========================  =========  =========

(a) Yosys's ``stat`` total, which counts the eight memory macros. The
sign-off's ``synth_cells`` counts standard cells alone and gives 161,482
for T9.

At global route the flavor swaps and sizing took the slack from -59.8 to
-47.5 ps and the total from -42.8 to -12.7 ns (2,565 cells resized, 2,284
of them flavor swaps). The worst path left is a CORDIC iteration of the
arc unit, from the angle register's sign to the next ``y`` register:

.. code-block:: text

   Startpoint: u_arc_unit.g_lane[0].u_lane.g_stage[6].z_q[18]$_DFF_P_
   Endpoint: u_arc_unit.g_lane[0].u_lane.g_stage[7].y_q[21]$_DFF_P_
       6    5.2   75.8   94.3  567.0 ^ ...g_stage[6].z_q[18]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    1.1   19.5   33.4 1289.3 ^ u_arc_unit.cell_3992/Y (XOR2x2_ASAP7_75t_SL)
                                -47.5   slack (VIOLATED)

Between the register and the endpoint lie 22 SLVT cells, a chain of
AO, OA and OR gates about 700 ps long. The RTL writes the iteration's
adders as Kogge-Stone prefix adders, five levels for 26 bits, and ABC,
which maps the arc unit as a whole, did not keep that structure. The next
fix to try is to map the CORDIC iterations' input cones ahead of the rest,
as the multipliers' rounding already is (commit 680c2be). It was not tried
in this round.

ECO stage
=========

On the extracted routed design the slack read -39.8 ps at SS (393
endpoints, -4.9 ns), and hold -12.3 ps at FF in ``func`` and ``shift``
mode. The repair placed 5 slew buffers, resized 706 cells for setup (683
flavor swaps) and placed 702 hold buffers:

.. code-block:: text

       0* | ... |  -39.829 |    -3004.0 |    -4883.0 |    393 | u_join_unit.u_quotient.g_stage\[6\].stepped\[2\]$_DFF_P__clone3/D
    final | ... |  -29.635 |     -804.5 |     -719.3 |     95 | u_arc_unit.g_lane\[0\].u_lane.g_stage\[7\].y_q\[21\]$_DFF_P_/D
   eco: 709 cells added, 0 removed, 704 resized or moved (677 flavor swaps in place), 1581 nets with new guides

The first attempt, with the stage of commit 50ef975, routed every net in
detail on the guides that the stage had made, and ended after 31 minutes
with no router violation but with unrouted nets (``the design has unrouted
nets after the ECO``). The stage's log shows why. The global route that it
runs before the repair, so that the resizer has routes to work on, routed
none of the nets, because every net still had its wires:

.. code-block:: text

   [INFO GRT-0018] Total wirelength: 0 um
   [INFO GRT-0014] Routed nets: 0
   [INFO GRT-0009] rerouting 821 nets.

The incremental route after the repair then gave guides to only 821 nets,
those whose pins had changed, so the detailed router had no guides for the
rest once their wires were gone. Commit bb8025a runs a full global route
after the wires are taken off, as the global route stage does. It routed
176,638 nets with 1,187,931 um of guides, and the stage then kept its
database ahead of the routed check. The same slip may explain the crash of
run T8's ECO, whose global route gave 5,598 um of guides.

The second attempt repaired the same cells (the run repeats at 12
threads), and its detailed route ended after 31 minutes with no violation
and every net routed. The stage took 54.6 minutes. The final stage read
-32.8 ps on the extracted design, with hold at +4.9 ps at FF and shift hold
at +8.2 ps.

Sign-off
========

``make signoff`` ran the command with ``SIGNOFF_JOBS=8`` from 02:27 UTC for
84 minutes (``runs/t9/signoff.txt``):

.. code-block:: text

   OPEN  rtl          0 of 1 items passed, 1877 s
   OPEN  slack        35 of 36 items passed, 2671 s
   SIGNOFF OPEN expander (not signed off): 26 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Sign-off of run T9

   ==========================  =========  ========================================================
   Check                       State      Figure
   ==========================  =========  ========================================================
   slack                       open       setup -32.8 ps at SS in ``func``, 329 of 47,346
                                          endpoints, -3.08 ns; hold +4.9 ps at FF (T8: -82.4 and
                                          -6.4 ps)
   rtl                         open       the 3 registers listed under ``[[retimed]]``: nothing
                                          behind them changed in the check's random cycles
   electrical, clocks          pass       clock-pin slew 46.3 ps (limit 60 ps), skew 66.1 ps
   ir                          pass       1.90% on VDD, 1.61% on VSS
   power                       pass       128.0 mW at TT, 51.0 of it the memories (estimate)
   routing, drc, lvs           pass       0 router violations, 893,804 um of wire
   bench, coverage, mutants    pass       16 of 16; 100% of lines and branches; 28 of 30 and
                                          18 of 20 in control logic
   every other check           pass       lock, size, design, structure, equiv, gatesim, grid,
                                          crossings, macros, placement, parasitics, corners,
                                          exceptions, constrained, SDC, goals
   ==========================  =========  ========================================================

The failing setup endpoints lie in the join unit (268: 186 in the
``u_quotient`` divider stages, most of them register clones, 42 in the
``u_den`` adder's first stage, 27 at ``outer_first_point``), the segment
unit (24), the arc unit's CORDIC lane (23), the output packer (11, from
``m_axis_tready``) and the arc set-up (3). The worst five lie within 3 ps
of each other:

.. code-block:: text

   -32.8  u_arc_unit...g_stage[6].z_q[18] to g_stage[7].y_q[21]
   -32.8  u_join_unit.u_quotient.stage_divisor[78] to g_stage[6].stepped[2] (clone 3)
   -31.0  m_axis_tready to u_output_packer.m_axis_tdata[79]
   -30.6  u_join_unit.u_quotient.stage_divisor[78] to g_stage[6].stepped[2] (clone 2)
   -29.5  u_join_unit.u_quotient.stage_state[402] to g_stage[5].stepped[3] (clone 5)

The ``[[retimed]]`` entry for the rtl check did not serve. The check
requires that the random cycles move what the listed registers feed, and
its random stimulus does not reach the arc set-up's divider. The next step
is to keep the three registers in synthesis and drop the entry.

Setup has now been missed by three closure rounds with different fixes
(T7 -81.0, T8 -82.4, T9 -32.8 ps). It stays listed with its figure, and
the release goes on from this run's database.

Own checks
==========

The own checks of ``make signoff`` ran on the final database of T9, each
followed by its negative case. Every check passed, and every negative case
was caught (the scan-shift one: ``cut chain 5 caught, reordered chain 9
caught, 0 other chains failing``). ``make signoff`` then ended without
error at 04:07 UTC, 5 hours and 54 minutes after synthesis started, of
which the first ECO attempt took 55 minutes. The checks' own lines:

.. code-block:: text

   12 passed, 0 failed, 0 skipped                        (check-floorplan, stage final)
   PASS slvt share: 14.0% of 175777 cells (LVT 151255, SLVT 24522), limit 25%
   PASS vertex fan-out: 0 of 14130 vertex-pipeline registers drive more than 16 sinks; largest 16 (u_vertex_issue.vx_valid$_SDFF_PP0__clone9)
   RESET XCHECK PASS
   chain 15:   124 flops, scan_out     ok (0 of 3011 bits wrong), flop states     ok (0 wrong in 32 reads)
   16 passed, 0 failed
   SCAN SHIFT PASS

Power at SS and FF
==================

``make power-corners`` was run by hand on the same database while the
sign-off ran (the two ``signoff run --only power`` commands it holds, each
with its own output folder). Both ended SIGNOFF PARTIAL with power passing:
117.8 mW at SS and 152.2 mW at FF, against 128.0 mW at TT. The memories'
51.0 mW is the same estimate at each corner.

CI and what was not run
=======================

A clean clone of commit 42d5a0a (this record's first commit, whose
build inputs are those of ae8a00f) passed ``.ci/run`` with an empty HOME in
1,247 s (``CI PASS``), beside the end of the sign-off. Clock-tree balance of the register clones against
their sources and a second ECO round were not tried.
