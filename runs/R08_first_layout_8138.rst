.. ============================================================================
.. R08_first_layout_8138.rst
.. First layout of both levels at 8.138 ns
.. ============================================================================

=================================
R08 First layout at 8.138 ns
=================================

R08 is the first layout of the 122.88 MHz grade. At commit 7830bc1 the
constraints take ``CORE_PERIOD=8.138`` in the flow, so both levels were
synthesized again at 8.138 ns and laid out from floorplan with release 3.0's
flow in the development build (``make route-fdic_part route-fdic``, four
threads each, about 2 minutes for both levels). The partition's ``rst_n``
still arrived half a period after the mean clock, as in T01. The layouts
were judged by the flow's own timing, by the sign-off command's timing
groups at both periods
(``signoff run signoff/NAME.toml --only timing -j 8``) and by
``make flat-timing`` at both periods on sign-off's extraction.

Synthesis estimated both levels within the period, the partition with 19,907
cells (1,726 registers) and 0.16 ns to spare, the top with 13,477 cells and
0.08 ns. Both views passed at 8.138 ns, but flat timing failed on the top's
scan chain 0, and the top's view kept only +0.077 ns under the partition-
input bound.

1 Figures
=========

The flow's timing of each stage is given below (ns, slow corner unless
marked). TNS is given where the stage missed.

==========================  ===============  ===================
Figure                      ``fdic_part``    ``fdic``
==========================  ===============  ===================
Setup, placement            +0.639           -0.312 (TNS -0.589)
Setup, clock tree           +0.510           -0.221 (TNS -0.420)
Setup, global route         +0.654           -0.079 (TNS -0.079)
Setup, routed               +0.641           +0.113
Hold, routed, slow / fast   +0.124 / +0.074  +0.246 / +0.058
Hold buffers, tree / route  1.24 % / 0.26 %  1.40 % / 0.25 %
Overflow, every route       0                0
Routing violations          0                0
==========================  ===============  ===================

The partition's routed worst path lies in the FFT butterfly
(``u_fft.angle_leg[1]`` to ``u_fft.u_butterfly.op_sum[18]``), and the top's
on the partition-input bound at ``rst_n`` of ``u_part3`` and ``u_part1``.
The H-tree's taps were spread by 0.002 ns at the slow corner. The sign-off
and flat figures are given in the next table.

===============================  ==================  ==================
Figure                           8.68 ns             8.138 ns
===============================  ==================  ==================
Sign-off setup, ``fdic_part``    +1.235              +0.705
Sign-off setup, ``fdic``         +0.348              +0.077
Sign-off hold, ``fdic_part``     +0.071              +0.071
Sign-off hold, ``fdic``          +0.081              +0.081
Flat setup                       +0.216              -0.055 (fail)
Flat hold, fast                  +0.044              \-
Budgets, worst setup side        +1.15               \-
===============================  ==================  ==================

The sign-off command wrote these lines for the top::

    figures: period_ns=8.138 setup_slack_ns=0.077183 hold_slack_ns=0.08095 timed_endpoints=15655 exceptions=17 excepted_endpoints=772 max_delays_ns=10.867
    SIGNOFF PARTIAL fdic_122m (not signed off): 8 passed; not run: lock, design, bench, ...

2 Scan chain 0
==============

Flat timing at 8.138 ns failed by 0.055 ns on the path from
``u_reset.g_part[1].u_part_stage.stage2`` to ``scan_out[0]``. The stitch
had ended the top's chain 0 on that flop, the reset pipeline stage of
``u_part1``::

    Scan chain scan_in[0]     411 flops of clk after u_part0 chain 0, last u_reset.g_part\[1\].u_part_stage.stage2$_DFF_PP0_

The stage is placed in the north, next to ``u_part1``'s ``rst_n`` pin,
and ``scan_out[0]`` is on the south edge. Its output already drives the
partition's reset, and the port path went through a hold cell
(``dlygate4sd1_1``) and a ``buf_1`` that drove 162 and 274 fF with a slew of
1.7 ns. The stitch took the last resettable flop of the serpentine, and
every chain band ends in the north, so the end lay as far from the port as
the chain allows. In the top's own view the path stayed above the bound's
+0.077 ns, and its figure there was not recorded. The fix (commit 9602121)
ends each chain on the resettable flop nearest its output port whose output
has at most two loads, so that the port does not tap a distribution net.
It was first run in R09.

3 Reset release under the partition-input bound
===============================================

The partition's reset tree again took about 2.5 ns, built to the
half-period arrival of ``rst_n``. The partition's view handed it to the top
as 1.70 ns of setup at the pin, so the top kept about 1.03 ns of the
2.729 ns bound for the release from its reset pipeline, which read
+0.077 ns in sign-off against +0.114 ns in T01. A tree of that length also
leaves nothing for a later ``rst_n`` arrival. The partition's constraints
must bound the tree instead (R09).

4 Before and after
==================

The table below sets R08 against release 3.0's layout at the same period
(T01, ns).

===============================  ==================  ==================
Figure at 8.138 ns               T01                 R08
===============================  ==================  ==================
Sign-off setup, ``fdic_part``    +0.346              +0.705
Sign-off setup, ``fdic``         +0.114              +0.077
Sign-off hold, fast              +0.065 / +0.081     +0.071 / +0.081
Flat setup                       +0.063              -0.055
Flat worst path                  MAC lane 0 of       ``g_part[1]`` stage
                                 ``u_part0``         to ``scan_out[0]``
Flat setup at 8.68 ns            +0.605              +0.216
Flat hold at 8.68 ns, fast       +0.056              +0.044
===============================  ==================  ==================

Synthesis at 8.138 ns gave the partition 0.36 ns more in its own view. The
top lost 0.037 ns under the bound, and flat timing lost its margin on the
new chain end.

5 Not run or not checked
========================

Flat hold and the budgets were not recorded at 8.138 ns, where flat timing
failed. No whole sign-off was run, so DRC, LVS, equivalence, the bench,
power, IR drop, antennas, the strict antenna check and the spare plan are
unchecked on this layout. The partition's 0.36 ns gain in its view was not
traced path by path.
