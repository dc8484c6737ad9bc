.. ----------------------------------------------------------------------
.. e2_release.rst: run E2, the release run of release 1.2
.. ----------------------------------------------------------------------

==========================================
E2: Release Run of Release 1.2
==========================================

Run E2 is the release run of release 1.2 (specification section 11): one
``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` in a clean clone with an
empty ``build/``, which rebuilds release 1.1 and signs it off, makes the
ECO on the rebuilt final database and signs that off, and runs the own
checks of both. It takes more than one working session, and the make is
run again on the same ``build/`` after each stop; make then starts at the
first database that is missing.

The host that built runs T17 and E1 was replaced before this run, and
with it every build folder, T17's among them. Run E2 therefore starts from
nothing, and the comparisons with T17 below are with T17's recorded
figures, not with its files.

Start
=====

The clean clone of commit 7c7e3d3 was started at 15:38 UTC on 2026-12-26,
on 15 cores and 47 GB, with nothing else routing. ``signoff`` is version
1.6d. The copy's synthesis (``make build/eco1/synth/synth.v eco1-design``)
ran beside the base's first stages in the same clone, since it reads
nothing that the base builds.

Inputs of the base build
------------------------

At commit 7c7e3d3 and against commit 609fd98, on which the lock check
passed, ``git diff --stat`` over every file that the base build or its
sign-off reads (``Makefile``, ``design.json``, ``rtl/``, ``constraints/``,
``flow/``, ``tb/``, ``sim/``, ``tests/``, ``model/``, ``signoff/`` and
``scripts/``) lists:

::

     Makefile                     | 163 ++++++++++++++++++++++++++++--
     scripts/ci.sh                |  15 +++
     scripts/eco_cones.py         | 234 +++++++++++++++++++++++++++++++++++++++++++
     scripts/eco_design.py        |  36 +++++++
     scripts/layout_picture.py    |  19 +++-
     signoff/expander.shared.toml | 158 +++++++++++++++++++++++++++++
     signoff/expander.toml        | 156 +----------------------------
     signoff/expander_eco1.toml   |  41 ++++++++

``flow/``, ``constraints/``, ``rtl/``, ``design.json``, ``tb/``, ``sim/``,
``tests/`` and ``model/`` are unchanged. The Makefile's hunks are the
recipe of ``make signoff`` and the ECO section appended after ``make
power-corners``; no rule of a base stage, view or own check changed (run
E1's record gives the hunks). The three new scripts are read by the ECO
and by CI only, and ``layout_picture.py`` gained two options that the base
does not use. ``signoff/expander.toml`` moved its modes, macros, ports,
crossings and coverage exclusions into ``signoff/expander.shared.toml``.

Base rebuild
============

Each figure below is the stage's own summary (``reports/*_summary.txt``)
or log; the T17 column is from run T17's record.

.. table:: Base rebuild by stage

   ==================================  ==============  ==============  ===============
   Figure                              T17             E2              E2 stage time
   ==================================  ==============  ==============  ===============
   synthesized cells                   168,012         168,012         7.4 min [1]
   SLVT share at synthesis             24.9%           24.9%           --
   setup WNS, placement                -0.8 ps         -0.8 ps         21.0 min
   setup WNS, clock tree               -0.9 ps         -0.9 ps         17.5 min
   setup WNS, global route             +0.3 ps         +0.3 ps         25.3 min
   overflow                            0               0               --
   router violations                   0               0               43.9 min
   setup WNS, routed, extracted        +7.2 ps         +7.2 ps         --
   hold WNS at FF, routed              +4.9 ps         +4.9 ps         --
   shift hold, routed                  +4.9 ps         +4.9 ps         --
   ECO stage: cells added              753 + 16        753 + 16        80.6 min
   ECO stage: nets routed again        1,480 + 32      1,480 + 32      --
   setup WNS at SS, ECO stage          +7.2 ps         +7.2 ps         --
   hold WNS at FF / SS, ECO stage      +11.9 / +33.5   +11.9 / +33.5   --
   shift hold, ECO stage               +12.0 ps        +12.0 ps        --
   final cells, area                   178,036,        178,036,        11.6 min
                                       25,170.4 um2    25,170.4 um2
   ==================================  ==============  ==============  ===============

[1] Synthesis, floorplan, power grid, scan and global placement of E2 ran
on two cores while run C4 (below) had the other thirteen; later stages
had all fifteen.

The synthesized netlist and the floorplan, power-grid, scan and
global-placement databases of E2 are equal byte for byte (``cmp``) to
those that run C4 built from the same commit.

Every figure that T17's record gives is equal; the run times are this
host's. The ECO stage's summary (``reports/eco_summary.txt``) differs from
T17's excerpt (``runs/t17/eco_summary.txt``) in its run time alone. The
stage summaries of E2 are in ``runs/e2/base_stages.txt``. The final stage
ended at 19:27 UTC, 3 h 49 min after the start.

At 19:27 the make was stopped between the final stage and the GDS
(``kill -TERM`` on its process group; the partial GDS was deleted) and
``make -j 3 build/expander/final.gds views eco1 FLOW_THREADS=12`` took
over on the same ``build/``, so that the base's GDS and views run beside
the ECO's stages; the make of ``make signoff`` then finds both built.

Tree stage against T17 and C1
-----------------------------

Run C1 found that the tree stage's mirroring did not repeat T17's: in
three quiet runs it turned the hold buffer ``hold20856`` to S where T17
had FS, and mirrored 58,056 cells against T17's 58,055. In E2 it mirrored
58,055 cells, and ``hold20856`` is FS at (20088, 82350), as in T17:

::

   E2    [INFO DPL-0020] Mirrored 58055 instances
   E2    - hold20856 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 20088 82350 ) FS ;
   T17   [INFO DPL-0020] Mirrored 58055 instances
   T17   - hold20856 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 20088 82350 ) FS ;
   C1    [INFO DPL-0020] Mirrored 58056 instances
   C1    - hold20856 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 20088 82350 ) S ;

Every figure of the tree stage's summary equals T17's: setup -0.9 ps at
SS, hold +17.5 ps at SS and +8.4 ps at FF, 174,158 cells, 978 clock tree
buffers. T17's database no longer exists, so the two could not be
compared byte for byte.

CI
==

Run C4 is ``.ci/run`` on a clean clone of 7c7e3d3, with only ``PATH`` in
the environment and an empty HOME, on cores 2 to 14 (``taskset``) while
the release run's synthesis and first stages were held on cores 0 and 1.
It passed (``CI PASS``) in 1,132 s:

::

    passed (eco1_copy, 1 s)          passed (survivors, 56 s)
    passed (model, 9 s)              passed (survivors_negative, 81 s)
    passed (vectors, 3 s)            passed (probes, 136 s)
    passed (operators, 13 s)         passed (probes_negative, 273 s)
    passed (vertex, 20 s)            passed (signoff_function, 931 s)
    passed (input_side, 8 s)         passed (eco1_function, 311 s)
    passed (packer, 18 s)            passed (eco1_probes, 1122 s)
    passed with 1 listed misses (arc, 66 s)
    passed (arc_setup, 60 s)         passed (flow, 1131 s)

The flow step is still the longest; the copy's probe build in the
background ends 9 s before it. The host is faster than the one of runs C1
to C3: the synthesis took 7.5 min against C1's 13.7 and global placement
7.4 min against 8.5, so C4's time is not comparable with C1's 1,542 to
1,640 s. On this host the flow step, not the release 1.2 checks, sets
CI's time; no run without the release 1.2 checks was made on it.

Partial sign-off of the rebuilt base
====================================

To learn early whether the rebuilt base signs off, ``signoff run
signoff/expander.toml -j 4 --out build/signoff/e2_base`` (no ``--record``)
started at 19:36 once the base's views existed, beside the ECO's route
stage. At 20:03 it was stopped (``kill -TERM``), before the ECO's repair
stage, whose detailed route took 41 GB in the base and cannot share the
host's 47 GB with a sign-off. Its finished checks all passed: lock 3 of 3,
size 2 of 2, design 14 of 14, structure 6 of 6, lvs 7 of 7, grid 7 of 7,
coverage 9 of 9 and bench 16 of 16 (``runs/e2/base_signoff_partial.txt``).
This is no verdict: the timing, layout, power, IR, DRC, equivalence,
gate-level and mutant checks did not end, and the base's sign-off is the
one that ``make signoff`` runs.

ECO stages
==========

The patched copy's synthesis gave the netlist of run E1 again (168,726
cells). The ECO's stages ran on the rebuilt final database under ``make
-j 3`` at 12 threads. Their figures are the stages' summaries
(``runs/e2/eco_stages.txt``).

.. table:: ECO stages of E2 and of trial E1

   =========  =====================================================  ==============================  =========
   Stage      E2                                                     E1 (first version, on T17)      E2 time
   =========  =====================================================  ==============================  =========
   netlist    68 registers, 426 cells, 426 nets; 50 start nets       420 cells; 50 start nets        0.2 min
              rewired; 32 holding-register inputs patched
   place      426 cells placed with every start cell locked;         420 cells; 12.7 um, 2.9 um      0.3 min
              largest move from the target 12.66 um, mean 2.93
              um; 12 loads handed to the nets of a buffer tree
   scan       68 flops joined; chain 0 to 1,580 flops, chain 1 to   the same lengths                0.3 min
              1,613, chain 10 to 1,564, the others as release 1.1
   clock      68 flops on 43 leaves, none over 31 sinks              the same                        0.1 min
   route      244 rewired start nets, 175 of them with wires taken   167 unwired, 587 routed;        31.0 min
              off; 601 nets routed; 0 router violations after the    2,086 violations after the
              first pass                                             first pass, 0 after the fifth
   =========  =====================================================  ==============================  =========

Each new cell with its master and place is in ``runs/e2/eco_cells.txt``,
and each new flop's chain, the flop it stands ahead of, and its clock leaf
in ``runs/e2/eco_chains_and_leaves.txt``. ``runs/e2/eco_route_layout.png``
draws the new cells in black over the unit map of the route stage's
database, and ``runs/e2/eco_route_register_corner.png`` the register
block's corner (x 0 to 90 um, y 120 to 190 um): the counters and the read
patch fill the register block's gaps, with the wait path's cells below it
beside the record reader, as in E1.

ECO repair stage
================

The repair stage is the ECO stage of release 1.1 (``flow/eco.tcl``) run on
the ECO's routed database. Its figures are from its log
(``build/eco1/logs/repair.log``):

.. table:: ECO repair stage of E2

   ==========================  ==============  ==============  ==============  ==============  ==============
   Figure                      before repair   round 1,        round 1,        round 2,        round 2,
                                               repaired        routed          repaired        routed
   ==========================  ==============  ==============  ==============  ==============  ==============
   setup WNS at SS             +7.2 ps         +7.2 ps         +7.2 ps         +7.2 ps         +7.2 ps
   hold WNS at FF              -19.6 ps        -8.9 ps         -7.9 ps         +10.1 ps        +11.0 ps
   hold WNS at SS              -9.6 ps         +8.8 ps         +11.2 ps        +33.5 ps        +33.5 ps
   shift hold                  +6.8 ps         +9.7 ps         +12.0 ps        +12.0 ps        +12.0 ps
   slew, capacitance misses    0, 0            0, 0            0, 0            --              0, 0
   cells added                 --              63              --              5               --
   nets routed again           --              125             --              10              --
   ==========================  ==============  ==============  ==============  ==============  ==============

The extraction of the routed ECO, before any repair, reads E1's fixes:
setup +7.2 ps at SS, release 1.1's figure, with no slew or capacitance
miss, against E1's -38.0 ps and 70 slew misses before the fixes. Hold
misses at FF and SS are new chain links and the links into the new
registers, as in E1. Round 1's hold repair stopped short of its margin
(RSZ-0064) at -8.9 ps at FF on its estimates; round 1's route of 125 nets
ended with no router violation, and round 2 then added five buffers.
Round 2's route of 10 nets ended with no router violation and no antenna
violation; on its extraction setup reads +7.2 ps at SS, hold +11.0 ps at
FF and +33.5 ps at SS, shift hold +12.0 ps, SLVT share 19.2%. The stage
took 86.2 min and ended at 21:28 (``runs/e2/eco_repair_summary.txt``).
The ECO has added 426 + 63 + 5 = 494 cells so far.

Not run yet
===========

The session stopped as the port-hold stage began. Still to run, on the
same ``build/``: the ECO's port-hold and final stages, its GDS, views and
clock-arrival reports (``make eco1-report``), both sign-offs with
``--record``, and the own checks of both (``make signoff
FLOW_THREADS=12 SIGNOFF_JOBS=8``, which resumes at the port-hold stage).
The frozen figures, the LEF comparison (``scripts/compare_lef.py``), the
clock arrival at the new flops, and the timing, power and IR figures
before and after the ECO come from those runs. If the host is replaced
again, the run starts over: about 3 h 50 min for the base on this host,
2 h for the ECO's stages so far, and the sign-offs.
