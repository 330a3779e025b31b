.. ============================================================================
.. S06_signoff.rst
.. Release 1.0 and the ECO rebuilt and signed off from a clean checkout
.. ============================================================================

=====================================================
S06 Release 1.0 and the ECO signed off from one build
=====================================================

S06 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit d2275ee with an empty build folder, started at 13:50 in a session
of its own. The target rebuilt both levels of release 1.0 from RTL to GDS,
made the antenna-disable ECO on the routed top (E01), ran the project's
checks on both tops, signed off ``fdic_part``, ``fdic`` and ``fdic_eco1``,
and ran flat timing, electromigration and the strict antenna checks of both
tops. It ended with exit 0 after 6,121 s.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fdic_eco1: 31 passed; not applicable: rebuilt, faults, record

The record check is not applicable because the run wrote
``runs/signoff.csv``, which now holds the rows of ``fdic_eco1`` too. The
partition's and release 1.0's figures equal S03's.

2 Build
=======

Release 1.0 came out byte for byte as in S03 and S04 (routed DEF of the top
``db47406...``, of the partition ``f4daaff...``), and the ECO top byte for
byte as in S05 and the development build (``5bad783...``). Before sign-off
the target passed the ten runs of release 1.0 and the eleven of the patched
RTL in the simulator, the 29 ECO mutants (all caught, 144 s), the ECO's
equivalence with the patched RTL, and on both tops the scan shift of every
chain, the outputs after reset, TopMetal2 spacing, hold buffers and the GDS
cells against the kit::

    eco-mutants: 29 of 29 caught, 0 survived, 0 not applied, 0 broken, 144 s
    CHECK PASS scan_shift: fdic_part 2 chains of 863, fdic 9 chains of 60 to 1266 flops; every chain passes the pattern
    CHECK PASS hold_buffers: fdic_part 1.71 % (5,499 of 322,299 um2), fdic 1.44 % (5,282 of 365,983 um2), each under 10 %

The strict antenna checks of the assembled GDS of both tops passed last::

    CHECK PASS antenna_strict: 3707782 gate shapes, every net part under its limit, closest without a diode 199.97 against 200 at TopMetal1
    CHECK PASS antenna_strict: 3708498 gate shapes, every net part under its limit, closest without a diode 199.97 against 200 at TopMetal1

The second is the ECO top's.

3 Figures of the ECO top
========================

The next table sets the ECO top against release 1.0's top, both from S06.

================================  ===============  ===============
Figure                            ``fdic``         ``fdic_eco1``
================================  ===============  ===============
Setup, slow (views)               +1.043           +1.043
Hold, fast (views)                +0.083           +0.083
Cell area (um2)                   364,005          365,104
Power at the workload (mW)        51.90            51.93
IR drop VDD, VSS (% of 1.08 V)    0.124, 0.123     0.124, 0.123
Clock skew (ns)                   0.105            0.132
Flat setup, slow                  +0.900           +0.900
Flat hold, fast                   +0.054           +0.038
Flat insertion, slow              2.455 to 2.965   2.455 to 2.998
Flat skew, slow and fast          0.510, 0.249     0.543, 0.249
Worst budget side                 +0.111 hold      +0.111 hold
Grid EM, worst of the limit       0.187            0.188
Block latency, largest (cycles)   2,440            2,440
================================  ===============  ===============

The goals of the ECO's configuration all passed::

    goal cells_added pass 41 (at most 56)
    goal cells_removed pass 0 (at most 0)
    goal cells_resized pass 0 (at most 0)
    goal cells_moved pass 0 (at most 0)
    goal nets_rerouted pass 98 (at most 121)

The flat fast hold of the ECO top is 16 ps below release 1.0's, on the
input path ``ant3_data[17]``, and still positive. Static drop of the whole
block is the partition's plus the top's: 0.054 + 0.124 = 0.178 % on VDD and
0.046 + 0.123 = 0.169 % on VSS, against 3 %.

4 Not run or not checked
========================

The patched model's own tests are not part of the target. They were run by
hand in S06's copy of the sources (24 passed). The sign-off's mutant draw on
the patched RTL left the five survivors of release 1.0, in modules that the
ECO does not change, which M01 proves equivalent. The items not checked by
the sign-off command are those of S03: DRC density, the inside of the SRAMs,
compare points of the RTL check that rest on random cycles, and crossings in
shift mode.
