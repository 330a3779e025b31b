.. ============================================================================
.. B03_bench_cases.rst
.. Restart and admission cases of review finding RV-7
.. ============================================================================

===================================
B03 Restart and admission cases
===================================

Moosilauke-FDIC Design Review, section 4, finding RV-7, planned restart and
admission cases that B02 did not run. They are added here to the restart run
and to the admission pass of the antenna_off run, so the bench keeps its
twelve runs, and every output sample is still compared with the model's. The
expected outcomes come from Moosilauke-FDIC Specification, sections 8.3, 10,
11.1 and 12.1, and Moosilauke-FDIC Interface, section 4. The RTL of release
2.0 passes every case.

While these cases were being added, four restart probes were found to check
nothing, among them the set in cycle m + 659 of B02. Section 3 gives the
cause and the fix.

1 Cases
=======

1.1 Restart run
---------------

The restart run now has a second pass of 18 frames, after a core reset, on
blocks 0 to 17 of the restart case. Its cuts follow blocks 2, 5, 8, 11 and
14, and CTRL.enable is cleared at phase 600 and set at phase 700 of the owed
block's frame before the events below. The strobe is due at the partition
pins in cycle max(access + 1, m + 660) + 2 for the last set. The table
gives the expected and the observed cycle of each strobe.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Case
     - Expected
     - Observed
   * - toggled twice within one FFT: cleared at phase 800 and set again at
       phase 900
     - one strobe, in m + 662
     - one strobe in cycle 67801, m + 662 (early probe)
   * - cleared in m + 659 while the restart waits, set again in m + 700
     - no strobe in m + 662, then one in m + 703
     - one strobe in cycle 75331, m + 703 (late probe)
   * - ``presetn`` asserted in m + 655 for 100 ns, across the issue cycle
       m + 660
     - CTRL kept at 1, strobe in m + 662
     - CTRL reads 1, strobe in cycle 82806, m + 662 (late probe)
   * - ``rst_n`` asserted in m - 40, before the owed MAC, CTRL.enable set
       in m + 200
     - CTRL, STATUS and BLOCK_COUNT 0, block 11 lost, strobe in m + 203
     - as expected, strobe in cycle 89822 (early probe)
   * - ``rst_n`` asserted in m + 300, inside the owed MAC, CTRL.enable
       set in m + 450
     - as above, block 14 lost, strobe in m + 453 and not m + 662
     - as expected, strobe in cycle 97102 (late probe)

After each core reset the four sets are loaded again while the stream goes
on. The next segment then restarts with a zero block, its following blocks
are compared, and the counters are checked from that point on. The bound
scheduler checks count 13 restart strobes in the run, one for each of the
seven enables of the first pass and the six of the second. The double toggle
and the cancelled restart therefore gave one strobe each.

A strobe probe is one-sided. A late probe puts the first sample of the
segment at the pins in the cycle after the strobe, and an early probe puts a
sample outside the stream in the strobe's own cycle. Where no set is loaded,
``coef_ready`` is also checked in phases 279 (high) and 280 (low) of the
strobe's frame (section 10), which bounds the strobe from both sides. This
check covers the six cuts of the first pass and the first three of the
second. During the reload after a core reset, ``coef_ready`` stays high, so
the two core resets are probed from opposite sides instead.

1.2 Admission passes
--------------------

The antenna_off run now makes two admission passes. Both hold antenna 0 off
with its set paused in mid-load, so admission stays open after phase 280.
The first pass runs on the admission case, whose MACs start early. The
second runs on the new admission_deadline case, in which user 3 is missing
from blocks 2 to 7, so their MACs start at phase 1,260. There m is taken as
the strobe at the pins plus 1,260. In both passes each predicted m is checked
against the block's first sample at m + 1,722. The same offers are made in
both passes and are accepted in the same cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 34 28 28

   * - Block
     - Word for antenna 1
     - Expected
     - Observed, early and deadline
   * - 2
     - word 0 of set 4 from m - 3
     - accepted in m - 3, partition 1 left out
     - m - 3, STATUS c, blocks.hex 0cf0 and 0c70
   * - 3
     - word 767 of set 4 from m - 3, then word 0 of set 1 from m - 2
     - m - 3, partition 1 summed; m + 661
     - m - 3 and m + 661, STATUS e
   * - 4
     - word 767 of set 1 from m - 4, then word 0 of set 4 from m - 1
     - m - 4, partition 1 summed; m + 661
     - m - 4 and m + 661, STATUS e
   * - 5, 6, 7
     - word 0 of sets 1, 4 and 1 from m, m + 1 and m + 2
     - m + 661 each
     - m + 661 each

``coef_ready`` is checked high in m - 4, m - 3 and m + 661, and low from
m - 2 to m + 660 of blocks 2 to 7. The sets of antenna 1 alternate between
set 1 and set 4, which holds half the weights, so a word that is not counted,
or that reaches a running MAC, changes the output. The admission_deadline case
is written by ``tests/cases/extra_cases.py``, which runs the model and its
case generator unchanged on a case of its own.

2 Results
=========

The final sources gave the results below.

========================  ====================================================
Check                     Result
========================  ====================================================
make model-test           26 passed, CHECK PASS extra_cases
make sim                  12 of 12 runs PASS
make sim-checks           12 of 12 PASS, restart run 106,245 cycles,
                          38 decisions, 13 restarts, 0 errors
make sim-checks-selftest  CHECK PASS
make rtl-mutants          34 of 34 caught, 0 survived, 173 s
sign-off bench            PASS, 16 of 16 items, 5.07 s of simulation in all
========================  ====================================================

Each mutant is caught by the same runs as in B02. The sign-off bench ran with
``--only bench``, which builds the bench with its own simulator in about nine
minutes. It read 5.56 s of simulation on commit ddf72bc, before the fix of
section 3. Its figures are bench_block_latency 2,246, bench_max_block_latency
2,440 and bench_block_cycles 1,920. The antenna_off run now reaches 2,440
cycles, in its deadline pass. The longer runs are measured below.

==================  ==========================  ==========================
Run                 Last cycle before (B02)     Last cycle now
==================  ==========================  ==========================
restart             57,058                      106,065
antenna_off         51,917                      73,942
==================  ==========================  ==========================

Lines from the logs::

   INFO restart after block 5: CTRL.enable cleared at frame 5 phase 600, set at phase 700, cleared in cycle m + 659 and set in cycle m + 700, MAC of block 5 at cycle 74628; strobe expected at the pins in cycle 75331 (m + 703), late probe
   INFO core reset in the restart wait after block 14, released in cycle 96961 (m + 312); block 14 is lost
   INFO every block's first sample 4698 cycles after its last antenna sample at the port, blocks lost to a core reset: 11 14
   INFO block 3: word 767 of set 4 offered in cycle m - 3 accepted in cycle m - 3
   INFO block 4: word 767 of set 1 offered in cycle m - 4 accepted in cycle m - 4
   INFO block 7: word 0 of set 1 offered in cycle m + 2 accepted in cycle m + 661
   INFO 8 offers around deadline MAC starts of blocks 2 to 7

3 Probes that did not probe
===========================

A restart probe needs the segment's first sample to leave the driver in one
planned cycle. The bench placed the segment only after the cut's last CTRL
write returned, and a write returns several cycles after its access cycle.
Where the write or a reset sequence ended after the planned cycle, the
driver sent the first sample late and the second sample 3 or 4 cycles after
it. The probe then tested nothing. A copy of the bench that printed the
samples at the partition pins showed this for four cuts:

===================================  ==============================
Cut                                  First stream sample at the pins
===================================  ==============================
set in m + 659 (first pass, B02)     strobe + 13
cleared in m + 659, set in m + 700   strobe + 12
``presetn`` in m + 655               strobe + 34
``rst_n`` in m + 300                 strobe + 12
===================================  ==============================

Each segment is now placed by a process of its own, so the writes and
resets of the wait cannot delay it. The bench also fails when the segment's
first sample does not leave the driver in its planned cycle. With the fix
the first sample is at the strobe + 1 (late probe) or the strobe + 15
(early probe) at every cut. The B02 statement that the m + 659 placement was
probed did not hold until this change.

4 Bad inputs
============

Each new check was seen to fail in a copy of the bench with one change,
outside the repository. The copies were not committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Outcome
   * - strobe expected one cycle late or early, for the double toggle, the
       clear in the wait, ``presetn`` and the set in m + 659
     - each fails on ``coef_ready``, late with ``coef_ready 0 in cycle
       R + 279`` and early with ``coef_ready 1 in cycle R + 280``. The
       sample comparison fails as well on the side that the cut's probe
       covers
   * - only the ``coef_ready`` probe one cycle off
     - fails at all nine restarts that it covers
   * - the clear in m + 659 taken as not cancelling (strobe in m + 662)
     - fails, ``coef_ready 1 in cycle R + 280`` and block 7 differs
   * - ``rst_n`` in m - 40, strobe expected one cycle late
     - fails, block 13 differs (early probe)
   * - ``rst_n`` in m + 300, strobe expected one cycle early
     - fails, block 16 differs (late probe)
   * - the same two, shifted the other way
     - pass, because each probe is one-sided (section 5)
   * - strobe after a core reset expected in m + 662
     - fails, pair-127 words accepted inside the latency hold and the next
       segment differs
   * - the owed block expected after a core reset
     - fails, ``block 11 sample 0: out_data 000000, expected fd8f89``
   * - CTRL expected 1 after a core reset, or 0 after ``presetn``
     - fails at the register read
   * - segment placed after the writes, as before section 3
     - fails, ``segment from block 9: first sample not sent by cycle 25650,
       planned for cycle 25638``, at four cuts
   * - a word offered in m - 2 expected at once
     - fails, ``block 3: word 0 of set 1 offered in cycle m - 2 accepted in
       cycle m + 661, expected m - 2``, in both passes
   * - the word offered in m - 4 expected in m + 661
     - fails in both passes
   * - word 0 for block 2 offered in m - 2
     - fails, ``block 2: STATUS 0000cffe, expected partitions c``, and block
       2 differs
   * - the 768th word offered in m - 2 in block 3 or block 4
     - fails, ``STATUS 0000cffc, expected partitions e``, and the block
       differs
   * - deadline MAC predicted two cycles late or one early
     - fails, ``coef_ready 0 in cycle m - 4, expected high`` and
       ``coef_ready 1 in cycle m - 2``
   * - one line of admission_deadline/exp.hex changed
     - ``CHECK FAIL extra_cases``, exit 1

5 Not checked
=============

- After a core reset the sets are loaded again, so ``coef_ready`` cannot
  bound the restart strobe. Each of the two core-reset cases is probed from
  one side, the reset before the MAC from the early side and the reset inside
  the MAC from the late side. A strobe up to 14 cycles early in the second,
  or late in the first, would not be seen.
- The deadline m is taken from the antenna stream with a depth of 3 cycles
  from the port to the partition pins, which the interface does not give.
  The first sample of each block confirms it.
- The model's case list was left as it is, so ``model/test_model.py`` does
  not check admission_deadline. ``make model-test`` runs the generator
  script's own check instead.
- Not run: a word with ``coef_addr`` = 0 in m - 4, toggles of CTRL.enable
  within the FFT of a restart strobe (finding RV-3, strobes 1,066 cycles
  apart), and a core reset in cycle m - 3 (RV-6).
- The sign-off bench was run on the final sources with ``--only bench``. Its
  coverage, mutants and gate-level runs were not run.
