.. ----------------------------------------------------------------------
.. interface.rst: ports, records and registers of the expander
.. ----------------------------------------------------------------------

=====================
Expander Interface
=====================

1. Ports
========

The ports of ``expander`` are listed below. Every stream signal is sampled on
the rising edge of ``clk``, and every register-port signal on the rising edge
of ``cfg_clk``.

=====================  =====  =====  ==================================================================
Port                   Dir    Width  Function
=====================  =====  =====  ==================================================================
``clk``                in     1      core clock, 1.2 GHz
``cfg_clk``            in     1      register-port clock, 200 MHz, asynchronous to ``clk``
``rst_n``              in     1      core reset, active low, asynchronous
``cfg_rst_n``          in     1      register-port reset, active low, asynchronous
``s_axis_tdata``       in     128    input beat
``s_axis_tvalid``      in     1      input beat valid
``s_axis_tlast``       in     1      last beat of a record
``s_axis_tuser``       in     1      first beat of a record
``s_axis_tready``      out    1      the block takes the beat
``m_axis_tdata``       out    128    output word
``m_axis_tvalid``      out    1      output word valid
``m_axis_tlast``       out    1      last word of a record
``m_axis_tuser``       out    1      header word of a record
``m_axis_tready``      in     1      the receiver takes the word
``reg_req``            in     1      register request
``reg_we``             in     1      1 for a write
``reg_addr``           in     8      register index
``reg_wdata``          in     32     write data
``reg_ack``            out    1      register acknowledge
``reg_rdata``          out    32     read data, valid while ``reg_ack`` is high
``test_mode``          in     1      scan test, resets taken from the pins
``scan_en``            in     1      scan shift enable
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ==================================================================

A beat or word is transferred in a cycle in which both ``tvalid`` and
``tready`` are high. The block holds ``m_axis_*`` stable while ``m_axis_tvalid``
is high and ``m_axis_tready`` is low.

1.1 Input Stream Timing
-----------------------

``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tuser`` are
registered at the pins in every cycle with no logic ahead of the registers,
and ``s_axis_tready`` is driven directly by a register. A beat counts as
received only if ``s_axis_tready`` was high in the cycle of the transfer.
Behind the input registers the reader holds up to three beats, its head
register and two skid entries, which covers the two cycles between a change
of ``s_axis_tready`` and the arrival of the last beat taken on it. The input
therefore takes one beat in every cycle while the reader takes one in every
cycle. ``s_axis_tready`` may also fall while no beat is sent, so the sender
must hold each beat until it is taken.

The path of one beat into an empty reader is given below, in cycles counted
from the cycle of the transfer (cycle 0).

==============================================================  =====
Event                                                           Cycle
==============================================================  =====
``s_axis_tvalid`` and ``s_axis_tready`` high                    0
Beat in the input registers                                     1
Beat in the head register, framing and header decode read it    2
==============================================================  =====

The port during a core reset is given below. In normal operation the core
reset starts two ``clk`` edges after ``rst_n`` falls, so ``s_axis_tready`` is
low from the third edge on. In scan test mode the reset follows ``rst_n``
directly, and ``s_axis_tready`` is low from the first edge after ``rst_n``
falls.

=====================================  =====================================  ===================================
Cycle                                  ``s_axis_tready``                      Beat transferred in the cycle
=====================================  =====================================  ===================================
first cycle of the core reset          as in the cycle before                 discarded
later cycles of the reset              low                                    none
first cycle after the reset            low                                    none
later cycles                           as given above                         received
=====================================  =====================================  ===================================

A sender that carries on through the reset loses the discarded beat with its
record, even when the beat was a header, because the reader drops every beat
after the reset up to the next one with ``s_axis_tuser`` set.

2. Input Records
================

Coordinates are signed 32-bit integers on a 0.125 nm grid. Lengths and ratios
are binary32. A record starts with a beat that has ``s_axis_tuser`` set and
ends with a beat that has ``s_axis_tlast`` set.

2.1 Path record
---------------

A path record is two header beats followed by ``ceil(N/2)`` point beats. The
fields are listed below.

=====  =========  ========================================================================
Beat   Bits       Field
=====  =========  ========================================================================
H0     15:0       record type, ``0xC501``
H0     24:16      vertex count ``N``, 2 to 256
H0     25         join mode: 0 miter up to the limit, 1 square join at every interior vertex
H0     31:26      reserved, 0
H0     63:32      half width ``hw`` (grid units), finite and at least 0
H0     95:64      miter limit ``L`` (miter length over half width), finite and at least 1
H0     127:96     reserved, 0
H1     31:0       start extension ``es`` (grid units), finite, may be negative
H1     63:32      end extension ``ee`` (grid units), finite, may be negative
H1     127:64     reserved, 0 (not checked)
point  31:0       x of point 2k
point  63:32      y of point 2k
point  95:64      x of point 2k+1 (ignored in the last beat when ``N`` is odd)
point  127:96     y of point 2k+1
=====  =========  ========================================================================

2.2 Arc record
--------------

An arc record is two beats. The fields are listed below. Angles are in units
of 2^-24 turn, and a positive sweep is counterclockwise.

=====  =========  ========================================================================
Beat   Bits       Field
=====  =========  ========================================================================
A0     15:0       record type, ``0xC502``
A0     31:16      reserved, 0
A0     63:32      center x ``cx``
A0     95:64      center y ``cy``
A0     127:96     radius ``r`` (grid units), finite and at least 0
A1     31:0       start angle ``a0``, taken modulo 2^24
A1     63:32      sweep ``s``, at most 2^24 in magnitude (2^24 is a full circle)
A1     95:64      chord-error bound ``e`` (grid units), finite and above 0
A1     127:96     reserved, 0 (a set bit rejects the record)
=====  =========  ========================================================================

2.3 Framing and checks
----------------------

The reader handles the input as given below. ``RECORDS_DROPPED`` counts framing
errors and ``RECORDS_REJECTED`` counts records that were framed correctly but
give no output. Every check reads a subnormal field as a zero of its sign, and
-0 as 0.

=====================================================  ===========================================================
Input                                                  Outcome
=====================================================  ===========================================================
beats without ``tuser`` while a header is expected     dropped; a run of them counts one drop
a header beat with an unknown type, a reserved bit     the beat and every beat up to the next ``tuser`` dropped,
set, or ``N`` outside 2 to 256                         one drop
``tuser`` before the record's last beat                the record is dropped (one drop); the beat starts a new record
``tlast`` early, or missing on the last beat           the record and every beat up to the next ``tuser`` dropped,
                                                       one drop
a parameter out of range                               the record is received, counted in ``RECORDS_IN``, rejected
a path with one distinct point                         received, counted, rejected
an arc with more than 65,535 chords                    received, counted, rejected
a point equal to the previous kept point               dropped from the path
=====================================================  ===========================================================

3. Output Records
=================

Every output record starts with a header word that has ``m_axis_tuser`` set,
followed by the points, two to a word, and ends with a word that has
``m_axis_tlast`` set. Records leave in input order. The fields are listed
below.

=======  =========  ===================================================================
Word     Bits       Field
=======  =========  ===================================================================
header   15:0       record type: ``0xD501`` path outline, ``0xD502`` arc points
header   31:16      0
header   63:32      point count
header   95:64      sequence number, from 0 after a core reset, wrapping at 2^32
header   127:96     0
point    31:0       x of the first point
point    63:32      y of the first point
point    95:64      x of the second point, 0 after the last point of an odd count
point    127:96     y of the second point, 0 after the last point of an odd count
=======  =========  ===================================================================

A path outline lists the left side from the start to the end, the end cap,
and the right side back to the start, so that the outline is closed by the
edge from its last point to its first. An arc record lists its ``n + 1``
points from the start angle to the end angle. A full circle repeats its first
point at the end.

The receiver discards an unfinished record when a header word arrives, which
happens only after a core reset.

4. Register Port
================

4.1 Protocol
------------

The register port uses a four-phase handshake on ``cfg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the
block raises ``reg_ack`` with ``reg_rdata`` valid, the requester drops
``reg_req``, and the block drops ``reg_ack`` at the first edge that samples
``reg_req`` low. The inputs must stay stable from the rising ``reg_req`` until
``reg_ack`` rises. A request withdrawn before its acknowledge is still
performed once in the core, and ``reg_ack`` does not rise for it. A request
dropped in the cycle in which ``reg_ack`` rises is acknowledged, and
``reg_rdata`` is valid while ``reg_ack`` is high. After withdrawing a request,
the requester must hold ``reg_req`` low and ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable for 16 ``cfg_clk`` cycles, the time that the block needs
to finish the access. The outcome of a new request within those 16 cycles is
not defined.

4.2 Registers
-------------

The registers are listed below. Counters are 32 bits wide and wrap. A write of
any value to a counter clears it.

======  ====================  ======  =============  ================================================================
Index   Name                  Access  Reset          Function
======  ====================  ======  =============  ================================================================
0x00    ``ID``                RO      0x50450002     block identifier, revision in bits 15:0
0x01    ``STATUS``            RO      0              bit 0: a record is in the block, from its first beat until its
                                                     last word is sent or it is dropped or rejected; bit 1: arc unit
                                                     busy
0x02    ``SCRATCH``           RW      0              free for software
0x03    ``VERTEX_LATENCY``    RO      constant       cycles from a vertex's point read to its side-ring write
0x04    ``ARC_LANES``         RO      constant       number of CORDIC lanes
0x08    ``RECORDS_IN``        W0C     0              records received whole with correct framing
0x09    ``RECORDS_OUT``       W0C     0              output headers sent
0x0A    ``RECORDS_DROPPED``   W0C     0              framing errors
0x0B    ``RECORDS_REJECTED``  W0C     0              records rejected after their checks
0x0C    ``POINTS_CLAMPED``    W0C     0              coordinates saturated, or whose offset was not a number
0x10    ``PATH_VERTICES``     W0C     0              vertex issue slots
0x11    ``PATH_ISSUE_SPAN``   W0C     0              cycles from the first vertex issue after a reset or clear to the
                                                     latest
0x12    ``ARC_POINTS``        W0C     0              arc points issued into the lanes
0x13    ``ARC_ISSUE_SPAN``    W0C     0              cycles from the first arc point issue after a reset or clear to
                                                     the latest
0x14    ``LATENCY_MIN``       W0C     0xFFFFFFFF     smallest vertex latency seen
0x15    ``LATENCY_MAX``       W0C     0              largest vertex latency seen
0x16    ``OUTPUT_STALLS``     W0C     0              cycles with ``m_axis_tvalid`` high and ``m_axis_tready`` low
0x17    ``INPUT_WAITS``       W0C     0              cycles inside a partly received record with ``s_axis_tready``
                                                     high and ``s_axis_tvalid`` low
======  ====================  ======  =============  ================================================================

A record is partly received from the cycle after the transfer of a beat with
``s_axis_tuser`` set and ``s_axis_tlast`` clear up to the cycle of the next
transfer with ``s_axis_tlast`` set, as the Expander Specification, section
11.1, defines it. The delays from a port cycle to these two counters are given
there in section 11.3 of that document.

W0C means that a write clears the register to its reset value. Writes to
read-only registers and to unmapped indexes are ignored, and unmapped indexes
read 0. No register changes when it is read.

4.3 Meeting requests
--------------------

Where two requests meet on one register or resource, the outcome is given
below.

===========================================================  ======================================================
Case                                                         Outcome
===========================================================  ======================================================
a clearing write and an event in the same cycle              the register is cleared, the event is not counted
a clearing write to ``LATENCY_MIN`` or ``_MAX`` as a vertex   the register takes its reset value
is measured
a core reset during a register transfer                      the access is performed again after the reset, or
                                                             completes with its own data; a counter then reads 0
a register-port reset during a transfer                      ``reg_ack`` falls; a forwarded access still completes
                                                             in the core
a request raised while the core is in reset                  acknowledged and performed after the reset
a request withdrawn before its acknowledge                   performed once in the core, never acknowledged
a side-ring write and an emission read of the same macro     the write goes first; the read waits a cycle
a point-ring write and an issue read of the same macro       the read goes first; the write waits a cycle
an arc's lane result and a vertex due at the side rings      the lane group waits a cycle at its issue, so
in the same cycle                                            they never meet; records leave in input order
===========================================================  ======================================================
