.. ============================================================================
.. S03_signoff.rst
.. Clean sign-off of both levels at one commit
.. ============================================================================

==================================
S03 Sign-off from a clean checkout
==================================

Both levels were rebuilt from a fresh clone of commit ee3358b, with the build
folder linked to an empty folder, by one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The layout kept its pinned four threads. The command ran the model, lint,
every bench run, synthesis and equivalence of both levels, the partition and
the top from floorplan to GDS, the project's checks on the routed netlists,
the whole sign-off of the partition and then of the top (both modes, slow,
typical and fast corners), and flat timing and electromigration. It ended
with exit 0 after 2,897 s. ``runs/signoff.csv`` holds the figures of this
run, and the pictures in ``doc/images`` are its routed layouts.

1 Verdicts
==========

The sign-off command closed each level as follows::

    figures: ... die_area_um2=1.3178e+06 cell_area_um2=3.2143e+05 power_mw=10.253
             setup_slack_ns=1.0871 hold_slack_ns=0.072169
    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    figures: ... die_area_um2=7.688e+06 cell_area_um2=3.64e+05 power_mw=51.901
             setup_slack_ns=1.0435 hold_slack_ns=0.083232
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable because this run wrote the record. The
new outline goals passed at both levels (``die_area_um2`` 1,317,840 and
7,688,000 um2, each at its maximum). The project's own checks on the same
routed databases ended::

    CHECK PASS scan_shift: fdic_part 2 chains of 863, fdic 9 chains of 56 to 1262 flops; every chain passes the pattern
    CHECK PASS x_after_reset: every control output known after reset on synth, placed
    CHECK PASS tm2_spacing: 49 wide parts, closest facing pair 40.00 um (at least 5.0)
    CHECK PASS hold_buffers: fdic_part 1.71 % (5,499 of 322,299 um2), fdic 1.43 % (5,224 of 364,884 um2), each under 10 %
    CHECK PASS gds_cells: 356 kit cells, 9 of them named, equal to the kit
    CHECK PASS gds_cells: 357 kit cells, 9 of them named, equal to the kit
    CHECK PASS flat_timing: ... worst budget 0.111 (fast_1p32V_m40C u_part0_func_hold_in_part)
    CHECK PASS em: fdic_part worst Metal1 at 0.118 of its limit
    CHECK PASS em: fdic worst Metal4 at 0.187 of its limit

The strict antenna check and the hand-off views were made afterwards from the
databases of this run (A01, H01).

2 Timing
========

The sign-off figures of each level and the flat figures of the whole block
are given below (ns). The flat session links the routed top with four copies
of the routed partition and reads this run's extraction of both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - ``fdic_part``
     - ``fdic`` with partition views
     - Flat
   * - setup, slow, func
     - +1.087
     - +1.043
     - +0.900
   * - setup, slow, shift
     - +17.639
     - +7.807
     - +7.803
   * - hold, fast, func
     - +0.072
     - +0.083
     - +0.054
   * - hold, fast, shift
     - +0.072
     - +0.083
     - +0.054
   * - TNS, every mode and corner
     - 0
     - 0
     - 0

The top's own figures rest on the partition's timing views. The flat hold
figure is the lower one for the reason traced in F02 and stands for the
block. Its worst path runs from ``ant3_data[17]`` to
``u_input.port_data[89]``, wholly in the top.

The partition budgets of the four placed instances follow (ns, worst side of
each row). Every side of every row is positive in both modes at both corners.
The shift rows' setup figures are over 16 ns and are left out.

.. list-table::
   :header-rows: 1

   * - Instance
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``u_part0``
     - 1.776
     - 0.262
     - 3.134
     - 0.111
   * - ``u_part1``
     - 1.554
     - 0.433
     - 3.158
     - 0.113
   * - ``u_part2``
     - 1.208
     - 0.233
     - 3.176
     - 0.117
   * - ``u_part3``
     - 1.207
     - 0.399
     - 3.140
     - 0.119

3 Clock
=======

The H-tree needed no delay buffer at the branch root and none on the arms
(branch +0.054 ns on the placement estimate). The routed clock reports read
as follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - tap arrivals
     - 1.465 to 1.466 ns
     - 0.603 to 0.604 ns
     - within 0.1 ns
   * - top branch against taps plus partition
     - -0.004 ns
     - +0.000 ns
     - 0.1 ns
   * - skew inside the partition
     - 0.154 ns
     - 0.065 ns
     - 0.2 ns
   * - insertion delay, flat, pin to any register
     - 2.965 ns
     - 1.243 ns
     - 5.1 ns
   * - flat skew, late against early, 5 % OCV
     - 0.510 ns
     - 0.249 ns
     - 0.7 ns

4 Power and IR drop
===================

Both levels were analysed at the slow corner (1.08 V, 125 C) with the
workload's activity. The partition is fed over its TopMetal1 supply pins,
which the top's TopMetal2 straps of each rail cross every 100 um. The top is
fed at the 48 VDD and 50 VSS points at the east and west ends of its
TopMetal2 straps. The SRAMs' array supply (``VDDARRAY!``) is joined to
``VDD`` at both levels, so it has no rail of its own. The worst static drops
and their sum per rail follow.

.. list-table::
   :header-rows: 1

   * - Rail
     - ``fdic_part`` (limit 2.0 %)
     - ``fdic`` own grid (limit 1.0 %)
     - Sum (limit 3 %)
   * - VDD
     - 0.581 mV, 0.054 %
     - 1.334 mV, 0.124 %
     - 1.915 mV, 0.177 %
   * - VSS
     - 0.492 mV, 0.046 %
     - 1.325 mV, 0.123 %
     - 1.817 mV, 0.168 %

The top's worst VDD drop is at cell ``_15242_`` (2,237.5, 344.3 um) in the
SRAM row, farthest from both strap ends. The block draws 51.9 mW at the slow
corner, of which 41.0 mW are the four partitions (10.25 mW each, from their
own run) and 10.9 mW the top's own cells and SRAMs. Electromigration of both
grids stays under 0.19 of the DC limits.

5 Layout
========

The table gives the layout figures of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fdic_part``
     - ``fdic``
   * - cells placed (fill included)
     - 24,331
     - 20,291
   * - standard-cell area
     - 321,428 um2
     - 364,005 um2
   * - hold buffers
     - 1.71 % of cell area
     - 1.43 %
   * - global route overflow
     - 28 tracks on 28 edges
     - 1 track on 1 edge
   * - router markers after detailed route
     - 0
     - 0
   * - DRC deck markers
     - 0
     - 0
   * - LVS
     - pass
     - pass
   * - antenna check (router's rules)
     - 0 nets
     - 0 nets
   * - wire length
     - 1,042,162 um
     - 1,772,107 um

The partition's small overflow at global route was left to the detailed
router, which closed with no marker, as in R04.

6 Not checked
=============

The sign-off command's notes name what it left out: DRC density, the inside
of the SRAMs (the kit's black boxes) at both levels, and the inside of the
partition at the top's DRC and LVS (it passed its own). The router's checker
skips some enclosure rules of the technology LEF. The RTL check is not a full
proof for 315 of 6,271 compare points of the partition and 85 of 11,445 of
the top (the butterflies' product bits), which rest on 20,000 random cycles.
Extraction has one nominal rule set, scaled by 1.12 and 0.88 for the slow and
fast corners. The partition's IR drop is fed at its pins, not at the exact
crossings of the top's straps. Power leaves out glitches, and the partitions'
power comes from their own run, not from the top's activity. Crossings in
shift mode were not searched.
