.. ============================================================================
.. S08_signoff.rst
.. Release 2.0 rebuilt and signed off from a clean checkout
.. ============================================================================

==================================================
S08 Release 2.0 signed off from a clean checkout
==================================================

S08 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 67e9ac9 with an empty build folder, started at 19:15 in a session
of its own. The target rebuilt both levels from RTL to GDS, ran the
project's checks, signed off ``fdic_part`` and ``fdic``, and ran flat
timing, electromigration and the strict antenna checks of both levels' GDS.
It ended with exit 0 after 4,466 s. Commit 67e9ac9 differs from S07's only by the diodes beside gates
that the antenna repair leaves above 85 % of their limit (S07, section 2).

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable because the run wrote
``runs/signoff.csv``. Before sign-off the target passed the model's 26
tests, the twelve bench runs in the simulator and with the scheduler checks
bound in, the checks' self-test, the 34 hand-written mutants, the
equivalence of both synthesized netlists, and on the routed netlists the
scan shift of every chain, the outputs after reset, TopMetal2 spacing, hold
buffers and the GDS cells::

    rtl-mutants: 34 of 34 caught, 0 survived, 0 not applied, 0 broken, 155 s
    CHECK PASS scan_shift: fdic_part 2 chains of 875, fdic 9 chains of 60 to 1280 flops; every chain passes the pattern
    CHECK PASS hold_buffers: fdic_part 1.54 % (5,030 of 325,549 um2), fdic 1.56 % (5,862 of 375,674 um2), each under 10 %
    CHECK PASS em: fdic_part worst Metal1 at 0.152 of its limit
    CHECK PASS em: fdic worst Metal4 at 0.193 of its limit

The strict antenna checks came last::

    CHECK PASS antenna_strict: 3724307 gate shapes, every net part within 90 % of its limit, closest without a diode 169.02 against 200 at Metal4
    CHECK PASS antenna_strict: 706277 gate shapes, every net part within 90 % of its limit, closest without a diode 168.46 against 200 at Metal3

The first is the assembled top's GDS, the second the partition's own. The
closest parts are 84.5 % and 84.2 % of the limit, against the bar of 90 %
and S06's 199.97 of 200.

2 Layout
========

The partition's layout is byte for byte S07's, and the top's differs by
one diode beside ``input5907``, the port buffer of ``scan_in[3]``. Both
levels entered detailed routing with no global-route overflow. The flow's
own lines read as follows, the partition first::

    Overflow at 6_groute_first: 0 tracks, no congestion report written
    Overflow at 6_groute: 0 tracks, no congestion report written
    Antennas at 7_route: closest net part 84.2 % of its limit (168.46 of 200.00 on Metal3 at hold6008/A), margin 15 %
    Overflow at 6_groute_first: 1 tracks on 1 gcell edges
    Overflow at 6_groute_incremental: 0 tracks, no congestion report written
    Overflow at 6_groute: 0 tracks, no congestion report written
    Antennas at 7_route: 1 diodes beside gates above the margin
    Antennas at 7_route: closest net part 84.5 % of its limit (169.02 of 200.00 on Metal4 at _10419_/B), margin 15 %

The top's first global route, before repair, has one edge over by a
track. The full route after repair, from which detailed routing starts,
has none.

3 Figures
=========

The next table sets S08 against release 1.1's sign-off in S06.

================================  ==========================  ======================
Figure                            S08                         S06
================================  ==========================  ======================
Setup, slow, part / top (views)   +0.902 / +0.882             +1.087 / +1.043
Hold, fast, part / top (views)    +0.069 / +0.062             +0.072 / +0.083
Cell area, part / top (um2)       324,983 / 375,129           321,428 / 365,104
Spare cells, part / top           288 / 432 (1.19 / 1.55 %)   none
Power at the workload, top (mW)   53.17                       51.93
IR drop VDD, part + top (%)       0.053 + 0.135 = 0.188       0.054 + 0.124 = 0.178
IR drop VSS, part + top (%)       0.058 + 0.134 = 0.192       0.046 + 0.123 = 0.169
Flat setup, slow                  +0.609                      +0.900
Flat hold, fast                   +0.045                      +0.038
Flat insertion, slow              2.581 to 3.116              2.455 to 2.998
Flat skew, slow and fast          0.535, 0.212                0.543, 0.249
Worst budget side                 +0.094 hold (u_part0)       +0.111 hold (u_part0)
Worst setup budget side           +0.125 (u_part3)            +1.208 (u_part3)
Grid EM, worst of the limit       0.193                       0.188
Block latency, largest (cycles)   2,440                       2,440
Lines, branches covered, top (%)  98.1, 97.4                  -
Mutants caught, top (%), control  90.0, 100                   -
================================  ==========================  ======================

The flat setup minimum is a MAC path inside ``u_part1``
(``u_mac.u_lane1.b_im[1]`` to ``p_ii[29]``). The worst setup budget side is
the top's own part of the paths to ``dn_data`` of the two east partitions,
which now take 4.2 of the 4.34 ns that the top has. Both are met, but the
second has fallen by 1.08 ns since S06. Its cause was not traced in this
run. S09, section 3, traces it.

4 Not run or not checked
========================

The items not checked by the sign-off command are those of S06: DRC
density, the inside of the SRAMs, 315 and 85 compare points of the RTL
check that rest on random cycles, and crossings in shift mode. The placer
seed was the flow's own, and other seeds were not routed in this run (P02
gives the seed trial). The hand-offs made from this build are H03, which
stopped at the timing model check, and H04.
