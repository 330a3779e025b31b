.. ============================================================================
.. P03_partition_corner.rst
.. Global-route margin at the coefficient SRAM's corner
.. ============================================================================

==============================================
P03 Partition margin at the SRAM corner
==============================================

The partition of release 2.0 reaches detailed routing without global-route
overflow at the flow's placer seed, but P02, section 6.1, found 1 to 9
tracks at 4 of 10 seeds, all round the coefficient SRAM's south-east corner.
Every trial ran the flow from the release netlist in a build folder of its
own, one for each seed, on four threads. Floorplan to global route takes
about 15 s a seed, and the routed stage 10 s. The placement script now
takes its seed from ``PLACE_SEED``, 1 by default, and at seed 1 it places
byte for byte as before (commit 1affbad).

1 Where the overflow lies
=========================

The overflowing edges of the flow before the fix are listed below, at the
first route and after the repair, with the capacity and usage of the first
route that overfilled them. Of seeds 11 to 30, only seeds 13 and 27
overflowed, by one track on the same kind of edge as seed 9's at x 777.6 um.

====  ================================  ====================  =====  ===========
Seed  Gcell (um)                        Direction             Route  Cap / usage
====  ================================  ====================  =====  ===========
2     (590.4, 223.2) - (597.6, 230.4)   flat                  first  19 / 20
7     (741.6, 208.8) - (748.8, 216.0)   flat                  first  19 / 20
7     (799.2, 244.8) - (806.4, 252.0)   flat                  both   18 / 19
8     (741.6, 216.0) - (748.8, 223.2)   flat                  after  19 / 20
9     (799.2, 244.8) - (806.4, 252.0)   flat                  both   18 / 21
9     (777.6, 201.6) - (784.8, 237.6)   flat, three edges     both   20 / 21
9     (806.4, 244.8) - (813.6, 252.0)   upright               first  18 / 21
====  ================================  ====================  =====  ===========

Each edge lies in one of three places. Edges at x 590.4, 741.6 and 777.6 um
are strap columns, where a TopMetal1 strap (x 595.08 to 599.08, 746.28 to
750.28 and 784.08 to 788.08 um) takes a via stack from every rail of its
net. The stack's Metal5 pad under the strap costs the gcell column 2 to 3
flat tracks. The edge at x 799.2 um is the gcell row that the SRAM's south
edge (y 248.64 um) cuts, at its east end. The SRAM obstructs Metal3 above
that edge, so the row keeps 18 flat tracks. The upright edge at x 806.4 um
lies in the halo east of the corner, at the foot of the channel's south
mouth. A first route of seed 9 with no extra rounds lists the capacity of
every edge it overfills, and in the band under the SRAM's east half it read
22 flat tracks away from the straps, 19 or 20 beside them and 18 at the
corner::

    comment: capacity:22 usage:20 congestion:1
    bbox = (532.8000, 208.8000) - (540.0000, 216.0000) on Layer -
    comment: capacity:19 usage:21 congestion:2
    bbox = (777.6000, 208.8000) - (784.8000, 216.0000) on Layer -
    comment: capacity:18 usage:21 congestion:3
    bbox = (799.2000, 244.8000) - (806.4000, 252.0000) on Layer -

The router stops once every overfilled edge still has free tracks, and says
so in its log. A first route of seed 9 allowed 100 rounds stopped after the
same six and left the same 9 tracks.

2 Cause
=======

Both MAC lanes select their operand word from the coefficient SRAM's low
half word, its registered high half word and the weight SRAM's read data,
bit by bit (``a_word`` in the lane). The coefficient SRAM's read pins spread
over its 784 um width, and the weight SRAM's over x 853 to 1,248 um. The
multiplexers and lane 1 are placed under the coefficient SRAM's east half,
while the weight SRAM's capture registers and lane 0's operand registers
stand east of the channel, below the weight SRAM. The 32 weight bits and the
32 operand bits of lane 0 therefore run east and west under the
coefficient SRAM's corner, and the capture registers of coefficient bits 24
to 31 (x 331 to 413 um) feed gates at x 803 to 808 um. Repair buffers on the
long nets add to them. The guides of seed 9's first route cross the gcell
edge at x 792 um as follows, counted per gcell row:

======================  ====  ====  ====  ====  ====  ====  ====  ====  ====
Row from y (um)         130   151   173   180   202   216   230   238   245
======================  ====  ====  ====  ====  ====  ====  ====  ====  ====
Wires across the edge   5     10    14    18    23    20    19    12    15
======================  ====  ====  ====  ====  ====  ====  ====  ====  ====

The rows from y 180 to 237 um thus carry 17 to 23 wires against 19 to 22
tracks, from x 480 um to the corner, and the overflow falls on their weakest
edges, the strap columns and the corner's cut row. The cells east of the
corner at the height of the SRAM's south edge add the wires that turn round
the corner in the cut row. A picture of seed 9's placement shows the band
under the SRAM's east half filled up to its halo, and east of the channel,
below y 230 um, an area of about 200 by 120 um without cells. Which edge overflows, if any, changes with the
placement, so that a seed or a change elsewhere decides it.

The other suspects were looked at and ruled out. The nearest spare groups
stand at (740, 132) and (890, 284) um, clear of the corner. The input
diodes stand along the south edge. The SRAM's pins take upright tracks
through the halo, where no edge overflowed. Two probes on the saved
clock-tree databases of the failing seeds confirmed the cause. With the rail
via stacks under the band taken out, seed 7 read no overflow, but seed 2
still read one track at the corner's cut row and seed 9 one at x 799.2 um,
y 216 um. With Metal3 left whole in a band of about the same extent, seeds
2, 7, 9 and 13 read none.

3 Fix
=====

The global-route script of the partition now gives two regions their whole
capacity (commit 429c646):

- Metal3 over the band under the coefficient SRAM, from its middle to the
  channel and from 100 um below its south edge to one halo above it, which
  takes in the corner's cut row.
- Metal2 over the channel's south mouth beside the coefficient SRAM, as over
  the channel. Placement keeps the mouth clear with a soft blockage, and at
  seed 1 it holds 6 cells (160 um2). With the Metal3 band alone, seeds 11
  and 17 overflowed by one upright track in the mouth, seed 11 in the strap
  column at x 820.8 um, which keeps 12.

The shared step of ``flow/common.tcl`` takes the layer as an argument now,
and the top calls it for Metal2 as before. The top's global route run again
on the build's clock-tree database with the new file wrote a database equal
byte for byte to the old one. The stage prints the regions::

    Metal2 whole from x 806.40 to 842.40 um, y 316.80 to 446.40 um
    Metal2 whole from x 806.40 to 842.40 um, y 244.80 to 324.00 um
    Metal3 whole from x 417.60 to 842.40 um, y 151.20 to 252.00 um

The band's strap columns then offer 27 flat tracks. Placement and the clock
tree are unchanged, and detailed routing takes 2.8 s as before.

4 Trials
========

Before this fix, the changes in the next table were tried on the same
seeds. The counts are seeds with no overflow at either route, of seeds 1 to
10 and of seeds 1 to 20.

=============================================================  ========  ========
Change                                                         1 to 10   1 to 20
=============================================================  ========  ========
none (the flow before)                                         6         15
placement blockage of 45 % density below the corner            8         \-
routability-driven global placement                            6         \-
no cells east of the corner within a halo of the SRAM's edge   10        17
two cuts in each rail via stack instead of four                9         15
both of the last two                                           10        18
Metal3 whole in the band                                       10        18
Metal3 whole in the band and Metal2 whole over the mouth       10        20
=============================================================  ========  ========

The placer takes a blockage with a density limit as a full blockage, so the
corner's cells moved west, and at seed 10 the overflow with them, to the
strap columns at x 590 to 712 um. Both blockages also gave Metal2 its whole
capacity over themselves, because the global-route step read every hard
blockage as a channel. Narrower via stacks gave Metal5 2,208 tracks and
Metal2 7,260, but left the straps whose stacks straddle a gcell edge at 19
flat tracks. Each of these changed which edge overflowed more than it
changed how many.

5 Ten seeds
===========

The overflow at the first route and after the repair, in tracks, is given
below for the flow before and after the fix. Seed 1 is the flow's own.

=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Partition      1       2       3       4       5       6       7       8       9       10
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
before         0/0     1/0     0/0     0/0     0/0     0/0     2/1     0/1     9/2     0/0
after          0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Seeds 11 to 30 were run once with the fix and read 0/0 each, against 1/1
(seed 13) and 1/0 (seed 27) before. All 30 seeds were routed in detail
with the fix and left no routing violation. The setup slack at global route
(slow corner) is given next.

=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
WNS (ns)       1       2       3       4       5       6       7       8       9       10
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
before         +0.701  +0.617  +0.713  +0.471  +0.766  +0.887  +0.998  +0.776  +0.796  +0.965
after          +0.818  +0.649  +0.712  +0.511  +0.764  +0.855  +0.993  +0.778  +0.796  +0.937
=============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

6 Figures
=========

The partition at the flow's seed was built again in ``build/`` through the
routed stage, its views and its GDS. The table below sets it against the
same build before the fix. The sign-off rows are the sign-off command's
slack and electrical checks, which passed all their items both times.

==================================  =============  =============
Figure                              Before         After
==================================  =============  =============
Overflow, first / after repair      0 / 0          0 / 0
Setup at global route, slow         +0.701         +0.818
Setup routed, slow                  +0.655         +0.696
Hold routed, slow                   +0.159         +0.156
Hold routed, fast                   +0.068         +0.071
Routing violations                  0              0
Sign-off setup, slow                +0.902         +0.888
Sign-off hold, fast                 +0.069         +0.065
Hold buffers, routed netlist        1.54 %         1.53 %
Spare cells, share of cell area     1.19 %         1.19 %
Router's closest antenna ratio      84.2 %         84.8 %
Strict antenna check, closest       168.46         169.63
Cell area at global route (um2)     324,373        324,427
Cell area routed (um2)              325,549        325,714
==================================  =============  =============

The worst setup path at sign-off is inside lane 0's products
(``u_mac.u_lane0.p_ri[0]`` to ``term_im[24]``), east of the band, before
and after, and the worst hold path is the FFT's read address into the sample
SRAM. The floorplan check passed at both levels, the partition at start
utilization 53.3 % against 52.0 to 54.0 %. The strict antenna check of the
partition's new GDS passed the bar of 90 %, its closest net part without a
diode at 169.63 of 200 on Metal4, as the router counts it::

    CHECK PASS antenna_strict: 706402 gate shapes, every net part within 90 % of its limit, closest without a diode 169.63 against 200 at Metal4

7 Not checked
=============

No whole sign-off was run, so DRC, LVS, the ir item and the partition's
equivalence are unchecked on this layout. The top was placed again for the
floorplan check only, and its clock tree, route, flat timing and budgets
were not made with the new partition views. At 5 of the 30 seeds the
routed stage stops on the clock skew of the slow corner, which the next
table gives against the limit of 0.200 ns. The flow before the fix, routed
at these five seeds, stops there as well, so the clock tree, not this
change, is seed sensitive. The flow before the fix was not routed at the
other seeds.

=============  ======  ======  ======  ======  ======
Skew (ns)      2       4       9       11      22
=============  ======  ======  ======  ======  ======
before         0.206   0.241   0.218   0.219   0.269
after          0.222   0.232   0.236   0.209   0.260
=============  ======  ======  ======  ======  ======

The band's depth of 100 um was set from seed 9's wire counts and not tried
against other depths.
