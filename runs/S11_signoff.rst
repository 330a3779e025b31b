.. ============================================================================
.. S11_signoff.rst
.. Release 2.0 and release 2.1 signed off from a clean checkout
.. ============================================================================

=====================================================
S11 Release 2.0 and release 2.1 from a clean checkout
=====================================================

S11 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 56c79a1 with an empty build folder. It started at 07:37 and ended
at 11:08 (12,687 s) with every step passing. The commit holds release 2.0's RTL, constraints and flow
unchanged, and release 2.1's patches, spare plan, layout stage, sign-off
configuration and checks. The make target built release 2.0, signed off
both of its levels and ran their project checks, then made release 2.1's
patched copy, its layout in the spare cells, its sign-off and the project's
checks on the changed top.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fdic_eco2: 31 passed; not applicable: rebuilt, faults, record

2 Release 2.0
=============

The routed DEF files of both levels are byte for byte those of S08 to S10,
and every project check of release 2.0 passed with S08's figures::

    CHECK PASS hold_buffers: fdic_part 1.54 % (5,030 of 325,549 um2), fdic 1.56 % (5,862 of 375,674 um2), each under 10 %
    CHECK PASS em: fdic worst Metal4 at 0.193 of its limit
    CHECK PASS antenna_strict: 3724307 gate shapes, every net part within 90 % of its limit, closest without a diode 169.02 against 200 at Metal4
    CHECK PASS antenna_strict: 706277 gate shapes, every net part within 90 % of its limit, closest without a diode 168.46 against 200 at Metal3

Flat timing gave setup +0.609 ns at the slow corner, hold +0.045 ns at the
fast corner, insertion 3.116 ns, skew 0.535 ns slow and 0.212 ns fast, and a
worst partition budget of +0.094 ns (hold into ``u_part0`` at the fast
corner). The bench passed its twelve runs, the scheduler checks and their
self-test, and the 34 hand-written mutants were caught.

3 Release 2.1
=============

The patched copy's model passed its 59 tests, its twelve runs passed in the
simulator and with the scheduler checks bound in, and its 36 hand-written
mutants were caught::

    CHECK PASS eco_sim_checks: every run of the patched copy with the scheduler checks bound in
    eco-rtl-mutants: 36 of 36 caught, 0 survived, 0 not applied, 0 broken, 256 s

The patched top synthesized to 13,279 cells, and the equivalence checker
proved it equal to the patched RTL. The spare plan and its selftest gave the
figures of E04::

    PLAN OK: 45 cells on 45 spares in 10 groups, 104 nets touched, 122 routed again, 0 blockers

The layout stage made the change, and its DEF is byte for byte E04's::

    ECO edits: 152 pins on 104 nets
    ECO route: 18 nets beside rewired spare pins are routed again
    ECO route: 21011 nets held, 122 touched
    Timing at eco_groute: 54 register inputs of the change, setup 1.000 ns, hold 0.108 ns; usr_user setup 0.667 ns
    Routing at eco: 0 violations after detailed route
    Routing at eco: touched nets on Metal1, Metal2, Metal3, Metal4
    Antennas at eco: 0 nets over the ratio

The equivalence checker proved the changed top's routed netlist equal to
the patched RTL, and the GDS comparison gave the mask list::

    mask list: Metal2 Via1 Via2 Metal3 Via3 Metal4
    CHECK PASS gds_compare: masks Metal2, Via1, Via2, Metal3, Via3, Metal4; 388 cells besides fdic equal, 1 partition GDS equal
    CHECK PASS eco_gds_compare_selftest: Metal5 and the standard cell failed, Metal2 and the copy passed with their masks, bad partition and missing files failed

Sign-off of ``fdic_eco2`` passed every check. The frozen check and the
goals gave these figures, against the goals set from the plan before any
layout run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Goal
     - S11
   * - cells added, removed, resized, moved
     - 0 each
     - 0 each
   * - nets rerouted
     - at most 122
     - 119
   * - changes on Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - none
     - none
   * - changes of base layers, clock tree, ports, pins, pin order, outline
     - none
     - none

Sign-off's timing of the changed top gave setup +0.761 ns at the slow corner
and hold +0.062 ns at the fast corner, against +0.882 and +0.062 ns for
release 2.0, with a clock skew of 0.131 ns and a slew of 63.8 ps. The static
drop was 0.135 % on VDD and 0.134 % on VSS, and DRC found no marker, with the
partition taken as clean from its own passing run. The bench on the
changed netlist (gatesim) passed, the bench reached 98.07 % of lines and
97.47 % of branches, and the mutant check caught 90.0 % of all mutants and
100 % of the control mutants. Its three survivors (8, 10 and 27) are those
of the top's own run, proved equivalent in M01. The largest block latency
was 2,440 cycles and the block time 1,920 cycles.

The project's checks on the changed top passed::

    CHECK PASS scan_shift: fdic 9 chains of 60 to 1280 flops; every chain passes the pattern
    CHECK PASS x_after_reset: every control output known after reset on placed
    CHECK PASS tm2_spacing: 49 wide parts, closest facing pair 40.00 um (at least 5.0)
    CHECK PASS hold_buffers: fdic 1.56 % (5,862 of 375,674 um2), each under 10 %
    CHECK PASS gds_cells: 358 kit cells, 9 of them named, equal to the kit
    CHECK PASS em: fdic worst Metal4 at 0.193 of its limit
    CHECK PASS antenna_strict: 3724307 gate shapes, every net part within 90 % of its limit, closest without a diode 172.23 against 200 at Metal3

The closest net part without a diode on the changed top's GDS reads 172.23
of 200 (86.1 %) on Metal3 at (2161.2, 267.2) um, beside the nand2 of group
g09, whose select input comes about 250 um from group g08. Release 2.0's
closest part reads 169.02 (84.5 %), and both are within the check's bar of
90 %. The rerouted nets could not get a diode, since the change adds no
cell.

Flat timing of the changed top with the four partitions gave setup
+0.609 ns at the slow corner, hold +0.045 ns at the fast corner, insertion
3.117 ns, skew 0.535 ns slow and 0.212 ns fast, and a worst partition budget
of +0.094 ns (hold into ``u_part0``). These are release 2.0's figures
within 1 ps, but for setup at the fast corner, +2.815 ns against +2.955 ns,
and the setup sides of the east partitions' budgets, +0.124 and +0.123 ns
against +0.126 and +0.125 ns. The clock
slew at every clock pin and corner and the drop on each rail are sign-off's
own items, which passed.

4 Not run or not checked
========================

The bench of release 2.1 was not run on a netlist with cell delays. The
strict antenna check of the partition and the partition's own checks were
not repeated on the changed top, since the partition is unchanged. The
items that the sign-off command does not check at any level are those of
S08: DRC density, the inside of the SRAMs, the compare points that rest on
random cycles (85 of 11,493 at the changed top), and crossings in shift
mode.
