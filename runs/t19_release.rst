.. ----------------------------------------------------------------------
.. t19_release.rst: run T19, the release run of the repaired design
.. ----------------------------------------------------------------------

=========================================
T19: Release Run of the Repaired Design
=========================================

Run T19 is the release run of the design after release 1.1's repairs: the
short-record rates, the reversal join, ``reg_ack``, the abstract's
keep-out and corridor, the fan-out set and the test-control budgets. It
runs ``make`` stage by stage with ``FLOW_THREADS=8`` in a clean clone with
an empty ``build/`` (a link to a folder under ``/var/cache``), on 15 cores.
The clone began at commit 78cdfca and was brought forward twice, each time
before the stage that reads the changed file. Synthesis to the clone stage
read files that commit a76be23 holds unchanged, the place stage read
9c35e31's ``flow/place.tcl``, and the stages from stitching on read
a76be23. The later commits change the model tests and documents only, so
a clean build of the final commit runs the same scripts on the same
inputs.

1. Stages
=========

The figures below are the flow's own (``reports/*_summary.txt``): SS for
setup, placement estimates at 1.25 times the wire RC up to the tree,
global-route parasitics at global route. Hold is in ``func`` mode, and
shift hold is the worst hold with ``scan_en`` and ``test_mode`` at 1.

.. table:: T19 by stage

   ===================================  ================  ==============
   Figure                               T19               run time (min)
   ===================================  ================  ==============
   synthesized cells                    215,979           10
   SLVT share at synthesis              18.7%             --
   utilization at the floorplan         53.8%             --
   setup WNS, clone stage               -9.8 / -181.5 ps  7
   setup WNS, placement                 -6.8 ps           33
   setup TNS, placement                 -0.06 ns          --
   setup WNS, clock tree                -3.7 ps           29.3
   hold WNS at FF, clock tree           -33.9 ps          --
   setup WNS, global route              -1.8 ps           64.2
   hold WNS at SS / FF, global route    +14.2 / +8.4 ps   --
   overflow                             0                 --
   cells after global route             234,766           --
   utilization after global route       61.0%             --
   ===================================  ================  ==============

The clone stage's two figures are before and after cloning (1,870 clones of
672 registers). The global placement repaired the netlist to +2.8 ps on
the placer's own estimate.

2. Repair at Every Endpoint
===========================

Trial T18b had ended its placement repair at -46.2 ps with 698 failing
endpoints, because the repair took only the worst 5% of them (record of
trials T18 to T18c). From this run on the placement, tree and global-route
repairs take every failing endpoint. The placement repair found 2,660
failing endpoints at -250.7 ps after the fan-out bound's 5,460 buffers and
ended at -6.8 ps (TNS -64.1 ps). Its ten worst endpoints are copies of
``u_segment_unit.length_squared[19]``, at -3.8 to -6.8 ps, behind the
second stage of ``u_length_sum`` and the buffers that feed the copies.

3. Clock Tree
=============

Before its repair the tree stage read -184.5 ps at the set-up's clock gate
(``u_setup_gate.u_icg/ENA``). The gate's clock pin lies 170 ps into the
tree and the registers that launch its enable about 460 ps, so the enable
path lost 290 ps to the tree. At placement, with ideal clocks, the same
path had +160.3 ps. It starts at a register of the set-up's step
pipeline (``g_step[4].from_before``) and runs through three of the fan-out
bound's buffers and four levels of AND gates of the ``busy`` reduction. The repair of all 1,483 failing endpoints took the stage to
-3.7 ps with 20 failing endpoints. Insertion at SS reads 420.7 ps on
average (381.3 to 472.1 ps) over 33,912 clock pins.

The hold repair inserted 13,743 buffers and left -33.9 ps at FF
(RSZ-0064), on scan-in pins whose launch and capture registers lie under
different clock gates, about 90 ps apart at FF. On global-route
parasitics hold read -18.0 ps before that stage's repair and +8.4 ps at
FF after it, with shift hold at +12.0 ps.

4. Global Route
===============

Global routing left no overflow in its first pass and none after the
repair (21.7% of the routing resource used). Setup read -26.9 ps before
the repair with 220 failing endpoints, and the flavor swaps and sizing
on every failing endpoint ended at -1.8 ps with one
(``u_segment_unit.length_squared[17]`` copy 10). The unit map of the
globally routed database, whose cells detailed routing does not move, is
below (join unit red, output packer orange,
segment unit green, arc unit purple, reader blue, issuer cyan, register
block brown, macros dark grey, keep-out black).

.. image:: t19/grt_units.png

5. Detailed Route
=================

Detailed routing ran from 13:22 to 14:43 UTC (81.6 minutes) and ended with
no violation and no antenna violation. The router's violation count fell
as below, and the 1,171,000 um of wire lie 28% on M2, 36% on M3, 27% on
M4 and 7% on M5 to M7.

.. table:: Violations by router iteration

   =========  ==========
   Iteration  Violations
   =========  ==========
   0          69,194
   1          8,109
   2          5,183
   3          109
   4          15
   5          0
   =========  ==========

The ECO stage extracted the routed database and read, before any repair
(``eco before repair`` in its log):

.. table:: Routed database on its extraction

   ===========================  ==========
   Figure                       T19
   ===========================  ==========
   setup WNS at SS              -7.3 ps
   setup TNS at SS              -0.031 ns
   failing setup endpoints      7
   hold WNS at SS               -3.1 ps
   hold WNS at FF               -3.4 ps
   shift hold                   +2.1 ps
   slew, capacitance misses     0, 0
   SLVT share                   13.1%
   ===========================  ==========

The project's target check on the routed DEF (``make check-targets
TARGET_STAGE=route``, ``runs/t19/targets_route.txt``) found no
vertex-pipeline register over 16 sinks (0 of 16,455, largest 16) and an
SLVT share of 13.1% of 234,766 cells, and its negative case was caught.

Beside the ECO stage the own netlist checks ran on the stitched netlist
(scan shift) and on the synthesized one (reset X-check)
(``runs/t19/netlist_checks.txt``). Every one of the 16 chains shifted
with no wrong bit, no control output was unknown after reset, and both
negative cases were caught. The sign-off target runs them again on the
final netlist.

The seven setup endpoints are copies of ``u_segment_unit.delta_x`` and
``delta_y`` bits. The stage's first setup pass took them to -0.8 ps on the
extraction read again, and the stage went on to its hold repairs.

6. ECO Stage
============

The ECO stage started at 14:44 UTC. Round 1's three setup passes took the
extraction from -7.3 to +1.1 ps with no failing endpoint (four flavor
swaps, three cells resized). Its hold repair found 1,749 endpoints under
the 12 ps margin in ``func`` mode and inserted 1,645 buffers, and found
none in shift mode. The stage counted 1,746 cells added in the round, 3
of them by the slew repair; the log does not itemize the other 98. On the repair's own estimates for the
3,448 touched nets, with every other net extracted, hold then read -26.7
ps at SS, -35.0 ps at FF and -6.8 ps in shift::

   eco round 1 after repair:
     setup worst slack SS         1.1 ps
     hold worst slack SS          -26.7 ps
     hold worst slack FF          -35.0 ps
     setup failing endpoints      0
     shift hold                   -6.8 ps

These hold figures rest on placement estimates of the rewired nets, which
the stage replaces with a new extraction after routing them. Why they
read worse than before the repair was not found.

The kernel ended the stage at 15:19 UTC in the detailed route of the
touched nets, 43 seconds into its first iteration (``Out of memory:
Killed process ... anon-rss:44990948kB``). The scan-shift check of the
stitched netlist was being compiled beside it. The stage's router had
reached 35 GB of the machine's 47 GB, against a peak of 33 GB in the
detailed-route stage, so the stage holds about 12 GB more than that stage
for its timing data. No database of the stage had been saved, and the
stage was started again at 15:49 UTC with nothing else running. It
repeated round 1's figures exactly, and the working session ended before
its route, which ended the run there.

7. ECO Stage in Processes of Its Own
====================================

The ECO stage now runs as a sequence of processes (``flow/eco.sh``), so
that its detailed route reads only the database. It was run on T19's
routed database from 17:14 UTC of the next working session, with three
threads on cores 12 to 14 beside other work, as a test of the new stage.
The repair process repeated round 1's figures exactly (setup +1.1 ps,
1,645 hold buffers, 3,448 touched nets) in 1,589 s and wrote the guided
database and the stage's state. The route process held 30.0 to 31.9 GB,
against 45 GB for the stage in one process. It stopped on a pin without
an access point (DRT-1231, ``u_join_unit.u_shorter_line`` stage 4 bit 11),
took the wires off 4,430 more nets, routed them globally and began the
detailed route again, with 902 violations after its first iteration.
Its next iteration stopped on another such pin
(``u_arc_unit.u_setup.g_step[1].count_q[15]/D``), whose net lost its
wires for a third attempt. The test was stopped there at 20:29 UTC, after
3 hours 15 minutes, to free the memory for CI and run T20, so the route,
the check step and the last extraction of the new stage have not run to
the end. The two stops show that the retries on DRT-1231, each a full
detailed route of the touched nets on three threads, dominate the stage's
time on this database.

8. CI Beside the Run
====================

CI runs C8 (commit a76be23) and C9 (commit f3809a5, with the model tests
of join points) ran ``.ci/run`` on clean clones with an empty HOME, each
held to 7 of the 15 cores while T19's stages ran on the other 8. Both gave
CI PASS, in 2,528 s and 2,477 s, with the flow step at 1,683 s and 1,701
s.
