.. ----------------------------------------------------------------------
.. t23_dense_arc_queues.rst: run T23, queues for an arc after every path
.. ----------------------------------------------------------------------

=================================================
T23: Queues for an Arc after Every Two-Point Path
=================================================

Run T23 synthesizes and floorplans the RTL whose record queue holds an arc
after every two-point path (Expander Specification, sections 4.2 to 4.5).
It runs ``make synth`` and then ``make floorplan`` on cores 0 to 4, in the
working tree of commit ed15a74 with comments of ``rtl/expander_pkg.sv``
that differ from the commit and no other difference in the RTL.

1. Cause
========

With an arc after every two-point path ahead of a 256-point path, the
16-entry arc queue stopped the reader with 17 paths queued, and the record
order's 48 arc places stopped the hand-off after 48 such pairs. The issue
then waited up to 163 cycles for the long path. Two 256-vertex paths, 60
pairs of a two-point path and a two-point arc, and a third 256-vertex path
gave a path issue span of 1,958 cycles with one and two lanes, against
bounds of 1,896 and 1,836. Arcs back to back at the queue head left it at
the set-up's rate, and a set-up held by a long circle held the paths behind
the arcs that follow it.

2. Fix
======

The record queue holds 105 records and the arc queue 52, the least depths
at which the long path is accepted in time at every ring position
(``tests/vertex/count_write_waits.py``). The record order takes 97 arcs,
as many as paths. The arc unit takes arcs off the queue head one a cycle
into a wait queue of six records ahead of its command register. The arc
queue's pointers now wrap at its depth, which is no longer a power of two.

3. Results
==========

The issue spans below are from ``tests/vertex/run_mixed_kinds.py``'s bench
on the whole design, before the change (commit 6291099) and after it.

.. table:: Path issue span, cycles

   ===========================================  ==========  ===========  ======  ===========  ===========  ======
   Stream                                       Before, 1   After, 1     Bound   Before, 2    After, 2     Bound
   ===========================================  ==========  ===========  ======  ===========  ===========  ======
   two long paths, 60 path-arc pairs, long      1,958       1,774        1,896   1,958        1,774        1,836
   the same with an arc after every 2nd path    1,839       1,774        1,836   1,839        1,774        1,806
   arc after every path, three runs (sweep)     3,150       2,682        3,002   3,150        2,682        2,843
   arc after every 2nd path (sweep)             2,824       2,678        2,836   2,824        2,678        2,758
   16 arcs back to back after 53 paths          1,263       1,252        1,268   1,263        1,252        1,252
   circle ahead of 40 paths and a long path     66,161      779          676     33,393       779          674
   ===========================================  ==========  ===========  ======  ===========  ===========  ======

No span of the bench's 42 runs grew. Nineteen of its 21 listed misses
pass. The circle stream stays listed, because its 40 short paths leave the
reader no time to get ahead of the issue before the long path.

.. table:: Synthesis and floorplan

   =============================  ==============  ==============
   Figure                         T22             T23
   =============================  ==============  ==============
   synthesized cells              290,284         340,728
   cell area                      38,081.7 um2    44,524.9 um2
   record reader                  about 8,300     13,406.7 um2
   core derived at 54%            355.428 x       381.942 x
                                  237.60 um       252.72 um
   die                            87,030 um2      99,285 um2
   utilization at the floorplan   53.7%           53.7%
   =============================  ==============  ==============

The floorplan stage printed::

   outline from this netlist 381.94 x 252.72 um, used 381.94 x 252.72 um
   keep-out 147.420 133.650 162.432 148.770
   corridor 153.472 to 156.352 um, north pins 4.160 to 151.472 and 158.352 to 291.222 um

4. Open
=======

The die exceeds sign-off's bound of 87,031 um2, which stands in
``signoff/pending``, and the 340,728 cells exceed the locked ceiling of
320,000 cells. Streams with two or more arcs after every path still exceed
the two rates' work (three arcs after each of 40 paths: 1.037 with one
lane, 1.103 with two), as do runs of about 200 or more path-arc pairs,
which fill the record order. No stage after the floorplan has run on this
netlist, so its timing is not known.
