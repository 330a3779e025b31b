.. ============================================================================
.. B05_open_cycles.rst
.. Open cycles of the spectrum buffer and admission
.. ============================================================================

==================================================
B05 Open cycles of the spectrum buffer and restart
==================================================

The bench of release 2.0 found five cycles that the specification left
open: when the IN_USE slots are freed at the MAC end, what the spectrum
port does when the input FIFO is full, the cycle at m in which the pair-127
hold begins, STATUS[16] when the last block becomes READY in the deadline
decision cycle, and ``coef_ready`` in the restart strobe's own cycle after a
core reset. Each was read from the RTL and seen in a probe simulation. Four
are now given by Moosilauke-FDIC Specification, sections 7.2 to 7.6 and 10,
and by new rows of Moosilauke-FDIC Interface, section 4, as the RTL has
them. The model follows them, and the bench checks them in two new passes
of the users run and in the restart run, so the bench keeps its twelve runs.
STATUS[16] is not specified, for the reason given in section 2. No RTL was
changed.

1 Definitions
=============

The probe was a bench of its own in the build folder, not committed, which
drove the top from a power-up and printed the scheduler's and the spectrum
buffer's registers in every cycle of interest. The table gives each cycle
as the specification now states it and what the probe showed, with m the
cycle of ``mac_start`` at the partition pins.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Cycle
     - Definition
     - Probe
   * - IN_USE slots freed at the MAC end
     - the last read is in m + 638, and the slots are freed in m + 639
       before that cycle's word. A pair 0 accepted in m + 638 or later
       finds its IN_USE slot FREE, one accepted up to m + 637 does not.
       With both slots FREE a block starts in bank 0 (sections 7.2, 7.3)
     - ``mac_go`` in m - 1, ``mac_end`` in m + 639. The pair 0 accepted in
       m + 636 went to bank 1, the one accepted in m + 638 to bank 0
   * - input FIFO full
     - a word is in the capture register in t + 1 and in the FIFO from
       t + 2 if written. The FIFO writes its oldest word whenever the MAC,
       which reads user u's bank in m + 5p + u, leaves that bank free.
       ``usr_ready`` is high in c + 1 only when the capture register and
       the FIFO hold at most six words in c. No word is lost or counted
       (sections 7.4 to 7.6)
     - with three users' slots read from the stream's bank, the FIFO
       reached six words at m + 52, and the port then took two words in
       every five cycles
   * - start of the pair-127 hold
     - a pair-127 word is taken from phase 540 to m - 1 and refused from m.
       Taken in m - 2 or m - 1 it finds no FILLING slot, is dropped and its
       block discarded. Taken by m - 3 its block is in the MAC, by m - 5
       the decision waits for it (sections 7.3, 7.4)
     - offered in m - 1 of a deadline MAC, taken in m - 1 and dropped in
       the capture register in m. Offered in m, taken in phase 540 of the
       next frame
   * - ``coef_ready`` at the restart strobe after a core reset
     - with no set in progress, low in the strobe's cycle A + 3 alone, for
       a CTRL write in access cycle A, and high in A + 2 and A + 4. The low
       time after a restart strobe lasts to the next strobe's cycle,
       that cycle included (section 10)
     - after power-up low in the strobe's cycle alone. After the restart
       frame, low from phase 280 to the next strobe's cycle and high from
       its phase 1
   * - STATUS[16] when the last block is READY for the deadline decision
     - not specified (section 2)
     - last word in phase 1,255: decision at phase 1,258 with ``early`` and
       ``late`` both 1, MAC at 1,260, STATUS[16] = 0, users 1111. Last word
       in phase 1,256: STATUS[16] = 1, users 1111

Lines from the probe, cycles counted from its power-up::

   PROBE mac_end cycle 3675 m + 639 state 7377
   PROBE word in capture cycle 3675 (m + 639) user 2 pair 0 write 1 bank 0 drop 0 state 7377 mac_go 0 mac_end 1
   PROBE fifo_count 6 at cycle 5008 (m + 52)
   PROBE accept cycle 10908 (m + 1919, phase 1259) user 3 pair 127 offered 10908
   PROBE mac_start cycle 10909 phase 1260 last_deadline 1 users_taken 0111
   PROBE accept cycle 14029 (m + 1200, phase 540) user 3 pair 127 offered 12829
   PROBE go cycle 7067 phase 1258 early 1 late 1 users_ready 1111
   PROBE mac_start cycle 7069 phase 1260 last_deadline 0 users_taken 1111

2 STATUS[16]
============

The scheduler writes ``last_deadline`` as ``~early`` in the decision cycle.
When the last missing block becomes READY for the decision in phase 1,258,
the deadline decision, ``early`` and ``late`` are both 1, so the MAC starts
at phase 1,260 with STATUS[16] at 0. Moosilauke-FDIC Interface, section
3.2, defines the bit as "last MAC started at the deadline", and the
specification, section 6, calls a start at phase 1,260 a start at the
deadline. The RTL therefore breaks the field's definition in that one
cycle, and the field was left as it was, to be settled before it is
specified. A block whose last word comes one or two cycles later (m - 4 or
m - 3) is still taken, with STATUS[16] at 1, so the bit does not tell either
whether a user was missing. The model keeps the RTL's value and flags such
a MAC, and the generator refuses a case that holds one, so no bench check
depends on it.

3 Cases
=======

Both new cases are written by the model of the spectrum port and run as
passes after the users run's own, from a power-up of their own and a core
reset between them. Every word's acceptance cycle, every MAC start (from
the first sample at m + 1,722), STATUS after every MAC and at the case's
reads, the output samples and the counters are compared with the model.

slot_free, 10 frames. Every block 0 is in bank 0. User 3's pair 0 of block
1 is accepted in m + 637 of MAC 0 and goes to bank 1 with the others, so
MAC 1 reads bank 1 alone and user 3's block 2, streamed during MAC 1, never
waits. User 2's pair 0 of block 3 is accepted in m + 638 of MAC 2 and goes
to bank 0, while users 0, 1 and 3 go to bank 1. User 2's block 4, streamed
during MAC 3, then goes to bank 1, which MAC 3 reads for three users, so the
FIFO fills. Two repeated pairs are dropped among its words, and user 0's
bit is set from m + 60 to m + 400 of MAC 3, while 30 of its words are
discarded among the stream.

pair_hold, 10 frames. User 3's last word of blocks 1 to 5 is offered in
m - 4, m - 3, m - 2, m - 1 and m of MACs at the deadline. In blocks 7 and 8
user 0 sends a second block after its first, whose last word is offered in
m - 1 and m of an early MAC, and user 1's pair 0 of block 8 is offered in m
of MAC 7. STATUS is read in m - 1 of MACs 1 and 3.

The restart run now also checks ``coef_ready`` in R - 1, R and R + 1 of the
restart strobe R after each of its three core resets, R being the access
cycle of the enabling write plus 3, which B04 bounded from both sides.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - Expected (model)
     - Observed
   * - slot_free, user 3's pair 0 of block 1
     - m + 637 of MAC 0, bank 1
     - m + 637, MAC 1 with no wait in user 3's stream
   * - slot_free, user 2's pair 0 of block 3
     - m + 638 of MAC 2, bank 0
     - m + 638
   * - slot_free, user 2's block 4 during MAC 3
     - 19 words refused for room, six words held at most, pairs 42 to 60
       taken 2, 3, 2, 3 cycles apart
     - every word in the model's cycle
   * - slot_free, all words and MACs
     - 5,152 words, MACs at phase 1,067, USR_DROP_COUNT 2, USR_LATE_COUNT 0
     - 5,152 in the model's cycle, 0 left open, every MAC at 1,067, counts
       as expected
   * - pair_hold, user 3's last word of blocks 1 to 5
     - m - 4 and m - 3 taken (users 1111, STATUS[16] = 1), m - 2 and m - 1
       dropped (users 0111), offered in m taken in phase 540 of frame 6
     - as expected, STATUS 0001ffff in m - 1 of MACs 1 and 3
   * - pair_hold, blocks 7 and 8
     - second block's last word taken in m - 1 and dropped, held from m;
       pair 0 offered in m taken in m + 1
     - as expected
   * - pair_hold, all words and MACs
     - 5,376 words, MACs 1 to 5 at 1,260, others at 1,067,
       USR_DROP_COUNT 5, USR_LATE_COUNT 5
     - 5,376 in the model's cycle, MACs as expected, counts as expected
   * - restart, ``coef_ready`` after a core reset
     - 1, 0, 1 in R - 1, R, R + 1 at each of 3 strobes
     - as expected at 3 strobes

Lines from the logs::

   INFO block 1 user 3 pair 0 taken in cycle m + 637 of MAC 0
   INFO block 3 user 2 pair 0 taken in cycle m + 638 of MAC 2
   INFO 5152 words taken in the model's cycle, 0 left open by it
   INFO block 3 user 3 pair 127 taken in cycle m - 2 of MAC 3
   INFO block 4 user 3 pair 127 taken in cycle m - 1 of MAC 4
   INFO block 8 user 1 pair 0 taken in cycle m + 1 of MAC 7
   INFO 5376 words taken in the model's cycle, 0 left open by it
   INFO coef_ready low in the cycle of 3 restart strobes after a core reset and high beside it

4 Model
=======

The port model took three of these cycles as open ranges and the FIFO as
never full. It now takes every cycle from the specification and runs the
capture register, the FIFO, the MAC's bank reads and ``usr_ready`` as a
register. Only the loose and back-to-back writes of the bench still run at
both ends of their span. The user_off case's MAC of block 11, left open
before, is now exact at phase 1,232, and the case's other files are
unchanged. No earlier case fills the FIFO (two words at most). The model
tests show each rule, and that one cycle either way of the free, the room
and the hold moves words of the new cases.

5 Results
=========

The specification was committed first (c5c3ae7), then the model and cases
(4e83dd7), the bench (8c38485) and the mutants (c1c9cce). The final sources
gave the results below.

========================  ====================================================
Check                     Result
========================  ====================================================
make model-test           77 passed, CHECK PASS extra_cases
make sim                  12 of 12 runs PASS
make sim-checks           12 of 12 PASS, users run 77,181 cycles, 30
                          decisions, 0 errors
rtl-mutants, new nine     9 of 9 caught, 76 s
Verilator, outside        12 of 12 runs BENCH PASS, 11.2 s of simulation in
sign-off                  all, users run 1.14 s
========================  ====================================================

The users run grows from 25,605 to 77,018 cycles, and the restart run is
unchanged in length.

6 Bad inputs
============

Each new check was seen to fail on a hand-written mutant in
``tests/mutants/``, run by ``make rtl-mutants RTL_MUTANTS=...``. The first
error line of each run that failed is given.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Mutant
     - Caught by
     - First error
   * - ``slot_free_early``, slots freed in m + 638
     - users
     - word 1048 (block 2 user 3 pair 24) taken in frame 1 phase 1122, the
       model takes it in phase 1121
   * - ``slot_free_late``, slots freed in m + 640
     - users
     - word 2074 (block 4 user 2 pair 26) taken in phase 1125, the model
       takes it in phase 1126
   * - ``fifo_room_5``, ready only with five words held
     - users
     - word 2069 (block 4 user 2 pair 21) taken in phase 1116, model 1115
   * - ``fifo_room_7``, ready with seven words held
     - users
     - word 2074 (block 4 user 2 pair 26) taken in phase 1125, model 1126
   * - ``fifo_room_dropped``, a dropped word takes no room
     - users
     - word 2080 (block 4 user 2 pair 31) taken in phase 1140, model 1141
   * - ``fifo_room_off``, an off user's word takes room
     - users
     - word 2112 (block 4 user 2 pair 61) taken in phase 1216, model 1215
   * - ``hold_from_m_minus_1``
     - users, regs
     - word 2559 (block 4 user 3 pair 127) taken in frame 5 phase 540, the
       model takes it in frame 4 phase 1259
   * - ``hold_from_m_plus_1``
     - users, regs
     - word 3071 (block 5 user 3 pair 127) taken in frame 5 phase 1260, the
       model takes it in frame 6 phase 540
   * - ``admit_reset_strobe``, admission open before the first strobe
       after a core reset
     - restart
     - restart strobe after a core reset expected in cycle 89822:
       ``coef_ready`` 1 in cycle R

A tenth mutant, which starts a block in bank 1 when both slots are FREE,
survived and was not kept. It mirrors every bank choice, so the reads and
the FIFO writes meet exactly as before, and no port shows the bank-0 rule of
section 7.2 on its own. The rule is kept in the specification because the
model needs it to place blocks, and slot_free shows the bank relative to the
other users' banks.

7 Not checked
=============

- STATUS[16] for a MAC whose last block becomes READY in the deadline
  decision cycle (section 2).
- The hand-written mutants were run for the nine new patches only, not for
  the whole set.
- The bench was built with Verilator (``--binary --timing``) and run
  outside sign-off. Sign-off's bench, coverage and mutant checks were not
  run, so coverage of the new passes is not measured.
- ``coef_ready`` at the restart strobe after a core reset is checked only at
  the restart run's three core resets, not at each pass's first enable,
  whose access cycle the bench does not place.
- The FIFO is filled behind the reads of three users, the most that a
  user's new block can meet, in one MAC of one case. CTRL.enable cleared
  while the FIFO holds words was not run.
