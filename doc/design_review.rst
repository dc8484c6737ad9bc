.. ----------------------------------------------------------------------
.. design_review.rst: review findings of the expander plan
.. ----------------------------------------------------------------------

=====================
Design Review
=====================

1. Findings
===========

The plan was reviewed twice against the requirements, each time by reviewers
who had no part in it and who worked concrete cases through it. The findings
are listed below with the failing case, their severity, the fix in the
specification and the test or run that covers them. Runs are named by their
testbench plusargs (``+test=NAME``).

.. table:: First review

   ====  ==============================================================  ========  ==================================================  ==============================================
   ID    Failing case                                                    Severity  Fix                                                 Covered by
   ====  ==============================================================  ========  ==================================================  ==============================================
   R1    three short paths back to back: the third record's header       serious   parameters copied at the first slot into a          ``joins`` (three short paths with different
         overwrote the first record's half width while it was in flight            four-entry file indexed by a tag every vertex       ``hw``, limit and mode)
                                                                                   carries
   R2    a 256-vertex path then a 2-vertex one: the second end cap       serious   the end cap is the last two points of the          ``joins`` (long then short path)
         landed before the first one was sent                                      record's own left side
   R3    right side realigned on the wrong parity                        serious   realign when the left count is odd                  ``joins`` (all four parity pairs)
   R4    short paths limited by the side-bank turnaround                 serious   side rings shared by successive records (S1)        ``workload`` figures
   R5    a long circle between two paths deadlocked on the banks         serious   arcs stream through the left ring; records leave    ``arcs`` (path, long circle, path; a circle
                                                                                   in order                                            over 1,024 points)
   R6    full circle with r = 2^31 - 1 and e = 1 needs 102,944 chords    serious   chord count limited to 65,535, else rejected        ``arcs`` (65,535 and 65,536 chords)
   R7    register port captured in ``clk`` flops                         serious   every register input captured in ``cfg_clk`` flops  sign-off timing of ``reg_*``; ``registers``
   R8    read data lost in a core reset                                  serious   holding register without reset, core reset seen     ``core_reset`` (reset in each cycle of a
                                                                                   on the ``cfg_clk`` side                              read and a write)
   R9    gated units keep random state through reset                     serious   each clock gate enabled by its reset                gate-level runs from random and all-ones starts
   R10   input framing lost after a reset or a bad header                serious   type code, count check, ``tlast`` check, and        ``framing``; ``core_reset``
                                                                                   ``tuser`` on first beats (S6)
   R11   join unit did not fit beside the side buffers                   serious   side buffers in the north-east corner, join unit    placed floorplan and its utilization map
                                                                                   below them
   R12   latency budget over 48 cycles                                   serious   seed table gives ``y0`` and its square; shared     every run checks ``LATENCY_MIN`` and
                                                                                   operators only where results have slack (48)        ``LATENCY_MAX``, on RTL and netlists
   R13   zero half width gave NaN through ``ext / hw``                   minor     extension uses ``ext`` times the unit tangent       ``joins``, ``random_paths``
   R14   32-bit delta wraps at the coordinate extremes                   minor     33-bit delta                                        ``joins`` (extreme coordinates)
   R15   zero sweep gave 0 / 0                                           minor     ``n = max(1, ...)``, and ``n = 1`` for zero sweep   ``arcs``
   R16   reset synchronizers planned with asynchronous flops             minor     two-flop synchronizers of plain scan flops          ``core_reset``, ``cfg_reset`` at minimum length
   R17   register fan-out above 16 built into the operands               minor     scripted clone step after placement                 fan-out script on the routed design
   R18   two definitions of utilization                                  minor     cells, taps and macros over the whole core          floorplan check in CI
   R19   chord-error bound missed after grid rounding                    minor     bound applies to the exact arc; rounding and        model tests of the chord error
                                                                                   CORDIC errors stated
   ====  ==============================================================  ========  ==================================================  ==============================================

.. table:: Second review

   ====  ==============================================================  ========  ==================================================  ==============================================
   ID    Failing case                                                    Severity  Fix                                                 Covered by
   ====  ==============================================================  ========  ==================================================  ==============================================
   S1    paths of 256, 48, 256, 48 vertices: a side bank held per        serious   point ring and side rings shared by successive      ``workload`` (mixed lengths, rate figure)
         record gave 2,674 cycles per 1,000 vertices                               records; issue without gaps between records
   S2    a square join at a 60-degree turn with limit 1.1 ran past the   serious   no tangent term when ``n1.n2 > 0``                  ``joins``; model geometric tests
         miter point and crossed itself
   S3    the inner miter of a 179-degree turn lay 11,459 units out       serious   inner side takes the two normal offsets when the    ``joins`` (179, 179.99 and 180 degrees);
                                                                                   miter is longer than a segment                      model geometric tests
   S4    a 26-bit arc step drifted 14 units over 321 chords              serious   step and running angle with 16 extra fraction bits,  ``arcs`` (r = 1,000,000, e = 3);
                                                                                   exact end angle                                     model end-point tests
   S5    a short core reset made the register port return the           serious   ``cfg_clk`` side takes the next request only after  ``core_reset`` (reset in each cycle of a
         previous read's data                                                      the core's acknowledge has fallen                   transfer)
   S6    a core reset mid-record decoded point data as an arc header    serious   ``tuser`` marks first beats and words; the reader   ``framing``, ``core_reset``
                                                                                   drops beats up to the next one
   ====  ==============================================================  ========  ==================================================  ==============================================

2. Changes to the Plan
======================

The fixes of S1 and S6 changed the architecture. The point buffers and side
buffers became rings, and both streams gained ``tuser``. The cases that the
changed plan must meet are mixed and short paths, a long circle between paths,
back-pressure on the output with the rings full, and a core reset at every
point of a record. Each is a case of the runs named above.
