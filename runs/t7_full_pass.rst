.. ----------------------------------------------------------------------
.. t7_full_pass.rst: frozen netlist from synthesis to GDS and sign-off
.. ----------------------------------------------------------------------

======================================
T7: Frozen Netlist to GDS and Sign-off
======================================

Run T7 took the RTL of commit f0a8ff8, the RTL freeze, through the flow of
commit 1f508b3 from synthesis to GDS at 8 threads, with ``make``. The
synthesized netlist was taken from the mapping trial below whose settings
the commit made the default; the stages from the floorplan on were run by
``make -o build/expander/synth.v final``.

Mapping trials
==============

Run T5's worst paths were the multipliers' second stage, 25 cells between
the carry-save register and the product register, where the RTL writes one
carry-save level and a 48-bit Kogge-Stone adder. Alone, the multiplier maps
that stage in 15 cells and 558 ps at SS (``make synth-trial TOP=fp_mul``).
Inside a unit, ABC's area recovery lets each path grow towards the unit's
deepest path. The trials below map chosen operators each in an ABC run of
its own (``ABC_ISLANDS``, a build folder each through ``FLOW_BUILD_DIR``).
Slack is OpenSTA's at SS on the synthesized netlist with the functional
constraints and ideal clocks; the endpoint counts are from all endpoints
with under 150 ps of slack. Logic cells leave out buffers and ties, as the
sign-off size check counts them, against its bar of 150,000.

.. table:: Mapping trials on the frozen RTL

   ==================================  ========  ===========  ==========  =========  =========
   Operators mapped alone              Cells     Logic cells  WNS (ps)    Under 0    Under 50
   ==================================  ========  ===========  ==========  =========  =========
   none (the netlist of T4 and T5)     155,017   144,924      -74.0       20         657
   all binary32 operators              165,399   154,968      +4.2        0          211
   all, and the CORDIC lane            166,540   155,988      -20.8       --         --
   multipliers                         159,279   149,474      -111.0      34         247
   multipliers, CORDIC lane            160,125   150,166      -112.1      280        422
   multipliers, serial divider         160,105   150,145      -45.8       8          16
   multipliers, divider, grid round    160,552   150,611      -59.7       9          114
   ==================================  ========  ===========  ==========  =========  =========

With the multipliers alone, no multiplier endpoint has under 150 ps of
slack; without, the worst had 0.1 ps. The worst paths of that netlist run
from the record reader into the arc set-up's divider through a carry chain
that mapping made ripple, and repair at placement takes them up (below).
Every trial that maps more operators alone goes over the size bar, so the
multipliers alone are mapped so. The endpoint counts of the two trials
marked -- were not taken.

Outline
=======

At 54% the frozen netlist's 20,747.5 um2 of cells, 151.7 um2 of taps and
7,062.5 um2 of macros give a core of 279.72 x 185.76 um and a die of
284.04 x 190.08 um (53,990 um2). The floorplan measured 53.8%.

Placement, clock tree and global route
======================================

.. table:: T7 by stage (SS setup, SS and FF hold, with the parasitics that
   each stage uses: placement estimate, then global route)

   ====================  ==========  ==========  ==========
   Figure                Placement   Clock tree  Global
                                                 route
   ====================  ==========  ==========  ==========
   setup WNS (ps)        -5.4        -54.2       -88.1
   setup TNS (ns)        -0.02       -5.4        -48.8
   hold WNS SS (ps)      --          23.6        26.4
   hold WNS FF (ps)      --          9.0         11.8
   shift hold (ps)       --          12.0        12.0
   cell area (um2)       22,786      23,991      24,503
   cells                 158,931     173,071     176,064
   utilization           57.7%       60.1%       61.0%
   overflow              --          --          0
   run time (min)        --          13.9        21.1
   ====================  ==========  ==========  ==========

The clone stage copied 630 vertex-pipeline registers into 1,641 clones,
at most 15 sinks a copy. The stitch stage joined 22,662 scan flops into 16
chains: 14 of 1,503, one of 1,496 and chain 15 of 124 on ``cfg_clk``.

The tree report gives these insertion delays; 948 tree buffers.

.. code-block:: text

   clk insertion ss      432.9 ps mean, 371.8 to 456.7 ps, 22538 pins
   clk insertion ff      268.5 ps mean, 228.8 to 289.0 ps, 22538 pins
   cfg_clk insertion ss  133.4 ps mean, 130.5 to 135.8 ps, 124 pins
   cfg_clk insertion ff   76.1 ps mean, 74.1 to 77.8 ps, 124 pins

After the tree, and again at global route, the worst paths are the third
stage of the multiplier ``u_segment_unit.u_rsqrt.u_mul_result``, from
``mantissa_high[0]`` to the clones of ``result[0]``. Mapped on its own, the
multiplier's increment for rounding came out as a chain of eight OR gates
(OR4, OR5, OR4, OR5, OR3, OR3, OR3, OR3), 793 ps from clock to the product
register at the tree, and the capture clock reaches the clone 73 ps before
the launch clock reaches the source.

.. code-block:: text

   -54.2  u_rsqrt.u_mul_result.result[0]_clone4  <- u_mul_result.mantissa_high[0]   (tree)
   -88.1  u_rsqrt.u_mul_result.result[0]_clone4  <- u_mul_result.mantissa_high[0]   (global route)

Detailed route and final stage
==============================

Detailed routing ended with no router violations and no antenna finding
after 47.3 minutes: 820,568 um of wire and 1,769,205 vias on M2 to M7. The
final stage placed the filler, wrote the netlist, abstract, SDC and SPEF and
extracted the design; ``make gds`` streamed it. The flow's own timing with
the extracted parasitics:

.. code-block:: text

   setup worst slack SS   -81.0 ps
   setup total negative   -16.5 ns
   hold worst slack SS     13.5 ps
   hold worst slack FF     -0.1 ps
   shift hold              -0.1 ps
   standard cells         176,064 (24,502.5 um2, utilization 61.0%)

The worst paths at sign-off run from a state register of the record
reader (``u_record_reader.cell_6886``, a state machine that synthesis
recoded) to enable registers in the join and arc units, and from
``s_axis_tvalid`` to the skid register. The unit map ``runs/t7/layout.png``
shows why: the join unit (red) lies in several islands across the core and
the arc unit (purple) in a band through it, so one control register reaches
registers over most of the die.

Sign-off
========

``signoff run`` on T7's final database (``runs/t7/signoff_t7_before_eco.txt``,
output folder ``build/signoff/t7``, 68 minutes at -j 3) passed size,
design, coverage, bench, placement, crossings, grid, parasitics, corners,
power and IR, and also routing, antenna, DRC, LVS, equiv, gatesim,
structure, sdc, constrained and exceptions, whose pending rows were then
removed. It failed:

- slack: setup -81.0 ps at SS, 1,078 of 46,040 endpoints, -16.1 ns; hold
  -0.07 ps at FF on one scan-data input;
- clocks: clock-pin slew of 76.4 ps at TT on 33 of 22,662 pins, against 60;
- electrical: 110 pins over the slew limit at SS (worst 416 ps against 320);
- rtl: 294 registers differ, 12 undecided and 7,766 unmatched between the
  RTL and the final netlist, while equiv (final against synthesized) and the
  bench on both netlists pass; the cause was not found in this run;
- record: no row in ``runs/signoff.csv`` yet.

The DRC deck ran on 116 of the die's 580 windows, as the tool draws them.
``make signoff`` then ran on the same database at -j 6
(``runs/t7/make_signoff.txt``): the same checks passed, with DRC, routing
and sdc among them, and the verdict was SIGNOFF FAIL on the record row alone,
which the run itself filled (``runs/signoff.csv``; the row was then
removed), with rtl, slack, clocks and electrical open. Its own checks:
check-floorplan passed on the final database, check-targets passed the
SLVT share (6.1%) and failed the fan-out (one clone, 17 sinks), and that
failure stopped the sub-make before reset-xcheck and scan-shift; the
target now runs them with -k. Run by hand after it on the final netlist,
reset-xcheck passed (five control outputs known from an all-X start) and
scan-shift passed on all 16 chains (``runs/t7/own_checks_final.txt``).

ECO stage
=========

``flow/eco.tcl`` repairs the routed design on its extracted parasitics. Its
first trials on run T5's routed database stopped in the repair with
RSZ-0074, or crashed in the global router's net callbacks, until the stage
routed the design globally first; global-route estimates then made the
changed nets read about half again their extracted delay (-48.1 to
-64.2 ps), so changed nets are estimated by placement and setup is repaired
by sizing and flavor swaps alone. On T7 it took setup from -81.0 to
-33.8 ps (TNS -16.5 to -1.2 ns) on that estimate, with 1,122 cells resized
(1,036 to SLVT) and 89 hold buffers, and rerouted 4,562 nets globally. Its
detailed route was stopped at 20% of the first iteration, at 30.5 GB, when
the host ran out of memory beside the sign-off run; nothing of it reached
the final database, and the stage is not in the chain to the final stage.

Hand-off views
==============

``make views`` wrote the GDS, abstract LEF, netlist, SPEF and SDC copies
and one Liberty model a corner, each in its own OpenROAD session. The
clock-to-output of ``m_axis_tvalid`` at the smallest load reads 753.6 ps at
SS, 590.2 ps at TT and 496.6 ps at FF, so the fast view carries fast delays.

Next
====

Run the ECO stage alone, then buffer the cross-die control nets (the
record reader's state register and ``s_axis_tvalid``) before the tree;
fence the join unit into one region; find why the rtl check leaves 7,766
registers unmatched.
