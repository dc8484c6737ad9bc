.. ----------------------------------------------------------------------
.. specification.rst: expander specification and plan
.. ----------------------------------------------------------------------

==============================================
Curvilinear Path and Circle Expander
==============================================

1. Design
=========

The expander is one channel of the curvilinear data path of the mask writer.
It reads path and arc records from a 128-bit AXI4-Stream input, turns each path
into the closed outline of its offset polygon and each arc or circle into
evenly spaced chord points, and writes the points to a 128-bit AXI4-Stream
output towards the fracture engine. The core runs at 1.2 GHz (833 ps) at the
SS corner (0.63 V, 100 C) of the ASAP7 kit. The block is hardened flat as the
level ``expander``, with eight SRAM macros.

Records flow west to east. The record reader writes the points of each path
into the point ring, a 512-point buffer built from the four point macros. The
vertex pipeline (segment unit, then join unit) issues one vertex every two
cycles and writes that vertex's left and right offset points into the side
rings exactly ``VERTEX_LATENCY`` cycles after it read the vertex. Arc records
go to the arc unit, whose CORDIC lanes write one point per cycle each into the
arc ring, which shares the left macros with the left sides of paths. Paths
and arcs are processed side by side, and the output packer emits every
record from its rings as one output record, in input order.

The interface, the record formats and the register map are given in
:doc:`interface`. The review of this plan is kept in :doc:`design_review`.

2. Interfaces
=============

The ports are grouped by interface in the table below. Budgets count from the
mean clock arrival at the registers.

=================  =========================================================  ======  ===========  ======================
Interface          Ports                                                      Edge    Clock        Budget
=================  =========================================================  ======  ===========  ======================
Input stream       ``s_axis_tdata[127:0]``, ``tvalid``, ``tlast``, ``tuser``  west    ``clk``      420 ps in
                   ``s_axis_tready``                                          west    ``clk``      420 ps out
Output stream      ``m_axis_tdata[127:0]``, ``tvalid``, ``tlast``, ``tuser``  east    ``clk``      330 ps out
                   ``m_axis_tready``                                          east    ``clk``      330 ps in
Register port      ``reg_req``, ``reg_we``, ``reg_addr[7:0]``,                north   ``cfg_clk``  2.25 ns in
                   ``reg_wdata[31:0]``
                   ``reg_ack``, ``reg_rdata[31:0]``                           north   ``cfg_clk``  2.25 ns out
Clocks, resets     ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``             north                asynchronous resets
Test               ``test_mode``, ``scan_en``, ``scan_in[15:0]``              north   shift        2.25 ns in shift
                   ``scan_out[15:0]``                                         north   shift        2.25 ns out shift
=================  =========================================================  ======  ===========  ======================

Both streams carry ``tuser`` on the first beat or word of every record. The
reader uses it to find records again after a reset or a framing error, and
the receiver of the output uses it to discard a record that a core reset cut
short.

3. Clocks, Resets and Modes
===========================

3.1 Clocks
----------

The clocks are listed below. The configuration clock is asynchronous to the
core clock.

===========  ============  ==============  =========================
Clock        Period func   Period shift    Uncertainty hold / setup
===========  ============  ==============  =========================
``clk``      0.833 ns      5.0 ns          8 ps / 25 ps
``cfg_clk``  5.0 ns        5.0 ns          8 ps / 150 ps
===========  ============  ==============  =========================

3.2 Modes
---------

There are two sign-off modes. In ``func`` both ``scan_en`` and ``test_mode``
are 0. In ``shift`` both are 1 and both clock pins run at 200 MHz. Capture
cycles are timed in ``func``. The ``shift`` constraints do not hold the two
controls by case analysis. Each is timed as an input with the budget of
section 2, so that its paths to the scan flops' ``SE`` pins, the clock
gates' test enables and the reset selects are timed at the 5 ns shift
period. ``scan_en`` takes the budget against both clocks, so that every
``SE`` pin is timed against its own clock. ``test_mode`` takes it against
``cfg_clk``, the clock of ``reg_ack``, which it reaches through the register
port's reset gate, and its ``clk`` registers are bound as crossings.

3.3 Resets
----------

Each reset pin passes a two-flop synchronizer of plain scan flops in its own
domain, so assertion and release both take effect two edges after the pin
changes. In ``test_mode`` the synchronizer outputs are replaced by the pins.
The core reset also passes a second two-flop synchronizer into the
``cfg_clk`` domain. Every flop has a synchronous reset or none, because no
ASAP7 scan flop has a reset pin. Control state is reset. Datapath registers
are not, since every value they hold is qualified by a reset valid bit.
Each clock gate is enabled by its unit enable or by its domain's reset, so
that every gated control flop sees the reset.

The minimum lengths below cover the synchronizers of both domains, one cycle
of synchronous reset, and the register-port handshake.

=============  ====================================================  ==========================================
Reset          Minimum low time                                      Reason
=============  ====================================================  ==========================================
``rst_n``      20 ns (24 ``clk`` periods and 4 ``cfg_clk`` periods)  two ``clk`` edges to assert, two
                                                                     ``cfg_clk`` edges for the ``cfg_clk`` side
                                                                     to see it, and margin for both
``cfg_rst_n``  20 ns (4 ``cfg_clk`` periods)                         two edges to assert and one to clear
=============  ====================================================  ==========================================

While the core is in reset, ``m_axis_tvalid`` is low, and ``s_axis_tready``
is low from the second reset cycle on, since it comes straight from a register
(Expander Interface, section 1.1).
While either domain is in reset, ``reg_ack`` is low.

A core reset alone discards every record in the block: the point ring, the
record queue, the vertex pipeline, the arc unit and the side rings. It clears
every counter and the output sequence number and returns the reader to
looking for a header. The SRAM contents are left as they are, since nothing
reads a word that was not written after the reset. After the reset the reader
drops input beats up to the next beat with ``s_axis_tuser`` set, so a sender
that was not reset loses only the record it was sending. An output record cut
by the reset is never finished. The next output word is a header with
``m_axis_tuser`` set.

A register-port reset alone returns the ``cfg_clk`` side to idle with
``reg_ack`` low. The core's registers and traffic are not affected. A request
that had already been forwarded is completed by the core, and the requester
retries it after the reset.

3.4 Register-port crossing
--------------------------

The register file lives in the core domain. Every register-port input is
captured in a ``cfg_clk`` flop at the port. The ``cfg_clk`` side takes one
request at a time, holds its address, write enable and data in registers, and
raises a level request that crosses into the core through a two-flop
synchronizer. The core performs the access once on the rising request, loads
a read-data holding register that has no reset, and raises its acknowledge,
which returns through a two-flop synchronizer. The ``cfg_clk`` side then loads
``reg_rdata`` from the holding register and raises ``reg_ack``. After
``reg_req`` falls it drops ``reg_ack``, drops its request, and accepts no new
request until the core's acknowledge has fallen. A core reset during a
transfer therefore either leaves the access to be performed again when the
reset ends, or lets it finish with the right data. It never acknowledges a
request with the data of the one before.

4. Units and Pipeline
=====================

4.1 Units
---------

The units and their modules are listed below. Every module is one file. SRAMs,
clock gates and synchronizers sit behind wrappers.

==================  ============================================  ===================================================================
Unit                Module                                        Contents
==================  ============================================  ===================================================================
Record reader       ``record_reader``                             input skid buffer, framing, header decode and checks,
                                                                  duplicate-vertex removal, point-ring writes, record queue
Vertex issue        ``vertex_issue``                              issue slots, point-ring reads, parameter writes, ``hw^2``
                                                                  and ``L^2``, record order
Point buffers       ``point_buffer``                              wrapper of ``fakeram7_128x64``, four instances
Segment unit        ``segment_unit``                              delta to binary32, squared length, reciprocal square root,
                                                                  tangent, normal and extension vectors
Join unit           ``join_unit``                                 miter offset, limit test, square join, inner test,
                                                                  end caps, rounding to the grid
Arc unit            ``arc_unit``, ``arc_setup``, ``cordic_lane``  chord count and step per record, ``ARC_LANES`` CORDIC lanes
                    ``fp_div_folded``
Output packer       ``output_packer``                             side rings, output sequencing, header word
Side buffers        ``side_buffer``                               wrapper of ``fakeram_256x128``, four instances
Register block      ``reg_block``                                 register file, crossing handshake, counters
Arithmetic          ``fp_add``, ``fp_mul``, ``fp_div``,           binary32 operators, each pipelined to a fixed depth
                    ``fp_rsqrt``, ``fp_from_int``,
                    ``fp_to_grid``
Wrappers            ``clock_gate``, ``sync_2ff``                  ASAP7 ICG cell, two-flop synchronizer
==================  ============================================  ===================================================================

4.2 Point ring and record queue
-------------------------------

The four point macros form one ring of 512 point positions. Position ``j``
lies in macro ``{j[8], j[0]}`` at word ``j[7:1]``, so two consecutive
positions always lie in different macros. The reader writes the kept points
of a beat in one cycle. An issue slot reads its two points in one cycle. A
write waits only in a cycle in which the issuer reads one of its macros, and
a position is free again once the issue point has passed it. An accepted path
starts at the position after the last point of the accepted path before it,
so the issuer takes the start of a record from its own release pointer.

A record is issued only after it has been received whole and accepted. A path
is accepted with its last point beat, while its last points still wait in the
write stage. That write goes in the next cycle unless the issuer reads then,
and a cycle with a read starts no slot, so the record's first read always
follows it.

The record queue holds the accepted records that have not started issue,
together with the record being received, up to ``QUEUE_DEPTH`` (105)
records. The head record is held in a register, which is loaded from the store
of 104 entries behind it when the head record starts, or straight from the reader
when a record is accepted into an empty queue. Either way a record is at the
head in the cycle after its acceptance, and the parameter write of section
4.3 reads the head without a multiplexer. The record being received is
assembled in the store's tail entry. The radius and start angle of an arc
are kept in a separate arc queue of ``ARC_QUEUE_DEPTH`` (52) entries, which
counts the arc being received in the same way. The reader takes a header
only while the store has a free entry, and an arc header only while the arc
queue has one as well. The fields are listed below.

=========  ====  ===================  ======================  ===========
Field      Bits  Path                 Arc                     Queue
=========  ====  ===================  ======================  ===========
kind       1     path                 arc                     record
mode       1     join mode            --                      record
count      9     kept points          --                      record
word 0     32    ``hw``               ``cx``                  record
word 1     32    ``L``                ``cy``                  record
word 4     32    ``es``               sweep ``s``             record
word 5     32    ``ee``               error bound ``e``       record
word 2     32    --                   radius ``r``            arc
word 3     32    --                   start angle ``a0``      arc
=========  ====  ===================  ======================  ===========

Reads come at most every second cycle, so the reader takes at least one
point beat in two cycles, and a path of ``N`` distinct points takes at most
``2 ceil(N/2) + 2`` cycles to receive, no more than the ``2N`` cycles of its
issue. Once the reader is ahead of the issue at full input rate it therefore
falls behind only while it waits for the ring or for the queue. A wait for
the ring leaves at least 510 points, over 1,000 cycles of issue, ahead of the
reader, so it never delays the issue. The queue is sized so that a wait for
it never does either.

An arc is handed off while the path before it issues, so it holds a place in
the queue but no issue cycle. The queue is therefore sized for the stream
that puts the least issue behind its places: a path of 256 points that waits
behind two-point paths with an arc after each of them, which hold four cycles
of issue for every two places. Every arc takes an arc-queue entry as well, so
the arc queue must hold the arcs of a full queue, or it stops the reader
while the record queue still has places.

Cycles are counted from the first read of the head record (cycle 0), which
frees a place, so a header that waits for a place is taken in cycle 1. The
arc behind the head path is handed off in cycle 1, so an arc header that
waits for an arc entry is taken in cycle 2. With ``P`` paths ahead of the
long path, the started one among them, and the long path's header taken in
cycle ``h``, its 128 point beats follow from cycle ``h + 2``, and without
write waits the path is accepted in cycle ``h + 129``. The paths ahead read
the ring until cycle ``4P - 2``, so the long path's first read must come in
cycle ``4P``. A path is read at the earliest two cycles after its
acceptance, so it must be accepted by cycle ``4P - 2``, which leaves ``4P -
131 - h`` cycles for write waits. A full queue of 105 places holds 53 paths
and the 52 arcs after all but the last of them. The arc after the last path
waits for an arc entry and is taken in cycles 2 and 3, so the long path's
header comes in cycle 4.

A point beat waits one cycle when an issue read of that cycle uses one of its
macros, which happens while the read and the write lie in the same half of
the ring (bit 8 of the position), and always when the read pair straddles
positions 255 and 256. The waits are counted cycle by cycle for every start
position of the queued paths by ``tests/vertex/count_write_waits.py``, which
fails unless ``QUEUE_DEPTH`` and ``ARC_QUEUE_DEPTH`` are the least depths
that meet the bound. The counts around the bound are given below.

===========  =========  =====  ======  =============  ============================  =======
Queue depth  Arc queue  Paths  Header  Waits allowed  Waits at worst start          Result
===========  =========  =====  ======  =============  ============================  =======
104          52         52     1       76             78 (first queued path 509)    gap
105          52         53     4       77             77 (first queued path 507)    no gap
105          51         52     4       73             78 (first queued path 507)    gap
===========  =========  =====  ======  =============  ============================  =======

``QUEUE_DEPTH`` is therefore 105 and ``ARC_QUEUE_DEPTH`` 52. Every other
stream leaves more issue behind a full queue. Longer records hold more issue
for each place, fewer arcs leave more places to paths, and the arc queue
keeps at least 53 of the 105 places for paths. An arc needs its six words
wherever it waits. Keeping it whole in the arc queue, with only its kind in
the record queue, would save 10 bits for each arc (520 bits) but needs a
second head register and a multiplexer ahead of the parameter write, so the
arc keeps its place. The issue-rate test of the vertex unit runs the case
without arcs on the whole design at full input rate, together with runs of 2
to 8, 2 and 3 vertices between paths of 256, and checks that no issue gap
follows the first vertex. Paths whose points are largely repeated take
longer to receive than to issue and are outside this bound, as are streams
whose first records are short, since the reader can only get ahead while a
record issues.

Arc records arrive every second cycle at most, which is the rate at which the
set-up accepts them. The issuer hands an arc off into the arc unit's wait
queue (section 4.5) while it has room, one arc a cycle, so an arc that
follows another holds one issue cycle until the wait queue is full and two
after that.

``tests/vertex/run_mixed_kinds.py`` measures streams of both kinds on the
whole design at full input rate, with the issue span against the two rates'
work (two cycles a vertex and one a group of ``ARC_LANES`` points of each arc
between the first and the last path). Three runs of 40 to 60 two-point paths
between paths of 256 vertices, with an arc after every ``k``-th path, give
the results below. The longest issue gap is two cycles in every run.

==============  ====================  =====================
Arc after       Span/work, one lane   Span/work, two lanes
==============  ====================  =====================
every path      0.893                 0.943
every 2nd path  0.944                 0.971
every 3rd path  0.962                 0.980
every 4th path  0.972                 0.985
every 6th path  0.981                 0.990
==============  ====================  =====================

Streams with two or more arcs after every path fill the arc queue with fewer
than 53 paths queued, and runs of more than about 100 pairs of a path and an
arc fill the record order (section 4.4), because the output takes longer to
emit a pair than the input takes to deliver it. Both are outside the bound.

4.3 Vertex pipeline
-------------------

A path record with ``N'`` kept points takes ``N'`` issue slots of two cycles.
Slot ``k`` reads the segment from ``P_k`` to ``P_k+1``, and the last slot
reads the last segment again, with the end extension in place of the start
extension. Issue waits only for an accepted record at the queue head, room
in the side rings and room in the record order, never after the first slot
of a record. An arc at the queue head waits for room in the arc unit's
wait queue and in the record order, and the paths behind it wait with it.

Per-record parameters are written at a record's first slot and indexed by a
three-bit tag that every vertex carries and that the issuer counts up with
each path record. Each consuming unit keeps its own entries, as listed below.

===============  ================================  =======  ===============
Unit             Fields                            Entries  Index
===============  ================================  =======  ===============
Segment unit     ``hw``, ``es``, ``ee``            4        tag bits 1 and 0
Join unit        ``hw^2``, ``L^2``, join mode      8        tag
===============  ================================  =======  ===============

The issuer squares ``hw`` and ``L`` in one multiplier, from the head of the
record queue, after a delay of five cycles. The join unit forms ``2 hw^2``
from ``hw^2`` by raising its exponent by one, or as infinity from an exponent
of 254, which equals the binary32 product because ``hw^2`` is never negative,
subnormal or NaN.

The segment and join units register the parameter write at their boundary:
the write enable and tag, which are registers in the issuer, and the fields,
which come from the head of the record queue for the segment unit and from
the multiplier's result and hold registers for the join unit, each drive one
register in the unit, and the unit decodes the tag and fans the write out to
its entries from these registers, the segment unit through one more stage.
The data registers load in every cycle, so the issuer reaches no enable of
the files. The timing of a record's parameter writes is given below, in
cycles counted from the point-ring read of the record's first slot (cycle 0,
the record's first vertex issue), and that of its last reads from the
point-ring read of its end slot. A load or a write takes place at the clock
edge that ends the cycle given.

.. table:: Parameter writes and reads

   ===============================================  =====  ==================
   Event                                            Cycle  Unit
   ===============================================  =====  ==================
   Write enable, tag and fields from the issuer     0      vertex issue
   Boundary registers loaded                        0      segment
   Second stage loaded                              1      segment
   Entries written                                  2      segment
   First vertex enters the segment unit             2      segment
   ``hw``, then ``L`` into the multiplier           5, 6   vertex issue
   ``hw^2`` held, ``L^2`` from the multiplier,      9      vertex issue
   write enable, tag and mode
   Boundary registers loaded                        9      join
   Entries written                                  10     join
   First read: ``hw``                               15     segment
   First read: ``es`` or ``ee``                     16     segment
   First read: ``hw^2``                             27     join
   Last read: ``es`` or ``ee``, from the end slot   16     segment
   Last read: mode, from the end slot               40     join
   ===============================================  =====  ==================

An entry holds the new record from cycle 3 on in the segment unit and from
cycle 11 on in the join unit, so the earliest reads have margins of 12 and 16
cycles. Tags are never waited for. Slots come at most every second cycle and
a record takes two slots at least, so the record four places on reads the
point ring no earlier than 14 cycles after a record's end slot, and the
record eight places on no earlier than 30 cycles after it. Each writes its
entries no earlier than the edge that ends the record's last read of them (16
and 40 cycles after the end slot), and a lookup at the same edge as a write
takes the old entry, so a record loaded while another is in flight cannot
change the parameters of the earlier one. The end vertex of a record leaves
the join unit 46 cycles after its end slot, after the record eight places on
has started, which is harmless because no tag is read after the join unit's
last lookup. Back-to-back records of two points issue their first slots four
cycles apart, so up to 13 path records are in flight. Arcs keep their
parameters in the arc unit (section 4.5) and take no tag, so an arc between
two paths only lengthens the margins.

Because a vertex comes at most every second cycle, most operators serve two
operations of the same vertex in consecutive cycles: the x and then the y
component, or two products that meet later, such as the dot and cross
products or ``L^2 den`` and ``2 hw^2 q``. The squares, the conversion, the
reciprocal square root, the divider and ``hw^2 + n1.n2`` have their own
instances, because sharing them would cost a cycle on the longest chain.
The sharp join of section 6.4 needs three more products while the divider
runs: ``cross^2`` and ``2 hw^2 (hw^2 - dot)`` share one multiplier, and
``min(sq1, sq2) |cross|`` has a second one to itself. Wide values that wait
many cycles are kept in delay lines of half width, the x part followed by the
y part.

The stage budget is given below. ``VERTEX_LATENCY`` is 48 cycles, the limit.

.. table:: Vertex pipeline stages

   ===================================================  ======
   Step                                                 Stages
   ===================================================  ======
   Point-ring read and registered read data             2
   33-bit delta and conversion to binary32              3
   Squares and their sum                                5
   Reciprocal square root (seed, one Newton step)       9
   Tangent ``(hw d) r`` and extension ``(ext d) r``     3
   Register across the keep-out, operand selects and    3
   the join unit's output register
   Dot and cross products, ``hw^2 + n1.n2``             7
   Division ``hw^2 / den``                              9
   Miter vector                                         3
   Rounding onto the grid                               2
   Side-ring write                                      2
   Total, ``VERTEX_LATENCY`` (limit 48)                 48
   ===================================================  ======

4.4 Side rings and output
-------------------------

The side macros hold three rings of words of two points, listed below. Word
``w`` of a ring lies in macro ``w[0]``, so consecutive words alternate
between the two macros of a side.

===========  ===========  =======  =====================  ==============================
Ring         Macros       Words    Address of word ``w``  Contents
===========  ===========  =======  =====================  ==============================
Left         left pair    384      ``w[8:1]``             left sides of paths
Arc          left pair    128      ``192 + w[6:1]``       arc points
Right        right pair   512      ``w[8:1]``             right sides of paths
===========  ===========  =======  =====================  ==============================

A ring writes a word when both of its points are known, and the last half
word of a record with its last point. Writes come at a fixed latency and take
priority. The packer reads one word a cycle from the macro that is not being
written. The issuer admits a vertex only while the left and right rings each
have room for every word in flight (29 words), so a write never finds a full
ring. The left side of a path of 256 vertices takes 256 words at most, so the
left ring holds it with that room to spare. A lane group fills one arc-ring
word with two lanes and half a word with one, and the arc unit counts it as
one word either way. A group is issued only while the arc ring has room for
every group in flight, the new group and 16 words more, which is 47 words at
most.

The vertex pipeline and the arc lanes both write the left macros, in
different cycles. A vertex reaches the packer 46 cycles after its point-ring
read and a lane group 30 cycles after its issue (``LANE_LATENCY``), so the
arc unit issues no group 16 cycles after a point-ring read. While a path
issues at full rate, the lanes therefore produce a group in every second
cycle.

A path record is emitted once its end vertex is written. The header word is
followed by the left side forward, which ends with the end cap, and then by
the right side backward. When the left count is odd, the right side is
realigned by one point. An arc record's header is emitted as soon as its point
count is known, and its points follow as they are written, so an arc of any
length streams through the arc ring.

The record order keeps the kind of each record from its first vertex issue
(a path) or from its hand-off to the arc unit (an arc) until the packer
starts it. It holds 194 records (``ORDER_DEPTH``), at most 97 of them paths
(``ORDER_PATHS``) and 97 of them arcs (``ORDER_ARCS``), and the packer keeps
the point counts of 98 paths and the header reports of 98 arcs, one more of
each than the order holds. Paths of two vertices alone spend about 47 cycles
in the order at full rate, so at most 12 are in it. An arc spends its wait
for the command register, the register's cycle, the set-up's 53 and the
lanes' 30 in the order before its header report.

The records that follow a long record wait in the order while it is emitted.
A path of 256 vertices whose joins put one point on each side is emitted
from about 50 cycles after its end slot and takes 257 words, and paths of
two vertices behind it enter the order every four cycles in the meantime.
Measured on the whole design at full input rate, runs of 50 to 800 such
paths after a path of 250 to 256 vertices keep at most 97 paths in the
order, and 96 path places stop the issue for six cycles, so ``ORDER_PATHS``
is 97. A long path whose joins put two points on each side takes as many
output words as issue cycles, so the records behind it cannot keep the full
issue rate, and they stop the issue once they fill the 97 path places. Paths
with an arc after each put as many arcs as paths in the order, so
``ORDER_ARCS`` equals ``ORDER_PATHS``.

4.5 Arc unit
------------

The arc unit registers an arc record at its boundary. The issuer hands a
record off into a wait queue of ``ARC_WAIT_DEPTH`` (6) records, one a cycle
while the queue has room. Whenever the command register is empty, it loads
the oldest waiting record, or the record of the hand-off when none waits,
and holds it until ``arc_setup`` accepts it. The ready that the issuer sees
is the wait queue's full flag, a register, and the set-up's first stage and
divider are driven from the command register. The register adds one cycle
to every arc and no gap between arcs.

``arc_setup`` derives the chord count and the angle step of an arc record
while the lanes still produce the points of the records before. It accepts
a record in every second cycle, which is the rate at which arc records of
two beats arrive, and delivers the result 53 cycles after the accept for
every record, rejected and trivial ones included. Each operator serves one
operation of an arc in even cycles and one in odd cycles, as the vertex
pipeline's operators do. The schedule is given below, in cycles from the
accept (cycle 0).

.. table:: Arc set-up schedule

   =======================  ===============================================  ========
   Operator                 Operations                                       Cycles
   =======================  ===============================================  ========
   ``fp_div_folded``        ``q = r / (8 e)``, seven stages of two digits    0 to 14
   seed table               ``y0``, ``y0s`` and ``h = q / 2`` from ``q``     15
   multiplier 1             ``t = h y0s``, then ``sr = sf C``                16, 23
   ``newton_factor``        ``1.5 - t``                                      19
   multiplier 2             ``y1 = (1.5 - t) y0``                            20
   multiplier 3             ``k = q Cm``, then ``w = q y1``                  22, 23
   multiplier 4             ``p = sf k``, then ``m = sr w``                  25, 26
   chord count              ``n`` and the reject test (section 6.6)          30
   step divider             ``floor(|s| 2^18 / n)``, eleven stages of two    31 to 52
                            digits
   =======================  ===============================================  ========

The set-up's clock (``setup_clk``) runs while a record is in the set-up or
waits to enter it. A result that the lanes have not taken stops the clock,
and with it every record in the set-up, until the lanes take it.

The lanes keep 16 record entries (scaled radius, ``cx``, ``cy`` and point
count). An entry is written when the lanes take the set-up result, read only
by that record's groups, and freed when the record's last group has passed
the header's read, ``LANE_LATENCY + 1`` cycles after a record of two groups
was taken. Lane ``j`` of ``ARC_LANES`` produces points ``j``,
``j + ARC_LANES``, and so on, one point per cycle, and the lanes take the next
record in the cycle of the last group of the one before. With one lane, as
built, arcs of every point count back to back at full input rate keep the
lane busy while the output is ready. Two lanes idle in one cycle of two on
arcs of two points, which take two cycles of input for one group, and one
lane idles in the last group of an arc of odd point count.

Two lanes write an arc-ring word in every cycle, and the packer takes two
cycles more than the lanes for each arc, one for the header word and one in
which the next read would meet the write in the same macro. On long arcs
back to back the lanes therefore run ahead of the output by two words an
arc, until the arc ring holds all that the room rule of section 4.4 allows,
and they then keep the output's pace. Where the room runs short, the lanes
stop for an even number of cycles, because a stop of one cycle moves their
writes onto the macro that the packer reads next and costs the packer a
read cycle. Circles of 302 points back to back at full input rate give the
figures below, with the output always ready.

=======  ==================  ===============================  ================
Circles  ``ARC_ISSUE_SPAN``  Cycles x lanes per 1,000 points  Last output word
=======  ==================  ===============================  ================
30       4,529               999.8                            cycle 4,683
150      22,869              1,009.7                          cycle 23,043
=======  ==================  ===============================  ================

The last word is counted in cycles from the edge that takes the first input
beat. With 150 circles it leaves one cycle later than with an arc ring large
enough for the whole lead of 326 words.

Records leave the record queue in order, an arc as soon as the wait queue
and the record order (section 4.4) have room, and a path at its first
vertex issue. The set-up of an arc therefore runs while the records ahead
of it issue, and the paths behind it issue while the lanes produce its
points. The two kinds write rings of their own (section 4.4), and the packer
emits each record from its ring in the record order, so neither waits for
the other to drain. Arcs of two points back to back keep all 16 lane entries
in use.

A long arc holds the lanes for its whole length. The set-up result of the
arc after it then waits, which stops the set-up, and the next arcs wait in
the command register and the wait queue. Only an arc that finds the wait
queue full holds the queue head, and with it the paths behind it, until the
long arc's last group. A circle of 65,536 points followed by an arc, 40
two-point paths, two more arcs and a path of 256 points therefore holds no
path, and the issue waits only for the long path to be received, because
the short paths ahead of it leave the reader no time to get ahead (section
4.2).

5. Memories
===========

The eight macros are listed below. Every read is registered in the cycle after
the read.

=================  ====================  =====  =============  ============================
Use                Macro                 Count  Size (um)      Words x bits
=================  ====================  =====  =============  ============================
Point ring         ``fakeram7_128x64``   4      16.72 x 21.60  128 x 64, one point a word
Side rings         ``fakeram_256x128``   4      16.72 x 84.00  256 x 128, two points a word
=================  ====================  =====  =============  ============================

Both macros have one read-write port with every pin on the west edge on M4, a
clock-to-output of 218 ps and 50 ps of setup and hold, and a typical-only
Liberty view. Their timing carries a 10% derate, and figures that rest on them
are estimates. The kit has no simulation model of ``fakeram7_128x64``. The
project's model writes the whole word and returns the old word on a read of
the address being written.

6. Arithmetic
=============

6.1 Binary32 rules
------------------

Offset arithmetic is IEEE 754 binary32. Every operation rounds to nearest,
ties to even, and no operation is fused. A subnormal input is read as a zero
of the same sign. A result is first rounded to 24 significant bits as if the
exponent range were unbounded. If its magnitude is then below 2^-126, it is
replaced by a zero with the sign of the exact result, and if it is 2^128 or
more it becomes an infinity. Special values follow IEEE 754. Every NaN result
is the quiet NaN ``0x7FC00000``. An exact zero sum is +0 unless both operands
are -0.

The operators and their depths are listed below. Each result comes from a
register.

=================  =====================================================  =====
Operator           Result                                                 Depth
=================  =====================================================  =====
``fp_add``         ``a + b`` (subtraction flips the sign of ``b``)        2
``fp_mul``         ``a * b``                                              3
``fp_div``         ``a / b``, the correctly rounded quotient              9
``fp_from_int``    a 33-bit signed integer, rounded to binary32           2
``fp_rsqrt``       the reciprocal square root of section 6.2              9
``fp_to_grid``     ``p + off`` rounded to an integer (section 6.3)        2
=================  =====================================================  =====

6.2 Reciprocal square root
--------------------------

The reciprocal square root is not an IEEE operation, so it is defined here as
a seed table and one Newton step. An input of +0 or -0 gives +inf, a negative
input gives NaN, +inf gives +0 and NaN gives NaN. Otherwise let
``x = 1.m * 2^E`` and ``a = E mod 2``, so that ``E - a`` is even. The seed
index is ``i = 128 a + m[22:16]``, and with ``j = m[22:16]`` the table entry is

.. math::

   S_i = \left\lfloor \frac{4096}{\sqrt{(1 + (j + 0.5)/128)\,2^a}} + 0.5 \right\rfloor

a 12-bit integer between 2050 and 4088. The seed and its square are exact:
``y0 = S_i 2^-12 2^(-(E-a)/2)`` and ``y0s = S_i^2 2^-24 2^-(E-a)``, the latter
flushed to +0 below 2^-126. The Newton step is then, in binary32 operations,
``h = x * 0.5``, ``t = h * y0s``, ``b = 1.5 - t`` and ``y1 = y0 * b``. The
table is generated into ``fp_rsqrt_seed`` by ``model/gen_rsqrt_seed.py``.
The relative error of ``y1`` is below about 2^-16 for ``x`` from 2^-125 up to
2^126.

6.3 Rounding onto the grid
--------------------------

A final coordinate is the exact sum of the integer ``p`` and the binary32
offset, rounded to the nearest integer with ties to even on the sum, not on the
offset alone (``p = 1``, ``off = 0.5`` gives 2). A sum outside the signed
32-bit range saturates to the nearer bound. An infinite offset saturates to
the bound of its sign, and a NaN offset leaves ``p`` unchanged. Each of these
three cases counts one in ``POINTS_CLAMPED``.

The first stage turns the offset into an integer addend, rounded against the
parity of ``p`` for ties, and the second stage adds it to ``p``. A NaN offset enters
as an addend of zero, and an offset of 2^32 or more as an addend of 2^32 with
the offset's sign, which no point brings back into range. The second stage
then saturates on the carry out of its adder alone.

6.4 Path offsets
----------------

Each slot forms its segment ``d`` from point ``A`` to point ``B`` and the
values below, in this order of binary32 operations.

.. code-block:: text

   dx = from_int(B.x - A.x)          dy = from_int(B.y - A.y)
   sq = dx*dx + dy*dy                r  = rsqrt(sq)
   t  = ((hw*dx)*r, (hw*dy)*r)       n  = (-t.y, t.x)
   v  = ((ext*dx)*r, (ext*dy)*r)     ext = -es (start), +ee (end), +0 otherwise

The start vertex places ``P + (n + v)`` on the left and ``P + (-n + v)`` on the
right. The end vertex places the same two points, in that order, at the end of
the left side, where they form the end cap. An interior vertex uses the
previous segment (index 1) and the current one (index 2). The join is sharp
when ``dot < 0``, and a sharp join takes the second form of ``den``, ``m``
and the two length tests:

.. code-block:: text

   dot   = t1.x*t2.x + t1.y*t2.y
   cross = t1.x*t2.y - t1.y*t2.x
   sq    = min(sq1, sq2)

   not sharp:
   den   = hw2 + dot                 q = hw2 / den
   m     = ((n1.x + n2.x)*q, (n1.y + n2.y)*q)
   over_limit = 2hw2 > L2*den
   over_inner = 2hw2*q > sq

   sharp:
   den   = hw2 - dot                 k = hw2 / cross
   m     = ((t2.x - t1.x)*k, (t2.y - t1.y)*k)
   G     = 2hw2*den
   over_limit = G > L2*(cross*cross)
   over_inner = G*|k| > sq*|cross|

   reversal   = dot < 0  and  2^20 |cross| <= |dot|
   no_miter   = den <= 0  or  reversal
   squared    = mode = square  or  no_miter  or  over_limit
   inner_long = no_miter  or  over_inner

The outer side is the left one when ``cross < 0`` and the right one otherwise,
and ``s`` is +1 for left and -1 for right. The outer side receives
``P + s m`` when the join is not squared. A squared join places ``P + s n1``
and ``P + s n2`` when ``dot > 0``, and ``P + (s n1 + t1)`` and
``P + (s n2 - t2)`` otherwise, so a squared join never reaches beyond the
miter point at turns below 90 degrees. The inner side receives ``P - s m``,
or ``P - s n1`` and ``P - s n2`` when the inner miter would be longer than one
of the two segments, so the outline of a sharp turn stays near the path.
Comparisons are of binary32 values, false for NaN, with -0 equal to +0. The
product ``2^20 |cross|`` is exact, with neither rounding nor a range limit.

Both forms give the same point in exact arithmetic. With ``|t1| = |t2| = hw``,
``hw2 + dot`` equals ``cross^2 / (hw2 - dot)``, so in both forms
``over_limit`` and ``over_inner`` compare the squared miter length
``2 hw2 hw2 / (hw2 + dot)`` with ``L2 hw2`` and with ``sq``. The sharp miter
vector meets ``m.n1 = m.n2 = hw2`` for any two tangents, so the miter point
is where the two offset edges of the computed normals cross.

The sharp form is needed because the tangent lengths carry the reciprocal
square root's error of up to 2^-17, while their directions carry only the
roundings of the conversion and of the two scalings. A turn ``theta`` radian
short of a reversal has ``hw2 + dot`` of about ``hw^2 theta^2 / 2``, against
a length error of up to about ``hw^2 2^-16`` in it, and ``n1 + n2`` cancels
in the same way. The sharp form adds only terms of one sign (``hw2 - dot``
is ``hw2 + |dot|``, and ``t2 - t1`` is close to ``2 t2``), so the length
error only moves each offset edge by up to ``hw 2^-17``. Every join point
then lies within 1.5 grid units plus ``(2^-12 + 8 x 2^-24 / theta)`` of the
miter length of the exact point, for every turn outside the reversal rule
and away from the two decisions. In the reference model's test of turns from
2^-19 to 2^-4 radian short of a reversal, no error beyond the rounding onto
the grid exceeds a fifth of the miter term. A join whose miter length lies
close to ``L hw`` or to the shorter segment can take either decision.

The products of a sharp join neither flush to zero nor overflow for half
widths from 2^-21 to 2^26. Below 2^-21 ``cross*cross`` can flush to zero,
which squares the join, and below about 2^-32 ``G`` and ``G*|k|`` flush as
well. Every point of such a join lies within two grid units of the vertex.
Above 2^26 ``G*|k|`` can overflow. An infinite side of a comparison is then
larger than the finite one in exact arithmetic as well, so the decisions
hold up to 2^31, where both sides of a test can overflow and the comparison
is false. A join that is not sharp has ``den`` of at least ``hw2`` and no
limit of its own inside that of the tangents.

The reversal test looks at the directions of the tangents. At an exact
reversal their roundings, with those of the two products, bound ``|cross|``
by ``7 x 2^-24 |dot|``, so the tolerance of 2^-20 finds every exact reversal
with a margin of two. This holds for every half width from 2^-62 to 2^64.
Outside that range the tangent products underflow or overflow, and every
offset rounds to zero or saturates.

A turn within ``atan(2^-20)``, about 10^-6 radian, of a reversal is squared
as one, and its inner side takes the two normal offsets. Exact arithmetic
does the same unless ``L`` exceeds 2^21 or both segments are longer than
``2^21 hw``, so only then does the rule change an outline. Such a turn gets
the square end where a miter between ``2^21 hw`` and ``L hw`` long would be
drawn, and the normal offsets where the inner miter point would lie
``2^21 hw`` or more from the vertex.

The output polygon is the left side in write order, then the right side in
reverse order.

6.5 Degenerate inputs
---------------------

The results of degenerate inputs are given below.

=====================================  ======================================================================
Input                                  Result
=====================================  ======================================================================
Repeated vertex                        dropped by the reader, so no segment has zero length
Path left with one distinct vertex     record rejected, counted in ``RECORDS_REJECTED``, no output
180-degree reversal                    square end on the outer side, the two normal offsets on the inner side,
                                       at every miter limit
Turn near 180 degrees                  sharp form of section 6.4, with the normal offsets on the inner side once
                                       the miter is longer than a segment
Zero half width                        every offset is zero, the extensions still apply along the tangent
Zero radius                            ``n = 1``, two points at the center
Zero sweep                             ``n = 1``, two equal points
Chord-error bound zero, negative or    record rejected
not finite
Chord count above 65,535               record rejected
``r/(8e)`` of 2^43 or more             record rejected, since the chord angle is below 3.5 CORDIC counts
Point beyond the signed 32-bit range   saturated, counted in ``POINTS_CLAMPED``
=====================================  ======================================================================

6.6 Arcs
--------

``arc_setup`` derives the chord count ``n`` of an arc from the radius ``r``,
the sweep ``s`` and the chord-error bound ``e``. With ``sf = from_int(|s|)``
it computes, in binary32,

.. code-block:: text

   q  = r / (8 e)              w = q * rsqrt(q)
   sr = sf * C                 m = sr * w
   p  = (q * Cm) * sf

with the constants below.

=========  ==============  ===============================================
Constant   Value           Definition
=========  ==============  ===============================================
``C``      ``0x34C912FF``  2 pi 2^-24 (1 + 2^-14), rounded up
``Cm``     ``0x29ECE28D``  3 (2 pi)^2 2^-50 (1 + 2^-14), rounded up
=========  ==============  ===============================================

With ``M`` and ``P`` the values of ``m`` and ``p`` truncated to 16 fraction
bits, the chord count is ``n = floor(M + P) + 1``, or 1 when the radius or the
sweep is zero. The record is rejected when ``q`` is not a positive normal
number, when ``q`` is 2^43 or more, or when ``n`` would exceed 65,535. With a
zero radius or sweep ``n`` is 1 and ``q`` is not checked.

The angle step is the integer ``sign(s) floor(|s| 2^18 / n)`` in units of
2^-42 turn, sixteen bits finer than the CORDIC angle. Point ``k`` lies at
``a0 2^18 + k step`` for ``k < n``, and the last point at exactly
``(a0 + s) 2^18``. Each angle is rounded to 26 bits, halves upward, at the
CORDIC input (2^26 counts a turn). The accumulated step error stays below ``n`` 2^-16 counts,
so below one count for every ``n`` up to 65,535.

The count rule is derived as follows. Let ``theta = sqrt(8 e / r)`` be the
chord angle whose sagitta is ``e`` at most, since ``1 - cos x <= x^2 / 2``,
let ``g = 2 pi 2^-26`` be one count of the CORDIC angle, and let
``D = 2 pi |s| 2^-24 / n`` be the exact chord angle. Two consecutive points
before the last lie at most ``D`` apart before rounding, so rounding them to 26
bits gives less than ``D + g``. The last chord spans ``D`` plus the step error
of its first point, below one count, plus half a count of rounding, so every
chord through the computed angles is shorter than ``D + 1.5 g``. Its sagitta
is then below ``r (1 - cos(D/2 + 0.75 g))``, which is at most ``e`` when
``D <= theta - 1.5 g``, that is when

.. math::

   n \ge \frac{\mu}{1 - v}, \qquad
   \mu = \frac{2 \pi |s| 2^{-24}}{\theta}, \qquad
   v = \frac{1.5\,g}{\theta}

For ``v <= 1/2``, ``1 / (1 - v) <= 1 + 2 v``, so ``n >= mu + 2 v mu`` is
sufficient, and ``2 v mu = 3 g (2 pi |s| 2^-24) r / (8 e)`` is the exact value
of ``p``. A quotient below 2^43 gives a chord angle of more than 3.5 counts
and so ``v < 0.43``, which is why larger quotients are rejected. Below 1.5
counts no chord count meets ``e``.

The raise of 2^-14 in ``C`` and ``Cm`` covers the binary32 roundings. The
reciprocal square root errs low by less than 2^-17 over every significand of
both exponent parities, and the division and three products add at most
3.5 x 2^-24 to the shortfall of ``m``, so ``m`` and ``p`` exceed ``mu`` and
``2 v mu`` by a relative 2^-16 or more. That excess, with the 1 that the count
adds to ``floor(M + P)``, covers the truncation of ``m`` and ``p``, so
``n >= mu + 2 v mu`` holds in every accepted record. The margin raises the
count by ``3 g / theta``, which is 0.29% for a full circle of 65,535 chords.

The CORDIC works on integers. The angle plus an eighth of a turn gives the
quadrant in its top two bits, and the remainder, centred on zero, is the
rotation angle ``z``. The iteration starts from ``x = X0 = round(2^24 / K)``,
``y = 0`` and runs for ``i = 0 .. 23`` as

.. code-block:: text

   if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN_i
   else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN_i

with ``ATAN_i = round(atan(2^-i) 2^26 / 2 pi)``. The quadrant then maps
``(x, y)`` to ``(x, y)``, ``(-y, x)``, ``(-x, -y)`` or ``(y, -x)``. The point is
``(cx, cy) + (from_int(X) * rs, from_int(Y) * rs)`` rounded onto the grid,
with ``rs = r * 2^-24``.

The reference model measures the chord error of the exact arc through the
computed angles at 0.99983 ``e`` at most for radii of 10 to 10^6 grid units
and bounds of 0.05 to 10, and at 0.99987 ``e`` at most over the extremes of the
input range (the smallest accepted ``e`` for counts of 1 to 65,535, sweeps of
one unit to a full turn in both directions, and radii of 1 to 2.1 x 10^9).
Two further errors are separate from this bound. The 26-bit CORDIC, whose
shifts truncate and whose angle table is rounded, adds up to about
``r 2^-20``, and rounding onto the grid adds at most 0.71 grid units.

6.7 Divider
-----------

``fp_div`` divides the significands by radix-2 SRT with the digits -1, 0 and
+1. The partial remainder is held in carry-save form, 28 bits in two's
complement, and each digit is chosen from an estimate of its top four bits.
A dividend significand below the divisor significand is doubled and the
exponent lowered by one, so the quotient significand lies in [1, 2) and the
first digit is always +1. The 25 digits give the 24 significant bits and the
round bit. A negative final remainder takes one off the quotient, and the
sticky bit is set when the corrected remainder is not zero.

Each step forms its three candidate remainders, and the next digit of each,
before its own digit is known, so the digit only drives a final selection.
The quotient is converted on the fly. The quotient and the quotient less one
are kept modulo 2^22, and each stage appends the digits of the stage before
by a shift and a select, so no carry-propagate conversion is needed. The
stages are listed below.

.. table:: Divider stages

   =====  ====================================================================
   Stage  Contents
   =====  ====================================================================
   1      Special operands, exponent and its range flags, significand
          comparison; digits 1 to 4 for both dividend scalings, one of which
          the comparison selects at the end of the stage
   2-8    Three digits each (digits 5 to 25); conversion of the digits of the
          stage before
   9      Remainder sign and zero, the last three digits with the correction,
          rounding and packing
   =====  ====================================================================

In stage 9 the last three digits, less the correction, form the three low
quotient bits. When they are negative they borrow from the converted part,
which is then taken from the quotient less one. The rounding increment of the
converted part is formed while the remainder sign settles, so the rounded
significand is a selection among the quotient, the quotient less one and the
quotient plus one.

7. Floorplan
============

7.1 Outline
-----------

The core is a 1.5:1 rectangle sized for 54% utilization, where utilization is
the area of standard cells, taps and macros over the whole core. The plan
sized a core of about 200 x 133 um for about 7,000 um2 of cells. The
synthesized units take about three times that (section 9), so the core is
sized from the synthesized netlist. The height steps by whole rows that are
also whole M4 pitches, so that the side buffers keep their pins on track, and
the width makes up the area.

RTL changes need a reason from a report, a review or a failing test. The
outline is derived from the netlist of the RTL whose record queue holds an
arc after every two-point path (sections 4.2 to 4.5), with its record queue
of 105 records, its arc queue of 52, its record order of 194 entries and the
arc unit's wait queue of 6 (synthesized in run T23): 44,524.9 um2 of cells,
an estimate of 534.3 um2 of taps (1.2% of the cells) and 7,062.5 um2 of
macros at 54% give a core of **381.942 x 252.72 um** (96,524 um2, aspect
1.511). With a margin of 2.16 um on each side the die is **386.262 x 257.04
um, 99,285 um2**. The larger queues took the cells from 38,081.7 um2 (run
T22) to 44,524.9 um2, the record reader alone from about 8,300 to 13,407
um2, and with them the core from 355.428 x 237.60 um.
``flow/config.tcl`` holds the outline, and the floorplan stage prints the
outline that the present netlist would give beside it.

7.2 Regions
-----------

The regions follow the data flow from west to east and keep their places
relative to the edges and the keep-out. They are listed below.

===================  ======================================================================
Region               Placement
===================  ======================================================================
Point buffers        one column flush with the west edge, mirrored so that the pins face
                     east, vertically centred
Record reader        east of the point buffers
Segment unit         west of the keep-out, mostly south of it
Join unit            the band east of the keep-out and below the side buffers, deep enough
                     for the join unit to fill it to 50%
Side buffers         flush with the north and east edges, as two facing pairs (left and
                     arc rings west, right ring east), each pair sharing a pin channel of
                     12 um
Output packer        in and around the side-buffer channels, output stage by the east pins
Arc unit             the north band west of the side buffers, above the keep-out
Register block       north edge, near the register-port pins
===================  ======================================================================

The join unit is held to its band in global placement by an inclusive
placement region, which takes every cell whose name starts with
``u_join_unit``. The region ends with global placement, because the detailed
placer keeps every cell outside a group out of a region, and the clone
inverters and repair buffers that later stages add inside the band could
not be legalized. In run T7, without a region, the placer split the join unit into
several islands around the arc and output logic. The segment and arc units
are not held: the placer keeps every cell that is not in a region out of the
regions, and with all three regions the remaining cells (about 4,900 um2)
had too little room, so global placement diverged (trial T8a). The other
regions of the table are reported by the floorplan stage with their fill.

The band's depth follows the join unit's area (``join_band_fill_pct`` in
``flow/config.tcl``). Global placement spreads a unit over its whole
region, and in the core of run T18 a band down to the south edge held the
join unit at 31.7%, which drew its divider's selects across long wires: the
estimate at global placement read -1,584.5 ps. With the band at 55% (trial
T18b) it read -31.7 ps, and the south-east corner is left to the units
around the band. The band must also leave room for the buffers and
timing-driven padding that global placement adds to the unit. In run T20
they took the join unit from 8,457 to 9,638 um2, which needs a density
of 0.630 in a band at 55% (GPL-1004), the whole of the placer's target
(0.62, raised to 0.630 by its timing-driven step), and the placement
repair ended at -68.1 ps. At 50% (trial T20c) the same netlist ended it
at -11.6 ps.

The keep-out of 15 x 15 um is centred at 40% of the width and 55% of the
height. It is a hard placement blockage with routing blockages on M1 to M3,
and the rows and their rails stop at its edges. The chip reaches it through
the corridor of section 7.3.

7.3 Monitor corridor
--------------------

The chip's wires to the thermal and process monitor run in a corridor from
the keep-out's north side to the die's north edge, centred over the
keep-out's width. The corridor is a routing blockage for the block's router
on M5 and M7, the vertical signal layers above M4. M4 and M6 are horizontal
and stay open to the block, whose wires cross the corridor on them. The
grid's M5 and M7 straps keep the places that the grid gives them, and the
chip routes between them. The blockage is made in the power-grid stage after
``pdngen``, because ``pdngen`` removes its straps from any routing blockage.

The corridor is sized for the 16 signals planned for the monitor, on either
layer alone. A corridor under 5 um wide meets at most one pair of M5 straps
(5.4 um pitch) and one pair of M7 straps (10.8 um pitch). A pair is counted
as one span from the outer edge of one strap to that of the other, and it
blocks every track within half a wire width and one spacing of that span.
The tracks between the pair's two straps stay free, so the count is
conservative. The track at each edge of the corridor is lost as well,
because a wire there would lie closer to the block's obstruction than the
spacing rule allows. Each layer therefore needs the signals' tracks, the
tracks of one strap pair and two more. The corridor takes the larger width,
with its west edge on the M7 pitch, as derived below.

============================  ============  ============
Figure                        M5            M7
============================  ============  ============
Track pitch                   0.048 um      0.064 um
Wire width, spacing           0.024 um      0.032 um
Strap pair, edge to edge      0.312 um      1.632 um
Tracks blocked by a pair      8             27
Tracks needed                 26            45
Width needed                  1.248 um      2.880 um
Tracks in the corridor        60            45
Free tracks, pair inside      50 or more    17 or more
============================  ============  ============

The corridor is therefore 2.880 um wide. It is not obstructed in the
block's abstract on M5 and M7 beyond the block's own shapes (section 8.4).

7.4 Pins and layers
-------------------

Input-stream pins are on the west edge on M6, over the point buffers.
Output-stream pins are on the east edge on M4, south of the side buffers.
The register port, clocks, resets, scan and test pins are on the north edge
on M5, west of the side buffers, in two spans that end 2 um either side of
the monitor corridor. Signals route on M1 to M7. The power grid
has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh that carries power
only, with the block's supply pins on M9.

8. Implementation
=================

8.1 Flow
--------

The flow is the project's own Yosys and OpenROAD Tcl, one script per stage,
each saving its database in ``build/expander/``. The stages are listed below.

==============  =======================  ==========================================================
Stage           Script                   Work
==============  =======================  ==========================================================
synth           ``synth.tcl``            Yosys mapping to LVT and SLVT cells
floorplan       ``floorplan.tcl``        outline, macros, keep-out, pins, taps
pdn             ``pdn.tcl``              rails, M5 to M9 straps, macro grids, monitor corridor
scan            ``scan_replace.tcl``     every flop swapped for its scan twin
global-place    ``global_place.tcl``     timing-driven global placement
clone           ``clone.tcl``            copies of vertex-pipeline registers over 15 sinks
place           ``place.tcl``            timing repair, legalization
stitch          ``scan_stitch.tcl``      16 chains stitched by location
cts             ``cts.tcl``              clock trees, setup and hold repair
grt             ``global_route.tcl``     global routing on M2 to M7, repair on its parasitics
route           ``detail_route.tcl``     detailed routing, antenna check
eco             ``eco.sh``, ``eco.tcl``  repair on extracted parasitics, rerouting of changed nets
final           ``finish.tcl``           filler, netlist, abstract, SDC, extraction
==============  =======================  ==========================================================

Flops and clock gates are LVT, clock buffers SLVT, the other cells LVT or SLVT,
with SLVT held to at most 25% of the cells. RVT is not used, because RVT
cells on the critical paths of run T3 were about half again as slow as LVT.
Every flop is mapped to ``DFFHQNx1`` and
swapped after the floorplan for its scan twin ``SDFHx1``. The stitch stage
divides the ``clk`` flops into 15 west-to-east bands of equal count, one a
chain, and chain 15 holds the ``cfg_clk`` domain alone. Within a band the
flops go clock gate by clock gate, each group from north to south, so that
a chain crosses between gated trees at most three times. No chain ends on a
synchronizer's first stage.
The clock gates are ASAP7 ICG cells behind the ``clock_gate`` wrapper, one
for the vertex datapath, one for the arc set-up and one for the arc lanes,
with the test enable on ``scan_en``.

ABC maps each unit in one run, and each binary32 multiplier in a run of its
own. In one run per unit, area recovery lets every path grow towards the
unit's deepest path: in run T5 the multipliers' second stage, a carry-save
level and a 48-bit prefix adder, came out 25 cells deep and held the worst
setup paths. Mapped on its own, a multiplier is held to its own deepest
stage, and no multiplier endpoint of the synthesized netlist has less than
150 ps of slack (run T7). Mapping every binary32 operator so gave the best
timing but 154,968 logic cells, over the sign-off bar of 150,000; the
multipliers alone give 149,474.

In run T9 the arc unit's deepest path was 888 ps and the join unit's 880 ps
in ABC's own estimate, and the CORDIC iterations' prefix adders came out as
chains of 22 cells, the worst setup path of that run. From run T10 on, the
input cones of these register groups are mapped ahead of their unit, each
group in a run of its own: the CORDIC's first stage (iterations 0 to 2),
its iterations 3 to 22, and its last iteration with the quadrant swap; the
join unit's divider remainders (``stage_state``), its digits and its other
stage registers; and the first stage of the join unit's denominator adder
(``u_den``). The groups are
named by register: synthesis names a flop after a wire on its output, and
the flops of CORDIC stage 9 carry the name of stage 10's source wire. In
run T10 the CORDIC iterations mapped at 577 ps, the arc unit's remainder
at 685 ps, the divider stages at 800 ps and the join unit's remainder at
836 ps, for 165,513 cells and 55.4% utilization at the floorplan. The
divider's other stage registers form a cone too: mapped with the unit, the
first stage's significand compare came out as a ripple of MAJ cells that
missed setup at synthesis by up to 65 ps. The arc set-up's divider stages,
its quotient registers and its step stages are mapped the same way. In the
arc unit's run their digit and rounding logic ended 53.0 ps late at SS in
the synthesized netlist's own timing, and in runs of their own 217.5 ps or
more early.

The join unit's grid roundings are mapped the same way. In run T13 the
worst setup path ran through the second stage of a grid rounding, whose adder
had become a chain of eight MAJ cells, into a saturation select that drove 62
pins through one buffer. That stage is now a Kogge-Stone adder whose carry
out is its only select (section 6.3). The carry out is formed four times, one
copy for each group of result registers (bits 0 to 9, 10 to 19, 20 to 29, and
30 and 31 with the clamp flag), and each group is mapped in a run of its own,
since one run would merge the copies again. No select of the stage drives
more than 11 pins in trials J1 and J3. The unit's adders stay with the unit.
Their cones took the SLVT share at synthesis to 25.3% in trial J2 (all five
adders) and to 24.9% in trial J3 (``u_dot_cross`` and the second stage of
``u_den``), and J3 placed worse than J1, which maps the grid cones alone.

The table below compares the placement of run T14 with those of trials J1
and J3, at SS with ideal clocks and placement estimates. Slack is the
block's, and each count is of the join unit's flops that miss setup.

.. table:: Join unit at placement

   ================================  ============  ============  ============
   Figure                            T14           J1            J3
   ================================  ============  ============  ============
   worst setup slack                 -46.7 ps      -4.7 ps       -27.5 ps
   total negative slack              -6,521 ps     -48 ps        -1,353 ps
   grid rounding results             55            0             0
   ``u_den``, both stages            26            0             2
   ``u_dot_cross``, both stages      7             0             11
   divider (``u_quotient``)          265           27            117
   other join-unit flops             91            3             22
   synthesized cells                 165,513       166,375       166,686
   SLVT share at synthesis           24.2%         24.4%         24.9%
   ================================  ============  ============  ============

Four registers keep their own flip-flops (a keep on the register, set in
``flow/config.tcl``): the arc unit's ``line_valid_q`` and
``issued_points_q``, whose first bits take the same next state at one arc
lane, and each multiplier's ``s2_exponent``, whose bits 0 and 16 hold the
same exponent bit. Merged, they left the proof of the RTL against the
netlist without a partner (runs T8 and T9). The fourth is the grid
rounding's ``s1_point``. The join unit's five roundings take the same point,
and in run T13 their merged register launched the worst setup path from one
``SDFHx1`` with 14 loads. The stages of the arc set-up's divider hold only
the divisor's fraction, since a register that loads the constant hidden bit
is removed by synthesis.

8.2 Clock trees
---------------

Both clocks get a tree built from the placed design, with ``BUFx12`` (SLVT)
as the only buffer from root to leaf. Wire delay is estimated with the M5
resistance of 19 ohm/um, since the kit's default clock wire of 51 ohm/um
overstates the tree's delay. The memories' clock pins leave the clock net
before the tree is built. After it, each memory gets a leaf buffer of its
own, fed from the net that feeds the ungated register leaf nearest its pin,
so that it is clocked with the registers. A memory clock pin loads 25 fF,
as much as 40 flops, and in run T7, where it shared a leaf, it took the
clock-pin slew of three leaves to 76 ps at TT. The
clock gates stay, and their gated trees hang below them.

A leaf cluster holds at most 30 clock pins within 30 um. At 0.49 fF a pin
and about 100 um of M5 at 0.17 fF/um, a full cluster loads its leaf buffer
with about 32 fF. ``BUFx12`` drives that with a slew of about 29 ps at TT
and 42 ps at SS, which leaves margin to the sign-off limit of 60 ps at TT
for the wire resistance. The tree was expected to need about six buffer
levels for 20,900 flops and to reach about 300 ps of insertion delay at SS.

The settings are listed below.

==========================  ==============================================
Setting                     Value
==========================  ==============================================
Buffer, root and tree       ``BUFx12_ASAP7_75t_SL``
Wire model                  M5, 19 ohm/um, 0.17 fF/um
Leaf cluster                30 pins, 30 um diameter
Non-default rule            none
Memory clock pins           own ``BUFx12`` beside the nearest ``clk`` leaf
==========================  ==============================================

The tree of run T5 (commit 8a431f0, on the placement of run T4) is
summarized below, from the clock stage's report. Insertion delay is taken at
the register clock pins.

=====================================  ==================================
Figure                                 Run T5
=====================================  ==================================
Tree buffers                           855, of which 709 leaf buffers
``clk`` insertion at SS                424 ps mean, 365 to 452 ps
``clk`` insertion at FF                261 ps mean, 226 to 287 ps
``cfg_clk`` insertion at SS            142 ps mean, 141 to 145 ps
Buffers on the ``datapath_clk`` path   6 to 7 below the gate
=====================================  ==================================

The insertion delay came out about 120 ps above the estimate. The clock
port net on the north edge already carried two buffers from placement
repair, and three delay buffers ahead of the gates balance the gated trees
against the register tree.

8.3 Repair, routing and finishing
---------------------------------

The placement and tree stages estimate signal wires at 1.25 times the kit's
wire resistance and capacitance. With the kit's own figures, the endpoints
that failed at global route in run T13 read 28.5 ps better on average before
it, so the repairs ahead of global routing stopped that much short. At 1.25
times the figures, global routing of trial T13e ended at -42.7 ps against
-56.5 ps.

The placement repair holds every net to 24 loads. Without that bound the
worst setup path of run T13 ran behind one buffer with 62 loads. With the
bound, the tree stage of trial T16f ended at -0.9 ps and global routing at
+0.3 ps, against -8.6 ps and -5.6 ps without it (run T16).

The placement repair may size a scan flop to ``SDFHx2``, ``SDFHx3`` or
``SDFHx4``. The later repairs may not, because a flop's new clock-pin load
retimes its leaf, and in trial T14c the tree stage's repair then ran for
more than twice its usual time. Synthesis and the swap to the scan twin leave every flop at
``SDFHx1``, whose output took 127 ps into 14 loads at the launch of run
T13's worst path. With the three sizes free, the placement repair of trial
T14c sized 159 flops and ended at -12.3 ps against -46.7 ps in run T14.

After the tree, and again after global routing and in the ECO stage, slew
and capacitance are repaired with margins of 20% and 10% below the Liberty
limits, because extracted nets read up to 30% slower than their estimates
(416 ps against the limit of 320 ps at SS on one net of run T7, which no
repair after the tree reached). Setup repair at placement, after the
tree and at global routing takes every failing endpoint: in trial T18b the
placement repair of the worst 5% (119 of 2,399) ended at -46.2 ps with 698
endpoints failing, most of them behind two or three buffers of the fan-out
bound, and the repair of all of them ended at -4.7 ps with 23 (trial T18c,
same cell area). Setup repair after the tree
never removes a buffer, because a removed buffer hands its sinks to its
driver, and in run T7 that took a clone to 17 sinks. Placement repair still
removes buffers: without it the placement buffers on the join unit's
quotient paths cost about 40 ps (trial T8a). After the tree, timing
repair fixes setup at SS and hold at SS and FF in one
session, with a hold margin of 12 ps (5 ps left 4.1 ps of hold misses at FF
in run T5). The functional constraints keep the hold check on the chain
ports, with setup false, so that this repair also covers the shift-mode hold
of the chain inputs, which run T5 missed by 59.6 ps. The kit's scan flop
times the hold of its scan-data pin whatever its scan enable holds, and a
chain that passes between the trees of two clock gates meets about 100 ps
of skew (run T22). With ``scan_en`` and ``test_mode`` held at 1 the timer
finds no path to the scan-data pins, so the chains' hold is repaired first
with the case analysis lifted, and functional hold after it. The functional
constraints, which every stage reads, hold ``scan_en`` and ``test_mode`` by
case analysis, under which ``buffer_ports`` passes over their pins. The
placement stage therefore gives each pin its port buffer, buffers the nets
behind it with the case analysis lifted, and then repairs setup once under
the shift constraints (section 3.2), which replace the functional ones for
that step.
The clocks can be replaced only there, before the tree, while no port delay
has a reference pin. The tightest shift path runs from ``test_mode``
through the reset select of the ``cfg_clk`` domain to ``reg_ack``, whose
pins lie 178 um apart on the north edge. It has 350 ps, the 5 ns period
less both 2.25 ns budgets and the 150 ps uncertainty, and the repair keeps
a margin of 30 ps on it, because no later stage times the shift mode's
setup. The global routing stage repairs the two nets once more with the
case analysis lifted. Before global routing, every constant load gets a
tie cell of its own. Global routing runs on M2 to M7 with
clocks on M4 to M7, and the stage stops if any overflow is left. Hold is
repaired again on the global-route parasitics. Setup repair with every
move on those parasitics did not end within 30 minutes, so there it swaps
flavors and sizes cells alone; the other moves run after the tree and in
the ECO stage. The ECO stage (``eco.tcl``) extracts the routed
design and repairs slew, then setup by buffer removal, sizing and flavor
swaps (bounded to the worst 5% of the failing endpoints) in up to three passes, then hold with the
test controls free and then at SS and FF, with the margin of 12 ps. The resizer estimates the nets
around every cell that it changes, a flavor swap included, so after each
step the extraction is read again for every net whose pins are unchanged,
and only new and rewired nets keep placement estimates. The stage calls the
resizer with placement estimates set, because ``repair_timing`` on a routed
database takes its estimates from the global router, which holds no route
for a net that has wires. The stage then legalizes the new and resized cells
around the others and takes the wires off every net whose cells were added,
resized or moved or whose pins changed. A global route gives new guides to
those nets only, and the detailed router routes them while every other net
keeps its wires. When the router stops on a pin without an access point
(DRT-1231), the wires of that pin's net and of the nets of every cell beside
a changed cell are taken off, and the route is run again. Every extraction
in the stage runs in a process of its own (``extract.tcl``), because the
extractor rewrites the wires of the database that it reads: run T11 saved
its database after an extraction in the same session and failed the
sign-off routing check with 17,664 corner-spacing findings, although its
detailed router had reported none. The stage itself runs as a sequence of
processes (``eco.sh``): round 1's repair and global route, its detailed
route, the check of its result with round 2's repair where needed, round
2's detailed route, and the last extraction with the reports. The detailed
router reads only the database, because it peaks above 30 GB on its own
and with the timing data of two corners in the same process reached 45 GB
of the host's 47 GB (run T19). Runs T9 and T10 had routed every net
globally anew before the detailed route, and T10's new wires took the worst
slack from the repair's -26.0 ps to -56.8 ps and left 9 pins over the slew
limit. Runs T11 to T13 routed every net again in detail on its kept guides,
and each such route moved the worst path by about 6 ps. When the new wires
break a slew or capacitance limit or leave hold below 8 ps (two thirds of
its margin; T10's flow read +2.4 ps of shift hold where the sign-off read
-5.1 ps), a second round repairs slew, capacitance and hold on their
extraction, with setup repaired by flavor swaps only, and routes in the
same way. The stage's summary (``reports/eco_summary.txt``) gives every
figure before the repair, after it and after each route, all on the
stage's own extractions, and ``reports/eco_endpoints.txt`` follows the 30
worst setup endpoints through the same steps. The final stage reads the ECO stage's database, so ``make
signoff`` rebuilds it. The kit states no antenna
rules and has no diode, so the antenna check after detailed routing must
find nothing. Filler cells without decap fill every row after routing.

The figures of run T5 at each stage are given below, at SS with the flow's
own parasitics (placement estimate, then global route). T5 ran the stages of
commit 8a431f0, before the tie cells, the buffering of ``scan_en`` and
``test_mode`` and the hold-only repair at global routing were added, so its
global-route stage still repaired setup (bounded to 5% of the failing
endpoints, 60 minutes).

=====================  ============  ============  ============
Figure                 Placement     Clock tree    Global route
=====================  ============  ============  ============
Setup WNS at SS        -33.4 ps      -56.0 ps      -71.9 ps
Setup TNS at SS        -0.24 ns      -4.9 ns       -17.2 ns
Hold WNS at SS         --            13.4 ps       15.7 ps
Hold WNS at FF         --            -2.6 ps       4.8 ps
Overflow               --            --            0
Cells                  153,862       161,679       163,010
Cell area              21,718 um2    22,443 um2    22,557 um2
Utilization            56.8%         58.3%         58.5%
=====================  ============  ============  ============

8.4 Hand-off views
------------------

The final stage and ``make views`` write the views below into
``build/expander/views/``.

==============  =================================  ================================================
View            File                               Source
==============  =================================  ================================================
Layout          ``expander.gds``                   KLayout stream of the final DEF with the cells
Abstract        ``expander.lef``                   ``write_abstract_lef`` of the final database,
                                                   opened over the monitor's keep-out
Netlist         ``expander.v``                     final database, filler and taps removed
Parasitics      ``expander.spef``                  OpenRCX with the kit's extraction rules
Constraints     ``expander_func.sdc``,             one file a mode as written by OpenSTA, port
                ``expander_shift.sdc``             budgets as numbers, nothing sourced
Timing models   ``expander_ss.lib``, ``_tt``,      one OpenROAD session a corner, from the
                ``_ff``                            ``func`` file without its driving cells
==============  =================================  ================================================

The abstract obstructs every layer that the block occupies, the implant
layers and M1 to M9, over the block's extent, except over the monitor's
keep-out (section 7.2) and, on M5 and M7, over its corridor (section 7.3).
Over the keep-out no layer below M4 is obstructed. On M4 to M9 and their
vias only the block's own shapes over the keep-out are, each clipped to it:
the grid's straps and vias, and any signal wire that the router lays across
it on M4 to M7. In the corridor only the block's M5 and M7 shapes are
obstructed, each clipped to it, which are the grid's straps and the M5 and
M7 parts of their vias. Every other layer stays obstructed over the
corridor. The chip can then place the monitor with its own layers below M4
and bring its wires from the north edge on M5 or M7, between the straps.
The final stage writes the tool's bloated abstract and then replaces its
obstructions in this way.

A vertex-pipeline register drives at most 16 sinks, counted through buffers
and inverters (section 10.2). The clone stage after global placement copies
every such register that drives more than 15, so that the timing repair of
the placement stage buffers the copies' nets. A copy has the same master on the
same ``D``, ``CLK`` and ``SE`` nets, so all copies hold the same value. The
sinks are split by recursive bisection of their locations into groups of at
most 15, the old buffer tree is removed, each copy drives one group (through
one new inverter for the sinks that were inverted), and the stage legalizes
the copies. The sixteenth sink is the next flop's ``SI``, added at stitching. The
stage writes each register with its sinks and slack before and after to
``reports/clones.csv``.

The stitch stage then joins all scan flops, the clones included, by location
into 16 chains, chain 15 holding the ``cfg_clk`` domain alone and no chain
ending on a synchronizer's first stage. It writes the chain table
``reports/scan_chains.csv`` (chain, position from the scan input, instance,
master, clock) and the netlist ``stitch.v``.

9. Size and Budgets
===================

The synthesized standard-cell area of each unit is given below, from the
frozen netlist (run T7, floorplan report). The binary32 operators dominate
it. A multiplier maps to about 3,600 cells and an adder to about 2,500, with
the adder structures that the 833 ps clock needs.

=================  ==============  ============
Unit               Cell area um2   Share
=================  ==============  ============
Join unit          6,833           33%
Segment unit       5,491           26%
Arc unit           4,379           21%
Output packer      1,886           9%
Record reader      1,514           7%
Register block     407             2%
Vertex issue       139             1%
Other              98              0.5%
Total              20,748          100%
=================  ==============  ============

The netlist holds 159,279 cells, of which 21,021 are flops and 9,805 are
buffers and ties (149,474 logic cells), against a planned size of 100,000
cells, whose sign-off bar is 150,000 logic cells, and the requirements'
figure of about 50,000. One arc lane was chosen: a second lane adds about
25,000 cells and lands further from that figure.

10. Verification
================

10.1 Function
-------------

The Python reference model in ``model/`` defines every output bit. Its
generator writes the testbench's vectors into ``tests/cases/``. The
self-checking testbench in ``tb/`` compares every output word and counter with
them. Every run reads ``LATENCY_MIN`` and ``LATENCY_MAX`` and checks both
against ``VERTEX_LATENCY``, so the gate-level runs check the latency on the
final netlist.

10.2 Netlist and layout checks
------------------------------

The checks below cover what the sign-off command does not: the scan chains,
the reset state of the control outputs, the SLVT share, the register
fan-out and the monitor's keep-out and corridor in the abstract. Each has a negative
case that must fail. Cell models for the netlist
simulations are written from the Liberty functions of the kit, with a latch
model for the ICG cells.

.. table:: Netlist and layout checks

   ====================  ==========================  ==========================================  ===============================
   Check                 Input                       Pass condition                              Negative case
   ====================  ==========================  ==========================================  ===============================
   Scan shift            ``final.v``, else           every ``scan_out`` bit right after exactly  chain 5 cut at its middle flop,
                         ``stitch.v``, and the       the chain's length, every flop's state      two flops of chain 9 traded
                         chain table                 right on 32 edges
   Reset X check         ``synth.v`` or ``final.v``  no checked output X or Z for 200 ns after   ``rst_n`` never asserted
                                                     both resets
   SLVT share            DEF of a stage              at most 25% of the cells                    every second logic cell SLVT
   Vertex fan-out        DEF of a stage              at most 16 sinks per vertex-pipeline        21 data pins moved onto one
                                                     register, every prefix matched              register
   Abstract keep-out     abstract view and           over the keep-out nothing obstructed        every obstructed layer covers
   and corridor          ``final.def``               below M4, and on M4 and above exactly       the whole keep-out and the
                                                     the block's shapes; over the corridor on    whole corridor
                                                     M5 and M7 exactly the block's shapes, and
                                                     16 free tracks on each; every routing
                                                     layer obstructed over the rest of the
                                                     block
   ====================  ==========================  ==========================================  ===============================

The scan shift runs in Verilator with ``scan_en``, ``test_mode`` and both reset
pins at 1 and both clocks shifting together, since no chain crosses between
them. A pseudo-random bit enters each chain at every edge. A bit must leave
after exactly as many edges as the chain has flops, inverted once for each
``SDFH`` flop (``QN`` output), and once the chains are full every flop must
hold the bit that its position in the chain table gives. A cut, shortened or
lengthened chain fails the first test, a reordered one the second.

The reset check runs in Icarus from an all-X start. Both clocks run from time
0, ``rst_n`` and ``cfg_rst_n`` are low for their 20 ns minimum, and the outputs
are sampled at every falling ``clk`` edge for 200 ns after the release.
Inputs are held at 0, with ``m_axis_tready`` at 1. The checked outputs are
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and
``reg_ack``. ``m_axis_tdata`` and ``reg_rdata`` are not checked, because the
data registers behind them have no reset, and neither is ``scan_out``, which
shows the last flop of each chain and is covered by the scan shift.

The SLVT share counts every standard cell of the DEF, flops, buffers, ties
and clock cells included. Taps, fillers, decaps and the macros are not
counted. The vertex-pipeline registers are the flops that a vertex passes
through from the point-ring read to the side-ring write, the two write
stages of section 4.4 included. The set also takes in, on purpose, the
issuer's other registers (its record order, tags and counts) and the
packer's latency and clamp monitors beside the write stages, which the
prefixes match and which only make the bound stricter. They are selected by instance-name prefix,
as listed below, in the clone stage and in the fan-out check alike, and a
prefix that matches no flop fails both. Synthesis names some of the output
packer's flops after a wire on their output, so their netlist names differ
from the RTL's.

.. table:: Vertex-pipeline registers

   ========================================  ==============================================  ============================
   Prefix                                    RTL registers                                   Stage
   ========================================  ==============================================  ============================
   ``g_point_buffer[``                       ``read_data`` of each point buffer              point-ring read
   ``u_vertex_issue.``                       every register of the issuer                    issue slots, parameter file
   ``u_segment_unit.``                       every register of the unit                      segment unit
   ``u_join_unit.``                          every register of the unit                      join unit
   ``u_output_packer.a_vertex``              ``a_vertex``                                    packer input
   ``u_output_packer.a_end``                 ``a_end``                                       packer input
   ``u_output_packer.a_stamp[``              ``a_stamp``                                     packer input
   ``u_output_packer.a_count[``              ``a_count``                                     packer input
   ``u_output_packer.a_flush[``              ``a_flush``                                     packer input
   ``u_output_packer.a_point0[``             ``a_point0``                                    packer input
   ``u_output_packer.a_point1[``             ``a_point1``                                    packer input
   ``u_output_packer.ev_clamped[``           ``a_clamped``                                   packer input
   ``u_output_packer.write_pointer[``        ``write_pointer``, bits 1 to 9 of each side     word packing
   ``u_output_packer.hold_valid[``           ``hold_valid``                                  word packing
   ``u_output_packer.hold_point[``           ``hold_point``                                  word packing
   ``u_output_packer.g_side[``               ``write_pointer[s][0]``, named                  word packing, macro pins
                                             ``g_side[s].g_macro[1].first_here``, and
                                             ``pin_ce``, ``pin_we``, ``pin_addr``,
                                             ``pin_wdata``, named
                                             ``g_side[s].g_macro[m].u_side_buffer.ce``,
                                             ``.we``, ``.addr`` and ``.wdata``
   ``u_output_packer.ev_latency_valid``      ``b_vertex``                                    macro pins
   ``u_output_packer.b_stamp[``              ``b_stamp``                                     macro pins
   ========================================  ==============================================  ============================

The packer's point counts (``left_points``, ``right_points``), its record
information, its ring-space outputs and its read side, from the emission
scheduler to the output stream register, are not in the set, because no
vertex passes through them. A clone keeps its register's name with the
suffix ``_clone`` and a number, so it matches the same prefix.

A sink is an input pin or a port reached from the register's output through
buffers (``BUF``, ``HB``) and inverters (``INV``, ``CKINV``). The next flop's
``SI`` counts as a sink.

The abstract check reads the final DEF with the kit's LEFs in KLayout and
takes the keep-out from its placement blockage. Layer by layer, it compares
the abstract's obstructions over the keep-out with the DEF's wires, vias,
pins and cell shapes there, and outside the keep-out it requires every
routing layer to be obstructed over the bounding box of the block's shapes
on it. The corridor is taken from the DEF's routing blockages on the
corridor layers of the flow settings. They must be one box on each, on
vertical layers only, from the keep-out's north side to the die's north
edge and centred on the keep-out within one track pitch. On those layers
the obstructions in the corridor are compared with the block's shapes in
the same way. A track of a corridor layer counts as free when a wire of the
layer's width on it, with the layer's spacing on both sides, meets no
obstruction from the keep-out to the north edge, and each corridor layer
must keep at least as many free tracks as the monitor has signals.

11. Stall and Wait Counters
===========================

Two counters split a shortfall of the output rate between back-pressure from
the fracture engine and gaps in the input inside a record. Their register
map is given in :doc:`interface`, section 4.2.

11.1 Events
-----------

An output stall is a ``clk`` cycle in which ``m_axis_tvalid`` is 1 and
``m_axis_tready`` is 0. An input wait is a ``clk`` cycle in which a record
is partly received, ``s_axis_tready`` is 1 and ``s_axis_tvalid`` is 0. A
record is partly received from the cycle after the transfer of a beat with
``s_axis_tuser`` set and ``s_axis_tlast`` clear, up to and including the
cycle of the next transfer of a beat with ``s_axis_tlast`` set. A beat with
``s_axis_tuser`` inside a partly received record starts a new one, and a
beat with both flags set is a whole record. Beats without ``s_axis_tuser``
outside a record change nothing. A core reset ends any partly received
record. Only transfers count, as in :doc:`interface`, section 1.1, so a
beat discarded in the first cycle of a core reset starts no record.

11.2 Event sources
------------------

The events are formed in the units listed below.

=====================  ========================================================================
Module                 Logic
=====================  ========================================================================
``record_reader``      flag ``record_open``, set and cleared by the received beats behind the
                       input registers, and the output ``ev_input_wait``
``output_packer``      register ``ev_output_stall``, loaded with the AND of ``m_axis_tvalid``
                       and the inverted ``m_axis_tready``
``reg_block``          two event registers and the counters ``output_stalls`` and
                       ``input_waits``, read at 0x16 and 0x17
=====================  ========================================================================

The record reader sees a transfer one cycle late, from its input registers
(``in_tvalid``, ``ready_seen`` and the flag bits of ``in_beat``). In the
cycle after port cycle ``c``, ``record_open`` tells whether a record was
partly received in cycle ``c``, and ``ev_input_wait`` is the wait of cycle
``c``. No logic is added between an input-stream port and its register, so
the port timing of section 2 holds. The output packer loads
``ev_output_stall`` from the port signals themselves, because
``m_axis_tready`` has no register of its own. The gate on ``m_axis_tready``
is shorter than the path that the signal takes to the FIFO's pop enable. In
the cycle after port cycle ``c``, ``ev_output_stall`` is the stall of cycle
``c``. The register block registers both events at its edge, like the other
events, so each event crosses the die between two registers.

11.3 Counter timing
-------------------

The delay from a port cycle to the counter is fixed, as listed below. An
edge ends the cycle that it is named after.

==================  ====================================  =====================================
Counter             Event of port cycle ``c`` counted at  Lost to a clear made in core cycle k
==================  ====================================  =====================================
``OUTPUT_STALLS``   the edge that ends cycle ``c + 2``    stalls of cycles up to ``k - 2``
``INPUT_WAITS``     the edge that ends cycle ``c + 2``    waits of cycles up to ``k - 2``
==================  ====================================  =====================================

A clearing write is made in the core in one cycle ``k``, and the counter is
0 after the edge that ends it. The event that reaches the counter at that
edge is lost, as for every other counter (:doc:`interface`, section 4.3).
The events of cycle ``k - 1`` are the first ones counted after the clear. A core reset clears both counters and
both event registers, so the first events counted after it are those of the
first cycle after the reset, and none of the reset's own cycles count. A
register-port reset leaves both counters counting.

11.4 Verification
-----------------

The testbench counts output stalls and input waits itself from the
port handshakes, by the rules of section 11.1. It checks both counters
exactly against its counts when it reads them with both streams idle and
nothing on offer, and against its counts at the request and at the
acknowledge of the read otherwise, since the cycle in which the core makes
an access is not visible at the ports. The checks are listed below. Each
runs on the RTL and, through the sign-off's gate-level runs, on the
synthesized and the final netlists. Runs are named by their plusargs.

==========================================  ===========================================================
Case                                        Check and run
==========================================  ===========================================================
traffic with random output back-pressure    both counters exact at the idle end of ``backpressure``,
and random gaps inside input records        ``workload`` and ``test_mode``
stray beats, ``tuser`` inside a record,     the framing case run with input gaps and back-pressure,
single-beat records and early ``tlast``     both counters exact at its end (``framing``)
a clearing write while an event holds in    the counter read afterwards lies between the bench's counts
every cycle, for each counter               from the request and from the acknowledge (``registers``)
a core reset alone in mid-traffic           0 while the sender is held with nothing on offer, else
                                            within the request and acknowledge counts
                                            (``core_reset``, ``both_resets``)
a register-port reset alone in              both counters go on counting through it, exact at the
mid-traffic                                 idle point after the traffic (``cfg_reset``)
a read started in the first ``cfg_clk``     within the request and acknowledge counts, events held
cycle after each reset                      in every cycle (``core_reset``, ``cfg_reset``)
``ID``                                      reads 0x50450002 (``registers``)
==========================================  ===========================================================

The delays of section 11.3 and the meeting of a clear and an event are
checked exactly by the bench's local build with internal checks
(``tb/run_probes.sh``). Its counter probe follows both
event paths from the ports cycle by cycle, asserts each counter's value
after every edge, a clearing write included, and runs with ``registers``,
which clears both counters while an event holds in every cycle. A copy of
the design with one more register on the wait path must make the probe
fail.
