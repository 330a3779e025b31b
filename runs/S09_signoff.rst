.. ============================================================================
.. S09_signoff.rst
.. Release 2.0 signed off again with the bench's new cases
.. ============================================================================

==================================================
S09 Release 2.0 signed off with the bench of B03
==================================================

S09 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit f848d7f with an empty build folder, started at 22:49 in a session
of its own, and ended at 00:25 without an error. Commit f848d7f differs
from S08's commit 67e9ac9 in the bench and its new case (B03), in the
session that writes the hand-off's timing model (H04) and in records and
documents. No RTL, constraint or flow file changed.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record

Before sign-off the target passed the model's 26 tests and the check of the
new case, the twelve bench runs in the simulator and with the scheduler
checks bound in, the checks' self-test and the 34 hand-written mutants::

    CHECK PASS extra_cases: 1 case as written
    PASS test=antenna_off: 74106 cycles, 28 decisions, 3 restarts, 0 errors
    PASS test=restart: 106245 cycles, 38 decisions, 13 restarts, 0 errors
    rtl-mutants: 34 of 34 caught, 0 survived, 0 not applied, 0 broken, 168 s

Sign-off's own bench, coverage and mutant checks ran the new cases. Their
figures equal S08's: 90.0 % of the top's mutants and 100 % of its control
mutants caught, 96.7 % and 100 % in the partition, lines 98.1 % and
branches 97.4 % at the top.

2 Layout
========

Both levels' routed DEF files are byte for byte S08's, and so is every
hand-off view made from them but the dated lines of the SPEF files and the
dates in the GDS records (H05). Every layout, timing, power and antenna
figure of S08 therefore holds for S09, and the check lines read the same::

    CHECK PASS hold_buffers: fdic_part 1.54 % (5,030 of 325,549 um2), fdic 1.56 % (5,862 of 375,674 um2), each under 10 %
    CHECK PASS em: fdic worst Metal4 at 0.193 of its limit
    CHECK PASS antenna_strict: 3724307 gate shapes, every net part within 90 % of its limit, closest without a diode 169.02 against 200 at Metal4
    CHECK PASS antenna_strict: 706277 gate shapes, every net part within 90 % of its limit, closest without a diode 168.46 against 200 at Metal3

``runs/signoff.csv``, which ``--record`` writes, came out unchanged.

3 Setup budget of the east partitions
=====================================

S08 left the drop of the worst setup budget side, from +1.208 ns in S06 to
+0.125 ns at ``u_part3``, untraced. The path was timed flat on this layout
and on S03's, from the top's ``u_down_bus.dn_data[8]`` to
``u_part3/dn_data[8]``:

==================================  =====================  =====================
Figure                              S03                    S08 and S09
==================================  =====================  =====================
Register place (um)                 1,156, 454             1,033, 552
Register cell                       ``sg13g2_sdfrbpq_2``   ``sg13g2_sdfrbpq_1``
Buffers to the partition's pin      buf_1, buf_2           buf_1, buf_1, buf_2
Clock pin to partition pin (ns)     2.58                   4.15
Flat slack of the whole path (ns)   -                      +3.118
==================================  =====================  =====================

The register moved about 120 um west, and the 1.5 mm run to the east
partitions is buffered with the smallest cells along y = 680 um. The top's
repair sees the whole path, with over 3 ns of slack, and not the budget,
so it has no reason to drive the run harder. The budget is met.

4 Not run or not checked
========================

The items not checked by the sign-off command are those of S08. The run
took 5,738 s against S08's 4,466 s. The hand-off made from this build is
H05.
