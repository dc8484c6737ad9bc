.. ----------------------------------------------------------------------
.. s1_clones_and_chains.rst: register clones, stitched chains, checks
.. ----------------------------------------------------------------------

==================================
S1: Clones, Chains and Checks
==================================

1. Run
======

Run S1 took the placed database of commit dc6de8c (``make place``, ideal
clocks) through the clone stage and the stitch stage of commit 7bcfd15, and
ran the netlist and layout checks of the specification's section 10.2 on the
result. The reset check ran on the synthesized netlist of the same commit
and on the stitched netlist.
Clock tree, routing and the final netlist were not made, so the scan shift
ran on ``stitch.v``.

2. Clones
=========

Before cloning, 618 of the 12,206 vertex-pipeline registers drove more than
15 sinks, the largest 295 (``u_segment_unit.length_squared[21]``). The stage
added 1,532 clones in one round, and a second round found no register that
the clones' ``D`` pins had pushed over the limit. The registers by unit are
given below.

.. table:: Cloned registers by unit

   ===================  =========  ======
   Unit                 Registers  Clones
   ===================  =========  ======
   ``u_segment_unit``   318        808
   ``u_join_unit``      282        665
   ``u_vertex_issue``   18         59
   Total                618        1,532
   ===================  =========  ======

The copy counts range from 2 (253 registers) to 20 (the two top bits of
``length_squared``). Every copy drives at most 15 sinks before stitching.
The table of each register with its sinks, copies and slack at its output
is ``runs/s1/clones.csv``.

Timing got worse, as the before-and-after figures below show (SS corner,
estimated placement parasitics, ideal clocks).

.. table:: Timing before and after the clone stage

   ==========================================  ===========  ===========
   Figure                                      Placed       Cloned
   ==========================================  ===========  ===========
   worst setup slack                           -125.4 ps    -191.6 ps
   total negative slack                        -64.7 ns     -146.7 ns
   worst slack at a cloned register's output   -96.8 ps     -191.6 ps
   registers whose output slack fell           --           494 of 618
   mean change of output slack                 --           -40.2 ps
   ==========================================  ===========  ===========

The buffer trees that placement repair had built are removed, and each copy
then drives up to 15 sinks from an ``SDFHx1`` output with electrical repair
only (79 buffers on 35 nets). A first version of the stage also ran the
placement stage's ``repair_timing``, which had not finished its first pass
after 35 minutes and was stopped. Timing repair is left to the clock tree
stage, which is not written yet.

3. Chains
=========

The stitch stage joined 22,427 scan flops (20,895 plus the clones) into the
chains listed below.

.. table:: Chain lengths

   ===========  ===========  ===========
   Chains       Clock        Flops each
   ===========  ===========  ===========
   0 to 13      ``clk``      1,487
   14           ``clk``      1,485
   15           ``cfg_clk``  124
   ===========  ===========  ===========

4. Checks
=========

The results of the checks are given below.

.. table:: Check results

   ===============  ==================  ==========================================  ===========================
   Check            Input               Result                                      Negative case
   ===============  ==================  ==========================================  ===========================
   SLVT share       ``stitch.def``      9.9% of 164,282 cells, pass                 48.6%, failed as required
   Vertex fan-out   ``stitch.def``      largest 16 of 13,738 registers, pass        37 sinks, failed as required
   Reset X check    ``synth.v``,        all five outputs known on 240 samples,      outputs X without the core
                    ``stitch.v``        pass on both                                reset, failed as required
                                                                                    on both
   Scan shift       ``stitch.v``        16 of 16 chains shift, every flop in its    chain 5 cut and chain 9
                                        table position, pass                        reordered, both caught
   ===============  ==================  ==========================================  ===========================

Before cloning, the fan-out check on ``place.def`` failed with 600 registers
over 16 sinks. In the scan shift each chain compared between 1,528 and 2,891
``scan_out`` bits and read every flop's state on 32 edges. The cut chain 5
gave 750 wrong ``scan_out`` bits, and the two traded flops of chain 9 gave 40
wrong states with ``scan_out`` still right, which shows that the state reads
are needed for a reordered chain. The Verilator build of the 164,000-cell
netlist took 4.3 minutes on three threads, and the shift itself under a
second.

5. Not run
==========

The checks did not run on a final netlist or a routed DEF, which do not exist
yet. The design was not
simulated functionally after cloning, and no equivalence check compared the
cloned netlist with the synthesized one.
