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
routing, and the first run of the reworked ECO stage on the expander. It
is the release run of version 1.1 (commit a6ca6df), and its verdict is
SIGNOFF PASS.

The make ran in two parts. The first (17:05 to 23:02 UTC) built synthesis
to the end of the ECO stage and was stopped in the final stage at the end
of a working session; make deleted the final stage's partial database. The
build folder was kept with its dates, and the next session ran the same
``make signoff`` in the same clone from 23:46 UTC: it started at the final
stage, the first whose database was missing, and ran the final stage, the
GDS, the views, the sign-off and the own checks. No input of any stage
changed between the parts.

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

Final stage, GDS and views
==========================

The final stage read the ECO stage's database and gave its figures
unchanged (``reports/final_summary.txt``): setup +7.2 ps at SS, hold +33.5
ps at SS, +11.9 ps at FF and +12.0 ps in shift, 178,036 cells, 25,170.4
um2 of cells, 62.3% utilization, in 13.4 minutes. The GDS and the views
(Liberty at SS, TT and FF, each corner in a session of its own; one SDC a
mode) followed, and the sign-off started at 00:15 UTC, 29 minutes after
the second part began.

Sign-off
========

The sign-off command ran every check with ``SIGNOFF_JOBS=8`` and
``--record`` (``runs/t17/signoff.txt``; ``runs/signoff.csv``). Beside it
ran ``make power-corners`` (SS and FF, each with its own output folder)
and ``scripts/measure_clocks.tcl`` at SS, TT and FF, one corner a session.
The sign-off took 10,142 s (2 hours 49 minutes), against 5,368 s in run
T13. The timing audits of ``func`` and ``shift`` at SS ran one after the
other on one core each (about 26 minutes each), ending at 8,327 s, and
the IR drop and routing checks ended at 9,102 s and 10,142 s. Where the
rest of the time went was not measured.

Its verdict line::

    SIGNOFF PASS expander: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures::

    bench_path_cycles_per_kvertex=1999 bench_short_path_cycles_per_kvertex=4843
    bench_arc_lane_cycles_per_kpoint=1000 bench_vertex_latency_min=48
    bench_vertex_latency_max=48 synth_cells=1.6801e+05 die_area_um2=53990
    core_area_um2=51961 cell_area_um2=25170 wire_length_um=8.8012e+05
    power_mw=129.95 period_ns=0.833 setup_slack_ns=0.007165
    hold_slack_ns=0.007888 timed_endpoints=96022 exceptions=14
    excepted_endpoints=2832 max_delays_ns=5.833 vertex_latency_spread=0

.. table:: T17 timing at sign-off (``runs/t17/worst_paths.txt``)

   =====  ======  ===========  ==========================================================
   Mode   Corner  Slack (ps)   Worst endpoint
   =====  ======  ===========  ==========================================================
   func   SS      setup +7.2   ``u_output_packer.output_entry[5][89]``
   func   TT      setup +149.3 ``u_output_packer.m_axis_tdata[35]``
   func   FF      setup +199.5 ``u_output_packer.m_axis_tdata[35]``
   func   SS      hold +31.2   ``u_arc_unit`` lane 0, stage 10, ``y_q[6]`` (scan input)
   func   TT      hold +16.5   ``u_record_reader.in_beat[89]``, from ``s_axis_tdata[89]``
   func   FF      hold +7.9    ``u_record_reader.in_beat[89]``, from ``s_axis_tdata[89]``
   shift  SS      hold +31.2   as in ``func``
   shift  TT      hold +16.5   as in ``func``
   shift  FF      hold +7.9    as in ``func``
   =====  ======  ===========  ==========================================================

The sign-off's setup figure at SS equals the ECO stage's own (+7.2 ps).
Its worst path launches from ``u_output_packer.p3_single`` and reaches
an output word register through six placement and fan-out buffers (two of
them with 24 loads) and an AO21 with 15 loads. Of the endpoints within 20 ps of failing at SS, 73 lie
in the join unit, 37 in the reader, 14 in the output packer and 12 in the
segment unit. The sign-off's hold at FF (+7.9 ps) is 4.0 ps below the ECO
stage's own figure (+11.9 ps): its worst endpoint is an input-stream port
path, which the sign-off times against the port budget from the clock's
mean arrival; the ECO stage's worst was a flop-to-flop path.

Other figures: power 130.0 mW at TT on the workload (121.1 mW at SS and
155.0 mW at FF by ``make power-corners``, ``runs/t17/power_corners.txt``),
IR drop 1.90% on VDD and 1.61% on VSS, clock insertion of ``clk`` 364.0
ps mean at SS (323.7 to 378.0) with a port-register spread of 20.1 ps
(``runs/t17/clocks.txt``), 168,012 synthesized cells as the sign-off
counts them, and 1,650 clones of 620 registers (``runs/t17/clones.csv``).
The mutants were 28 of 30 caught in the whole design and 18 of 20 in
control logic, with T13's four survivors. The unit map is
``runs/t17/layout.png`` (``scripts/layout_picture.py`` on the final DEF).

Own checks
==========

The own checks ran after the sign-off on the final database
(``runs/t17/own_checks.txt``), and each passed with its negative case
caught:

- floorplan and scan targets: 12 of 12 (utilization 56.0%, 23,557 scan
  flops in 16 chains); the copy with ``s_axis_tdata[0]`` moved east fails
  on its pins;
- SLVT share 19.2% of 178,036 cells and vertex-register fan-out at most 16
  (0 of 14,369 registers over); the negative copy fails both;
- the four-state reset check of the final netlist: every control output
  known after reset; without the core reset it fails on four outputs;
- the scan-shift simulation of the final netlist: all 16 chains shift
  (1,563 flops in chains 0 to 13, 1,551 in chain 14, 124 in chain 15);
  a cut chain 5 and a reordered chain 9 are caught, and no other chain
  fails.

The make ended with exit status 0 at 03:28:56 UTC.

Run time
========

.. table:: T17 run time

   ==============================================  ==============
   Part                                            Time
   ==============================================  ==============
   synthesis to the end of the ECO stage           5 h 54 min
   final stage, GDS and views                      29 min
   sign-off                                        2 h 49 min
   own checks                                      24 min
   total make time, both parts                     9 h 40 min
   ==============================================  ==============

A release rebuild therefore takes more than one working session of six
hours. The parts repeat: make starts at the first stage whose database is
missing, and each stage repeats exactly at the same thread count.

Weaknesses
==========

- In the ECO stage's round 1 the hold repair missed one flop-to-flop path
  (``u_output_packer.a_point1[91]``, +4.7 ps at FF) and ended at +12.0 ps on
  its own estimates; round 2 mended it. Why round 1 missed it is not found.
- The ECO stage's hold figure does not match the sign-off's on input-port
  paths (+11.9 against +7.9 ps at FF), so its hold margin of 12 ps is not
  a margin on the ports.
- The floorplan utilization (56.0%) sits near the upper edge of the own
  check's 54 +/- 2%, and the SLVT share at synthesis (24.9%) near the 25%
  cap, which the final share (19.2%) meets.
- The divider's one-hot digit still drives 59 loads a step in the RTL, and
  the placement repair buffers it; a digit select with less fan-out at the
  same latency was not built.
- The ECO stage calls internal commands of the installed OpenROAD's
  resizer, so it is tied to that version.
- CI misses its aim of 20 minutes. A clean clone of commit ae91bcd (these
  records on top of a6ca6df) passed ``.ci/run`` with an empty HOME in
  2,502 s, with nothing else running. Its flow step is the long pole:
  synthesis 18.3 minutes (ABC 639 s: 27 cone runs with 46,000 gates in
  all, 23 of them in the join unit, and one run for the rest of the
  design, with 154,000 gates in 33 networks), floorplan, supplies and scan 8.0
  minutes, global placement 10.1 minutes, its checks 1 minute and the
  early sign-off 4 minutes. Run T12's CI took 1,397 s, and run T13's
  synthesis 8 minutes; what made synthesis slower since then (the new
  divider, the grid cones or the cone list) was not measured. A timed
  synthesis of commit e257248, with clock stamps added to a copy of
  ``flow/synth.tcl`` outside the repository, wrote the same netlist byte
  for byte in 1,031 s: reading and generic synthesis 336 s, flop mapping
  21 s, the cone runs 181 s, the ABC run for the rest of the design 464 s,
  and flattening, checks and reports 28 s.
  Run C1 (``runs/c1_ci_time.rst``) later brought CI to 1,640 s with the
  same netlist and databases.
- The tree stage does not repeat T17 exactly. Run again from T17's
  stitched database at 12 threads, in this run's own clone and with later
  scripts, it mirrored 58,056 cells against T17's 58,055, so one hold
  buffer (``hold20856``) has the other orientation. The stage's figures are
  equal (run C1's record, section 3.1).
