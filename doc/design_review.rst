.. ----------------------------------------------------------------------
.. design_review.rst: review findings of the expander plan
.. ----------------------------------------------------------------------

=====================
Design Review
=====================

1. Findings
===========

The plan was reviewed twice against the requirements, each time by reviewers
who had no part in it and who worked concrete cases through it. The stall and
wait counters had a review of their own before they were written, and the
repair of the short-record rates, the reversal join, the register
acknowledge and the abstract had one after its plan was written. Processing
paths and arcs side by side was reviewed after its RTL was written. The findings
are listed below with the failing case, their severity, the fix in the
specification and the test or run that covers them. Runs are named by their
testbench plusargs (``+test=NAME``).

.. table:: First review

   ====  ==============================================================  ========  ==================================================  ===============================================
   ID    Failing case                                                    Severity  Fix                                                 Covered by
   ====  ==============================================================  ========  ==================================================  ===============================================
   R1    three short paths back to back: the third record's header       serious   parameters copied at the first slot into a          ``joins`` (three short paths with different
         overwrote the first record's half width while it was in flight            four-entry file indexed by a tag every vertex       ``hw``, limit and mode)
                                                                                   carries
   R2    a 256-vertex path then a 2-vertex one: the second end cap       serious   the end cap is the last two points of the           ``joins`` (long then short path)
         landed before the first one was sent                                      record's own left side
   R3    right side realigned on the wrong parity                        serious   realign when the left count is odd                  ``joins`` (all four parity pairs)
   R4    short paths limited by the side-bank turnaround                 serious   side rings shared by successive records (S1)        ``workload`` figures
   R5    a long circle between two paths deadlocked on the banks         serious   arcs stream through the left ring; records leave    ``arcs`` (path, long circle, path; a circle
                                                                                   in order                                            over 1,024 points)
   R6    full circle with r = 2^31 - 1 and e = 1 needs 102,944 chords    serious   chord count limited to 65,535, else rejected        ``arcs`` (65,535 and 65,536 chords)
   R7    register port captured in ``clk`` flops                         serious   every register input captured in ``cfg_clk`` flops  sign-off timing of ``reg_*``; ``registers``
   R8    read data lost in a core reset                                  serious   holding register without reset, core reset seen     ``core_reset`` (reset in each cycle of a
                                                                                   on the ``cfg_clk`` side                             read and a write)
   R9    gated units keep random state through reset                     serious   each clock gate enabled by its reset                gate-level runs from random and all-ones starts
   R10   input framing lost after a reset or a bad header                serious   type code, count check, ``tlast`` check, and        ``framing``; ``core_reset``
                                                                                   ``tuser`` on first beats (S6)
   R11   join unit did not fit beside the side buffers                   serious   side buffers in the north-east corner, join unit    placed floorplan and its utilization map
                                                                                   below them
   R12   latency budget over 48 cycles                                   serious   seed table gives ``y0`` and its square; shared      every run checks ``LATENCY_MIN`` and
                                                                                   operators only where results have slack (48)        ``LATENCY_MAX``, on RTL and netlists
   R13   zero half width gave NaN through ``ext / hw``                   minor     extension uses ``ext`` times the unit tangent       ``joins``, ``random_paths``
   R14   32-bit delta wraps at the coordinate extremes                   minor     33-bit delta                                        ``joins`` (extreme coordinates)
   R15   zero sweep gave 0 / 0                                           minor     ``n = max(1, ...)``, and ``n = 1`` for zero sweep   ``arcs``
   R16   reset synchronizers planned with asynchronous flops             minor     two-flop synchronizers of plain scan flops          ``core_reset``, ``cfg_reset`` at minimum length
   R17   register fan-out above 16 built into the operands               minor     scripted clone step after placement                 fan-out script on the routed design
   R18   two definitions of utilization                                  minor     cells, taps and macros over the whole core          floorplan check in CI
   R19   chord-error bound missed after grid rounding                    minor     bound applies to the exact arc; rounding and        model tests of the chord error
                                                                                   CORDIC errors stated
   ====  ==============================================================  ========  ==================================================  ===============================================

.. table:: Second review

   ====  ==============================================================  ========  ===================================================  ==============================================
   ID    Failing case                                                    Severity  Fix                                                  Covered by
   ====  ==============================================================  ========  ===================================================  ==============================================
   S1    paths of 256, 48, 256, 48 vertices: a side bank held per        serious   point ring and side rings shared by successive       ``workload`` (mixed lengths, rate figure)
         record gave 2,674 cycles per 1,000 vertices                               records; issue without gaps between records
   S2    a square join at a 60-degree turn with limit 1.1 ran past the   serious   no tangent term when ``n1.n2 > 0``                   ``joins``; model geometric tests
         miter point and crossed itself
   S3    the inner miter of a 179-degree turn lay 11,459 units out       serious   inner side takes the two normal offsets when the     ``joins`` (179, 179.99 and 180 degrees);
                                                                                   miter is longer than a segment                       model geometric tests
   S4    a 26-bit arc step drifted 14 units over 321 chords              serious   step and running angle with 16 extra fraction bits,  ``arcs`` (r = 1,000,000, e = 3);
                                                                                   exact end angle                                      model end-point tests
   S5    a short core reset made the register port return the            serious   ``cfg_clk`` side takes the next request only after   ``core_reset`` (reset in each cycle of a
         previous read's data                                                      the core's acknowledge has fallen                    transfer)
   S6    a core reset mid-record decoded point data as an arc header     serious   ``tuser`` marks first beats and words; the reader    ``framing``, ``core_reset``
                                                                                   drops beats up to the next one
   ====  ==============================================================  ========  ===================================================  ==============================================

.. table:: Review of the stall and wait counters

   ====  ================================================================  ========  ==================================================  ==============================================
   ID    Failing case                                                      Severity  Fix                                                 Covered by
   ====  ================================================================  ========  ==================================================  ==============================================
   E1    an extra register on the wait path counts every wait once, so     serious   a counter probe in the local bench build follows    ``tb/run_probes.sh`` with                   
         reads at idle and the request-to-acknowledge window (about 36               both event paths cycle by cycle and asserts every   ``registers``; its negative copy with one
         cycles) both pass it; no probe run cleared 0x16 or 0x17                     counter value, the clears included                  more wait register must fail
   E2    a ``record_open`` that opens on any beat without ``tlast``, or    serious   the framing case runs with input gaps and           ``framing``, counters exact at its end;
         stays open on a beat with both flags, passes runs of well-formed            back-pressure, with both counters exact at its      ``cfg_reset``, counters exact at idle
         records without gaps                                                        end
   E3    a core reset with a header held on the input: waits start two     minor     0 is expected only while the sender is held with    ``core_reset``, ``both_resets``
         cycles after the reset, so "both counters read 0" fails on a                nothing on offer, else the read lies within the
         correct design                                                              counts at its request and acknowledge
   E4    "an access in the first cycle after each reset" cannot happen:    minor     a read started in the first ``cfg_clk`` cycle       ``core_reset``, ``cfg_reset``
         the first core access comes about 12 cycles after a core reset              after each reset, events held, checked within its
                                                                                     request and acknowledge counts
   E5    the stall wire runs 293 to 366 um into a 32-bit increment and     minor     a second stall register at the register block's     sign-off timing; interface                 
         its clear select in one cycle                                               edge; both counters count an event two edges        section 4.2 and specification section 11.3
                                                                                     after its cycle
   ====  ================================================================  ========  ==================================================  ==============================================

.. table:: Review of the repair of the short-record rates, reversal join, acknowledge and abstract

   ====  ==================================================================  ========  ==================================================  ==================================================
   ID    Failing case                                                        Severity  Fix                                                 Covered by
   ====  ==================================================================  ========  ==================================================  ==================================================
   F1    a near-reversal outside the reversal tolerance (hw 100, points      serious   a sharp join (``dot < 0``) takes                    model test ``test_near_reversal_join_points`` on
         (0,0), (1e6,0), (0,2), L 1e7): ``den`` carries a tangent-length               ``den = hw^2 - dot``, ``k = hw^2 / cross``,         both sides, 4,528 swept joins and four listed
         error of about hw^2 2^-16, larger than the true ``den`` within                ``m = (t2 - t1) k`` and its limit and inner         records; near-reversal records of the vertex unit
         about 2^-7.5 of a reversal, so the outer point lies 128 units                 tests on products of them (section 6.4)             test; ``joins`` vectors
         past the vertex instead of about 1e8 and the edge cuts the stroke
   F2    the keep-out is open in the abstract but M1 to M7 are obstructed    serious   a routing corridor from the keep-out to the north   the abstract check, with a path from the keep-out
         everywhere else, so no chip wire can reach the monitor's pins                 edge, left open in the abstract                     to the north edge on the corridor's layers
   F3    2-point paths, then a 256-point path: the eight-record queue lets   serious   a record queue of 53 records and a record order of  ``tests/vertex/run_issue_rate.py``, no issue gap
         the reader run 28 cycles ahead, the long record needs 130 beats,              97 paths (specification section 4.2)                after the first vertex on five mixed streams; the
         so issue idles up to 114 cycles (18% below the vertex rate)                                                                       workload's mixed-length phase
   F4    three different record-order sizes in the specification             minor     one statement, since F3's fix 105 records, 97       ``records``, ``workload``; unit checks of the
                                                                                       paths, 98 path and 25 arc entries in the packer     input side and the packer
   F5    issue stopped for about 494 cycles, not 256, behind a 256-vertex    minor     the bound restated as about 500 cycles              specification section 4.4
         path whose joins put two points on each side
   F6    the vertex-pipeline set takes registers outside the pipeline        minor     kept on purpose and stated, since the bound is      fan-out check
         (issuer's order and counts, latency monitors)                                 only stricter for them
   F7    wrong section cited for the packer's write stages                   minor     section 4.4 cited                                   specification section 10.2
   F8    ``test_mode`` hold into the ``clk`` domain checked in no mode       minor     waived with its reason in the shift SDC:            shift-mode constraints
                                                                                       ``test_mode`` is constant through a test session
   ====  ==================================================================  ========  ==================================================  ==================================================

.. table:: Review of paths and arcs side by side

   ====  ==================================================================  ========  ==================================================  ==================================================
   ID    Failing case                                                        Severity  Fix                                                 Covered by
   ====  ==================================================================  ========  ==================================================  ==================================================
   A1    a 256-point path, then (two-point path, two-point path, two-point   serious   record queue of 105, arc queue of 52 and 97 arc     ``tests/vertex/run_mixed_kinds.py``, dense-arc
         arc) 17 times, then a 256-point path: the 16-entry arc queue stops            places in the record order, the least that accept   streams and the sweep of arc shares;
         the reader with 50 records queued, and the issue waits 67 cycles              the long path in time (specification section 4.2)   ``tests/vertex/count_write_waits.py``
         for the last path, against 34 cycles of arc work
   A2    53 two-point paths, 16 arcs back to back, a 256-point path: arcs    minor     a wait queue of six records in the arc unit takes   ``tests/vertex/run_mixed_kinds.py``
         in a row leave the queue every second cycle, so they hold issue               arcs off the queue head one a cycle (specification
                                                                                       section 4.5)
   A3    a circle of 65,536 points, an arc, 40 paths, two arcs, a 256-point  minor     the arcs behind the circle wait in the arc unit     ``tests/vertex/run_mixed_kinds.py``, circle
         path: the set-up waits for the lanes, so the last path waits for              and no path waits for them; the issue still waits   stream
         the circle's last group                                                       for the long path's reception, listed
   A4    the interface still said an arc and a path never overlap, and the   minor     both restated                                       Expander Interface section 4.3, specification
         overview that the lanes write the left ring                                                                                       section 1
   A5    the figures of the change rested on no committed test               minor     the directed test and the workload phase            ``tests/vertex/run_mixed_kinds.py``,
                                                                                                                                           ``workload``
   A6    the arc ring's room was given as 80 words; the check needs at most  minor     corrected                                           specification section 4.4
         78 with two lanes
   A7    the outline predated the larger queues                              minor     derived again at 54%                                specification section 7.1, floorplan stage
   ====  ==================================================================  ========  ==================================================  ==================================================

2. Changes to the Plan
======================

The fixes of S1 and S6 changed the architecture. The point buffers and side
buffers became rings, and both streams gained ``tuser``. The cases that the
changed plan must meet are mixed and short paths, a long circle between paths,
back-pressure on the output with the rings full, and a core reset at every
point of a record. Each is a case of the runs named above.

The review of the counters changed the event path of ``OUTPUT_STALLS``. The
stall is registered in the output packer and again at the register block's
edge, so both new counters count an event at the second edge after its
cycle, and the stall crosses the die between two registers.

The repair gave the issuer eight tags and more record places, and the arc
set-up a pipeline that accepts a record every second cycle. The fixes of F1
and F3 added two multipliers to the join unit and about 7,900 flops to the
record queue and the record order, which took the core from 316.17 x 211.68
um to 346.14 x 231.12 um.

Processing paths and arcs side by side split the left macros into the left
ring and an arc ring, and moved an arc's place in the record order to its
hand-off. The record queue grew to 69 records, the arc queue to 16 and the
record order to 145 entries, which took the core to 355.428 x 237.60 um
(specification section 7.1).
