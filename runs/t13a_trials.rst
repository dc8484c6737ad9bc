.. ----------------------------------------------------------------------
.. t13a_trials.rst: trials T13a to T13e, judged at global
.. route
.. ----------------------------------------------------------------------

===========================================================
T13a to T13e: Clock Flavor, Fan-out and Estimate Trials
===========================================================

Trials T13a to T13e test four changes against the setup miss at SS that
runs T10 to T12 left (-45.4 ps after the ECO stage). Each trial ran the
stage scripts from the placement stage or the clock tree stage up to
global routing, and was judged there. None ran detailed routing: the
routing and ECO stages of run T13 held up to 33 GB of this machine's 47
while the trials ran, and a second detailed route beside them would not
have fit.

Starting point
==============

T13a to T13c started from run T10's databases (``clone.odb`` for the
placement stage, ``stitch.odb`` for the tree). T13d started from run T13's
``stitch.odb`` and T13e from run T13's ``clone.odb``. Run T13 rebuilt T10's clone, stitch and routed databases
byte for byte from a clean clone of commit 2941d26, and its stage
summaries up to global route carry T10's figures, so all four compare with
the same base.

The base figures come from T10's and T13's stage summaries
(``reports/*_summary.txt`` of each build): setup at SS with placement
estimates up to the tree, with global-route parasitics at global route.

Changes
=======

Each trial changes one or two settings of the flow. The changes are given
here in full, so that each trial can be made again from commit 2941d26.

- T13a, clock tree in SLVT: in ``flow/config.tcl``,
  ``set cts_buffer BUFx12_ASAP7_75t_SL`` in place of the LVT buffer. The
  two clock gates stay LVT, since the RTL instantiates them by cell name.
  The cause it answers: the failing setup paths of T10's routed design
  lose 21.3 ps on average to the 5% derate on the part of the 390 ps tree
  that launch and capture do not share (run T12's record), and a swap of
  the routed tree to SLVT took the estimate from -45.0 to -40.6 ps.
- T13b, fan-out bound at placement: in ``flow/place.tcl``,
  ``set_max_fanout 24 [current_design]`` ahead of the stage's
  ``repair_design``. The cause it answers: the worst path of T10 to T12
  ends behind ``place10623``, one buffer that drives 62 pins, with 118 ps
  counted at its far sink.
- T13c: both changes.
- T13d: T13a, and leaf clusters of up to 60 sinks within 45 um (in place
  of 30 sinks within 30 um), to take a level out of the tree.
- T13e: T13c, and the placement and tree stages estimate signal wires at
  1.25 times the platform's wire RC: ``set estimate_wire_scale 1.25`` in
  ``flow/config.tcl``, and a procedure ``scale_signal_wire_rc`` in
  ``flow/common.tcl`` that reads the platform's signal RC from its
  ``setRC.tcl`` and sets it scaled, called after ``set_wire_rc -clock`` in
  ``flow/place.tcl`` and ``flow/cts.tcl``. The cause it answers is the
  estimate gap below: the repairs ahead of global route judge setup on
  estimates that read the failing endpoints 28.5 ps too well.

Figures
=======

.. table:: Trials against the base, setup at SS (ps; TNS in ns)

   =================================  ========  ========  ========  ========  ========  ========
   Figure                             Base      T13a      T13b      T13c      T13d      T13e
   =================================  ========  ========  ========  ========  ========  ========
   placement WNS                      -25.1     (base)    -22.3     -22.3     (base)    -56.9 *
   placement TNS                      -1.64     (base)    -0.44     -0.44     (base)    -23.80 *
   nets over the fan-out bound        --        --        713       713       --        713
   tree WNS                           -35.0     -30.6     -34.1     -29.9     -37.9     -49.0 *
   tree TNS                           -1.1      -0.6      -2.1      -1.0      -2.0      -18.5 *
   ``clk`` insertion at SS, mean      419.0     373.1     419.0     373.1     370.1     391.8 *
   ``clk`` insertion at SS, range     398.6 to  353.1 to  398.6 to  353.1 to  353.3 to  371.9 to
                                      437.4     388.5     437.4     388.5     402.4     409.4 *
   clock tree buffers                 988       988       988       988       507       988
   hold WNS at FF, tree               9.8       10.6      9.8       10.6      7.2       10.6
   global route WNS before repair     -64.2     -60.6     -72.4     -74.7     --        -56.1
   global route WNS                   -56.5     -52.8     -52.1     -49.1     --        -42.7
   global route TNS                   -10.9     -6.3      -19.3     -8.7      --        -5.4
   global route overflow              0         0         0         0         --        0
   hold WNS at FF, global route       11.5      11.7      11.5      11.7      --        11.5
   cells after global route           176,065   175,056   177,241   176,182   --        176,269
   =================================  ========  ========  ========  ========  ========  ========

Insertion is the tree stage's own measurement with placement estimates,
at the clock pins of the registers and memories. The figures marked * are
read on T13e's scaled estimates, so they are not comparable with the
other columns; from global route on every column reads the same
parasitics.

Findings
========

- The SLVT tree (T13a) takes 46 ps off the mean insertion at SS and 8 ps
  off its spread, adds no cell, and improves every later figure: 4 ps of
  WNS at the tree and at global route, and 4.6 ns of TNS at global route.
  Hold at FF improves a little.
- The fan-out bound (T13b) found 713 nets over it, and the repair put
  1,203 buffers on 737 nets (slew repairs included). It helps at
  placement (TNS from -1.64 to -0.44 ns) but not after the tree: the
  buffer trees are built by location, not by slack, and the repairs after
  the tree end with twice the TNS at the tree and 1.8 times the TNS at
  global route. Its WNS at global route is 4.4 ps better.
- Together (T13c) the two give the best WNS at global route, -49.1 ps,
  7.4 ps better than the base, with TNS still better than the base.
- Larger leaf clusters (T13d) took the tree from 988 to 507 buffers but
  not one level out of it: insertion fell by 3 ps against T13a, the
  spread grew from 35 to 49 ps, and the tree stage ended 7.3 ps worse
  than T13a. Its global routing was stopped, since the idea failed at its
  premise.
- On T13a's global-route database, the worst path reads -33.1 ps with
  placement estimates against -52.8 ps with global-route parasitics. Its
  data path is 18.5 ps longer on global-route parasitics, spread over 24
  stages, and its clock adds about 2 ps.

Estimates against global-route parasitics
=========================================

``scripts/probe_estimate_gap.tcl`` read run T13's global-route database
at SS, routed it globally again with the stage's settings, and listed the
worst endpoints with global-route parasitics and then with placement
estimates at 1.0 to 1.4 times the platform's signal wire RC
(``runs/t13/estimate_gap.txt``, compared by
``scripts/compare_slack_lists.py``). On global-route parasitics it read
-57.6 ps and -11.19 ns (the stage's own figure was -56.5 ps; the route was
made again). For the 828 endpoints that fail there:

.. table:: Placement estimate minus global-route slack, 828 failing endpoints

   ==========  ===========  ===========  ========  ========  ===========  ===========
   RC scale    mean (ps)    median (ps)  10% (ps)  90% (ps)  WNS (ps)     TNS (ns)
   ==========  ===========  ===========  ========  ========  ===========  ===========
   1.0         +28.5        +28.3        +22.8     +34.0     -34.9        -0.80
   1.1         +17.7        +18.9        +9.5      +24.3     -51.8        -2.75
   1.2         +6.3         +9.7         -4.0      +15.4     -70.2        -10.23
   1.3         -5.5         -0.2         -20.4     +6.9      -117.3       -24.45
   1.4         -17.8        -11.1        -37.8     -0.7      -165.3       -43.75
   ==========  ===========  ===========  ========  ========  ===========  ===========

The estimates that the placement and tree repairs judge on read every
failing endpoint better than global routing does, by 28.5 ps on average
and by at least 22.8 ps at nine endpoints in ten: those repairs stop about
that much short. At 1.2 to 1.3 times the platform's RC the mean difference
crosses zero; the worst slack overshoots there on a few long nets.

Trial T13e
==========

With the repairs ahead of global route judging on the scaled estimates
(T13e), global routing opened at -56.1 ps, against -74.7 ps for T13c and
-64.2 ps for the base, and its repair ended at -42.7 ps and -5.4 ns: 13.8
ps and 5.5 ns better than the base, and the best global-route figure of
any run. The placement repair inserted 1,319 buffers on 786 nets, and the
cell count after global route stays that of the base (176,269 against
176,065). Its worst path is now a divider stage,
``u_quotient.stage_state[648]`` to ``g_stage[3].stepped[3]`` (a clone),
through 24 cells of the digit select and the next remainder. Hold at FF is
11.5 ps after global route, as in the base.

Open
====

None of the trials reaches detailed routing, so none is in the flow of
main. In runs T10 to T12 the routed and extracted design read 11.5 ps
better than global route (-45.0 against -56.5 ps); on that account T13e
would reach the router near -31 ps, still a miss before the ECO stage. The
next run to GDS should carry T13e's three changes (SLVT clock buffers, the
fan-out bound, the scaled estimates) and a divider digit select with less
depth or fan-out at the same latency.
