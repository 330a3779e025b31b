.. ============================================================================
.. C07_ci.rst
.. Continuous integration of both speed grades
.. ============================================================================

==========================================
C07 CI of both speed grades
==========================================

``.ci/run`` was run in a fresh clone of commit 6c6bc92, with an empty home
folder and an empty build folder, while S13 ran its strict antenna checks
and its last sign-off runs on the same machine. It passed, 22 steps of 22,
in 294 s, against the aim of 1,200 s. Against C06 it adds the bench and
early checks of the two configurations of the 122.88 MHz grade, the check of
their design descriptions, and the bench of the grade's nominal sample
spacing. The flow through the partition's placement and every early check
run at the implemented period of 8.138 ns, and each configuration's checks
read its own period.

==============================  =======  =================================================
Step                            Time     Content
==============================  =======  =================================================
``model-test``                  104 s    reference model tests, 91 of them, and the cases
``sim-checks``                  19 s     every run with the scheduler checks bound in
``sim-checks-selftest``         4 s      the checks on a faulty restart
``scheduler-proof``             7 s      the MAC-start prediction, unbounded (M03)
``place-fdic_part``             18 s     synthesis and placement of the partition
``equiv-placed``                14 s     placed netlist against the RTL
``early-fdic_part``             22 s     early checks of the partition at 8.68 ns
``early-fdic``                  19 s     the same for the top
``early-fdic_part_122m``        17 s     early checks of the partition at 8.138 ns
``early-fdic_122m``             12 s     the same for the top
``reset-paths``                 3 s      reset paths of the APB bridge at 8.138 ns
``reset-paths-selftest``        4 s      the check on two doctored netlists and no period
``check-floorplan``             30 s     floorplan and scan targets at both levels
``check-selftest``              8 s      the project's checks on bad inputs
``grade-designs-check``         2 s      the grade's design descriptions against the base
``grade-designs-selftest``      2 s      that check on a doctored description
``nominal-rate``                5 s      the bench at 16 cycles a sample (B09)
``nominal-rate-selftest``       4 s      that bench on five bad inputs
``bench-fdic_part``             128 s    lock, design, bench, coverage, mutants
``bench-fdic``                  227 s    the same for the top, beside the steps above
``bench-fdic_part_122m``        94 s     lock, design and bench at 8.138 ns
``bench-fdic_122m``             98 s     the same for the top
total                           294 s    22 passed, 0 failed
==============================  =======  =================================================

The four bench steps ran beside the other steps. The bench checks of the
122.88 MHz configurations ran every bench run with ``+period_ns=8.138``,
and those of the 115.2 MHz ones with 8.68. Coverage and the mutant check
run on the 115.2 MHz configurations alone, because both grades run the same
bench on the same RTL.

Not checked: the time on a machine with no other run, and the proofs of
M01 and M04 are not part of CI.
