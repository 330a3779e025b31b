.. ============================================================================
.. B02_bench_2_0.rst
.. Testbench runs for the release 2.0 restart and admission rules
.. ============================================================================

==========================
B02 Bench for release 2.0
==========================

Release 2.0 holds the restart strobe until the owed MAC has read the
transform memory (finding AD-2) and closes coefficient admission in the
decision cycle m - 2 (AD-3), as Moosilauke-FDIC Specification, sections 8.4,
10 and 11.1, now require. The testbench was extended for both rules and for
the open finding AD-8, a reset in each cycle of a CTRL write. Every new run
was first made on the release 1.1 RTL, where the two new rule checks fail, and
then on the merged RTL of release 2.0, where all twelve runs pass. The model
and its cases were extended for the restart and admission cases, and
``make model-test`` passes its 26 tests (24 before).

1 Runs
======

Sign-off allows twelve bench runs, and the bench had eleven. The restart
checks are therefore a new run, and the other two are added to runs that
already exercise the same logic. The table lists what each one checks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run or pass
     - Checks
   * - restart (new run, case restart, 21 frames)
     - CTRL.enable is cleared and set again six times, once after each
       third block: cleared at phase 300 and set at phase 700, then
       cleared at phase 600 and set at phase 1,100 and in cycles m + 659,
       m + 660, m - 2 and m - 1 of the owed MAC. The owed block is completed
       with every sample compared, and the first block after each restart
       is 128 zeros. Samples outside the stream are sent through every
       disabled and waiting time. Each strobe is probed at the pins, where
       it is due in cycle m + 662 (m + 663 for the write in m + 660): a late
       probe puts the first sample of the next stream in the cycle after it,
       an early probe puts a sample outside the stream in its own cycle.
       Every block's first sample must keep one distance from the end of its
       frame, and STATUS, EXCLUDE_COUNT and BLOCK_COUNT are compared.
   * - admission (second pass of the antenna_off run, case admission, 8 frames)
     - From a core reset, partition 0 is off from block 1 with its set in
       progress, so admission stays open after phase 280. In blocks 2 to 6
       a word with ``coef_addr`` = 0 for antenna 1 is offered from cycle
       m - 3, m - 2, m - 1, m and m + 1, followed by the rest of its set.
       The bench checks the cycle of acceptance (m - 3, else m + 661),
       ``coef_ready`` in every cycle from m - 3 to m + 661, STATUS and
       EXCLUDE_COUNT after every block and every sample. The sets alternate
       between set 1 and a set with half the weights, so a word that reaches
       a running MAC changes the output.
   * - CTRL write against ``rst_n`` (core_reset run)
     - ``rst_n`` alone, asserted 0.37 of a period into each ``clk`` cycle
       from the first cycle of the setup phase (access cycle - 5) to the
       cycle after the access cycle. The access must end, CTRL must read 0
       after the reset and again 200 cycles later, and ``usr_ready`` must
       stay low.
   * - CTRL write against ``presetn`` (apb_reset run)
     - ``presetn`` alone over the same cycles, writing 0xA1 over 0x50. A
       write that ends without error must have landed, and CTRL must hold
       the old or the new value whole, unchanged 200 cycles later.

2 Before and after
==================

The table gives the outcome of each new check on the RTL of release 1.1
(commit 400468e) and on the merged RTL of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Release 1.1
     - Release 2.0
   * - restart
     - BENCH FAIL, 81 errors. The owed block 2 is cancelled by the restart
       strobe and its place is taken by zeros, 2,432 of 2,688 samples
       arrive and 2,176 differ.
     - BENCH PASS, 2,688 samples, 0 mismatches, six strobes in their cycles
   * - admission
     - BENCH FAIL, 21 errors. The word accepted in m - 3 does not leave
       partition 1 out of block 2, the words offered in m - 2 and m - 1 are
       accepted at once, ``coef_ready`` is high in m - 2 and m - 1, and
       blocks 2 to 4 differ in every sample.
     - BENCH PASS, 1,024 samples, 0 mismatches
   * - reset sweeps
     - BENCH PASS. The bridge is the same in both releases.
     - BENCH PASS

Lines from the logs of release 1.1::

   ERROR at cycle 14351: block 2 sample 0: out_data 000000, expected 018f64 (blocks.hex 0ff0)
   INFO pass ended at cycle 59102: 2432 samples, 2176 mismatches
   ERROR at 358915.8 ns, cycle 41350: block 2: STATUS 0000cffe, expected partitions c users f (blocks.hex 0cf0)
   ERROR at 348636.5 ns, cycle 40165: block 2: coef_ready 1 in cycle m - 2, low from m - 2 to m + 660
   ERROR ... block 3: word offered in cycle m - 2 accepted in cycle m - 2, expected m + 661

Lines from the logs of release 2.0::

   INFO restart after block 8: CTRL.enable cleared at frame 8 phase 600, set at cycle m + 659, MAC of block 8 at cycle 24979; strobe expected at the pins in cycle 25641 (m + 662), late probe
   INFO restart after block 11: CTRL.enable cleared at frame 11 phase 600, set at cycle m + 660, MAC of block 11 at cycle 32454; strobe expected at the pins in cycle 33117 (m + 663), early probe
   INFO block 2: word offered in cycle m - 3 accepted in cycle m - 3
   INFO block 3: word offered in cycle m - 2 accepted in cycle m + 661
   INFO rst_n asserted in cycle access + 1 of a CTRL write of f1 over 00: the write ended after 3 pclk cycles with pslverr 1, CTRL 00000000 after the reset
   INFO presetn asserted in cycle access + 1 of a CTRL write of a1 over 50: the write abandoned, CTRL 000000a1 after the reset

Each probe was seen to fail on one cycle of error: a strobe one cycle
early (the mutant restart_reads_short) and one cycle late (the hold
lengthened by one cycle, by hand) both break the alignment of the next
stream, which the sample comparison reports.

3 Reset outcomes of a CTRL write
================================

The sweeps gave the outcomes below, for a reset asserted 0.37 of a ``clk``
period into the named cycle. In the rows marked performed, CTRL held the
new value from the end of the access cycle until the reset arrived.

=================  ======================================  ======================================
Cycle              ``rst_n`` (0xF1 over 0)                 ``presetn`` (0xA1 over 0x50)
=================  ======================================  ======================================
access - 5 to - 3  pslverr 1 after 2 pclk, not performed   abandoned, not performed
access - 2 to - 1  pslverr 1 after 2 pclk, not performed   abandoned, not performed
access             pslverr 1 after 2 pclk, not performed   abandoned, not performed
access + 1         pslverr 1 after 3 pclk, performed       abandoned, performed (CTRL reads 0xA1)
=================  ======================================  ======================================

CTRL read 0 after every core reset and its value was unchanged 200 cycles
later in every row, so no write was performed after a reset ended. A
reset asserted in the cycle after the access cycle gives a write that was
performed and an access that ends with ``apb_pslverr`` = 1. Section 11.2 of
the specification says that such a write is not performed, while the
contention row of Moosilauke-FDIC Interface, section 4, allows it to be
performed before the reset. The core reset clears CTRL in both readings.

4 Mutants and coverage
======================

``make rtl-mutants THREADS=4`` ran the 29 mutants of release 1.1 and five
new ones of release 2.0 logic: the restart hold without the owed MAC
(restart_not_owed) and one cycle short (restart_reads_short), admission
closing after the decision cycle (admission_from_mac), the include mask on
the registered set state (mask_registered_sets) and a bridge whose
``pclk`` side keeps its request toggle in reset (bridge_toggle_kept, the
bridge of AD-8). All are caught. The presetn sweep now also catches the
mutants of the CTRL field's decode and read, and the rst_n sweep catches
reset_value, which M02 found seen by one read only.

::

   rtl-mutants: 34 of 34 caught, 0 survived, 0 not applied, 0 broken, 163 s

Sign-off's lock, design, bench and coverage checks were run on the merged
sources. Their figures are these.

========================  ==========================================
Check or figure           Result
========================  ==========================================
lock, design              PASS (no reach into the design)
bench                     PASS, 12 runs, 5.5 s of simulation in all
lines                     98.06 % (1,061 of 1,082)
branches                  97.44 % (494 of 507)
block_latency             2,246, largest 2,440 (latency run)
block_cycles              1,920
========================  ==========================================

No line or branch of the scheduler, the input stage, the coefficient
control, the bridge or the register file is left uncovered. The 21 lines
and 13 branches not reached lie in the counters' saturation, the FFT shift
and butterfly limits, the IFFT start queue, the output stage's clipping
and the spectrum slot rules.

5 Not checked
=============

- The checks that ``u_scheduler.go`` equals ``go_next`` of the cycle
  before, and that no restart strobe reaches the pins from m - 1 to
  m + 661, are not in the testbench, because sign-off's design check fails
  a bench that reaches inside the design. Both were first checked by a
  separate module bound by hand to the twelve runs, which found no error in
  416,913 checked cycles, and which was seen to fail on an early
  ``go_next`` and on a restart that does not wait for the owed MAC. They
  now stand in ``tb/checks/fdic_scheduler_checks.sv``, bound into every run
  by ``make sim-checks`` (in make signoff and CI), which checks the weaker
  rule that every ``go`` follows a ``go_next``. ``make
  sim-checks-selftest`` shows it failing on the restart_not_owed mutant.
- The depth from the antenna ports to the partition pins is not given in
  the interface. The probes use 3 cycles, the depth of the frame strobe.
- A clear at phase 300 holds the owed block's pair-127 words until the
  set, so the set at phase 1,100 and the sets placed against m follow a
  clear at phase 600, where the owed MAC starts as usual.
- Not run: CTRL.enable toggled twice within one FFT, cleared again while
  the restart waits, a reset of either domain during the wait, offers in
  m - 4 and m + 2, a 768th word in m - 3, and offers at a deadline MAC.
- Moosilauke-FDIC Design Review, section 4 (RV-7), names restart,
  admission and ctrl_reset runs, and section 18 of the specification lists
  none of them yet. Here the last two are parts of existing runs, because
  of the limit of twelve.
