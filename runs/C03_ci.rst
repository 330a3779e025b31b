.. ============================================================================
.. C03_ci.rst
.. Duration of the continuous integration run with release 2.1
.. ============================================================================

=====================================
C03 CI duration with release 2.1
=====================================

CI now also makes release 2.1's patched copy, runs its model tests and runs
sign-off's lock, design and bench checks of ``fdic_eco2``. ``.ci/run`` was
run in fresh clones with an empty home folder and an empty build folder,
three times, each with a different arrangement of the bench checks. The
machine was idle for the last run (C03 below) and shared with S10 for the
first two.

==========================================  ========  =================
Arrangement                                 Total     Beside
==========================================  ========  =================
three bench checks side by side, 4 threads  2,390 s   S10's sign-off
the same again                              2,415 s   S10's sign-off
two levels in sequence at 12 threads, the   1,665 s   nothing
change's check beside them at 3 threads
==========================================  ========  =================

A bench check spends most of its time compiling the bench in Verilator, one
large file on one core, but the mutant and coverage runs of the two levels
also need their threads: at four threads ``bench-fdic`` took 2,396 s
against 835 s at twelve. The change's check has no mutant or coverage runs,
so CI keeps the two levels' checks in sequence at full threads and runs
that one beside them. The last run's steps took these times.

===================  =======  ==================================================
Step                 C03      Content
===================  =======  ==================================================
``model-test``       6 s      reference model tests
``sim-checks``       9 s      scheduler checks and their self-test
``eco-model-test``   16 s     release 2.1's model tests in the patched copy
``bench-fdic_part``  709 s    sign-off lock, design, bench, coverage, mutants
``bench-fdic``       835 s    the same for the top
``bench-fdic_eco2``  986 s    patched copy's lock, design and bench, beside
other steps          74 s     placement, equivalence, early checks, floorplan
total                1,665 s  13 passed, 0 failed
===================  =======  ==================================================

The change's check is hidden behind the two levels' checks, so release 2.1
adds about 20 s to CI. CI still runs over its 20-minute aim, as it did
for release 2.0 (1,503 s on the landing of its hand-off), because of the
two levels' mutant and coverage runs.
