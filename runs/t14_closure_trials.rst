.. ----------------------------------------------------------------------
.. t14_closure_trials.rst: runs T14 to T16f, judged at global route
.. ----------------------------------------------------------------------

==========================================
T14 to T16f: Setup Closure at Global Route
==========================================

Runs T14 to T16f take the setup miss of run T13 (-45.4 ps at SS, 273
endpoints, 270 in the join unit) to its causes in the RTL and the flow.
Each ran ``make`` at ``FLOW_THREADS=12``, the thread count of the release
run, in a build of its own, and was judged at global route. A run whose
name carries a letter started from the clone database of the run without
it and changed only the stages after it.

Runs
====

The changes are listed below, each against the run before it in the list.

.. table:: Runs and their changes

   ======  ========  ==============================================================
   Run     Commit    Change
   ======  ========  ==============================================================
   T14     cde16a0   SLVT tree buffers and estimates at 1.25 times the wire RC
                     (trials T13a and T13e), on run T13's RTL
   T14b    T14       fan-out bound of 24 in the placement repair (trial T13b)
   T14c    T14       scan flops sized to x2, x3 and x4 in the placement, tree and
                     global-route repairs
   T15a    445cd51   divider with three SRT steps a stage and on-the-fly
                     conversion (specification section 6.7)
   T15c    T15a      T14c's flop sizes
   T15f    T15a      T14c's flop sizes and T14b's fan-out bound
   T16     2325e48   grid rounding with one carry-out select per result group and
                     its cones (trial J1, specification section 6.3), flops sized
                     in the placement repair alone
   T16f    T16       T14b's fan-out bound; the flow of commit 33dc152
   ======  ========  ==============================================================

Figures
=======

The figures are the stage summaries of each build (``reports/*_summary.txt``)
at SS: placement estimates at 1.25 times the wire RC up to the tree, and
global-route parasitics at global route. Hold is at FF.

.. table:: Setup at SS by stage (ps; TNS in ns)

   ===========================  =======  =======  =======  =======  =======  =======
   Figure                       T14      T14b     T15a     T16      T16f     T13
   ===========================  =======  =======  =======  =======  =======  =======
   synthesized cells            165,513  165,513  167,070  168,012  168,012  165,513
   SLVT share at synthesis      24.2%    24.2%    24.5%    24.9%    24.9%    24.2%
   placement WNS                -46.7    -56.9    -7.4     +0.7     -0.8     -25.1
   placement TNS                -6.52    -23.80   -0.02    0.00     -0.00    -1.64
   tree WNS                     -62.0    -49.0    -7.0     -8.6     -0.9     -35.0
   tree TNS                     -18.4    -18.5    -0.1     -0.0     -0.0     -1.1
   global route, before repair  -74.2    -56.1    -22.7    -13.9    -15.2    -64.2
   global route WNS             -67.5    -42.7    -17.1    -5.6     +0.3     -56.5
   global route TNS             -8.0     -5.4     -0.1     -0.0     0.0      -10.9
   overflow                     0        0        0        0        0        0
   hold WNS at FF, global route 11.7     11.5     11.7     11.6     11.6     11.5
   cells after global route     175,005  176,269  175,298  175,930  177,267  176,065
   ===========================  =======  =======  =======  =======  =======  =======

T13's column is its own run at 12 threads with the flow before T14, where
the estimates were the platform's own, so its figures up to the tree are
not comparable with the others.

- T14b repeats trial T13e at 12 threads and gives its figures to the last
  digit, so the trials at 2 and 3 threads stand. Without the fan-out bound
  (T14) the SLVT tree and the scaled estimates reach global route at -67.5
  ps, worse than T13. With it they reach -42.7 ps.
- The divider (T15a) removes the divider from the failing paths: the tree
  stage ends at -7.0 ps and global route at -17.1 ps, with 0.1 ns of TNS.
  Its worst paths at global route are stage 1 of ``u_dot_cross``, from the
  multipliers' result registers.
- The grid rounding and the flop sizes (T16) take global route to -5.6 ps,
  with two failing endpoints, both in the segment unit's reciprocal square
  root (``u_rsqrt.u_add_factor.s1_carry_in`` to ``factor``).
- The fan-out bound on top (T16f) meets setup at the tree stage within 1
  ps, and at global route with +0.3 ps and no failing endpoint. The worst
  paths left are a divider stage, the side adders' rounding into
  ``side_a`` and ``side_b``, and stage 1 of ``u_dot_cross``, each between
  +0.3 and +0.7 ps.

Flop sizes
==========

Synthesis and the swap to the scan twin leave every flop at ``SDFHx1``.
In T14c, with ``SDFHx2``, ``SDFHx3`` and ``SDFHx4`` free in the repairs,
the placement repair sized 159 flops (81 to x2, 78 to x4) and ended at
-12.3 ps and -0.13 ns, against -46.7 ps and -6.52 ns in T14. The tree
stage of T14c then ran for more than 55 minutes, against 20 in T14,
because each flop that it sizes changes a clock-pin load and retimes its
leaf. T14c, T15c and T15f were stopped in the tree stage, and the flow
sizes flops in the placement repair alone (T16 on). T15c had placed at
+0.2 ps and T15f at -14.7 ps.

Not run
=======

- T14 was stopped after global route, before its detailed route.
- T14c, T15c and T15f did not reach global route.
- T16f's detailed route was lost when its machine was shut down. Run T17
  (a clean clone of commit 4843afa, whose flow is T16f's) repeated every
  stage of T16f to global route with the same figures and went on to
  detailed routing and the ECO stage (run T17's record).
