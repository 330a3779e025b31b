.. ============================================================================
.. C01_ci.rst
.. Duration of the continuous integration run
.. ============================================================================

=================
C01 CI duration
=================

``.ci/run`` was run in a fresh clone of commit 0ede04c, with an empty home
folder and an empty build folder, as CI runs it. It installs its packages and
calls ``make ci THREADS=12``, which prints the time of each step. The run took
10 min 53 s from start to end, under the 20 minutes that CI aims at, so no
work was moved out of CI. The machine was running two layout and sign-off
jobs of four threads each at the same time (load average 11 to 18), so an
idle machine takes less.

The steps took the times below.

==================  =======  ==================================================
Step                Time     Content
==================  =======  ==================================================
``model-test``      7 s      reference model tests
``bench-fdic_part`` 217 s    sign-off lock, design, bench, coverage, mutants
``bench-fdic``      352 s    the same for the top
``place-fdic_part`` 10 s     partition synthesis to placement
``equiv-placed``    10 s     placed partition netlist against the RTL
``early-fdic_part`` 12 s     sign-off early checks on the placed partition
``early-fdic``      12 s     sign-off early checks on the top's netlist
``check-floorplan`` 20 s     floorplan and scan targets, top placed too
``check-selftest``  7 s      each project check fails on its bad input
packages            6 s      apt and pip installs
total               653 s    9 passed, 0 failed
==================  =======  ==================================================

The two bench steps take 87 % of the time, and most of each is the mutant
check, which CI must run. Package installation took a few seconds because
every package was already present; on a machine without them it takes
longer.
