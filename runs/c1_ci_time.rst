.. ----------------------------------------------------------------------
.. c1_ci_time.rst: CI time with the same netlist and databases
.. ----------------------------------------------------------------------

========================
C1: CI Time
========================

A clean clone of commit ae91bcd passed ``.ci/run`` with an empty HOME in
2,502 s (run T17 record), against the aim of 20 minutes. Its flow step was
the long pole. Any change to the netlist or to the stages would mean that
main no longer rebuilds release 1.1 (commit a6ca6df), so every change here
had to leave the synthesized netlist and each database that CI builds byte
for byte as they were. Run C1 is ``.ci/run`` on a clean clone of commit
91b02e5 with an environment that held only ``PATH`` and an empty HOME, with
nothing else running on the 15 cores. It passed (``CI PASS``) in 1,640 s.

1. Where the time went
======================

A synthesis of the released sources with clock stamps in a copy of
``flow/synth.tcl`` outside the repository, and an ABC wrapper that logged
each call, gave these shares of its 1,202 s (beside other runs).

.. code-block:: text

   reading and generic synthesis           433 s
   flop mapping                             39 s
   ABC, 74 calls                           614 s in ABC, 79 s in Yosys between calls
   flattening, checks and reports           15 s

The sixteen binary32 multipliers are modules of their own, since each
keeps its boundary through mapping. ABC got sixteen networks of 5,262
gates each in the last run (16 to 23 s each, 300 s in all) and sixteen of
409 gates in the multiplier cone. With the comment lines taken out, which
give each signal's Yosys name and which ABC does not read, the sixteen
inputs of the cone were the same file (one MD5 sum over sixteen copies).

In the power-grid and scan stages, ``check_power_grid`` took 196 s of
219 s and of 261 s. On the power-grid database it took 76 s on VDD and
85 s on VSS, and the option ``-floorplanning`` did not make it faster
(63 s and 100 s). The scan stage changes no grid shape.

2. Changes
==========

- ``scripts/abc_reuse.py`` runs in place of ``yosys-abc`` (``abc -exe``).
  It keys each job on its script and every file that the script reads, the
  network without its comment lines and the job's folder name left out,
  and copies the result of an equal job. In C1, 43 of the 73 jobs reused
  a result.
- The power-grid stage checks the supply pins, and the grid check with a
  negative case (VDD without its 52 M5 straps, caught as PSM-0069) is the
  target ``grid-check`` (``scripts/check_grid.tcl``). It runs beside the
  later stages in CI, and ahead of the placement stage in ``make signoff``.
  The scan stage checks the supply pins alone.
- ``make -k -j 4 ci-flow FLOW_THREADS=8``: the floorplan check on the scan
  stage, the grid check, the placed-database checks and the early
  sign-off of the placed database run side by side.

3. Results
==========

A second clean clone, of commit 299cf1f (records on top of 91b02e5),
passed ``.ci/run`` the same way in 1,542 s (run C1b).

The databases are equal byte for byte (``cmp``) to those of run T17, which
were built at 12 threads: ``synth.v``, ``floorplan.odb``, ``pdn.odb``,
``scan.odb`` and ``global_place.odb``. Global placement gave the same
database at 4, 8 and 12 threads.

The flow's times are read from the file times in ``build/expander`` and
from the step lines of the CI log.

.. table:: CI before and after

   ==============================  ===============  ===============
   Step                            ae91bcd          C1 (91b02e5)
   ==============================  ===============  ===============
   synthesis                       18.3 min         13.7 min
   floorplan                       0.6 min          0.6 min
   power grid                      3.6 min          0.3 min
   scan swap                       3.8 min          0.4 min
   grid check (beside)             --               4.0 min
   global placement                10.1 min (4 t)   8.5 min (8 t)
   placed checks                   1.0 min          beside
   early sign-off                  4.0 min          3.7 min
   flow step                       2,499 s          1,638 s
   sign-off function checks        1,134 s          1,157 s
   CI                              2,502 s          1,640 s
   ==============================  ===============  ===============

3.1 Stages after global placement
---------------------------------

To see how far main rebuilds release 1.1, ``make grt FLOW_THREADS=12`` ran
on C1's build, as T17 did, and was stopped once the tree stage had ended.
The clone, placement and stitch databases (and ``stitch.v``) are equal to
T17's byte for byte. The tree stage's database is not: one hold buffer
lies at the same place with the other orientation.

.. code-block:: text

   main, today   - hold20856 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 20088 82350 ) S ;
   T17           - hold20856 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 20088 82350 ) FS ;

   main, today   [INFO DPL-0020] Mirrored 58056 instances
   T17           [INFO DPL-0020] Mirrored 58055 instances

Every figure of the stage summary is equal, its run time apart. The tree
stage ran twice more from T17's stitched database at 12 threads, once with
main's scripts and once in T17's own clone of commit a6ca6df. Both gave
the first run's database byte for byte. So the difference does not come
from the commits after the release. ``optimize_mirroring`` decided one
buffer otherwise in T17, which ran beside a CI run, than in the three
quiet runs; its cause inside the tool was not looked into. A rebuild of
release 1.1 can therefore differ from T17 from the tree stage on, and the
later stages of such a rebuild were not run.

3.2 What was tried and not kept
-------------------------------

- ABC jobs started ahead in a second Yosys that read the design from an
  RTLIL file written at the same point. None of its nine join-unit jobs
  matched a job of the real run, so the read changes the order in which
  ABC gets the gates, and making the main run read it too would change the
  netlist. Not kept.
- Global placement at 12 threads took 563 s against 506 s at 8, beside
  other runs, so CI uses 8.
- The generic synthesis with ``YOSYS_MAX_THREADS=8`` still ran on one core
  (103% CPU after 5 minutes), so it was stopped.

4. What is left
===============

CI still misses its aim by about 7 minutes. The flow step is one chain of
single tool runs on the full design, each of which needs the one before:
the generic synthesis (5.7 min, most of it in 209 calls of ``opt_clean``
and ``opt_expr``), the 30 distinct ABC jobs (about 5 min, the join unit's
remainder 67 s and the arc unit's CORDIC cone 48 s alone), global
placement (8.5 min) and the early sign-off's constraint check (3.6 min).
None of these can be made shorter without a change to the netlist or the
placement, which needs a release run of about ten hours, or to what CI
runs. The block holds 168,012 cells against the specification's size of
about 50,000 (the pending row ``size_target``).
