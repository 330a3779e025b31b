.. ============================================================================
.. S14_signoff.rst
.. Release 4.0 signed off under both speed grades from a clean checkout
.. ============================================================================

=====================================================
S14 Release 4.0 under both grades, clean checkout
=====================================================

S14 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit e36a30d with an empty build folder. It started at 22:49 and ended
at 00:58 (7,752 s) with every step passing. The commit holds S13's flow
with one change, the hold repair of the top's ``clk`` inputs 0.1 ns ahead of
the mean clock arrival (section 14.3 of the specification), which S13's
hand-off asked for. The partition's layout is S13's, and the top is laid out
again. The make target ran the model and its tests, lint, the bench, the
scheduler checks and proof with their selftests, the hand-written mutants,
the nominal-rate bench and its selftest, the check of the grades' design
descriptions, synthesis, equivalence, the reset path check, both layouts,
the project's checks, the GDS merge and the kit cell check, sign-off of all
four configurations, flat timing, budgets and grid currents at each grade's
period, the strict antenna check of both GDS files, and the spare plan's
planning cases with its selftest.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fdic_part_122m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic_122m: 30 passed; not applicable: frozen, rebuilt, faults, record

The record item is not applicable in a run with ``--record``, which writes
the figures of all four configurations to ``runs/signoff.csv``. The bench
of each 122.88 MHz configuration ran its twelve runs with
``+period_ns=8.138``, and each top's DRC and LVS took the partition of the
same grade as a checked black box.

2 RTL and bench
===============

The model passed its 91 tests, and the bench, the scheduler checks and
proof, the nominal-rate bench and the grade design check passed with their
selftests. Every hand-written mutant was caught::

    rtl-mutants: 105 of 105 caught, 0 survived, 0 not applied, 0 broken, 760 s
    CHECK PASS nominal_rate: samples every 16 cycles checked against the model, STATUS[16] from late partitions
    CHECK PASS reset_paths: clk at 8.138 ns, no path from rst_n to the 34 APB outputs, none from presetn to 35775 clk register pins, 4 from presetn to pcl...

Sign-off's coverage reads 100 % of lines and 98.23 % of branches in the
partition and 98.08 % and 97.50 % at the top, and its mutant checks 96.7 %
and 90.0 % (control 100 %), as in S12, with the survivors that M01 and M04
prove equivalent. The largest block latency is 2,440 cycles and the block
time 1,920 cycles in the locked bench at both periods.

3 Layout and timing
===================

Both levels entered detailed routing with no overflow, and the router left
no marker::

    fdic_part  Timing at 7_route slow: setup WNS 0.397 ns, TNS 0.000 ns, hold WNS 0.197 ns, TNS 0.000 ns
    fdic       Timing at 7_route slow: setup WNS 0.516 ns, TNS 0.000 ns, hold WNS 0.291 ns, TNS 0.000 ns

Sign-off's figures are given below, setup at the slow corner and hold at the
fast corner.

=========================  ===============  ===============  ===============  ===============
Figure                     ``fdic_part``    ``fdic_part``    ``fdic``         ``fdic``
                           8.138 ns         8.68 ns          8.138 ns         8.68 ns
=========================  ===============  ===============  ===============  ===============
Setup                      +0.366 ns        +0.414 ns        +0.361 ns        +0.632 ns
Hold                       +0.053 ns        +0.053 ns        +0.108 ns        +0.108 ns
Clock skew                 0.151 ns         0.151 ns         0.090 ns         0.090 ns
Clock slew, worst          54.4 ps          54.4 ps          55.6 ps          55.6 ps
Static IR drop, worst      0.102 %          0.095 %          0.134 %          0.126 %
Power at the workload      11.06 mW         10.38 mW         56.89 mW         53.37 mW
Cell area                  327,020 um2      327,020 um2      392,281 um2      392,281 um2
=========================  ===============  ===============  ===============  ===============

The partition's worst setup path at 8.138 ns is the coefficient SRAM's read
into its capture register (``u_store.u_coef_memory.rdata[31]``), and at
8.68 ns the reset release from ``rst_n`` into ``u_ctrl.fft_exp[3]``, whose
check the late arrival of ``rst_n`` keeps the same at either period. The
top's worst at 8.138 ns is the partition-input bound on
the down bus into ``u_part1``, and its own worst is spectrum bank 0's read
data::

    path  0.3614  u_down_bus.dn_data[24]$_DFF_P_ -> u_part1
    clk   0.5392  u_spec_buffer.u_bank0.u_macro -> u_spec_buffer.u_bank0.rdata[24]$_DFF_P_

Flat timing passed at both periods. At 8.138 ns setup read +0.349 ns, on
``u_part0``'s coefficient SRAM read into ``rdata[31]``, and +0.715 ns at
8.68 ns, on the top's scan chain 2 end into ``scan_out[2]``. Hold read
+0.042 ns at the fast corner in both, inside ``u_part1`` on its FFT read
address into the sample SRAM. Insertion delay was 3.090 ns and flat skew
0.548 ns at the slow corner, 1.269 ns and 0.240 ns at the fast corner.

The table gives each instance's worst budget sides at 8.138 ns, in the order
top's input side / partition's input side / partition's output side / top's
output side (ns). Setup is read at the slow corner and hold at the fast
corner. At 8.68 ns every setup side reads 0.271 ns more and the hold sides
are the same.

========  ==============================  ==============================
Instance  Setup                           Hold
========  ==============================  ==============================
u_part0   1.963 / 2.178 / 1.718 / 1.970   0.161 / 0.117 / 0.282 / 0.236
u_part1   1.959 / 1.846 / 1.234 / 1.120   0.263 / 0.138 / 0.353 / 0.329
u_part2   1.856 / 2.249 / 1.919 / 2.179   0.146 / 0.123 / 0.252 / 0.224
u_part3   1.853 / 1.983 / 1.309 / 0.680   0.254 / 0.131 / 0.363 / 0.263
========  ==============================  ==============================

4 Other checks
==============

Every project check passed::

    CHECK PASS scan_shift: fdic_part 2 chains of 875, fdic 9 chains of 96 to 1287 flops; every chain passes the pattern
    CHECK PASS x_after_reset: every control output known after reset on synth, placed, clk at 8.138 ns
    CHECK PASS tm2_spacing: 49 wide parts, closest facing pair 40.00 um (at least 5.0)
    CHECK PASS hold_buffers: fdic_part 1.71 % (5,606 of 327,296 um2), fdic 2.30 % (9,045 of 392,991 um2), each under 10 %
    CHECK PASS em: fdic_part worst Metal1 at 0.162 of its limit
    CHECK PASS em: fdic worst Metal4 at 0.211 of its limit
    CHECK PASS antenna_strict: 3740002 gate shapes, every net part within 90 % of its limit, closest without a diode 169.94 against 200 at Metal4
    CHECK PASS antenna_strict: 706914 gate shapes, every net part within 90 % of its limit, closest without a diode 168.16 against 200 at Metal4
    PLAN OK: 25 cells on 25 spares in 4 groups, 52 nets touched, 63 routed again, antenna 81.5 % of the limit, 0 blockers
    PLAN OK: 7 cells on 7 spares in 2 groups, 17 nets touched, 19 routed again, antenna 61.1 % of the limit, 0 blockers

The grid currents above are those of the 122.88 MHz grade's power run. At
8.68 ns they read 0.151 and 0.198 of the limit. The hold buffers at the top
grew from 1.73 % in S13 to 2.30 % with the input repair.

5 Not checked
=============

DRC density, the inside of the SRAMs, 316 and 85 compare points of the RTL
check that rest on random cycles, crossings in shift mode, and flat timing
at the typical corner. The placer seeds of F05 were not tried again on this
layout.
