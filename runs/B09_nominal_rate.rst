.. ============================================================================
.. B09_nominal_rate.rst
.. Bench runs at the 122.88 MHz grade's sample spacing
.. ============================================================================

===============================
B09 Sample spacing of 16 cycles
===============================

At 122.88 MHz the receive hub sends an antenna sample every 16 cycles and a
block every 2,048 cycles, while the locked testbench keeps the spacing of 15
cycles. The model's spectrum port now runs at a given spacing, the case
nominal_rate is written by it at 16 cycles, and a bench of its own
(``tests/nominal_rate/``) runs the unchanged RTL against that case. Sign-off
runs it as an extra bench of ``fdic`` and ``fdic_122m``. No RTL was changed.
The runs were made at commit f4a0215 (B09's own commits 4d501f9 to
f4a0215), in the simulator unless stated, with ``clk`` at 8.138 ns.

1 Runs
======

The table lists each command, its result and its wall time on the shared
machine.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Command
     - Result
     - Time
   * - ``make model-test``
     - 91 passed (81 before, 10 new), extra_cases and nominal_rate cases
       as written
     - 38 s
   * - ``make nominal-rate``
     - nominal and late_partition PASS, CHECK PASS
     - 8 s
   * - ``make nominal-rate-selftest``
     - each of five bad inputs failed its run, CHECK PASS
     - 5 s
   * - ``make nominal-rate-sweep``
     - spacings 15, 17, 20 and 32, and 15 and 17 in turn, PASS
     - 19 s
   * - sign-off ``--only design,coverage`` (``fdic``)
     - PASS, both extra runs BENCH PASS in Verilator, lines 98.1 %,
       branches 97.5 %
     - 46 s
   * - sign-off ``--only mutants`` (``fdic_122m``)
     - PASS, 27 of 30 and 20 of 20, with the extra bench
     - 293 s
   * - ``signoff lock``
     - LOCK PASS
     -

``make nominal-rate`` takes 8 s, of which the case check takes 3 s and each
run about 1 s. The bench in Verilator, as sign-off builds it, runs the
nominal run in 0.27 s and the late_partition run in 0.14 s.

2 Figures
=========

The nominal run sends ten frames with samples 16 cycles apart, every user's
spectra from phase 1,300 of the frame before and ``out_ready`` high. User 3
leaves out block 6, so that MAC starts at the deadline. Every output sample,
the acceptance cycle of every word, every MAC start, STATUS after every MAC
and the counters matched the model. Lines from its log::

   INFO 4992 of 4992 words taken in the model's cycle
   INFO MAC start phases by block (block:phase): 0:1067 1:1067 2:1067 3:1067 4:1067 5:1067 6:1260 7:1067 8:1067 9:1067
   INFO latency by block (block:cycles from the last user word to the first sample): 0:2246 1:2246 2:2246 3:2246 4:2246 5:2246 6:2440 7:2246 8:2246 9:2246
   INFO block time 2048.00 cycles over 8 intervals from block 1 to block 9
   INFO largest block latency 2440 cycles, block 6
   BENCH PASS

The table sets the figures beside the locked testbench's at 15 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 15 cycles (B01)
     - 16 cycles (B09)
   * - block time
     - 1,920 cycles
     - 2,048.00 cycles
   * - largest latency, every user on time
     - 2,246 cycles (workload)
     - 2,246 cycles
   * - largest latency, MAC at the deadline
     - 2,440 cycles (latency, users)
     - 2,440 cycles
   * - blocks dropped
     - 0
     - 0 (OUT_DROP_COUNT 0)

The sweep runs the same case written at other spacings, each of which gives
a block time of 128 times its spacing (1,920.00, 2,176.00, 2,560.00 and
4,096.00 cycles at 15, 17, 20 and 32) and a largest latency of 2,440 cycles.
With samples 15 and 17 cycles apart in turn, which keeps the strobes of the
16-cycle case, the run passes with the same figures as the nominal run.

3 STATUS[16] from a late partition
==================================

With samples that keep the interface's spacing, no partition can be late, so
no legal stimulus at the ports sets the bit through a partition. The chain
in the RTL is this.

- ``fdic_part_ctrl.v``, lines 61 and 74 to 83: ``fft_done`` falls on every
  ``frame`` and rises only with ``done_current = fft_done_pulse &
  fft_current``, and ``fft_current`` is set only when ``fft_start`` finds
  the engine idle (``fft_start & ~fft_busy``). ``fdic_fft.v``, line 38,
  likewise starts only on ``start & ~busy``. A partition is late only when a
  strobe comes while the engine still runs the transform of the strobe
  before, 1,061 cycles from its start pulse.
- ``fdic_input.v``, line 56: a frame strobe comes with the 128th counted
  sample (``frame_end = any_valid & (count == 7'd127)``). With samples at
  least 15 cycles apart two frame strobes are at least 1,920 cycles apart.
- ``fdic_input.v``, lines 55 and 70 to 71, and ``fdic_scheduler.v``, line
  164: the restart strobe waits for ``restart_hold``, which holds while the
  phase is below 1,064, so it never comes during a transform. It clears the
  sample count, so the next frame strobe again needs 128 samples.
- ``fdic_reset_ctrl.v``: a core reset reaches the top and the four
  partitions together, asserted at once, so no engine runs after it.
- ``fdic_scheduler.v``, lines 99, 100 and 217: the decision reads
  ``parts_ready = &done_pin``, and ``done_pin`` is high from phase 1,065,
  before the deadline decision at phase 1,258. The bit is therefore 1 only
  for a user.

The late_partition run therefore breaks the spacing on purpose. Every user is
off, so no MAC waits for a user, and frame 3 is sent with samples 4 cycles
apart, so its strobe comes 512 cycles after frame 2's and finds every engine
running. Frame 2 has no MAC, and the MAC of frame 3 starts at the deadline
with no partition summed and 128 zero samples. Lines from its log::

   INFO STATUS after the MAC of frame 0: 0000f000
   INFO STATUS after the MAC of frame 1: 0000ff0f
   INFO STATUS after the MAC of frame 3: 0001ff00
   INFO STATUS after the MAC of frame 4: 0000ff0f
   INFO strobes 512 cycles apart from frame 2 to frame 3
   INFO MAC start phases by frame (frame:phase): 0:1067 1:1067 3:1260 4:1067

With that frame at 16 cycles the bit stays 0 and the MAC starts at phase
1,067 (section 5). The specification, section 8.3, now says that a 1 comes
from a user while samples keep the spacing.

4 What failed first
===================

Before the bench was written, the locked testbench was copied into the build
folder with its spacing set to 16, and four runs were made on it. The
workload run failed only on its own limit (``block_cycles 2048.0 above
1920``), with ``block_latency`` 2,246. The antenna run passed. The latency
and users runs failed on their deadline_bit, pair_hold and slot_free passes,
whose acceptance cycles and MAC starts the model wrote at 15 cycles. This
is why the nominal run needs a case of its own.

The first late_partition run failed on the bench's own expectation. It
expected ``frame_ok`` of block 0 at 1111, and the RTL reports 0000 for it,
as section 8.2 gives for block 0. The expected value was corrected to
0x0000_F000.

5 Bad inputs
============

``make nominal-rate-selftest`` runs each bad input below, which must fail its
run with the error named. Its output::

   fails as it must: doctored_sample: block 5 sample 58: out_data f520eb, expected f520ea
   fails as it must: spacing_15: block time 1920.00 cycles over 8 intervals, expected 2048
   fails as it must: latency_limit: largest block latency 2440 cycles, above 2400
   fails as it must: stall: OUT_DROP_COUNT: register 024 reads 00000001, expected 00000000 under mask ffffffff
   fails as it must: legal_late_frame: STATUS after the MAC of frame 3 reads 0000ff0f, expected 1ff00 in [16:0]
   CHECK PASS nominal_rate_selftest: each bad input failed its run

The doctored sample is one bit of exp.hex in a copy of the case. At 15
cycles the run also fails on 1,644 of the 4,992 words, which are taken in
other cycles than the model's. The stall holds ``out_ready`` low for 6,000 cycles from
block 3, which sends block 5 as zeros. A stall of 4,000 cycles dropped no
block, within the figure of section 9.

6 Sign-off
==========

The extra bench is built and run by sign-off's coverage and mutant checks,
not by its bench check. Sign-off gives it the period of design.json,
8.68 ns, for both configurations, and since the bench counts cycles its
checks are the same. In the coverage check of ``fdic`` both runs ended with
BENCH PASS in Verilator. The bench adds no covered line, so the
coverage stays at 98.1 % of lines and 97.5 % of branches. The mutant check of
``fdic_122m`` caught 27 of 30 and 20 of 20, the same as with the locked
bench alone. The extra bench adds a build of about 6 s, and its two runs
took 0.41 s together on the unmutated copy, which each mutant repeats. The
check took 293 s on a machine loaded to 12 by other jobs (233 s on an
earlier state of the bench), against 159 s for the top in C06, so those
times do not measure the bench's share.

7 Not checked
=============

- The late partition is reached only with samples closer than the interface
  allows. With legal stimulus it cannot be reached (section 3), so it stays
  an open item of release 4.0.
- Sign-off's bench check and gate-level check do not run the extra bench,
  so it runs on the RTL alone, and never on a netlist.
- Irregular spacing was run only as 15 and 17 cycles in turn within each
  frame, with the strobes 2,048 cycles apart. Strobe intervals that change
  from frame to frame were not simulated at 16 cycles and more, and the
  model's port takes a fixed frame.
- The scheduler checks of ``make sim-checks`` are not bound into this bench.
- The latency limit of 2,500 cycles is not approached by legal stimulus,
  whose bound is 2,442. Its check was seen to fail only with the limit
  lowered to 2,400.
