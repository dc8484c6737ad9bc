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
