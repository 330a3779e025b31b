.. ============================================================================
.. R07_development_checks.rst
.. Checks of release 3.0's layout in the development build
.. ============================================================================

==========================================
R07 Release 3.0 in the development build
==========================================

Release 3.0's layouts were built in the development build from the sources
of commit 01c8da7, the last change to the RTL, constraints and flow, and
checked piece by piece with the sign-off command's items and the project's
checks. These are not sign-off figures. The partition's sign-off in that
build is stale, so no run of the top could take the partition as signed
off, and sign-off's bench, coverage, mutant and gate-level checks were run
in CI instead (C06).

1 Sign-off items
================

Sign-off ran its design, size, structure, crossings, placement, macros,
grid, routing, antenna, power, IR, corners, parasitics, slack, clocks,
electrical, SDC, constrained, exceptions, equivalence and RTL items on
each level, each in its own output folder. All passed::

    SIGNOFF PARTIAL fdic_part (not signed off): 21 passed
    figures: ... setup_slack_ns=0.88804 hold_slack_ns=0.064882 ...
    SIGNOFF PARTIAL fdic (not signed off): 21 passed
    figures: ... setup_slack_ns=0.385046 hold_slack_ns=0.081357 ...

The top's setup figure is the slack of the 3.0 ns bound on the partition
inputs. The top's own paths read +0.997 ns (F05).

2 Project checks
================

The project's checks passed on the routed netlists, flat timing and the
partition budgets on sign-off's extraction, the electromigration check on
its currents, and the strict antenna check on both GDS files::

    CHECK PASS scan_shift: fdic_part 2 chains of 875, fdic 9 chains of 96 to 1287 flops
    CHECK PASS x_after_reset: every control output known after reset on synth, placed
    CHECK PASS tm2_spacing: 49 wide parts, closest facing pair 40.00 um (at least 5.0)
    CHECK PASS hold_buffers: fdic_part 1.53 % (4,999 of 325,714 um2), fdic 1.65 % (6,321 of 383,028 um2)
    CHECK PASS flat_timing: slow func_setup_wns 0.605, fast func_hold_wns 0.056, slow func_skew 0.534, ...
                            worst budget 0.090 (fast_1p32V_m40C u_part0_func_hold_in_top)
    CHECK PASS em: fdic_part worst Metal1 at 0.130 of its limit
    CHECK PASS em: fdic worst Metal1 at 0.185 of its limit
    CHECK PASS antenna_strict: every net part within 90 % of its limit, closest without a diode 169.89 against 200 (top)
    CHECK PASS antenna_strict: every net part within 90 % of its limit, closest without a diode 169.63 against 200 (partition)

The budgets' worst setup sides at the slow corner were +0.955 (u_part0),
+0.984 (u_part1), +0.890 (u_part2) and +0.941 ns (u_part3). IR drop read
0.058 % in the partition and 0.116 % at the top.

3 DRC and LVS
=============

DRC and LVS of the partition passed. At the top both failed, for a cause of
this build. With no current sign-off of the partition beside it, the DRC
took the four partitions in flat, with 756,814 Activ polygons against
67,986 in S11, where the partition was a checked black box. It then read
6,144 ``metal1_pin`` shapes inside the partitions 1 nm off the 5 nm grid::

    FAIL  drc          3 of 4 items passed, 6554 s
            fail rule/metal1_pin_Offgrid: 6144 of '3.1 metal1_pin_Offgrid' at (2849.08, 1885.24) in fdic ...
    ERROR lvs          12 of 13 items passed, 2270 s
            error inside/fdic_part: nothing shows that this macro is clean

The markers lie in all four instances, at both orientations. A scan of
the partition's GDS for ``metal1_pin`` (8/2) shapes off the grid found 1,808
of its 307,096, all zero-area shapes of the kit's SRAM cell
``RSC_IHPSG13_WLDRVX8``, for example at (429.006, 297.135) um. They lie
inside the partition's SRAMs, which the partition's own DRC and S11's DRC of
the top take as the kit's black boxes, and which the flat run of this build
checked inside. S12, which signs the partition off in the same build first,
is to show that the top then takes the partition as a checked black box
again.

4 Whole sign-off of both levels
===============================

Once the bench builds in half a minute (B08), the partition's whole
sign-off was run in the development build with the sources of commit
3a039fb, on eight threads, in about ten minutes. It passed::

    PASS  mutants      2 of 2 items passed, 220 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  lvs          12 of 12 items passed, 208 s
    figures: bench_block_latency=2246 bench_block_cycles=1920 ... setup_slack_ns=0.88804 hold_slack_ns=0.064882
    SIGNOFF PASS fdic_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's whole sign-off followed in the same build, on twelve threads, in
about 25 minutes. With the partition signed off beside it, its DRC and LVS
took the partition as a checked black box again, and every check passed
but the record, whose figures are still release 2.1's in
``runs/signoff.csv``, since the run did not record its own::

    PASS  lvs          12 of 12 items passed, 342 s
            note: black boxes, not checked inside: fdic_part (passed in .../signoff/fdic_part/report.json)
    PASS  drc          3 of 3 items passed, 1289 s
    FAIL  record       12 of 17 items passed, 0 s
            fail setup_slack_ns: 0.38505, recorded as 0.88191 (within 0.174)
    SIGNOFF FAIL fdic (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Neither run is S12: they ran in the development build, whose layouts were
made over several commits, and their figures were not recorded.

5 Not run
=========

The hand-off views, the output hold of the hand-off model and the tap
report of the hand-off were not made. The placer seeds other than the
flow's own were run only in F04, F05 and P03.
