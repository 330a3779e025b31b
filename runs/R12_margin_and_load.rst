.. ============================================================================
.. R12_margin_and_load.rst
.. Partition setup margin and the top's load limit
.. ============================================================================

===================================================
R12 Partition setup margin and the top's load limit
===================================================

With R11's reset arrival every stage of both levels met 8.138 ns in the
flow. Flat timing reads the partition's paths with the kit's Liberty and
the top's clock, 0.283 ns below the partition's own view on release 3.0's
layout (T01, section 3), and the release aims at +0.10 ns in each view and
flat. R12 gave the partition's last setup repair a margin, and its top then
failed a load limit at a partition output. R13 tried two repairs after the
full global route, which were rejected, and R14 keeps more of every limit in
hand before it. The runs were made in a trial build with
``make route-fdic_part route-fdic`` on four threads. R13 and R14 ran the top again
from R12's clock-tree database, on R12's partition. R14's flow is that of
commit c4901bb. R14's layout then went to the spare plan, which blocked
the top's planning case (R15).

1 Partition setup margin
========================

In R11 the partition routed at +0.284 ns in its own flow, with no margin
on any repair. The last setup repair, on the global routes, now goes 0.1 ns
past the constraints (``final_setup_margin``, commit 956c2de), so that flat
timing, which reads the partition's paths about 0.02 ns worse at the top's
clock slews, keeps the aim of +0.10 ns. Placement and the clock tree are as
in R11. The partition's flow read::

    Timing at 6_groute slow: setup WNS 0.517 ns, TNS 0.000 ns, hold WNS 0.196 ns, TNS 0.000 ns
    Timing at 7_route slow: setup WNS 0.397 ns, TNS 0.000 ns, hold WNS 0.197 ns, TNS 0.000 ns
    Clock at 7_route slow: skew 0.169 ns over every register and SRAM, limit 0.200 ns

Its sign-off timing passed at both periods::

    figures: period_ns=8.68 setup_slack_ns=0.41414 hold_slack_ns=0.052731 timed_endpoints=7780 exceptions=4 excepted_endpoints=0
    figures: period_ns=8.138 setup_slack_ns=0.36624 hold_slack_ns=0.052731 timed_endpoints=7780 exceptions=4 excepted_endpoints=0

Flat timing at 8.138 ns read +0.109 ns on a path of the top
(``u_spec_buffer.bank1_we`` to ``scan_out[2]``), so the partitions' own
paths all read more there. R14 keeps this partition.

2 The top's load limit
======================

R12's top routed at +0.481 ns, but the sign-off command failed its
electrical item at both periods::

    SIGNOFF FAIL fdic (not signed off): 7 passed; failed: electrical; not run: lock, design, bench, ...
    SIGNOFF FAIL fdic_122m (not signed off): 7 passed; failed: electrical; not run: lock, design, bench, ...

The net from ``u_part3/z_data[1]`` loaded the pin with 300.1 fF against the
pin's limit of 300 fF, in the functional and shift modes at the slow
corner. The final full global route took the net down the column channel on
Metal4 and Metal5, about 900 um, 25 % longer than the estimate of the load
repair that runs before it with 20 % of every limit in hand
(``repair_design -cap_margin 20``). The net's repeater sat at its load end,
at (1549, 684) um, so the pin drove nearly the whole wire.

R13 repaired the loads a second time after the full route, in two ways.
Variant a routed the repaired nets again incrementally and left one track
of overflow on one gcell edge entering detailed routing. Variant b ran a
further full route, which left two tracks and -0.045 ns of setup at global
route::

    Overflow at 6_groute_final: 1 tracks on 1 gcell edges
    Overflow at 6_groute: 2 tracks on 1 gcell edges

Both broke the release margin of no overflow entering detailed routing, and
neither was kept. R14 instead keeps 30 % of every load limit in hand in the
repair before the full route (``repair_design -cap_margin 30``, commit
c4901bb). Every route then read no overflow::

    Overflow at 6_groute_first: 0 tracks, no congestion report written
    Overflow at 6_groute_incremental: 0 tracks, no congestion report written
    Overflow at 6_groute: 0 tracks, no congestion report written
    Timing at 7_route slow: setup WNS 0.541 ns, TNS 0.000 ns, hold WNS 0.305 ns, TNS 0.000 ns

Sign-off's timing groups passed at both periods, the electrical item with
them, and flat timing passed with its worst path on chain 1's output::

    figures: period_ns=8.138 setup_slack_ns=0.43713 hold_slack_ns=0.076253 timed_endpoints=15655 exceptions=17 excepted_endpoints=772 max_delays_ns=10.867
    SIGNOFF PARTIAL fdic_122m (not signed off): 8 passed; not run: lock, design, bench, ...
    worst max    0.322  u_input.count[6]$_DFFE_PP0P_/Q -> scan_out[1]
    worst budget 0.117 (fast_1p32V_m40C u_part0_func_hold_in_part)

3 Before and after
==================

The top's figures of the runs are set side by side in the next table (ns,
slow corner unless marked). R11 is the run before the partition's margin,
and its top was not signed off.

=============================  ======  ======  ======  ======  ======
Figure                         R11     R12     R13 a   R13 b   R14
=============================  ======  ======  ======  ======  ======
Partition, global route        +0.363  +0.517  as R12  as R12  as R12
Partition, routed              +0.284  +0.397  as R12  as R12  as R12
Partition sign-off, 8.138 ns   \-      +0.366  as R12  as R12  as R12
Partition sign-off hold, fast  \-      +0.053  as R12  as R12  as R12
Top, global route              -0.007  -0.110  +0.529  -0.045  -0.194
Overflow entering detail       0       0       1       2       0
Top, routed                    +0.518  +0.481  +0.457  +0.412  +0.541
Top hold, routed               +0.260  +0.274  +0.258  +0.303  +0.305
Top sign-off, 8.68 ns          \-      +0.644  \-      \-      +0.708
Top sign-off, 8.138 ns         \-      +0.373  \-      \-      +0.437
Top sign-off hold, fast        \-      +0.085  \-      \-      +0.076
Electrical item                \-      fail    \-      \-      pass
Flat, 8.138 ns                 \-      +0.109  \-      \-      +0.322
Flat, 8.68 ns                  \-      +0.380  \-      \-      +0.593
Flat hold, fast                \-      +0.033  \-      \-      +0.042
Worst budget hold side, fast   \-      +0.115  \-      \-      +0.117
Closest antenna at route       84.7 %  84.6 %  84.5 %  83.5 %  84.9 %
=============================  ======  ======  ======  ======  ======

The top's global-route figures are read on the router's estimate of the
wires, and the routed timing recovered each of them. R12's flat hold path
was an antenna input (``ant2_data[8]`` to ``u_input.port_data[56]``). In
every run of R12 to R14 the repair at global route left 19 nets over the
antenna ratio, and the router's repair left none at the route. R14's H-tree
taps read 1.749 and 1.747 ns at the slow corner, and its flat clock skew
0.258 ns with 0.160 ns of OCV, 0.418 ns against the limit of 0.7 ns.

4 Budgets of R14
================

The budget sides of R14's flat timing at 8.138 ns are given in the next
table (ns, setup at the slow corner). The top's input side is the top's
share of a partition input, and the partition's output side its share of a
partition output.

===========  =========  ===============  ================  ==========
Instance     Top input  Partition input  Partition output  Top output
===========  =========  ===============  ================  ==========
``u_part0``  +1.909     +2.200           +1.684            +2.025
``u_part1``  +1.906     +1.983           +1.242            +1.010
``u_part2``  +1.814     +2.247           +1.836            +2.235
``u_part3``  +1.811     +2.000           +1.259            +0.845
===========  =========  ===============  ================  ==========

Every setup side holds the release's +0.30 ns, the closest being the top's
output side of ``u_part3`` at +0.845 ns. The worst hold side is the
partition's input side of ``u_part0`` at the fast corner, +0.117 ns against
+0.05 ns.

5 Not run or not checked
========================

R14 had only the timing groups of the sign-off command and flat timing, so
DRC, LVS, equivalence, the bench, power, IR drop, electromigration, the
strict antenna checks of both GDS files and the spare plan's planning cases
are unchecked on it. Its sign-off from a clean checkout is still to be run
(S13). The partition's flat hold side at +0.117 ns and the flat hold of
+0.042 ns were not traced further. R13's flows were not kept, and a cap
margin between 20 % and 30 % was not tried. The value of
``u_part3/z_data[1]``'s load in R14 was not recorded beyond the item's
pass.
