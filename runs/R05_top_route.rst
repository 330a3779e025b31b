.. ============================================================================
.. R05_top_route.rst
.. Top H-tree, clock tree, routing and GDS
.. ============================================================================

=========================================
R05 Top clock tree, routed to GDS
=========================================

The top was carried from placement on the routed partition views through the
H-tree, the clock tree, global and detailed routing and fill to a DEF and an
assembled GDS (``make route-fdic``). The partitions are timed by their views,
one corner's view loaded for each corner. The stages from the floorplan to
the GDS ran in about one minute on four threads, and no layout stage took
more than 8 s.

H-tree
======

The H-tree stage places its buffers from the positions that it reads off the
layout: the ``clk`` pin, the top of the SRAM row, the two channels between
the partitions and the partitions' clock pins. Buffers stand at most 460 um
apart, which gives the legs below.

==========================================  =========  =======
Leg                                         Length     Buffers
==========================================  =========  =======
root above the SRAM row, west on Metal5     1,326 um   1 + 3
north on TopMetal1 to the crossing          1,368 um   3
arms north and south, each                  453.5 um   1
top branch, back down the column channel    1,239 um   3
==========================================  =========  =======

Each arm buffer drives the two partition clock pins across the channel, so
that the taps sit on two equal stubs. The top branch leaves from the
crossing, so that the leg from the pin to the crossing is shared by every
register of the five instances. Clock nets between buffers are held to
Metal5 and TopMetal1 by the clock layer range, and the trunk has double width
and spacing on Metal5. Without the range the riser, the arms and the branch
were routed on Metal4. The tree builder then takes the
whole clock and builds only below the top branch, because the trunk is held
by dont_touch. The tap report is written at the slow and fast corners by the
H-tree stage, and the clock report at each later stage.

Cause and fix
=============

The first global route overflowed by 128 tracks in the column channel around
the crossing. Placement had put 101 repair buffers on the channel's rows,
and the nets to the far partitions climbed the channel through them instead
of running straight north on TopMetal1. An exclusive region now holds the
column channel for the H-tree's buffers alone. With that and the trunk's
wider rule kept off TopMetal1, which is wide as drawn and has room there for
three clock nets side by side only at single width, the first route has no
overflow.

The router writes its congestion report only when edges overflow, and
otherwise writes the markers of the last route again. The global route stage
now clears both before each route. The first route has no overflow. The
repair's incremental update leaves 1 track over, and the full route after it
2 tracks on 2 gcell edges, both at the top edge of the SRAM row (x 403 and
828) and both with free tracks under the Metal2 adjustment. The detailed
route was started with them and left no violation.

The ``clk`` wire over the SRAM row to the root reached no diffusion but the
root's gate and broke the antenna ratio on TopMetal1 (341 against 200). The
router may not mend the held trunk, so the H-tree stage places a diode beside
the root. The partition abstract has no antenna areas, so a diode is placed
beside every partition input with a row within 20 um and beside every top
gate that a partition drives (392 diodes). The 226 inputs of the far
partitions, on the row channel, have none.

The first sign-off run failed ``parasitics`` and could not run ``power`` and
``ir``, because each H-tree net had the name of its buffer, which a netlist
can't hold. The nets are now named with ``_net`` added. It also failed
``electrical:port_buffers`` on 49 APB ports, so the top now buffers its ports
at placement as the partition does. That cost 0.18 ns of setup at placement.

With the tree builder given ``-clk_nets`` for the top branch and every gated
net, each net became a tree of its own, and the top's registers spread over
0.870 ns. Given the whole clock, with the trunk held, the builder balanced
the gated branches to 0.103 ns.

The placement estimate gives the long trunk legs the lower layers'
resistance, so the top branch reads about 0.07 ns later against the taps
than it does once extracted. Judging the branch on global routes was tried
and taken back, because the estimate of the arms then gave taps 0.064 ns
apart that extraction put 0.001 ns apart. The branch is left as built when it
reads late by less than 0.15 ns on the estimate, and the budget is held on
the routed layout.

Results
=======

The figures of the final run at each stage are given below, slow and fast
corner, with propagated clocks from the clock tree on. Hold at placement is
read with ideal clocks, and the routed figures come from extracted
parasitics.

==========  ======  ========  ========  =========  =====  ==========
Stage       Corner  WNS (ns)  TNS (ns)  Hold (ns)  Ovfl   Area (um2)
==========  ======  ========  ========  =========  =====  ==========
placement   slow    +0.819    0         -0.571     -      345,246
placement   fast    +2.467    0         -0.238     -
clock tree  slow    +0.815    0         +0.281     -      361,066
clock tree  fast    +2.399    0         +0.100     -
global rt.  slow    +0.950    0         +0.244     2      366,443
global rt.  fast    +2.936    0         +0.055     2
routed      slow    +0.961    0         +0.246     -      366,482
routed      fast    +3.038    0         +0.075     -
==========  ======  ========  ========  =========  =====  ==========

The router left no violation, and no net breaks the antenna rules. The
global route has 2,149,152 um of wire, and the routed top 145,288 vias. Hold
repair with a 0.1 ns margin, scan_en free, added 379 cells at the clock tree
and 100 at global route, 5,334 um2 or 1.5 % of the cell area.

The clock figures of the routed top are given below, without derates. The
partition's own insertion is taken from the view's clock tree path tables at
the tap slew, and the top branch is held against the taps plus its latest
value.

=======================================  ==============  ==============
Figure                                   slow            fast
=======================================  ==============  ==============
tap arrivals, four partitions (ns)       1.430 to 1.431  0.590
tap spread (ns)                          0.001           0.001
partition insertion from the view (ns)   1.078 to 1.270  0.462 to 0.547
top clk pins min / mean / max (ns)       2.677 / 2.756   1.128 / 1.162
                                         / 2.828         / 1.191
top clk skew (ns)                        0.151           0.064
top branch against taps plus partition   +0.054          +0.025
pclk pins min / max (ns)                 0.680 / 0.715   0.283 / 0.300
insertion, pin to any register (ns)      2.828           1.191
unshared insertion (ns)                  1.567           0.670
flat skew with 5 % OCV (ns)              0.476           0.206
=======================================  ==============  ==============

The tree builder drives the top's 3,198 clk pins and 56 pclk pins. At most 8
loads sit on any clock net.

Sign-off of the routed DEF and GDS with ``--only timing,layout``, the
partition given as a macro with its LEF, GDS and three views, read::

    FAIL  slack        42 of 45 items passed
          fail output_setup/shift/slow_1p08V_125C: -14.085 ns (at least 0), rst_n to apb_pslverr
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: cell_area_um2=3.6648e+05 setup_slack_ns=-14.085 hold_slack_ns=0.077162 power_mw=13.295
    SIGNOFF FAIL fdic (not signed off): 14 passed; failed: slack

Every other group of that run passed. In shift mode ``test_mode`` takes the
raw ``rst_n`` through the APB bridge's reset logic to the APB outputs, and
the shift constraints bound that path by 8.68 ns of maximum delay against
20 ns of output delay. The path is a matter of the constraints, not of the
layout.

Not checked
===========

The KLayout DRC and LVS decks and the stricter antenna deck were not run on
the assembled GDS. The partition's GDS brings its own copies of the cells
and SRAMs that the top also places, and they are read into the same cells,
so those cells carry each shape twice. Equivalence of the routed netlist,
and flat timing across the hierarchy, were not run. The far partitions'
inputs have no diode at the top.
