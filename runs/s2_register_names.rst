.. ----------------------------------------------------------------------
.. s2_register_names.rst: register names through synthesis
.. ----------------------------------------------------------------------

===============================
S2: Register Names in Synthesis
===============================

1. Run
======

Run S2 synthesized the working tree of 16:01 UTC (the frozen RTL with the
RTL changes then in progress) three times from one copy of the sources: with
the synthesis script of run T7, with the naming change alone, and with the
script of commit cf9a970, which holds the naming change and the rounding
cones of commit 680c2be. The
last netlist went through the floorplan, power grid, scan, global placement
and clone stages in ``build/synth``, and the rtl check of the sign-off
command ran on its floorplan database with a configuration that points
``files.odb`` at it.

2. Cause
========

On the final netlist of run T7 the rtl check reported the following.

.. code-block:: text

   fail registers: 8060 of 21670 registers' next states differ from the RTL
   note: 1284 registers of the RTL have no partner: ev_clamped[3], ...
   note: 2679 registers of the final netlist have no partner: ...
   points.txt: 294 differs, 12 undecided, 7766 unmatched

The differing register ``u_join_unit.cur_kind[0]`` takes ``sg_kind[0]``,
the last stage of the control delay ``u_segment_unit.u_output_control``.
The delay's stages are an unpacked array with constant indices. The memory
pass of ``synth`` widened the array into a single word, so that all 12 bits
became flops named ``stage[0][0]`` to ``stage[0][11]``, element by element.
The check paired ``stage[0][4]`` and above with nothing, left the RTL's
``stage[1]`` and ``stage[2]`` without a partner, and every register that
reads the delay no longer matched. The delay lines, the multipliers'
carry-save rows and the record reader's queues all lost their names this
way. The ``fsm`` pass also recoded the state registers of the record reader
and the arc set-up, which then carried names such as
``u_record_reader.cell_6886``. Equivalence with the synthesized netlist and
the netlist simulation passed, so no register's function had changed.

3. Fix
======

The synthesis script now maps the arrays to registers word by word ahead of
``synth``, so that every flop keeps the RTL name of its element and bit, and
runs ``synth`` with ``-nofsm``. Out-of-range words of arrays whose depth is
not a power of two are read as undefined, as the stock memory pass reads
them. The script already split the nets and named the flops after their
outputs before the flop mapping.

4. Results
==========

The rtl check on the synthesized netlist of S2 is compared below with the
check on the final netlist of T7. The RTL differs between the two, so the
figures show the trend and not an exact difference.

.. table:: rtl check

   ================================  ==================  ==================
   Figure                            T7, final netlist   S2, synthesized
   ================================  ==================  ==================
   registers differing               294                 0
   registers undecided               12                  39
   registers unmatched               7,766               28
   RTL registers without a partner   1,284               3
   netlist flops without a partner   2,679               0
   run time of the check             1,581 s             466 s
   ================================  ==================  ==================

The synthesis figures below come from one set of sources. Slack is at SS
with the functional constraints and ideal clocks.

.. table:: Synthesis of the same sources

   ===============================  ==========  ==========  ==========
   Figure                           Before      Names       Names and
                                                            cones
   ===============================  ==========  ==========  ==========
   cells                            162,724     162,212     161,490
   flops                            21,702      21,681      21,681
   cell area (um2)                  21,286.6    21,220.4    21,188.9
   worst setup slack (ps)           --          27.4        27.4
   rounding path, clock to D (ps)   559.6       551.4       360.6
   ===============================  ==========  ==========  ==========

The rounding path is the multiplier ``u_segment_unit.u_rsqrt.u_mul_result``
from its product register to ``result``. With the cones mapped first the
floorplan measured 21,188.9 um2 of cells and 7,062.5 um2 of macros, an
effective utilization of 54.4%. The clone stage found 630 of 12,496
vertex-pipeline registers over the limit and added 1,634 clones (T7: 630
and 1,641). No stage reported a name that matched nothing.

5. Open Items
=============

The 28 unmatched registers read three RTL registers that synthesis removed.

- ``u_arc_unit.line_valid_q[0]`` has the same next state as
  ``ev_arc_points[0]`` with one arc lane, and the two flops were merged
  under the second name. The help of the check says merged registers are
  handled, so this case is a candidate for a tool row.
- ``u_arc_unit.u_setup.u_div.divisor_q[23]`` always loads the hidden bit and
  was replaced by a constant, which leaves 25 bits of ``partial`` and the
  quotient digits unmatched.
- ``u_segment_unit.u_rsqrt.u_mul_correction.s2_exponent[16]`` was replaced
  by a constant, which leaves ``result[23]`` of that multiplier unmatched.

The undecided registers are carry-save and partial-sum bits of the adders
and read pointers of the output packer, which rest on the random runs. The
clone stage stopped in its detailed placement with DPL-0017 on a cell inside
the join region, which the flow of commit fed24cf addresses. The stages
after it, equivalence, the netlist simulation and the rtl check on a final
netlist were not run.
