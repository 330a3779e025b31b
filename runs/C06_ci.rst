.. ============================================================================
.. C06_ci.rst
.. Continuous integration after the bench split
.. ============================================================================

==================================
C06 CI after the bench split
==================================

``.ci/run`` was run in a fresh clone of commit 24530f1, with an empty home
folder and an empty build folder, on a machine with no other run. It passed,
14 steps of 14, in 190 s, against the aim of 1,200 s. The commit holds the
bench whose transfers, steps and run sequences each have a process of their
own (B08), so one Verilator build of the bench takes about half a minute
instead of 20 minutes or more (C05).

=========================  =======  ==================================================
Step                       Time     Content
=========================  =======  ==================================================
``model-test``             51 s     reference model tests, 81 of them
``sim-checks``             15 s     every run with the scheduler checks bound in
``sim-checks-selftest``    3 s      the checks on a faulty restart
``scheduler-proof``        5 s      the MAC-start prediction, unbounded (M03)
``place-fdic_part``        13 s     synthesis and placement of the partition
``equiv-placed``           12 s     placed netlist against the RTL
``early-fdic_part``        18 s     sign-off's early checks of the partition
``early-fdic``             19 s     the same for the top
``reset-paths``            3 s      reset paths of the APB bridge
``reset-paths-selftest``   4 s      the check on two doctored netlists
``check-floorplan``        34 s     floorplan and scan targets at both levels
``check-selftest``         8 s      the project's checks on bad inputs
``bench-fdic_part``        79 s     lock, design, bench, coverage, mutants
``bench-fdic``             161 s    the same for the top, beside the steps above
total                      190 s    14 passed, 0 failed
=========================  =======  ==================================================

The two bench steps ran beside the other steps, as C05 arranged them. The
top's step is the longest, and its mutant check took 159 s of it. Sign-off's
coverage of the top's RTL reads 98.08 % of lines and 97.50 % of branches,
against 98.06 % and 97.44 % for release 2.0, and its mutant check
90 % (control 100 %) at the top and 96.7 % in the partition::

    PASS  coverage     3 of 3 items passed, 56 s
    PASS  mutants      2 of 2 items passed, 159 s
            note: survivor 9 (all): rtl/fdic_mac.v:77: u_part3.u_mac.slot is never reset
            note: survivor 11 (all): rtl/fdic_framer.v:32: bit 3 of a constant inverted in 'count != 8'd129'
            note: survivor 27 (all): rtl/fdic_sync2.v:15: u_apb_bridge.u_req_sync.stage1 is never reset

The survivors are the mutations that M01 proved equivalent to the design
from reset (its s08, s10 and s27 at the top and s21 in the partition, the
last one survivor 21 here), under new numbers. ``make mutant-proofs`` passed
on release 3.0's RTL after the bridge changed.

Not checked: the time with another run on the machine, and the proofs of
M01 are not part of CI.
