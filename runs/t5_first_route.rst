.. ----------------------------------------------------------------------
.. t5_first_route.rst: first clock tree and routing of the full design
.. ----------------------------------------------------------------------

==================================
T5: First Clock Tree and Routing
==================================

Run T5 took the placed database of run T4 (no clone stage) through the
stitch, clock-tree, global-route and detailed-route stages of commit 8a431f0
at 8 threads. The stages were started by ``make`` up to global routing. The
detailed-route stage and the stages after it were started by calling
OpenROAD on the stage scripts directly, because the clone stage that entered
the flow in between would have made ``make`` rebuild the placement.

.. table:: T5 by stage (SS setup, SS and FF hold, global-route or placement
   parasitics as the stage gives them)

   ====================  ==========  ==========  ==========  ==========
   Figure                Placement   Clock tree  Global      Detailed
                         (T4)                    route       route
   ====================  ==========  ==========  ==========  ==========
   setup WNS (ps)        -33.4       -56.0       -71.9       see below
   setup TNS (ns)        -0.24       -4.9        -17.2
   hold WNS SS (ps)      --          13.4        15.7
   hold WNS FF (ps)      --          -2.6        4.8
   cells                 153,862     161,679     163,010
   utilization           56.8%       58.3%       58.5%
   overflow              --          --          0
   run time              --          13.1 min    59.8 min    56 min
   ====================  ==========  ==========  ==========  ==========

The clock trees were built with BUFx12 LVT buffers, estimated on M5 wire,
and the memories' clock pins were hung on the nearest register leaf after
the tree was built. The tree report gives these insertion delays.

.. code-block:: text

   clk insertion ss      423.8 ps mean, 364.6 to 452.0 ps, 20803 pins
   clk insertion ff      261.4 ps mean, 225.9 to 286.8 ps, 20803 pins
   cfg_clk insertion ss  142.4 ps mean, 140.7 to 145.1 ps, 124 pins
   clock tree buffers    855

Global routing had no overflow in its first pass, at 17.9% of the M2 to M7
resource (M2 44.5%, M3 28.0%, M4 16.5%, M5 to M7 under 5%). Repair after
global routing was bounded to 5% of the failing endpoints, as at placement,
and ended at -71.9 ps with 1,871 endpoints failing before it.

The worst paths at global route are the stage-two paths of the binary32
multipliers, from the carry-save rows to the product register.

.. code-block:: text

   -71.9  u_arc_unit.u_setup.u_mul.mantissa_high[21]   <- u_mul.s1_rows[110]
   -64.4  u_arc_unit.u_setup.u_mul.product_high        <- u_mul.s1_rows[110]
   -61.1  u_segment_unit.u_final_y.product_high        <- u_final_y.s1_rows[121]
   -48.2  u_arc_unit.g_lane[0].u_lane.g_stage[3].y_q[24] <- g_stage[2].z_q[22]
   -42.6  u_segment_unit.scaled_dx[0]                  <- u_scale_x.mantissa_low[0]

The arc set-up path holds 25 cells between the carry-save register and the
product register. The RTL writes that sum as a Kogge-Stone adder of eight
levels, so mapping did not keep its structure. This is the next RTL fix.

The first detailed route ended with no router violations after 56 minutes.
The antenna check that follows it then ran for more than 27 minutes on one
thread inside ``wiresToPolygonSetMap`` of a single net, and the run was
stopped. The likely net is the synthesized tie net, which ``hilomap
-singleton`` gives one tie cell for every constant pin of the block. The
stage now writes ``route_unchecked.odb`` before the antenna check, and the
detailed route was run again. The second route ended with no router
violations after 51 minutes (iteration 0 left 28,636, iteration 2 left
2,471), with 723,537 um of wire (M2 234,779, M3 272,179, M4 166,796, M5 to
M7 49,779 um) and 1,638,692 vias. Its antenna check was stopped in the same
way, so ``route.odb`` is a copy of ``route_unchecked.odb`` and the antenna
check has not been made on this design.

The final stage placed 716,331 filler cells and extracted 163,884 nets with
OpenRCX and the kit's rules. Its first attempt stopped with
``[ERROR DPL-0050] No fillers found for SLVTN``, because the filler list held
LVT fillers only; the SLVT fillers were added to it and the stage was run
again. With the extracted parasitics the flow's own timing reads as below,
better than at global route, as the estimate there is pessimistic.

.. code-block:: text

   setup worst slack SS   -48.1 ps
   setup total negative   -1.8 ns
   hold worst slack SS     9.5 ps
   hold worst slack FF    -3.1 ps
   shift hold              0.5 ps
   standard cells         163,010 (utilization 58.5%)

   -48.1  u_arc_unit.u_setup.u_mul.mantissa_high[21]   <- u_mul.s1_rows[110]
   -41.6  u_arc_unit.u_setup.u_mul.product_high        <- u_mul.s1_rows[110]
   -36.5  u_segment_unit.u_final_y.product_high        <- u_final_y.s1_rows[121]
   -30.5  u_segment_unit.delta_y[31]                   <- u_vertex_issue.vx_select_a[0]
   -27.9  u_arc_unit.g_lane[0].u_lane.g_stage[3].y_q[24] <- g_stage[2].z_q[22]

The unit map of the routed design is ``runs/t5/layout.png`` (fillers grey).
T5 has no clone stage, so its vertex-pipeline registers still drive up to
295 sinks, and its antenna check was not made. The sign-off checks run on
it are given below.

Sign-off checks
===============

``signoff run`` was started on the final database of T5 in four groups, each
with its own output folder: timing (slack, corners, parasitics, clocks,
electrical, sdc, constrained, exceptions), layout (placement, macros, grid,
routing, power, ir), logic (size, equiv, structure, crossings) and, after
the register-port entries were added, crossings alone. The results that had
come in when the session ended are these.

.. table:: Sign-off checks on run T5

   ===========  =========  ================================================================
   Check        Result     Figure or cause
   ===========  =========  ================================================================
   slack        fail       setup -48.1 ps at SS in func, 282 endpoints, -1.79 ns in all;
                           hold -4.1 ps at FF in func (``s_axis_tdata`` to the skid
                           register, 28 endpoints); shift hold -59.6 ps at SS
                           (``scan_in`` to the first ``SI``, 15 endpoints)
   electrical   fail       21,085 pins over the slew limit, on the unbuffered
                           ``scan_en`` net (1.18 us at the ``SE`` pins)
   corners      pass
   parasitics   pass       extracted at SS, TT and FF
   placement    pass
   macros       pass
   grid         pass
   power        pass
   size         pass       144,924 logic cells against 150,000
   crossings    pass       with the register-port entries (first run: 75 unlisted)
   equiv        fail       137 of 20,927 registers' next states differ
   structure    fail       ``scan_out[0]`` has drivers that can fight
   ir           pass       1.91% on VDD, 1.62% on VSS at 120 mW, with the macro powers
                           of the specification and each rail fed at its 13 M9 pin
                           shapes (an estimate, as the macros have no power model)
   routing      not in     still running when the session ended
   clocks, sdc  not in     still running when the session ended
   constrained  not in     still running when the session ended
   exceptions   not in     still running when the session ended
   ===========  =========  ================================================================

Not run: antenna, drc, lvs, gatesim, rtl and the whole-run checks, and the
project's own checks on the final netlist.

The equivalence and structure failures have one cause, found in the final
netlist. Synthesis ties each unused ``scan_out`` port to a constant net of
the port's name, which other constant loads share. The stitch stage moved
the port onto a new net and left the old one with its name, so the written
netlist joins that net to the port again and the constant ``D`` pins of
137 registers (the CORDIC's second stage among them) read the chain's
output. The stitch stage now renames the old net
(``scan_out_constant_N``). On the stitched database of run T6 the fixed
stage leaves no ``D`` pin on a ``scan_out`` net, and the target check, the
reset check and the scan-shift simulation with their negative cases pass on
it. The slew failure comes from the ``scan_en`` net, which the stages of
commit 8a431f0 did not buffer; the global-route stage buffers it since
commit a57b361. The hold misses at FF lie on the input-stream port paths,
and the shift-mode hold misses on the chain inputs.

The next run takes the present flow (clone stage, tie cells, scan-enable
buffers, the renamed constant nets) from synthesis to GDS, and fixes the
multipliers' second stage in the RTL.
