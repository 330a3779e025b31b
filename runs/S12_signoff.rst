.. ============================================================================
.. S12_signoff.rst
.. Release 3.0 signed off from a clean checkout
.. ============================================================================

==========================================
S12 Release 3.0 from a clean checkout
==========================================

S12 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 702710e with an empty build folder. It started at 17:27 and ended
at 18:42 (4,526 s) with every step passing. The commit holds release 3.0's
RTL, constraints and flow, whose last change is commit 01c8da7, so the
routed DEF files of both levels are byte for byte those of the development
build checked in R07. The make target ran the model and its tests, lint,
the bench, the scheduler checks and proof with their selftests, the
hand-written mutants, synthesis, equivalence, the reset path check and its
selftest, both layouts, the project's checks, the GDS merge and the kit
cell check, sign-off of both levels, flat timing and electromigration, the
strict antenna check of both GDS files, and the spare plan's planning
cases with its selftest.

1 Verdicts
==========

The sign-off command passed both levels::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record

The record item is not applicable in a run with ``--record``, which writes
the figures to ``runs/signoff.csv`` instead of comparing them. The rows of
``fdic_eco2``, release 2.1's configuration, which release 3.0 no longer
holds, were taken out of that file. S11 keeps them.

With the partition signed off first in the same build, the top's DRC and
LVS took it as a checked black box, as R07 expected::

    PASS  lvs          12 of 12 items passed, 400 s
            note: black boxes, not checked inside: fdic_part (passed in .../signoff/fdic_part/report.json)
    PASS  drc          3 of 3 items passed, 1410 s
            note: density was not checked

2 RTL and bench
===============

The model passed its 81 tests and the twelve bench runs passed in the
simulator, alone and with the scheduler checks bound in. The scheduler's
prediction was proved unbounded and each faulty copy of the selftest was
refuted. Every hand-written mutant was caught::

    rtl-mutants: 105 of 105 caught, 0 survived, 0 not applied, 0 broken, 827 s
    CHECK PASS reset_paths: no path from rst_n to the 34 APB outputs, none from presetn to 35775 clk register pins, 4 from presetn to pclk data pins
    CHECK PASS reset_paths_selftest: both doctored netlists failed

Sign-off's own checks of the bench gave the following figures.

=========================  ==============  ==============
Figure                     ``fdic_part``   ``fdic``
=========================  ==============  ==============
Lines covered              100 %           98.08 %
Branches covered           98.23 %         97.50 %
Mutants caught             96.7 % (29/30)  90.0 % (27/30)
Control mutants caught     100 %           100 %
Largest block latency      2,246 cycles    2,440 cycles
Block time                 1,920 cycles    1,920 cycles
=========================  ==============  ==============

The survivors are 21 in the partition and 9, 11 and 27 at the top, the four
that M01 proved equivalent to the design from reset.

3 Layout and timing
===================

The partition entered detailed routing with no overflow, and the top's
first, incremental and final global routes read 0 tracks. The router left
no marker at either level::

    fdic_part  Timing at 7_route slow: setup WNS 0.696 ns, hold WNS 0.156 ns
    fdic       Timing at 7_route slow: setup WNS 0.392 ns, hold WNS 0.251 ns

Sign-off's timing gave these figures, slow for setup and fast for hold.

==========================================  ===============  ===============
Figure                                      ``fdic_part``    ``fdic``
==========================================  ===============  ===============
Setup, worst path                           +0.888 ns        +0.385 ns
Setup, the top's own paths                  \-               +0.997 ns
Hold                                        +0.065 ns        +0.081 ns
Clock skew, sign-off's reading              0.152 ns         0.158 ns
Clock slew, worst                           55.4 ps          64.6 ps
Static IR drop, VDD / VSS                   0.054 / 0.058 %  0.119 / 0.118 %
Power at the workload                       10.41 mW         52.71 mW
Cell area                                   325,032 um2      382,071 um2
==========================================  ===============  ===============

The top's worst setup path is the 3.0 ns bound on the partition inputs, at
``u_part1``'s ``rst_n``, and its worst own path is spectrum bank 0's read
data, as in F05::

    path  0.3850  u_reset.g_part[1].u_part_stage.stage2$_DFF_PP0_ -> u_part1
    clk   0.9970  u_spec_buffer.u_bank0.u_macro -> u_spec_buffer.u_bank0.rdata[7]$_DFF_P_

Flat timing of the top with the four partitions passed at both corners::

    CHECK PASS flat_timing: slow_1p08V_125C func_setup_wns 0.605, slow_1p08V_125C func_hold_wns 0.173,
        slow_1p08V_125C func_insertion_max 3.075, slow_1p08V_125C func_skew 0.534, ...
        fast_1p32V_m40C func_setup_wns 3.021, fast_1p32V_m40C func_hold_wns 0.056, fast_1p32V_m40C func_skew 0.248, ...
        worst budget 0.090 (fast_1p32V_m40C u_part0_func_hold_in_top)

The worst setup path is inside ``u_part0``'s MAC lane
(``u_mac.u_lane0.p_ri[0]`` to ``term_im[24]``), and the worst hold path is
``u_part1``'s FFT read address into its sample SRAM at the fast corner.

The table gives each instance's worst budget sides, in the order top's
input side / partition's input side / partition's output side / top's
output side (ns). Setup is read at the slow corner and hold at the fast
corner, which is the worse for hold in both modes.

========  ============  ==================================
Instance  Check         S12
========  ============  ==================================
u_part0   setup func    2.176 / 0.955 / 1.865 / 2.081
u_part0   setup shift   17.836 / 18.061 / 17.525 / 17.741
u_part0   hold          0.090 / 0.105 / 0.145 / 0.426
u_part1   setup func    2.176 / 0.984 / 1.664 / 1.308
u_part1   setup shift   17.836 / 17.976 / 17.324 / 16.968
u_part1   hold          0.196 / 0.108 / 0.200 / 0.546
u_part2   setup func    1.958 / 0.890 / 2.259 / 2.564
u_part2   setup shift   17.618 / 17.979 / 17.919 / 18.224
u_part2   hold          0.093 / 0.111 / 0.126 / 0.410
u_part3   setup func    1.958 / 0.941 / 1.628 / 2.166
u_part3   setup shift   17.618 / 17.942 / 17.288 / 17.826
u_part3   hold          0.183 / 0.114 / 0.189 / 0.447
========  ============  ==================================

Every setup side is +0.890 ns or more, against the release's aim of
+0.80 ns, the least being the partition's side at ``u_part2``. Every hold
side is +0.090 ns or more, against +0.05 ns, the least being the top's side
into ``u_part0``. Release 2.1 read +0.123 ns of setup at ``u_part3`` (S11).

4 Project checks
================

Every project check passed::

    CHECK PASS scan_shift: fdic_part 2 chains of 875, fdic 9 chains of 96 to 1287 flops; every chain passes the pattern
    CHECK PASS x_after_reset: every control output known after reset on synth, placed
    CHECK PASS tm2_spacing: 49 wide parts, closest facing pair 40.00 um (at least 5.0)
    CHECK PASS hold_buffers: fdic_part 1.53 % (4,999 of 325,714 um2), fdic 1.65 % (6,321 of 383,028 um2), each under 10 %
    CHECK PASS gds_cells: 360 kit cells, 9 of them named, equal to the kit
    CHECK PASS em: fdic_part worst Metal1 at 0.130 of its limit
    CHECK PASS em: fdic worst Metal4 at 0.187 of its limit
    CHECK PASS antenna_strict: 3728598 gate shapes, every net part within 90 % of its limit, closest without a diode 169.89 against 200 at Metal4
    CHECK PASS antenna_strict: 706402 gate shapes, every net part within 90 % of its limit, closest without a diode 169.63 against 200 at Metal4

The top's electromigration figure, 0.187 of the limit on Metal4, differs
from the 0.185 on Metal1 that R07 quoted from the development build on the
same layout. The cause of that difference was not traced, and both are far
below the limit.

The spare plan mapped both planning cases on the routed layouts, and its
selftest failed each rule on its doctored input::

    PLAN OK: 25 cells on 25 spares in 4 groups, 52 nets touched, 63 routed again, antenna 77.5 % of the limit, 0 blockers
    PLAN OK: 10 cells on 10 spares in 4 groups, 21 nets touched, 23 routed again, antenna 84.8 % of the limit, 0 blockers
    SELFTEST PASS: 14 cases, each rule failing on its doctored input

The spare cells take 1.19 % of the partition's routed cell area
(3,876 of 325,032 um2) and 1.69 % of the top's (6,459 of 382,071 um2). The
spare report written at placement gives 1.82 % of the top's 354,164 um2 of
cells before the clock tree and repairs.

5 Not run or not checked
========================

The items that the sign-off command does not check are those of S11: DRC
density, the inside of the SRAMs, the compare points that rest on random
cycles (315 of 6,271 in the partition and 85 of 11,751 at the top), and
crossings in shift mode. The placer seeds other than the flow's own were
not run here (F04, F05, P03). The bench was not run with a STATUS[16] of 1
caused by a late partition (B07).
