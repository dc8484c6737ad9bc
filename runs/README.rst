.. ----------------------------------------------------------------------
.. README.rst: table of implementation runs
.. ----------------------------------------------------------------------

=====================
Implementation Runs
=====================

Each run below was made with ``make`` and the flow in ``flow/``. Slack is the
worst setup slack at the SS corner in ``func`` mode after placement repair,
with ideal clocks, estimated wire parasitics, 5% derates, 25 ps of setup
uncertainty and scan flops in. Cells are the synthesized count with buffers,
and area is the synthesized cell area. A dash means the stage was not reached.

The cell counts of runs S2, T8 and T9 (161,490) are the total of Yosys's
``stat`` in ``reports/synth_stat.txt``, which counts the eight memory
macros. Every other count is that of standard cells alone, as in
``reports/synth_vt.txt`` and the sign-off's ``synth_cells``. For T9 that
count is 161,482. Run T14's synthesis shows the difference: 165,521 in
``synth_stat.txt`` and 165,513 in ``synth_vt.txt``.

.. table:: Runs

   ====  ============  ==============  ========  ========  =========  ========  ===  =======  ==========  ==========================
   Run   Commit        Stage reached   WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Cells    Area (um2)  Record
   ====  ============  ==============  ========  ========  =========  ========  ===  =======  ==========  ==========================
   T1    702edc9 [1]   global place    -179      -128.7    --         --        --   224,754  29,025      :doc:`t1_trial_netlist`
   T2    2ce82ef       detailed place  -132.1    -40.3     --         --        --   155,883  20,208      :doc:`t2_shared_operators`
   T3    dc6de8c       detailed place  -125.4    -64.7     --         --        --   156,332  20,231      :doc:`t3_ci_rehearsal`
   T4    see [2]       detailed place  -33.4     -0.24     --         --        --   155,017  20,188      :doc:`t4_lvt_logic`
   S1    see [3]       scan stitch     -191.6    -146.7    --         --        --   156,332  20,048      :doc:`s1_clones_and_chains`
   T5    8a431f0 [4]   final (routed)  -48.1     -1.8      -3.1 FF    0         0    155,017  22,557      :doc:`t5_first_route`
   T6    75ed938       scan stitch     -35.2     -0.44     --         --        --   155,017  20,188      :doc:`t6_clones_before_repair`
   T7    1f508b3 [5]   final (routed)  -81.0     -16.5     -0.1 FF    0         0    159,279  24,502      :doc:`t7_full_pass`
   S2    cf9a970 [6]   global place    --        --        --         --        --   161,490  21,189      :doc:`s2_register_names`
   T8a   fed24cf [7]   clock tree      -47.4     -17.6     --         --        --   159,279  22,897      :doc:`t8a_regions_trial`
   T8    11bd8b9 [8]   final (routed)  -82.4     -24.3     -6.4 FF    0         0    161,490  24,788      :doc:`t8_closure`
   T9    ae8a00f [9]   final (routed)  -32.8     -3.1      4.9 FF     0         0    161,490  24,850      :doc:`t9_release`
   T10   9282699 [10]  final (routed)  -56.8     -3.9      -5.1 FF    0         0    165,513  24,980      :doc:`t10_closure`
   T11   4b8bd6b [11]  final (routed)  -45.4     -2.6      8.8 FF     0         0    165,513  24,994      :doc:`t11_eco`
   T12   0081da0 [12]  final (routed)  -45.4     -2.6      8.8 FF     0         0    165,513  24,994      :doc:`t12_eco_extraction`
   T13   2941d26 [13]  final (routed)  -45.4     -2.6      8.8 FF     0         0    165,513  24,994      :doc:`t13_clean_run`
   T13a  1ced8df [14]  global route    -52.8     -6.3      11.7 FF    0         --   165,513  24,845      :doc:`t13a_trials`
   T13b  11a0810 [14]  global route    -52.1     -19.3     11.5 FF    0         --   165,513  25,008      :doc:`t13a_trials`
   T13c  75ded50 [14]  global route    -49.1     -8.7      11.7 FF    0         --   165,513  24,932      :doc:`t13a_trials`
   T13d  5998389 [14]  clock tree      -37.9     -2.0      7.2 FF     --        --   165,513  24,123      :doc:`t13a_trials`
   T13e  bfe4a6e [14]  global route    -42.7     -5.4      11.5 FF    0         --   165,513  24,963      :doc:`t13a_trials`
   T14   cde16a0 [15]  global route    -67.5     -8.0      11.7 FF    0         --   165,513  24,867      :doc:`t14_closure_trials`
   T14b  see [16]      global route    -42.7     -5.4      11.5 FF    0         --   165,513  24,963      :doc:`t14_closure_trials`
   T14c  see [16]      detailed place  -12.3     -0.13     --         --        --   165,513  23,451      :doc:`t14_closure_trials`
   T15a  445cd51 [15]  global route    -17.1     -0.1      11.7 FF    0         --   167,070  24,958      :doc:`t14_closure_trials`
   T15c  see [16]      detailed place  0.2       0.0       --         --        --   167,070  23,568      :doc:`t14_closure_trials`
   T15f  see [16]      detailed place  -14.7     -0.27     --         --        --   167,070  23,660      :doc:`t14_closure_trials`
   T16   2325e48 [15]  global route    -5.6      -0.0      11.6 FF    0         --   168,012  25,013      :doc:`t14_closure_trials`
   T16f  33dc152 [16]  global route    0.3       0.0       11.6 FF    0         --   168,012  25,114      :doc:`t14_closure_trials`
   T17   a6ca6df [17]  final (routed)  7.2       0.0       7.9 FF     0         0    168,012  25,170      :doc:`t17_release`
   E1    cde3cf8 [18]  ECO route       -38.0     -0.50     -20.0 FF   0         0    168,726  25,227      :doc:`e1_eco_trial`
   T18   03561dd [19]  detailed place  -463.9    -220.8    --         --        --   215,866  28,732      :doc:`t18_repair_trial`
   T18b  06018ad [20]  detailed place  -46.2     -8.7      --         --        --   215,866  28,732      :doc:`t18_repair_trial`
   T18c  9c35e31 [21]  detailed place  -4.7      -0.05     --         --        --   215,866  28,732      :doc:`t18_repair_trial`
   T19   a76be23 [22]  detailed route  -7.3      -0.03     -3.4 FF    0         0    215,979  28,738      :doc:`t19_release`
   T20a  fe5c6f7 [23]  floorplan       --        --        --         --        --   271,234  35,709      :doc:`t20_release`
   T20   d64f006 [24]  clock tree      -46.2     -1.1      -43.4 FF   --        --   271,234  35,709      :doc:`t20_release`
   T20b  see [25]      global place    -152.7    -5.8      --         --        --   271,234  35,709      :doc:`t20_release`
   T20c  see [26]      detailed place  -11.6     -0.56     --         --        --   271,234  35,709      :doc:`t20_release`
   T21   4f4d19e [27]  global route    -40.7     -0.48     -56.9 FF   0         --   271,234  35,709      :doc:`t20_release`
   T22   6d04c5b [28]  global route    -39.2     -10.1     -10.9 FF   0         --   290,284  38,082      :doc:`t22_release`
   T22a  see [29]      detailed place  -23.3     -6.6      --         --        --   290,284  38,082      :doc:`t22_release`
   T23   ed15a74 [30]  floorplan       --        --        --         --        --   340,728  44,525      :doc:`t23_dense_arc_queues`
   T24a  see [31]      clock tree      -39.2     -10.1     -2.9 FF    --        --   290,276  38,082      :doc:`t24_release`
   T24   see [32]      global route    -39.2     -10.1     -4.1 FF    0         --   290,276  38,082      :doc:`t24_release`
   ====  ============  ==============  ========  ========  =========  ========  ===  =======  ==========  ==========================

[1] The tree of commit 702edc9 with the arc unit files that were committed
later in dbb3b0b, so this run cannot be repeated from one commit.

[2] The commit that records run T4, whose tree is the one that T4 ran.

[3] Placement from commit dc6de8c, the clone and stitch stages from commit
7bcfd15. The slack is after the clone stage, which runs no timing repair.

[4] Stages of commit 8a431f0 on the placement of run T4, the detailed route
with the stage script of commit f5aa20a and the filler list of the commit
that records the final figures. Slack is the flow's own, with extracted
parasitics. Area is the placed standard-cell area; cells are synthesized.

[5] The frozen RTL (f0a8ff8) with the flow of commit 1f508b3, from
synthesis to GDS in one ``make`` run; the stage scripts that changed after
it moved a procedure and added the ECO stage, which the final stage does not
read. Slack is the flow's own with extracted parasitics, as for T5.

[6] The sources of the working tree at 16:01 UTC with the synthesis
script of commit cf9a970; the clone stage stopped in detailed placement.
Area is the synthesized cell area.

[7] Run T7's synthesized netlist with the stage scripts of commits c5cbb89
to fed24cf, called one by one. Slack is at placement, without buffer
removal in its repair; area is the placed standard-cell area. The clock
tree stage stopped in its report, after its repairs.

[8] One ``make signoff`` on a clean clone of commit 11bd8b9. The ECO stage
crashed in its detailed route, so the final stage read a copy of the routed
database; slack and hold are the sign-off's, area is the placed cell area.

[9] One ``make signoff`` on a clean clone, brought forward to commit ae8a00f
before the stages that changed; the ECO stage ran twice (see its record).
Slack and hold are the sign-off's, area is the placed cell area. This is
the release run of version 1.0.

[10] One ``make signoff`` on a clean clone of commit 10040e2, brought
forward to commit 9282699 before the ECO stage, the only stage whose script
changed. Slack and hold are the sign-off's, area is the placed cell area.
Its verdict is SIGNOFF FAIL (slack, electrical, and rtl's stale pending
row); it is not a release.

[11] Run T10's routed database (synthesis to detailed route of commit
10040e2, whose stage inputs no later commit changed) with the ECO stage of
commit 4b8bd6b, then the final stage, the views and ``make signoff`` in
T10's clone brought forward to commit 37a1cb7. Slack and hold are the
sign-off's, area is the placed cell area. Its verdict is SIGNOFF FAIL:
slack, and electrical only on its stale pending row (see its record); it
is not a release.

[12] Run T10's routed database with the ECO stage of commit 0081da0, which
extracts in a process of its own, then the final stage and the GDS in
T10's clone brought forward to that commit. Only the layout and timing
checks of the sign-off ran (routing, lvs, drc and electrical pass, slack
open); its netlist and placement equal T11's. Slack and hold are the
sign-off's, area is the placed cell area. It is not a release.

[13] One ``make signoff`` on a clean clone of commit 2941d26, nothing in
the clone changed during the run. Slack and hold are the sign-off's, area
is the placed cell area. Its verdict is SIGNOFF OPEN, with slack alone
open; it is not a release.

[14] Trials of one or two flow settings, each a commit on a local branch
``trial/t13*`` whose parent is 2941d26. The branches are not part of the
repository, and the record gives each change in full. They ran from run T10's or T13's placement or stitched database to
global route (T13d to the tree), with ``FLOW_THREADS`` of 2 or 3. Slack,
TNS and hold are the flow's own at global route (at the tree for T13d),
area is the placed standard-cell area there. None is a release.

[15] ``make`` at ``FLOW_THREADS=12`` from synthesis on a clone of the
commit, to global route; area is the placed standard-cell area at the last
stage. None is a release.

[16] Trials that took the clone database of the run without the letter
(T14 or T15a) and changed the stages after it by one commit outside main:
the fan-out bound of 24 (T14b, T16f), scan flop sizes in every repair
(T14c), or both (T15f, with T15c the sizes alone). T14c, T15c and T15f were
stopped in the tree stage. T16f's flow is that of commit 33dc152 (only a
comment differs). Slack is at the last stage that ended.

[17] One ``make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8`` on a clean clone
of commit 4843afa, brought forward during its ECO stage to commit a6ca6df,
which changes only ``signoff/pending``. The make was stopped in its final
stage at the end of one session and run again in the next on the same
``build/``, from the ECO stage's database on. Slack and hold are the
sign-off's, area is the placed standard-cell area. Its verdict is SIGNOFF
PASS; it is the release run of version 1.1.

[18] The ECO stages of release 1.2 on T17's final database, up to the
ECO's route stage, at four and six threads; cells are the synthesized
patched copy's, area the placed standard-cell area. Slack and hold are the
sign-off's (``--only logic,timing``) on the routed trial before any
repair; both causes of the setup miss were fixed in commit f51dca5, whose
placement estimate reads +7.2 ps, and the route was not run again.

[19] ``make grt FLOW_THREADS=8`` from synthesis on the repaired RTL, in a
build folder of its own; slack and TNS are the place stage's own estimate
after placement repair, area is the synthesized cell area. It was stopped
in the stitch stage.

[20] Commit 06018ad (branch ``t18b``): the tree of 03561dd with the join
band of a9272ff, on T18's netlist. It has neither the routing corridor nor
the record reader's case arm that main took before a9272ff. ``make grt
FLOW_THREADS=8`` from the floorplan; stopped after the place stage.

[21] The place stage of commit 9c35e31 (every failing endpoint repaired)
on T18b's clone database, at 4 threads; only that stage ran.

[22] The release run: ``make`` stage by stage at ``FLOW_THREADS=8`` on a
clean clone, brought forward to a76be23 before the stages whose scripts
changed (the record gives each step). Slack and hold are the routed
database's on its extraction, before the ECO stage's repair. The ECO
stage's first run was ended by the out-of-memory killer in its route, and
the ECO stage and the later stages have not completed.

[23] Synthesis and floorplan of the mended netlist in a scratch clone, in
the die of 320.49 x 216.00 um that sign-off's bound allows: 64.2%
utilization at the floorplan, so the outline was derived again.

[24] The release run of the mended design, ``make signoff`` on a clean
clone. Slack and hold are the tree stage's, before the global-route
stage's repairs; the run was stopped in the global-route stage's setup
repair once trial T20c had shown its join band too full.

[25] T20's netlist with the segment unit held to a band at 55% fill in
global placement, from the floorplan on. Slack is the clone stage's
before cloning. The placer diverged in the band and the trial was
stopped in the placement repair.

[26] T20's netlist with the join band sized at 50% instead of 55%, from
the floorplan on, at seven threads. Commit 4f4d19e takes the change.

[27] The release run again, ``make signoff`` on a clean clone with the
join band at 50%. It repeated T20c's figures through placement and was
ended by the end of the working session after its placement. The next
session went on from its placement database through the tree and the
global route; slack, TNS and hold are the global-route stage's after its
setup repair, before its hold repair, which was stopped.

[28] The release run of the design with paths and arcs side by side,
``make signoff`` on a clean clone of c11fc00, brought to 6d04c5b before
its tree stage was redone. Slack and TNS are the placement's, hold the
global-route stage's first pass, before its hold repair, which had not
finished when the table was written. The tree stage read -7.5 ps with
hold met at SS and FF, and the global-route stage +0.057 ps after its
setup repair.

[29] T22's scan database in a scratch clone with the global placer's
``-max_phi_coef 1.0``, through global placement, the clone stage and the
placement. The placer converged instead of going back to an earlier
snapshot.

[30] Synthesis and floorplan of the queues for an arc after every
two-point path, in the working tree of ed15a74 with other comments in the
package, in the outline derived from that netlist.

[31] ``make signoff`` on a clean clone of 458a227 brought to the flow of
f45d308 (chains ordered by clock gate) before its stitch stage, with a
tree-stage hold margin of 30 ps. Slack and TNS are the placement's, hold
the tree stage's at FF. Stopped early in the global route.

[32] T24a's stitched database, tree stage again with the hold margin of
12 ps (commit f34a4ba), then the global route. Hold is the global route's
first pass, before its repairs, which had not finished when the session
ended. Cells are standard cells alone.

CI Runs
=======

Each run below is ``.ci/run`` on a clean clone with an empty HOME. Its
record says what else ran on the machine.

.. table:: CI runs

   ====  =======  ========  =========  =================================
   Run   Commit   CI time   Flow step  Record
   ====  =======  ========  =========  =================================
   T3    dc6de8c  33 min    --         :doc:`t3_ci_rehearsal`
   --    ae91bcd  2,502 s   2,499 s    :doc:`t17_release` (Weaknesses)
   C1    91b02e5  1,640 s   1,638 s    :doc:`c1_ci_time`
   C1b   299cf1f  1,542 s   1,539 s    :doc:`c1_ci_time` (records only)
   C2    6c777eb  2,193 s   2,192 s    :doc:`e1_eco_trial` (CI FAIL: no bench patch yet)
   C3    3427d81  2,019 s   2,019 s    :doc:`e1_eco_trial`
   C4    7c7e3d3  1,132 s   1,131 s    :doc:`e2_release` (new host, 13 of 15 cores)
   C5    800ea13  2,313 s   1,716 s    :doc:`t18_repair_trial` (beside trial T18 and other runs)
   C6    0d867a3  2,030 s   1,336 s    :doc:`t18_repair_trial` (beside trials T18 and T18b)
   C7    56e4e2d  2,176 s   1,363 s    :doc:`t18_repair_trial` (beside trial T18b)
   C8    a76be23  2,528 s   1,683 s    :doc:`t19_release` (7 cores, beside run T19)
   C9    f3809a5  2,477 s   1,701 s    :doc:`t19_release` (7 cores, beside run T19)
   C10   d64f006  1,942 s   1,668 s    :doc:`t20_release` (7 cores, beside run T20)
   C11   196a766  1,885 s   1,365 s    :doc:`t20_release` (7 cores, beside run T20)
   C12   c40df89  1,890 s   1,338 s    :doc:`t20_release` (7 cores, beside run T21)
   C13   4f10be8  --        1,350 s    :doc:`t22_release` (stopped: the lock check failed, the new limits were not yet committed)
   C14   dc51098  2,089 s   1,384 s    :doc:`t22_release` (7 cores, beside run T22)
   C15   b4009ae  2,194 s   1,442 s    :doc:`t22_release` (7 cores, beside run T22)
   C16   3065d71  5,048 s   4,525 s    :doc:`t24_release` (5 cores, beside run T24)
   ====  =======  ========  =========  =================================
