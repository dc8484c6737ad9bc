.. ----------------------------------------------------------------------
.. t8a_regions_trial.rst: unit regions and tree changes on T7's netlist
.. ----------------------------------------------------------------------

========================================
T8a: Unit Regions and Tree Changes Trial
========================================

Trial T8a ran the synthesized netlist of run T7 through the stages of
commits c5cbb89 to fed24cf, at 6 threads, to judge the flow changes of this
round at placement before the new RTL reached them. It was built with the
stage scripts called one by one into a folder of its own, and stopped at
the clock tree stage.

Regions
=======

The first pass gave the segment, join and arc units inclusive regions, the
boxes of the specification's region table. The regions converged, but the
rest of the design did not. The placer keeps every cell outside a group out
of all regions, and the remaining 4,902 um2 of cells had only the
point-buffer column and the side-buffer corner left:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.9300.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

With the join region alone, global placement converged in 4.3 minutes and
the join unit stayed in one piece in its band. The clone stage then failed
to legalize: the detailed placer also keeps cells outside a group out of a
region, and the clone inverters and placement buffers inside the band could
not move far enough (DPL-0036, then DPL-0017 on ``place20498`` once the new
cells were added to the group). The region now ends with global placement,
which keeps the unit map and leaves the later stages unconstrained.

Buffer removal
==============

Setup repair at placement ran without buffer removal, to keep the vertex
register clones at 16 sinks or fewer. The placement stage then ended at
-47.4 ps (run T7: -5.4 ps), on the join unit's quotient stages. The worst
path carried six placement buffers (about 150 ps) that the repair could no
longer take out:

.. code-block:: text

   u_join_unit.u_quotient.stage_state[511]$_DFF_P_/QN   80.0   80.0
   place19937/Y (BUFx6f_ASAP7_75t_SL)                   31.0  111.0
   ...
   place15349/Y (BUFx6f_ASAP7_75t_SL)                   37.1  466.9
   place15346/Y (BUFx12f_ASAP7_75t_SL)                  21.4  488.2
   place15345/Y (BUFx12f_ASAP7_75t_SL)                  18.1  506.4
   ...
   u_join_unit.u_quotient.g_stage[4].stepped[28]$_DFF_P__clone5/D   824.8
   slack (VIOLATED)                                     -47.4

Buffer removal is on again at placement (commit 47f252d). In run T7 every
clone met 16 sinks at stitching with it on, and the clone that reached 17
did so after the tree, where removal now stays off.

Clock tree
==========

Each memory clock pin got its own leaf buffer (``clkbuf_memory_0`` to
``_7``), fed from the net above the nearest register leaf. The tree built
and the repairs ran; the figures below are from the stage log.

.. table:: T8a at the clock tree stage, against T7 (SS setup, hold at the
   repair corners, flow's own placement estimates)

   ==================================  ===========  ===========
   Figure                              T7           T8a
   ==================================  ===========  ===========
   setup WNS before repair (ps)        -214.1       -172.5
   hold WNS before repair (ps)         -62.6        -66.6
   setup WNS after repair (ps)         -54.7        -72.0
   hold buffers                        12,986       9,639
   ==================================  ===========  ===========

The stage then stopped in its insertion-delay report with a Tcl error
(``wrong # args`` in a ``dict for``), after the repairs, so no database was
saved. The same measurement on T8a's tree before repair ran without error.
The cause was not found. The report now records the error and its trace in
the stage summary instead of ending the stage (commit 11bd8b9), and the
insertion and skew of the signed-off database come from
``scripts/measure_clocks.tcl``.

Not run
=======

Global routing and later stages were not run on T8a; run T8 took the new
RTL through them.
