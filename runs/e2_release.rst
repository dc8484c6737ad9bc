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
   ==================================  ==============  ==============  ===============

[1] Synthesis, floorplan, power grid, scan and global placement of E2 ran
on two cores while run C4 (below) had the other thirteen; later stages
had all fifteen.

The synthesized netlist and the floorplan, power-grid, scan and
global-placement databases of E2 are equal byte for byte (``cmp``) to
those that run C4 built from the same commit.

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
