.. ============================================================================
.. C04_ci.rst
.. Continuous integration with release 2.1's moved field
.. ============================================================================

========================================
C04 CI with release 2.1's moved field
========================================

``.ci/run`` was run in a fresh clone of commit 12fa2b7, with an empty home
folder and an empty build folder, while S11's sign-off and a DRC run of the
development build shared the machine. It passed, 13 steps of 13, in 1,909 s.

===================  =======  =======  ==================================================
Step                 C03      C04      Content
===================  =======  =======  ==================================================
``model-test``       6 s      7 s      reference model tests
``sim-checks``       9 s      9 s      scheduler checks and their self-test
``eco-model-test``   16 s     22 s     release 2.1's model tests in the patched copy
``bench-fdic_part``  709 s    767 s    sign-off lock, design, bench, coverage, mutants
``bench-fdic``       835 s    997 s    the same for the top
``bench-fdic_eco2``  986 s    1,410 s  patched copy's lock, design and bench, beside
other steps          74 s     78 s     placement, equivalence, early checks, floorplan
total                1,665 s  1,909 s  13 passed, 0 failed
===================  =======  =======  ==================================================

The change's regs run now also holds the map, restore, release probe,
address sweep and back-to-back passes, 193,244 cycles, more than the
160,000-cycle watchdog of the other runs allows, and its bench check took
424 s longer than in C03 on a shared machine. It still ends before the two
levels' checks, which took 220 s longer than on the idle machine of C03.
CI stays over its aim of 20 minutes, for the two levels' mutant and
coverage runs, as C03 found. A run on an idle machine was not made.
