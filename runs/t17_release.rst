.. ----------------------------------------------------------------------
.. t17_release.rst: run T17, the clean-clone run of release 1.1
.. ----------------------------------------------------------------------

=====================================
T17: Clean-Clone Run of Release 1.1
=====================================

Run T17 is one ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` on a clean
clone of commit 4843afa with an empty ``build/``, started at 17:05 UTC.
It is the first run of the new divider, the grid rounding, the SLVT tree,
the scaled estimates, the flop sizes and the fan-out bound to detailed
routing, and the first run of the reworked ECO stage on the expander.

While the ECO stage ran, the clone was brought forward to commit a6ca6df,
which changes only ``signoff/pending``: it takes out the row of setup at
SS, because a row under which nothing fails stops the sign-off (run T10's
rtl row), and the routed database had then met setup. No stage of the
flow reads that file, and no stage was run again.

Flow
====

The stage figures below are the flow's own (``reports/*_summary.txt`` and
the ECO stage's log of the build): SS for setup, placement estimates at
1.25 times the wire RC up to the tree, global-route parasitics at global
route, and the extraction of the routed wires from detailed routing on.
Hold is in ``func`` mode; shift hold is the worst hold with ``scan_en``
and ``test_mode`` at 1.

.. table:: T17 by stage

   ==============================  ==============  ==============
   Figure                          T17             run time (min)
   ==============================  ==============  ==============
   synthesized cells               168,012         18
   SLVT share at synthesis         24.9%           --
   utilization at the floorplan    56.0%           --
   setup WNS, placement            -0.8 ps         24
   setup WNS, clock tree           -0.9 ps         33.3
   setup WNS, global route         +0.3 ps         43.4
   overflow                        0               --
   router violations               0               71.7
   setup WNS, routed, extracted    +7.2 ps         --
   hold WNS at FF, routed          +4.9 ps         --
   shift hold, routed              +4.9 ps         --
   ==============================  ==============  ==============

Every figure up to global route equals that of trial T16f (runs T14 to
T16f), which ran the same flow at the same thread count; T16f's own
detailed route was lost when its machine was shut down.

ECO stage
=========

Round 1 read the extraction of the routed database (+7.2 ps of setup at
SS, 0 failing endpoints, +4.9 ps of hold at FF, +4.9 ps in shift, SLVT
share 19.3%). Its slew repair inserted one buffer, its setup pass found no
violation, and its hold repairs inserted 29 buffers in ``func`` mode and
724 in shift mode, to the hold margin of 12 ps on the repair's estimates.
With the extraction read again for every net whose pins stayed, hold read
-8.5 ps at FF and -0.7 ps in shift: the 727 nets that the buffers rewired
were then estimated at placement. The 1,480 touched nets were routed again
with no violation and every other wire kept; on the new extraction setup
stayed at +7.2 ps, hold at FF read +4.7 ps and shift hold +11.7 ps. Hold
at FF below two thirds of the margin starts round 2.

Round 2 read round 1's extraction. Its slew repair and its setup pass (flavor
swaps only) changed nothing, and its hold repairs inserted 16 buffers,
after which hold read -5.0 ps at FF with the 16 rewired nets estimated and
+12.0 ps in shift. Its route of the 32 touched nets ended with no
violation, and on its extraction setup reads +7.2 ps at SS with no failing
endpoint, hold +11.9 ps at FF, +33.5 ps at SS and +12.0 ps in shift, with
no slew or capacitance violation, no antenna violation and an SLVT share of
19.2% (178,036 cells, 25,170.4 um2). The stage took 119.2 minutes
(``reports/eco_summary.txt``; excerpt in ``runs/t17/eco_summary.txt``).

The worst hold endpoint at FF on round 1's extraction was found with
OpenSTA on ``eco_round1.odb`` and ``eco_round1.spef`` (one corner loaded,
``func`` constraints): ``u_output_packer.a_point1[91]$_DFF_P_/D`` at +4.7
ps, the next one at +9.1 ps (``u_record_reader.in_beat[31]``, from an
input). It is a flop-to-flop path with no cell between: the launch flop of
``u_join_unit.u_output_x`` is clocked at 222.3 ps behind the datapath clock
gate, and the capture flop at 259.4 ps, behind a leaf buffer
(``clkbuf_leaf_174_clk_regs``) that reads 41.1 ps where the other leaves
on both paths read 18 to 26 ps. Round 1's hold repair ended at +12.0 ps on
its own estimates without a buffer on this path, and the cause of that is
not found: the repair's view of this endpoint was not printed. Round 2
brought hold at FF to +11.9 ps, so the margin holds after two rounds.

What was not run
================

- The make was stopped at 23:02 UTC in the final stage, after the ECO
  stage had saved its database, because the session had reached its time
  limit. The final stage, the GDS, the hand-off views, the sign-off and the
  own checks of T17 did not run. No figure of the sign-off is given for
  T17, and it is not a release.
- Synthesis to the end of the ECO stage took 5 hours 54 minutes, against
  about 4 hours 20 minutes in run T13; the detailed route (71.7 minutes)
  and the ECO stage (119.2 minutes, two rounds) took the most.
