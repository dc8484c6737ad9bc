.. ----------------------------------------------------------------------
.. t13_clean_run.rst: run T13, one make signoff from a clean clone
.. ----------------------------------------------------------------------

==============================
T13: Clean-Clone Sign-off Run
==============================

Run T13 is one ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` on a clean
clone of commit 2941d26 with an empty ``build/``. It rebuilt synthesis,
every stage to detailed routing, the ECO stage of commit 0081da0 (each
extraction in a process of its own), the final stage, the GDS and the
hand-off views, and then ran the sign-off command on every check and the
project's own checks. Nothing in the clone was changed during the run.
It started at 00:55 UTC.

It is the first clean-clone run with the ECO stage that T12 tested: runs
T11 and T12 took T10's routed database, and T10's clone was brought forward
to another commit before its ECO stage.

Flow
====

The stage figures below are the flow's own (``reports/*_summary.txt`` of
the build): SS for setup, placement estimates up to the tree, global-route
parasitics at global route, extracted parasitics after routing.

.. table:: T13 by stage

   ==============================  ==============  ==============
   Figure                          T13             run time (min)
   ==============================  ==============  ==============
   synthesized cells               165,513         8
   setup WNS, placement            -25.1 ps        --
   setup WNS, clock tree           -35.0 ps        17.8
   setup WNS, global route         -56.5 ps        34.5
   overflow                        0               --
   router violations               0               39.0
   setup WNS, routed, extracted    -45.0 ps        --
   setup WNS after the ECO stage   -45.4 ps        98.9
   hold WNS at FF after the ECO    9.8 ps          --
   cells, final                    177,108         9.1 (final)
   ==============================  ==============  ==============

Synthesis and every stage up to detailed routing gave the figures of run
T10, and the clone, stitch and routed databases are byte for byte T10's
(``cmp`` against T10's build). The ECO stage gave T12's figures line for
line (-45.0 ps before repair, -39.0 ps after round 1, -45.4 ps after round
2; both routes ended with no violation), 177,108 cells and 24,993.9 um2 of
cells. Clock insertion (``scripts/measure_clocks.tcl``,
``runs/t13/clocks.txt``) is that of T11: ``clk`` 390.0 ps mean at SS
(373.8 to 416.5), port-register spread 24.6 ps at SS. The clone table
(``runs/t13/clones.csv``) is T10's: 1,645 clones of 632 registers, each
with its reason. The unit map is ``runs/t13/layout.png`` (``scripts/layout_picture.py``
on the final DEF).

Sign-off
========

The sign-off command ran every check with ``SIGNOFF_JOBS=8`` from
05:03 UTC for 89 minutes (5,368 s to its last check; ``runs/t13/signoff.txt``
holds its check lines). Its verdict is SIGNOFF OPEN: 27 checks pass, slack
is open, and frozen, antenna, rebuilt, levels, faults and record do not
apply. ``runs/signoff.csv`` holds its figures (the same as run T11's).

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 2554 s
           fail setup/func/SS: -0.045414 ns (at least 0), u_join_unit.u_grid_inner_miter.s1_point[7]$_DFF_P__clone1/QN to u_join_unit.inner_normal_point[3]$_DFF_P_/D; 273 of 47402 endpoints miss, by 2.557 ns in all
   SIGNOFF OPEN expander (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- slack: setup misses by 45.4 ps at SS in ``func`` on 273 of 47,402
  endpoints (-2.557 ns), on the path of runs T11 and T12. Setup is met at
  TT (+141.3 ps) and FF (+201.8 ps), and hold at SS, TT and FF in both
  modes (+21.0, +17.9 and +8.8 ps). The failing endpoints, counted from the
  sign-off's ``timing/func/SS/sta.tsv`` (``runs/t13/worst_paths.txt``,
  which also holds the worst path): 270 in the join unit (102 divider
  ``stage_state``, 46 divider digits, 41 ``u_den``, 30
  ``inner_normal_point``, 12 ``u_dot_cross``, 39 others) and 3 in the
  segment unit. The causes, and trials against them, are in the record of
  trials T13a to T13e.
- Passing, with their figures: rtl (6 of 6, the RTL proved against the
  final netlist), equiv, gatesim (24 of 24), lvs (7 of 7), drc (3 of 3),
  routing (6 of 6, 873,873 um of wire), electrical (13 of 13), clocks (16 of
  16; clock-pin slew 41.5 ps at TT against 60, port-register skew 24.6 ps at
  SS against 41.65), IR drop (1.90% on VDD and 1.61% on VSS, worst at the
  ``g_point_buffer[2]`` memory), power (127.8 mW at TT on the workload,
  memories estimated), bench (16 of 16), coverage (100% of 2,436 lines and
  1,004 branches), mutants (28 of 30 and 18 of 20; survivors 19, 23, 105
  and 106 as before), crossings, corners, parasitics, placement, macros,
  grid, SDC, constrained, exceptions, structure, design, size, lock and
  goals.

Setup has now been missed by seven closure rounds (T7 -81.0, T8 -82.4, T9
-32.8, T10 -56.8, T11 -45.4, T12 -45.4, T13 -45.4 ps). It stays listed in
``signoff/pending`` with its best figure, from run T9, and its causes.

Own checks
==========

The own checks of ``make signoff`` ran on the final database of T13 after
the sign-off, each followed by its negative case (``runs/t13/own_checks.txt``).
Every check passed, and every negative case was caught:

.. code-block:: text

   12 passed, 0 failed, 0 skipped                        (check-floorplan, stage final)
   PASS utilization: 55.4% of a 279.72 x 185.76 um core at the floorplan (target 54 +/- 2)
   PASS slvt share: 19.3% of 177108 cells (LVT 142903, SLVT 34205), limit 25%
   PASS vertex fan-out: 0 of 14153 vertex-pipeline registers drive more than 16 sinks; largest 16 (u_vertex_issue.vx_valid$_SDFF_PP0__clone9)
   RESET XCHECK PASS
   16 passed, 0 failed
   SCAN SHIFT PASS

The negative cases printed ``FAIL pins: s_axis_tdata[0] on the east edge``
(floorplan), both target checks failing on a copy with a clone over the
limit, ``negative case: caught (no core reset, s_axis_tready must be
unknown)`` and ``negative case: cut chain 5 caught, reordered chain 9
caught, 0 other chains failing``.

``make signoff`` ended at 06:46 UTC, 5 hours and 51 minutes after it
started, with exit status 0: the command exits 0 on SIGNOFF OPEN (all that
failed is on the pending list), and every own check passed. The verdict is
not SIGNOFF PASS, so the design is not signed off.

Power at SS and FF
==================

The commands of ``make power-corners`` (``signoff run
signoff/expander_power_ss.toml --only power`` and the FF twin), each with
its own ``--out`` folder so that the running sign-off's folder was left
alone, ran on T13's final database while the sign-off ran
(``runs/t13/power_corners.txt``): 118.5 mW at SS and 151.8 mW at FF on
the workload, both PASS 4 of 4, memories estimated.

What was not run
================

- The checks of ``scripts/ci.sh`` were not run on the clone; CI runs them.
- ``doc/integration.rst`` keeps the figures of run T9, the release that it
  describes; T13 is not a release.
- Nothing past global route was run for the trials T13a to T13e.
