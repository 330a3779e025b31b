.. ============================================================================
.. P02_overflow_antenna.rst
.. Global-route overflow and antenna margin, both levels
.. ============================================================================

==============================================
P02 Global-route overflow and antenna margin
==============================================

Both levels of release 2.0 were laid out from the netlists of the base RTL
with the antenna-disable change, from floorplan to GDS, in a build folder of
their own (commits 72122d0 to 65b9640). The partition's netlist equals
S06's, since its RTL did not change, and the top was synthesized again. The
layout stages of each level took under a minute on four threads. The aims
were a global route without overflow at both levels, at the first route and
after repair and diodes, and antennas repaired with a stated margin, so that
no net part of the strict check comes closer than 90 % of its limit.

1 Partition overflow
====================

The coefficient SRAM is placed 9.6 um (20 Metal2 tracks) off the core's
west edge, at x 19.68 um, as P01 proposed. The west opening between the
bands is then 19.68 um wide and free of rows, cells and supply vias. The
partition's global-route script now deletes the congestion report and the
old markers before each route and reads a missing report as no overflow,
as the top's does. At the default seed both routes are clean::

    Overflow at 6_groute_first: 0 tracks, no congestion report written
    Antennas at 6_groute: 111 diodes at the partition inputs
    Overflow at 6_groute: 0 tracks, no congestion report written

2 Top overflow
==============

With the new netlist the top read 1 track at its first route, 5 after the
incremental update of the repair and 1 after the full route that follows
it (S06 read 0, 3 and 1). Both edges left over lie at the SRAM row's north
edge. The first is on Metal4 at the west end of spectrum bank 1 (x 828.0 to
835.2, y 194.4 to 201.6), where tie cells and hold buffers reach its data
pins. The last is on Metal2 over the address pins of spectrum bank 0::

    violation type: Vertical congestion
        srcs: net:ant1_data[18] net:net454 net:net456 net:net457 net:net7540 net:net7541 net:net7552
        comment: capacity:12 usage:7 congestion:1
        bbox = (403.2000, 201.6000) - (410.4000, 208.8000) on Layer -

The SRAMs' pins lie on Metal2 at a 0.51 um pitch, so that up to 14 of
them fall into one 7.2 um gcell, and each needs its own Metal2 drop through
the halo. The Metal2 reserve of 65 % leaves 5 tracks in such a gcell, and
this one carries 8 address and BIST pins. The same 50 rounds without the
early end, or a lower reserve on Metal2 and Metal4 over the whole die, left
1 track after the repair. The top's global route now keeps Metal2's whole
capacity in a band from one row below the SRAMs' top edge to two rows
above their halo (y 195.12 to 216.46 um), and the reserve everywhere else.
Metal2's capacity grows by 7.5 % (166,586 to 179,061 tracks). The 2 tracks
left after the incremental update lie in the column channel at the south
edge of the near partitions, and the full route spreads them::

    Overflow at 6_groute_first: 0 tracks, no congestion report written
    Overflow at 6_groute_incremental: 2 tracks on 2 gcell edges
    Overflow at 6_groute: 0 tracks, no congestion report written

3 Antenna margin
================

The router's antenna check counts as the strict check does. On S06's routed
top, its cumulative ratios for the three closest nets of the strict check
were the same to the second decimal (199.97, 199.76 and 197.73). The global
route stage repairs with a margin of 10 %, but the detailed router then
cures the new wires only down to the limit itself, with 54 bridges at S06's
top, which left those net parts just under 200. Both levels' route stages
now repair the routed nets again with a ratio margin of 15 % after the
detailed route, and route once more around the new bridges. The partition
took 16 bridges and the top 17, with no diode and no routing violation. The
stage prints the router's closest part without a diode::

    Antennas at 7_route: closest net part 84.0 % of its limit (167.95 of 200.00 on Metal4 at _35989_/B1), margin 15 %
    Antennas at 7_route: closest net part 83.5 % of its limit (166.92 of 200.00 on Metal4 at u_spec_buffer.u_bank0.rdata\[18\]$_DFF_P_/D), margin 15 %

The strict check now takes a bar (``--bar``, 0.9 in make) and fails when
the closest net part of any class is above that share of its limit.
``make antenna-strict-part`` runs it on the partition's own GDS. The
self-test adds a gate on a 316 um Metal2 wire (189.96, 95 % of the limit),
which passes without the bar and fails with it::

    near: CHECK PASS antenna_strict: 3 gate shapes, every net part under its limit, closest without a diode 189.96 against 200 at Metal2
    near_bar: CHECK FAIL antenna_strict: closest net part Metal2 189.96 against 200 (no diode) at 0.5, 1.0 is 94.98 % of its limit, over the bar of 90 %

Both GDS files pass the bar. The partition's check took 376 s and the
top's 804 s of KLayout on four threads::

    build/pnr/fdic_part/fdic_part.gds, top cell fdic_part, 705448 gate shapes, KLayout 376 s
    CHECK PASS antenna_strict: 705448 gate shapes, every net part within 90 % of its limit, closest without a diode 167.95 against 200 at Metal4
    build/pnr/fdic/fdic.gds, top cell fdic, 3712488 gate shapes, KLayout 804 s
    CHECK PASS antenna_strict: 3712488 gate shapes, every net part within 90 % of its limit, closest without a diode 167.95 against 200 at Metal4

S06 had no strict run on the partition's own GDS. Run on S06's partition
GDS, the check fails the bar at the net part that the router counts at
190.76::

    CHECK FAIL antenna_strict: closest net part Metal4 190.76 against 200 (no diode) at 1094.2, 553.1 is 95.38 % of its limit, over the bar of 90 %

The worst cumulative ratio without a diode on each metal is given in the
next table (limit 200). The closest part of the assembled top is the
partition's own net at ``_35989_`` in ``u_part0``, and by the router's count
the top's own nets reach 166.92. With a diode the worst share of the limit
is 69.5 % (13,899.96 of 20,000 at ``u_part1/part_id[1]``), and on vias 13.8 %.

===========  ==========  ==========  ==========  ==========
Layer        Part, S06   Part, P02   Top, S06    Top, P02
===========  ==========  ==========  ==========  ==========
Metal1       47.37       47.37       47.37       47.37
Metal2       161.35      161.35      161.35      161.35
Metal3       181.72      167.80      197.73      167.80
Metal4       190.76      167.95      199.76      167.95
Metal5       23.63       76.08       139.90      154.39
TopMetal1    23.63       76.08       199.97      127.05
===========  ==========  ==========  ==========  ==========

4 Figures
=========

The table below sets the release 2.0 layout against S06. The top's "before"
column is the new netlist with the antenna repair of section 3 but S06's
global-route script. Overflow is in tracks at the first route / after
repair and diodes, timing is the flow's own at the routed stage, and
antenna figures are of the closest net part without a diode.

================================  =============  =============  =============  =============  =============
Figure                            Part, S06      Part, P02      Top, S06       Top, before    Top, P02
================================  =============  =============  =============  =============  =============
Overflow, first / after repair    28 / 28        0 / 0          0 / 1          1 / 1          0 / 0
Setup at global route, slow       +0.967         +0.876         +1.054         +0.942         +0.698
Setup routed, slow                +0.966         +0.919         +1.048         +0.984         +0.783
Hold routed, slow                 +0.161         +0.168         +0.263         +0.292         +0.250
Hold routed, fast                 +0.076         +0.079         +0.070         +0.077         +0.059
Router's closest antenna ratio    190.76         167.95         199.97         168.96         166.92
Strict check, closest             190.76         167.95         199.97         -              167.95
Routing violations                0              0              0              0              0
Cell area (um2)                   320,824        322,228        362,639        -              361,741
================================  =============  =============  =============  =============  =============

The sign-off command's slack and electrical checks on the new partition
gave setup +1.113 ns and hold +0.074 ns (S06 +1.087 and +0.072), and on the
top, timed with the partition's views, setup +0.872 ns and hold +0.082 ns
(S06 +1.043 and +0.083). Every item passed at both levels. The top's routed
setup is 0.201 ns below that of the same netlist without the Metal2 band.
Its worst path runs through the IFFT butterfly, whose cells lie between y
393 and 518 um, clear of the band.

5 Not checked
=============

No whole sign-off was run, so DRC, LVS, the kit's antenna deck, equivalence
of the routed netlists, flat timing and the partition budgets of this
layout are unchecked, and the hand-off views were not made. The top's
sign-off slack rests on the partition's views. Only the default placer
seed was routed at either level, and the residual edges that P01 found at
the partition's SRAM corners with other seeds were not looked for. The
Metal2 band was tried once, not against other widths. ``make signoff`` still
runs the strict check on the top's GDS alone.

6 Merged layout
===============

The three changes of release 2.0 that each reached global route without
overflow (this record's floorplan and global-route script, the spare groups
of E02 and the 0.42 ns output hold of F03) overflowed again once merged
(commit e038ab2). Both levels were laid out again from that commit's
netlists in the clone's build folder, and the trials ran in two build
folders of their own with placer seeds 1 to 10 (seed 1 is the flow's own).

6.1 Partition
-------------

The merged partition read 80 tracks on 63 edges at the first route and 20
after the repair. All 20 edges of the second route lie in the channel
between the coefficient and weight SRAMs (x 804.16 to 842.88 um), most in
the gcell column from x 828.0 to 835.2 um::

    violation type: Vertical congestion
        comment: capacity:12 usage:13 congestion:1
        bbox = (828.0000, 316.8000) - (835.2000, 324.0000) on Layer -

The channel holds no cell, but it held 31 rows, cut by the halos to x
814.56 to 832.80 um. Their rails ran under the VDD strap (x 821.88 to
825.88 um) and a VSS strap (x 830.48 to 832.48 um) on TopMetal1, and each
rail met each strap with a via stack of the strap's width, ten cuts a layer
from Metal1 to TopMetal1. The two gcell columns under the straps kept 6 and
12 upright tracks against 18 beside them. The same 4 um stack sits under
every TopMetal1 strap of the partition, one every 37.8 um, so that every
strap column of the core offers 6 tracks. The first route also overflowed
in such columns (x 1123 and 1274 um) and round the coefficient SRAM's
south-east corner (x 741 to 806 um, y 194 to 252 um), where the capture
registers of both SRAMs stand below the channel's south mouth. Moving the
coefficient SRAM took 9.6 um, about 20 upright tracks, from the channel, and
the merged placement no longer fitted in what was left.

Four changes were made:

- The floorplan removes every row that lies wholly between the two SRAMs,
  their halos included (37 rows), and with them their rails and strap vias.
- The grid joins each rail to a TopMetal1 strap with four cuts a layer
  (``-max_columns 4``) instead of ten. A strap column keeps 12 upright
  tracks instead of 6. Four Via1 cuts carry 1.6 mA against the 0.44 mA that
  the 0.44 um Metal1 rail carries at 1 mA/um.
- Placement puts a soft blockage over the channel's south mouth, beside the
  coefficient SRAM only (x 804.16 to 842.88 um, y 248.64 to 320.88 um), so
  that the capture registers stand clear of the SRAM's corner. The spare
  groups keep their places.
- Global route keeps Metal2's whole capacity over the channel and its halos
  (x 806.4 to 842.4 um, y 316.8 to 446.4 um), where no cell has a pin. The
  router can only cut capacity in a region, so a shared step of
  ``flow/common.tcl`` leaves Metal2 whole and cuts the reserve over the rest
  of the die, in rectangles that stop short of each gcell edge so that no
  gcell is cut twice. The top's Metal2 band now uses the same step.

The overflow at the first route and after the repair, in tracks, is given
below for each step over the seeds.

=======================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Partition, first / after repair          1       2       3       4       5       6       7       8       9       10
=======================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
merged (e038ab2)                         80/20   \-      \-      \-      \-      \-      \-      \-      \-      \-
rows out of the channel                  0/0     3/2     4/4     2/2     1/1     0/0     2/1     0/0     \-      \-
and Metal2 whole over it                 0/0     0/0     3/3     2/2     1/1     2/1     0/0     0/0     \-      \-
rows out and four-cut vias               1/0     0/0     1/1     2/2     0/0     0/0     0/0     0/0     \-      \-
and soft blockage at the mouth           4/4     0/0     0/0     0/0     0/0     1/0     0/0     0/0     \-      \-
all four, first form of the Metal2 cut   0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0     0/0
all four, as committed                   0/0     1/0     0/0     0/0     0/0     0/0     2/1     0/1     9/2     0/0
=======================================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

No seed overflows in the channel or in a strap column once the rows are out
and the vias narrowed. What is left lies round the coefficient SRAM's
south-east corner, as with seed 9::

    violation type: Horizontal congestion
        comment: capacity:18 usage:21 congestion:3
        bbox = (799.2000, 244.8000) - (806.4000, 252.0000) on Layer -

The first form of the Metal2 cut used four rectangles whose shared edges
lay exactly on gcell edges, and read no overflow at all ten seeds. The
committed form differs in those edges only, and the cause of the difference
was not traced. Placement setup at the first route ranged from +0.471 to
+0.998 ns over the ten seeds of the committed form.

6.2 Top
-------

Laid out again from the merged commit, the top read no overflow at the
first route or after the incremental update, and 40 tracks on 39 edges at
the full route after the repair. All of them lie in the column channel
between the partitions (x 1533.6 to 1569.6 um, y 684 to 1562 um), most in
the gcell column from x 1548.0 to 1555.2 um with 12 tracks against 20 beside
it. That column lies under the TopMetal1 strap pair that runs up the
channel (x 1542.00 and 1550.16 um), which meets the rails of the channel's
H-tree rows with a via stack in every row. The nets are the far partitions'
``ant_data`` and ``z_data`` wires, for example::

    _00295_: u_part3/z_data[31] to wire7932/A at (1546.1, 684.2)
    net4846: rebuffer4846/X at (1551.8, 653.9) to u_part3/ant_data[3]

Their pins lie in the row channel within 250 um of the column channel, and
the repair buffers on them stand at the column channel's south mouth, the
nearest sites to the exclusive region: 118 cells in x 1515 to 1585 um, y
600 to 696 um after placement and 165 after the repair at global route.
From there the cheapest way north is the channel's Metal2 and Metal4, and
the H-tree's riser and branch nets share it. The top's global route now
keeps Metal2's whole capacity up the column channel and its south halo (x
1533.6 to 1569.6 um, y 691.2 to 2469.6 um), which holds no cells but the
H-tree's buffers, as well as in the band along the SRAM pins::

    Metal2 whole from x 0.00 to 3096.00 um, y 201.60 to 216.00 um
    Metal2 whole from x 1533.60 to 1569.60 um, y 691.20 to 2469.60 um
    Overflow at 6_groute_first: 0 tracks, no congestion report written
    Overflow at 6_groute_incremental: 0 tracks, no congestion report written
    Overflow at 6_groute: 0 tracks, no congestion report written

Seeds 2 to 5 read 1/5/0, 0/4/0, 1/3/1 and 0/1/0 tracks (first route,
incremental update, full route), none of them in the column channel. Their
edges lie over the IFFT memories (x 2109 to 2275 um, y 151 to 194 um) and on
Metal4 at the west end of spectrum bank 1 (x 828.0 to 835.2 um, y 194.4 to
201.6 um), where section 2 found the top's last edge.

6.3 Figures
-----------

The table below gives the merged layout before and after the changes, with
the flow's own timing and the project's hold-buffer check on the routed
netlists. The top's overflow reads first route / incremental update / full
route.

==================================  =============  =============  =============  =============
Figure                              Part, merged   Part, fixed    Top, merged    Top, fixed
==================================  =============  =============  =============  =============
Overflow, first / after repair      80 / 20        0 / 0          0 / 0 / 40     0 / 0 / 0
Setup at global route, slow         +0.637         +0.701         +0.963         +0.989
Setup routed, slow                  +0.637         +0.655         +1.016         +1.007
Hold routed, slow                   +0.183         +0.159         +0.202         +0.209
Hold routed, fast                   +0.079         +0.068         +0.048         +0.053
Routing violations                  0              0              0              0
Hold buffers, routed netlist        \-             1.54 %         \-             1.46 %
Cell area at global route (um2)     323,769        324,373        372,447        369,929
==================================  =============  =============  =============  =============

The sign-off command's slack and electrical checks passed at both levels,
the top timed with the partition's new views::

    figures: period_ns=8.68 setup_slack_ns=0.90153 hold_slack_ns=0.068936
    figures: period_ns=8.68 setup_slack_ns=0.99405 hold_slack_ns=0.06898

The project's checks pass on the routed netlists (scan shift, outputs known
after reset, TopMetal2 spacing, hold buffers)::

    CHECK PASS hold_buffers: fdic_part 1.54 % (5,030 of 325,549 um2), fdic 1.46 % (5,445 of 371,940 um2), each under 10 %

The floorplan check passes at the partition (18 items) and fails one item
at the top, ``chain_balance``, which reads the same top chains (seven of
405 flops, one of 401) as the merged commit does before any change here::

    FAIL chain_balance: own flops per chain 405,405,405,405,405,405,401,405,60

6.4 Not checked
---------------

The four-cut vias change the partition's grid, and its IR drop and
electromigration were not checked beyond the electrical item, since the ir
item belongs to the whole sign-off. At four of ten seeds the partition
still overflows round the coefficient SRAM's corner by 1 to 9 tracks at the
first route and 2 at most after the repair, and the top by up to 5 tracks
at the incremental update. Neither was tried with a blockage at the top's
channel mouth or with other mouth sizes. The top's ``chain_balance``
failure comes from the merged spare flops and was left as it is. DRC, LVS,
the strict antenna check, flat timing and the hand-off were not run.
