.. ============================================================================
.. S13_signoff.rst
.. First sign-off of release 4.0 from a clean checkout
.. ============================================================================

==============================================
S13 Release 4.0's first layout, clean checkout
==============================================

S13 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 6b06d6e with an empty build folder. It started at 20:47 and ended
at 22:40 (6,749 s) with every step passing. The commit holds the flow of
R15: the constraints at each grade's period, the partition's reset arrival
and chain ends of R09, its final setup margin and the top's load margin of
R12, and the Metal5 obstructions of R15. The make target ran what S12 ran,
and besides it the nominal-rate bench and its selftest, the check of the
grades' design descriptions, sign-off of all four configurations, and flat
timing, budgets and grid currents at each grade's period. The hand-off that
followed failed one check (section 4), so release 4.0 is signed off by S14,
whose layout repairs it.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fdic_part_122m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic_122m: 30 passed; not applicable: frozen, rebuilt, faults, record

The bench of each 122.88 MHz configuration ran every run with
``+period_ns=8.138``, and those of the 115.2 MHz ones with 8.68.

2 Figures
=========

The table gives sign-off's figures, setup at the slow corner and hold at the
fast corner.

=========================  ===============  ===============  ===============  ===============
Figure                     ``fdic_part``    ``fdic_part``    ``fdic``         ``fdic``
                           8.138 ns         8.68 ns          8.138 ns         8.68 ns
=========================  ===============  ===============  ===============  ===============
Setup                      +0.366 ns        +0.414 ns        +0.509 ns        +0.780 ns
Hold                       +0.053 ns        +0.053 ns        +0.065 ns        +0.065 ns
Clock skew                 0.151 ns         0.151 ns         0.090 ns         0.090 ns
Clock slew, worst          54.4 ps          54.4 ps          55.4 ps          55.4 ps
Static IR drop, worst      0.102 %          0.095 %          0.135 %          0.126 %
Power at the workload      11.06 mW         10.38 mW         56.87 mW         53.35 mW
=========================  ===============  ===============  ===============  ===============

Flat timing passed at both periods. At 8.138 ns setup read +0.349 ns
(``u_part3``'s coefficient SRAM read into ``rdata[31]``) and at 8.68 ns
+0.690 ns. Hold read +0.016 ns at the fast corner in both, on
``ant0_data[3]`` into ``u_input.port_data[3]``. The worst budget side was
+1.097 ns of setup (``u_part1``, the top's output side) at 8.138 ns and
+0.116 ns of hold (``u_part0``, the partition's input side). Insertion delay
was 3.102 ns and flat skew 0.548 ns at the slow corner. Grid currents read
0.162 of the limit in the partition (Metal1) and 0.210 at the top (Metal4)
at 8.138 ns. The strict antenna checks read 169.86 of 200 (84.9 %) on the
top's GDS and 168.16 (84.1 %) on the partition's, and both planning cases
ended PLAN OK.

3 Project checks
================

The model passed its 91 tests, the bench, the scheduler checks and proof,
105 of 105 mutants, the reset path check at 8.138 ns, the scan shift
through every chain, the four-state check at 8.138 ns, TM2 spacing, hold
buffers (1.71 % and 1.73 %) and the GDS cell check all passed, each with
its selftest.

4 Hand-off
==========

``make handoff HANDOFF_RUN=H08`` in S13's build first stopped at the
partition budgets, whose writer refused the partition's second setup
budget, the late arrival of ``rst_n`` (commit 0e147a9 mends it). The second
try passed the netlist, pin, budget, Liberty and equivalence checks and the
constraints of the 115.2 MHz grade, and failed the check of the hand-off
constraints on the model at the fast corner::

    SDC read: fdic_func_fast.sdc on the model at fast, every query matched, setup 2.834 ns (scan, scan_out[2]), hold -0.005 ns (antennas, ant0_data[3])
    FAIL sdc_model: fast: fdic_func_fast.sdc: antennas hold slack -0.005 ns at ant0_data[3]; fdic_shift_fast.sdc: antennas hold slack -0.005 ns at ant0_data[3]

The hand-off constraints count the inputs from the mean clock arrival of
every register of the die, as the chip does. At the fast corner that mean
lies before the mean of the top's own registers, from which the top's
constraints count, and the top's own view read +0.065 ns on the path. The
top's layout now repairs the hold of its ``clk`` inputs as if they changed
0.1 ns before the mean arrival (commit e36a30d, section 14.3 of the
specification), and S14 signs that layout off.
