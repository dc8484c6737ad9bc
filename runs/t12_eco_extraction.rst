.. ----------------------------------------------------------------------
.. t12_eco_extraction.rst: run T12, the ECO stage with its own extraction
.. ----------------------------------------------------------------------

=====================================
T12: ECO with Extraction Apart
=====================================

Run T12 takes run T10's routed database again (synthesis to detailed
routing of commit 10040e2, whose stage inputs no later commit changed) and
runs the ECO stage of commit 0081da0, the final stage and the GDS with
``FLOW_THREADS=12`` in T10's clone brought forward to that commit. The
sign-off command then ran the layout and timing checks only (``signoff run
--only routing,lvs,drc,slack,electrical -j 10`` with its own output
folder), for lack of time for a full ``make signoff``.

Cause
=====

Run T11 failed the sign-off routing check with 17,664 corner-spacing
findings on its own database, where its ECO's detailed router had reported
none. The ECO stage had extracted the last round's wires in its own
session and saved its database afterwards, and ``extract_parasitics``
rewrites the wires of the database that it reads. The router's own check
on one window of the arc and join units (``scripts/router_window_check.tcl``)
found 0 violations on the database written right after the route and
37,268 on the same database after an extraction in the session (see the
record of run T11).

Changes
=======

The changes since run T11 are listed below.

.. table:: Changes since run T11

   ===============================================================  =========
   Change                                                           Commit
   ===============================================================  =========
   every extraction of the ECO stage runs in a process of its own   c8968ee
   (``flow/extract.tcl``), which also counts the antennas; the
   session's wires stay the router's
   every net routed again in detail on its kept guides, as in       0081da0
   run T11 (routing only the touched nets failed, see below)
   ===============================================================  =========

The first try of commit c8968ee kept the wires of every untouched net and
routed only the 1,727 nets that the repair had touched. The router counted
1,967 and 142 violations in its first two passes, much less than T11's
3.1 million on extracted wires, and then stopped:

.. code-block:: text

    [ERROR DRT-1231] Pin g_point_buffer\[1\].u_point_buffer.read_data\[60\]$_DFF_P_/D does not have access point

The stage then took every signal wire off and routed every net again in
the same session, which ended with 139 violations after 64 passes (85
shorts on M2), where T11's full route had ended with none. That run was
stopped, and commit 0081da0 went back to T11's full route on kept guides.

ECO stage
=========

The stage ran for 114.5 minutes with 12 threads. Its figures
(``runs/t12/eco_summary.txt``) equal run T11's in every line, from the
repair through both routes, as the same inputs and thread count should
give. Both detailed routes ended with no violation (52,023 and 52,133 in
their first passes, as in T11).

.. table:: ECO stage of T12

   ==============================  ==============  ==============  ==============
   Figure                          before repair   after round 1   after round 2
   ==============================  ==============  ==============  ==============
   setup WNS, SS                   -45.0 ps        -39.0 ps        -45.4 ps
   setup TNS, SS                   -4.131 ns       -3.027 ns       -2.557 ns
   hold WNS, FF                    4.3 ps          7.4 ps          9.8 ps
   shift hold                      7.1 ps          7.7 ps          10.5 ps
   slew violations                 80              0               0
   cells added / removed           --              862 / 1         182 / 0
   nets with new guides            --              1,727           360
   router violations               --              0               0
   ==============================  ==============  ==============  ==============

The router's check on the stage's saved database, on the window of the
T11 record, now finds 0 violations, where T11's saved database gave
37,268. The final stage read -45.4 ps at SS, hold +26.9 ps at SS and
+9.8 ps at FF, 177,108 cells and 24,993.9 um2 of cells, as in T11.

Sign-off
========

``signoff run --only routing,lvs,drc,slack,electrical -j 10`` ran from
23:24 to 00:09 UTC with the pending rows for lvs and routing removed in
the run's clone (``runs/t12/layout_checks.txt``). Its verdict is SIGNOFF
PARTIAL, since the other checks were left out, with slack open.

.. table:: Layout and timing checks, runs T11 and T12

   ==========  ============================================  ==============
   Check       T11 (own database and GDS)                    T12
   ==========  ============================================  ==============
   routing     fail, 17,664 corner spacing, 55 others        pass, 6 of 6
   lvs         fail, 14 M2 shapes missing from the GDS       pass, 7 of 7
   drc         not ended                                     pass, 3 of 3
   electrical  pass, 13 of 13                                pass, 13 of 13
   slack       open, setup -45.4 ps                          open, -45.4 ps
   ==========  ============================================  ==============

The router's tiles in the routing check counted 0 to 78 markers each
(T11: 13,338 to 13,935), none in a judged rule. Setup misses by 45.4 ps at
SS in ``func`` on 273 of 47,402 endpoints (-2.557 ns), on the path of
T11. Setup is met at TT (+141.3 ps) and FF (+201.8 ps), and hold at SS,
TT and FF in both modes (+21.0, +17.9 and +8.8 ps). So the routing and
LVS findings of T11 came from the extraction alone, and their pending rows
are closed; slack stays listed.

Clock probe
===========

Every failing setup path of T10's routed design loses part of its cycle to
the clock itself. In ``report_checks`` at SS on the extraction of the
routed design (400 paths a group, one an endpoint), read line by line for
its 351 failing endpoints, the launch clock arrives 21.3 ps later on
average than the capture clock plus the reconvergence credit (4.3 to
72.0 ps). The tree is 390 ps deep at SS,
and the 5% derates act on the part of it that launch and capture do not
share. Without that part, 283 of those 351 endpoints would meet setup.
``scripts/probe_clock_flavor.tcl`` swapped the tree's 995 BUFx12 and 2
clock gates from LVT to SLVT on the same database, without rerouting.

.. table:: Clock-cell flavor probe on run T10's routed design

   ===================  ==============  =================
   Figure               as routed       clock cells SLVT
   ===================  ==============  =================
   setup WNS, SS        -45.0 ps        -40.6 ps
   setup TNS, SS        -4.131 ns       -3.021 ns
   hold WNS, SS         5.1 ps          13.5 ps
   hold WNS, FF         4.3 ps          5.5 ps
   ===================  ==============  =================

The launch of the worst path moved from 415.2 to 365.5 ps at SS. This is
a probe, not part of the flow; the tree stage and the SLVT share (19.3%
with 997 more cells) would have to take it.

What was not run
================

A full ``make signoff`` was not run on T12, so it has no verdict of its
own. The netlist that the sign-off exported from T12's final database is
byte for byte the one it exported from T11's, and so is the placement
(the DEF's components), so T12 differs from T11 in its wires alone. The
checks that read only the netlist, the sources or the placement (rtl,
equiv, gatesim, bench, coverage, mutants, placement, macros, crossings,
SDC and exceptions) passed on T11 and were not repeated; clocks, IR drop,
power, parasitics and corners, which read the wires too, were not run on
T12. Neither were the views, the project's own checks and ``make
power-corners``. T12 is not a clean-clone run and not a release; release
1.0 stays T9.

CI was rehearsed on a clean clone of commit a7cfcd6, which adds the
survivor checks of the mutants, with an empty HOME: ``.ci/run`` passed in
1,397 s. The record's own commits after it change only records, the
pending list and the README.
