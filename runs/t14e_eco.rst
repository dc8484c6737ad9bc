.. ----------------------------------------------------------------------
.. t14e_eco.rst: run T14e, the ECO stage on its own extraction
.. ----------------------------------------------------------------------

========================================
T14e: ECO Stage on its Own Extraction
========================================

Run T14e takes the global-route database of run T14 (main's flow at commit
cde16a0), routes it in detail with the flow's ``detail_route.tcl`` and runs
the reworked ECO stage on it with ``FLOW_THREADS=12``. It tests the ECO
stage alone, and nothing of the flow before it differs from T14.

Cause
=====

In runs T11 to T13 the ECO stage took 99 to 114 minutes and moved setup at
SS from -45.0 to -45.4 ps. Its own records give three causes.

1. The repair judged on estimates, not on the extraction. After the repair
   read the extraction, the resizer estimated every net around every cell
   that it changed, flavor swaps included, although a swap keeps every wire.
   Round 1 of T11 ended its repair at -26.0 ps on those estimates and read
   -39.0 ps after its route; round 2 ended at -37.8 ps and read -45.4 ps.
   On the platform's gcd example, routed and extracted, one resized cell's
   output net read 5.8 fF extracted and 3.8 fF in the resizer, and a round
   that changed no cell read 1.4 ps worse than its extraction, because the
   resizer had also estimated nets that the earlier legalization had marked.
   The summary printed no figure after the repair, so this loss did not show.

2. Every route moved wires that the repair had judged. Runs T9 and T10
   routed every net globally anew (T10: -26.0 ps in the repair, -56.8 ps
   after the route, the far sink ``cell_1257`` of the 62-pin net of
   ``place10623`` sized up on its estimate and 17 ps slower on the new
   wire). Runs T11 to T13 took the wires off every signal net and routed
   all of them again on kept guides, which moved the worst path by about
   6 ps a route and took two full detailed routes. The summary of T12
   (``runs/t12/eco_summary.txt``, the same figures as T11 and T13):

   .. code-block:: text

      setup worst slack SS before repair -45.0 ps
      round 1 cells resized or moved 367
      round 1 flavor swaps in place 366
      round 1 nets routed again    1727
      setup worst slack SS after round 1 -39.0 ps
      hold worst slack FF after round 1 7.4 ps
      round 2 cells added          182
      setup worst slack SS after round 2 -45.4 ps
      run time                     114.5 min

3. The second round ran because hold at FF came out at 7.4 ps, under the
   8 ps trigger. It added 182 cells and swapped 145 flavors on the
   estimates and then routed every net again: setup went from -39.0 to
   -45.4 ps while the total fell from -3.03 to -2.56 ns.

The repair's own table ended at -25.976 ps in T10 and T11 (``final`` row,
the same in both), with buffer removal, sizing and flavor swaps as its
moves and gate cloning barred by the fan-out bound. What it would have
reached on the extraction is not known from these runs.

Change
======

The stage now repairs on its own extraction and routes only what the
repair changed:

- After every resizer call the extraction is read again at SS and FF for
  every net whose pins are those it was extracted with. Only new nets and
  nets whose pins changed keep estimates (``scripts/spef_subset.py`` leaves
  them out of the copy that is read).
- The resizer is called with placement estimates set. ``repair_timing``
  on a routed database switches to the global router's estimates, which
  hold no route for a wired net; on the gcd example a second setup pass
  then stopped with ``RSZ-0074``.
- Setup is repaired in up to three passes, each judged on the extraction,
  until a pass gains less than 0.5 ps.
- Only the nets of added, resized or moved cells and the nets whose pins
  changed lose their wires. A global route gives them guides, and the
  detailed router routes them while every other wire stays. A stop with
  ``DRT-1231`` takes the wires off that pin's net and the nets of the cells
  beside every changed cell, and the route runs again.
- The summary gives every figure before the repair, after the repair and
  after each route, all on the stage's extractions, and
  ``reports/eco_endpoints.txt`` follows the 30 worst endpoints through the
  same steps.

Test
====

Run T14's own flow ended after global routing and left no routed
database, so T14e routed T14's global-route database in its own build
(``make eco FLOW_THREADS=12``, from 15:23 UTC, with no other detailed
route on the machine). The detailed route was stopped by a termination
signal at about 16:20 UTC, in its third pass (4,109 violations after its
first), before it wrote ``route.odb``. A detailed route of another build
started at 16:29 UTC, so the test was not started again within this
session. The ECO stage has not run on the expander: its figures, run time,
router violations, SLVT share and hold at FF are not known, and the final
stage was not run.

The stage was run on the platform's gcd example, routed by the stock flow
and read with this flow's SS and FF views, at 2 threads (a clock of 1,060 ps
at SS, so that one endpoint fails setup and hold fails at SS). Every part
ran: extraction in its own process, two setup passes, hold in both modes,
the subset read, legalization, the global route of 32 touched nets, the
detailed route with 414 nets keeping their wires (0 violations after four
passes), a second extraction, a forced second round without changes, a
forced DRT-1231 stop and its retry, and the summary:

.. code-block:: text

   step                         before repair           round 1 after repair    round 1 after route
   setup worst slack SS         -35.6 ps                -34.4 ps                -35.9 ps
   hold worst slack SS          -11.6 ps                14.7 ps                 14.4 ps
   round 1 cells added          15
   round 1 nets routed again    32
   round 1 nets kept            414

What was not run
================

- The ECO stage and the final stage on the expander (see above), and with
  them ``make check-targets`` on the result.
- A ``DRT-1231`` stop on a real database: the retry was checked only by a
  forced stop on the gcd example. A second ECO round on the expander ran
  later, in run T17.

Run T17 (its own record) is the first run of this stage on the expander,
on the routed database of a clean clone of commit 4843afa.
