.. ----------------------------------------------------------------------
.. t2_shared_operators.rst: placement after the operator sharing
.. ----------------------------------------------------------------------

==================================
T2: Shared Operators, Placed
==================================

Run T2 synthesized the RTL of commit 2ce82ef (vertex operators shared, arc
set-up serial) with the flow scripts of commit a3a8594, and took it through
floorplan, power grid, scan flop swap, timing-driven global placement,
repair and detailed placement.

.. table:: T1 against T2

   =====================  ===========  ===========
   Figure                 T1           T2
   =====================  ===========  ===========
   synthesized cells      224,754      155,883
   flops                  29,973       20,895
   cell area (um2)        29,025       20,208
   core (um)              320.8 x 213.8  277.5 x 183.6
   floorplan utilization  52.9%        53.8%
   placed utilization     --           58.3%
   placed cells           --           163,639
   worst setup slack      -179 ps      -132.1 ps
   total negative slack   -128.7 ns    -40.3 ns
   SLVT share             13.3%        11.0%
   =====================  ===========  ===========

The worst endpoints after repair are listed below (estimated wire
parasitics, ideal clocks, SS corner).

.. code-block:: text

   u_arc_unit.setup_end[23]$_DFFE_PP_/D                 -132.1
   u_segment_unit.u_rsqrt.seed_y0_square[21]$_SDFF/D     -76.2
   u_segment_unit.u_scale_y.mantissa_high$_DFF_P_/D      -74.5
   u_arc_unit.g_lane[0].u_lane.g_stage[6].x_q$_DFF_P_/D  -74.0
   u_join_unit.u_limit_inner.mantissa_high$_DFF_P_/D     -67.2
   u_join_unit.den$_DFF_P_/D                             -64.4

Two paths were found in the RTL. The arc set-up's end angle was a
three-input sum taken straight from the record queue's head multiplexer,
a ripple of sixteen majority cells (-132 ps). The reciprocal square root's
seed stage squared the 12-bit seed behind the table lookup (-76 ps). Both
were fixed in commit 10c2ba8: the set-up registers the angles before adding
them, and the seed table gives the seed and its square.

The remaining endpoints lie between -60 and -75 ps inside the multipliers,
the CORDIC stages and the adders, where repair stopped with the SLVT share at
11% of its 25% allowance. The unit map of the placement (``runs/t2/layout.png``,
colours: reader blue, issue cyan, segment green, join red, arc purple, packer
orange, register block brown) shows the arc unit in two pieces, in the north
band and in the south-east corner, and the join unit reaching up to the north
edge. The architecture's regions are not yet given to the placer as guides.

Not run: clock tree, routing, and sign-off timing with extracted parasitics.
The trial's slack target (no worse than about -42 ps) is missed. The
synthesized netlist holds 155,883 cells with buffers. The sign-off size check,
which counts cells without buffers and ties against a ceiling of 150,000, was
not run on it.
