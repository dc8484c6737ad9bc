.. ----------------------------------------------------------------------
.. t10_closure.rst: closure run T10
.. ----------------------------------------------------------------------

=====================
T10: Closure Run
=====================

Run T10 is one ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` on a clean
clone (an empty ``build/``), which rebuilt synthesis to GDS, the ECO stage
and the hand-off views, and then ran the sign-off command and the project's
own checks. Synthesis to global routing ran on commit 10040e2. The ECO
stage script changed while the detailed route ran, and the clone was
brought forward to commit 9282699 before the ECO stage started; nothing
else that a stage reads differs between the two commits. The sign-off ran
on commit 9282699.

Changes of this round
=====================

.. table:: Changes since run T9

   ==============================  =========================================================  =========
   Class (T9 figure)               Change                                                     Commit
   ==============================  =========================================================  =========
   rtl: 3 registers without a      a keep on ``line_valid_q`` and ``issued_points_q`` of the  44a37f9,
   partner, 28 unsettled           arc unit and on each multiplier's ``s2_exponent``; the     a71cc4e
                                   serial divider holds only the divisor's fraction; the
                                   ``[[retimed]]`` entry is dropped
   Setup, CORDIC iteration         the CORDIC's register groups, the join unit's divider      44a37f9,
   (-32.8 ps, 22-cell adder)       stages and the first stage of ``u_den`` are mapped by      10040e2
                                   ABC in runs of their own
   Setup, detour buffers           buffer removal in the ECO stage's setup repair             9282699
   ==============================  =========================================================  =========

The first attempt of this run (commit 44a37f9) mapped each CORDIC
iteration in its own ABC run and stopped in synthesis: the flops of CORDIC
stage 9 carry the name of stage 10's source wire, so the pattern for stage
9 matched no register, and the script stops on such a pattern. Commit
10040e2 groups the cones by the names that exist.

Register proof
==============

Synthesis merges equal flip-flops. In runs T8 and T9 it merged the arc
unit's ``line_valid_q[0]`` with ``ev_arc_points[0]``, which takes the same
next state at one lane, and bit 16 of every multiplier's ``s2_exponent``
with bit 0 (both hold bit 0 of the product exponent), and it tied the arc
set-up divider's ``divisor_q[23]``, which loads the constant hidden bit, to
a constant. The sign-off's register proof then found no partner for them.
A keep on a register's cell stops the merge in Yosys, but not the removal
of a register that loads a constant (a small case on this machine: two
equal 1-bit registers both with the keep stayed apart, a kept register
with a constant input was removed). So the serial divider now registers
the divisor's 23 fraction bits and appends the hidden bit after the
register; its function is unchanged.

``signoff run --only rtl`` on the stitched netlist of this run, with a
copy of the configuration whose database is ``stitch.odb`` (not committed),
passed in 295 s (``runs/t10/rtl_stitched.txt``):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 295 s

Synthesis
=========

ABC's area recovery lets every path of a run grow to the run's deepest
path. In run T9 the arc unit's deepest was 888 ps and the join unit's 880 ps
in ABC's own estimate, and the CORDIC iterations' prefix adders came out
as chains of 22 cells. In T10 these groups are mapped ahead of their unit
(``runs/t10/abc_runs.txt``, ABC's figures without wires):

.. table:: ABC runs of T10 (deepest path in ABC's estimate)

   ==========================================  ========  ========
   Run                                         T9 (ps)   T10 (ps)
   ==========================================  ========  ========
   CORDIC stage 2 (iterations 0 to 2)          in unit   475.8
   CORDIC iterations 3 to 22                   in unit   577.1
   CORDIC last iteration and quadrant swap     in unit   383.0
   join unit divider remainders                in unit   799.5
   join unit ``u_den`` first stage             in unit   715.1
   arc unit, the rest                          888.1     685.4
   join unit, the rest                         879.7     835.6
   ==========================================  ========  ========

Synthesis gave 165,513 standard cells (T9: 161,482) and 28,455.7 um2 with the
memories (T9: 28,068.6), 55.4% at the floorplan against the check's 54 +/-
2%. SLVT rose to 24.2% of the synthesized cells (T9: 16.6%), under the cap
of 25%.

No CORDIC endpoint fails after placement. The divider stages, four radix-2
steps each, are at 800 ps before any wire, so they and the join unit's
remainder now hold the worst paths.

Stages
======

The figures below are the flow's own: SS for setup and the repair corners
for hold, placement estimates up to the tree, global-route parasitics at
global route, extracted parasitics after routing.

.. table:: T10 by stage, against T9

   ==========================  =========  =========
   Figure                      T9         T10
   ==========================  =========  =========
   synthesized cells           161,482    165,513
   utilization, floorplan      54.7%      55.4%
   clones                      1,634      1,645
   largest clone fan-out,      15         15
   placement
   setup WNS, placement        -18.0      -25.1
   violating endpoints,        --         181
   placement
   setup WNS, clock tree       -29.3      -35.0
   setup WNS, global route     -47.5      -56.5
   setup TNS, global route     -12.7 ns   -10.9 ns
   hold WNS FF, global route   11.7       11.5
   overflow                    0          0
   router violations           0          0
   detailed route (min)        37.5       37.7
   setup WNS, routed           -39.8      -45.0
   hold WNS FF, routed         -12.3      4.3
   ==========================  =========  =========

At placement the 181 failing endpoints lay in the join unit's divider
(105), its ``normal_sum`` and ``inner_normal_point`` registers (27 each),
and a few in the segment unit; none in the CORDIC lane. The worst path
after global routing runs through one stage of the divider:

.. code-block:: text

   Startpoint: u_join_unit.u_quotient.stage_state[648]$_DFF_P_
   Endpoint: u_join_unit.u_quotient.stage_state[539]$_DFF_P_
       2   16.0   76.3   62.9 1093.5 v u_join_unit.cell_27811/Y (AO221x2_ASAP7_75t_SL)
       2   18.0   25.2   57.3 1150.8 v place10979/Y (BUFx24_ASAP7_75t_SL)
       1    2.8   11.3   36.8 1187.6 v rebuffer16176/Y (BUFx12f_ASAP7_75t_SL)
       9   10.3   14.2   19.3 1206.9 v rebuffer15918/Y (BUFx12f_ASAP7_75t_SL)
                             -56.5   slack (VIOLATED)

The digit ``cell_27811`` stands at x = 173.7 um. The placement repair put
its buffer ``place10979`` at x = 107.7 um, beside a far group of sinks, and
the sinks beside the driver (x = 177 um) hang behind that buffer, so the
digit runs 66 um west and back: about 120 ps of the path. Sizing and
flavor swaps cannot mend that. On the global-route database with
placement estimates, ``repair_timing -sequence unbuffer,vt_swap,sizeup``
removed one buffer and took the worst slack from -37.3 to -25.8 ps, where
``vt_swap,sizeup`` left it at -37.3 ps. Commit 9282699 adds buffer
removal to the ECO stage's setup repair; the global route stage was
already done and was not changed in this run.

ECO stage
=========

On the extracted routed design the slack read -45.0 ps at SS (352
endpoints, -4.13 ns), and hold +4.3 ps at FF. The repair placed 15 slew
buffers, removed one buffer, resized 367 cells for setup (366 flavor swaps)
and placed 847 hold buffers for the 12 ps margin:

.. code-block:: text

       0* | 0 | 0 | ... |  -45.040 |    -2071.5 |    -4130.9 |    352 | u_join_unit.u_quotient.stage_state\[539\]$_DFF_P_/D
      20* | 1 | 1 | ... |  -28.805 |    -1447.9 |    -3028.7 |    352 | u_join_unit.u_quotient.stage_state\[539\]$_DFF_P_/D
    final | 1 | 367 | ... |  -25.976 |     -357.8 |    -1104.6 |    111 | u_join_unit.u_quotient.stage_state\[539\]$_DFF_P_/D
   eco: 862 cells added, 1 removed, 367 resized or moved (366 flavor swaps in place), 1727 nets with new guides

The stage then took the wires off 175,668 nets and routed them again; the
detailed route ended after 25 minutes with no violation. The stage took
48.4 minutes. The final stage read -56.8 ps on the extracted design, with
hold at +1.0 ps at FF and shift hold at +2.4 ps: the ECO made the worst
slack worse, from -45.0 to -56.8 ps.

The buffer removal did what it was for. The divider endpoint that held the
worst slack before the repair, ``stage_state[539]``, went from -45.0 to
-35.9 ps (OpenSTA on the routed database with the ECO's extraction, and on
the final database with the final extraction, at SS). The new worst path
ends at ``inner_normal_point[3]``, which was at -41.1 ps before the repair:

.. code-block:: text

   routed, before the repair
    14   13.2  130.7  126.0  542.9 v u_join_unit.u_grid_inner_miter.s1_point[7]$_DFF_P__clone1/QN (SDFHx1_ASAP7_75t_L)
    62   46.2   32.2   37.9 1091.3 v place10623/Y (BUFx10_ASAP7_75t_SL)
     1    0.7   21.3  116.5 1207.8 v u_join_unit.cell_1257/Y (AND5x1_ASAP7_75t_SL)
                             -41.1   slack (VIOLATED)
   final, after the repair
    62   47.5   32.1   37.4 1092.7 v place10623/Y (BUFx10_ASAP7_75t_SL)
     1    0.8   24.7  133.7 1226.4 v u_join_unit.cell_1257/Y (AND5x2_ASAP7_75t_SL)
                             -56.8   slack (VIOLATED)

The buffer ``place10623`` drives 62 pins, and ``cell_1257`` lies 33 um
south of it; most of the 117 ps counted at that cell is the wire's delay
(the cell itself drives 0.7 fF). The
repair sized ``cell_1257`` up on its estimate, which adds input
capacitance at the far end of that net, and after the new route the wire
delay to it rose by another 17 ps. The placement repair left
this net with 62 sinks on one buffer, since no fan-out limit binds it. The next fix is a
fan-out bound in the placement repair (or a split of that select in the
RTL), and the ECO's sizing should be judged on the extracted wire to the
pin rather than on the estimate.


Sign-off
========

``make signoff`` ran the command with ``SIGNOFF_JOBS=8`` from 08:13 UTC for
83 minutes (``runs/t10/signoff.txt``). Its verdict is SIGNOFF
FAIL:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 737 s
           fail pending/*: nothing fails under the pending row expander:rtl: remove the row
   FAIL  electrical   7 of 13 items passed, 2133 s
           fail slew/func/SS: 9 pins over; worst u_output_packer.cell_9543/B 0.3314 ns (at most 0.32)
   OPEN  slack        31 of 36 items passed, 2139 s
           fail setup/func/SS: -0.056835 ns (at least 0), ...s1_point[7]$_DFF_P__clone1/QN to u_join_unit.inner_normal_point[3]$_DFF_P_/D; 322 of 47402 endpoints miss, by 3.878 ns in all
           fail hold/func/FF: -0.005095 ns (at least 0), scan_in[1] to u_core_reset.rst_n_sync$_DFF_P_/SI; 1 of 47410 endpoints miss
   SIGNOFF FAIL expander (not signed off): 25 passed; failed: rtl, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

- rtl: the proof itself passed (6 items). The seventh item failed because
  the pending row of runs T8 and T9 was still listed. After the row was
  taken out (commit 9fd5d63), ``signoff run signoff/expander.toml --only
  rtl`` on the same final database, with its own output folder, passed:
  ``PASS  rtl  6 of 6 items passed, 251 s`` (``runs/t10/rtl_final.txt``).
  The rtl check passes from this run on.
- electrical: 9 pins at SS (8 at TT, 10 at FF) in the output packer are up
  to 11 ps over the slew limit of 320 ps. The ECO stage repaired slew on
  the extraction of the routed design and then routed every signal net
  again; the new wires were not repaired. Run T9 passed this check with the
  same stage. It is listed in ``signoff/pending``.
- slack: setup -56.8 ps at SS (T9: -32.8 ps), see the ECO stage above; at TT
  +112.2 ps and at FF +173.6 ps. Hold misses by 5.1 ps at FF and 0.3 ps at
  TT on one scan input, ``scan_in[1]`` to the reset synchronizer's flop,
  in both modes; the ECO's hold repair left it at +4.3 ps before the new
  route (12 ps margin asked). Run T9 met hold.

The failing setup endpoints lie in the join unit's divider (181:
``stage_state`` 129, digits 52), ``u_den``'s first stage (31),
``inner_normal_point`` (31), the output packer's ``m_axis_tdata`` (19, from
``m_axis_tready``), ``u_dot_cross`` (18), ``den`` (16) and others; none in
the CORDIC lane (OpenSTA on the final database and extraction at SS, which
gave the sign-off's worst slack).

Setup has now been missed by four closure rounds (T7 -81.0, T8 -82.4, T9
-32.8, T10 -56.8 ps). It stays listed with its best figure, from run T9.
Release 1.0 stays the database of run T9; run T10 is not released.

The passing checks include IR drop (1.90% on VDD, 1.61% on VSS), power
(127.7 mW at TT on the workload, memories estimated), clocks (clock-pin
slew 39.0 ps at TT against 60; port-register skew 26.6 ps at SS against
41.65), DRC and LVS, routing (873,710 um of wire, 0 opens and shorts),
equiv, gatesim, crossings, bench (16 of 16), coverage (100%) and mutants
(28 of 30 and 18 of 20, the survivors 19, 23, 105 and 106 of run T9).

Own checks
==========

The own checks of ``make signoff`` ran on the final database of T10, each
followed by its negative case. Every check passed, and every negative case
was caught:

.. code-block:: text

   12 passed, 0 failed, 0 skipped                        (check-floorplan, stage final)
   PASS utilization: 55.4% of a 279.72 x 185.76 um core at the floorplan (target 54 +/- 2)
   PASS slvt share: 19.3% of 176926 cells (LVT 142866, SLVT 34060), limit 25%
   PASS vertex fan-out: 0 of 14153 vertex-pipeline registers drive more than 16 sinks; largest 16 (u_vertex_issue.vx_valid$_SDFF_PP0__clone9)
   RESET XCHECK PASS
   chain 14:  1547 flops, scan_out     ok (0 of 1590 bits wrong), flop states     ok (0 wrong in 32 reads)
   16 passed, 0 failed
   SCAN SHIFT PASS

The scan-shift negative case printed ``cut chain 5 caught, reordered chain
9 caught, 0 other chains failing``. ``make signoff`` then ended with an
error at 09:51 UTC, 4 hours and 46 minutes after it started, because the
sign-off's verdict was SIGNOFF FAIL; every own check passed.


CI and what was not run
=======================

A clean clone of commit 581e991 (build inputs those of 9282699) passed
``.ci/run`` with an empty HOME in 1,135 s (``CI PASS``), beside the
sign-off, and a clean clone of b8d6b0d, whose later commits change only
records and the pending list, passed it in 1,272 s. ``make power-corners`` was not run on T10. The ECO was not run
again without buffer removal, and the fan-out bound in the placement
repair was not tried: a second run from placement would not have ended
within this session.

