.. ----------------------------------------------------------------------
.. t18_repair_trial.rst: run T18, trial layout of the repaired RTL
.. ----------------------------------------------------------------------

==========================================
T18: Trial Layout of the Repaired RTL
==========================================

Run T18 is the first layout of the RTL that repairs the short-record rates,
the reversal join and the register acknowledge. It is ``make grt
FLOW_THREADS=8`` from synthesis, on the merged RTL of commit 03561dd, in a
build folder of its own, beside the sign-off's function checks of CI run C5.
It was judged at placement and stopped in the stitch stage, since its
placement was far from closing. The monitor's corridor (specification section 7.3) was
merged after it, so T18 has none.

Synthesis and Outline
=====================

The netlist holds 215,866 cells (``reports/synth_vt.txt``), 47,854 more than
release 1.1's 168,012, with 32,166 flops and an SLVT share of 18.5%. The arc
unit grew from about 4,950 to 10,621 um2, since the set-up now accepts a
record every second cycle with four multipliers, a folded divider for ``q``
and eleven folded stages for the step, and the lanes keep 16 record entries.
In the fixed outline of release 1.1 the floorplan stage read 69.2%, so the
core was derived again at 54% from this netlist::

   outline from this netlist 316.17 x 211.68 um, used 316.17 x 211.68 um
   cells                     28731.6 um2
   taps                        182.4 um2
   macros                     7062.5 um2
   utilization                  53.8 %
   join band                 23262.8 um2,  31.7 % filled by u_join_unit
   arc band                  18302.0 um2,  58.0 % filled by u_arc_unit

Placement
=========

The clone stage copied 662 registers into 1,867 clones, and its estimate
moved from -1,046.6 ps to -317.0 ps of worst setup slack at SS (total
-126.7 ns). The placement repair began at -611.1 ps with 3,542 failing
endpoints, the worst at ``m_axis_tdata[48]``, and ended as below. Release
1.1 read -0.8 ps after the same repair (run T17)::

   worst setup slack              -463.9 ps
   total negative slack        -220753.6 ps
   shift setup before repair       -40.7 ps
   shift setup after repair         32.6 ps
   utilization                      58.6 %
   cells                          215807
   SLVT share                       13.5 %

The failing endpoints of the clone stage's estimate (1.25 times the wire RC)
fall by unit as below.

.. table:: Failing endpoints at the clone stage, by unit

   ===========================  =========  ===============
   Unit                         Endpoints  Worst (ps)
   ===========================  =========  ===============
   join unit, all groups        1,444      -401.2
   output packer and ports      322        -611.1
   segment unit                 247        -178.7
   arc set-up                   29         -115.8
   vertex issue                 26         -74.6
   ===========================  =========  ===============

The worst join path runs from a divider digit register through nine cells
of logic into three wire buffers and a BUFx10, which with the cell they
drive take 543 ps, and then into a remainder register of the next stage. The logic itself takes about
440 ps, and the wire buffers show the cause: the join band
(section 7.2) runs from the keep-out to the east edge and from the south
edge to the side buffers, and in the larger core its unit fills only 31.7%
of it. Global placement spreads the join
unit over the whole band (``runs/t18/clone_units.png``, join unit red), so
the divider's digit selects reach across it. The output registers of the
packer mostly sit by the side buffers, but 40 of the 130 were placed west of
x = 100 um, with their port buffers, up to 300 um from their pins on the
east edge.

.. image:: t18/clone_units.png

Trial T18b
==========

Trial T18b (commit 06018ad on branch ``t18b``, T18's tree and netlist with
the join band of main's a9272ff, but without the routing corridor and the
record reader's case arm that main holds) sizes the join band to hold
its unit at 55% (``join_band_fill_pct``): the band now runs south from the
side buffers for 74.6 um instead of down to the south edge, 13,424 um2
instead of 23,263 um2, and leaves the south-east corner to the units around
it. It was run from the floorplan through global placement, and both
global placements were read with the same estimate (1.25 times the wire RC,
every endpoint at SS, ideal clocks) before cloning.

.. table:: Global placement, T18 against T18b

   ===========================  ==============  ==============
   Figure                       T18             T18b
   ===========================  ==============  ==============
   join band fill               31.7%           55.0%
   worst setup slack            -1,584.5 ps     -31.7 ps
   total negative slack         -453.9 ns       -1.4 ns
   failing endpoints            1,810           132
   of them in the join unit     1,374           0
   routing overflow (GPL)       55.7            67.1
   ===========================  ==============  ==============

The remaining failing endpoints lie in the output packer (103, worst
-26.8 ps), the segment unit (25, -31.7 ps) and the arc unit (3). The
routing overflow that global placement estimates rose with the denser
band, from 221 to 266 overflowed tiles (0.13%) in its last report.
The unit map of T18b's global placement is below (join unit red, output
packer orange, segment unit green, arc unit purple): the output stage now
lies below the band by the east pins, and part of the arc unit lies along
the south edge.

.. image:: t18/t18b_global_place_units.png

T18b then ran the clone and place stages. Cloning took its estimate from
-3.8 ps to -158.5 ps (1,867 clones of 662 registers), and the placement
repair ended as below, against T18's -463.9 ps::

   worst setup slack               -46.2 ps
   total negative slack          -8676.1 ps
   shift setup before repair       -61.0 ps
   shift setup after repair         30.8 ps
   utilization                      58.5 %
   cells                          214945
   SLVT share                       13.4 %

Read with the same estimate, the 698 failing endpoints of T18b's placement
lie in every unit: the output packer (184, worst -46.2 ps), the record
reader (103, -26.4 ps), the arc set-up (92, -43.4 ps), the join unit's
divider (86, -43.8 ps), the segment unit (92, -24.5 ps), the arc lanes (40,
-31.5 ps) and the rest of the join unit (79, -17.0 ps). The clone stage's
loss, which T18 did not show, and these paths are the next work. T18b was
not taken further: no clock tree, routing or sign-off ran on it.

Trial T18c
==========

Read path by path, 2.1 to 3.0 buffers of the placement stage's fan-out
bound (``place_max_fanout``, 24 loads) lie on each failing path of T18b's
output packer, record reader, arc set-up and arc lanes, and cost them 170
to 235 ps on average: the bound's repair inserts 5,458 of the smallest
buffer, which then drive up to 24 loads at slews of 140 to 186 ps. That
repair took the estimate from -158.5 to -247.0 ps, and the timing repair
that follows worked on the worst 5% of the 2,399 failing endpoints (119)
and stopped there.

Trial T18c ran the place stage once more on T18b's clone database
(``/work`` scratch folder, 4 threads), with one change: the timing repair
takes every failing endpoint (``-repair_tns 100``). A second trial, which
gave the bound's buffers a load-to-input ratio of 8
(``set_opt_config -set_early_buffer_sizing_cap_ratio``), inserted the same
5,458 buffers at the same area and was stopped.

.. table:: Place stage, T18b against T18c

   ===========================  ==============  ==============
   Figure                       T18b            T18c
   ===========================  ==============  ==============
   endpoints repaired           119 of 2,399    2,399 of 2,399
   worst setup slack            -46.2 ps        -4.7 ps
   total negative slack         -8.68 ns        -0.05 ns
   failing endpoints            698             23
   standard cells               214,945         214,979
   cell area                    31,878.2 um2    31,884.7 um2
   run time                     24 min (8 thr)  27 min (4 thr)
   ===========================  ==============  ==============

Of T18c's 23 failing endpoints, 19 lie in the segment unit (worst -4.7
ps, 17 of them from ``u_length_sum.s1_carry_in`` into the copies of
``length_squared``), two in the join unit's divider, one in the arc
set-up and one in the join unit's ``u_den`` (each above -0.6 ps). The
flow now repairs every failing endpoint at placement and after the tree
(``flow/place.tcl``, ``flow/cts.tcl``); the figures are the place stage's
own summary and a report of every failing path, both at 1.25 times the
wire RC.

