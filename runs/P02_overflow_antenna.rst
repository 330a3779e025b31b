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
