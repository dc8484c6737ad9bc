.. ----------------------------------------------------------------------
.. t24_release.rst: run T24, layout of the sharp-join design
.. ----------------------------------------------------------------------

==========================================
T24: Layout of the Sharp-Join Design
==========================================

Run T24 lays out the design of commit 458a227, which holds the sharp join
of Expander Specification section 6.4, paths and arcs side by side and the
other mends of release 1.1's faults, with the record queue of 69 records,
the arc queue of 16 and the record order of 145 entries. It does not hold
the arc-ring count of section 4.4, the even stops of section 4.5 or the
queues for an arc after every path (run T23), which landed on main while
it ran. The databases of run T22 were lost with its host, so T24 begins at
synthesis.

It runs ``make scan FLOW_THREADS=12`` and then ``make signoff
FLOW_THREADS=10`` in a clean clone with an empty ``build/`` (a link to a
folder under ``/var/cache``), on cores 5 to 14 of the 15 from placement on.
The flow is that of commit f45d308, which orders each chain by clock gate
(section 2), with the tree stage's hold margin of commit f34a4ba (section
3). Up to the stitched database no input differs from commit 458a227
except the stitch script, and the synthesized netlist, the clone stage and
the placement repeat T22's figures exactly.

1. Stages up to the Stitched Database
=====================================

The figures below are the flow's own (``reports/*_summary.txt``).

.. table:: T24 up to placement, against T22

   ===================================  ===============  ===============
   Figure                               T22              T24
   ===================================  ===============  ===============
   standard cells at synthesis          290,276          290,276
   SLVT share at synthesis              15.9%            15.9%
   utilization at the floorplan         53.7%            53.7%
   setup WNS, clone stage, before       -27.3 ps         -27.3 ps
   clones                               2,051 of 735     2,051 of 735
   setup WNS, placement                 -39.2 ps         -39.2 ps
   setup TNS, placement                 -10.1 ns         -10.1 ns
   shift setup after placement repair   --               +26.3 ps
   utilization after placement          --               58.9%
   ===================================  ===============  ===============

The global placer diverged and went back to iteration 398 (overflow 0.158,
GPL-0999), as in T22. The setting that cured that in trial T22a is not in
this flow.

2. Chains Ordered by Clock Gate
===============================

In T22 each of the 15 ``clk`` chains took its band's flops from north to
south whatever their clock gate, so a chain crossed between the trees of
the free clock and of the three gates wherever two units' flops met in the
band, and each crossing meets about 100 ps of skew. The stitch stage now
takes a band's flops gate by gate, each gate's group north to south, the
groups in order of their mean height. The 15 chains cross between gated
trees 33 times in all (at most three a chain), and chain 15 (``cfg_clk``)
not at all.

.. code-block:: text

   chain  0:  3073 flops, 2 gate crossings
   chain  5:  3073 flops, 3 gate crossings
   chain 14:  3059 flops, 1 gate crossings
   chain 15:   124 flops, 0 gate crossings

Every one of the 16 chains shifts on the stitched netlist
(``make scan-shift``: 16 passed, SCAN SHIFT PASS), and the negative case
(chain 5 cut, two flops of chain 9 traded) fails as it must.

3. Tree Stage
=============

A first tree stage (T24a) repaired hold with a margin of 30 ps, 12 ps and
the 18 ps by which T22's global route read the worst hold worse than the
tree stage's placement estimates. It found 55,812 endpoints below the
margin, against 11,468 at 12 ps in T22, and inserted 77,346 hold buffers in
two repairs (58,522 and 18,824), which took the utilization to 66.3%
(61.5% in T22) and the stage to 94.3 minutes (31.9). It still ended at
-2.9 ps at FF, with setup at -11.0 ps. The hold slack at FF therefore lies
densely between 12 and 30 ps, and the margin is no cheap cover for the
global route's parasitics. The stage was stopped in the global route,
commit f34a4ba set the margin back to 12 ps, and the tree stage was run
again on the same stitched database.

With the margin of 12 ps and the chains ordered by gate, the chain repair
found 7,588 failing endpoints (11,468 in T22), the worst still a scan-data
pin behind a crossing (``u_arc_unit.cx_select_q[25]``, -64.3 ps at FF), and
met all of them in one repair with 10,893 buffers, half of T22's 21,646.
The functional repair after it found nothing to do. The stage ran on 10
threads beside CI run C16, which accounts for part of its longer run time.

The unit map after the tree is below (reader blue, issue cyan, segment unit
green, join unit red, arc unit purple, output packer orange, register block
brown, macros dark grey, keep-out black), drawn by
``scripts/layout_picture.py`` from the stage's DEF.

.. image:: t24/cts_units.png

.. table:: Tree stage

   ===================================  ===============  ===============  ===============
   Figure                               T22              T24a (30 ps)     T24 (12 ps)
   ===================================  ===============  ===============  ===============
   setup WNS / TNS at SS                -7.5 / -0.0 ns   -11.0 / -0.5 ns  -7.5 / -0.0 ns
   hold WNS at SS                       +14.2 ps         +36.5 ps         +24.9 ps
   hold WNS at FF                       +7.0 ps          -2.9 ps          +7.0 ps
   hold endpoints, first repair         11,468           55,812           7,588
   hold buffers                         21,646           77,346           10,893
   utilization                          61.5%            66.3%            60.6%
   run time                             31.9 min         94.3 min         56.6 min
   ===================================  ===============  ===============  ===============

4. Global Route
===============

The global route left no overflow, 25.7% of the resource used (M2 55.5%,
M3 37.6%, M4 32.3%, M5 to M7 6.6%, 6.2% and 0.4%), 2,294,532 um of wire,
as in T22. On its parasitics the first pass read -16.1 ps of setup
(T22: -15.6 ps) and -4.1 ps of hold (T22: -10.9 ps).

The stage's repairs after the first pass (slew and capacitance, setup by
flavor swaps and sizing, chain hold and functional hold) were running
when this record was written at 21:00 UTC, about 65 minutes into the
stage. The log then ended after the detailed placement that follows the
slew repair, and no setup or hold repair figure had been printed.

5. Not Reached
==============

The global route's repairs, detailed routing, the ECO stage, the final
stage, GDS, the hand-off views, the sign-off and the project's own checks
on the final database (abstract, fan-out, scan shift and reset) have not
run on this design. The fan-out set with the output packer's write stages
and the shift budget of ``scan_en`` and ``test_mode`` are therefore still
unmeasured on a routed database. The run holds the RTL of commit 458a227,
and the next layout must start at synthesis from the RTL with the queues
for an arc after every path (run T23).
