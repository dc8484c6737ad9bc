.. ----------------------------------------------------------------------
.. t22_release.rst: run T22, release run with paths and arcs side by side
.. ----------------------------------------------------------------------

==================================================
T22: Release Run with Paths and Arcs Side by Side
==================================================

Run T22 is the release run of the design in which paths and arcs are
processed side by side (Expander Specification, sections 4.2 to 4.5), with
the record queue of 69 records, the arc queue of 16 and the record order of
145 entries. It runs ``make signoff FLOW_THREADS=8`` once, from 00:27 UTC,
in a clean clone of commit c11fc00 with an empty ``build/`` (a link to a
folder under ``/var/cache``), on cores 8 to 14 of the 15. At 03:35 UTC its
make was stopped in the global-route stage's hold repair, the clone was
brought to commit 6d04c5b, which repairs the chains' hold with the test
controls free (section 6), and the same make was started again. Between
the two commits no input of the stages up to the stitched database
changed (``git diff c11fc00 6d04c5b`` touches four stage scripts from the
tree stage on, tests, documents and the locked limits), so make redid the
tree stage and the stages after it, and the run is that of commit
6d04c5b. The figures of the tree and global-route stages of its first
start are kept below as the earlier flow's.

1. Why the Design Changed
=========================

An arc between two paths was handed to the arc unit only once no vertex was
in flight, and the path after it started only once every earlier arc point
was written, because both wrote the one left ring in record order. Each arc
between paths therefore cost about 131 cycles of issue: path, two-point arc,
path gave a vertex issue span of 147 cycles against 14 without the arc. The
left macros now hold the left ring of paths (384 words) and an arc ring
(128 words), an arc leaves the queue and takes its place in the record order
as soon as it reaches the queue head, and the arc unit issues no lane group
whose result would reach the packer together with a vertex. The record
queue had to grow so that a 256-point path still finds 53 paths of issue
ahead of it with the arcs of the arc queue among them
(``tests/vertex/count_write_waits.py``).

Three sizings were measured on the whole design with runs of two-point
paths between paths of 256 vertices and an arc after every fourth path (a
scratch build with the issue-rate bench). A queue of 61 records with 8 arcs
left a gap of 66 cycles before each long path and a span of 1,023 per 1,000
cycles of work. A queue of 69 with 16 arcs left no gap there (973), and a
record order of 128 arcs in place of 48 changed only the runs with an arc
after every path (1,048 to 1,014), where the reader falls behind. The
present design takes 69, 16 and 48. Its shortfall where arcs are denser is
stated in specification section 4.2 and listed in ``signoff/pending``.

.. table:: Issue span against the two rates' work, on the RTL

   =====================================  ===================  ===================
   Stream                                 Before (take turns)  Side by side
   =====================================  ===================  ===================
   path, two-point arc, path              147 cycles           14 cycles
   12 arcs of 2 to 65 points between      1,582                872
   paths (one lane)
   runs of two-point paths, 45 arcs       3,251                965
   workload's mixed-kind phase            1,970                934
   =====================================  ===================  ===================

2. Outline
==========

The queues took the synthesized cells from 35,709.4 um2 (run T20) to
38,081.7 um2 and 290,284 cells, the record reader alone from about 6,340
to 8,300 um2. In the earlier core the floorplan started at 56.7%, so the
outline was derived again at 54%: core 355.428 x 237.60 um, die 359.748 x
241.92 um, 87,030 um2, above sign-off's bound of 82,513 um2, which stands
in ``signoff/pending``. The width is a whole number of sites: a first try
at 355.43 um placed the east side buffer 0.002 um outside the core
(MPL-0034).

3. Stages
=========

The figures below are the flow's own (``reports/*_summary.txt``), at SS
for setup.

.. table:: T22 by stage

   ===================================  ===============  ===============
   Figure                               T21 (earlier)    T22
   ===================================  ===============  ===============
   synthesized cells                    271,234          290,284
   SLVT share at synthesis              15.9%            15.9%
   utilization at the floorplan         53.7%            53.7%
   setup WNS, clone stage, before       -6.4 ps          -27.3 ps
   clones                               2,077 of 731     2,051 of 735
   setup WNS before placement repair    -341.2 ps        -335.1 ps
   failing endpoints before it          4,619            6,450
   setup WNS, placement                 -11.6 ps         -39.2 ps
   setup TNS, placement                 -0.56 ns         -10.1 ns
   SLVT share after placement           10.3%            10.7%
   ===================================  ===============  ===============

The global placer diverged after its second timing-driven step and went
back to iteration 398 (overflow 0.158, GPL-0999), as in runs T20 and T21.
Section 4 gives the cause and a trial of its fix.

The worst path after placement no longer lies in the segment unit. It runs
from the reader's state register through the decode of the header's second
beat and eight buffers to the data pins of the word 5 field of all 68 store
entries (``u_record_reader.entry_word5[52][29]``, -39.2 ps), 2,176 loads
for one select. The store grew from 52 to 68 entries.

The tree stage's repair took the setup slack from -388.1 ps (its first
row names ``u_lane_gate.u_icg/ENA``, as in T21) to -7.6 ps with a total of
-0.0 ns, and its hold repair left -27.5 ps at SS and -51.3 ps at FF for
the global-route stage. The insertion delay at SS spans 436.1 to 495.1 ps
(59 ps, against 92 ps in T21).

The global route left no overflow, 25.7% of the resource used, with M2 at
55.9% and M5, M6 and M7 at 6.4%, 5.9% and 0.4%. On its parasitics the
setup slack read -14.0 ps over 190 endpoints (worst
``u_join_unit.side_a[14]``), and the stage's repair by flavor swaps and
sizing took it to +0.012 ps with no failing endpoint. Its hold repair
started at -56.6 ps over 6,068 endpoints, most of them scan-data pins of
the chains (worst ``u_vertex_issue.u_join_write`` stage 0, pin SI).

.. table:: T22 after placement

   ===================================  ===============  ===============
   Figure                               T21 (earlier)    T22
   ===================================  ===============  ===============
   setup WNS, tree stage                -38.4 ps         -7.6 ps
   setup TNS, tree stage                -3.4 ns          -0.0 ns
   hold WNS at SS / FF, tree stage      -29.7 / -48.4    -27.5 / -51.3
   clock insertion at SS                431.7 to 523.8   436.1 to 495.1
   utilization after the tree           60.7%            60.8%
   setup WNS, global route, first pass  -41.2 ps         -14.0 ps
   setup WNS after its setup repair     -40.7 ps         +0.012 ps
   hold WNS, global route, first pass   -56.9 ps         -56.6 ps
   ===================================  ===============  ===============

4. The Placer's Divergence
==========================

In runs T20 to T22 the global placer detected a divergence soon after its
second timing-driven step and went back to the snapshot of least HPWL, at an
overflow of 0.158 against the target of 0.10:

.. code-block:: text

   [INFO GPL-1016] Region 'u_join_unit' placement finished at iteration 413
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter:  398 overflow: 0.158 HPWL: 1038464930

Between iterations 390 and 410 the overflow of the design outside the join
band rose from 0.168 to 0.179 while its HPWL grew by 4.3% and 10.5% a step.
A trial with the revert switched off (``-disable_revert_if_diverge``, on
T22's scan database in a scratch clone) stopped with GPL-0307, "Current
overflow is low and increasing relative to minimum, and the HPWL has
significantly worsened. Consider re-running with a smaller max_phi_cof
value." A second trial with ``-max_phi_coef 1.0`` in place of the default
took 2,029 iterations and ended at the target overflow (0.0997) with an
HPWL of 854,090 um, 18% below the reverted placement's 1,038,465 um, and
the join band reached its target at iteration 1,921. Its clone stage read
-49.7 ps before cloning (T22: -27.3 ps), and its placement ended at -23.3 ps
with a total of -6.6 ns over 714 endpoints, against T22's -39.2 ps and
-10.1 ns. The setting is not in the flow of this run, which had passed its
placement by then and met setup after global routing; it is the first
change for the next run of the flow.

The unit map after the tree stage is below (reader blue, issue cyan,
segment unit green, join unit red, arc unit purple, output packer orange,
register block brown, macros dark grey, keep-out black). The record reader
now fills most of the west half south of the arc unit, and the segment unit
lies mostly in the south-east, below the join band.

.. image:: t22/cts_units.png

The project's own checks on T22's netlists and stitched DEF
(``runs/t22/netlist_checks.txt``) passed, each with its negative case
caught: SLVT 10.6% of 289,494 cells, 0 of 17,562 vertex-pipeline registers
over 16 sinks (largest 16), every chain shifting on the stitched netlist,
and no control output unknown after reset on the synthesized netlist.

5. Other Trial
===============

Global routing with ``-resistance_aware`` on T21's tree database (earlier
netlist, one thread) moved long nets up: M7 went from 0.3% to 1.8% of its
resource and M6 from 5.0% to 6.8%. The first-pass setup slack went from
-41.2 to -37.0 ps. It is a candidate for the global-route stage, not yet
taken.

6. Chain Hold
=============

The global-route stage's hold repair had run for over an hour on 6,068
endpoints without finishing its first pass when this record was written;
run T19's, on 2,388 endpoints at -18.0 ps, inserted 2,589 buffers. The
tree stage shows why. Its functional-mode hold repair found 11,468 failing
endpoints, inserted 12,223 buffers and still ended at -51.2 ps, while the
shift-mode repair after it ended at +12.0 ps. The worst endpoints are
scan-data pins where a chain passes from a flop under one clock gate to a
flop under another, for example from the arc set-up's divider (clock at
417.0 ps at SS) to the issuer's join-write line (520.9 ps). The kit's scan
flop has a hold check on SI without a condition on SE, so these pins are
timed in functional mode too, and the gated trees differ there by about
100 ps at SS and 87 ps at FF. A timing session on T22's tree database
(placement parasitics) reads -51.3 ps at FF on
``u_vertex_issue.u_join_write.g_stages.stage[0]`` pin SI in functional
mode, with one 12 ps hold buffer in the path. With the shift-mode
constraints (``constraints/expander_shift.sdc``, which time ``scan_en`` as
a signal) the same path reads -51.3 ps as well, so sign-off's shift mode
will see it. The flow's shift-mode hold repairs in the tree and
global-route stages instead set case analysis on ``scan_en`` and
``test_mode`` to 1 over the functional constraints, and under that case
analysis the report finds no path to the pin, so those repairs never see
the chain's hold paths between gated trees. Three changes follow, none of
them in the flow yet: the shift-mode repair on the shift-mode
constraints, chains ordered within each clock gate's flops, and gated
trees balanced against each other.

The first of them was tried on T22's tree database with the shift-mode
constraints: one hold repair took the 3,931 failing endpoints from -51.3
to +12.0 ps in 292 s with 8,312 buffers, after which functional hold read
+4.4 ps and setup -9.2 ps (-7.6 ps before). Commit 6d04c5b takes it: the
tree, global-route and ECO stages repair the chains' hold first, with the
case analysis of ``scan_en`` and ``test_mode`` lifted so that the timer
sees the scan-data pins, and then functional hold, and the chain-hold
figures of those stages and of the final stage are read the same way.

The tree stage of the restarted run (commit 6d04c5b) repeated the setup
repair exactly and then ran the two hold repairs. The chain repair, on the
functional constraints with the case analysis lifted, found 11,468 failing
endpoints, inserted 12,223 buffers and stopped at -51.2 ps, as the
functional repair had in the first start; the functional repair after it
found 4,480 and ended at +12.0 ps with 9,423 buffers. Why the first repair
stops there, where the same repair on the shift-mode constraints did not,
is not yet known. The stage's figures are below; its "chain hold after
repair" (-51.2 ps) is read between the two repairs, so it does not show
the final state of the chains, whose pins the functional hold below
includes.

.. table:: T22 tree stage, first start and restart

   ===================================  ===============  ===============
   Figure                               c11fc00 flow     6d04c5b flow
   ===================================  ===============  ===============
   setup WNS / TNS at SS                -7.6 / -0.0 ns   -7.5 / -0.0 ns
   hold WNS at SS                       -27.5 ps         +14.2 ps
   hold WNS at FF                       -51.3 ps         +7.0 ps
   hold buffers                         13,542           21,646
   utilization                          60.8%            61.5%
   run time                             27.3 min         31.9 min
   ===================================  ===============  ===============

7. Not Reached
==============

The restarted global-route stage left no overflow (25.7%). On its
parasitics setup read -15.6 ps and hold -10.9 ps (-56.6 ps in the first
start); the setup repair ended at +0.057 ps with no failing endpoint, and
the chain hold repair over 3,331 endpoints was running at 04:45 UTC, when
this record was written. Detailed routing, the ECO stage, the final stage, the hand-off
views, the sign-off and the project's own checks on the final database
(abstract, fan-out, scan shift, reset) have not run on this design. Since
its restart the clone holds the locked limits, which only the sign-off
reads.
