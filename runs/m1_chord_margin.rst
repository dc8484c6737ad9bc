.. ----------------------------------------------------------------------
.. m1_chord_margin.rst: arc chord count with the angle-rounding margin
.. ----------------------------------------------------------------------

=====================================
M1: Chord Count Margin for Arc Angles
=====================================

Cause
=====

The arc set-up counted chords as ``ceil(m)`` from the exact chord angle
``theta = sqrt(8 e / r)``. Each point angle is then rounded to 26 bits, so a
chord through the computed angles can span up to 1.5 CORDIC counts more than
the exact step, and the bound ``e`` was exceeded. The model test measured
1.0002 ``e`` in the common range and 1.036 ``e`` over its random records. A
search for the smallest accepted ``e`` at each count, added to the test in
this run, found far larger errors where the chord angle is below one count
(worst for a sweep of one unit at ``r = 1`` with 65,535 chords), where no
count can meet ``e``. The model test of the chord error was a listed miss.

Fix
===

The count is now taken from the chord angle less 1.5 counts. With
``p = 3 g sr r / (8 e)``, formed by two more products in free slots of the
set-up multiplier, the count is ``n = floor(M + P) + 1`` on ``m`` and ``p``
truncated to 16 fraction bits, and ``C`` and the margin constant are raised
by 2^-14 to cover the binary32 roundings. Records with ``r / (8 e)`` of 2^43
or more (chord angle below 3.5 counts) are rejected. The Expander
Specification, section 6.6, gives the rule and its derivation. The set-up
keeps its latency (56 cycles through the float chain, 23 for a trivial arc,
34 for a reject).

Results
=======

The figures below are the model test's chord error of the exact arc through
the computed angles, as a fraction of ``e``. The old rule was measured with
the new test in a scratch copy of the model.

.. table:: Chord error over e

   ===========================================  ============  ===========
   Records                                      Before        After
   ===========================================  ============  ===========
   random, r up to 1e6, n up to 65,535 (301)    1.035591      0.999753
   r 10 to 1e6, e 0.05 to 10 (2,000)            1.000209      0.999832
   extremes, smallest e per count (2,991)       268,427,268   0.999865
   ===========================================  ============  ===========

.. code-block:: text

   MEASURED chord error / e: 0.999753 (all), 0.999832 (typical), 0.999865 (2991 extreme records)
   MEASURED rsqrt error low: 2^-17.18
   MEASURED point error: 0.71 + 5.15 r 2^-24; CORDIC alone: 16.00 r 2^-24
   35 passed, 1 xfailed
   gen_cases: committed vectors match
   setup      7552 records: 4558 float, 772 trivial, 2222 rejected
            float    set-up 56 to 56 cycles
   lanes 1 FIGURE arc_lane_cycles_per_kpoint 999.9 (span 9773 cycles, 9774 points, per-record groups allow 999.9) ok
   243 passed, 1 failed

The arc set-up checks were run once on the previous ``arc_setup.sv`` against
the new model and failed (93 set-ups differ). In a generic Yosys mapping
the set-up's own logic grows from 2,075 to 2,351 cells, 35 of them flops,
and the whole set-up with its operators from 9,686 to 9,954.

Open
====

The CORDIC's own error of about ``r 2^-20`` remains a listed miss. The
one failure of the arc unit bench is the listed two-lane rate, now
1,002.0 cycles per 1,000 points against 1,001.9 before. In the top-level
bench (``signoff run ... --only lock,design,bench``) 12 of 15 items passed;
the runs ``registers``, ``core_reset`` and ``both_resets`` failed on
``s_axis_tready high while the core is in reset``, on RTL and testbench
edits outside the arc set-up, while the ``arcs`` and ``workload`` runs with
the new vectors passed. Timing of the new count adder was not run.
