.. ============================================================================
.. S10_signoff.rst
.. Release 2.0 rebuilt with release 2.1's patched copy and plan
.. ============================================================================

=====================================================
S10 Release 2.0 signed off, release 2.1 not made
=====================================================

S10 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit b69bc2e with an empty build folder. It started at 03:00 and ended
at 05:34 (9,213 s) with an error, as it must while release 2.1's change cannot be
made in the spare cells. Commit b69bc2e holds release 2.0's RTL,
constraints and flow unchanged, the bench cases of B04, and release 2.1's
patches, plan and sign-off configuration.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN fdic_eco2 (not signed off): 6 passed; open: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals; not applicable: rebuilt, faults, record

Both levels of release 2.0 are signed off again. Their routed DEF files are
byte for byte those of S08 and S09, and every project check passed with the
figures of S08::

    CHECK PASS hold_buffers: fdic_part 1.54 % (5,030 of 325,549 um2), fdic 1.56 % (5,862 of 375,674 um2), each under 10 %
    CHECK PASS em: fdic worst Metal4 at 0.193 of its limit
    CHECK PASS antenna_strict: 3724307 gate shapes, every net part within 90 % of its limit, closest without a diode 169.02 against 200 at Metal4
    CHECK PASS antenna_strict: 706277 gate shapes, every net part within 90 % of its limit, closest without a diode 168.46 against 200 at Metal3

Flat timing gave setup +0.609 ns at the slow corner, hold +0.045 ns at the
fast corner, insertion 3.116 ns, skew 0.535 ns slow and 0.212 ns fast, and a
worst partition budget of +0.094 ns (hold into ``u_part0`` at the fast
corner), as in S08. The bench of release 2.0 passed with B04's cases: the
twelve runs, the scheduler checks bound into them and their self-test, and
the 34 hand-written mutants.

2 Release 2.1
=============

The target then made release 2.1's patched copy and ran its steps. The
copy's model passed its 50 tests, its twelve runs passed in the simulator
and with the scheduler checks bound in, and its 22 hand-written mutants
were caught::

    CHECK PASS eco_sim_checks: every run of the patched copy with the scheduler checks bound in
    eco-rtl-mutants: 22 of 22 caught, 0 survived, 0 not applied, 0 broken, 122 s

The patched top synthesized to 13,289 cells, and the equivalence checker
proved it equal to the patched RTL. The spare plan then failed on the
routed top, as in E03::

    PLAN BLOCKED: 47 cells on 47 spares in 15 groups, 116 nets touched, 4 blockers

Sign-off of ``fdic_eco2`` passed its lock, design, bench, coverage and
mutant checks on the patched RTL. Every check that needs the change's
layout stopped at the missing DEF and is in ``signoff/pending``, so the
verdict is OPEN and release 2.1 is not signed off. Its bench
gave a largest block latency of 2,440 cycles over the twelve runs and 1,920
cycles per block in the workload run. Its coverage reached 98.06 % of lines
and 97.45 % of branches, and its mutant check caught 90.0 % of all mutants
and 100 % of the control mutants. The three survivors are those of the
top's own run (8, 10 and 27), which lie outside the change and were proved
equivalent in M01. ``--record`` wrote the three figures that the
configuration measured into ``runs/signoff.csv``.

3 Not run or not checked
========================

The plan's selftest did not run inside S10, because make stopped that call
at the plan's failure. It had passed in the development build on the same
routed top, and the target now runs it in a call of its own. Release 2.1
has no layout, so no ECO netlist, frozen figure, timing, project check on an
ECO top, GDS comparison or hand-off exists. The items not checked by the
sign-off command at both levels are those of S08.
