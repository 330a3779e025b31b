.. ============================================================================
.. B10_same_cycle.rst
.. Counter clears and the pair-127 hold against writes of the same cycle
.. ============================================================================

=======================================================
B10 Register writes in the cycle of the event they meet
=======================================================

Two faults of release 4.0's top were found by cases built from the
Interface and the Specification, each with a write whose access cycle meets
an event of the design in one cycle.

- A counter cleared by a write in the cycle of an event that it counts lost
  the event. The register file registered the clear decode, so the clear
  reached the counter a cycle after the access cycle and zeroed the count
  that the event of the access cycle had just added. A write of 0 to
  BLOCK_COUNT or EXCLUDE_COUNT in cycle m - 1 of a MAC whose ``mac_start``
  is at the partition pins in cycle m read back 0 instead of 1. All six
  counters shared the registered clear.
- The pair-127 hold's exception for an off user read USER_CTRL.user_off one
  cycle earlier than the discard of the same word. A word first offered in
  cycle c, with a write that clears the user's bit in the same cycle c, was
  let through the hold by the old value and kept by the new one. It
  completed its block inside the hold, and that block's first sample came
  3,259 cycles after the word (3,388 at 122.88 MHz), against the limit of
  2,500.

The mends are in commit 06b2bfa. The counter clears are decoded in the
access cycle, so the counter's own clear-then-add sees the clear and the
event together, for every counter. The hold's exception reads the bit after
the writes performed up to the offer's cycle (``user_off_next``), the value
that then discards or keeps the word when it is taken in the next cycle.
The reference model's port model reads the exception the same way, and the
Specification, sections 7.4 and 11.3, and the Interface's rows on the hold
and on an off user's words give that cycle. No other decision of the top
judges one word by two reads of USER_CTRL: the start decision and the users
taken read their own cycles as section 11.3 gives, each once.

1 Bench
=======

A bench of the project's own, outside the locked testbench
(``tests/same_cycle/``), has two runs. ``counter_clear`` loads all four
coefficient sets, leaves partition 3 out and clears BLOCK_COUNT and
EXCLUDE_COUNT with access cycles m - 2, m - 1 and m of MACs in successive
frames, placing m from the Specification's phases and the antenna pipeline
of three cycles, and reads each back before the next MAC. ``hold_clear``
sets user 2's bit in frame 2 with its block at pair 127, clears it in the
cycle in which the pair-127 word is first offered inside the hold, and
checks that the word waits for phase 540 and that every block's latency is
within 2,500 cycles. Sign-off runs the bench as an extra bench of ``fdic``
and ``fdic_122m``, CI and ``make signoff`` run ``make same-cycle`` and its
selftest, and every hand-written mutant also runs both runs.

2 Runs
======

The runs were made at commit 7d93eb4 and on release 4.0's RTL (commit
4d96d9a) in a scratch copy, in the simulator with ``clk`` at 8.68 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Release 4.0
     - 7d93eb4
   * - counter_clear
     - FAIL, 0.35 s
     - PASS, 0.28 s
   * - hold_clear
     - FAIL, 0.40 s
     - PASS, 0.26 s

Release 4.0 failed them with these lines::

    ERROR at cycle 10028: BLOCK_COUNT cleared in cycle m - 1 of frame 2 reads 00000000, expected 00000001
    ERROR at cycle 15788: EXCLUDE_COUNT cleared in cycle m - 1 of frame 5 reads 00000000, expected 01000000
    ERROR at cycle 10559: pair 127 of user 2, first offered in frame 2 phase 1642 with the USER_CTRL write that clears its bit, taken in frame 2 phase 1643, inside the pair-127 hold that lasts to phase 539 of frame 3
    ERROR at cycle 14018: block 3: latency 3259 cycles from its last word in frame 2 phase 1643, above 2500
    FIGURE block_latency 3259

After the mends the clears in m - 2 and m - 1 read one MAC and the clear in
m reads 0. The held word is taken at phase 540 of frame 3, the MAC starts at
the deadline with user 2 alone, and the latencies are 2,139, 2,139, 2,139
and 2,442 cycles (``FIGURE block_latency 2442``). The model's test of the
same case gives 2,442 cycles, and 3,259 with the old reading.

Other results at 7d93eb4:

- ``make same-cycle-selftest``: the two mutants that restore release 4.0's
  lines (``clear_registered``, ``hold_pass_bit_before``) each failed their
  run with the errors above, CHECK PASS.
- ``make rtl-mutants THREADS=4``: 107 of 107 caught, 1,036 s. Only the
  same-cycle runs catch the two restoring mutants.
- ``make model-test``: 92 passed.
- The bench built in Verilator with sign-off's options, and both runs
  passed at 8.68 and 8.138 ns and from random start states (seeds 2, 3
  and 7). Sign-off's coverage group ran all 16 runs, these two included.
- The runs also passed in the simulator at 8.0, 9.5 and 10.0 ns.

3 Not checked
=============

The Specification gives the cycle in which BLOCK_COUNT and EXCLUDE_COUNT
count a MAC, but not the cycle in which USR_DROP_COUNT, USR_LATE_COUNT,
COEF_DROP_COUNT and OUT_DROP_COUNT count their events. The bench therefore
checks the clear rule on the first two alone. The mend decodes the one
clear that all six share, so the others follow it, but no run places a
clear in their events' cycles.
