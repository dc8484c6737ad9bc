.. ----------------------------------------------------------------------
.. j1_join_cones.rst: trials J1 to J3, join-unit cones at placement
.. ----------------------------------------------------------------------

=======================================
J1 to J3: Join-Unit Cones at Placement
=======================================

Trials J1 to J3 test a new second stage for the grid rounding and own ABC
runs for the join unit's adders against the setup misses of run T13. Each
ran ``make synth`` and ``make place`` with ``FLOW_THREADS=2`` on its own
build, and was judged at placement against run T14's placement (the same
flow on the commit before these changes).

Cause
=====

Run T14's placement reproduces the paths of run T13. The worst grid path
launches from the merged point register of the five roundings (an
``SDFHx1`` with 12 loads, 140 ps to its output), runs through the stage-2
adder mapped as MAJ and OA21 cells bit by bit, and ends behind the
saturation select, which a buffer with 17 loads carries to the result
flops.

.. code-block:: text

   12  15.8  201.2  139.8  139.8 ^ u_join_unit.u_grid_inner_miter.s1_point[19]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    3   2.7   22.8   33.2  470.0 v u_join_unit.cell_415/Y (MAJx2_ASAP7_75t_SL)
    6   5.4   86.4   40.7  688.0 ^ u_join_unit.cell_433/Y (NAND2x1_ASAP7_75t_L)
   17  21.8   61.1   64.5  752.6 ^ place10607/Y (BUFx5_ASAP7_75t_L)
                             -17.6   slack (VIOLATED)

The adders' misses follow the same pattern. The worst stage-2 paths of
``u_den`` and ``u_side_a`` pass a select buffered to 14 and 30 loads, and
that of ``u_side_a`` then a MAJ chain into an exponent bit. Stage 1 of
``u_dot_cross`` was mapped with the unit, and its worst path holds a chain
of MAJ cells.

Changes
=======

- J1: the grid rounding's second stage as described in the specification
  (section 6.3 and the flow's synthesis notes), its result registers as 20
  cones, and a keep on ``s1_point``. The RTL of J1 was an earlier revision
  of the committed one, equal in function.
- J2: J1 with both stages of all five join-unit adders as cones. Synthesis
  stopped on the SLVT cap (25.3% of 167,304 cells).
- J3: J1 with stage 1 of ``u_dot_cross`` and stage 2 of ``u_den`` and
  ``u_dot_cross`` as cones, on the committed RTL.

Results
=======

The figures come from each build's ``reports/place_summary.txt`` and from a
count of the flops that miss setup at SS, with ideal clocks and placement
estimates at 1.25 times the platform's wire RC.

.. table:: Placement, T14 against J1 and J3

   ================================  ==========  ==========  ==========
   Figure                            T14         J1          J3
   ================================  ==========  ==========  ==========
   worst setup slack                 -46.7 ps    -4.7 ps     -27.5 ps
   total negative slack              -6,521 ps   -48 ps      -1,353 ps
   grid rounding results             55          0           0
   ``u_den``, both stages            26          0           2
   ``u_dot_cross``, both stages      7           0           11
   divider (``u_quotient``)          265         27          117
   other join-unit flops             91          3           22
   flops outside the join unit       62          0           21
   synthesized cells                 165,513     166,375     166,686
   SLVT share at synthesis           24.2%       24.4%       24.9%
   ================================  ==========  ==========  ==========

In J1 and J3 no net within four cells of a grid result drives more than 11
pins, and in J3 each point register drives 2 to 8. With ideal clocks at synthesis
the worst slack of the ``den`` results rose from 82.4 to 166.8 ps and that
of stage 1 of ``u_dot_cross`` from 81.3 to 171.3 ps (T14 against J3).

At placement J3 is worse than J1, mostly in the divider, whose cones are
the same in both. A single placement of each does not separate the added
cones from placement noise. The misses of ``u_dot_cross`` in J3 pass a
select of its first stage buffered to 30 loads (the operand swap) and are
not answered by the cones.

Not run
=======

- Clock tree, routing and sign-off timing were not run for any trial.
- The fan-out of the adders' swap and normalisation selects is unchanged.

Decision
========

The flow keeps J1's cones (the grid rounding's result groups and the keep
on ``s1_point``) and leaves out J3's adder cones. J3 placed worse than J1,
and its 24.9% SLVT share at synthesis left no room for the divider of
specification section 6.7, which alone takes the share from 24.2% to 24.5%
(run T15a).

