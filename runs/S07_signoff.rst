.. ============================================================================
.. S07_signoff.rst
.. First clean rebuild of release 2.0, failed on the strict antenna bar
.. ============================================================================

=====================================================
S07 Release 2.0 rebuilt, failed on the antenna bar
=====================================================

S07 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 4ae51d9 with an empty build folder, started at 17:57 in a session
of its own. It rebuilt both levels from RTL to GDS, passed every project
check before sign-off, signed off both levels, passed flat timing and
electromigration, and then failed the strict antenna check of the assembled
GDS. The target ended with exit 2 after 4,319 s. The layout was byte for
byte that of the development build at the same commit.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record

Before sign-off the target passed the model's 26 tests, the twelve bench
runs in the simulator and with the scheduler checks bound in, the
scheduler checks' self-test, the 34 hand-written mutants, the equivalence
of both synthesized netlists, and on the routed netlists the scan shift,
the outputs after reset, TopMetal2 spacing, hold buffers and the GDS
cells::

    rtl-mutants: 34 of 34 caught, 0 survived, 0 not applied, 0 broken, 181 s
    CHECK PASS scan_shift: fdic_part 2 chains of 875, fdic 9 chains of 60 to 1280 flops; every chain passes the pattern
    CHECK PASS hold_buffers: fdic_part 1.54 % (5,030 of 325,549 um2), fdic 1.56 % (5,862 of 375,668 um2), each under 10 %

2 Failure
=========

The strict antenna check of the assembled GDS failed on the bar of 90 %::

    TopMetal1  Ant_b  199.807  top  input5907 (sg13g2_buf_16)  pin scan_in[3]
    CHECK FAIL antenna_strict: closest net part TopMetal1 199.81 against 200 (no diode) at 2942.1, 165.4 is 99.90 % of its limit, over the bar of 90 %

The net runs from the TopMetal1 pin of ``scan_in[3]`` to its port buffer,
and has no diode. The router's own check read the same figure after routing
(``closest net part 99.9 % of its limit (199.81 of 200.00 on TopMetal1 at
input5907/A)``), so the flow had left it. The repair after detailed routing
with a 15 % ratio margin (P02) inserted four diodes and no jumper on other
nets, and left this gate, whose net reaches it from the pin on the upper
layers alone. P02's layout read at most 167.95 on any net, and the merged
layout of the spare cells, the output hold and the overflow fixes brought
this one to 199.81. Every
other layer of both levels stayed under 85 % of its limit, the partition's
closest part being 168.46 on Metal3 in ``u_part1``.

The failure stopped the make command that runs both strict checks, so the
partition's own GDS was not checked in S07.

The fix, in commit 67e9ac9, gives a diode to every gate that the margin
repair leaves above 85 % of its limit, from the router's own ratio report.
On the same layout it placed one diode, beside ``input5907``, and the
router's closest part fell to 169.02 of 200 (84.5 %, Metal4). The
partition had no such gate and its layout did not change. S08 rebuilt the
design with the fix.

3 Figures
=========

The sign-off and flat figures of S07 are given below. S08 holds the figures
of the release.

================================  ===================  ===================
Figure                            ``fdic_part``        ``fdic``
================================  ===================  ===================
Setup, slow                       +0.902               +0.882 (views)
Hold, fast                        +0.069               +0.062 (views)
Cell area (um2)                   324,983              375,124
IR drop VDD, VSS (% of 1.08 V)    0.053, 0.058         0.135, 0.134
Lines, branches covered (%)       100, 98.2            98.1, 97.4
Mutants caught (%), control       96.7, 100            90.0, 100
================================  ===================  ===================

Flat timing passed with setup +0.609 ns (slow), hold +0.045 ns (fast),
insertion 2.581 to 3.116 ns, skew 0.535 ns slow and 0.212 ns fast, and a
worst budget side of +0.094 ns (hold in ``u_part0`` at fast). The worst
grid current density was 0.152 of its limit in the partition and 0.193 at
the top.

4 Not run or not checked
========================

The strict antenna check of the partition's GDS, as above. A trial of the
hand-off on this build is described in H03.
