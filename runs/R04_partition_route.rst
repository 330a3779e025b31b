.. ============================================================================
.. R04_partition_route.rst
.. Partition clock tree, routing, GDS and views
.. ============================================================================

=====================================
R04 Partition routed to GDS and views
=====================================

The partition was carried from placement through the clock tree, global and
detailed routing and fill to a GDS, and its abstract and timing views were
written from the routed database (``make route-fdic_part``). Every stage
followed the stamp of its inputs' content. The whole flow ran in about
40 s on four threads, and no stage took more than 7 s.

Cause and fix
=============

The first global route exceeded the adjusted capacity by 327 tracks on 164
gcell edges, all in the upright channels at the ends of the coefficient and
weight row and in the 10 um margin west of the coefficient memory. Two
causes were found in the congestion report and the net lists.

The scan chains ran in strips over the whole height, so that 55 chain nets
crossed the SRAM row. The chains now take the bands between SRAM rows one
after the other, which left no chain net crossing the row but those that
also carry data. The channel between the coefficient and weight memories,
29 um of rows, also held 72 cells at 46 % density. It is now kept free of
cells. With both, the overflow fell to 47 tracks. The remaining edges lay in
the same channels, where Metal4 is the open upright layer, so its global
route adjustment was lowered from 0.15 to 0.1. Extending the free channel
by a halo's width at its ends was tried and taken back, because it raised the
overflow to 89 tracks and cost 0.46 ns of setup at placement.

Sign-off failed ``electrical:port_buffers`` on the first routed layout
(32 ports met registers with no buffer between). Port buffers are now put in
at placement, 110 on inputs and 41 on outputs.

The clock tree builder spends the skew bound it is given on skew on purpose.
With a bound of 0.2 ns it built 0.202 ns, and routing may add more. It is
given 0.15 ns, which gave a balanced tree of 0.117 ns at the slow corner.

Results
=======

The figures of the final run at each stage are given below, slow and fast
corner, with propagated clocks from the clock tree on. Hold before the tree
is read with ideal clocks.

==========  ======  ========  ========  =========  ========  =========
Stage       Corner  WNS (ns)  TNS (ns)  Hold (ns)  Ovfl      Area (um2)
==========  ======  ========  ========  =========  ========  =========
placement   slow    +0.927    0         -0.633     -         308,991
placement   fast    +3.053    0         -0.257     -
clock tree  slow    +0.774    0         +0.201     -         318,688
clock tree  fast    +2.968    0         +0.100     -
global rt.  slow    +0.859    0         +0.241     1         321,142
global rt.  fast    +2.744    0         +0.099     1
routed      slow    +0.882    0         +0.151     -         321,142
routed      fast    +2.808    0         +0.071     -
==========  ======  ========  ========  =========  ========  =========

The overflow is counted against the adjusted capacity; no gcell edge was
short of real tracks. The routed figures come from extracted parasitics.
The router left no violation, and no net breaks the antenna rules
(1 diode at global route, 23 nets cured with 28 jumpers in detailed route).
The wire length is 1,040,207 um with 167,795 vias.

The clock tree drives 1,726 registers and 6 SRAM clock pins through 370
buffers and 24 clock gates, with at most 8 loads on any clock net. The
insertion delay and skew of the routed partition are given below, without
derates.

==========  ======================  =====================  =========
Corner      Registers min/mean/max  SRAMs min/mean/max     Skew (ns)
==========  ======================  =====================  =========
slow        1.166 / 1.219 / 1.295   1.125 / 1.159 / 1.181  0.169
fast        0.504 / 0.527 / 0.554   0.484 / 0.496 / 0.509  0.070
==========  ======================  =====================  =========

Hold repair with a 0.1 ns margin, scan_en free so that shift paths were
repaired too, added 273 cells at the clock tree and 125 at global route,
4,411 um2 or 1.4 % of the cell area.

Sign-off of the routed DEF and GDS with ``--only timing,layout`` read::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=1.0813 hold_slack_ns=0.078682 power_mw=12.659
    SIGNOFF PARTIAL fdic_part (not signed off): 15 passed

Chain ends
==========

The project's check of the outputs after reset then found ``scan_out`` of
five top-level chains unknown after reset, because each of those chains
ended on a data register without a reset, which drives the port in
functional mode too. The stitching now ends every chain on a flop that
reset clears, and a column of data registers trades one flop with its
neighbour to get one. The partition was routed again with that order.

=========================  ===============  ===============
Routed figure              before           after
=========================  ===============  ===============
setup WNS slow (ns)        +0.882           +0.930
hold WNS slow / fast (ns)  +0.151 / +0.071  +0.162 / +0.077
violations after route     0                0
=========================  ===============  ===============

Not checked
===========

The KLayout DRC and LVS decks, the function and logic groups of sign-off,
and equivalence of the routed netlist were not run. The top was not placed
again on the routed views. Hold at the fast corner ends 0.071 ns above zero
after routing, with no repair on the extracted wires.
