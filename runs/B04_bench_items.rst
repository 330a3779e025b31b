.. ============================================================================
.. B04_bench_items.rst
.. Open restart and admission items of review finding RV-7
.. ============================================================================

====================================
B04 Open restart and admission items
====================================

B03 left four items of Moosilauke-FDIC Design Review, section 4, finding
RV-7, unrun: a word with ``coef_addr`` = 0 accepted in cycle m - 4, a toggle
of CTRL.enable within the FFT of a restart strobe, a core reset in cycle
m - 3, and the restart strobes after a core reset, which were probed from
one side only. They are added here to the restart run and to the deadline
admission pass of the antenna_off run, so the bench keeps its twelve runs.
No RTL was changed. The expected outcomes come from Moosilauke-FDIC
Specification, sections 8.4, 10, 11.1 and 12, and the RTL of release 2.0
passes every case.

1 Cases
=======

1.1 Word with coef_addr = 0 in cycle m - 4
------------------------------------------

In the deadline pass, set 1 of antenna 1 is loaded again in block 1, whose
MAC starts early, from word 0 offered in cycle m - 4. The include mask takes
the set state after every word accepted up to m - 3 (section 10), so the
word must be accepted at once and partition 1 left out of block 1. The
admission_deadline case is written again by ``tests/cases/extra_cases.py``
with that block, and only block 1 changes in its files.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Expected
     - Observed
   * - acceptance of word 0, offered in m - 4
     - m - 4
     - cycle 60075, m - 4 (m = 60079)
   * - ``coef_ready``
     - high in m - 4 and m - 3 and from m + 661, low from m - 2 to m + 660
     - as expected
   * - STATUS partitions, EXCLUDE_COUNT after block 1
     - c, 01010202
     - c, 01010202
   * - output of block 1 (blocks.hex 0cf0)
     - the model's samples, first at m + 1,722
     - no mismatch, first sample at m + 1,722

1.2 Restarts after a core reset
-------------------------------

The second restart pass now has six cuts and 21 frames. Its three core-reset
cuts share one sequence. The enable after the reset restarts at once, in
cycle R = access + 3. No set is loaded until phase 280 of that frame, so
``coef_ready`` must be high in R + 279 and low in R + 280, which bounds R
from both sides. CTRL.enable is then cleared in R + 300, the four sets are
loaded, and it is set again in R + 400. The FFT of R runs to phase 1,064,
so the next restart strobe must come at R + 1,066 (section 11.1). The
segment's samples probe it, and every sample of the segment is compared
with the model's. The sets are complete in R + 3,383, about 2,600 cycles
before the MAC of the segment's first summed block.

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - Cut
     - Restart R after the reset
     - Next strobe, expected R + 1,066
     - Probe of the next strobe
   * - ``rst_n`` in m - 40, enable in m + 200 (B03)
     - m + 203, cycle 89822
     - cycle 90888
     - early
   * - ``rst_n`` in m + 300, enable in m + 450 (B03)
     - m + 453, cycle 98168
     - cycle 99234
     - late
   * - ``rst_n`` in m - 3, enable in m + 150
     - m + 153, cycle 106200
     - cycle 107266
     - late

The reset in m - 3 lasts 104.2 ns (12 cycles), the minimum of section 12.2,
and is released in cycle m + 9. A copy of the bound scheduler checks showed
``go_next`` at 1 and ``go`` at 0 as it fell, which is the case of finding
RV-6. CTRL, STATUS and BLOCK_COUNT then read 0, block 17 is lost, and the
next enable restarts at once. The bound checks count 17 restart strobes and
no error in the run.

2 Results
=========

========================  ====================================================
Check                     Result
========================  ====================================================
make model-test           26 passed, CHECK PASS extra_cases
make sim                  12 of 12 runs PASS
make sim-checks           12 of 12 PASS, restart run 116,393 cycles,
                          40 decisions, 17 restarts, 0 errors
make sim-checks-selftest  CHECK PASS
make rtl-mutants          34 of 34 caught, 0 survived, 198 s
sign-off bench            PASS, 16 of 16 items, 5.80 s of simulation in all
========================  ====================================================

The sign-off bench ran with ``--only lock,design,bench``, which builds the
bench with its own simulator, in 640 s. Its figures are unchanged from B03
(bench_block_latency 2,246, bench_max_block_latency 2,440 and
bench_block_cycles 1,920), and its simulation time grew from 5.07 s. Only
the restart run is longer.

==================  ==========================  ==========================
Run                 Last cycle before (B03)     Last cycle now
==================  ==========================  ==========================
restart             106,065                     116,229
antenna_off         73,942                      73,942
==================  ==========================  ==========================

Lines from the logs::

   INFO restart after block 17: CTRL.enable cleared at frame 17 phase 600, set at phase 700, rst_n asserted in cycle m - 3 and set in cycle m + 150 (strobe in cycle 106200, m + 153), cleared and set in R + 300 and R + 400, MAC of block 17 at cycle 106047; strobe expected at the pins in cycle 107266 (m + 1219), late probe
   INFO core reset in the restart wait after block 17, released in cycle 106056 (m + 9); block 17 is lost
   INFO every block's first sample 4698 cycles after its last antenna sample at the port, blocks lost to a core reset: 11 14 17
   INFO block 1: word 0 of set 1 offered in cycle m - 4 accepted in cycle m - 4

3 Bad inputs
============

Each new check was seen to fail on a copy of the bench or of the RTL with
one change, in the build folder. The copies were not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Outcome
   * - word 0 in m - 4 expected in m - 3
     - fails, ``block 1: word 0 of set 1 offered in cycle m - 4 accepted in
       cycle m - 4, expected m - 3``
   * - that word offered from m - 2
     - fails, ``block 1: STATUS 0000cffe, expected partitions c``,
       ``EXCLUDE_COUNT 01010102, expected 01010202``, and block 1 differs
   * - RTL: the mask takes the set state one cycle later (``coef_ok``
       through one more register)
     - fails at block 1 of the deadline pass on STATUS, EXCLUDE_COUNT and
       samples, and at B03's m - 3 words
   * - R + 279 and R + 280 taken one cycle late, or one early, after each
       core reset
     - fails at all three cuts, ``coef_ready 0 in cycle R + 279`` and
       ``coef_ready 1 in cycle R + 280``
   * - next strobe expected at R + 1,067
     - fails, block 13 differs (early probe)
   * - next strobe expected at R + 1,065
     - fails, blocks 16 and 19 differ (late probes)
   * - RTL: the restart does not wait for the FFT (``phase < FFT_DONE``
       taken out of ``restart_hold``)
     - fails, blocks 13, 16, 19 and 20 differ, and pair-127 words are
       taken inside the latency hold
   * - CTRL expected 1 after the core reset
     - fails at the register read, at all three cuts
   * - block 17 expected after the reset in m - 3
     - fails, ``block 17 sample 0: out_data 000000``, and 128 samples
       missing
   * - restart after the reset in m - 3 expected at m + 662, as if the MAC
       had run
     - fails, ``coef_ready 0 in cycle R + 279``, and the segment differs

4 Not checked
=============

- Each strobe at R + 1,066 is probed from one side by its samples, since the
  sets are being loaded in its frame. The early side is probed after the
  reset in m - 40, and the late side after the other two.
- A word with ``coef_addr`` = 0 in m - 4 is offered once, at the early MAC
  of block 1 in the deadline pass. It is not offered at a deadline MAC or in
  the early pass, whose case list in the model was left as it is.
- The strobe is probed at the ports alone, because sign-off's bench may not
  reach inside the design. The reset in m - 3 was seen to meet ``go_next``
  only in a copy of the bound checks.
- After a core reset, ``coef_ready`` is low in the cycle of the restart
  strobe R and high before and after it. Section 10 gives no low time
  there. The bench does not check ``coef_ready`` in that cycle.
- After a core reset the sets are now loaded from R + 300, no longer at
  once while the restart waits.
- The sign-off bench ran with ``--only lock,design,bench``. Its coverage,
  mutants and gate-level runs were not run.
