.. ----------------------------------------------------------------------
.. t20_release.rst: run T20, the release run of the mended design
.. ----------------------------------------------------------------------

=======================================
T20: Release Run of the Mended Design
=======================================

Run T20 is the release run of the design with the sharp join near a
reversal (Expander Specification, section 6.4), the 53-record queue and the
97-path record order (section 4.2). It runs ``make signoff FLOW_THREADS=8
SIGNOFF_JOBS=8`` once, from 17:52 UTC, in a clean clone of commit d64f006
with an empty ``build/`` (a link to a folder under ``/var/cache``), on
cores 0 to 7 of the 15. The later commits change documents, tests and the
ECO stage, which the run had not reached. The run was stopped at 21:43 UTC
in the global-route stage's setup repair, once trial T20c had shown the
cause of its placement's shortfall (section 4), and the release run was
started again as run T21.

1. Outline
==========

The mends grew the synthesized cells from 28,731.6 um2 (run T18) to
35,709.4 um2. The record reader went from 1,625 to 6,340 um2, the output
packer from 2,194 to 3,298 um2 and the join unit from 7,390 to 8,460 um2
(``reports/synth_units.txt`` of runs T19 and T20). Trial T20a, the same
netlist synthesized in a scratch clone of commit fe5c6f7 and floorplanned
in the locked die of 320.49 x 216.00 um, started at 64.2% utilization, 10.2
points over the requirements' 54%. The outline was therefore derived
again at 54% (specification section 7.1): core 346.14 x 231.12 um, die
350.46 x 235.44 um, 82,512 um2. This breaks sign-off's die bound of 69,226
um2, which was derived from run T18's netlist, and the bound stands in
``signoff/pending`` with its cause.

2. Stages
=========

The figures below are the flow's own (``reports/*_summary.txt``), at SS
for setup, on placement estimates up to the tree and on global-route
parasitics at global route.

.. table:: T20 against T19 by stage

   ===================================  ================  ================  ==============
   Figure                               T19               T20               T20 run (min)
   ===================================  ================  ================  ==============
   synthesized cells                    215,979           271,234           7.5
   SLVT share at synthesis              18.7%             15.9%             --
   utilization at the floorplan         53.8%             53.7%             --
   setup WNS, clone stage, before       -9.8 ps           -61.2 ps          6
   clones                               1,870 of 672      2,077 of 731      --
   setup WNS before placement repair    -250.7 ps         -316.5 ps         --
   failing endpoints before it          2,660             6,567             --
   setup WNS, placement                 -6.8 ps           -68.1 ps          18
   setup TNS, placement                 -0.06 ns          -32.6 ns          --
   setup WNS, clock tree                -3.7 ps           -46.2 ps          27.9
   setup TNS, clock tree                --                -1.1 ns           --
   hold WNS at FF, clock tree           -33.9 ps          -43.4 ps          --
   clock insertion at SS, mean          420.7 ps          484.1 ps          --
   ===================================  ================  ================  ==============

3. Placement
============

Every unit fails by about the same margin after the placement repair, so
the cause is not one unit's logic. Failing endpoints on the placed database
by unit (on the flow's estimates, worst first):

.. table:: Failing setup endpoints after the placement repair

   ===================  =========  =========
   Unit                 Endpoints  Worst
   ===================  =========  =========
   arc unit             355        -68.1 ps
   output packer        107        -63.1 ps
   join unit            487        -61.4 ps
   segment unit         204        -60.5 ps
   record reader        279        -55.7 ps
   vertex issue         22         -18.1 ps
   register block       1          -3.7 ps
   ===================  =========  =========

The placed wire length (HPWL) grew 37% from T19, against 26% more cells
and 19% more core area, and the repair of slew and fan-out inserted 7,887
buffers on 2,026 nets (T19: 5,460 on 1,172). The unit map shows why. The
record reader, now nearly four times its size, fills the south-west
between the point buffers and the keep-out, where T19's segment unit lay.
The segment unit is split into three groups along the south edge, part of
the arc unit lies in the south, and the issuer is split between the
point buffers and the area south of the join band. The worst path after
the tree, at -46.2 ps, lies inside the reciprocal square root's correction
multiplier, whose partial products are spread far enough for a BUFx12f to
drive 28 fF between two of its adders. No floorplan change was tried in
this run.

The unit map below is drawn from the placed DEF by
``scripts/layout_picture.py`` (join unit red, output packer orange, segment
unit green, arc unit purple, reader blue, issuer cyan, register block
brown, macros dark grey, keep-out black).

.. image:: t20/place_units.png

Trial T20b, on cores 8 to 11 beside the run, held the segment unit to a
band of its own in global placement, as the join unit is held: west of the
keep-out from the south edge, 114.2 x 90.7 um, which its 5,664 um2 fill to
54.7% (``placement_regions`` with ``u_segment_unit``, and the band's north
edge set from ``segment_band_fill_pct`` = 55 like the join band's south
edge). The global placer diverged in one region (GPL-0324, HPWL up 32.7%)
and reverted to an earlier snapshot. The clone stage then read -152.7 ps
(T20: -61.2 ps), and the placement repair began at -601.7 ps with 7,898
failing endpoints (T20: -316.5 ps, 6,567), so the trial was stopped there
and the change dropped. Run T8a had met the same divergence with segment
and arc regions. T20's own global placement had also diverged late and
reverted to its iteration 389 at an overflow of 0.181 (GPL-0999), where
T19's ended at 0.193 without a revert, and its timing-driven step read
-58.8 ps on the placer's estimates (T19: +2.8 ps).

4. Join Band
============

The global placement log of T20 gives the join band's own figures at its
end: the unit's cells took 9,638.0 um2 there, against 8,457.2 um2
synthesized, in 15,386.9 um2 of free area, a minimum feasible density of
0.6300 (GPL-1004), which is the whole of the placer's target after its
timing-driven step (0.62, raised to 0.630). The band had been sized by
the synthesized area at 55%, as in T19, where the unit was 7,390 um2 and
left room. Trial T20c, on cores 8 to 14 with seven threads, took T20's
synthesized netlist through placement with the band sized at 50% (17,343.4
um2, 48.8% filled by the synthesized unit) and nothing else changed.

.. table:: Join band at 55% and at 50%

   ====================================  ==============  ==============
   Figure                                T20 (55%)       T20c (50%)
   ====================================  ==============  ==============
   timing-driven step, worst slack       -58.8 ps        -26.2 ps
   clone stage, before cloning           -61.2 ps        -6.4 ps
   placement repair, start               -316.5 ps       -341.2 ps
   failing endpoints at its start        6,567           4,619
   endpoint TNS at its start             -517.6 ns       -268.5 ns
   setup WNS after placement repair      -68.1 ps        -11.6 ps
   setup TNS after placement repair      -32.6 ns        -0.56 ns
   failing endpoints after it            1,533           82
   ====================================  ==============  ==============

The global placer still diverged in T20c after its second timing-driven
step and reverted to its iteration 390 (overflow 0.176), so that remains
to be understood. The trial runs at seven threads where the release runs
at eight, so its figures are not those that a release run of the same
settings gives. The band is 50% from commit 4f4d19e on, and run T21 is the
release run with it.

5. Clock Tree
=============

The tree's repair of all 4,562 failing endpoints took setup from -256.7 to
-46.2 ps with 83 failing endpoints, most of them copies of
``u_segment_unit.length_squared`` behind ``u_length_sum`` and the
multiplier above. The clock input crosses the larger die through three
wire buffers before the tree's root, and insertion at SS rose to 484.1 ps
on average (437.6 to 540.9 ps over 42,773 clock pins). Hold at FF reads
-43.4 ps before the global-route stage's hold repair.

6. Own Checks on the Stitched Netlist
=====================================

The project's own checks ran in T20's clone beside the global-route stage
(``runs/t20/netlist_checks.txt``). On the stitched DEF no vertex-pipeline
register drives more than 16 sinks (0 of 17,413, largest 16) and SLVT is
10.5% of 270,851 cells. Every one of the 16 chains of the stitched netlist
shifts with no wrong bit, and no control output of the synthesized
netlist is unknown after reset. Each negative case was caught. The
sign-off target runs them again on the final netlist, which does not
exist yet.

7. CI Beside the Run
====================

CI run C10 ran ``.ci/run`` on a clean clone of commit d64f006 with an empty
HOME, on cores 8 to 14 beside T20's first stages, and gave CI PASS in
1,942 s (flow step 1,668 s). The sign-off bench on the RTL read 1,999
cycles per 1,000 vertices for mixed path lengths, 1,999 for long paths,
1,990 for short paths, 1,000 and 996 cycles x lanes per 1,000 points for
long and short arcs, and a vertex latency of 48 for every vertex. Its
mutants check passed with three survivors. Two are the listed
``newton_factor`` and ``clock_gate`` ones. The third, the kind test of the
leaving record inverted in the record order's path count (``vertex_issue``
line 444), survived because the order now holds 97 paths. A record order
probe now catches it (``tb/README.rst``, sections 6 and 9).

CI run C11 repeated this on commit 196a766, with the record order probe,
the grown case ``order`` and the ECO stage in processes of its own, and
gave CI PASS in 1,885 s (flow step 1,365 s, the probes' negative cases
1,411 s). The sign-off bench figures were the same, and the mutants check
again passed with the same three survivors, since the probe runs outside
the sign-off bench. CI run C12 on commit c40df89, with the join band at 50%, gave
CI PASS in 1,890 s beside run T21, with the floorplan check at 53.7% of the
346.14 x 231.12 um core.

8. Run T21
==========

Run T21 is the release run again, ``make signoff FLOW_THREADS=8
SIGNOFF_JOBS=8`` from 21:43 UTC in a clean clone of commit 4f4d19e with an
empty ``build/``. Its synthesis, floorplan, global placement, clone stage
and placement repeated trial T20c's figures exactly at eight threads: the
clone stage read -6.4 ps before cloning, the placement repair began at
-341.2 ps with 4,619 failing endpoints, and placement ended at -11.6 ps
(TNS -0.56 ns), with 53.7% utilization at the floorplan. The global placer
diverged and reverted at iteration 390 as in T20c. The working session
ended the run after its placement.

The next session went on from T21's placement database, after checking
that no input of those stages had changed since commit 4f4d19e (the file
dates of the stage outputs were brought forward in stage order). Its
stitch, tree and global-route stages gave the figures below. The tree
stage's repair began at -337.6 ps (``u_lane_gate.u_icg/ENA``, 3,252
endpoints) and ended in 26.4 minutes. The global route left no overflow,
with M2 at 54.3% and M5, M6 and M7 at 6.0%, 5.0% and 0.3% of their
resource. The global-route stage's setup repair (flavor swaps and sizing)
ended in minutes this time, and its hold repair over 5,491 endpoints had
made no iteration after about 20 minutes when the run was stopped to free
the machine for the release run of the next design, T22.

=====================================  ==============  =========================
Figure                                 Tree stage      Global-route stage
=====================================  ==============  =========================
Setup WNS at SS                        -38.4 ps        -41.2 ps first pass,
                                                       -40.7 ps after repair
Failing setup endpoints                92              89 after repair
Hold WNS, SS and FF                    -29.7, -48.4    -56.9 ps first pass
Clock insertion at SS                  478.0 ps mean   --
                                       (431.7 to
                                       523.8 ps)
Utilization                            60.7%           --
=====================================  ==============  =========================

The worst setup path after the tree runs from the second stage of the
squared-length adder (``u_length_sum.s1_partial_sum[31]``) through 24
levels of logic to ``length_squared[17]`` and its 17 clones, whose
data net takes 94 ps of wire and load buffers because the clones sit by
their sinks in the seed table. Its capture clock arrives 61 ps before the
launch clock on another leaf of the datapath gate's tree, of which 32.8 ps
come back as reconvergence pessimism. Both are to be worked on before the
routed stages.

9. What Was Not Reached
=======================

The global-route stage's first pass left no overflow (24.7% of the
resource used) and read -32.0 ps of setup and -67.9 ps of hold on its
parasitics. Its setup repair over every failing endpoint, with flavor
swaps and sizing alone, had run for over two hours when the run was
stopped, and left no database. Detailed routing, the ECO stage, the final
stage, the hand-off views, the sign-off and the project's own checks on
the final database have not run on this design.
