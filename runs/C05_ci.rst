.. ============================================================================
.. C05_ci.rst
.. Both levels' bench checks side by side in CI
.. ============================================================================

==============================================
C05 CI with the two bench checks side by side
==============================================

``.ci/run`` installs its packages and calls ``make ci``. The ci target now
starts the bench steps of both levels first, each of them sign-off's lock,
design, bench, coverage and mutant checks at 12 threads, and runs the other
nine steps one after another beside them at four threads. Each bench step
writes its own log in ``build/ci``, which is printed once the other steps
have ended, and counts in the closing line like any other step. The checks
themselves, their limits and the twelve runs of the bench are unchanged.

The whole CI was not run for this record. C06 measured it after the bench
was split into processes of its own (B08).

1 Where the time goes
=====================

The steps of the last two CI runs took the times below. C03 ran on an idle
machine and C04 on a shared one, both with the two bench steps in sequence
at 12 threads and release 2.1's own steps, which have since left CI.

===================  =======  =======  ==================================================
Step                 C03      C04      Content
===================  =======  =======  ==================================================
``model-test``       6 s      7 s      reference model tests
``sim-checks``       9 s      9 s      scheduler checks and their self-test
``eco-model-test``   16 s     22 s     release 2.1's model tests, now gone
``bench-fdic_part``  709 s    767 s    sign-off lock, design, bench, coverage, mutants
``bench-fdic``       835 s    997 s    the same for the top
``bench-fdic_eco2``  986 s    1,410 s  release 2.1's bench check beside, now gone
other steps          74 s     78 s     placement, equivalence, early checks, floorplan
total                1,665 s  1,909 s  13 passed, 0 failed
===================  =======  =======  ==================================================

The two bench steps took 93 % of C03. Each of them builds the bench three
times in Verilator: plainly for the bench check, with coverage for the
coverage check and with the mutant switches for the mutant check. A build
translates the sources in about 10 s and compiles 43 of its C++ files in
about 10 s more on four cores. The rest of the build is one file, which
holds the bench's main initial process with every task inlined into it,
compiled on one core. The plain and mutant builds of both levels compile
the same file (the same checksum in all four of S11's builds), and the two
coverage builds another.

The builds of S11's sign-off runs, at ``THREADS=8``, took the times below,
read from the times of their logs and objects. The wait is the time between
a build's translation and the start of its compile.

=============  ==========  ========  =======  =======
Configuration  Build       C++ file  Wait     Compile
=============  ==========  ========  =======  =======
``fdic_part``  bench       21.3 MB   696 s    675 s
``fdic_part``  coverage    25.1 MB   0 s      697 s
``fdic_part``  mutants     21.3 MB   9 s      659 s
``fdic``       bench       21.3 MB   2 s      699 s
``fdic``       coverage    25.1 MB   0 s      781 s
``fdic``       mutants     21.3 MB   695 s    708 s
``fdic_eco2``  bench       28.9 MB   1 s      1,346 s
``fdic_eco2``  coverage    33.9 MB   18 s     1,424 s
``fdic_eco2``  mutants     28.9 MB   1,343 s  1,366 s
=============  ==========  ========  =======  =======

In every configuration one build waited for a whole compile. Sign-off gives
each compile four of its cores and starts a tool run only while one of them
is free, so at eight threads two compiles hold them all. At four threads a
level's three builds run one after another, which is why ``bench-fdic``
took 2,396 s at four threads in C03, and not for want of threads in the
mutant and coverage runs. Those runs are short. After its builds the
partition's step took about 40 s and the top's about 100 s in C03.

The base bench now holds release 2.1's cases, so its large file is that of
``fdic_eco2`` (28.8 MB at this commit, against 21.3 MB in release 2.0), and
each of its compiles takes about twice as long as before. In sequence the
two bench steps would now take two of these compiles and their runs.

2 Change
========

While they compile, the two bench steps keep only six cores busy, and the
other steps need four more for about two and a half minutes, so they run
side by side. A level keeps 12 threads, since it needs more than eight for
its three builds to start together. The two levels' runs after their builds
then share the machine for a minute or two, at 24 threads on 15 cores. The
other steps run at four threads, which gave the same synthesis as twelve
(19,707 cells and -0.952 ns of setup for the partition, as in C03). The
plain compile of the bench reached 3.8 GB, so the six compiles need about
25 GB of memory together.

3 Trials
========

The trials ran on the shared machine, one step at a time at four threads,
with the load average given. The whole CI was not run.

==============================================  ========  ==========
Trial                                           Time      Load
==============================================  ========  ==========
top's lock, design and bench checks, ``-j 4``   1,447 s   1.4 to 20
of that, the compile of the bench               1,432 s
of that, the twelve runs, four at a time        14 s
the other nine steps in sequence, ``-j 4``      146 s     9.7 to 16
==============================================  ========  ==========

The twelve runs took 12.4 s of processor time in all, against 5.9 s in
release 2.0. The other steps took these times at four threads: model tests
23 s, scheduler checks 10 s and their self-test 3 s, placement of the
partition 13 s, its equivalence 12 s, the early checks 22 s and 19 s, the
floorplan checks 35 s and the check self-test 9 s.

The ci target was also run with a background step that does not exist,
which it reported and counted, and it exited non-zero::

    == no-such-step FAILED in 1 s
    == ci took 3 s
    1 passed, 1 failed

``make -n ci`` showed ``-j 12`` on both bench steps and ``-j 4`` on the
early checks, whatever ``THREADS`` the call gave.

4 Expected time
===============

CI now lasts as long as the top's bench step, that is its slowest build
and the runs after it, with the packages (about 5 s) ahead of it. On an
idle machine one compile of the plain bench should take 1,150 to 1,300 s.
C03 compiled release 2.1's bench of that time, with fewer of its cases, in
about 960 s, and shared machines took 1,255 to 1,432 s for the present one.
The coverage build takes about 6 % longer and the mutant check needs about
100 to 130 s after its build, so CI should take about 1,300 to 1,450 s,
against 2,600 to 2,900 s with the steps in sequence. That is still over the
20-minute aim.

5 Not checked and open
======================

- The whole CI was not run, on either a shared or an idle machine. The
  load of six compiles and two sets of runs at once was not measured.
- One compile of the bench takes longer than the aim allows for the whole
  CI, and no order of the steps can shorten it. The bench's tasks refer to
  its own variables, so Verilator refuses to keep them apart
  (``no_inline_task`` fails with IMPURE, tried on a copy and only
  translated). A shorter compile would need the main process of the bench
  split into smaller ones.
- Sign-off compiles the same bench file four times and its coverage build
  twice, in folders of its own, and only sign-off could share them.
- The placement step draws ``doc/images/fdic_part_placed.png`` again in
  the work tree.
