.. ----------------------------------------------------------------------
.. t1_trial_netlist.rst: first synthesis and placement of the full RTL
.. ----------------------------------------------------------------------

==================================
T1: First Trial Netlist
==================================

The first synthesis of the whole RTL was run on the tree of commit 702edc9
with the arc unit as it was later committed in dbb3b0b, so it is not
reproducible from a single commit. It was taken through floorplan, power grid,
scan flop swap and global placement with the timing-driven placer.

The synthesis counted 224,754 cells (29,973 flops), against a planned size of
100,000 and a ceiling of 150,000 for the synthesized netlist. The Vt mix was
14.6% LVT, 72.1% RVT and 13.3% SLVT.

.. code-block:: text

   flavor      cells   share
   LVT         32888   14.6%
   RVT        161943   72.1%
   SLVT        29923   13.3%
   cells      224754
   flops       29973

The count came from the binary32 operators. A multiplier maps to about 3,700
cells and an adder to about 2,500 with the speed-oriented adder map, and the
vertex datapath had its own instance for every x and y operation (about
155,000 cells in the segment and join units). The arc set-up held a pipelined
divider and reciprocal square root that it used once per record (about
28,600 cells).

Placement repair at this size ended at -179 ps with 3,310 failing endpoints,
the worst inside the arc set-up's reciprocal square root and the CORDIC lane.

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack -2.7046526e-10
   final |  8 |  5192 |  389 |  32 |  664 |  +0.1% | -179.342 | -128706.2 | ...
   [WARNING RSZ-0062] Unable to repair all setup violations.

Decision: share the vertex operators between paired operations and between
the x and y components where the results have slack, shrink the wide delay
lines to half width, and compute the arc set-up with one shared multiplier
and a serial divider. ``ARC_LANES`` stays at 1, which lands nearer the
50,000-cell size of the requirements than two lanes (a second lane adds about
25,000 cells). The figures after these changes are in run T2.
