.. ============================================================================
.. releases.rst
.. Releases of the canceller up to 4.0
.. ============================================================================

===============================
Moosilauke-FDIC Release History
===============================

Moosilauke-FDIC was released six times before release 4.1. Each release is
a commit on main, and each stays buildable from its own release commit, in
a folder of its own with an empty build folder. The current release, its
targets and its commands are given in the README.

1 Releases
==========

The table gives each release with its release commit and the runs that
signed it off and handed it off.

=======  ====================================  ===================  ===================
Release  Release commit                        Signed off           Handed off
=======  ====================================  ===================  ===================
4.0      "Release 4.0"                         S14 at e36a30d       H08 at e36a30d
3.0      "Release 3.0"                         S12 at 702710e       H07 at dffd130
2.1      "Release 2.1 in the spare cells"      S11 at 56c79a1       H06
         (42ff8b1)
2.0      "Release 2.0", and "Release 2.0       S08 (layout of       H05 (H03 stopped,
         hand-off" for the hand-off            67e9ac9), S09        H04 passed)
1.1      "Release 1.1" (7591880)               S06                  H02
1.0      "Release 1.0" (91b3932)               S03 at ee3358b       H01
=======  ====================================  ===================  ===================

A release is built by ``make signoff THREADS=8`` and then ``make handoff
HANDOFF_RUN=LABEL`` in a clone of its release commit. Sections 4.3 and 6
give the commands of the releases whose later commits dropped their
change's patches, layout stage or configuration.

2 Release 4.0
=============

Release 4.0 is the commit "Release 4.0" on main. Its RTL, constraints and
flow are those of commit e36a30d, which S14 signed off from a clean
checkout under all four configurations (``runs/S14_signoff.rst``), and H08
made its hand-off views of both grades from S14's build
(``runs/H08_handoff.rst``).

2.1 Changes
-----------

Release 4.0 adds a speed grade for chips whose system clock is 32 times
the chip rate, in which ``clk`` runs at 122.88 MHz (8.138 ns). The function
and every cycle of it, the ports and pin order, the outline, ``LANES`` = 2,
the SRAMs, the register map, ``pclk`` at 40 MHz and scan shift at 25 MHz
are release 3.0's, and the RTL is unchanged. One layout, implemented at
8.138 ns, serves both grades. It is signed off under the 115.2 MHz
configurations (``fdic_part``, ``fdic``) and under the 122.88 MHz ones
(``fdic_part_122m``, ``fdic_122m``), which name design descriptions of
their own with ``clk`` at 8.138 ns, so that their bench and gate runs use
that period. Each configuration passes its period to the same constraints
(``CORE_PERIOD``), and the partition budgets, the partition-input bound,
the reset bound and the crossing bounds follow it (Moosilauke-FDIC
Specification, section 20). The port delays stay in ns as at 115.2 MHz,
because the neighbours' launch and wire delays do not shrink with the
period.

Release 3.0's routed layouts met every check at 8.138 ns with no change
(T01). Their weakest classes were the partition's MAC lane (+0.346 ns), the
top's ``rst_n`` release under the partition-input bound (+0.114 ns) and the
same MAC-lane path in flat timing (+0.063 ns). The gap of 0.283 ns between
the partition's own view and flat timing on that path is the cell library:
sign-off reads the flow platform's Liberty (revision 0.1.3), and the flow
and flat timing the kit's (0.1.4), which is slower on these paths. The
layout and flat timing keep the kit's. The changes below, each with the run
or finding that asked for it, give the layout its margins at 8.138 ns.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - synthesis and layout at 8.138 ns
     - the MAC lane and the FFT butterfly get faster logic; the partition
       reads +0.705 ns in sign-off's view at 8.138 ns (R08)
   * - the partition's ``rst_n`` arrives the period less 2.0 ns after the
       mean clock arrival in its constraints
     - its reset tree took 2.5 ns and left the top +0.077 ns under the
       partition-input bound (R08, R09, review R4-4)
   * - scan chains end on the lightly loaded resettable flop nearest their
       output port
     - chain 0 ended across the die from its port, -0.055 ns in flat timing
       (R08, R09)
   * - the partition's last setup repair goes 0.1 ns past its constraints
     - flat timing reads the partition with the kit's library (T01, R12,
       review R4-1)
   * - the top's load repair keeps 30 % of every limit in hand
     - ``u_part3/z_data[1]`` read 300.1 fF against 300 fF (R12)
   * - Metal5 over the APB bridge, the register file and the output stage
       is closed to signals
     - nets there on Metal5 blocked the top's planning case (R15)
   * - the top's ``clk`` inputs are repaired for hold 0.1 ns ahead of the
       mean clock arrival
     - the hand-off model read -0.005 ns of hold at ``ant0_data[3]`` on
       S13's layout (S13)
   * - flat timing keeps the partition's output hold in its own variable
     - the top's 0.42 ns had replaced the partition's 0.3 ns (review R4-7)
   * - the hand-off writes the constraints and budgets of each grade
     - the grades' periods and budgets differ (H08)

At 122.88 MHz the receive hub sends a sample every 16 cycles and a block
every 2,048 cycles. The model runs that spacing, and a bench of the
project's own, outside the locked testbench, checks every output sample
against the model and measures a block time of 2,048 cycles and a largest
latency of 2,440 cycles (B09). An independent review of the grade found
eight faults (Moosilauke-FDIC Design Review, section 7), each fixed or
answered as that section gives.

2.2 Figures
-----------

The table gives the targets of both grades on release 4.0's layout, from
S14 and H08.
Setup is read at the slow corner with 5 % OCV on the extracted layout, and
hold at the fast corner with 0.05 ns of uncertainty. Figures that the
period does not change are given once.

.. list-table::
   :header-rows: 1
   :widths: 24 20 30 26

   * - Target
     - Limit
     - 122.88 MHz (S14)
     - 115.2 MHz (S14)
   * - Setup, partition
     - met, aim +0.10 ns
     - +0.366 ns
     - +0.414 ns
   * - Setup, top (views)
     - met, aim +0.10 ns
     - +0.361 ns (down bus into ``u_part1``), +0.539 ns own paths
     - +0.632 ns
   * - Setup, flat
     - met, aim +0.10 ns
     - +0.349 ns
     - +0.715 ns
   * - Hold, part / top / flat
     - met
     - +0.053 / +0.108 / +0.042 ns
     - the same
   * - Budget sides, four instances
     - +0.30 ns setup (func), +0.05 ns hold
     - +0.680 ns setup (``u_part3``), +0.117 ns hold (``u_part0``)
     - +0.951 ns setup (``u_part3``), +0.117 ns hold (``u_part0``)
   * - Insertion delay, flat
     - at most 5.1 ns
     - 3.090 ns slow
     - the same
   * - Flat skew with OCV
     - at most 0.7 ns
     - 0.548 ns slow, 0.240 ns fast
     - the same
   * - Tap arrivals
     - within 100 ps
     - 3 ps slow, 2 ps fast (H08)
     - the same
   * - Hold buffers, cell area
     - under 10 % a level
     - 1.71 % part, 2.30 % top
     - the same
   * - Static IR drop, worst rail
     - 2.0 % part + 1.0 % top
     - 0.102 % + 0.134 % = 0.236 % of 1.08 V
     - 0.095 % + 0.126 % = 0.221 %
   * - Grid electromigration
     - DC limits
     - 0.211 of the limit (top Metal4), 0.162 in the partition
     - 0.198 (top Metal4), 0.151 in the partition
   * - Clock slew, worst pin
     - 150 ps
     - 54.4 ps part, 55.6 ps top
     - the same
   * - Global-route overflow
     - 0 at detailed routing
     - 0 part, 0 top
     - the same
   * - Output hold, hand-off model
     - at least 0.05 ns
     - 0.441 ns fast, ``scan_out[1]`` (H08)
     - the same
   * - Strict antenna, both GDS
     - at most 90 % of the limit
     - 85.0 % top, 84.1 % part
     - the same
   * - Spare cells, cell area
     - at most 2 % a level
     - 1.19 % part, 1.65 % top
     - the same
   * - Spare planning cases
     - PLAN OK, both
     - PLAN OK, both (antenna 81.5 % and 61.1 % of the bar)
     - the same
   * - Block latency
     - at most 2,500 cycles
     - 2,440 cycles, and 2,440 at 16 cycles a sample (B09)
     - 2,440 cycles
   * - Throughput
     - 1,920 cycles a block
     - 1,920 cycles at 15 cycles a sample, 2,048 at the nominal 16 (B09)
     - 1,920 cycles
   * - Cells, part / in all
     - about 18,000 / 86,000
     - 19,903 / 93,081 at synthesis
     - the same
   * - Sign-off verdicts
     - SIGNOFF PASS
     - PASS ``fdic_part_122m``, ``fdic_122m``
     - PASS ``fdic_part``, ``fdic``

The figures come from S14, a clean checkout of commit e36a30d, and from
H08 in S14's build at the same commit.

2.3 Open items
--------------

Nothing of sign-off was open at release 4.0, and ``signoff/pending`` was
empty. These items of the project stayed open or unchecked.

- Hold in flat timing reads +0.042 ns at the fast corner, inside
  ``u_part1`` on its FFT read address into the sample SRAM. It is met, but
  with less room than release 3.0's +0.056 ns (S14).
- The top's scan chain 0 has no lightly loaded resettable flop to end on,
  and ends on a reset pipeline stage of ``u_part0`` instead (R09). Its port
  path is met in flat timing.
- At 8.138 ns three ``clk`` periods take 24.41 ns of the 25 ns ``pclk``
  period, so the APB bridge's ratio rule of three edges holds with little
  room. The proof under the rule of two edges covers both grades (M04).
- No STATUS[16] of 1 caused by a late partition can be reached at the ports
  within the interface, and the bench runs none (B07, B09). The bank-0 rule
  of a user's first block cannot be seen at the ports (B05).
- The placer seeds that release 3.0 tried (F05) were not tried again on
  release 4.0's layout.
- Not checked: DRC density, the inside of the SRAMs, 316 and 85 compare
  points of the RTL check that rest on random cycles, crossings in shift
  mode, flat timing at the typical corner, and a rebuild of release 2.1 from
  its release commit.

Release 3.0's open items of the ``rst_n`` release under the partition-input
bound and of the partition's planning case close in release 4.0. The
bound's worst path is now the down bus (+0.361 ns at 8.138 ns), and the
partition's case reads 61.1 % of the antenna bar (S14).

3 Release 3.0
=============

Release 3.0 is the commit "Release 3.0" on main. Its RTL, constraints and
flow are those of commit 702710e, which S12 signed off from a clean checkout
(``runs/S12_signoff.rst``). H07 made its hand-off views from S12's build at
commit dffd130, whose only change to the flow is the hand-off's constraint
writer (``runs/H07_handoff.rst``).

Release 3.0 takes release 2.1's USER_CTRL into the base RTL, adds the 32-bit
SCRATCH register at 0x02C so that the bridge captures and reads every
write-data bit, defines the cycles that release 2.0 left open, and lays out
the base layers for a later metal-only change. The ports, the pin order, the
outline, ``LANES`` = 2, the SRAMs and the H-tree's structure are release
2.1's. An independent review of the release found ten faults before its RTL
changed (Moosilauke-FDIC Design Review, section 6), among them two reset
hazards of the APB bridge. The bridge is now built so that neither reset can
cut an access or reach the APB outputs between ``pclk`` edges.

3.1 Changes
-----------

The changes from release 2.1 and the finding that asked for each are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - Change
     - Finding
     - Record
   * - USER_CTRL in the base RTL, model and testbench; release 2.1's
       patches, layout stage and sign-off configuration removed
     - release 2.1 was made in the spare cells
     - E04
   * - SCRATCH at 0x02C, 32 bits read and write, reset by the core reset;
       0x030 and above end with an error
     - E03: a later field could not reach an uncaptured write-data bit
     - B06, E05
   * - the APB bridge sees the core reset through a register and the APB
       reset through a synchronizer, and its core side follows the core
       reset alone
     - review rows R3-5 and R3-6
     - reset path check, B06
   * - the open cycles of the spectrum buffer, the full input FIFO,
       ``coef_ready`` at a core-reset restart and STATUS[16] specified and
       modelled
     - release 2.0's bench (B03, B04); review rows R3-2 and R3-3
     - B05, B07
   * - register monitor, counter, write-timing, probe and restore mutants,
       both-sided restart probes
     - release 2.1's bench weak spots
     - B06
   * - a 3.0 ns bound on every partition input at the top, and the top's
       setup repair in two rounds
     - S09: east budgets at +0.125 ns
     - F04, F05
   * - Metal3 and Metal2 whole at the coefficient SRAM's corner in the
       partition's global route
     - P02: overflow at 4 of 10 placer seeds
     - P03
   * - diodes on the unread inputs, ``pclk`` spare groups in chain 8, the
       ungated-spare rule for gated registers, the plan's antenna estimate
       and search, two planning cases
     - section 13.7's limits after release 2.1
     - E05, E06
   * - the hand-off constraints without the top's bound on the partition
       input pins
     - the rehearsal of the hand-off: the block's model has no such pins
     - H07

The register map changes for software as the next table shows
(Moosilauke-FDIC Interface, section 3.2). CTRL, STATUS and the counters
keep their offsets and fields.

=================  ==========================  ==========================
Offset             Release 2.1                 Release 3.0
=================  ==========================  ==========================
0x028 USER_CTRL    made in the spare cells     in the RTL, same fields
0x02C SCRATCH      error (``apb_pslverr`` 1)   32 bits read and write,
                                               reset 0 by the core reset
0x030 and above    error                       error
=================  ==========================  ==========================

Software tells release 3.0 from release 2.1 by a read of SCRATCH between
two reads of CTRL (Moosilauke-FDIC Integration, section 11).

3.2 Sign-off
------------

S12 gave these verdicts (``runs/S12_signoff.rst``)::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing, the budgets of the four instances, the strict antenna checks
of both GDS files, the spare plan's planning cases and every project check
passed in the same run, and every hand-off check passed in H07.

3.3 Closed items
----------------

Release 3.0 closed the items below, each with its record.

- USER_CTRL in the base RTL, model and testbench, with its 36 mutants in
  ``tests/mutants/``. Release 2.1's patches, layout stage and sign-off
  configuration left ``make`` and CI.
- SCRATCH at 0x02C (Moosilauke-FDIC Interface, section 3.2), tested bit by
  bit, under each reset in each cycle of a write, in the first ``pclk``
  cycle after each reset and in the release probe (B06).
- The APB bridge's resets (review rows R3-5 and R3-6). The ``pclk`` side
  sees the core reset through one more register and the APB reset through a
  synchronizer, and the core side and the toggles follow the core reset
  alone. ``make reset-paths`` finds no timing path from ``rst_n`` to the
  APB outputs and none from ``presetn`` to a ``clk`` register, against 34
  and 24 on release 2.0's netlists.
- The open cycles of release 2.0, now specified and modelled, the full
  input FIFO included: the IN_USE slots freed in m + 639, the pair-127 hold
  from m, ``coef_ready`` low in the restart strobe's own cycle after a core
  reset (B05), and STATUS[16] as the start decision records it (B07).
- The weak spots of release 2.1's bench: a register monitor that judges
  every APB response against the bench's own register table, CTRL writes
  checked at USER_CTRL, counter mutants that drop or move an event, mutants
  that only the write-timing, release-probe and restore checks catch, and
  each restart strobe after a core reset probed from both sides (B06).
  ``make rtl-mutants`` caught 105 of 105 hand-written mutants in S12.
- CI within its aim. The bench's transfers, steps and run sequences each
  have a process of their own, so a Verilator build of the bench takes
  about half a minute instead of 20 minutes or more (B08). ``.ci/run``
  passed 14 of 14 in 190 s in a fresh clone of 24530f1 (C06), and in
  156 s in a fresh clone of a0cd864, the release's sources. Sign-off's
  coverage read 98.08 % of lines and 97.50 % of branches at the top in S12,
  and its mutant survivors are the four that M01 proved.
- The scheduler's one-cycle prediction, proved unbounded in the direction
  that admission relies on (``make scheduler-proof``). The converse is
  false and its trace is kept (M03).
- East partitions' budgets. The partition inputs are bounded at 3.0 ns at
  the top, so the down-bus registers sit below the partitions that they
  feed (F04), and the top's setup repair runs in two rounds, so the bound
  does not cost the top's own paths (F05). Every budget side reads
  +0.890 ns of setup or more and +0.090 ns of hold or more in S12.
- The partition's global-route margin at the coefficient SRAM's corner.
  Metal3 is whole under the SRAM's east half and Metal2 over the channel's
  mouth, and seeds 1 to 30 enter detailed routing without overflow (P03).
- Base layers for a later change (Moosilauke-FDIC Specification, section
  13.7): a diode on each unread input, ``pclk`` spare groups beside the
  bridge in chain 8, the rule that a gated register takes an ungated spare
  and its multiplexer, and a spare plan with an antenna estimate that
  refuses a mapping above 85 % of the limit. Both planning cases end
  PLAN OK on S12's layouts (E05, E06, S12).

3.4 Figures
-----------

The table gives release 3.0's figures from S12 and H07, beside release
2.1's from S11 and H06.

.. list-table::
   :header-rows: 1
   :widths: 28 17 30 25

   * - Target
     - Limit
     - Release 3.0 (S12, H07)
     - Release 2.1 (S11, H06)
   * - Setup, slow corner, 5% OCV, extracted
     - met at 8.68 ns
     - +0.888 part, +0.997 top's own paths and +0.385 on the partition-input
       bound (views), +0.605 flat
     - +0.902 part, +0.761 top (views), +0.609 flat
   * - Hold, fast corner, 0.05 ns uncertainty
     - met
     - +0.065 part, +0.081 top (views), +0.056 flat
     - +0.069 part, +0.062 top (views), +0.045 flat
   * - Partition budgets, four placed instances
     - met, setup and hold; release 3.0 aimed at +0.80 and +0.05 ns
     - worst side +0.890 setup (u_part2), +0.090 hold (u_part0)
     - worst side +0.123 setup (u_part3), +0.094 hold (u_part0)
   * - Insertion delay, pin to any register
     - at most 5.1 ns
     - 3.075 ns (flat, slow)
     - 3.117 ns (flat, slow)
   * - Flat skew with OCV
     - at most 0.7 ns
     - 0.534 ns slow, 0.248 ns fast
     - 0.535 ns slow, 0.212 ns fast
   * - Tap arrivals
     - within 100 ps
     - 1 ps slow, 0 ps fast (H07)
     - 1 ps slow, 0 ps fast (H06)
   * - Hold buffers, share of cell area
     - under 10% each level
     - 1.53% part, 1.65% top
     - 1.54% part, 1.56% top
   * - Static IR drop, worst rail
     - 2.0% part + 1.0% top, 3% in all
     - 0.058% + 0.119% = 0.177% of 1.08 V
     - 0.058% + 0.135% = 0.193% of 1.08 V
   * - Grid electromigration
     - DC limits
     - worst 0.187 of the limit (top Metal4)
     - worst 0.193 of the limit (top Metal4)
   * - Clock slew, worst clock pin
     - sign-off's limit, 150 ps
     - 55.4 ps part, 64.6 ps top
     - 63.8 ps top (S11)
   * - Antenna ratio, strict check of both GDS files
     - the PDK's limit; at most 90% of it
     - closest 169.89 of 200 (84.9%, top), 169.63 (84.8%, partition)
     - closest 172.23 of 200 (86.1%, top), 168.46 (84.2%, partition)
   * - Global-route overflow entering detailed routing
     - none
     - 0 part (and seeds 1 to 30, P03), 0 top at its first, incremental
       and final route
     - 0 on the change's 122 nets, partition unchanged
   * - Output hold of the hand-off model, each clk output and corner
     - at least 0.05 ns
     - least 0.506 ns fast (``scan_out[2]``), 0.844 typ, 1.423 slow
     - least 0.425 ns fast, 0.764 typ, 1.450 slow, at ``scan_out[0]``
   * - Spare cells, share of routed cell area
     - at most 2% each level
     - 1.19% part (288 cells), 1.69% top (480 cells, 7 flops on ``pclk``)
     - 1.19% part, 1.55% top; 45 of the top's 432 used
   * - Planning cases of the spare plan
     - PLAN OK on Metal1 to Metal4
     - top 25 cells in 4 groups, 52 nets touched, 63 routed again,
       antenna 77.5%; partition 10 cells in 4 groups, 21 and 23 nets,
       84.8%
     - not applicable
   * - Block latency, largest over all runs
     - at most 2,500 cycles
     - 2,440 cycles (twelve runs)
     - 2,440 cycles (twelve runs)
   * - Throughput
     - 1,920 cycles per block
     - 1,920
     - 1,920
   * - Outline
     - 3,100 x 2,480 um, part 1,520 x 867 um
     - unchanged
     - unchanged
   * - Cells per partition / in all (estimates)
     - 18,000 / 86,000
     - 19,707 / 92,231 at synthesis
     - 19,707 / 92,103, and 45 spare cells rewired

3.5 Open items
--------------

Release 3.0 left the items below open.

- The slack of the 3.0 ns partition-input bound is +0.385 ns at the top.
  The partition's reset tree takes 1.66 ns of the bound and the top's
  release register and multiplexer 0.57 ns, so it cannot reach +0.80 ns
  under this bound. The partitions' own sides read +0.89 ns or more (F05,
  S12).
- The top's worst own path is spectrum bank 0's read data (+0.997 ns), and
  0.08 to 0.10 ns of skew stands against the IFFT butterfly's paths from
  their two clock gates. At placer seeds 2 and 3 the top still enters
  detailed routing with 1 or 2 tracks of overflow, which the router closes
  (F05). The flow's own seed reads 0.
- The partition's planning case reads 169.6 of the antenna bar of 170 on
  ``frame_q``, so a later placement could push it over (E06). No layout
  stage of a planned change exists in release 3.0.
- The bench does not run a STATUS[16] of 1 caused by a late partition
  (B07), and the bank-0 rule of a user's first block cannot be seen at the
  ports (B05).
- Not checked, in the sign-off command's words and the records': DRC
  density, the inside of the SRAMs, 315 and 85 compare points of the RTL
  check that rest on random cycles, and crossings in shift mode.

4 Release 2.1
=============

Release 2.1 is the commit "Release 2.1 in the spare cells" on main. The
earlier commit "Release 2.1" holds the draft with the field in CTRL[11:8],
which could not be made in metal alone (E03).

4.1 Function
------------

Release 2.1 adds USER_CTRL at offset 0x028, whose bits [7:4] are
``user_off``. While bit u is 1, user u takes part in no MAC, the MAC start
does not wait for it, the down bus carries zero for it, its STATUS[7:4] bit
is 0, and its words are taken at the port and discarded without meeting the
pair-127 hold (Moosilauke-FDIC Specification, sections 7 and 11.3, and
Moosilauke-FDIC Interface, sections 3.2 and 4). Offset 0x028 now ends
without an error, 0x02C and above still end with one, and CTRL is release
2.0's. Software of the earlier draft that wrote the field into CTRL[11:8]
must write USER_CTRL[7:4] instead (Moosilauke-FDIC Integration, section 10).

The review of the function found that an off user's pair-127 word would
block the port (UO-1 and UO-2), and the review of the move found the bench
and model still on CTRL[11:8] and the write order needed after a core reset
(UO-7 to UO-13). Both are fixed.

4.2 The change in the spare cells
---------------------------------

At its release commit the RTL, model, testbench and 36 hand-written mutants
of the change were the patch set in ``eco/eco2/``, which ``make eco-tree``
applied to a copy of release 2.0's sources. The layout of the change was
made from the routed release 2.0 top by ``make eco-layout`` in the steps
below.

- ``make eco-plan`` mapped the change onto named spares before any layout
  run: 45 cells in 10 of the 36 groups (4 flops, 7 multiplexers, 7 nand2,
  6 nor2, 15 inverters, 4 aoi21 and 2 buffers), 152 pin edits on 104 nets,
  and 18 more nets routed again because their Metal1 or Metal2 wires pass
  beside a rewired pin. No port, clock pin or scan pin is rewired.
- The layout stage (``flow/fdic/eco.tcl``) made those edits, held every
  other net's wires, and routed the 122 nets on Metal2 to Metal4.
- ``make eco-equiv-layout`` proved the changed netlist equal to the patched
  RTL, and ``make eco-gds-compare`` compared the assembled GDS with release
  2.0's layer by layer. The masks are Metal2, Via1, Via2, Metal3, Via3 and
  Metal4, and every cell other than the top, the partition included, is
  unchanged.
- ``make eco-checks`` ran the project's own checks on the changed top.

The picture, drawn from E04's layout, shows the rewired spares and every
wire of the nets that they join, with the other cells and wires of the top
left out.

.. image:: images/fdic_eco2.png
   :width: 420px
   :alt: Rewired spare cells and their nets on the routed top

4.3 Sign-off and rebuild
------------------------

S11 signed the change off at commit 56c79a1, and H06 handed it off
(``runs/H06_handoff.rst``). Release 3.0 carries the change in its RTL, so
the build no longer uses the change's patches, layout stage or sign-off
configuration. They are kept in ``eco/release_2_1/`` and
``tools/release_2_1/`` as they were at commit 42ff8b1, and release 2.1 is
built from that commit, in a folder of its own with an empty build folder::

    git worktree add ../fdic-2.1 42ff8b1
    cd ../fdic-2.1 && ln -s /PATH/TO/EMPTY/FOLDER build
    make signoff THREADS=8
    make handoff HANDOFF_RUN=LABEL HANDOFF_RELEASE=2.1 HANDOFF_OUT=build/eco2/handoff HANDOFF_DEV=build/eco2/handoff_dev

This rebuild was not run again for release 3.0. Release 2.0 is built in the
same way from its own release commit "Release 2.0".

5 Release 2.0
=============

Release 2.0 is the commit "Release 2.0" on main, whose layout is that of
commit 67e9ac9 (S08). The later commit "Release 2.0 hand-off" holds the
same RTL, constraints and flow, with the bench's new cases (B03) and the
corrected timing-model session (H04). S09 signed it off on the same layout
and H05 handed it off, so the hand-off is built from that commit. The
ports, the pin order, the outline, the register map, the block latency and
the throughput are release 1.0's.

5.1 Changes
-----------

The changes from release 1.1 and the finding that asked for each are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - Change
     - Finding
     - Record
   * - CTRL.antenna_off in the base RTL, model and testbench; the ECO's
       patches, stage and configuration removed
     - release 1.1 made it an ECO without spare cells
     - E01, B02
   * - the restart strobe waits for the owed MAC's reads and for the last
       strobe's FFT, so the 1,920-cycle programming rule is dropped
     - AD-2; RV-1 and RV-3 of the review
     - D01, B02 (restart run)
   * - coefficient admission closes in the decision cycle (m - 2), and the
       include mask counts the word accepted in m - 3
     - admission case of AD-3; RV-2
     - D01, B02 (antenna_off run)
   * - each reset asserted alone in each cycle of a CTRL write
     - AD-8
     - B02 (core_reset and apb_reset runs)
   * - 24 spare groups in the partition and 36 at the top, a scan flop and
       eight gates each, after global placement
     - E01: a change after tape-out needed new base layers
     - E02
   * - coefficient SRAM 9.6 um east, no rows in the SRAM channel, four vias
       from each rail to a strap, Metal2's whole capacity in cell-free
       channels; no global-route overflow at either level
     - P01: 28 tracks of overflow in the partition
     - P02
   * - every ``clk`` output must hold 0.42 ns after the mean clock arrival,
       so hold repair delays the outputs
     - integration notes, section 5.4: 0.008 ns at ``out_data[23]``
     - F03
   * - antennas repaired again after detailed routing with a 15 % ratio
       margin; the strict check fails above 90 % of the limit, on both GDS
       files
     - S06: closest net part 199.97 of 200
     - P02
   * - scan chains of one clock split within one flop of each other
     - the spare flops left one chain four flops short
     - S07
   * - a diode beside each gate that the margin repair leaves above 85 % of
       its limit
     - S07: 199.81 of 200 at the port buffer of ``scan_in[3]``
     - S07, S08

5.2 Sign-off and hand-off
-------------------------

Release 2.0 left open the items that the status section of its release
commit's README lists. The first clean rebuild, S07, signed off both levels
but failed the strict antenna check's new bar at the top's ``scan_in[3]``
port buffer (199.81 of 200), which the flow then protected with a diode
(S07, S08).

The first hand-off, H03, stopped at the check of the timing model against
flat timing. The model writer had widened the arcs of the 34 APB outputs to
cover gate inputs that carry one signal switching together, and the
earliest ``apb_pslverr`` came 0.264 ns before flat timing. The model is now
written with such inputs timed one by one, as flat timing reads them, and
H04 passed (``runs/H04_handoff.rst``).

6 Release 1.1
=============

Release 1.1 is the commit "Release 1.1" (7591880). It is release 1.0 with
the antenna-disable change made as an ECO on the routed top, and S06 signed
it off. Release 2.0 carries the change in its RTL, so the build no longer
uses the ECO's patches, stage or configuration. They are kept in
``eco/release_1_1/`` and ``tools/release_1_1/`` as they were at commit
7591880, and release 1.1 is built from that commit, in a folder of its own
with an empty build folder::

    git worktree add ../fdic-1.1 7591880
    cd ../fdic-1.1 && ln -s /PATH/TO/EMPTY/FOLDER build
    make signoff THREADS=8 && make handoff HANDOFF_RUN=LABEL

This rebuild was not run again for release 2.0.

7 Release 1.0
=============

Release 1.0 (commit 91b3932) was signed off in S03 at commit ee3358b and
handed off in H01. Its commit rebuilds it in the same way as release 1.1.
