.. ============================================================================
.. S16_signoff.rst
.. Release 4.1 signed off under both speed grades from a clean checkout
.. ============================================================================

=====================================================
S16 Release 4.1 under both grades, clean checkout
=====================================================

S16 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit f893c56 with an empty build folder. It started at 10:42 and ended
at 13:16 (9,267 s) with every step passing (exit code 0). The commit holds
the RTL mends of B10, the far partitions' exit buffers of R16 and the
Metal5 rule of R17 over S15's flow. The partition's layout is S14's and
S15's, stage for stage, and the top is laid out again.

1 Verdicts
==========

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS fdic_part_122m: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic_122m: 30 passed; not applicable: frozen, rebuilt, faults, record

The record item is not applicable in a run with ``--record``, which writes
the figures of all four configurations to ``runs/signoff.csv``. The bench
of each top configuration ran the locked bench's twelve runs and the extra
benches' four (nominal rate and same cycle), and each 122.88 MHz
configuration ran them with ``+period_ns=8.138``.

2 RTL and bench
===============

The model passed its 92 tests, and the bench, the scheduler checks and
proof, the nominal-rate and same-cycle benches and the grade design check
passed with their selftests::

    rtl-mutants: 107 of 107 caught, 0 survived, 0 not applied, 0 broken, 1144 s
    CHECK PASS same_cycle: counter clears in the cycle of their events, and the pair-127 hold against a USER_CTRL write in the offer's cycle
    CHECK PASS same_cycle_selftest: both old lines failed their runs
    CHECK PASS reset_paths: clk at 8.138 ns, no path from rst_n to the 34 APB outputs, none from presetn to 35757 clk register pins, 4 from presetn to pclk data pins

The largest block latency is 2,440 cycles and the block time 1,920 cycles
in the locked bench at both periods.

3 Layout and timing
===================

The partition's flow read as in S14. The top's final global route had one
track of overflow inside the area closed on Metal5, and the detailed router
left no marker (R17)::

    Exit buffers: 82 outputs of u_part1 and u_part3, 82 far pin nets kept from the repair
    Overflow at 6_groute: 1 tracks on 1 gcell edges
    Timing at 7_route slow: setup WNS 0.438 ns, TNS 0.000 ns, hold WNS 0.256 ns, TNS 0.000 ns
    Timing at 7_route fast: setup WNS 1.819 ns, TNS 0.000 ns, hold WNS 0.082 ns, TNS 0.000 ns

Sign-off's figures are given below, setup at the slow corner and hold at the
fast corner.

=========================  ===============  ===============  ===============  ===============
Figure                     ``fdic_part``    ``fdic_part``    ``fdic``         ``fdic``
                           8.138 ns         8.68 ns          8.138 ns         8.68 ns
=========================  ===============  ===============  ===============  ===============
Setup                      +0.366 ns        +0.414 ns        +0.291 ns        +0.562 ns
Hold                       +0.053 ns        +0.053 ns        +0.100 ns        +0.100 ns
Clock skew                 0.151 ns         0.151 ns         0.163 ns         0.163 ns
Clock slew, worst          54.4 ps          54.4 ps          65.5 ps          65.5 ps
Static IR drop, worst      0.102 %          0.095 %          0.132 %          0.124 %
Power at the workload      11.06 mW         10.38 mW         56.24 mW         52.76 mW
Cell area                  327,020 um2      327,020 um2      385,166 um2      385,166 um2
=========================  ===============  ===============  ===============  ===============

The top's worst setup path at 8.138 ns is the down bus into ``u_part1``
(``u_down_bus.dn_data[15]``, +0.291 ns), and its own worst is a spectrum
bank read (+0.571 ns). Flat timing read +0.349 ns at 8.138 ns, on the
partition's MAC lane as in S14, and +0.891 ns at 8.68 ns. Hold read
+0.021 ns at the fast corner in both, from ``u_spec_buffer.wr_ptr[0]``, the
end of the top's scan chain 1, to ``scan_out[1]`` under its functional
output budget. Insertion delay was 3.099 ns and flat skew 0.585 ns at the
slow corner, 1.247 ns and 0.242 ns at the fast corner.

The table gives each instance's worst budget sides at 8.138 ns, in the order
top's input side / partition's input side / partition's output side / top's
output side (ns). Setup is read at the slow corner and hold at the fast
corner. At 8.68 ns every setup side reads 0.271 ns more and the hold sides
are the same.

========  ==============================  ==============================
Instance  Setup                           Hold
========  ==============================  ==============================
u_part0   1.930 / 2.084 / 1.537 / 2.080   0.173 / 0.129 / 0.287 / 0.237
u_part1   1.931 / 1.987 / 1.443 / 1.171   0.257 / 0.160 / 0.333 / 0.397
u_part2   2.052 / 2.109 / 1.932 / 2.105   0.169 / 0.133 / 0.253 / 0.202
u_part3   1.996 / 2.005 / 1.266 / 1.370   0.213 / 0.136 / 0.356 / 0.368
========  ==============================  ==============================

4 Other checks
==============

Every project check passed::

    CHECK PASS scan_shift: fdic_part 2 chains of 875, fdic 9 chains of 94 to 1287 flops; every chain passes the pattern
    CHECK PASS x_after_reset: every control output known after reset on synth, placed, clk at 8.138 ns
    CHECK PASS tm2_spacing: 49 wide parts, closest facing pair 40.00 um (at least 5.0)
    CHECK PASS hold_buffers: fdic_part 1.71 % (5,606 of 327,296 um2), fdic 2.11 % (8,139 of 385,869 um2), each under 10 %
    CHECK PASS em: fdic_part worst Metal1 at 0.162 of its limit
    CHECK PASS em: fdic worst Metal4 at 0.201 of its limit
    CHECK PASS antenna_strict: 3733452 gate shapes, every net part within 90 % of its limit, closest without a diode 168.53 against 200 at Metal3
    CHECK PASS antenna_strict: 706914 gate shapes, every net part within 90 % of its limit, closest without a diode 168.16 against 200 at Metal4
    PLAN OK: 23 cells on 23 spares in 5 groups, 51 nets touched, 73 routed again, antenna 78.1 % of the limit, 0 blockers
    PLAN OK: 7 cells on 7 spares in 2 groups, 17 nets touched, 19 routed again, antenna 61.1 % of the limit, 0 blockers

The grid currents above are those of the 122.88 MHz grade's power run. At
8.68 ns they read 0.151 and 0.189 of the limit. The top's spares take
6,459 um2, 1.68 % of its routed cell area.

5 Not checked
=============

DRC density, the inside of the SRAMs, 316 and 85 compare points of the RTL
check that rest on random cycles, crossings in shift mode, and flat timing
at the typical corner. The placer seeds of F05 were not tried again on this
layout.
