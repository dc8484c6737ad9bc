.. ----------------------------------------------------------------------
.. integration.rst: placing the expander in the data-path ASIC
.. ----------------------------------------------------------------------

=============================
Expander Integration Notes
=============================

1. Block
========

The expander is hardened flat as the level ``expander`` and placed sixteen
times in the data-path ASIC, once a channel. The die of release 1.1 is
284.04 x 190.08 um (53,990 um2), and that of the present design 386.262 x
257.04 um (section 10), with the origin at its south-west corner, and every pin lies on
the west, east or north edge. The core clock runs at 1.2 GHz (833 ps) at the
SS corner (0.63 V, 100 C) of the ASAP7 kit, and the register port at 200 MHz.
Ports, records and registers are given in the Expander Interface; this note
gives what the chip needs beyond the hand-off views.

The views are listed below. ``make views`` writes them into
``build/expander/views/``.

==============  ======================================  ====================================================
View            File                                    Content
==============  ======================================  ====================================================
Layout          ``expander.gds``                        standard cells and wiring; the memories are empty
                                                        cells (section 9)
Abstract        ``expander.lef``                        pins, and obstructions on M1 to M9 over the block
                                                        but the monitor's keep-out and corridor (section 4)
Netlist         ``expander.v``                          final netlist, taps and filler removed
Parasitics      ``expander.spef``                       OpenRCX extraction with the kit's single rule set
Timing models   ``expander_ss.lib``, ``_tt``, ``_ff``   one corner a file, clock-tree latency included
Constraints     ``expander_func.sdc``,                  one stand-alone file a mode, port budgets as
                ``expander_shift.sdc``                  numbers against a reference register
==============  ======================================  ====================================================

Every figure in this note names the run that made it. Timing, power, IR
drop and the chains are those of run T17, the release run of version 1.1
(commit a6ca6df), whose sign-off verdict is SIGNOFF PASS. The pins and the
supply straps are read from run T17's abstract and equal those of run T7
(commit 1f508b3); the keep-out is read from run T7, and the floorplan check
of run T17 reads the same box. The floorplan, pin and grid settings have
not changed since T7. What rests on estimates is listed in section 9.

2. Pins
=======

2.1 Signal pins
---------------

Each edge carries one pin layer, and its pins are spread evenly over a span
and snapped to the layer's tracks. Within an edge the ports are ordered by
name, and the bits of a bus by index, from south to north on the west and
east edges and from west to east on the north edge. The pins of run T17's
abstract, which equal run T7's, are given below in block coordinates.

=====  =====  =====  ======================================================  ====================  ==============  =================
Edge   Layer  Pins   Order                                                   Span (um)             Pitch (um)      Pin (um)
=====  =====  =====  ======================================================  ====================  ==============  =================
west   M6     132    ``s_axis_tdata[0]`` to ``[127]``, ``s_axis_tlast``,     y 50.640 to 139.536   0.640 or 0.704  0.240 x 0.032
                     ``tready``, ``tuser``, ``tvalid``
east   M4     132    ``m_axis_tdata[0]`` to ``[127]``, ``m_axis_tlast``,     y 4.524 to 101.580    0.720 or 0.768  0.240 x 0.024
                     ``tready``, ``tuser``, ``tvalid``
north  M5     113    ``cfg_clk``, ``cfg_rst_n``, ``clk``, ``reg_ack``,       x 5.004 to 188.172    1.632 or 1.680  0.024 x 0.240
                     ``reg_addr``, ``reg_rdata``, ``reg_req``,
                     ``reg_wdata``, ``reg_we``, ``rst_n``, ``scan_en``,
                     ``scan_in``, ``scan_out``, ``test_mode``
=====  =====  =====  ======================================================  ====================  ==============  =================

The west pins face the point-buffer column, the east pins lie south of the
side buffers, and the north pins west of them. The south edge has no pin.
Run T17 predates the monitor's corridor (section 4). The flow now spreads
the north pins over two spans, from 2 um inside the core's west edge to
2 um west of the corridor and from 2 um east of the corridor to 2 um west of
the side buffers, so that no north pin lies in the corridor. No release run
has placed them so yet. The abstract obstructs M1 to M9 over the block from
y = 1.831 um up, so the chip routes nothing across it, except over the
monitor's keep-out and, on M5 and M7, in its corridor, both described in
section 4.

2.2 Supply pins and grid
------------------------

The block's grid has M1 and M2 rails, M5 and M6 straps, and an M7, M8 and M9
mesh, with M8 and M9 carrying power alone. The supply pins are the M9
straps, listed below for run T17 (equal to run T7's).

=====  =====  ======  =========  ==========  ==============================  ====================
Net    Layer  Straps  Width      Pitch       West edges of the straps (um)   Length (um)
=====  =====  ======  =========  ==========  ==============================  ====================
VSS    M9     13      1.6 um     21.6 um     5.36 + 21.6 k, k = 0 to 12      y 2.151 to 187.929
VDD    M9     13      1.6 um     21.6 um     8.56 + 21.6 k, k = 0 to 12      y 2.151 to 187.929
=====  =====  ======  =========  ==========  ==============================  ====================

The straps run north to south over the whole core. The chip must connect all
26 of them, each over its whole length, by M9 straps of its own laid on the
same places or from above. The block's IR drop (section 5) was computed with
every pin shape held at the nominal supply, so a strap fed only at its ends,
or left out, adds drop that the block's figure does not contain.

3. Clocks and Port Timing
=========================

3.1 Insertion delay
-------------------

The insertion delay of each clock at its flops is given below, from the
clock port to the flop clock pins, midway between the early and late
arrival. It is measured on the final database with its extracted parasitics
by ``scripts/measure_clocks.tcl``, one corner a session. The sinks are the
flop and clock-gate pins; the memories' clock pins are left out.

===========  ======  ======  ===========  ==================  ======
Clock        Corner  Sinks   Mean (ps)    Range (ps)          Run
===========  ======  ======  ===========  ==================  ======
``clk``      SS      23,441  364.0        323.7 to 378.0      T17
``clk``      TT      23,441  280.0        249.4 to 292.7      T17
``clk``      FF      23,441  233.7        208.3 to 246.7      T17
``cfg_clk``  SS      124     102.5        100.5 to 107.4      T17
``cfg_clk``  TT      124     77.6         75.7 to 81.7        T17
``cfg_clk``  FF      124     63.9         62.0 to 67.5        T17
===========  ======  ======  ===========  ==================  ======

The clock-tree stage of the same run reported 392.3 ps mean (351.0 to
417.6 ps) for ``clk`` at SS and 249.1 ps (223.2 to 275.8 ps) at FF, and
115.6 ps and 70.0 ps for ``cfg_clk``, with the parasitics estimated from
placement. The measured figures are in ``runs/t17/clocks.txt``. The figures above, from the routed and extracted design, are the
ones that hold for the views.

3.2 Port registers
------------------

The port registers are the flops that capture from an input, or launch to
an output, that is timed against the clock. Their spread about the clock's
mean is given below. The sign-off limit is 5% of the period or 30 ps,
whichever is larger: 41.7 ps for ``clk`` and 250 ps for ``cfg_clk``.

===========  ======  =========  ==================  ==================  ======
Clock        Corner  Registers  Range (ps)          Worst from mean     Run
===========  ======  =========  ==================  ==================  ======
``clk``      SS      271        343.9 to 377.0      20.1 ps             T17
``clk``      TT      271        263.5 to 291.8      16.4 ps             T17
``clk``      FF      271        218.8 to 245.4      14.9 ps             T17
``cfg_clk``  SS      75         100.5 to 107.4      4.9 ps              T17
``cfg_clk``  TT      75         75.7 to 81.7        4.1 ps              T17
``cfg_clk``  FF      75         62.0 to 67.5        3.6 ps              T17
===========  ======  =========  ==================  ==================  ======

3.3 Port budgets
----------------

Every port budget counts from the mean clock arrival at the block's flops,
not from the clock pin. An input budget is the time that the chip may use
after that arrival before the data reaches the pin, and an output budget is
the time that the chip needs between the pin and its capturing register,
whose clock is taken to arrive with the same mean. The budgets are listed
below.

==================  ============================================  ===========  =========  ==========
Interface           Ports                                         Clock        Input      Output
==================  ============================================  ===========  =========  ==========
Input stream        ``s_axis_*``                                  ``clk``      420 ps     420 ps
Output stream       ``m_axis_*``                                  ``clk``      330 ps     330 ps
Register port       ``reg_*``                                     ``cfg_clk``  2.25 ns    2.25 ns
Scan (shift only)   ``scan_in[14:0]``, ``scan_out[14:0]``         ``clk``      2.25 ns    2.25 ns
Scan (shift only)   ``scan_in[15]``, ``scan_out[15]``             ``cfg_clk``  2.25 ns    2.25 ns
Test (shift only)   ``scan_en``                                   both         2.25 ns    --
Test (shift only)   ``test_mode``                                 ``cfg_clk``  2.25 ns    --
==================  ============================================  ===========  =========  ==========

The chip's tree therefore has to deliver the clock to the block's ``clk``
pin earlier than to its neighbours' flops by the block's mean insertion
delay (section 3.1), which differs by corner. The timing models carry the
block's tree latency in their arcs, so chip-level timing with them shows any
remaining offset. In the SDC the budgets are written as numbers with a
``-reference_pin`` at the flop whose clock arrival lies nearest the mean at
every corner. Each port is assumed to be driven by a ``BUFx2`` (LVT) and to
load 5 fF.

In run T17 every port that its constraints timed meets its budget in both
modes at SS, TT and FF. ``scan_en`` and ``test_mode`` were held by case
analysis in both modes then, and are timed in ``shift`` from the next run on.
The smallest margin is hold at FF from the input stream: +7.9 ps from
``s_axis_tdata[89]`` into the reader (``runs/t17/worst_paths.txt``). Hold
timed flat at the chip level can read a few picoseconds worse than the
block alone, so the chip should check these inputs in its own timing
rather than rely on the margin.

4. Thermal and Process Monitor
==============================

4.1 Keep-out
------------

The block leaves a square free for the thermal and process monitor, placed
as given below (Expander Specification, section 7.2).

==========================  ============================================================
Item                        Value
==========================  ============================================================
Centre                      40% of the core width and 55% of its height
Area, run T7                x 106.542 to 121.554 um, y 96.930 to 112.050 um
                            (15.012 x 15.120 um, snapped to sites and rows)
Placement                   hard blockage: no standard cell or tap
Routing blocked             M1, M2 and M3
Rails                       the rows and their M1 and M2 rails stop at its edges
May cross                   signal routing on M4 to M7, power straps on M5 to M9
Abstract below M4           open: no obstruction on M1 to M3, their vias or the
                            implant layers
Abstract on M4 and above    obstructed only where the block has a wire or via over
                            the keep-out, clipped to it
==========================  ============================================================

Over the keep-out the abstract obstructs, on M4 to M9 and their vias, the
grid's straps and vias that cross it and any signal wire that the router
lays across it, each as the block has it. The chip can therefore place the
monitor in the keep-out with its own layers below M4 and route to it on the
tracks that are free above, and the block's check of its abstract holds the
obstructions to the layout (Expander Specification, section 10.2). The
monitor must bring its own supply connection from the straps above,
because no rail enters the keep-out.

4.2 Corridor
------------

The chip's wires to the monitor run in a corridor from the keep-out's north
side to the block's north edge, where the register-port, clock and scan
pins lie. It is described below (Expander Specification, section 7.3). The
coordinates are those of the outline in the present flow settings, a die
of 386.262 x 257.04 um, and they move with the keep-out if the outline
changes.

==========================  ============================================================
Item                        Value
==========================  ============================================================
Layers                      M5 and M7, the vertical signal layers above M4
Width                       2.880 um, centred over the keep-out's width within one M7
                            pitch
Extent                      from the keep-out's north side to the north edge; x 153.472
                            to 156.352 um, y 148.770 to 257.040 um on the present
                            outline
Tracks                      60 on M5 and 45 on M7, of which at least 50 and 17 are free
                            wherever the grid's straps fall; the count on the present
                            outline waits for its final abstract
Sized for                   16 monitor signals on either layer alone
Block's routing             none on M5 and M7; the block's wires cross it on M4 and M6
Power straps                the block's M5 and M7 straps stay where the grid puts them
North pins                  none within 2 um of either edge
Abstract on M5 and M7       obstructed only where the block has a strap or via, clipped
                            to the corridor
Abstract on other layers    obstructed as over the rest of the block
==========================  ============================================================

The chip may route the monitor's signal wires in the corridor on M5 and M7,
on the layer's tracks at its minimum width, and at the layer's spacing from
the block's straps and from the corridor's edges. Since M4 and
M6 stay obstructed over the corridor, a wire keeps its layer from the north
edge to the keep-out and changes layer only over the keep-out, on the tracks
that are free there. Nothing may connect to the block's straps in the
corridor, and the chip routes nothing else there. The block's check of its
abstract holds at least 16 free tracks on each corridor layer (Expander
Specification, section 10.2).

5. Supply and IR Drop
=====================

The static IR drop limit is 2% of the supply on each rail, from the supply to
every cell. The block's figures are given below, from the sign-off IR check
at 130.0 mW (TT, section 6) with every M9 pin shape held at the nominal
0.70 V.

=====  ===========  ===========  ==========================================  ======
Rail   Drop         Of 2%        Worst place                                 Run
=====  ===========  ===========  ==========================================  ======
VDD    13.3 mV      1.90%        ``g_point_buffer[2]`` memory, (10.52,       T17
                                 106.42) um
VSS    11.3 mV      1.61%        ``g_point_buffer[1]`` memory, (10.52,       T17
                                 83.33) um
=====  ===========  ===========  ==========================================  ======

In a hierarchy the drops of the levels add. If the 2% holds from the chip's
supply to every cell, the chip may lose at most 0.10% (0.7 mV) on VDD and
0.39% (2.7 mV) on VSS between its supply and the block's M9 pins. Otherwise
the limit must be split between the levels anew and the block judged
against its share. The figures rest on the memories' assumed power (2 mW for
each ``fakeram7_128x64`` and 4 mW for each ``fakeram_256x128``), so they are
estimates.

6. Power
========

Power is computed from the activity of the testbench's ``workload`` run
(11,791 ns) on the final netlist with its extracted parasitics, in
``func`` mode. The sign-off power check gives the TT figures, and ``make
power-corners`` repeats the same check at SS and FF. Glitch power is left
out, because the activity comes from a simulation without cell delays. The
figures are given below for run T17 (``runs/t17/power_corners.txt``). The
parts come from each run's table of instances by
``scripts/power_split.py``: memories are the macros with their assumed
power, flops the scan flops, the clock tree its buffers and the clock
gates, and combinational logic every other cell.

===========================  ==========  ==========  ==========
Part (mW)                    SS          TT          FF
===========================  ==========  ==========  ==========
Memories (estimate)          51.0        51.0        51.0
Flops                        30.4        36.5        47.5
Combinational logic          25.8        26.2        34.6
Clock tree                   13.9        16.3        22.0
Total                        121.1       130.0       155.0
of which leakage             5.6         1.7         1.4
Memories' share              42%         39%         33%
Workload energy (nJ)         1,428       1,532       1,828
===========================  ==========  ==========  ==========

Sixteen blocks take about 2.1 W at TT and 2.5 W at FF with this activity.
The memory figure is the same at every corner, because the memories have
an abstract view and a typical-only Liberty model with an assumed power,
so it and every total that holds it are estimates.

7. Resets and Handshakes
========================

7.1 Resets
----------

Each reset pin is asynchronous, active low, and passes a two-flop
synchronizer in its own domain; the core reset also reaches the
``cfg_clk`` domain through a second synchronizer (Expander Specification,
section 3.3). Both clocks must run while a reset is asserted, because every
flop behind the synchronizers has a synchronous reset. The minimum low times
are given below.

=============  ============  ===========================================
Reset          Minimum low   Covers
=============  ============  ===========================================
``rst_n``      20 ns         24 ``clk`` and 4 ``cfg_clk`` periods
``cfg_rst_n``  20 ns         4 ``cfg_clk`` periods
=============  ============  ===========================================

At power-up both resets are asserted with both clocks running. They may be
asserted and released together or apart, because each domain holds its reset
until its own synchronizer releases it, and either can be applied alone. A core reset
discards every record in the block and leaves the register port idle; a
register-port reset leaves the core running. While the core is in reset,
``s_axis_tready`` and ``m_axis_tvalid`` are low, and ``reg_ack`` is low while
either domain is.

7.2 Record framing after a core reset
-------------------------------------

An output record cut by a core reset is never finished, and the next output
word is a header with ``m_axis_tuser`` set. The fracture engine must
therefore start a new record at every word with ``m_axis_tuser`` set and
discard any record it had not received to its ``m_axis_tlast`` word. A word
with ``m_axis_tuser`` set arrives before ``m_axis_tlast`` only after a core
reset.

On the input side the block drops every beat after a core reset up to the
next beat with ``s_axis_tuser`` set, so a sender that carries on through the
reset loses only the record it was sending. The port's behaviour in the
cycles of a reset is given in the Expander Interface, section 1.1.

7.3 Register-port handshake
---------------------------

The register port is a four-phase handshake on ``cfg_clk`` (Expander
Interface, section 4.1). Its rules for the requester are listed below.

===========================================  =======================================================
Phase                                        Rule
===========================================  =======================================================
request                                      raise ``reg_req`` with ``reg_we``, ``reg_addr`` and
                                             ``reg_wdata`` stable
wait                                         hold the inputs stable until ``reg_ack`` rises
acknowledge                                  ``reg_rdata`` is valid while ``reg_ack`` is high
release                                      drop ``reg_req``; the block then drops ``reg_ack``
next request                                 only after ``reg_ack`` has fallen
withdrawal before the acknowledge            hold ``reg_req`` low and the inputs stable for 16
                                             ``cfg_clk`` cycles; the access is still performed once
===========================================  =======================================================

8. Scan
=======

8.1 Chains
----------

Every flop is a scan flop, stitched by location into sixteen chains. Chains
0 to 14 hold the ``clk`` flops in west-to-east bands, and chain 15 the
``cfg_clk`` flops alone, so no chain crosses clocks and none needs a lockup
latch. Each flop shifts through its ``QN`` output, so the data is inverted
at every stage. The chains of run T17 are given below.

===========  ======================  ========  ===========  ======
Chains       Ports                   Flops     Clock        Run
===========  ======================  ========  ===========  ======
0 to 13      ``scan_in[i]`` to       1,563     ``clk``      T17
             ``scan_out[i]``         each
14           ``scan_in[14]`` to      1,551     ``clk``      T17
             ``scan_out[14]``
15           ``scan_in[15]`` to      124       ``cfg_clk``  T17
             ``scan_out[15]``
Total                                23,557
===========  ======================  ========  ===========  ======

8.2 Test controls
-----------------

``scan_en`` selects the scan input of every flop and opens every clock gate.
``test_mode`` replaces the outputs of the reset synchronizers by the reset
pins. The controls must be driven as given below.

===============  ===========  =============  ==========================================================
Mode             ``scan_en``  ``test_mode``  Clocks and resets
===============  ===========  =============  ==========================================================
func (mission)   0            0              ``clk`` at 1.2 GHz, ``cfg_clk`` at 200 MHz
shift            1            1              both clocks together at up to 200 MHz, both resets high
capture          0            0              timed as ``func``
===============  ===========  =============  ==========================================================

In the ASIC's mission mode both controls must be held at 0. A capture with
``test_mode`` at 1, where the reset pins act directly, is not a timed mode. The chains'
ports are timed in ``shift`` alone; in ``func`` their setup paths are false
and their hold is still checked. ``scan_en`` and ``test_mode`` are timed in
``shift`` alone, with the budgets of section 3.3, and are held at 0 in
``func``. The path from ``test_mode`` through the reset gate to ``reg_ack``
is combinational and leaves the block 350 ps between the two budgets.

9. Open Items
=============

The block is signed off in run T17 (SIGNOFF PASS). What rests on
estimates, or was judged only in part, is listed below with its reason.

===========================================  ======================================================  ======
Item                                         State and reason                                        Run
===========================================  ======================================================  ======
Memories                                     abstract views, typical-only Liberty, empty cells in    T17
                                             the GDS; timing carries a 10% derate, power and IR
                                             drop are estimates
DRC and LVS                                  DRC on the tool's sample of 116 of the die's 580        T17
                                             windows; LVS by connectivity, the kit has no device
                                             deck
Monitor keep-out and corridor in the         run T17's LEF obstructs the keep-out like the rest of   T17
abstract                                     the block and has no corridor; the flow now reserves
                                             the corridor and the final stage writes both open as
                                             in section 4, which no release run has done yet
Hold margin of the input stream              +7.9 ps at FF (section 3.3); flat chip timing may read  T17
                                             it a few picoseconds worse
===========================================  ======================================================  ======

10. Changes from Release 1.1
============================

The present design changes what integration sees as listed below. Its
release run (T22) has not yet written its views, so the figures of
sections 2, 3 and 5 to 8 are still those of release 1.1 (run T17), and the
new outline and pins will be restated from that run.

=============================  ==========================================================================
Item                           Change
=============================  ==========================================================================
Outline                        die 386.262 x 257.04 um (99,285 um2) instead of 284.04 x 190.08 um, derived
                               at 54% from the netlist of run T23 (Expander Specification, section 7.1)
Keep-out and corridor          the abstract leaves the keep-out open below M4 and the corridor to the north
                               edge open on M5 and M7 (section 4)
Arcs among paths               paths and arcs are processed side by side, so an arc between two paths no
                               longer stops the vertex issue for about 131 cycles (Expander Specification,
                               sections 4.2 to 4.5)
``ID``                         reads 0x50450002; software tells the releases apart by its low 16 bits
``OUTPUT_STALLS`` (0x16)       new: cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low
``INPUT_WAITS`` (0x17)         new: cycles inside a partly received record with ``s_axis_tready`` high
                               and ``s_axis_tvalid`` low
``reg_ack``                    never rises for a request that the edge of the acknowledge samples low, and
                               falls at the first edge that samples ``reg_req`` low
``scan_en``, ``test_mode``     timed in shift mode against their 2.25 ns budget, each through a port
                               buffer
Short records                  paths of two vertices issue at one vertex every two cycles and short arcs
                               at one point a cycle a lane
Mixed record lengths           paths issue at one vertex every two cycles for every mix of lengths at
                               full input rate, since the reader holds up to 105 records ahead of issue
Joins near a reversal          the miter and inner points of a turn near 180 degrees lie at the exact
                               geometry's points within the tolerance of Expander Specification, section 6.4
=============================  ==========================================================================
