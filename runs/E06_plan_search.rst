.. ============================================================================
.. E06_plan_search.rst
.. Spare plan made robust to the placement
.. ============================================================================

==============================================
E06 Spare plan robust to the placement
==============================================

The spare plan (Moosilauke-FDIC Specification, section 13.7) maps the two
planning cases onto the routed levels. Both ended PLAN OK on the levels of
E05, where they were developed. On the integrated routed top of release
3.0 (same RTL, later placement changes) the top's case ended PLAN BLOCKED.
An earlier integrated top had blocked it on two other causes, an antenna
estimate of 180.3 at ``spare_g38_oai21/B1`` from ``spare_g39_flop_q_n``
and ``clknet_leaf_3__00440_``, which crosses a rewired spare and has wiring
on Metal5. Sign-off's build lays the design out again, so the mapping must
avoid such blockers itself wherever the spares allow.

1 Cause
=======

The first gate of the word 12 select took the nand2 of group 9, beside the
rest of the select. Its decode net ``_09077_`` is driven 240 um away, an
estimate of 201.2 at ``spare_g09_nand2/B``. The stage step took the free
multiplexer of group 8 although it left the far part at 198.9, because it
only asked that the stage lower the estimate, not that both parts come
under the bar. No further step then tried another spare.

::

   buffer: spare_g08_mux2 split _09077_ to spare_g09_nand2/B, estimate 201.2 down to 9.2 and 198.9
   blocked: spare_g08_mux2_x has an antenna estimate of 198.9 at spare_g09_nand2/B, over 170 (85 % of 200)

2 Fix
=====

A stage is now taken only where both parts of the wire come under the bar,
a single cell before an inverter pair, then the one nearest the middle, and
spares beside wiring above Metal4 last. After the annealing and the stages,
a search tries the alternatives for each pin still above the bar and each
refused crossing net, in a fixed order:

- another free spare of the cell's kind, nearest the wire's other end,
  inside its group for a cell that belongs with another,
- the cell's group moved as a whole to a group near that end,
- another pairing of the word's decode nets of the same polarity.

Every trial is mapped and split again in full and judged by the layers,
fanout and antenna rules, so no move trades one blocker for another. The
best trial is kept while it lowers the count of refused nets, then the
antenna excess, then the stage cells. No rule or bar was changed. On the
integrated top the search made one move, and the report lists it.

::

   search: word 12 select, first from spare_g09_nand2 to spare_g37_oai21, blockers 1 to 0
   buffer: spare_g37_mux2 split u_apb_bridge.acc_wdata[8] to spare_g09_mux2/A1, estimate 265.4 down to 155.1 and 110.3
   buffer: spare_g09_inv_b and spare_g09_aoi21 split _01375_ to spare_g37_oai21/A1, estimate 210.8 down to 133.7 and 87.7
   buffer: spare_g38_buf split spare_g09_oai21_y to spare_g10_oai21/B1, estimate 179.3 down to 126.1 and 82.9

The partition's case now takes a buffer in place of an inverter pair on one
of its two wires, one stage cell fewer. Two runs on the same inputs gave
the same report and edits byte for byte.

3 Results
=========

The table gives the PLAN lines before and after the fix on both layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - Case
     - Layout
     - Planner
     - PLAN line
   * - top
     - integrated
     - before
     - PLAN BLOCKED: 24 cells on 24 spares in 5 groups, 52 nets touched, 64
       routed again, antenna 99.4 % of the limit, 1 blockers
   * - top
     - integrated
     - after
     - PLAN OK: 25 cells on 25 spares in 4 groups, 52 nets touched, 63
       routed again, antenna 77.5 % of the limit, 0 blockers
   * - top
     - E05
     - before
     - PLAN OK: 27 cells on 27 spares in 5 groups, 56 nets touched, 68
       routed again, antenna 75.4 % of the limit, 0 blockers
   * - top
     - E05
     - after
     - PLAN OK: 27 cells on 27 spares in 5 groups, 56 nets touched, 68
       routed again, antenna 75.4 % of the limit, 0 blockers
   * - partition
     - integrated
     - before
     - PLAN OK: 11 cells on 11 spares in 4 groups, 22 nets touched, 24
       routed again, antenna 84.8 % of the limit, 0 blockers
   * - partition
     - integrated
     - after
     - PLAN OK: 10 cells on 10 spares in 4 groups, 21 nets touched, 23
       routed again, antenna 84.8 % of the limit, 0 blockers
   * - partition
     - E05
     - before
     - PLAN OK: 11 cells on 11 spares in 4 groups, 22 nets touched, 23
       routed again, antenna 84.8 % of the limit, 0 blockers
   * - partition
     - E05
     - after
     - PLAN OK: 10 cells on 10 spares in 4 groups, 21 nets touched, 22
       routed again, antenna 84.8 % of the limit, 0 blockers

The partition's worst estimate stays at 169.6 on ``frame_q``, 0.4 under
the bar, on both layouts.

4 Selftest
==========

The selftest gains a case for the stages: the partition's spare list with
no buffer, multiplexer or a21oi, one nor2 and one inverter in each group, so
no wire that needs a stage can be split. It ends PLAN BLOCKED with four
antenna blockers, the worst 366.5 on ``frame_q``.

::

   PASS  partition without free stages: exit 1 (wanted 1), 'antenna estimate of' seen
   SELFTEST PASS: 14 cases, each rule failing on its doctored input

5 What was not checked
======================

The earlier integrated top is not in this build, so its two blockers were not
run against the new search. The search moves new cells and decode pairs
but never a stage cell, so a refused crossing at a stage is only avoided by
the order in which stages are taken. No layout stage of a planned change
was run, and none of the new paths was timed.
