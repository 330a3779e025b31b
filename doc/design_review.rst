.. ============================================================================
.. design_review.rst
.. Findings of the architecture reviews and their fixes
.. ============================================================================

=============================
Moosilauke-FDIC Design Review
=============================

The architecture plan was reviewed twice before the RTL was written, the
second time as amended after the first. The antenna-disable change of
release 1.1 was reviewed on its own (section 3), and so were the changes of
release 2.0 (section 4), release 2.1 (section 5) and release 3.0 (section 6)
before their RTL was written, and the 122.88 MHz speed grade of release 4.0
(section 7) before its layout was made. Each review worked concrete cases through the plan and reported
only faults it could show. Every fix taken is part of Moosilauke-FDIC
Specification. The failing cases are stated against
the plan as it stood when it was reviewed, so some of their figures (a hold
to phase 450, a latency of 2,420 cycles) differ from the specification.

The covering runs are the testbench runs of Moosilauke-FDIC Specification,
section 18. Every run prints its largest block latency, and the latency limit
applies to the largest figure over all runs. The twelve runs of release 2.0
(workload, latency, users, antenna, backpressure, coef, core_reset,
apb_reset, both_resets, regs, antenna_off and restart) pass in the simulator
(B02) and in the bench check of sign-off (S08). The largest block latency
is 2,440 cycles (S08). Most findings of section 7 are covered by timing and
sign-off runs instead, which its table names by the check they make.


1 First review
==============

The findings of the first review are these.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The MAC waited for the FFT (phase 1,100), so spectra complete at
       phase t below 370 gave a latency of 2,870 - t, over the limit. Spectra
       were paired with blocks by arrival order, so one skipped block or a
       core reset in mid-block shifted the pairing for good.
     - high
     - First fixed by binding words to blocks by time and holding the
       completing word until phase 450. That rule was replaced by per-user
       slots and the pair-127 hold to phase 540 (SR-1, SR-6). The hold now
       also covers block 0, from the restart strobe until phase 540 after
       the first strobe that is not a restart strobe.
     - latency, users and core_reset runs
   * - DR-2
     - The scheduler waited for all four partitions, so an antenna whose
       valid stopped halted the sector, and a gap of 67 samples pushed one
       partition past every deadline.
     - medium
     - One frame strobe for all partitions and no wait past the deadline
       (phase 1,260). A partition without a full window is left out and
       recorded, with the window rule tightened by SR-3.
     - antenna run
   * - DR-3
     - With ``out_ready`` low for more than about 1,780 cycles, a block
       needed the IFFT memory whose block was still being sent, so either
       the unsent samples were overwritten or the partitions' deadline was
       missed.
     - medium
     - An IFFT memory is reused only after its block is sent. The new
       block's sums are dropped and counted, and zeros are sent in their
       place (SR-5).
     - backpressure run
   * - DR-4
     - The mean interval between output blocks includes the change of
       latency over the run. With the MAC start moving from phase 1,100 to
       1,260 over ten blocks, it read 1,937.8 cycles with no block lost.
     - medium
     - The sustained run sends the spectra at a fixed frame offset with
       ``out_ready`` high, prints ``block_cycles`` as the mean interval and
       fails if any block is dropped.
     - workload run (``block_cycles`` at most 1,920)
   * - DR-5
     - A set started at phase 800 had written C for bins 0 to 149 when the
       MAC started at 1,100, so the block used new C with old W. About 40 %
       of randomly timed updates were cut this way.
     - medium
     - First fixed by admitting a set only when it could land before the next
       possible MAC. Because the source may pause, that was replaced by
       leaving a partition out while its set is incomplete (SR-4).
     - coef run
   * - DR-6
     - Flat skew had no budget. 5 % OCV on 4 ns of unshared insertion, with
       the tap spread and the gated branches, gave 0.77 to 0.83 ns against
       0.7 ns.
     - medium
     - A skew budget of 0.3 ns for OCV on at most 3.0 ns of unshared
       insertion, 0.1 ns of tap spread, 0.2 ns inside a partition and 0.1 ns
       for the top branch.
     - clock and tap reports of the routed top (R05) and flat timing (F01):
       unshared insertion 1.57 ns, taps within 1 ps, partition skew 0.17 ns,
       top branch 0.054 ns from tap plus partition insertion, flat skew
       0.590 ns with 5 % OCV
   * - DR-7
     - With the cell ceiling at twice each estimate, a 30,000-cell partition
       passed the size check at 70 % utilization. The latency goal read the
       workload run alone, so a run with early spectra could exceed 2,500
       cycles and pass.
     - medium
     - The latency limit reads the largest figure over all runs. The cell
       ceiling stays at twice the estimate, because synthesis settings alone
       move the count by half. The size is held by the 53 % starting
       utilization over the core, to which the partition was resized after
       the first synthesis count (R01).
     - every run (block latency, B01), and the floorplan check
       (``scripts/check_floorplan.tcl``, run by ``make ci``), which measures
       the partition's starting utilization (53.3 %, R03) and holds it
       within 52 to 54 %
   * - DR-8
     - 747,000 um² over a 1,500 x 940 um outline is 53.0 %, but over a core
       with a 10 um margin it is 54.9 %.
     - low
     - The utilization is counted over the core, inside a 10 um margin. After
       the first synthesis (R01) the core was resized to 1,500 x 847 um
       inside an outline of 1,520 x 867 um, and the die stays
       3,100 x 2,480 um. The first core of 1,500 x 940 um started at 48.9 %
       (R02).
     - the floorplan check (``scripts/check_floorplan.tcl``, run by
       ``make ci``), which measures the partition's starting utilization
       (53.3 %, R03) and holds it within 52 to 54 %
   * - DR-9
     - ``clk`` is the 347th of 368 pins (pin 346 counted from 0), about
       1,330 um east of the column channel, and the trunk had no east-west
       leg.
     - low
     - The trunk runs west along the strip on Metal5, buffered, and then
       north on TopMetal1. Every register shares that leg, so it adds
       insertion delay but no skew.
     - tap report at both corners (R05): the trunk runs west 1,326 um on
       Metal5, and the taps lie within 1 ps of each other at slow and fast;
       insertion at most 3.00 ns (F01)


2 Second review
===============

The second review found the cases below in the amended plan. Each fix was
taken as listed.

.. list-table::
   :header-rows: 1
   :widths: 7 36 35 22

   * - ID
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - A user whose block came late completed the next block with it, and
       its next block on time was then kept for the block after, so the lag
       never cleared. A repeated block did the same. Every later block
       subtracted the wrong spectrum while STATUS showed all users present.
     - Per-user slots in both banks. Pair 0 always starts a new block, and
       at the MAC start the newest complete block is taken while older and
       incomplete ones are discarded and counted. The pairing recovers within
       one block, so the tag needs no block number.
     - users run (a repeated block, a late pair 0), latency run (a user
       after the deadline, complete again in the next block)
   * - SR-2
     - ``usr_ready`` refused a completed user's next-block word, which then
       blocked the single port, so a user on time was never cancelled. The
       refusal also depended on ``usr_user`` in the same cycle and missed
       its port budgets by 0.18 ns.
     - ``usr_ready`` is driven from a register and never per user. A
       completed user's next block goes to the user's other slot, and the
       hold refuses a new offer only in its first cycle.
     - latency and users runs, and the port timing of the top's sign-off
       (S02, slack and clocks pass)
   * - SR-3
     - After an antenna gap, the first new frame had 128 samples, so the
       partition rejoined the sum with a window whose old half predated the
       gap. One missing sample likewise spoiled the following block, and
       neither was recorded.
     - ``frame_ok`` needs 128 samples in both frames of the window, and the
       write address is realigned at every frame strobe.
     - antenna run
   * - SR-4
     - A set admitted in time could be paused by the source for 1,000
       cycles, so the MAC used new C for some bins and old C and W for the
       rest, with no status. A source at half rate needs 1,536 cycles for a
       set.
     - A partition whose set is incomplete at a MAC start is left out and
       recorded until the set's last word lands. The admission window is
       stated in the specification.
     - coef run (a set paused after 400 words)
   * - SR-5
     - A dropped output block left the despreaders' sample count 128 short
       for good. Only a counter showed it, and a test that compared the
       blocks sent would pass.
     - 128 zero samples are sent in place of every dropped block, in block
       order. A block is lost without zeros only when the queue of four
       records is full, and that is counted separately.
     - backpressure run (one block sent as zeros)
   * - SR-6
     - With the MAC at the deadline the latency reached 2,580 cycles, and
       3,306 with one user absent, because only the word that completed the
       whole block was held.
     - Every pair-127 word is held from a MAC start until phase 540 of the
       next frame, and from a restart strobe until phase 540 after the first
       strobe that is not a restart strobe. This bounds the latency of every
       block at (1,260 - 540) + 1,722 = 2,442 cycles.
     - latency run (pair 127 offered before phase 540, a user missing with
       the MAC at the deadline)

The reviews also checked these and found them sound: the macro rows against
the partition and strip widths, the FFT overwrite margin, the memory port use
of the FFT, MAC and IFFT, the lockstep of the Z streams, the pin counts, the
TopMetal1 tracks over the near partitions, the SRAM read path, hold across
the boundary, the hold-buffer area and the IR-drop split.


3 Antenna-disable change
========================

The change of release 1.1 (CTRL.antenna_off, and the sum stepping a block
with no partition included on the partitions' result streams) was reviewed
against the specification and the interface as amended for it. CTRL writes
were worked through each cycle around a MAC start, with the resets and with
coefficient sets in progress. The findings are these. Most were faults of
the text, which the specification and the interface now correct. AD-2 and
the admission case of AD-3 were release 1.0 behaviour that the ECO did not
change. Release 2.0 fixes both in the RTL (section 4), and adds the run of
AD-8.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - AD-1
     - Section 8.1 issues the restart strobe when CTRL.enable rises, and
       section 11.1 when CTRL.enable is set to 1. Every change of
       CTRL.antenna_off is a CTRL write that must carry enable = 1. Read as
       a write of 1, taking antenna 1 out with 0x21 in mid-frame restarts
       the framing. The frame in progress is cut short, the next block of
       every antenna is 128 zero samples, and the owed MAC meets AD-2.
     - high
     - The text was ambiguous, the design is not: the restart strobe comes
       only when a write changes CTRL.enable from 0 to 1. Section 11.1 now
       says so, and a write that leaves CTRL.enable at 1 issues none.
     - antenna_off run (every CTRL write there keeps enable at 1 in mid-traffic, and every sample is compared)
   * - AD-2
     - CTRL.enable cleared at phase 300 and set again at phase 700 issues
       the restart strobe while the last block still owes its MAC (phase
       1,064 to 1,260). Every partition starts an FFT on the restart strobe,
       and stage 0 overwrites the transform memory that MAC has not read,
       although section 11.1 says the block is completed and sent. Set again
       at phase 1,100, the FFT overwrites Y under a MAC whose reads run to
       m + 645. No least time with CTRL.enable at 0 is given.
     - medium
     - Release 1.0 behaviour, unchanged by the ECO, which made it a
       programming rule. Fixed in release 2.0: the restart strobe waits
       until the owed MAC has read the transform memory (section 11.1,
       review in section 4).
     - restart run (release 2.0)
   * - AD-3
     - The include mask is fixed at the MAC start (section 8.4) but decided
       in cycle m - 2 (section 11.2), and the cycle in which ``coef_ok`` is
       taken is not stated. With antenna 0 off and its set paused in
       mid-load, ``coef_ready`` stays high until the cycle before the MAC's
       first down-bus word (section 10). A word with ``coef_addr`` = 0 for
       antenna 1, whose set is complete, can then be accepted in cycle m - 1
       or m + 1. Taken in cycle m - 2, partition 1 is summed in both cases,
       and taken in cycle m, in the second. Under either reading partition 1
       is summed while the word overwrites C of bin 0 in the first cycles of
       the MAC, near its read of bin 0, which section 4 of the interface
       rules out. Section 11.2 also takes a cleared bit back into the first
       MAC after the clearing, which a write in cycle m - 1 precedes.
     - medium
     - Section 8.4 now gives the decision cycle (m - 2) and takes every flag
       in that cycle, and section 11.2 takes a cleared bit back at the first
       MAC that the write reaches. The word of a new set accepted in cycle
       m - 1 was release 1.0 behaviour, unchanged by the ECO. Release 2.0
       closes coefficient admission from the decision cycle (section 10).
     - the m - 3 and m - 2 writes and the admission pass of the antenna_off run (release 2.0)
   * - AD-4
     - The access cycle begins at the third ``clk`` edge after the ``pclk``
       edge that captures the access, which can be the edge that ends the
       APB setup phase or the first edge of the access phase. With ``pclk``
       edges at 25 and 50 ns and ``clk`` edges at 1 + 8.68 k ns, the two
       readings give access cycles at 44.40 and 70.44 ns, three cycles
       apart, so a write aimed at m - 3 is performed in cycle m. A
       synchronizer that misses an edge adds one more cycle, and the text
       gives no window.
     - medium
     - Interface section 3.1 now names the capturing edge (the first with
       ``apb_psel`` high while no access is in progress, which ends the
       setup phase) and gives the fourth edge when the capturing edge falls
       in the synchronizer's setup window. The testbench keeps its edges
       clear of that window.
     - antenna_off run (writes aimed at m - 3, m - 2 and m, each checked to land in its cycle)
   * - AD-5
     - The antenna_off run takes m from the first output sample, offered at
       m + 1,722. The rule of section 11.2 counts m at the partition pins,
       but section 6 counts the top's phase from the cycle in which the top
       issues ``frame``, which reaches the pins through registers. If 1,722
       counts from the top's own MAC start, the m found is early by that
       depth, and for a depth of one or more the write meant for m - 2
       reaches the MAC. The depth is not stated.
     - medium
     - Section 6 now counts phases and m at the partition pins: the top's
       phase counter is zero when ``frame`` is at the pins, ``mac_start``
       goes from the top's register straight to the pins, and the first
       sample at m + 1,722 uses the same m.
     - antenna_off run (the m - 3 write reaches its MAC, the m - 2 write does not; mutant mask_late of M02 is caught)
   * - AD-6
     - Software cannot see ``mac_start``, so the ``apb_pready`` rule of
       section 11.2 gives it nothing to check. The cycle in which STATUS,
       EXCLUDE_COUNT and BLOCK_COUNT take a MAC's values is not given. With
       a write in cycle m - 2, software that waits for BLOCK_COUNT to step
       and then reads STATUS sees the new mask if STATUS is taken at the MAC
       start, and the old one for about 650 cycles if it is taken when the
       sum ends. The rule also holds only for a write that ends with
       ``apb_pslverr`` = 0.
     - medium
     - Section 11.2 now gives the cycles in which STATUS and EXPONENT (m - 1)
       and BLOCK_COUNT and EXCLUDE_COUNT (m) take a MAC, how the software
       confirms the new mask, and that a write ending with
       ``apb_pslverr`` = 1 is not performed.
     - antenna_off run (STATUS and EXCLUDE_COUNT read after every block)
   * - AD-7
     - The antenna_off run writes and reads CTRL in the first ``pclk`` cycle
       after an APB reset, but section 4 of the interface does not allow an
       access in the first three ``pclk`` cycles after ``presetn`` rises, and
       its setup phase is not seen. Read from the rise of ``presetn``, the
       test either waits for an ``apb_pready`` that never comes or checks an
       outcome the interface does not define. When the APB reset ends is not
       stated.
     - medium
     - The interface row was wrong about the design: ``apb_psel`` stays high
       until ``apb_pready``, so the ``pclk`` side captures the access at its
       first edge out of reset and performs it with wait states. The row
       now says so.
     - antenna_off run (CTRL written and read in the first ``pclk`` cycle after an APB reset)
   * - AD-8
     - A CTRL write of 0xF1 waiting for the core when ``rst_n`` is asserted
       ends with ``apb_pslverr`` = 1, and its write may be lost. The text
       does not say whether it may instead be performed after the core
       leaves reset. A bridge whose ``pclk`` side keeps its request toggled
       does so, and CTRL holds 0xF1 before the coefficients are loaded while
       software takes it as 0. No run asserts a reset during a CTRL write,
       though resets in each cycle of a transfer between clocks are to be
       tested.
     - medium
     - The interface row now states that the access is never performed after
       the core leaves reset (the toggles are held at zero while the core is
       in reset). Release 2.0 adds a run that asserts each reset alone in
       each cycle of a CTRL write.
     - core_reset and apb_reset runs, reset sweeps (release 2.0)
   * - AD-9
     - With all four bits set and ``out_ready`` low for 2,000 cycles,
       section 9 drops the block whose IFFT memory is still unsent and
       counts it in OUT_DROP_COUNT, but section 11.2 says no block is
       counted. A block built to the second reading takes its IFFT memory
       anyway and overwrites the unsent samples with zeros.
     - low
     - Section 11.2 now says that a block with no partition uses its IFFT
       memory and queue place like any other and is dropped and counted
       under backpressure as section 9 gives.
     - backpressure run (release 1.0 rule); not run with all four bits set
   * - AD-10
     - Section 3.1 of the interface now names the ``clk`` cycle of the core's
       access the access cycle, and the contention row for an access while
       the core is in reset ends it with ``apb_pready`` in the first access
       cycle. Read by the new term, ``apb_pready`` comes after the
       synchronizer round trip, and read as the APB access phase, with no
       wait state.
     - low
     - The row now reads ``apb_pready`` high in the first cycle of the APB
       access phase, without wait states.
     - core_reset run
   * - AD-11
     - Section 11.2 takes a failed antenna branch out with CTRL.antenna_off,
       but the frame strobe still counts that antenna's valid (section 8.1).
       A branch whose ``ant2_valid`` lags the others by one cycle doubles the
       count, so every frame has 64 samples and lasts 960 cycles. That is
       shorter than the FFT, so no MAC starts and the output stops, with
       antenna 2 off or on. Such a valid breaks the port rules, but it is a
       failed branch that the bit cannot take out.
     - low
     - Section 11.2 now states that the bit takes a branch out of the sum
       only, and that a valid that breaks the sample spacing cannot be taken
       out this way. Counting only the valids of enabled antennas is left to
       a later change.
     - none: a limit of the function, stated

This review also worked these cases and found them sound: a block with S = 0
ends with IFFT exponent 2 and 128 zero samples at m + 1,722, the stall that
drops a block stays at 1,794 cycles with blocks that have no partition
included, every CTRL write from cycle m - 4 to m + 1 has one stated outcome,
an off partition's EXCLUDE_COUNT field stops at 255 after 255 blocks
(4.25 ms), and a set aborted or restarted while its antenna is off keeps
``coef_ok`` low until a complete set lands.


4 Release 2.0 change
====================

This section reviews the specification and the interface as amended for
release 2.0, together with the planned RTL that closes findings AD-2 and
AD-3 of section 3. The restart strobe now waits until no MAC is owed and the
last MAC's reads have ended, and coefficient admission closes in the cycle
in which the include mask is decided. Every case was worked cycle by cycle
from the register structure of the input, the scheduler and the coefficient
control. Cycles and phases count at the partition pins, with m the cycle of
``mac_start``.

The faults found are listed below, with the fix that the RTL and the
documents took.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - CTRL.enable is cleared at phase 300 and set again at phase 700 of a
       frame after the first MAC since reset. In cycle m - 1 ``owed`` has
       been cleared by ``go``, and the timer still holds the count of the
       previous MAC, which is why ``coef_hold`` carries ``mac_go``.
       ``restart_hold`` lacks that term and is 0 for that one cycle, so the
       restart is issued in m - 1 and reaches the pins in m + 1. Stage 0
       then overwrites Y under the running MAC. This is the fault of AD-2
       again, now at every re-enable performed before m - 1.
     - high
     - None needed in the RTL: ``go`` also clears the timer, so in cycle
       m - 1 ``busy`` is 1 with the timer at 0 and ``restart_hold`` is 1.
       The review had no RTL to read this from. The scheduler checks bound
       into every bench run assert that no restart strobe reaches the pins
       in cycles m - 1 to m + 661 (specification, section 18).
     - restart run, scheduler checks
   * - RV-2
     - An early MAC with every user ready before phase 1,064. ``go_next``
       takes ``fft_done`` straight from the partition pins, so in phase
       1,064 the rise on the pin of ``u_part1`` or ``u_part3`` must cross
       about 1 mm of TopMetal1 to the top strip and pass the four-input AND,
       ``go_next``, ``coef_hold`` and the admission terms into the
       ``coef_ready`` register. The partition output is valid only 4.34 ns
       after the mean clock arrival (section 14.4 of the specification),
       and both sides of the boundary are meant to be registered. The path
       is new and has no budget.
     - medium
     - Taken with phase 1,064 and later in place of phase 1,064 alone:
       ``go_next`` counts every partition as done from phase 1,064, so a
       late ``fft_done`` can only close admission early, until the MAC
       starts (section 10). The scheduler checks bound into every bench run
       assert that every ``go`` follows a ``go_next``.
     - antenna_off run (admission pass), scheduler checks
   * - RV-3
     - A restart strobe reaches the pins in cycle R with no MAC owed or
       running (the first enable after reset, for example), and writes
       performed in R + 20 and R + 40 clear and set CTRL.enable.
       ``restart_hold`` is 0, so a second restart strobe reaches the pins
       in R + 43 while every partition runs the FFT of the first one until
       R + 1,064. The 1,920-cycle rule that kept strobes apart is dropped,
       and no section gives the partition's behaviour for a strobe during
       its FFT. Section 1.3 of the specification then no longer shows that
       no address of a two-port memory is read and written in one cycle.
     - medium
     - Taken: the restart also waits until phase 1,064 after every strobe,
       read from the phase counter, which every strobe clears. Section 11.1
       states that a restart strobe comes at least 1,066 cycles after the
       strobe before it. The bound of 1,922 cycles is unchanged.
     - restart run
   * - RV-4
     - The row of coefficient words against a MAC in Moosilauke-FDIC
       Interface, section 4, still gives ``coef_ready`` low from the cycle
       before the MAC's first down-bus word. It also says that a word
       written in the first cycles of the MAC belongs to an incomplete set
       or to the last weight words of a complete set. Section 10 of the
       specification now gives cycles m - 2 to m + 660 and sums a partition
       whose 768th word is accepted in m - 3.
     - low
     - Taken: the row now gives ``coef_ready`` low from m - 2 to m + 660
       and counts in the mask every word accepted up to m - 3.
     - antenna_off run (admission pass)
   * - RV-5
     - Moosilauke-FDIC Interface, section 1.3, says that antenna samples are
       ignored only in reset or with CTRL.enable at 0. They are now also
       ignored with CTRL.enable at 1 while the restart waits, up to 1,922
       cycles after the last strobe. No register shows the wait, since CTRL
       reads 1 throughout.
     - low
     - Taken: section 1.3 of the interface now names the wait.
     - restart run
   * - RV-6
     - The planned assertion that ``go`` equals the previous cycle's
       ``go_next`` fails on a core reset asserted in cycle m - 3, where
       ``go_next`` is 1 and ``go`` is reset to 0 in m - 2. The RTL itself
       is safe there, because ``coef_ready`` is low in reset.
     - low
     - Taken: the check is off while the core reset is asserted.
     - scheduler checks (off in reset); restart run, core reset in cycle
       m - 3 (B04)
   * - RV-7
     - Section 18 of the specification lists no run for the amended rules.
       The set of the coef run that waits for ``coef_ready`` never offers a
       word in cycle m - 3, and no run sets CTRL.enable again while a MAC
       is owed or running.
     - low
     - Taken: section 18 lists the restart run. Sign-off allows twelve
       bench runs, so the admission cases are two passes of the
       antenna_off run, and the reset sweeps part of the core_reset and
       apb_reset runs. The restart run sets CTRL.enable again at phases 700
       and 1,100 and in cycles m - 2, m - 1, m + 659 and m + 660 (B02). Its
       second pass toggles CTRL.enable twice within one FFT, clears it in
       m + 659 while the restart waits and sets it in m + 700, and asserts
       ``presetn`` and ``rst_n`` during the wait (B03). A third core reset
       is asserted in m - 3, each core-reset restart strobe is probed from
       both sides, and CTRL.enable is toggled within the FFT that follows it
       (B04). The admission passes offer words in cycles m - 4 to m + 2,
       with ``coef_addr`` = 0 in m - 3 and a 768th word in m - 4 and m - 3,
       at early MACs and at deadline MACs (B03), and ``coef_addr`` = 0 in
       m - 4 at an early MAC (B04). Every case begins after at least one MAC
       since reset.
     - restart run, antenna_off run (admission passes)

The other cases were worked and found sound. With ``mac_go`` added as in
RV-1, a re-enable at any phase before or after the FFT end, or after the MAC
start, issues the restart in cycle m + 660, which reaches the pins in
m + 662 and at most 1,922 cycles after the last strobe. A re-enable performed
in m + 659 gives the same cycle, and a later one gives a strobe three cycles
after its access cycle. Clearing CTRL.enable while the restart waits cancels
it, several toggles give one restart, and a core reset during the wait
clears CTRL.enable, ``owed`` and ``busy``, so the next enable restarts at
once, as block 0 did before. An APB reset during the wait keeps CTRL, and the
restart follows. A frame strobe still in the input pipeline when CTRL.enable
is cleared sets ``owed`` well before a second CTRL write can be performed,
because two access cycles lie more than ten ``clk`` cycles apart. The owed
block, the output queue and output backpressure are untouched by the
restart. For admission, words offered in cycle m - 4 or m - 3 are accepted
and counted in the mask, and words offered from m - 2 to m + 2 wait until
m + 661. A word with ``coef_addr`` = 0 in m - 3 leaves its partition out of
the MAC, and a 768th word in m - 3 lets it in and leaves the queue by m + 2,
before ``bus_block`` at m + 3. The queue never holds more than three words,
and nothing is pushed after m - 2. Built from the D inputs, ``go_next``
matches ``go`` at deadline and early starts and with a frame or restart
strobe, a rise of ``fft_done``, a change of ``users_ready`` or the end of
``busy`` in the prediction cycle. Block 0, ``usr_ready``, EXCLUDE_COUNT, the
timing of STATUS and EXPONENT, the CTRL.antenna_off rule of cycle m - 3 and
the admission rule at phase 280 are unchanged.


5 Release 2.1 change
====================

This section reviews CTRL.user_off of release 2.1, as given in section 11.3
of the specification and in the register map and contention rows of
Moosilauke-FDIC Interface, together with the planned change of the top. The
field is loaded in the access cycle of a CTRL write, with CTRL.enable and
CTRL.antenna_off. The output of its load multiplexer is ORed into
``users_ready_next``, so the start decision in cycle m - 2 and ``go_next``
in m - 3 read the same value. At ``mac_go`` the user's bit masks
``inuse_valid`` and ``users_taken``. The slot states, ``usr_ready`` and the
pair-127 hold are those of release 2.0. Every case was worked cycle by cycle
from the registers of the register file, the scheduler and the spectrum
buffer. The cases with a stream of spectrum words were also run through a
cycle model of the scheduler, the slots, the input FIFO, the read schedule
and the hold. Cycles and phases count at the partition pins, with m the
cycle of ``mac_start``. The timing of the new paths was not worked. These
are the load multiplexer into ``go_next`` and the ``coef_ready`` register,
and ``user_off`` into ``users_taken`` on the gated take clock.

The faults found are listed below, with the fixes that the specification,
the interface and the planned RTL took after the review.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - UO-1
     - The regenerator sends each block from the frame strobe, the words of
       users 0 to 2 interleaved and then the 128 words of user 3. It makes
       one word every two cycles and holds no more than the word it offers.
       In release 2.0 every MAC starts at phase 1,207, after user 3's
       pair 127 at phase 1,202, and takes all four users. With user 3 off,
       the MAC starts at phase 1,067, when users 0 to 2 are READY. User 3's
       FILLING slot (near pair 59) is discarded, and its pairs 60 to 126
       are dropped at the hold's rate. Its pair-127 word is refused from
       phase 1,269 until phase 540 of the next frame, and the next block's
       words wait behind it for 1,191 cycles. Users 0 to 2 reach pair 60
       at phase 902, the next MAC starts at the deadline with their slots
       FILLING, and every later MAC takes none of them. Section 11.3 says
       that an off user never holds up the regenerator and that a MAC
       starts no later with a bit set. The MAC no longer waits for the off
       user, but its pair-127 word still meets the hold.
     - high
     - An off user's words are accepted and discarded at the port, and the
       pair-127 hold does not refuse them (specification, sections 7.4 and
       11.3; interface, section 4). The port then takes them at its usual
       rate, and the MAC starts no later with a bit set.
     - user_off pass of release 2.1's regs run, off user streamed after
       the others
   * - UO-2
     - The same port, with users 0 to 2 sent from phase 540 and user 3's
       block from phase 1,100, one word per cycle. In release 2.0 the MAC
       starts at phase 1,232 and takes block k of every user. With user 3
       off, the MAC starts at phase 1,067, user 3's pairs 0 to 126 are
       accepted during the hold, and its pair 127 waits until phase 540 of
       the next frame (the port is held for 1,055 to 1,106 cycles a frame).
       The block becomes READY at phase 542 and is taken unread by the next
       MAC. After the bit is cleared at phase 300 of frame 4, every MAC k
       from then on reads user 3's block k - 1. USR_LATE_COUNT and
       USR_DROP_COUNT stay at 0, STATUS[7:4] reads 1111 and the latency
       (2,249 cycles) is within the bound, so nothing shows that the
       previous block's signal is subtracted. Section 11.3 and the row for
       a bit cleared in mid-block take the user back at the first MAC at
       which it holds a READY block, which this stale block satisfies.
       Slots carry no block number, so one late block misaligns a user in
       release 2.0 as well, but here setting the bit is enough to bring an
       aligned stream to that state.
     - high
     - Same change as UO-1. An off user's words reach no slot, so it holds no
       stale block when the bit is cleared, and its first block after the
       clear starts with its next pair 0, for which the MAC waits.
     - user_off pass of release 2.1's regs run, off user cleared in an
       aligned stream
   * - UO-3
     - Sections 7.3 and 7.5 leave a user out when its bit is 1 at the MAC
       start, which section 6 names cycle m. A write performed in cycle
       m - 1 sets the bit in cycle m, so by those sections the user's slot
       is not read and the down bus carries zero for it. Section 11.3 and
       the interface row let that write first reach the next MAC, and the
       planned RTL masks ``inuse_valid`` with the bit of cycle m - 1 and
       reads the slot.
     - low
     - Sections 7.3 and 7.5 name the bit after the writes performed up to
       cycle m - 2, as section 11.3 does.
     - user_off pass of release 2.1's regs run, CTRL writes from m - 4
       to m + 1
   * - UO-4
     - STATUS[7:4] is loaded on the take clock at the end of cycle m - 1 and
       changes in cycle m, one cycle after STATUS[3:0], [11:8] and [16].
       Section 11.2 gives the cycle of the other fields, and none for
       [7:4]. With CTRL = 0x211 written in m - 5 after a MAC that summed
       and took all four, a STATUS read whose access cycle is m - 1 returns
       [3:0] = 1110 and [7:4] = 1111, so antenna 0 is out and user 1 seems
       still in. Nor can the field confirm the bit. With user 1's stream
       stopped, STATUS[5] reads 0 both before the bit is set and after it
       is cleared, yet section 11.3 keeps the software rule of section 11.2
       for both fields.
     - low
     - Sections 11.2 and 11.3 give STATUS[7:4] in cycle m, and section 11.3
       has the software confirm the field by reading CTRL back.
     - user_off pass of release 2.1's regs run, STATUS read in m - 1 and
       m
   * - UO-5
     - With all four bits set the MAC start is fixed, and section 11.3
       gives it as soon as every partition has finished its FFT
       (phase 1,064). Section 8.3 starts the MAC in the first cycle in
       which ``fft_done`` is high, phase 1,064 at the pins. The scheduler
       reads ``fft_done`` through its boundary register, so ``go`` comes at
       phase 1,065, ``mac_start`` at phase 1,067 and the first sample at
       phase 869 of the next frame. A check built from the text expects
       both three cycles earlier. Section 8.3 has the same gap in
       release 2.0 when every user is READY before phase 1,064.
     - low
     - Section 8.3 gives the decision one cycle after ``fft_done`` at the pins
       and ``mac_start`` two cycles later, phase 1,067 for a MAC that waits
       only for the FFT, and section 11.3 and the interface row give phase
       1,067.
     - user_off pass of release 2.1's regs run, all four bits set
   * - UO-6
     - Section 10 keeps ``coef_ready`` low from phase 1,064 for a late
       ``fft_done`` once every user holds a READY block. With user 3 off and
       without a block, users 0 to 2 READY and ``fft_done`` of one
       partition still low at phase 1,064, ``go_next`` is 1 from
       phase 1,064 and admission closes there, although user 3 holds no
       block. Unlike section 8.3, the sentence does not exclude off users.
     - low
     - Section 10 names every user whose CTRL.user_off bit is 0.
     - text only; the scheduler check that every MAC decision follows a
       ``go_next`` runs on the patched RTL
   * - UO-7
     - The field is moved in the RTL patch alone. The testbench and model
       patches still write CTRL[11:8], and the regs run still takes 0x028
       as unmapped. On the moved RTL the regs run fails in the simulator
       with 128 errors. Its read and write of 0x028 end with
       ``apb_pslverr`` = 0, and the write of 0xFFFF_FFFF sets all four
       USER_CTRL bits. The three stray user words that follow are discarded
       uncounted (USR_DROP_COUNT reads 0, not 3), the workload pass takes
       every pair-127 word inside the hold (phases 398 to 404), and
       blocks 1 to 9 are W·Y alone (1,152 samples differ). The user_off
       passes then run with no user off. Their CTRL writes (0x401 to
       0xF01) read back without bits 11:8, and 6,481 of 7,680 words are
       taken in the model's cycle. The model still takes the field from
       CTRL[11:8], the sweep's writes 0x211 and 0x631 among them. Eight of
       the 22 mutants (field_low, field_reversed, next_field_low,
       read_missing, read_shifted, reset_lost, reset_value and
       write_any_register) no longer apply, and none aims at the new
       decode.
     - high
     - The testbench and model patches move with the field. Every access of
       a case carries its register, and the model keeps CTRL and USER_CTRL
       apart. The sweep's writes 0x211 and 0x631 become a CTRL write and a
       USER_CTRL write, with its STATUS reads in m - 1 and m placed again
       for the pair. The regs run's unmapped list takes 0x02C in place of
       0x028. The eight mutants are written again on USER_CTRL, mutants are
       added for the decode (UO-12), and section 18 of the specification
       gives the new passes and the mutant count.
     - regs run with the user_off passes on USER_CTRL, passing on the
       moved RTL; every mutant of the change applied and caught
   * - UO-8
     - Software written to release 2.1's interface as first committed
       takes user 2 out with a CTRL write of 0x0000_0401. On the moved
       release that write ends without error, keeps CTRL.enable at 1 and
       drops bits 11:8, so user 2 stays in every MAC and its wrong
       regeneration is still subtracted from all four antennas. Only a
       read back of CTRL (0x0000_0001) shows it. A USER_CTRL write with the
       mask at the draft's bits (0x400) or at bits 3:0 (0x004) does nothing
       either. The bridge captures no other write-data bit, so the RTL
       cannot flag such a write.
     - medium
     - The interface gives CTRL[11:8] as unused in every release (read 0,
       writes ignored), and USER_CTRL as a row of its own at 0x028, read
       and write, reset 0, with [7:4] user_off (bit 4 + u for user u, the
       place of the user's bit in STATUS[7:4]) and every other bit unused.
       The release notes and Moosilauke-FDIC Integration state that the
       field left CTRL[11:8] and that software writes USER_CTRL and
       confirms it by reading it back.
     - CTRL and USER_CTRL map pass of the regs run: CTRL written with
       0xFFFF_FF01 and USER_CTRL with 0x0000_0F0F in traffic, CTRL reading
       0x0000_0001 and USER_CTRL 0, STATUS[7:4] reading 1111 at the next
       MAC and the user counters unchanged
   * - UO-9
     - With user 2 off, a core reset clears USER_CTRL. Section 12.1 asks
       only that the sets be loaded again and CTRL.enable set, so software
       that follows it takes user 2 back in from block 1. Software that
       restores USER_CTRL can still lose the write. A USER_CTRL write of
       0x40 made in the first three ``pclk`` cycles after ``rst_n`` rises
       may end with ``apb_pslverr`` = 1 and no effect (interface,
       section 4), while the CTRL write of 0x001 that follows is performed,
       and the canceller runs with user 2 in. In the draft one CTRL write
       carried CTRL.enable and the user bits, so both landed or neither
       did. Written the other way round, CTRL first, the user's words
       between the two writes reach its slots. Its FILLING slot is then
       discarded and counted in USR_LATE_COUNT, and a second write
       delayed past a MAC start lets the user into that MAC.
     - medium
     - Sections 11.3 and 12.1 give the order after a core reset. USER_CTRL
       is written, and read back after a write that ended without error,
       before CTRL.enable is set. USER_CTRL can be written while
       CTRL.enable is 0 and acts from the MAC of block 0.
     - USER_CTRL restore pass of the regs run: a core reset with two bits
       set, a USER_CTRL write in each of the first three ``pclk`` cycles
       after ``rst_n`` rises and repeated after an error, then CTRL.enable,
       with the off users' STATUS[7:4] bits 0 at every MAC and
       USR_LATE_COUNT 0
   * - UO-10
     - ID reads 0x46444943 in releases 2.0 and 2.1, so the only sign of
       release 2.1 is that an access to 0x028 ends without error. While the
       core is in reset, and in the first three ``pclk`` cycles after
       ``rst_n`` rises, every access ends with ``apb_pslverr`` = 1. Software
       that probes 0x028 at boot, when the core reset is released together
       with the processor's, can take a release 2.1 die for release 2.0 and
       never offer the user disable. A write used as the probe would also
       change USER_CTRL.
     - low
     - The interface states how software tells the releases apart. A read
       of USER_CTRL that ends with an error shows release 2.0 only when
       reads of CTRL just before and after it end without error and return
       the same nonzero value, since a core reset between them clears CTRL.
       While CTRL.enable is 0, a CTRL.antenna_off bit can be set for this.
       The probe is a read.
     - release probe pass of the regs run: a USER_CTRL read between two
       CTRL reads, made during ``rst_n`` and in each of the first three
       ``pclk`` cycles after it, where every error at 0x028 must come with
       an error or a changed value on one of the CTRL reads
   * - UO-11
     - CTRL.antenna_off and the user bits are no longer set by one write.
       Two accesses made back to back are performed 16 to 19 ``clk`` cycles
       apart (17 or 18 in simulation, where the synchronizers never take the
       later edge), so the cycle m - 3 of a MAC can fall between them.
       Software that takes antenna 2 out with CTRL, performed in cycle
       m - 5, and user 1 out with USER_CTRL, performed 17 cycles later in
       m + 12, gets one block with antenna 2 out and user 1 in, with
       STATUS[3:0] = 1011 and [7:4] = 1111. In the draft only a write
       performed in m - 2 was split. The specification gives neither the
       spacing nor a way to bring both into one MAC.
     - low
     - Section 11.3 gives the spacing of back-to-back accesses and the way
       to apply both fields at one MAC. Both writes are made after
       BLOCK_COUNT steps, because with samples at the nominal spacing the
       next MAC starts at least 1,727 cycles later, and both are confirmed
       in STATUS at the next step.
     - CTRL and USER_CTRL split pass: the two written back to back, in
       both orders, with the first performed in m - 5, m - 4 and m - 3 of
       chosen MACs, and STATUS read after each MAC
   * - UO-12
     - The move adds a decode of word address 10 and changes the error
       term of the read multiplexer, whose release 2.0 form is 1 for every
       address above 9. Both are made in spare cells on the routed decode.
       A decode on fewer than the ten captured address bits, which saves
       spare gates, lets USER_CTRL answer at aliases such as 0x068 and
       0x428. An error term left as it is ends a performed write at 0x028
       with ``apb_pslverr`` = 1, which section 11.2 takes as having no
       lasting effect. A user_off flop whose reset is taken from the
       bridge's ``clk``-side reset, which ``presetn`` also asserts, is
       cleared by an APB reset, and the off user comes back in while the
       canceller runs on. No run sweeps the map or applies ``presetn``
       with a USER_CTRL bit set, and the equivalence check of the change
       compares the patched RTL with its own resynthesis, not with the
       netlist made in the spare cells.
     - low
     - The interface states that USER_CTRL answers at 0x028 to 0x02B only
       and that every address from 0x02C ends with an error. The spare plan
       decodes all ten bits, keeps the error term exact and joins the
       user_off resets to the core reset net of CTRL.enable. The netlist
       made in the spare cells is proved equal to the patched RTL, resets
       included.
     - address sweep of the regs run: a read of every word address from
       0x000 to 0xFFC at byte offsets 0 and 3 and a write of 0xFFFF_FFFF to
       every address from 0x02C, each checked for ``apb_pslverr`` and read
       data, with CTRL, USER_CTRL and the counters unchanged after the
       writes; USER_CTRL = 0xA0 kept through an APB reset in traffic;
       mutants for a four-bit decode, an unchanged error term and the
       bridge's reset on user_off
   * - UO-13
     - The committed specification and interface describe the draft. The
       interface's register map gives CTRL[11:8] as user_off and has no
       row at 0x028, and its STATUS row and six rows of section 4 name
       CTRL.user_off or a CTRL write. The specification names
       CTRL.user_off in sections 7.3, 7.4, 7.5, 8.3, 10 and 11.3, has the
       software confirm the field by reading CTRL back, and gives the
       register map as release 2.0's other than CTRL[11:8]. Section 13.7
       says that release 2.1 is not made in metal alone, with figures
       (47 cells, 12 flops, 15 groups) from the CTRL[11:8] mapping, on
       which the change's goal of at most 116 rerouted nets also rests.
       Section 12.1 does not name USER_CTRL, and section 18 gives CTRL
       accesses after each reset and 22 mutants caught. A check written
       from this text expects an error at 0x028, as the regs run does
       (UO-7).
     - low
     - Every such place names USER_CTRL.user_off and USER_CTRL writes, and
       the interface adds the USER_CTRL row of UO-8. Section 12.1 names
       USER_CTRL among the registers that ``rst_n`` clears and
       ``presetn`` keeps. Section 13.7 and the rerouted-net goal take the
       figures of the spare plan run again on the moved logic, and
       section 18 gives the passes of UO-7 to UO-12.
     - text only; the regs run reads USER_CTRL's reset value and the
       error at 0x02C

These cases were worked and found sound. CTRL writes performed in each cycle
from m - 4 to m + 1, setting and clearing the bit of the last user missing
and of a READY user, give the outcome of section 11.3 and the interface row.
A write in m - 3 or earlier reaches the MAC in full, one in m - 2 only its
users, and one in m - 1 or later the next MAC. A bit set for the last user
missing in cycle w starts the MAC at w + 3. ``go_next`` in m - 3 reads the
same multiplexer output that ``users_ready`` holds in m - 2, so the decision
always follows its prediction. Coefficient words accepted up to m - 3 are
counted in the mask with no mismatch in any swept cycle. A bit set while
the user's slot is IN_USE leaves ``inuse_valid``, which loads only at
``mac_go``, so the slot is read to the end and freed at the MAC end. With all
four bits set, every MAC starts at phase 1,067 with zero on the down bus and
STATUS[16] at 0. Admission closes at phase 1,064, or from phase 280 by the
late-admission rule, and the restart strobe reaches the pins at phase 1,729
at the earliest. A bit cleared in mid-block before the MAC makes the MAC wait
for that block or for the deadline. An off user's words pass the FIFO and
the banks as before, and its unread slot leaves the bank free for writes. A
core reset clears ``user_off`` with ``users_ready``, and a CTRL write cut by
either reset lands whole or not at all, with its three fields together. A
write that sets CTRL.enable and a user bit together restarts as before, and
the bit acts from the MAC of block 0. A write in m - 2 that changes both
CTRL.antenna_off and CTRL.user_off reaches the users of that MAC and the
mask of the next, as the rows give. A write whose ``apb_pready`` precedes
``mac_start`` by three cycles or more was performed well before m - 3, and
BLOCK_COUNT steps in cycle m, when STATUS[7:4] also holds the MAC. Every
latency in the worked streams, off users' blocks included, stays within
2,442 cycles.

Rows UO-7 to UO-13 come from a later review of the move of the field from
CTRL[11:8] to USER_CTRL at offset 0x028, [7:4], made so that the change
uses only write-data and address bits that the bridge of release 2.0
already captures. The moved patch was read against the bridge and the
register file, the patched register file and the bridge were run on their
own in the simulator, and the patched regs run was run on the moved RTL.
The fixes of these rows are those that the specification, the interface,
the patch set and the spare plan take for the move.

These cases of the move were found sound. The register file loads
user_off only on a write to word address 10, from ``acc_wdata[7:4]``, and
``user_off_next`` is that load's multiplexer output, so the three read
points of section 11.3 and the writes from m - 4 to m + 1 behave as in the
draft, with USER_CTRL in place of CTRL. A CTRL write, with bits 11:8 set or
not, leaves user_off, and a USER_CTRL write leaves CTRL.enable and
CTRL.antenna_off. A read-modify-write of either register therefore cannot
undo the other, whereas in the draft a CTRL write from release 2.0 software
cleared every user bit, and a restart by CTRL.enable keeps the users off.
No two accesses are performed in one cycle. Reads of 0x02C, 0x068, 0x428
and 0xA28 end with an error and read 0, writes there change nothing, and
0x029 to 0x02B reach USER_CTRL. No counter clear decodes address 10, so a
write to 0x028 clears no counter, and the bench's counter loops end at
0x024. A core reset during a USER_CTRL access ends it with an error and
leaves USER_CTRL at 0 whether or not the write was performed. An access in
the first ``pclk`` cycle after ``presetn`` rises is performed, and USER_CTRL
is kept through ``presetn`` while its flops are on the core reset
(UO-12). STATUS and USER_CTRL are read in separate accesses, as STATUS and
CTRL were, so the BLOCK_COUNT rule of section 11.2 applies unchanged.


6 Release 3.0 change
====================

This section reviews release 3.0 as given in the specification and in
Moosilauke-FDIC Interface. The release adds SCRATCH at 0x02C, holds
USER_CTRL.user_off in the base, defines the cycles of the spectrum buffer,
the deadline bit and ``coef_ready`` that were left open, and lays out the base
layers of sections 13.6 and 13.7 for later changes in metal. The RTL under
review holds USER_CTRL but not yet SCRATCH, so SCRATCH was taken from the
text as a 32-bit register at word 11, loaded in the access cycle of a write
through its own clock gate and cleared by the core reset. Every case was
worked cycle by cycle from the registers of the bridge, the register file,
the reset control, the scheduler, the spectrum buffer and the coefficient
control. Cycles count at the partition pins, with m the cycle of
``mac_start``, A the access cycle of a write and R the cycle in which a
restart strobe is at the pins. Some cases were also run in the simulator.
The regs run was run on a copy of the RTL with SCRATCH added as specified,
the scheduler and the spectrum buffer were run on their own with streams
placed against the deadline and against a MAC, and the bridge was run alone
with back-to-back accesses at five clock phases. No layout of release 3.0
exists yet, so the base layers were worked from the floorplan scripts, the
earlier layout records and the kit's LEF.

The faults found are listed below, with the fix proposed for each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Section 18 and the regs run still take 0x02C as the first unmapped
       address. On the RTL with SCRATCH added, the regs run fails in the
       simulator with 6 errors. The map reads of 0x02C and 0x02F and the
       read and write of 0x02C end with ``apb_pslverr`` = 0, and the map
       write of 0xFFFF_FFFF to 0x02F ends without error and leaves SCRATCH
       at 0xFFFF_FFFF. No run writes a value to SCRATCH and reads it back,
       so a bridge with ``hold_wdata[8]`` or ``acc_wdata[31]`` stuck at 0
       passes every run, although those bits are the reason for SCRATCH.
       The write-data mutants act on CTRL.antenna_off alone,
       ``error_cleared_02c`` now describes the correct design, and
       ``decode_02c`` puts USER_CTRL on SCRATCH's word. No pass tells
       release 2.1 from release 3.0 by the probe of Moosilauke-FDIC
       Interface, section 3.2.
     - high
     - Section 18 and the regs run take 0x030 as the first unmapped address
       for the address sweep, the map writes and the unmapped list. A
       SCRATCH pass reads 0 at 0x02C to 0x02F after each reset, writes a
       walking one and a walking zero over all 32 bits at byte offsets 0
       to 3 in turn and reads each back, keeps a value through ``presetn``
       in traffic and reads 0 after ``rst_n``. The probe pass adds a
       SCRATCH read between two CTRL reads, during ``rst_n`` and in each
       of the first three ``pclk`` cycles after it. Mutants are added for
       a write-data bit stuck in each byte above bit 7 on both sides of
       the bridge, a decode of word 11 on four address bits, an error term
       left at word 11, SCRATCH on the bridge's reset and its gate enabled
       by any write or by a read. The two 0x02C mutants move to 0x030.
     - regs run: the register table, each SCRATCH bit written 1 alone and
       0 alone, the sweep with 0x030 unmapped and the probe on SCRATCH;
       the register monitor of every run; 13 SCRATCH mutants and the two
       moved to 0x030, all caught (B06)
   * - R3-2
     - STATUS[16] was to be defined for a last user that becomes READY in
       the deadline decision cycle, but the interface still reads "last MAC
       started at the deadline". The RTL and the model set the bit when the
       decision at phase 1,258 is taken without the early start term. Run
       in the simulator with users 0 to 2 READY early, user 3's pair 127
       accepted at phase 1,255 makes the decision find all four READY, the
       MAC starts at phase 1,260 and STATUS[16] reads 0. Accepted at phase
       1,256 or 1,257, the block is still taken (STATUS[7:4] = 1111), the
       MAC starts at 1,260 and STATUS[16] reads 1. Accepted at 1,258, the
       word is dropped and STATUS[16] reads 1 with STATUS[7:4] = 0111. A
       check written from the text expects 1 in all four cases.
     - medium
     - The RTL is kept. The STATUS row of the interface and section 8.3
       define [16] as the RTL has it: 1 when, in the decision cycle m - 2,
       a user whose user_off bit is 0 held no READY block or a partition's
       registered ``fft_done`` was low, and 0 otherwise, at phase 1,258
       too. Section 8.3 gives the bit against the acceptance phase of the
       last word, READY for the decision three cycles later. The model no
       longer flags a MAC whose last block is READY for the decision at
       phase 1,258, and the generator no longer refuses such a case.
     - latency run, deadline_bit pass: user 3's pair 127 accepted at
       phases 1,255 to 1,258 of blocks 1 to 4, m at 1,260 in each,
       STATUS[16] 0, 1, 1, 1 and STATUS[7:4] 1111, 1111, 1111, 0111 read
       in m, and the output, compared with the model (B07). Mutants
       ``deadline_bit_late`` and ``deadline_bit_next`` are caught
   * - R3-3
     - The new cycles are not followed by the model that every run is
       compared with, and section 18 gives no run for them. The port model
       frees the IN_USE slots in an open cycle from m + 643 to m + 660,
       which leaves out the m + 639 of section 7.3, and takes the input
       FIFO to have room. In the simulator, users 0 to 2 hold IN_USE slots
       in bank 0 and user 3 in bank 1, and user 3 sends its next block from
       m + 4, so its words go to bank 0, which the MAC reads in three of
       every five cycles. The port holds more than six words from m + 58 and
       refuses 51 offers for room before the reads end. The model takes each
       of them at the hold's rate, so a case with this stream fails the
       comparison of acceptance cycles. No run offers a pair 0 in m + 637
       and m + 638, a pair-127 word in m - 3 to m, or a coefficient word in
       the cycle R of a restart strobe after a core reset (the restart run
       checks phases 279 and 280).
     - medium
     - The model holds the capture register, the eight-word FIFO with the
       room rule of section 7.6, the read schedule m + 5p + u, the bank
       rule of section 7.2 and the release in m + 639, and the case
       generator drops the MAC end and the FIFO from its open cycles.
       Section 18 adds to the users run a FIFO pass with the stream above
       and a MAC-end pass with pair 0 offered in m + 637 and m + 638 before
       that stream, to the latency run pair-127 offers in m - 3, m - 2,
       m - 1 and m, and to the restart run a coefficient word offered in R
       after each core reset, with ``coef_ready`` checked from R - 1 to
       R + 1.
     - users run (slot_free and pair_hold passes, every acceptance cycle,
       MAC start, STATUS and counter compared with the model), restart run
       (``coef_ready`` from R - 1 to R + 1 after each core reset), nine
       mutants caught (B05)
   * - R3-4
     - The top's planning case cannot end PLAN OK under the rules of
       section 13.7.2. It hangs a nor2 on the nets of ``apb_paddr[1:0]``.
       Pins 265 and 266 (x = 2,215.20 and 2,223.36 um) lie over the third
       SRAM of the row (x 1,649 to 2,352 um, top edge at y = 144.53 um), so
       each net runs at least 144.5 um on TopMetal1 to its diode in the
       lowest row north of the pin, at least 237 um² at the 1.64 um width.
       The layers rule refuses a net with wiring above Metal4 that the
       change routes again, which every port net has, while the pins rule
       accepts the same port because its net reaches the diode below
       Metal5. The antenna rule adds the net's wires and counts no diode, so
       one nor2 input (0.2418 um²) reads at least 980 against the bar of
       170, and a spare buffer cannot split the net, since the TopMetal1
       part lies before any new gate (1,112 on a buf_2 input). Section
       13.7.1 says that the diode protects these gates, as the strict check
       finds, because the diode is joined on Metal1 below every layer of
       the new wires.
     - medium
     - The layers rule refuses only new or rerouted wiring above Metal4. A
       net with wiring above Metal4 is joined by a new branch from one of
       its pins below Metal5, with its existing wires held, which also
       covers an ``acc_wdata`` net that the router takes to Metal5. The
       antenna estimate counts a diode as the strict check does. A net
       part judged at or above the layer on which it first joins a diode
       takes 85 % of the with-diode limit (Ant.e), and the new branch
       below that layer is held to 170. The plan's selftest adds a gate on
       an unread input's net, which must end PLAN OK, and the same gate on
       a copy of the net without its diode, which must be refused.
     - top planning case on the routed release 3.0 top ending PLAN OK
       (E05), and the plan's selftest
   * - R3-5
     - ``rst_n`` asserted while a SCRATCH read is answered. The ``pclk``
       side's view of the core reset (``apb_core_up``) is cleared
       asynchronously by ``rst_n``, and ``apb_pready``, ``apb_pslverr`` and
       ``apb_prdata`` are combinational from it. SCRATCH holds
       0xFFFF_FFFF, and the read's ``apb_pready`` cycle presents
       ``apb_pslverr`` = 0 and the data. ``rst_n`` falls 1 ns before the
       ``pclk`` edge that ends that cycle. The answer term falls and the
       refusal rises, so ``apb_pslverr`` rises and the 32 data bits fall
       within the last nanosecond before the master samples them, against
       the 12.5 ns output budget. The master can take ``apb_pslverr`` = 0
       with some data bits at 0, a value that is neither the one written
       nor 0, which the interface row for a SCRATCH write and read rules
       out. A waiting access sees ``apb_pready`` and ``apb_pslverr`` rise
       together in the same way. The RTL simulation cannot show it, since
       its reset edge reaches the outputs in no time.
     - medium
     - The ``pclk`` side takes the core-reset view through one more
       register on ``pclk`` (``core_up``), and the refusal, the answer and
       the branch that holds the request toggle at zero read that register.
       The three outputs then change only at ``pclk`` edges, except that
       ``presetn`` holds them low. The register falls at least one edge
       before the acknowledge synchronizer can show the core side's reset
       of ``ack_toggle``, so no stale answer is taken. An access waiting at
       ``rst_n`` ends one ``pclk`` cycle later than before, and section 4 of
       the interface gives up to four ``pclk`` cycles after ``rst_n`` rises.
     - reset path check (``make reset-paths``): no timing path from
       ``rst_n`` to the 34 APB outputs on the synthesized netlists, 34 on
       release 2.0's; core_reset run
   * - R3-6
     - ``presetn`` alone asserted close to the ``clk`` edge that starts the
       access cycle of a SCRATCH write. ``bridge_rst_n`` follows
       ``presetn`` asynchronously, so the request synchronizer and
       ``req_seen`` clear, and ``request`` falls at an arbitrary time.
       ``request`` enables the access gate, which loads ``acc_write``,
       ``acc_addr`` and ``acc_wdata``, and is the D input of ``acc_valid``.
       The gate's latch and ``acc_valid`` can resolve apart, so that
       ``acc_valid`` is 1 for a cycle while ``acc_addr`` and ``acc_wdata``
       still hold the access before. When that was a write to BLOCK_COUNT,
       the counter is cleared a second time and SCRATCH keeps its old
       value. In the access cycle itself ``acc_valid`` clears
       asynchronously while SCRATCH, CTRL, USER_CTRL and the counter clears
       sample it, because ``presetn`` does not reset them, so SCRATCH's gate
       can give a runt pulse and load part of the 32 bits. The interface
       states that a write cut by ``presetn`` lands whole or not at all,
       which section 5 took as sound from the RTL alone.
     - medium
     - ``presetn`` no longer reaches the ``clk`` side, and
       ``bridge_rst_n`` becomes the core reset alone. On the ``pclk`` side
       the APB reset reaches ``in_access``, ``sent`` and ``answered``
       through a two-stage synchronizer as a synchronous clear, so no
       register of the bridge changes at the edge at which ``presetn``
       falls, and it only holds the three outputs low. The request toggle
       and the acknowledge synchronizer are cleared only while the core is
       in reset, and the acknowledge is taken when ``ack_sync`` equals
       ``req_toggle``, so ``ack_seen`` is gone. The ``pclk`` side captures
       no access until ``ack_sync`` equals ``req_toggle``, so an access in
       flight is performed once, whole, and its answer is dropped. Section
       4 of the interface and section 12.1 of the specification give this
       outcome.
     - reset path check: no timing path from ``presetn`` to a ``clk``
       register, 24 register pins on release 2.0's netlists; apb_reset run
       with ``presetn`` alone in each cycle of CTRL and SCRATCH writes;
       sign-off's crossings check
   * - R3-7
     - SCRATCH holds 0x1234_5678. A write of 0xFFFF_FFFF is performed in
       cycle A, and ``rst_n`` is asserted in A + 1, before the acknowledge
       reaches ``pclk``. The access ends with ``apb_pslverr`` = 1, and
       SCRATCH then reads 0, not the value it had, as section 3.2 of the
       interface says a write ending with an error leaves it.
     - low
     - The interface states that a write ending with ``apb_pslverr`` = 1
       has no lasting effect, and that SCRATCH then reads 0, because the
       core reset that caused the error clears it.
     - text; SCRATCH pass of the regs run with a core reset in A + 1
   * - R3-8
     - Section 18 still describes release 2.1's testbench and model as a
       patch in ``eco/eco2/``, with its mutants there and caught by
       ``make eco-rtl-mutants``. The fold removed the patch set and that
       target, and its mutants now stand with the others in
       ``tests/mutants/``. The list of runs gives no user_off passes of the
       base regs run.
     - low
     - Section 18 gives the USER_CTRL passes as part of the base regs run,
       names the mutants in ``tests/mutants/`` and the target that runs
       them, and gives the count.
     - text only
   * - R3-9
     - The partition's planning case leaves out a window "in which every
       sample magnitude stays below 4,096". An antenna sample is 12-bit I
       and Q, so every sample is below 4,096 and every window would be
       quiet. ``window_peak[14:12]`` is 0 only when every I and Q component
       lies from -256 to 255, which is the stage-0 input v = {I12, 4'b0}
       of section 4.1 below 4,096 by the function mag().
     - low
     - Section 13.7.3 gives the bound in sample units, every I and Q of the
       window from -256 to 255.
     - text
   * - R3-10
     - The interface row for spectrum words against a MAC start says that a
       pair-127 word accepted in m - 2 or m - 1 is dropped and counted, and
       its block counted late. For a user whose USER_CTRL.user_off bit is
       set, the word is discarded at the port without a count, as the row
       for such a user and section 7.4 give, and a word that its FILLING
       slot does not expect has no block to count.
     - low
     - The row names a user whose bit is 0 and whose FILLING slot expects
       pair 127, as section 7.4 does.
     - text only

These cases were worked and found sound. The register map answers at every
byte address from 0x000 to 0x02F with the register of its word, and from
0x030 with an error, read 0 and no write, with SCRATCH and USER_CTRL reset
to 0 by the core reset and kept by the APB reset. The probe of section 3.2
tells release 2.0, 2.1 and 3.0 apart whenever both CTRL reads end without
error and agree, because a core reset between them clears CTRL. The folded
USER_CTRL behaves as in release 2.1. The decision in m - 2 reads
``user_off_next`` of m - 3 through ``users_ready``, the users taken in
m - 1 read the bit after m - 2, and the port reads the bit after t - 1, so
writes from m - 4 to m + 1 give the table of the interface. Accesses made
back to back were performed 17 or 18 ``clk`` cycles apart at each of the
five clock phases run, within the 16 to 19 that the order of CTRL and
USER_CTRL writes relies on. The IN_USE
slots are read up to m + 638 and freed in m + 639, so a pair 0 accepted in
m + 638 finds them FREE. A pair-127 word is taken from phase 540 to m - 1,
is dropped when taken in m - 2 or m - 1, and makes its block READY for the
decision three cycles after its acceptance. The FIFO never holds more than
eight words under the room rule of six, and no word is lost when it fills.
After a core reset ``coef_ready`` is high up to A + 2, low in R = A + 3
alone and high again from phase 1, and a set in progress keeps it high in
R. An access in the first ``pclk`` cycle after either reset, and one cut by
both resets together, ends as section 4 of the interface gives, in the
RTL. The spare figures hold: 12 cells a group, 288 and 480 cells, 3,876 and
6,459 um², 1.19 % and 1.83 % of cell area, 106 and 148 um from a grid
cell's centre to its group, and 14 low and 4 high tie pins on two and one
ties. Apart from R3-4, the top's case fits the base. Its ``pclk`` flop,
multiplexer and nor2 take one ``pclk`` group in chain 8, its two ``clk``
flops take grid flops on ungated leaves with multiplexers selected by the
enables of the hold and access gates, ``align_check`` takes the core reset,
and the crossing from ``hold_aligned`` is qualified as ``hold_addr`` is.
The partition's case needs no clock, reset or chain and fits in gates.

The review did not work the timing of the new paths (SCRATCH's gate enable,
the spare multiplexers on the gate enables and the write suppression), the
east partitions' budgets, the route margin at the coefficient SRAM, or IR
drop, EM and clock slew. It could not check whether the routed netlist
holds two decode nets that select word 12 alone, how many groups the
planning cases take, or the fanout of the enables they join, because no
layout of release 3.0 exists. Whether every grid group's flop takes
``clk`` when its nearest register is one of the larger set of ``pclk``
registers that SCRATCH keeps beside the bridge was also left to the layout
check.


7 Release 4.0 change
====================

This section reviews release 4.0 as section 20 of the specification gives
it: a speed grade at 122.88 MHz (``clk`` 8.138 ns) served by one layout,
implemented at 8.138 ns, with the RTL, the ports, the SRAMs and the register
map of release 3.0. Every case was worked at 8.138 ns against the
specification, Moosilauke-FDIC Interface, the constraints and the RTL, with
cycles counted at the partition pins as in section 6 of the specification.
The timing figures are those of T01, the routed layouts of release 3.0 timed
at 8.138 ns by sign-off's timing of both levels and by flat timing, and of a
diagnosis timing of the partition alone in T01. No layout was made or timed
for this review. Three simulations were run on the RTL: the twelve runs of
the testbench with ``clk`` at 8.138 ns and ``pclk`` at 25 ns, a copy of the
testbench with the antenna samples 16 cycles apart at 8.138 ns, and the APB
bridge alone with 20 back-to-back accesses at 8.68 and at 8.138 ns, from 18
``pclk`` phases each. The port budgets, the SRAM paths, the OCV of the
H-tree, the reset and crossing bounds, IR drop and electromigration were
worked by hand from T01 and S12.

The faults found are listed below, with the fix proposed for each.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - The partition is closed to the setup aim of section 20.3 (+0.10 ns)
       in its own sign-off, and flat timing then fails. On the same MAC lane
       path (``u_mac.u_lane0.p_ri[0]`` to ``term_im[24]``) T01 reads
       +0.346 ns in the partition's sign-off and +0.063 ns in flat timing,
       0.283 ns less, and S12 read +0.888 and +0.605 ns at 8.68 ns. A
       partition at +0.10 ns therefore reads about -0.18 ns flat, and T01
       already misses the flat aim by 0.037 ns. Timed alone with the same
       netlist, parasitics and constraints, the partition reads +0.346 ns
       with the cell library that sign-off reads, the flow platform's, and
       +0.080 ns with the kit's copy in ``libs.ref``, which flat timing
       reads. The library thus makes 0.266 ns of the gap, and the longer
       clock path of flat timing the rest. Flat timing also reads the kit's
       512x64 view, where sign-off reads its copy of the platform's.
     - high
     - Taken in another form. The layout flow and flat timing keep the
       kit's cell library, revision 0.1.4, against the platform's 0.1.3
       that sign-off reads. It is the newer and the slower of the two on
       these paths, so flat timing stays the stricter reading, and the
       layout is closed to it: the partition's last setup repair goes
       0.1 ns past its constraints, which read with the kit's library
       (R12).
     - flat timing of S14 at 8.138 ns: setup +0.349 ns against the aim of
       +0.10 ns; the MAC lane path no longer the worst (T01, R12)
   * - R4-2
     - The sign-off configurations of the faster grade, ``fdic_122m`` and
       ``fdic_part_122m``, take ``design.json`` and
       ``designs/fdic_part.json``, whose ``clk`` is 8.68 ns, and sign-off
       adds the first clock's period to every bench run. The bench, the
       gate-level runs and the mutants of the 122.88 MHz grade therefore
       run at 8.68 ns, where a ``pclk`` cycle holds 2.88 ``clk`` cycles, and
       never at 8.138 ns, where it holds 3.07 and an APB access can take one
       ``pclk`` cycle fewer (R4-5). Run on the RTL with ``+period_ns=8.138``,
       all twelve runs pass, with a largest latency of 2,440 cycles and
       ``block_cycles`` of 1,920, so the fault lies in the configuration
       alone.
     - medium
     - Each configuration of the faster grade names a design description of
       its own (``designs/fdic_122m.json``,
       ``designs/fdic_part_122m.json``), equal to the base one except for a
       ``clk`` period of 8.138 ns.
     - S14: the bench and gate-level runs of ``fdic_122m`` and
       ``fdic_part_122m`` with ``+period_ns=8.138`` in every run, and CI's
       check of the descriptions against the base ones (C07)
   * - R4-3
     - At 122.88 MHz the receive hub sends a sample every 16 cycles, so a
       block takes 2,048 cycles. Section 6 still gives 1,920 cycles as the
       time of 128 samples at 7.68 Msps (at 8.138 ns that is 15.6 us, or
       8.19 Msps), section 8.1 calls 15 cycles the nominal rate, and
       sections 9 and 17.2 derive their figures from 1,920. The locked
       testbench fixes the spacing at 15, and the cases of the spectrum
       port model (the deadline_bit, slot_free and user_off passes) hold
       offer cycles placed on 1,920-cycle frames, so no run exercises the
       schedule at the grade's nominal rate. In a copy of the testbench with
       16-cycle spacing at 8.138 ns, the passes placed by frame phase give
       every output sample equal to the model in all twelve runs, latencies
       up to 2,440 cycles and ``block_cycles`` of 2,048, which only the
       bench's own line at 1,920 refuses. The passes placed by the port
       model fail: the deadline_bit pass has 896 samples wrong and reads
       3,666 to 4,111 cycles of latency in blocks 6 to 9, because its offers
       keep the cycles of 1,920-cycle frames, run 128 cycles a frame ahead
       of the 2,048-cycle frames and reach other MACs than the ones they
       were written for.
     - medium
     - The RTL is kept. Section 6 gives the schedule at both nominal
       spacings: a block of 1,920 or 2,048 cycles, new sample i at phase
       15(i + 1) or 16(i + 1), a stage-0 margin of 11 or 12 cycles, and the
       last MAC read 15 or 143 cycles before the next strobe. Section 17.2
       gives the sustained rate of each grade, and section 9 the stall that
       can first drop a block, 1,794 or 2,050 cycles. A simulation of the
       project's own in ``tests/`` runs the passes placed by frame phase at
       16-cycle spacing and 8.138 ns, with the spectrum port cases written
       again by the model for 2,048-cycle frames.
     - B09: every output sample and every word's acceptance cycle equal to
       the model, largest latency 2,440 cycles, block time 2,048 cycles, in
       CI and ``make signoff``
   * - R4-4
     - Section 14.4 bounds every path into a partition input to half the
       period less 1.34 ns and says that the view's setup at the pin, at
       most 0.45 ns, leaves the top 0.9 ns or more. At ``rst_n`` the view's
       setup is the partition's reset tree, 1.655 to 1.731 ns in T01, so at
       8.138 ns the top keeps 2.729 - 1.655 = 1.074 ns (``u_part1``) down to
       0.999 ns (``u_part2``) for its last reset stage, the test-mode
       multiplexer and the route to the pin. The route to ``u_part1`` takes
       0.960 ns, which leaves +0.114 ns, the top's worst setup path and only
       0.014 ns above the aim of section 20.3 (+0.385 ns at 8.68 ns in S12).
       Flat timing gives the same path +3.83 ns, so the margin is the
       bound's alone.
     - low
     - Fixed at the cause. The partition's constraints let ``rst_n`` arrive
       the period less 2.0 ns after the mean clock arrival, so that its
       reset tree is built to about 1.3 ns instead of 2.5 ns and the view's
       setup at the pin falls (R09). Section 14.4 states the case. The bound
       is kept.
     - S14: the top's worst setup path at 8.138 ns is the down bus into
       ``u_part1`` (+0.361 ns), and no ``rst_n`` path is among its worst
   * - R4-5
     - Section 11.3 and section 4 of the interface give back-to-back APB
       accesses as performed 16 to 19 ``clk`` cycles apart. At 8.68 ns an
       access always takes six ``pclk`` cycles, and the bridge run alone
       performs them 17 or 18 cycles apart at each of the 18 phases. At
       8.138 ns the first ``clk`` edge after the capturing ``pclk`` edge can
       fall within 0.59 ns of it. The acknowledge then toggles three
       ``clk`` periods (24.41 ns) later, before the next ``pclk`` edge, and
       the access takes five ``pclk`` cycles. The accesses are then 16, 18
       or 19 cycles apart, and 15 to 20 when a synchronizer takes its later
       edge.
     - low
     - The text gives the spacing for each grade, 16 to 19 cycles at
       8.68 ns and 15 to 20 at 8.138 ns. No rule depends on it, since
       software makes both writes after BLOCK_COUNT steps and the next MAC
       starts at least 1,727 cycles later.
     - the review's simulation of the bridge alone at both periods over 18
       ``pclk`` phases; text only
   * - R4-6
     - The clock-ratio rule of the bridge proof gives its reason for
       8.68 ns against 25 ns alone. At 8.138 ns three or four ``clk`` edges
       fall strictly between two ``pclk`` edges (25 / 8.138 = 3.07). The
       rule assumes two or more and no upper bound, so the proof covers both
       grades, and only its comment is wrong for the faster one. The
       reset-length rule (11 ``clk`` and 3 ``pclk`` edges in 100 ns) also
       holds, with 12 ``clk`` edges at 8.138 ns.
     - low
     - The rules take the period from ``CORE_PERIOD`` and derive their edge
       counts from it, two and 11 at 8.68 ns and three and 12 at 8.138 ns.
       The rule of two edges, which section 20.2 states, holds for any core
       period under 12.5 ns.
     - M04: the proofs with the edge counts derived from the period, proved
       at 8.68 and 8.138 ns
   * - R4-7
     - Flat timing splits each path from a partition output at 0.420 ns
       after the mean clock arrival (T01, and S12 before it), while the
       partition's constraints and section 14.4 hold the outputs 0.3 ns.
       The script reads 0.3 from the partition's constraints and then reads
       the top's constraints in the same Tcl scope, whose
       ``output_hold`` of 0.42 replaces it. The partition's output side for
       hold therefore reads 0.12 ns less than its budget gives, and the
       top's side 0.12 ns more. At the fast corner the top's sides of 0.410
       to 0.546 ns would read 0.290 to 0.426 ns, still above the +0.05 ns
       of section 20.3.
     - low
     - The script keeps the partition's value under a name that no
       constraint file sets, and prints the value at which it splits.
     - S14's flat timing at both periods, whose budget heading gives
       0.300 ns out
   * - R4-8
     - Several figures hold at 8.68 ns alone but read as general. The
       interface gives ``clk`` an 8.68 ns period (section 1.1) and every
       partition budget as 4.34 ns (section 2.1), against 8.138 and
       4.069 ns in the faster grade. The specification says that about
       7.9 ns of logic and wire remain in a cycle (section 14.1), which is
       8.02 ns at 8.68 ns and 7.50 ns at 8.138 ns (section 20.2), that every
       multiplier is pipelined for 8.68 ns (section 3.5), and that 100 ns
       are 12 ``clk`` cycles of 104 ns (section 12.2), while at 8.138 ns
       12 cycles last 97.7 ns. Moosilauke-FDIC Integration gives the
       8.68 ns period in its opening, the 4.34 ns scan budgets in section
       5.1 and the 8.68 ns bound on ``rst_n`` and ``presetn`` in section
       5.2.
     - low
     - Each of these figures is given for both grades or taken from the
       table of section 20.2. Section 12.2 keeps 100 ns as the rule, which
       13 ``clk`` cycles (105.8 ns) meet at 8.138 ns. The testbench already
       holds each reset for 100 ns at that period.
     - text only

These cases were worked and found sound at 8.138 ns.

- Ports, with the delays of the 115.2 MHz grade (T01, top sign-off, slow
  corner). The worst input path has +1.024 ns (``usr_pair`` into the
  ``usr_ready`` register), the antennas +2.098 ns, the coefficients
  +2.526 ns and ``out_ready`` +1.446 ns. The outputs have +1.341 ns
  (``usr_ready``), +1.794 ns (``out_data``), +2.164 ns (``coef_ready``) and
  +1.124 ns (``scan_out`` in ``func``), and the APB ports +9.74 ns or more.
  The worst input hold is +0.081 ns at the fast corner (``ant3_data``).
- Partition budgets of 4.069 ns each side. In flat timing every setup side
  has +0.619 ns or more (the partition's side at ``rst_n`` in ``u_part2``)
  and every hold side +0.090 ns or more (the top's side into ``u_part0`` at
  the fast corner), against +0.30 and +0.05 ns. Under the 2.729 ns bound the
  down bus has +0.555 ns (``dn_data`` of ``u_part3``).
- OCV on the unshared branches. The top's and the partitions' branches part
  at the crossing of the channels, 1.32 ns from the pin at the slow corner
  and about 0.49 ns at the fast corner. At the slow corner 1.63 ns (top) and
  1.67 ns (partition) are unshared, so 5 % costs 0.165 ns of setup, and at
  the fast corner about 0.70 and 0.75 ns give 0.07 ns of hold, both within
  the 0.3 ns of section 14.3 and independent of the period. The worst hold
  across a boundary is +0.227 ns at the fast corner. Flat skew is 0.534 ns
  (slow) and 0.248 ns (fast), the longest insertion 3.075 ns, and the
  partitions' register arrivals lie within 1 ps of each other at both
  corners.
- SRAM reads. The 512x64 macro's clock to output reads 6.809 ns with the
  derate, and the capture registers beside it have +0.455 ns (spectrum bank
  0), +0.566 ns (bank 1) and +0.531 ns (coefficient memory) of the 1.05 ns
  of section 20.2. The 256x32 reads have +1.140 to +1.756 ns.
- MAC lane. The one-cycle accumulate (``acc_re`` from ``tm_first``) has
  +0.603 ns in the partition's sign-off, and R4-1's gap leaves it about
  +0.34 ns flat. The worst lane path, the complex sum with its shift into
  ``term_im``, lies before the loop. The multipliers have +0.477 ns and
  the FFT butterfly +0.596 ns.
- Crossings and resets. Under the 8.138 ns bounds the worst ``pclk`` to
  ``clk`` path has +6.960 ns (``hold_wdata`` to ``acc_wdata``), the worst
  ``clk`` to ``pclk`` path +7.046 ns (``core_rdata`` to ``answer_data``),
  and ``rst_n`` and ``presetn`` +6.06 ns or more to their first stages. The
  held access is captured at least two ``clk`` periods (16.3 ns) after the
  request toggles, and the read data two ``pclk`` periods after the
  acknowledge. After ``rst_n`` rises no request toggles before 75 ns,
  while the ``clk`` side leaves reset within five cycles (40.7 ns). A reset
  of 100 ns covers the bridge's handshake of two ``pclk`` and two ``clk``
  cycles (66.3 ns). All twelve runs of the testbench pass on the RTL at
  8.138 ns.
- Hold at the fast corner, which does not depend on the period: +0.065 ns
  in the partition and +0.056 ns flat, both at the read address of the
  sample memory, and +0.081 ns at the top, at the ``ant3_data`` port.
- Schedule at 16-cycle spacing, from the RTL. The frame strobe counts
  samples, not cycles, and ``frame_ok`` needs 128 in each frame. Window
  index i is read 12 cycles or more before new sample i overwrites it. The
  MAC deadline (phase 1,260) and its last read (phase 1,905) stay, 143
  cycles before the next strobe. The pair-127 hold (phase 540 to m - 1)
  and coefficient admission (closed from phase 280) count phases, and a
  set can start in a window of 408 cycles or more after the latest MAC's
  reads. The output sends one sample a cycle with no pacing by samples.
  The latency bound stays 2,442 cycles. The phase counter reaches 2,047,
  its saturating value, in the last cycle of a 2,048-cycle frame, and in a
  longer frame every comparison that reads it (against 15, 278, 538, 1,064
  and 1,257) keeps the value that it has at the end of a nominal frame.
- IR drop and electromigration. Scaled by 8.68 / 8.138 = 1.067 from S12,
  the static drop is about 0.058 and 0.062 % in the partition and 0.127
  and 0.126 % at the top, against 2.0 and 1.0 %, and the worst wires are at
  0.139 (partition) and 0.200 (top) of the DC limit.

The review did not work the hold buffer share, the tap report, clock slew
or the antenna ratios of the layout at 8.138 ns, which does not exist yet,
nor the timing of the planning cases of section 13.7.3 at that period. No
gate-level simulation was run at 8.138 ns and no proof was run again.
