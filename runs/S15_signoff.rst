.. ============================================================================
.. S15_signoff.rst
.. Mended top signed off, with the top's planning case blocked
.. ============================================================================

============================================================
S15 Mended top under all four configurations, clean checkout
============================================================

S15 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 1c8ef59 with an empty build folder, from 07:53 to 10:06
(7,991 s). The commit holds the RTL mends of B10 and the exit buffers of
R16. Every sign-off configuration passed, with flat timing, the budgets
and every project check, but the spare plan's top planning case ended
blocked, so the make target failed (exit code 2). R17 gives the cause and
the fix, and S16 signs off the result.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS fdic_part_122m: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic_122m: 30 passed; not applicable: frozen, rebuilt, faults, record
    PLAN BLOCKED: 23 cells on 23 spares in 5 groups, 51 nets touched, 73 routed again, antenna 78.1 % of the limit, 2 blockers
    PLAN OK: 7 cells on 7 spares in 2 groups, 17 nets touched, 19 routed again, antenna 61.1 % of the limit, 0 blockers

The lock item compares the checkout with the locked files beside it. The
clone had none beside it when the run started, and a link to them was made
while the second configuration ran. The item was not applicable in the
first three configurations, ``fdic_122m`` ran it and passed it, and
``signoff lock`` passed in the clone (LOCK PASS, 0 of 116 locked files
missing or changed).

2 Figures
=========

The partition's layout is S14's, stage for stage. The top's figures are
given below beside S14's, setup at the slow corner and hold at the fast
corner.

=============================  ===================  ===================
Figure                         S15                  S14
=============================  ===================  ===================
Top setup, 8.138 / 8.68 ns     +0.378 / +0.649 ns   +0.361 / +0.632 ns
Top hold                       +0.096 ns            +0.108 ns
Flat setup, 8.138 / 8.68 ns    +0.349 / +0.850 ns   +0.349 / +0.715 ns
Flat hold                      +0.032 ns            +0.042 ns
Worst budget side, setup       +1.119 ns            +0.680 ns
Worst budget side, hold        +0.128 ns            +0.117 ns
Flat skew, slow / fast         0.596 / 0.256 ns     0.548 / 0.240 ns
Top cell area                  385,154 um2          392,281 um2
Top clock slew, worst          65.0 ps              55.6 ps
=============================  ===================  ===================

Every other project check passed: 107 of 107 hand-written mutants caught,
the same-cycle and nominal-rate benches with their selftests, scan shift,
outputs after reset, TopMetal2 spacing, hold buffers (1.71 % and 2.10 %),
grid currents, and the strict antenna checks of both GDS files (168.55
and 168.16 of 200).

3 Not checked
=============

As in S14: DRC density, the inside of the SRAMs, 316 and 85 compare
points of the RTL check that rest on random cycles, crossings in shift
mode, and flat timing at the typical corner.
