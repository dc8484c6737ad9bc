.. ----------------------------------------------------------------------
.. e1_eco_trial.rst: run E1, trial of the release 1.2 ECO stages
.. ----------------------------------------------------------------------

==========================================
E1: Trial of the ECO on Release 1.1
==========================================

Run E1 ran the ECO stages of release 1.2 (specification section 11.4) on
the final database of run T17, the release run of version 1.1, to judge
the scripts before the release run. The patched copy was synthesized with
the synthesis script of release 1.1, and the netlist, place, scan, clock
and route stages ran on T17's ``final.odb`` at four and six threads
(commits cde3cf8 and f51dca5). The repair, port-hold and finish stages did
not run: a clean-clone rebuild of release 1.1 routed on the same host, and
the repair stage's detailed route (up to 43 GB in T17) cannot share 47 GB
with it. The routed trial database was judged by
``signoff run --only logic,timing`` with its own output folder.

Synthesis of the patched copy
=============================

The synthesis of the copy took 621 s. It gives 168,726 cells against
168,012, and its SLVT share is 17.5% against 24.9%, although only the
record reader, the output packer, the register block and the top changed.
Every unit's count moved, the unchanged multipliers too (3,734 cells each
against 3,694), because the new RTL shifts Yosys's automatic names, which
reorders the gates that ABC reads, and ABC's mapping follows that order.
The ECO therefore copies only the cones of the new registers from this
netlist; the rest of the layout keeps release 1.1's gates. The sign-off's
equivalence check proved the ECO's netlist against the patched copy's in
209 s (equiv 6 of 6 at the clock stage, and again on the routed trial).

Stages
======

The stage figures are the scripts' own reports.

.. table:: E1 by stage

   =========  ========================================================================  =========
   Stage      Result                                                                    Run time
   =========  ========================================================================  =========
   netlist    68 registers, 244 cone cells and 108 patch cells (420; 426 with the       0.3 min
              fixed patch); 50 start nets rewired
   place      420 cells legalized with every start cell locked; largest move from the   0.3 min
              target 12.7 um, mean 2.9 um
   scan       68 flops joined ahead of their nearest ``clk`` flop: chain 0 to 1,580     0.3 min
              flops, chain 1 to 1,613, chain 10 to 1,564
   clock      68 flops on 43 leaves of the register tree, none over 31 sinks            0.2 min
   route      167 rewired start nets unwired, 587 nets routed; 2,086 router             66.8 min
              violations after the first pass, 126 after the fourth, 0 after the fifth
   =========  ========================================================================  =========

The stall event's two registers landed at (173.0, 104.6) um, beside
``out_valid`` and the ``m_axis_tready`` buffer, and at (33.5, 186.2) um in
the register block. ``record_open`` landed at (27.5, 126.8) um beside the
reader's input registers. Before the place stage followed each register's
role, the first version put every new cell at the mean of all pins on its
nets: the packer's stall register landed at x 146 um among the packer's
loads of ``m_axis_tready``, and the counters and the read patch drifted to
x 75 um.

Trial sign-off of the routed database
=====================================

``signoff run --only logic,timing`` on the route stage's database, before
any repair:

::

    PASS  size         2 of 2 items passed, 116 s
    PASS  structure    6 of 6 items passed, 133 s
    PASS  crossings    6 of 6 items passed, 302 s
    PASS  frozen       5 of 5 items passed, 648 s
    FAIL  electrical   9 of 13 items passed, 1174 s
            fail slew/func/SS: 70 pins over; worst u_reg_block.eco1_read_stall_23/A 0.5034 ns (at most 0.32)
    FAIL  slack        29 of 36 items passed, 1199 s
            fail setup/func/SS: -0.037962 ns (at least 0), u_core_reset.rst_n_sync$_DFF_P_/QN to
                 u_segment_unit.extension_tag[0]$_SDFF_PP0__clone3/D; 33 of 47967 endpoints miss
            fail hold/func/FF: -0.019974 ns (at least 0), u_arc_unit.g_lane[0].u_lane.g_stage[7].x_q[19]$_DFF_P_/QN
                 to u_reg_block.input_waits[30]$_SDFF_PP0_/SI; 4 of 47975 endpoints miss
    PASS  equiv        6 of 6 items passed, 1257 s
    PASS  rtl          6 of 6 items passed, 1398 s
    PASS  exceptions   3 of 3 items passed, 4201 s
    PASS  constrained  19 of 19 items passed, 4202 s
    PASS  clocks       16 of 16 items passed, 4202 s
    PASS  sdc          21 of 21 items passed, 4203 s

Its frozen figures are 420 cells added, none removed, resized or moved,
and 837 start nets rerouted: the 167 whose pins changed and 670 whose
wires the detailed router moved for the new ones. The full output is in
``runs/e1/trial_signoff.txt``. The new cells are drawn in black over the
unit map in ``runs/e1/layout.png`` and, for the register block's corner
(x 0 to 90 um, y 120 to 190 um), in ``runs/e1/register_corner.png``: the
counters and the read patch fill the gaps of the register block, with the
wait path's cells below it beside the reader.

The hold misses are new chain links, which the repair stage is there to
mend. The other two findings are faults of the scripts, and both were
fixed before any repair ran:

- **Slew.** One ``NAND2x1`` of the read patch drove the select of all 32
  bits of each counter (65 of the 70 pins over). The patch now builds the
  select once a byte, four gates a counter.
- **Reset tree.** The copied cones read the core reset from its root net
  ``rst``, which feeds five buffers of the reset tree. Five new loads
  there, one at the east edge 140 um from the root, slowed the whole tree:
  33 synchronous-reset endpoints missed setup at SS, by up to 38 ps, and two
  of the tree's buffers broke the slew limit. The place stage now hands
  each new load of a buffered start net to the net of that tree whose
  driver is nearest to it (12 loads were handed over).

With both fixes, the placement estimate of the clock stage (``eco/estimate.tcl``:
T17's extraction for every unchanged net, placement estimates for the 426
new and 248 rewired nets) reads +7.2 ps of setup at SS, T17's figure, and
the worst path through the new cells has +109.0 ps. The route stage was
not run again with the fixes.

Function checks of the patched copy
===================================

On the patched copy (``make eco1-design``, commit e161587 with the bench
patch), ``signoff run signoff/expander_eco1.toml`` gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 28 s
    PASS  bench        16 of 16 items passed, 518 s
    PASS  coverage     9 of 9 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 1520 s
            note: survivor 19 (all): .../rtl/clock_gate.sv:12: u_datapath_gate.test_enable inverted ...
            note: survivor 23 (all): .../rtl/newton_factor.sv:33: 'correction[30:23] == 8'd0' stuck at 0 ...
            note: survivor 106 (control): .../rtl/join_unit.sv:121: 'b[30:0] > a[30:0]' inverted ...
            note: survivor 107 (control): .../rtl/fp_div_serial.sv:89: 'phase_q != 4'(ROUND_PHASE)' stuck at 1 ...

The four survivors are release 1.1's (19, 23, 105 and 106 in run T17),
numbered one higher where the draw passes the new expressions; none lies in
the new logic, and ``tests/survivors/`` and the probe run ``clock_gate``
cover them as before. The bench's figures are release 1.1's: 1,999 cycles
per 1,000 vertices, 4,843 for short paths, 1,000 per 1,000 arc points and a
vertex latency of 48. The copy's probe build passed its eight runs, and
its three negative cases fired, the new one with "INPUT_WAITS holds 0,
expected 1" in ``registers``. The bench's deliberate-bug runs (an inverted
wait term, a lost clear, both ``record_open`` faults of finding E2, one
more wait register) are listed in the bench notes of the patch.

Scan shift of the new chains
============================

``scripts/scan_shift.py`` ran on the clock stage's netlist (written from
``clock.odb`` without fillers and taps) with the chain table that the scan
stage wrote. Every chain shifted, the three lengthened ones included:

::

    chain  0:  1580 flops, scan_out     ok (0 of 1687 bits wrong), flop states     ok (0 wrong in 32 reads)
    chain  1:  1613 flops, scan_out     ok (0 of 1654 bits wrong), flop states     ok (0 wrong in 32 reads)
    chain 10:  1564 flops, scan_out     ok (0 of 1703 bits wrong), flop states     ok (0 wrong in 32 reads)
    16 passed, 0 failed
    SCAN SHIFT PASS

Its negative form on the same netlist failed as it must ("negative case:
cut chain 5 caught, reordered chain 9 caught, 0 other chains failing").
The later stages add only buffers, so the table holds for them too, but
the check must run again on the ECO's final netlist (``make eco1-checks``).

The four-state reset check (``scripts/reset_xcheck.py``, Icarus from an
all-X start) passed on the same netlist: ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and ``reg_ack`` had
no unknown value in 240 samples each after both resets (``RESET XCHECK
PASS``). Its negative form was not run on this netlist.

Inputs of the base build
========================

The release run rebuilds release 1.1 with the scripts and RTL of release
1.1. At commit 6c777eb and against commit 609fd98, on which the lock check passed and from which
the clean-clone rebuild of the base was started, ``git diff --stat`` over
every file that the base build or its sign-off reads (``Makefile``,
``design.json``, ``rtl/``, ``constraints/``, ``flow/``, ``tb/``, ``sim/``,
``tests/``, ``signoff/`` and the scripts that the stages and own checks
call) lists only these:

::

     Makefile                     | 163 +++++++++++++++++++++++++++++++++++++++++--
     signoff/expander.shared.toml | 158 +++++++++++++++++++++++++++++++++++++++++
     signoff/expander.toml        | 156 +----------------------------------------
     signoff/expander_eco1.toml   |  41 +++++++++++

The Makefile's two hunks are the recipe of ``make signoff`` (line 309 on)
and the ECO section appended after ``make power-corners`` (line 338 on); no
rule of a base stage, view or own check changed. ``signoff/expander.toml``
moved its modes, macros, ports, crossings and coverage exclusions into
``signoff/expander.shared.toml``, which both releases include, and
``signoff validate`` reads it as before.

CI
==

``.ci/run`` ran on clean clones with an empty HOME while the base rebuild
routed on the same host (its detailed route, then its ECO stage), so the
times are longer than on an idle machine. Run C2 (commit 6c777eb) came
before the bench patch: every step of release 1.1 passed, and the release
1.2 bench and probe runs failed on ``ID`` (0x50450002 read, 0x50450001
expected), as the old bench must. Run C3 (commit 3427d81, with the bench
patch and the copy's probe build in the background) passed in 2,019 s.
Its steps:

::

    passed (eco1_copy, 0 s)          passed (survivors, 94 s)
    passed (model, 21 s)             passed (survivors_negative, 133 s)
    passed (vectors, 6 s)            passed (probes, 225 s)
    passed (operators, 26 s)         passed (probes_negative, 445 s)
    passed (vertex, 37 s)            passed (signoff_function, 1196 s)
    passed (input_side, 11 s)        passed (eco1_function, 479 s)
    passed (packer, 27 s)            passed (eco1_probes, 1707 s)
    passed with 1 listed misses (arc, 101 s)
    passed (arc_setup, 96 s)         passed (flow, 2019 s)

The flow step, which the ECO leaves as it was, is still the longest, and
the copy's bench and probe build run beside it. How far an idle machine
keeps CI within its earlier 1,542 to 1,640 s was not measured.

Not run
=======

- The repair, port-hold and finish stages, the GDS and the views, and the
  sign-off of their result. These run first in the release run.
- The route stage with the fixed netlist and placement.
- The sign-off's gate-level runs (``gatesim``) of the patched copy's
  netlist and of the trial's netlist, and the reset check's negative form
  on the trial's netlist.
