.. ============================================================================
.. C02_ci.rst
.. Duration of the continuous integration run with the ECO
.. ============================================================================

============================
C02 CI duration with the ECO
============================

CI now also builds the patched copy of the sources and runs sign-off's lock,
design and bench checks of the ECO configuration ``fdic_eco1``. ``.ci/run``
was run once in a fresh clone of commit cd2d067 with an empty home folder
and an empty build folder, while S05 ran its layout and sign-off of eight
threads and a DRC trial of four threads ran beside it (load average 7 to
9). It took 15 min 43 s, under the 20 minutes that CI aims at, and ended
with 10 passed, 0 failed. No idle run was made.

The steps took the times below, against the idle run of C01.

===================  =======  =======  ===============================================
Step                 C01      C02      Content
===================  =======  =======  ===============================================
``model-test``       4 s      4 s      reference model tests
``bench-fdic_part``  198 s    211 s    sign-off lock, design, bench, coverage, mutants
``bench-fdic``       298 s    337 s    the same for the top
``bench-fdic_eco1``  -        279 s    patched copy; sign-off lock, design and bench
``place-fdic_part``  9 s      13 s     partition synthesis to placement
``equiv-placed``     10 s     19 s     placed partition netlist against the RTL
``early-fdic_part``  12 s     17 s     sign-off early checks on the placed partition
``early-fdic``       11 s     16 s     sign-off early checks on the top's netlist
``check-floorplan``  23 s     31 s     floorplan and scan targets, top placed too
``check-selftest``   7 s      9 s      each project check fails on its bad input
packages             5 s      7 s      apt and pip installs
total                577 s    943 s    10 passed, 0 failed
===================  =======  =======  ===============================================

The new step takes 279 s, of which the bench check takes 272 s: it builds
the patched design and testbench in Verilator and runs the eleven runs,
15 items in all. The other steps took 5 to 19 % longer than in C01's
idle run, as the load beside them would explain. The ECO's coverage and
mutant checks and its 29 hand-written mutants run in ``make signoff``, not
in CI.
