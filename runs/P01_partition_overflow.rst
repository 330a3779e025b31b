.. ============================================================================
.. P01_partition_overflow.rst
.. Global-route overflow of the partition: cause and fix
.. ============================================================================

==========================================
P01 Partition global-route overflow
==========================================

The release 1.0 partition (S03, commit ee3358b) enters detailed routing with
28 tracks of global-route overflow. The detailed router closes them and
leaves no violation, but the practice is to route in detail only from a
global route without overflow. The study started from the S03 reports and
databases in ``build/pnr/fdic_part`` and repeated the global-route stage,
and where needed the whole layout, in a build folder of its own. The stages
are deterministic: the global-route stage run again on the S03 clock-tree
database (``5_cts.odb``) wrote a ``6_groute.odb`` identical byte for byte to
the release's. No file of the release was changed.

1 Where the overflow lies
=========================

Of the 28 gcell edges, 27 are upright edges in the gcell column from x 0 to
7.2 um, one above the other from y 244.8 to 439.2 um. That column is the die
margin west of the coefficient SRAM (``u_store.u_coef_memory.u_macro``, x
10.08 to 794.56, y 248.64 to 439.98), which stands flush with the core's
west edge, so the margin runs its whole height. Each of these edges has 17
tracks of adjusted capacity and carries 18 wires, and the router's layer
table counts them on Metal2. The 28th edge is a Metal3 edge under the same
SRAM's south-east corner (x 777.6 to 784.8, y 237.6 to 244.8, 19 against
20). Every edge still has free tracks: only the adjusted capacity is
exceeded, since Metal2 keeps 35 % and Metal4 90 % of their tracks. The S03
congestion report (``reports/6_groute.congestion.rpt``) lists the west edges
as follows::

    violation type: Vertical congestion
        srcs: net:_03461_ net:_03607_ net:_11813_ net:_11819_ net:_12197_ net:_12207_ net:_12208_ net:clknet_2_0__f_clk net:net2431 net:net2728 net:net2892 net:net3961 net:net4685 net:net4754 net:net4756 net:net4760
        comment: capacity:17 usage:18 congestion:1
        bbox = (0.0000, 244.8000) - (7.2000, 252.0000) on Layer -

The route guides of the S03 database put exactly these 16 nets through the
margin. Each has pins on both sides of the SRAM row, in the south band below
y 245 um and the FFT band above y 440 um, between x 20 and 550 um. For
them the west end of the 784 um wide SRAM is the shortest way round. The
nets are listed in the table below.

===============================================================  ==================================================
Nets                                                             Cells on both sides of the SRAM row
===============================================================  ==================================================
``net2431``, ``net2728``                                         scan enable branches to SCE pins in both bands
``clknet_2_0__f_clk``                                            clock buffer at (282.7, 476.3) to one at (244.3, 132.3)
``_11813_``, ``_11819_``                                         FFT band gates to ``u_mac.u_lane0.b_im[2]`` and ``[3]``
``_12207_``, ``_12208_``                                         south band gates to ``u_mac.spec_d1[4]`` and ``[5]``
``_03461_``, ``_03607_``, ``_12197_``                            inverters and an AND gate in one band driving gates in the other
``net2892``, ``net3961``, ``net4754``, ``net4756``, ``net4760``  buffers of the repairs
``net4685``                                                      buffer at (339.8, 669.1) to the output buffer of a port at (217.0, 11.3)
===============================================================  ==================================================

2 The input diodes are not the cause
====================================

The overflow is already there at the first global route, before the repair
and before a single diode is placed. The S03 log reads::

    Overflow at 6_groute_first: 28 tracks on 28 gcell edges
    Antennas at 6_groute: 111 diodes at the partition inputs
    Overflow at 6_groute: 28 tracks on 28 gcell edges

The first route has the same 27 edges in the west margin, and its horizontal
edge lies 14.4 um lower. All 111 diodes stand in the rows along the south
edge (y 11.3 to 15.1 um), at least 220 um from every overflowing edge. Taken
out, put in before the repair, or placed 20 um from their pins instead of
beside the nearest gate, they leave the overflow at 28 tracks on the same
edges (table in section 5). Put in before the repair, they also stopped hold
repair, which added one buffer and left the slow corner at -0.107 ns.

3 R04's single track
====================

The R04 row of the runs table (1 track at global route, setup +0.859 ns,
hold +0.241 ns) comes from the run before the chains were stitched to end on
resettable flops, when both chains still ended on
``u_mac.u_lane0.b_im[4]``. That run read 2 tracks at its first route and 1
after the repair. Its database was not kept, so where those edges lay is
not known.

R04's final layout (commit cac2c88, chains ending on resettable flops) was
rebuilt with that commit's scripts from the release netlist. Its placement
equals the S03 placement byte for byte, and its routed figures equal R04's
(setup +0.930 ns, hold +0.162 ns slow and +0.077 ns fast, no violation). Its
first global route reads 46 tracks on 46 edges: the same 27 edges in the
west margin, 17 in the centre channel (x 806.4 to 813.6, y 316.8 to 439.2,
8 against 9) and 2 horizontal ones at the SRAM's south-east corner. R04's
routed partition therefore entered detailed routing with overflow as well.
S03 differs from it only by the 0.3 ns output hold (327 hold buffers at the
clock tree against 262) and by the diodes, and reads 28.

4 Cause
=======

The second SRAM row closes the core from x 10 to 1260 um but for two
openings west of the weight SRAM. Every net between the south band and the
FFT band that does not go round the weight SRAM's east end passes through
one of them:

- the die margin west of the coefficient SRAM, 10.08 um wide, with 17
  upright tracks of adjusted capacity in its gcell column;
- the channel between the coefficient and weight SRAMs, 48.32 um wide (x
  794.56 to 842.88), kept free of cells but not of rows.

The TopMetal1 strap pair over the channel (x 809.80 to 813.80 and 821.88 to
825.88) gets a stack of vias from each of the 26 Metal1 rails of the
channel's rows, though no cell sits on them. The two gcell columns under the
straps keep 8 and 6 upright tracks, against 16 to 18 beside them.

Both openings are filled to within a track, so the size and place of the
overflow follow small changes of placement. Five placements of the release
floorplan with different placer seeds read 28, 186, 9, 1 and 0 tracks at the
first route, in the west margin in two of them and in the channel in two
(seed 1 is the flow's default and gives S03). Settings that add capacity
everywhere only move the surplus: at a Metal4 adjustment of 0.05 instead of
0.1 one more net took the margin and the channel overflowed too (46 tracks),
and a Metal2 adjustment of 0.60 instead of 0.65 gave 29. A second full
global route after the repair read 2 tracks on S03, but 200, 21, 1 and 0 on
the other four placements. With the channel's rails and vias taken out of the
S03 database before the first route, the overflow fell from 28 to 7 tracks
and left the west margin.

5 Fix for the next base release
===============================

The coefficient SRAM is to be placed 9.6 um (20 Metal2 tracks) east of the
core's west edge, at x 19.68 um, in ``flow/fdic_part/floorplan.tcl``. The
west opening is then 19.68 um wide, and the halo cuts the rows inside it, so
it holds neither cells nor supply vias. The channel east of the SRAM narrows
to 38.72 um. The die, the pins and the second row's top stay where they are.

The partition's global-route script has to take over the top's handling of
a route without overflow at the same time. The router then writes no
congestion report, and the partition's overflow count stops the stage with
``FLOW-FAIL: no congestion report``, which ended the first trial of this
floorplan. The top's script deletes the report and the old markers before
each route and reads a missing report as zero.

The trials on the S03 clock-tree database are listed below, with the overflow
in tracks at the first route and after the repair and diodes, and the setup
slack at global route (slow corner).

======================================  =====  =====  ===============  ========
Trial on the S03 placement              First  After  Edges in margin  WNS (ns)
======================================  =====  =====  ===============  ========
S03 as released                         28     28     27               +0.967
no input diodes                         28     28     27               +0.968
diodes before the repair                28     28     27               +0.919
diodes 20 um from their pins            28     28     27               +0.967
Metal4 adjustment 0.05                  46     45     27               +0.936
Metal2 adjustment 0.60                  29     28     27               +0.927
second full route after the repair      28     2      0                +0.963
channel rails and vias taken out        7      -      0                -
R04 scripts (cac2c88), own clock tree   46     46     27               +0.930
======================================  =====  =====  ===============  ========

Each floorplan was then laid out from the release netlist with five placer
seeds. The table below gives the overflow in tracks at the first route and
after the repair and diodes. "Rows out of the channel" takes every row that
meets the channel between the coefficient and weight SRAMs out at the
floorplan, and with the rows go their rails and supply vias.

===============================  =========  =========  =========  =========  =========
Floorplan                        Seed 1     Seed 2     Seed 3     Seed 4     Seed 5
===============================  =========  =========  =========  =========  =========
release                          28 / 28    186 / 175  9 / 10     1 / 0      0 / 0
coefficient SRAM 9.6 um east     0 / 0      1 / 0      3 / 2      1 / 1      1 / 0
rows out of the channel          1 / 2      1 / 0      4 / 3      6 / 2      1 / 2
both of these                    5 / 4      1 / 1      0 / 0      2 / 1      2 / 0
both SRAMs 9.6 um east           3 / 1      3 / 3      2 / 1      0 / 0      2 / 2
coefficient SRAM 4.8 um east     85 / 85    64 / 63    3 / 4      1 / 0      0 / 0
coefficient SRAM 14.4 um east    34 / 17    53 / 35    17 / 0     18 / 17    1 / 0
===============================  =========  =========  =========  =========  =========

With the SRAM 9.6 um east, no seed overflows in the west opening, and the
few edges left (3 tracks at most) lie at the mouths of the channel and at
the SRAMs' south-east corners. With the rows out of the channel the overflow
stays at 6 tracks or less, with the release's SRAM places. Taken together,
the two changes did no better over these seeds. Moves of 4.8 and 14.4 um
were worse, because the channel narrows and the strap vias in it fall
differently, so a different offset needs the seed trial again. The setup
slack at global route (slow) is given below for the release floorplan and
for the SRAM 9.6 um east.

=================================  ======  ======  ======  ======  ======
WNS at global route (ns)           Seed 1  Seed 2  Seed 3  Seed 4  Seed 5
=================================  ======  ======  ======  ======  ======
release                            +0.967  +0.904  +0.735  +0.764  +0.883
coefficient SRAM 9.6 um east       +0.876  +0.702  +0.702  +0.709  +0.893
=================================  ======  ======  ======  ======  ======

At the default seed the fixed floorplan reaches global route with no
overflow (setup +0.876 ns, hold +0.212 ns slow, 322,228 um2 of cells) and
routes in detail with no violation. Its routed setup is +0.919 ns against
S03's +0.966 ns, and hold is +0.168 ns slow and +0.079 ns fast against
+0.161 and +0.076 ns.

6 Not checked
=============

The release partition was left as it is, and no flow, constraint or tool
file was changed. Placement padding, a routing region adjustment at the
margin (which can only take capacity away), straps moved off the channel
and routability-driven placement were not tried. Five seeds are a small
sample, and the residual edges of up to 3 tracks at the SRAM row's corners
remain. The fixed floorplan was not signed off, and its DRC and LVS,
antenna check, abstract and timing views were not made. Its effect on the
top was not checked: the die and pins stay, but the abstract's obstructions
move with the SRAM.
