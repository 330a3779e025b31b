.. ============================================================================
.. B07_deadline_bit.rst
.. STATUS[16] defined as the scheduler records it
.. ============================================================================

=======================
B07 STATUS[16] defined
=======================

The scheduler records ``last_deadline <= ~early`` when the MAC starts, with
``early`` taken in the decision cycle m - 2. The interface called the bit
"last MAC started at the deadline", but a decision at phase 1,258 that
finds every user READY has ``early`` and ``late`` both high, so its MAC
starts at phase 1,260 with the bit at 0 (B05, section 2, and review row
R3-2). The RTL is kept. The bit is now defined as the RTL has it, and the
model, the cases and the bench follow that definition.

1 Definition
============

Moosilauke-FDIC Interface, section 3.2, and Moosilauke-FDIC Specification,
section 8.3, now give STATUS[16] as 1 when, in cycle m - 2 of the last MAC,
a user whose USER_CTRL.user_off bit is 0 held no READY block or a
partition's registered ``fft_done`` was low, and as 0 otherwise. A 1 is
only possible with m at phase 1,260.

The cycle in which a last word becomes READY for the decision was read
from the RTL. A word accepted in cycle t sets ``in_valid`` in t + 1, its
slot is READY in ``slot_state`` from t + 2, where ``users_ready_next``
sees it, and ``users_ready`` is high in t + 3, the cycle that ``early``
reads. The take in m - 1 reads ``slot_state``, so a word accepted by
m - 3 has its block taken. A word accepted in m - 2 reaches its slot in
m - 1, after the take has discarded the FILLING slot, and is dropped. This
is the t + 3 of section 8.3. The table below gives the outcome for the
last user's word, with the other users READY early.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Acceptance phase
     - m
     - STATUS[16]
     - Last user's block
   * - 1,255
     - 1,260
     - 0
     - taken, READY for the decision at phase 1,258
   * - 1,256, 1,257
     - 1,260
     - 1
     - taken, READY only for the take in m - 1
   * - 1,258
     - 1,260
     - 1
     - word dropped, block discarded

2 Model and case
================

The port model already set the bit from the users missing at the
decision, and it flagged a MAC whose last block was READY for the decision
at phase 1,258. The generator refused a case that held such a MAC. Both
are removed. The new deadline_bit case has ten frames. Users 0 to 2 send
their blocks from phase 1,300 of the frame before, and user 3's pair 127 of
blocks 1 to 4 is offered and accepted at phases 1,255, 1,256, 1,257 and
1,258. STATUS is read in m of each of those MACs. The generator writes it
beside pair_hold, and ``model/test_model.py`` checks it against the files
as for every case. New model tests give the four outcomes above, a decision
one phase early for a word at 1,254, and the bit at 1 when the word of
block 1 is moved one cycle later.

3 Bench
=======

The latency run now ends with a deadline_bit pass from a power-up of its
own, so the bench keeps its twelve runs. The pass runs on the spectrum
buffer's tasks, which compare every word's acceptance cycle, every m (from
the first sample at m + 1,722), STATUS after every MAC, the STATUS reads of
the case, the counters and the output samples with the model. A task of
its own also checks that each of MACs 1 to 4 holds one STATUS read in the
measured cycle m. The shared code changed by 5 lines, the latency run's
entry in the main sequence and the case name among the buffer cases.

Lines from the log of the latency run::

   INFO STATUS read in phase 1260 of frame 1: STATUS 0000ffff
   INFO STATUS read in phase 1260 of frame 2: STATUS 0001ffff
   INFO STATUS read in phase 1260 of frame 3: STATUS 0001ffff
   INFO STATUS read in phase 1260 of frame 4: STATUS 0001ff7f
   INFO MAC start phases by block (block:phase): 0:1067 1:1260 2:1260 3:1260 4:1260 5:1067 6:1067 7:1067 8:1067 9:1067
   INFO 5120 words taken in the model's cycle, 0 left open by it
   INFO block 1: user 3's last word taken in phase 1255, MAC at phase 1260, STATUS[16] 0 and STATUS[7:4] 1111 in m
   INFO block 2: user 3's last word taken in phase 1256, MAC at phase 1260, STATUS[16] 1 and STATUS[7:4] 1111 in m
   INFO block 3: user 3's last word taken in phase 1257, MAC at phase 1260, STATUS[16] 1 and STATUS[7:4] 1111 in m
   INFO block 4: user 3's last word taken in phase 1258, MAC at phase 1260, STATUS[16] 1 and STATUS[7:4] 0111 in m

The table compares the latency run before and after.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Before
     - After
   * - passes
     - latency
     - latency, deadline_bit
   * - cycles
     - 25,605
     - 51,327
   * - MACs with the last block READY for a decision at phase 1,258
     - none, refused by the generator
     - 1, STATUS[16] = 0 checked
   * - ``block_latency``
     - 2,440
     - 2,440

4 Bad inputs
============

Two hand-written mutants of ``tests/mutants/`` change the recorded bit.
Both were run by ``make rtl-mutants RTL_MUTANTS=deadline_bit``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Mutant
     - Caught by
     - First error
   * - ``deadline_bit_late``, records ``late``
     - latency
     - STATUS read in phase 1260 of frame 1: STATUS reads 0001ffff,
       expected 0000ffff
   * - ``deadline_bit_next``, takes the users READY one cycle after the
       decision
     - latency, users
     - STATUS read in phase 1260 of frame 2: STATUS reads 0000ffff,
       expected 0001ffff

On the bench before this change ``deadline_bit_late`` passed the latency
and users runs, since every other deadline MAC has a user missing at its
decision.

The check that each MAC holds its STATUS read in m was seen to fail on a
copy whose ``late`` flag rises one phase later, which moves a deadline
decision to phase 1,259. MAC 1, started early at 1,260, kept its read::

   ERROR at 446400.8 ns, cycle 51429: block 2: 0 STATUS reads of the case in m, MAC start at phase 1261

5 Results
=========

The model and the cases were committed first (60416d6), then the
specification (87394cb), the cases list (59ca757), the bench and the
mutants (e4ee73c) and the review row (d3b8c63). ``make model`` writes
every stored case unchanged.

========================  ====================================================
Check                     Result
========================  ====================================================
make model-test           81 passed, CHECK PASS extra_cases
make sim                  11 of 12 runs PASS, regs FAIL with the 6 SCRATCH
                          errors, as on the bench before this change
make sim-checks           11 of 12 PASS, 0 scheduler errors in all 12, latency
                          run 51,505 cycles, 20 decisions
rtl-mutants, new two      2 of 2 caught, 17 s, regs run left out
Verilator, outside        11 of 12 runs BENCH PASS, regs with the same 6
sign-off                  errors, 11.9 s of simulation in all, latency run
                          0.7 s with the four STATUS lines above
========================  ====================================================

6 Not checked
=============

- The regs run fails on SCRATCH's address sweep in this commit, with the
  6 errors of review row R3-1, so ``make rtl-mutants`` stops on the
  unmutated copy. The two mutants were run on a copy of the sources with
  the regs run left out of the bench list, where the other eleven runs
  passed unmutated.
- The bit at 1 from a partition's registered ``fft_done`` low at phase
  1,258 is not run, since every partition is done at phase 1,064.
- Sign-off's bench, coverage and mutant checks were not run.
- The Verilator build (``--binary --timing``) was compiled at -O0. At -Os
  its largest C++ file was still compiling after 40 minutes on a loaded
  machine and was stopped.
