.. ============================================================================
.. E05_base_spares.rst
.. Base layers of release 3.0 for metal-only changes
.. ============================================================================

=================================================
E05 Base layers of release 3.0 for later changes
=================================================

Release 2.1's change showed three limits of release 2.0's base layers
(Moosilauke-FDIC Specification, section 13.7): unread inputs that were bare
TopMetal1 pins, spare flops on ``clk`` alone, and full leaves on the
bridge's capture gate. Release 3.0 adds SCRATCH at 0x02C, so the bridge now
captures and reads every ``apb_pwdata`` bit, and its base layers hold a
diode on each input that stays unread and spare groups of ``pclk`` beside
the bridge. The spare plan maps any change described in a data file and
checks it against the rules of section 13.7.2, an antenna estimate among
them. Its two planning cases were mapped onto the routed levels with no
layout run, and both end PLAN OK.

The top was synthesized again from the 3.0 RTL (13,397 cells) and laid out
to routing in the development build at commit 1f99db5, and placed again at
1fbe68b with the same DEF byte for byte. The partition's RTL
is unchanged. Its placement with the new spare stage was run once in a
scratch folder and gave a DEF and a spare report byte for byte equal to the
build's, so the partition's routed layout and views are those of release
2.0. The same netlist laid out with the flow of commit b7b1d60, before these
changes, gives the figures marked "before".

1 What the base layers hold
===========================

The floorplan fixes a diode (``sg13g2_antennanp``) in the lowest row north
of each input that the netlist does not read, and keeps its net from port
buffering. The router then takes each net from its TopMetal1 pin down to
the diode's Metal1 pin.

::

   Unread input apb_paddr[0]     diode port_diode_1 at (2215.20 154.98)
   Unread input apb_paddr[1]     diode port_diode_2 at (2223.36 154.98)
   Unread input apb_penable      diode port_diode_3 at (2321.28 154.98)
   Unread inputs: 3 with a diode

The spare stage places the 36 grid groups as before and four groups of
``pclk`` on the grid line nearest the ``pclk`` registers, midway between the
grid's columns. The grid groups ``spare_g11`` and ``spare_g23`` east of the
bridge take ``pclk`` from their nearest register, so the top has six
``pclk`` spare flops, each alone with its neighbours on an ungated leaf. The
table lists them, as routed.

==============  ================  ======================  =====
Spare flop      Place (um)        Leaf                    Chain
==============  ================  ======================  =====
spare_g11_flop  2,655.36, 260.82  clknet_leaf_2_pclk      8
spare_g23_flop  2,655.36, 419.58  clknet_leaf_3_pclk      8
spare_g37_flop  2,030.40, 260.82  clknet_leaf_0_pclk      8
spare_g38_flop  2,280.48, 260.82  clknet_leaf_0_pclk      8
spare_g39_flop  2,530.56, 260.82  clknet_leaf_2_pclk      8
spare_g40_flop  2,780.16, 260.82  clknet_leaf_3_pclk      8
==============  ================  ======================  =====

Chain 8 grew from 89 to 93 flops. Every spare flop of both levels is on a
leaf that no clock gate drives. All 32 ``acc_wdata`` nets have their pins
on Metal1 to Metal4, and ``acc_wdata[10]`` alone also runs on Metal5, which
a change leaves in place because the net only gains a branch.

::

   Spares: 40 groups, 480 cells, 6459 um2, 1.83 % of 353920 um2 of cells, in build/pnr/fdic/reports/spares.rpt
   Spares: 40 groups, 480 cells, 6459 um2, 1.69 % of 382866 um2 of cells (routed top)
   Spare cells of fdic_part: 24 groups, 288 cells, 3875.6 um2, 1.19 % of 324983 um2 of cells

2 Layout before and after
=========================

The layout's own timing at the slow corner, with fast-corner hold marked f,
is given below for the same netlist.

=====================  ==========  ==========
Figure                 Before      After
=====================  ==========  ==========
placement, setup       +0.912      +1.039
first global route     0 tracks    0 tracks
global route, setup    +0.928      +1.029
global route, hold     +0.193      +0.123
global route overflow  1 track     0 tracks
routed, setup          +0.921      +0.895
routed, hold           +0.266      +0.270
routed, hold f         +0.073      +0.066
router markers         0           0
cell area (um²)        379,616     382,866
spare share            1.53 %      1.69 %
=====================  ==========  ==========

The router left no marker, and the layout's repair left no net over its
antenna margin. Its closest net part read 84.8 % of the limit against 84.3 %
before. Sign-off's slack, electrical, clocks and constrained checks passed
on the routed top with setup +0.837 ns and hold +0.078 ns at their corners.
The differences in timing follow from a changed placement as much as from
the base layers, and the two were not separated.

3 Planning cases
================

``make eco-plan`` maps both cases of section 13.7.3 from their data files
(``eco/plans/fdic_align.toml``, ``eco/plans/fdic_part_quiet.toml``) and
writes each case's report, its pin edits and its spare report with the
used spares marked, under ``build/eco/plan``.

::

   plan: fdic_align on fdic
   cells by kind: 1 aoi21, 3 buf, 3 flop, 7 inv, 4 mux2, 3 nand2, 3 nor2, 3 oai21
   standing in: nand2 on spare_g09_oai21, nand2 on spare_g10_oai21, nand2 on spare_g38_oai21
   distances: 0 to 195 um from the logic that each joins, 53 um on average
   nets touched: 56, of which 25 new, 17 drawn again and 14 with a branch
   nets routed again: 68, the 56 touched and 12 crossing
   antenna estimate: worst 150.7 of 200 (75.4 %) on u_apb_bridge.hold_write
   PLAN OK: 27 cells on 27 spares in 5 groups, 56 nets touched, 68 routed again, antenna 75.4 % of the limit, 0 blockers
   plan: fdic_part_quiet on fdic_part
   cells by kind: 6 inv, 3 nand2, 2 nor2
   distances: 2 to 147 um from the logic that each joins, 50 um on average
   nets touched: 22, of which 11 new, 7 drawn again and 4 with a branch
   nets routed again: 23, the 22 touched and 1 crossing
   antenna estimate: worst 169.6 of 200 (84.8 %) on frame_q
   PLAN OK: 11 cells on 11 spares in 4 groups, 22 nets touched, 23 routed again, antenna 84.8 % of the limit, 0 blockers

The function of each pin that a case changes matched its description:
six pins at the top (``hold_aligned``, ``align_check`` and the spare error
flop at D, and the D pins of ``core_rdata[8]``, ``answer_err`` and
``acc_write``) and ``frame_ok``'s D in the partition.

::

   function: u_apb_bridge.core_rdata[8]$_DFF_P_/D = read8 | (word12 & check) on 256 vectors
   function: u_apb_bridge.acc_write$_DFF_P_/D = hold_write & ~(check & ~aligned) on 256 vectors
   function: u_ctrl.frame_ok$_DFFE_PN0P_/D = load & ~(frame & ~(peak12 | peak13 | peak14)) on 256 vectors

At the top the case takes 22 cells of its own and 5 stage cells in groups
g08 to g10, g37 and g38. ``hold_aligned`` is ``spare_g38_flop`` on
``pclk``, ``align_check`` is ``spare_g09_flop`` with its reset on a core
reset net of CTRL.enable's source, and the error is held in
``spare_g10_flop`` on the result gate's enable, because ``core_err``'s D net
``_09193_`` runs on Metal5. The select of word 12 is the NOR of ``_09192_``
and ``_09195_`` into a NAND with ``_00889_``, which are 0, 0 and 1 at word 12
alone. The stages are ``spare_g37_mux2`` on ``acc_wdata[8]``, the inverter
pairs of g37 and g38 and ``spare_g37_buf``. In the partition the case takes
7 cells and two inverter pairs in groups g17 to g20, and its nearest wire to
the bar is the branch of ``frame_q`` at 84.8 %.

The top's case on the layout before these changes ends blocked, which shows
what the base layers of release 2.0 lacked for it.

::

   blocked: apb_paddr[0] ends at its TopMetal1 pin, and reaching it needs TopVia1, Metal5, Via4
   blocked: apb_paddr[1] ends at its TopMetal1 pin, and reaching it needs TopVia1, Metal5, Via4
   blocked: apb_paddr[0] has an antenna estimate of 511.3 at spare_g22_nor2/A, over 170 (85 % of 200)
   PLAN BLOCKED: 31 cells on 31 spares in 7 groups, 62 nets touched, 75 routed again, antenna 255.6 % of the limit, 14 blockers

Twelve of its fourteen blockers are wires over the antenna bar between grid
columns 250 um apart, which no stage could bring under it.

4 Antenna estimate against the layout's check
=============================================

The estimate of section 13.7.2 was compared with the layout's own antenna
check of the routed top, pin by pin, taking each pin's largest cumulative
ratio on the layers where no diffusion joins it yet. Of 40,998 gate pins,
57 read more than 120, and the one above its estimate is on the clock net
``clknet_6_2_0_clk_top`` (168.1 against 54.1), whose wires are twice as
wide. On the 741 two-pin nets whose estimate exceeds 100 the check reads at
most 0.751 of the estimate and 0.077 on average. The layout's repair had
put diodes on the nets that read highest, so these figures show the
estimate above the measure, not by how much a new wire will read.

5 Selftest
==========

``make eco-plan-selftest`` runs the plan on doctored copies of its inputs.

::

   PASS  top's planning case: exit 0 (wanted 0), 'PLAN OK' seen
   PASS  partition's planning case: exit 0 (wanted 0), 'PLAN OK' seen
   PASS  spares without multiplexers: exit 1 (wanted 1), 'no free spare mux2' seen
   PASS  netlist without core_rdata: exit 2 (wanted 2), 'PLAN FAIL' seen
   PASS  redrawn net on Metal5: exit 1 (wanted 1), 'has wiring on Metal5' seen
   PASS  unread input without its diode: exit 1 (wanted 1), 'apb_paddr[0] ends at its TopMetal1 pin' seen
   PASS  pclk spare flops on clk: exit 1 (wanted 1), 'no free spare flop on an ungated leaf of pclk' seen
   PASS  clk spare flops behind a clock gate: exit 1 (wanted 1), 'no free spare flop on an ungated leaf of clk' seen
   PASS  gated register without its enable: exit 1 (wanted 1), 'has no load multiplexer on that enable' seen
   PASS  read term of the wrong polarity: exit 1 (wanted 1), 'differs from its description' seen
   PASS  clock pin moved: exit 1 (wanted 1), '/CLK would be rewired' seen
   PASS  write strobe over its fanout: exit 1 (wanted 1), 'pins, over 8' seen
   PASS  gates a tenth of their area: exit 1 (wanted 1), 'antenna estimate of' seen
   SELFTEST PASS: 13 cases, each rule failing on its doctored input

6 Checks
========

The checks below ran on the routed top of commit 1f99db5.

=======================================  ======================================
Check                                    Result
=======================================  ======================================
floorplan check (``check-floorplan``)    27 of 27 at the top, chain balance
                                         412 to 413 and 93, and 18 of 18 in
                                         the partition
scan shift (``check-scan-shift``)        9 chains of 93 to 1,288 flops pass
sign-off structure and design            pass, 3 listed unread inputs
sign-off slack, electrical, clocks,      pass, setup +0.837 ns, hold +0.078 ns
constrained
strict antenna check of the assembled    pass, closest without a diode 169.65
GDS (``antenna-strict``)                 of 200 (84.8 %) on Metal3, against
                                         169.02 in release 2.0
=======================================  ======================================

::

   CHECK PASS antenna_strict: 3729684 gate shapes, every net part within 90 % of its limit, closest without a diode 169.65 against 200 at Metal3

Not run: a whole sign-off of either level, flat timing with the
partitions, the equivalence of the
routed top with its RTL, the hand-off, and any layout stage of a planned
change, so no planned change was made and none of its paths was timed. The
sign-off configuration still lists the three unread inputs, as it must.

7 What failed on the way
========================

- The first ``pclk`` groups stood along the ``pclk`` registers at y = 185
  um, 204 um apart. The plan of the top's case then needed wires of 250 to
  500 um between groups, and no stage could bring them under the bar. On
  the grid line between the columns the band holds a group every 125 um.
- An estimate from the longer leg of each wire alone read below the
  layout's own check on 7 of the 106 pins above 100 of the first routed
  top, and was dropped for the whole route length from the driver.
- ``core_err``'s D net runs on Metal5 and may not lose its pin, so the error
  term moved into a spare flop that ``answer_err`` reads. A clk copy of
  ``hold_aligned`` was dropped, because ``hold_aligned`` is held through the
  access as ``hold_write`` is.
- Word 12 has no pair of decode nets that select it alone. The plan takes
  a third net of the other value, in a second gate.
- The walk along a spare flop's chain stopped where hold repair or the
  resizer had put a delay cell or an inverter pair into the link. It now
  searches each link through up to ten such cells.
