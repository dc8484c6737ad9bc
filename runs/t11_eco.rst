.. ----------------------------------------------------------------------
.. t11_eco.rst: run T11, the ECO stage on kept guides
.. ----------------------------------------------------------------------

=====================
T11: ECO on Kept Guides
=====================

Run T11 takes run T10's routed database (synthesis to detailed routing of
commit 10040e2, whose stage inputs are those of every later commit up to
this run) and runs the ECO stage of commit 4b8bd6b, then the final stage,
the GDS, the hand-off views, the sign-off command and the project's own
checks, with ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` in T10's clone
brought forward to commit 37a1cb7. Only ``flow/eco.tcl`` differs from T10
among the files that a stage reads, so make redid the ECO stage and every
stage after it.

Cause
=====

In run T10 the ECO's repair read -26.0 ps at SS on the extraction of the
routed design, and the final stage read -56.8 ps after the ECO's route;
9 pins went over the slew limit and one scan input missed hold by 5.1 ps
at FF. The ECO had taken the wires off every signal net and routed all of
them globally anew before the detailed route, so every net got a new
route that the repair had not seen.

Changes
=======

.. table:: Changes since run T10

   ===============================================================  =========
   Change                                                           Commit
   ===============================================================  =========
   only the touched nets (cells added, resized or moved, or pins    44b27bb
   changed) get new guides; every other net keeps the guides that
   it was routed on
   the detailed router routes every net on those guides             4b8bd6b
   a second round repairs slew, capacitance and hold on the first   4b8bd6b
   round's extraction when these break a limit or leave hold below
   8 ps, with setup repaired by flavor swaps only
   ===============================================================  =========

Three attempts led there, each on T10's routed database:

- The global router's incremental session, opened before the repair so
  that its callbacks see every change, held no routes on a database read
  from disk (its first global route routed 0 nets, since every net had
  wires), and the repair's first buffer removal stopped with
  ``[ERROR GRT-0703] No segment was found in the routing that connects to
  the pin position``.
- A probe on the routed database showed that a plain global route routes
  only the nets without wires and keeps the guides of the rest (20 bare
  nets routed, the other 176,514 nets kept their guides). With that, the
  ECO gave new guides to the 1,727 touched nets (``[INFO GRT-0014] Routed
  nets: 1727``). The detailed router with the other nets' wires kept then
  counted 3.1 million violations at 60% of its first pass, and the run
  was stopped: it routes every net that has guides, over the wires that
  are there.
- The stage now takes the wires off every signal net after the global
  route and routes them all on the kept and new guides.

ECO stage
=========

The stage ran for 113.4 minutes with 12 threads (T10: 48.4), since it
routed every net in detail twice. Its figures, from
``build/expander/reports/eco_summary.txt`` (OpenSTA on each extraction, SS
for setup, SS and FF for hold, shift hold with ``scan_en`` and
``test_mode`` at 1):

.. table:: ECO stage of T11

   ==============================  ==============  ==============  ==============
   Figure                          before repair   after round 1   after round 2
   ==============================  ==============  ==============  ==============
   setup WNS, SS                   -45.0 ps        -39.0 ps        -45.4 ps
   setup TNS, SS                   -4.131 ns       -3.027 ns       -2.557 ns
   hold WNS, FF                    4.3 ps          7.4 ps          9.8 ps
   shift hold                      7.1 ps          7.7 ps          10.5 ps
   slew violations                 80              0               0
   capacitance violations          0               0               0
   cells added / removed           --              862 / 1         182 / 0
   cells resized or moved          --              367 (366 swaps) 146 (145 swaps)
   nets with new guides            --              1,727           360
   router violations               --              0               0
   ==============================  ==============  ==============  ==============

Round 1 repeated T10's repair exactly (the same -25.976 ps estimate at its
end, 847 hold buffers, one buffer removed) and took the routed worst slack
from -45.0 to -39.0 ps, where T10's full re-route had given -56.8 ps.
Routing on the kept guides still moves the worst paths by several
picoseconds: the repair's estimate was -26.0 ps. Hold at FF came out at
7.4 ps, under the 8 ps that the stage asks, so round 2 ran. It placed 181
hold buffers (hold 12.0 ps on its estimate) and swapped 145 flavors, and
its repair read -37.8 ps at its end. After its route setup read -45.4 ps,
6.4 ps worse than after round 1, while the total negative slack fell from
-3.03 to -2.56 ns. Each full detailed route on the same guides moves the
worst path by about that much; the setup paths that remain are the ones
that sizing and flavor swaps no longer improve.

Final stage
===========

The final stage read -45.4 ps at SS on its own extraction, hold +26.9 ps
at SS and +9.8 ps at FF, shift hold +10.5 ps, 177,108 cells, 24,993.9 um2
of cells (``final_summary.txt``). The worst path is that of T10, from a
clone of ``u_grid_inner_miter.s1_point[7]`` through a ripple of eight MAJ
cells to ``place10623`` (now BUFx12), which drives 62 pins; 118 ps of the
path is the wire to the far sink ``cell_1257``:

.. code-block:: text

    62   46.7   31.3   40.3 1093.9 v place10623/Y (BUFx12_ASAP7_75t_SL)
     1    0.9   22.6  118.1 1212.1 v u_join_unit.cell_1257/Y (AND5x2_ASAP7_75t_SL)
                             -45.4   slack (VIOLATED)

The sign-off's 273 failing setup endpoints at SS (its ``sta.tsv``) lie in
the join unit's divider ``u_quotient`` (148), ``u_den`` (41),
``inner_normal_point`` (30), ``den`` (18), ``u_dot_cross`` (12),
``u_normal_sum`` and ``normal_sum`` (15) and 9 others; none on an output
port (T10: 19 on ``m_axis_tdata``) and none in the CORDIC lane.

Sign-off
========

``make signoff`` ran the command with ``SIGNOFF_JOBS=8`` from 16:24 UTC for
97 minutes (``runs/t11/signoff.txt``). Its verdict is SIGNOFF FAIL:
23 passed; failed routing, drc, lvs and electrical; slack open.

- rtl: PASS, 6 of 6, in the full run. The register proof of the RTL
  against the final netlist holds on this database too.
- electrical: 13 of 13 items passed; the check failed only on its pending
  row, which was still listed. With the row removed (this record's
  commit), ``signoff run --only electrical`` on the same database, with its
  own output folder, passed 13 of 13 in 1,776 s
  (``runs/t11/electrical_final.txt``). The class is closed.
- slack: setup -45.4 ps at SS in ``func`` (273 of 47,402 endpoints,
  -2.557 ns), +141.3 ps at TT and +201.8 ps at FF. Hold is met in both
  modes at every corner: +21.0 ps at SS, +17.9 ps at TT, +8.8 ps at FF
  (T10: -5.1 ps at FF). Setup stays listed with its best figure from
  T9.
- lvs, drc, routing: the GDS that they read was run T10's. ``final.gds``
  depended on ``final.def``, which has no recipe of its own, so make did
  not stream again after the final stage was redone: lvs listed 1,788,534
  shapes of the database missing from the GDS and 2,901 cells out of
  place. The GDS rule now names the final database too. The GDS was
  streamed again by hand (``make build/expander/final.gds``, 23 s) and
  ``signoff run --only lvs,drc,routing`` ran on it with its own output
  folder (``runs/t11/layout_checks.txt``): lvs then failed on 14 wires,
  vias or pins on M2 that are in the database but not in the GDS; the
  cause was not found in this session. The routing check of the full run
  listed 1,612 to 13,974 corner-spacing findings a layer on M2 to M4 and
  a few end-of-line and spacing findings. The same check on T11's
  database and GDS, in its own folder, gave the same findings (1,612 on
  M2, 13,974 on M3, 2,023 on M4, 54 on M5, 1 on M6, and 55 end-of-line
  and spacing findings), so they stand on T11's database although the
  ECO's detailed router reported 0 violations after its second round; T10
  passed this check. The cause was not found. drc on T11's GDS had not
  ended when this record was written. T11 is no release candidate.

Passing as well: IR drop 1.90% on VDD and 1.61% on VSS, power 127.8 mW at
TT, clocks (16 of 16), SDC, exceptions, constrained, corners, parasitics,
equiv, gatesim, crossings, bench 16 of 16, coverage, mutants, placement,
macros and grid. Clock insertion from ``scripts/measure_clocks.tcl``
(``runs/t11/clocks.txt``): ``clk`` 390.0 ps mean at SS (373.8 to 416.5),
297.0 at TT, 244.3 at FF; port-register spread 24.6 ps at SS.

Own checks
==========

Run by hand on T11's final database while the command ran, and again by
``make signoff`` after it (``runs/t11/own_checks.txt``): check-floorplan 12
of 12, SLVT 19.3% of 177,108 cells, vertex fan-out largest 16, reset X
check (5 outputs known), scan shift on 16 chains of 23,343 flops; every
negative case was caught.

What was not run
================

CI was not rehearsed on the commits of this run; they change the ECO
script, the Makefile's GDS rule, the specification, the records and the
pending list; CI runs the Makefile's flow up to global placement, not
its GDS rule, and not the ECO script. ``make power-corners``
was not run. T11 is not a clean-clone run: it reuses T10's databases up
to detailed routing. It is not a release; release 1.0 stays T9.

Cause of the routing findings (found after this run)
====================================================

The routing findings were made by the ECO stage
itself, after its router. The stage extracted the second round's wires in
its own session (``extract_parasitics``) and only then saved its
database, and the extractor rewrites every net's wires in the database
that it reads as ordered paths. The detailed router's own check
(``drt::check_drc`` on the window 55 to 80 um by 155 to 175 um) gave the
figures below. The first two rows come from
``scripts/router_window_check.tcl`` (without and with ``CHECK_EXTRACT=1``,
on a copy of the database written right after round 2's route); the
others from the same commands typed by hand before that script was
committed.

.. table:: Router check on T11's databases, one window

   ==================================================  ==========
   Database                                            Findings
   ==================================================  ==========
   written right after round 2's route                 0
   the same, after ``extract_parasitics`` in session   37,268
   the stage's saved database (``eco.odb``)            37,268
   the final database                                  37,265
   run T10's ECO database (passed sign-off routing)    15
   run T10's routed database                           10
   ==================================================  ==========

The findings after extraction are corner spacing, end-of-line, metal
spacing and shorts to the M2 rails. The first attempt above, which kept
the other nets' wires, had read wires that had passed through the
extractor at the start of the stage, which is the likely cause of its
3.1 million violations; the sentence "it routes every net that has
guides, over the wires that are there" is not borne out. Commit c8968ee
moved every extraction of the ECO stage into a process of its own
(``flow/extract.tcl``); run T12 is its run. The final stage had already
saved its database before extracting. The 14 M2 shapes that lvs missed in
the GDS were not traced one by one; that they come from the same rewrite
is a likely cause, to be confirmed by run T12's lvs.
