.. ============================================================================
.. E02_spare_cells.rst
.. Spare cell groups at both levels for release 2.0
.. ============================================================================

=====================================
E02 Spare cell groups at both levels
=====================================

Release 1.1's change was made by hand on a routed top that held no spare
cells, so every one of its 41 cells was new, its flops had to be hung on
clock leaves of their neighbours' depth, and a first try failed the flat
skew (E01, S04). Release 2.0 therefore places groups of spare cells at both
levels (Moosilauke-FDIC Specification, section 13.6). The stage is
``flow/spares.tcl``, called by each level's placement after the first global
placement and before the scan chains are stitched. The layout of both levels
was rebuilt at commit 9e0967c in a build folder of its own, and the same
commit's sources without the spare stage give the figures marked "before".
The partition's "before" layout is S06's, whose inputs are unchanged.

1 Groups
========

The stage lays a grid of each level's pitch over the rows outside
exclusive regions, keeps each point where two rows hold a group clear of
the SRAMs, their halos, the partition's SRAM channel and the top's clock
channel, and places the twelve cells of a group there on the rows' sites,
fixed. The flop takes the clock port of its nearest register, and every
flop of both levels took ``clk``. The stage's lines are these.

::

   Spares: 24 groups, 288 cells, 3876 um2, 1.25 % of 309326 um2 of cells, in build/pnr/fdic_part/reports/spares.rpt
   Spares: 36 groups, 432 cells, 5813 um2, 1.68 % of 346877 um2 of cells, in build/pnr/fdic/reports/spares.rpt

The share falls as the tree and repair add cells. The partition's abstract
stage writes the report again from the routed database, beside the views,
and compares it with the placed one. The same comparison was run once on the
routed top.

::

   Spares: 24 groups, 288 cells, 3876 um2, 1.19 % of 325019 um2 of cells, in build/pnr/fdic_part/views/fdic_part_spares.rpt
   Spares: 288 cells where placement put them

The count by kind and the share of each routed level are as follows.

=========  ======  =====  =====  =====  =====  =====  =====  ====  ======  =========  =======
Level      Groups  flop   mux2   aoi21  oai21  nand2  nor2   inv   buf     tie cells  Share
=========  ======  =====  =====  =====  =====  =====  =====  ====  ======  =========  =======
fdic_part  24      24     24     24     24     24     24     48    24      72         1.19 %
fdic       36      36     36     36     36     36     36     72    36      108        1.56 %
=========  ======  =====  =====  =====  =====  =====  =====  ====  ======  =========  =======

The areas are 3,876 um² of 325,019 um² and 5,813 um² of 373,233 um². The
288 and 432 spare cells stand in each level's routed netlist and DEF, all
FIXED at the places of the report, and the GDS of each level holds 24 and 36
instances of ``sg13g2_sdfrbp_1``, a cell that only the spare flops use.

2 Flops on the tree and the chains
==================================

Each spare flop is a sink of the tree builder. After routing, at the slow
corner, the partition's spare flops are clocked at 1.099 to 1.184 ns
against 1.078 to 1.247 ns for its other registers and SRAMs, and the top's
at 2.568 to 2.683 ns against 2.564 to 2.767 ns for its other ``clk`` pins.
The spares lie inside the range at both levels. The partition's skew rose
from 0.154 to 0.169 ns (limit 0.2 ns), and the top's flat skew from 0.439 to
0.475 ns (limit 0.7 ns). The chains grew by the spare flops, 12 to each
partition chain and 5 to seven of the top's segments and 1 to the eighth.

::

   Scan chain scan_in[0]     875 flops of clk, last u_framer.count\[3\]$_DFF_PN0_
   Scan chain scan_in[6]     401 flops of clk after u_part3 chain 0, last u_reset.u_core_sync.stage2$_DFF_PN0_

3 Timing before and after
=========================

The layout's own timing at the first global route, after the repair at
global route, and routed and extracted, is given below in ns.

==========  ===============  ======  ======  ======  ======  ==========
Level       Stage, corner    Setup   Setup   Hold    Hold    Overflow
                             before  after   before  after   bef./aft.
==========  ===============  ======  ======  ======  ======  ==========
fdic_part   first GR, slow   +0.944  +0.778  -0.108  -0.203  28 / 8
fdic_part   first GR, fast   +3.152  +2.776  -0.046  -0.085
fdic_part   GR, slow         +0.967  +0.964  +0.214  +0.199  28 / 1
fdic_part   GR, fast         +3.146  +2.787  +0.100  +0.097
fdic_part   routed, slow     +0.966  +0.915  +0.161  +0.169  \-
fdic_part   routed, fast     +3.177  +2.784  +0.076  +0.072
fdic        first GR, slow   +0.946  +0.897  +0.079  +0.002  1 / 0
fdic        first GR, fast   +3.020  +3.035  -0.011  -0.017
fdic        GR, slow         +0.948  +0.774  +0.165  +0.195  1 / 0
fdic        GR, fast         +3.025  +2.913  +0.040  +0.062
fdic        routed, slow     +0.917  +0.901  +0.238  +0.233  \-
fdic        routed, fast     +3.049  +2.911  +0.053  +0.066
==========  ===============  ======  ======  ======  ======  ==========

No overflow appeared where there was none, and the router left no violation
at either level. The top's setup at global route fell to +0.774 ns and came
back to +0.901 ns once routed. Hold repair added more cells: 366 and 108 in
the partition (327 and 101 before) and 338 and 70 at the top (266 and 66),
at the tree and at global route. The hold-buffer share of the routed
netlists went from 1.71 % to 1.77 % in the partition and from 1.12 % to
1.36 % at the top, under the 10 % limit. The differences follow from a
changed placement as much as from the spares, and the two were not
separated.

4 Checks
========

Sign-off was run with ``--only structure,slack`` and, in folders of their
own, with ``--only constrained,clocks,electrical``. Every item passed at both
levels, with no [[allow]] entry for the spares.

::

   PASS  structure    7 of 7 items passed, 6 s
   PASS  slack        42 of 42 items passed, 44 s
   figures: period_ns=8.68 setup_slack_ns=0.89208 hold_slack_ns=0.075269
   PASS  structure    7 of 7 items passed, 7 s
   PASS  slack        42 of 42 items passed, 53 s
   figures: period_ns=8.68 setup_slack_ns=0.94847 hold_slack_ns=0.071372

The first three lines are the partition's and the last three the top's.
Structure found no constant output and no unread input beyond the listed
ports. Constrained found no unclocked register and no unconstrained
endpoint, which the layout's own check after every stage also shows.

The project's checks pass on the routed netlists (``make checks`` with the
variables of the signoff target). The scan shift sees both partition chains
of 875 flops and the top's nine chains of 60 to 1,280, with every register
on a chain. The outputs are known after reset, the TopMetal2 spacing is
40 um, and the hold buffers take 1.77 % and 1.36 %. The placed partition is
equal to its RTL (``make equiv-placed``, EQUIVALENT, exit 0).

The comparison of the placed and routed reports was seen to fail once, on a
copy of the partition's report with one cell's x changed.

::

   FLOW-FAIL: spare cell differs from placement: {spare_g01_aoi21 sg13g2_a21oi_1 140.16 136.08 01 FIRM} placed, {spare_g01_aoi21 sg13g2_a21oi_1 999.99 136.08 01 FIRM} now

Not checked: a whole sign-off of either level, flat timing, the hand-off
(its views of S06 are now older than the layout, so ``make handoff-check``
fails on every one of them), and sign-off's equiv, rtl, crossings and
frozen checks with the spares. The two new hand-off pairs pass the view
check alone. No change was made with a spare, so the steps of the
specification for taking a spare flop are not yet tried, and the top's
``pclk`` domain has no spare flop of its own.
