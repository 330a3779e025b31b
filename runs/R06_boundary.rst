.. ============================================================================
.. R06_boundary.rst
.. Partition boundary: diodes, arm delay and hold budgets
.. ============================================================================

==================================================
R06 Partition boundary: diodes, taps and budgets
==================================================

Both levels were rebuilt from synthesis to GDS with three changes at the
partition boundary, in a build folder of their own (commits ca45cb6 to
0ede04c). The layout is deterministic: the same commits rebuilt in a second
folder gave byte-identical routed netlists at both levels. The layout stages
of both levels took under a minute on four threads.

1 Diodes at the partition inputs
================================

Every input of ``fdic_part`` now gets an ``sg13g2_antennanp`` beside the gate
nearest its pin, placed at global route after the repair, so that hold
buffering cannot move it off the port net. 111 inputs got one. ``dn_addr[9]``
and ``test_mode`` drive no gate and got none, and ``clk`` is a clock. The
abstract then gives each input its diffusion area (2.0154 um2) next to its
gate area, for example::

    PIN dn_data[5]
      ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
      ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.109200 LAYER Metal4 ;

The abstract stage now compares every signal pin's areas with the sums over
the cells on its net inside and fails on a difference. Run on the partition
of R04, which has no input diodes, it fails as it must::

    Abstract antenna areas: 0 inputs with a diode, 111 pins wrong
    FLOW-FAIL: abstract antenna areas: ant_data[0] has no diff area; ...

The earlier abstract already gave gate areas and partial ratios. What it
lacked was any diffusion behind an input, so the top's check saw a bare gate
at the end of every net into a partition. The top no longer places diodes at
partition inputs and keeps its 166 at the top gates that partition outputs
drive. The strict antenna run on the assembled GDS is recorded in A01.

2 Top branch against the taps
=============================

The partition's new views moved the top's timing-driven placement slightly,
and the tree builder's result below the top branch moved with it. The branch
then read 0.167 ns late on the placement estimate, against 0.102 ns in R05
and an allowance of 0.15 ns. The branch can only be delayed at its root, so a
late branch had no remedy. The clock tree stage now puts one buffer at the end
of each arm when the branch reads more than 0.075 ns late, which delays all
four taps alike.

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - R05
     - Trial, arm delay
   * - branch against taps plus partition, estimate
     - +0.102 ns
     - +0.167 ns, then +0.071 ns with 2 arm buffers
   * - same, routed
     - +0.054 ns
     - +0.030 ns
   * - tap spread, slow and fast
     - 0.001 ns
     - 0.001 ns
   * - flat skew with OCV, project's estimate
     - 0.476 ns
     - 0.432 ns

The partition's output hold change below moved placement again, and the
branch then read +0.054 ns with no arm buffer. Both outcomes stay inside the
0.1 ns budget.

3 Hold budgets at the boundary
==============================

Flat timing now splits every boundary path of each instance for setup and
hold, in both modes and at both corners. Run first with the R05 budget points
(partition outputs with a zero minimum delay), it showed the top missing its
side of the hold budget at the partition outputs::

    u_part0  hold   mean 2.552   in top 0.443  in part 0.244  out part 0.547  out top -0.137
    FAIL slow_1p08V_125C: u_part0 func hold out_top budget slack -0.137 ns at u_part0/z_data[30]
    FAIL fast_1p32V_m40C: u_part0 func hold out_top budget slack -0.091 ns at u_part0/z_data[30]

The paths themselves met hold, because the partition's outputs change well
after its clock. The budget gave that margin to nobody: the top's capturing
registers sit after the partition's on the tree, and with a zero minimum
output delay the partition promised nothing beyond its clock edge. The
partition now holds its outputs 0.3 ns after its mean clock arrival
(specification section 14.4). Its own hold repair meets that with hold
buffers of 1.36 % of the cell area at the clock tree and 0.28 % more at
global route.

.. list-table::
   :header-rows: 1

   * - Worst budget side (ns)
     - Output hold 0
     - Output hold 0.3 ns
   * - hold, out top, slow
     - -0.137 (``u_part0/z_data[30]``)
     - +0.234
   * - hold, out top, fast
     - -0.091
     - +0.242
   * - hold, out part, fast
     - +0.201
     - +0.326
   * - hold, in part, fast
     - +0.103
     - +0.119
   * - setup, worst side, slow
     - +1.482
     - +1.375

The trial's flat figures above used SPEF extracted in the layout session,
not sign-off's. With sign-off's extraction of the same layout the flat run
read setup +0.900 ns (slow), hold +0.054 ns (fast) and a worst budget side of
+0.111 ns. The sign-off run S03 rebuilt this layout from a clean checkout and
gives the figures that count.

Not checked here: DRC and LVS of the trial layout, which S03 runs.
