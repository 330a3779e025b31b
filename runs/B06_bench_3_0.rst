.. ============================================================================
.. B06_bench_3_0.rst
.. Testbench for SCRATCH and release 2.1's weak spots
.. ============================================================================

=========================
B06 Bench for release 3.0
=========================

Release 3.0 adds SCRATCH at offset 0x02C, 32 bits read and write, cleared
by the core reset and kept by the APB reset (Moosilauke-FDIC Interface,
sections 3.1 and 3.2, and Moosilauke-FDIC Specification, section 11.4), and
holds release 2.1's USER_CTRL in the base RTL. On the first RTL of release
3.0 the regs run failed, because its address sweep expected an error at
0x02C. The bench now knows SCRATCH, and it closes the weak spots of release
2.1's bench that were listed among the open items. No RTL was changed, and the
bench keeps its twelve runs. Every new pass is part of an existing run.

1 Passes
========

The table lists what each new pass checks and the run that holds it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Pass (run)
     - Checks
   * - register monitor (every run)
     - Every APB response is judged against a register table of the
       bench's own, written from the interface's register map and kept
       apart from the model's register fields. An unmapped address ends
       with ``apb_pslverr`` = 1 and reads 0, unused bits read 0, ID reads
       its value, an error at a mapped address comes only from a core
       reset or the four ``pclk`` cycles after it, and a read of CTRL,
       USER_CTRL or SCRATCH returns the last write that ended without error,
       or 0 after a core reset. A write cut by ``presetn`` leaves the value
       open until the next read. The APB master reports the setup edge and
       the response of each access to the monitor, which judges it 0.05 ns
       later, after the bench's own check of the same read. Each run prints
       the count of judged responses (36 to 3,797) and fails if it is zero.
   * - register table (regs)
     - The reset value of every register, each read-write register written
       with ones, zeros, 0xAAAA_AAAA and 0x5555_5555 with the other two
       read back after each write, each SCRATCH bit written 1 alone and 0
       alone, and ones written to every read-only and counter word beside
       nonzero read-write registers. The user_off passes take their
       read-back masks from the same table.
   * - map sweep (regs)
     - Reads of every word address at byte offsets 0 and 3 give the table's
       reset values, with ``apb_pslverr`` = 0 up to 0x02F and 1 from 0x030.
       Writes of 0xFFFF_FFFF to every word from 0x030 leave CTRL, USER_CTRL,
       SCRATCH and two counters at 3 unchanged, and a SCRATCH write then
       changes no other register and clears no counter.
   * - CTRL in a MAC's wait (regs)
     - In block 7 user 3 sends its last word at phase 1,230, so the MAC
       waits for it from the end of the FFT. CTRL is written 0x81 and then
       0x01 in that wait, which puts a 1 in user 3's place of USER_CTRL.
       USER_CTRL must read 0 after the first write, and BLOCK_COUNT must not
       step across the two writes. SCRATCH is also written and read in
       traffic, with CTRL and USER_CTRL read back.
   * - SCRATCH after each reset (regs)
     - After the user_off passes, SCRATCH is written and then read, and
       read and then written, in the first ``pclk`` cycle after a core reset
       and after an APB reset, and the release probe is made on SCRATCH as
       on USER_CTRL, with SCRATCH at 0xFFFF_FFFF before each core reset.
   * - SCRATCH write against a reset (core_reset, apb_reset)
     - ``rst_n`` alone and ``presetn`` alone, each asserted 0.37 of a period
       into each ``clk`` cycle from access - 5 to access + 1 of a write of
       0xC3A5_691E over 0x3C5A_96E1. After ``rst_n`` SCRATCH must read 0,
       and after ``presetn`` the old or the new word whole, the new one if
       the write ended without error. The value must be the same 200 cycles
       later.
   * - queue full (backpressure)
     - A second pass holds ``out_ready`` low from its start. Blocks 0 and 1
       then hold the two IFFT memories, blocks 2 and 3 take the last two
       records as zero blocks, and blocks 4 to 7 are lost. OUT_DROP_COUNT
       is read after each of the eight MACs and must end at 0x0004_0002,
       and when ``out_ready`` rises exactly 512 samples must follow: blocks
       0 and 1 as the model gives them and two zero blocks.
   * - strobe after a core reset's restart (restart)
     - After each of the three core resets in the restart wait, antenna 0's
       set is loaded before the strobe S at R + 1,066 and the other three
       sets from S + 300. No set is in progress at S + 280, so
       ``coef_ready`` must be high in S + 279 and low in S + 280, which
       bounds S from both sides beside the one-sided probe of its samples.
       The three sets land about 18 cycles before the decision of the
       segment's first summed block, whose samples are compared.

The table below gives the outcome of the two reset sweeps of SCRATCH, for a
reset asserted in the named cycle.

=================  ==========================  ====================================
Cycle              ``rst_n``                   ``presetn``
=================  ==========================  ====================================
access - 5 to + 0  pslverr 1, SCRATCH 0        abandoned, not performed (old word)
access + 1         pslverr 1, SCRATCH 0        abandoned, performed (new word)
=================  ==========================  ====================================

Lines from the logs::

   INFO register table: reset values, read bits and access kinds of 12 registers, each SCRATCH bit written 0 and 1
   INFO map writes: 0 of 1012 wrong, CTRL, USER_CTRL, SCRATCH and the counters kept
   INFO block 7: CTRL written 81 and 01 while the MAC waited for user 3, ended at frame 7 phase 1156, BLOCK_COUNT 2
   INFO SCRATCH write in the first pclk cycle after the core reset: write refused read performed
   INFO release probe from pclk cycle 1 after the core reset: CTRL pslverr SCRATCH 00000000 CTRL 00000000
   INFO presetn asserted in cycle access + 1 of a SCRATCH write of c3a5691e over 3c5a96e1: the write abandoned, SCRATCH c3a5691e after the reset
   INFO queue full: 8 MACs with out_ready low, 2 zero blocks and 4 lost, 512 samples after out_ready rose
   INFO restart strobe in cycle 99234 after a core reset's restart: coef_ready checked in S + 279 and S + 280
   INFO register monitor: 3797 APB responses judged, 0 errors

2 Mutants
=========

``tests/mutants/`` now holds 94 mutants, against 70 of releases 2.0 and
2.1. Nine of the old ones no longer applied to the release 3.0 register
file, whose SCRATCH lines moved their context. They were written again with
the same fault, except decode_02c and error_cleared_02c, which now aim at
0x030 because 0x02C is SCRATCH. Each line of ``results.txt`` now names the
runs that failed and the first error of the first of them, so the report
shows which check caught a mutant. The 24 new mutants and their lines are
these, shortened to the first error.

.. list-table::
   :header-rows: 1
   :widths: 26 32 42

   * - Mutant
     - Fault
     - First error
   * - scratch_bit0_stuck0, scratch_bit31_stuck1, scratch_bits_swapped
     - a SCRATCH bit written as 0 or 1, bits 15 and 16 swapped
     - core_reset: SCRATCH reads 3c5a96e0, bc5a96e1 and 3c5b16e1, expected
       3c5a96e1
   * - scratch_reset_lost, scratch_reset_value
     - no reset, reset to 0x100
     - core_reset, monitor: read of SCRATCH gave 3c5a96e1 (00000100), the
       last write and resets leave 00000000
   * - scratch_reset_bridge
     - reset by the bridge's ``clk``-side reset, which ``presetn`` asserts
     - apb_reset, monitor: read of SCRATCH gave 00000000, the last write and
       resets leave 3c5a96e1
   * - scratch_decode_low_bits
     - write decode on four address bits
     - regs: register after the map writes: 02c reads ffffffff
   * - scratch_decode_user, scratch_gate_any_write
     - loaded by USER_CTRL writes, gate opened by any write
     - regs: SCRATCH after a write of ffffffff to USER_CTRL (CTRL) reads
       ffffffff
   * - scratch_write_on_read
     - loaded by reads too
     - apb_reset, monitor: read of SCRATCH gave 00000000, the last write and
       resets leave 3c5a96e1
   * - scratch_error, scratch_read_user, scratch_read_high_zero
     - error at 0x02C, USER_CTRL in the read data, a zero byte
     - core_reset: pslverr 1 on the write; SCRATCH reads 3c5a9601 and
       005a96e1
   * - coef_restart_uncounted, coef_drop_uncounted
     - COEF_DROP_COUNT without restarts or without out-of-order words
     - coef: COEF_DROP_COUNT reads 1, expected 2
   * - usr_drop_to_late, usr_drop_slotless_uncounted
     - dropped words counted as discarded blocks, words with no FILLING
       slot not counted
     - users: USR_DROP_COUNT reads 0, expected 0x4e; regs: 0 after 3 stray
       words
   * - usr_late_single
     - USR_LATE_COUNT counts one block per cycle
     - regs: USR_LATE_COUNT after the user_off pass reads 2, expected 5
   * - out_zero_to_lost, out_lost_uncounted
     - the two fields of OUT_DROP_COUNT swapped, lost blocks not counted
     - backpressure: reads 00010000, expected 00000001; queue full, 5 MACs
       with out_ready low: 00000002, expected 00010002
   * - exclude_next_partition, block_count_summed_only
     - EXCLUDE_COUNT in the next partition's field, BLOCK_COUNT without
       MACs that sum nothing
     - antenna: 01010503, expected 01050301; workload: 9, expected 10
   * - ack_stage_added
     - the acknowledge one ``pclk`` stage longer
     - regs: USER_CTRL write 0b0 started as the write before ended:
       captured in cycle 184894, so not performed in cycles 184893 to 184896
   * - user_bit3_settling
     - USER_CTRL bit 7 deaf for 64 cycles after a core reset
     - regs: USER_CTRL write of 0a0 from pclk cycle 1 after a core reset:
       register 028 reads 00000020, expected 000000a0

The release 2.1 weak spots now show in the report as follows.

- next_decode_ctrl, whose CTRL write moves only the next value of user_off
  and never USER_CTRL itself, is caught by the MAC's wait: ``block 7:
  BLOCK_COUNT 2 before the CTRL writes of 81 and 01 and 3 after them, so a
  MAC started while user 3 was missing``. A register read cannot see this
  fault, since USER_CTRL keeps its value. The CTRL and USER_CTRL read-backs
  catch decode_ctrl, ctrl_field_kept, ctrl_reads_user_off and
  write_any_register at the register.
- count_coef_drop and count_out_drop, which add an event, are joined by the
  nine mutants above that drop or move one. Each is caught.
- ack_stage_added fails only the write-timing check of back-to-back
  writes, in the regs run, 6 errors and no other. user_bit3_settling first
  fails the restore check, and the split pass that runs on the restored
  value then fails as a consequence.
- reset_value of CTRL.antenna_off, which M02 found seen by one read only,
  is now caught in six runs by the monitor.

Lines of ``build/rtl_mutants/results.txt``::

   CAUGHT    ack_stage_added        test=regs: USER_CTRL write 0b0 started as the write before ended: captured in cycle 184894, so not performed in cycles 184893 to 184896
   CAUGHT    next_decode_ctrl       test=regs: block 7: BLOCK_COUNT 2 before the CTRL writes of 81 and 01 and 3 after them, so a MAC started while user 3 was missing
   CAUGHT    out_lost_uncounted     test=backpressure: queue full, 5 MACs with out_ready low: OUT_DROP_COUNT 00000002, expected 00010002
   CAUGHT    scratch_reset_bridge   test=apb_reset,test=regs: register monitor: read of SCRATCH gave 00000000, the last write and resets leave 3c5a96e1
   CAUGHT    scratch_reset_lost     test=core_reset,test=regs: register monitor: read of SCRATCH gave 3c5a96e1, the last write and resets leave 00000000
   CAUGHT    user_bit3_settling     test=regs: USER_CTRL write of 0a0 from pclk cycle 1 after a core reset: register 028 reads 00000020, expected 000000a0 under mask ffffffff
   CAUGHT    usr_late_single        test=regs: USR_LATE_COUNT after the user_off pass: register 018 reads 00000002, expected 00000005 under mask 0000ffff
   rtl-mutants: 94 of 94 caught, 0 survived, 0 not applied, 0 broken, 776 s

3 Bad inputs
============

Each new check was seen to fail on one change, through ``make
rtl-mutants`` for the RTL and in copies of the bench in the build folder.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Outcome
   * - SCRATCH without its reset (scratch_reset_lost)
     - the monitor fails, ``read of SCRATCH gave 3c5a96e1, the last write
       and resets leave 00000000``
   * - the strobe after a core reset's restart taken one cycle late, then
       one early, in the ``coef_ready`` probe alone
     - fails at all three cuts, ``coef_ready 0 in cycle S + 279, expected
       high`` and ``coef_ready 1 in cycle S + 280``
   * - lost blocks not counted (out_lost_uncounted)
     - the queue-full pass fails at its fifth MAC
   * - the next value of user_off moved by CTRL writes (next_decode_ctrl)
     - the BLOCK_COUNT check of the MAC's wait fails
   * - the regs run on the first release 3.0 RTL with the old bench
     - 6 errors, ``map read of 02c: status 0 pslverr 0``

The first form of the monitor was an always block at ``pclk`` that read
the APB signals at the edge. It passed every run in the simulator, but the
sign-off build under Verilator judged only 148 of the regs run's 3,797
responses and failed the regs and antenna_off runs with errors such as
``read of USER_CTRL gave 00000030, the last write and resets leave
000000a0``. The two simulators order the block and the master's updates
of the same edge differently, so under Verilator the block missed most
responses and paired others with the wrong access. The master now calls the monitor at
the setup edge and at the response, and both simulators judge the same
3,797 responses.

4 Sign-off
==========

``signoff run signoff/fdic.toml --only lock,design,bench,coverage,mutants
-j 3`` was started on the final sources. Lock and design passed at once.
The bench build of Verilator took 50 minutes on the shared machine, its
mutant build more than 50, and the coverage build follows them, so the
run had not ended when this record was written (section 5). The runs of
sign-off's own bench build were made by hand from its folder, each as
sign-off's command file gives it, and all twelve end with BENCH PASS.

==================  ==========  ============  =================
Run                 Simulated   Wall time     block_latency
==================  ==========  ============  =================
workload            225 us      0.64 s        2,246
latency             225 us      0.54 s        2,440
users               225 us      0.53 s        2,440
antenna             258 us      0.63 s        2,246
backpressure        428 us      0.76 s        2,248
coef                259 us      0.62 s        2,246
core_reset          434 us      0.62 s        2,246
apb_reset           319 us      0.74 s        2,246
both_resets         354 us      0.49 s        2,246
regs                2.0 ms      3.99 s        2,440
antenna_off         644 us      1.15 s        2,440
restart             1.0 ms      2.30 s        2,246
==================  ==========  ============  =================

The twelve runs take 13.0 s of wall time in all, under the bench's limit
of 40 s, and block_cycles reads 1,920. The simulator gave the same results
(``make sim sim-checks sim-checks-selftest``, 12 of 12, 12 of 12 with 0
errors of the scheduler checks, and the selftest).

5 Not checked
=============

- The release probe has no mutant of its own. Its check fails only when the
  probed read ends with an error while both CTRL reads return 0x10, which
  needs CTRL to keep its value through the core reset that the probe
  asserts. Every fault that does that is caught first by the core reset
  checks and by the monitor, which reads CTRL as 0 after each core reset.
  The probe's second check, the probed register at 0 after the reset, is
  likewise reached first by the after-reset passes.
- After ``rst_n`` the core reset clears SCRATCH whether or not the write was
  performed, so "whole or not at all" is checked only after ``presetn``.
- The monitor allows an error at a mapped address for accesses set up up to
  four ``pclk`` cycles after ``rst_n`` rises, one more than the interface's
  three, as the bench's own after-reset checks do. It judges no counter,
  STATUS or EXPONENT value, only their unused bits.
- Lost blocks are checked by their count and by the four records sent
  after ``out_ready`` rises. The model does not model lost blocks, so the
  blocks after the pass are not compared.
- The three sets loaded after a core reset's restart land about 18 cycles
  before the decision of the segment's first summed block. A later change
  that slows the coefficient port there fails that block's samples.
- ``coef_ready`` in the cycle of the restart strobe after a core reset is
  still not checked.
- SCRATCH is read at byte offsets 0 and 3 (0x02C and 0x02F) and 0x030 and
  0x033 are checked as unmapped. The offsets 1 and 2 are not read.
- Sign-off's bench, coverage and mutant checks had not ended when this
  record was written. The coverage figures of release 2.0 (98.06 % of
  lines, 97.44 % of branches) and the mutant result are therefore not yet
  compared.
