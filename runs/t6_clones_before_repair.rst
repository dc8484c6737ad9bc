.. ----------------------------------------------------------------------
.. t6_clones_before_repair.rst: clone stage ahead of placement repair
.. ----------------------------------------------------------------------

==================================
T6: Clones Ahead of Repair
==================================

Run T6 is the CI flow of commit 75ed938 on a clean checkout with an empty
``HOME`` and no ``FLOW_HOME`` or ``PDK_ROOT`` in the environment. It took the
RTL of run T4 through synthesis, floorplan, power grid, scan flop swap,
global placement, the clone stage, placement repair and detailed placement,
and scan stitching. The clone stage now runs on the globally placed design,
so that the placement stage's repair buffers the copies' nets. In run S1 it
ran after repair, removed the repair buffers below the cloned registers and
left -191.6 ps.

.. table:: T4, S1 and T6

   =======================  ===========  ===========  ===========
   Figure                   T4           S1           T6
   =======================  ===========  ===========  ===========
   clone stage              none         after repair ahead of repair
   cloned registers         --           618          625
   clones                   --           1,532        1,541
   largest vertex fan-out   295          16           16
   worst setup slack        -33.4 ps     -191.6 ps    -35.2 ps
   total negative slack     -0.24 ns     -146.7 ns    -0.44 ns
   placed cells             153,862      --           154,667
   placed utilization       56.8%        --           57.8%
   SLVT share (stitched)    --           9.9%         6.6%
   =======================  ===========  ===========  ===========

The clone stage reports its own figures before and after, on the globally
placed design before any timing repair.

.. code-block:: text

   clone: 622 of 12206 vertex-pipeline registers drive more than 15 sinks before stitching
   clone round 1: 1539 clones added
   clone round 2: 2 clones added
   clone: 1541 clones for 625 registers, at most 15 sinks a copy
   [INFO RSZ-0094] Found 1013 endpoints with setup violations.
   final | ... | -36.370 | -1034.9 | -533.0 | 87 | u_segment_unit.u_scale_y.product_high$_DFF_P__clone3/D

The generated table of clones, with each register's sinks and slack before
and after, is ``runs/t6/clones.csv``. The worst endpoints after detailed
placement are the segment unit's scale multiplier (its ``product_high``
register and three clones, -29.6 to -35.2 ps) and the arc set-up's
multiplier (-30.4 ps).

The stitch stage made 16 chains, 14 of 1,490 flops, one of 1,484 and chain
15 of the 124 ``cfg_clk`` flops. The unit map (``runs/t6/layout.png``) keeps
the arrangement of T4.

The netlist checks of the CI flow stopped at the negative case of the
target check. On this netlist the moved data pins were written after the
net's properties, where the DEF reader stops, so the check passed on the bad
copy. The negative case of the scan-shift simulation then failed to build,
because an escaped net name lost its closing space. Both were fixed in the
two commits that follow 75ed938. With those scripts, the checks were run by
hand on the same build and gave these results.

.. table:: Netlist checks of T6

   ==========================  =====================================================
   Check                       Result
   ==========================  =====================================================
   SLVT share                  6.6% of 154,699 cells, passed
   vertex fan-out              largest 16 of 13,747 registers, passed
   target check negative case  46.0% SLVT and 37 sinks, both caught
   reset check (``synth.v``)   passed; the negative case without a core reset caught
   scan shift (``stitch.v``)   16 of 16 chains passed
   scan shift negative case    the cut chain 5 and the reordered chain 9 caught
   ==========================  =====================================================

The CI script of commit 20aefcc, with both fixes, was then run on a clean
checkout in the same way. It built the same placement and passed every
step in 45 minutes of wall time (``CI PASS``), the netlist checks with their
negative cases and ``signoff run --early`` on the synthesized netlist and on
the placed database (``exceptions``, ``constrained``, ``sdc`` and the tap
rule passed, SIGNOFF PARTIAL).

Not run in T6: clock tree and routing.
