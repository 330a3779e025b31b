.. ============================================================================
.. B01_bench.rst
.. First testbench runs on the full RTL
.. ============================================================================

=======================
B01 First bench runs
=======================

The self-checking testbench was run on the RTL as each unit was completed,
in the simulator (four-state) and in sign-off's bench check (Verilator).
Its first runs on the complete top found three faults in the output path:

- Every ``out_data`` sample was unknown in the four-state simulator, and
  EXPONENT[19:16] read X. The output stage read state that no reset or
  write had defined.
- After a core reset in mid-traffic, block 0 was not all zeros and blocks 1
  to 6 differed from the model by up to 83 LSB, because the output depended
  on IFFT memory contents written before the reset.
- The output stream was one sample late against the model (sample k
  matched expected k-1 within 5 to 53 LSB).

The output stage and the IFFT unit were corrected, and every run then
passed. The table gives the passing runs' figures from sign-off's bench
check (Verilator), each run taking under 0.7 s.

==============  ===============  ==============================================
Run             block_latency    Other figures
==============  ===============  ==============================================
workload        2,246            block_cycles 1,920, OUT_DROP_COUNT 0
latency         2,440
users           2,440            USR_DROP_COUNT 78, USR_LATE_COUNT 3
antenna         2,246
backpressure    2,248            block 5 sent as zeros, OUT_DROP_COUNT 1
coef            2,246            COEF_DROP_COUNT 1
core_reset      2,246
apb_reset       2,246
both_resets     2,246
regs            2,246
==============  ===============  ==============================================

The largest latency, 2,440 cycles, belongs to blocks whose last spectrum
word was held to phase 540 and whose MAC started near the deadline. It
lies under the 2,500-cycle limit and 2 cycles under the bound of 2,442.

Each of the bench's checks was seen to fail once, on a design wrapper that
corrupts one port's behaviour or on a damaged input file. Not covered:
two FILLING slots of one user (the design restarts the FILLING slot, and
the bench never sends that case), and a write cut by ``presetn`` on a
register wider than one bit.

Mutants
=======

Sign-off's mutant check passes its bars at both levels. The first draw left
nine survivors. Coefficient sets loaded word-interleaved across the four
antennas, with one set restarted while others are open, now catch the two
survivors in the set tracking (``fdic_coef_ctrl``). Workload frames that
are quiet on one half of a window, with two pulses whose window peak is
0x4fff, catch the two in the framer's half peaks. The remaining five
change nothing that the ports can show, for the reasons below. They were
first repeated by simulation of the mutated netlists. All five were later
proved equivalent to the design from reset (M01), which also found that the
framer's reason misses one use of the count: the sample memory's write
address differs for counts 130 to 137, but only while its write enable is
low.

=========================================  ===================================================
Survivor                                   Reason no port-level test sees it
=========================================  ===================================================
``u_mac.slot`` loses its reset             it is clocked only while the MAC runs, and its
                                           first clocked edge after a reset sets it to 0
``count != 129`` with bit 3 inverted       both counts saturate above 128, so every use of
                                           the count sees the same value
``u_req_sync.stage1`` loses its reset      the request toggle is cleared at the first pclk
                                           edge of any core reset, so the stage holds 0 at
                                           release in both designs
``bank1_en`` loses its reset               at most one SRAM read in reset, whose data nothing
                                           uses
``acc_re[4]`` inverted in the rounding     the rounding constant is zero below bit 11, so
                                           only the unused bit 4 of the sum changes
=========================================  ===================================================
