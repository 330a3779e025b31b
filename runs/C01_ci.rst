.. ============================================================================
.. C01_ci.rst
.. Duration of the continuous integration run
.. ============================================================================

=================
C01 CI duration
=================

``.ci/run`` was run twice in a fresh clone with an empty home folder and an
empty build folder, as CI runs it: at commit 0ede04c, while two layout and
sign-off jobs of four threads each ran beside it (load average 11 to 18),
and at commit f492fcc on an otherwise idle machine. It installs its packages
and calls ``make ci THREADS=12``, which prints the time of each step. The
runs took 10 min 53 s and 9 min 37 s, under the 20 minutes that CI aims at,
so no work was moved out of CI. Both ended with 9 passed, 0 failed.

The steps took the times below.

===================  =======  =======  ===============================================
Step                 0ede04c  f492fcc  Content
===================  =======  =======  ===============================================
``model-test``       7 s      4 s      reference model tests
``bench-fdic_part``  217 s    198 s    sign-off lock, design, bench, coverage, mutants
``bench-fdic``       352 s    298 s    the same for the top
``place-fdic_part``  10 s     9 s      partition synthesis to placement
``equiv-placed``     10 s     10 s     placed partition netlist against the RTL
``early-fdic_part``  12 s     12 s     sign-off early checks on the placed partition
``early-fdic``       12 s     11 s     sign-off early checks on the top's netlist
``check-floorplan``  20 s     23 s     floorplan and scan targets, top placed too
``check-selftest``   7 s      7 s      each project check fails on its bad input
packages             6 s      5 s      apt and pip installs
total                653 s    577 s    9 passed, 0 failed
===================  =======  =======  ===============================================

The two bench steps take 86 to 87 % of the time, and most of each is the
mutant check, which CI must run. Package installation took a few seconds
because every package was already present. On a machine without them it
takes longer.
