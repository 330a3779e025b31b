.. ============================================================================
.. E03_user_off_spares.rst
.. User-disable change planned in the top's spare cells
.. ============================================================================

===================================================
E03 User-disable change planned in the spare cells
===================================================

Release 2.1 adds CTRL.user_off (Moosilauke-FDIC Specification, section
11.3), which was to be made as a metal-only change on the routed release 2.0
top: the top's spare cells only, with the wires and vias of Metal1 to Metal4
and Via1 to Via3, and Metal5 and everything above held. Before any layout
run the change was mapped onto named spares by ``scripts/eco/spare_plan.py``
(``make eco-plan``), which reads the routed top's netlist, DEF and spare
report. The plan fits the change into the spares but finds that it cannot be
made on those layers. No layout run was made, so no ECO netlist, layout or
GDS of release 2.1 exists. The figures below come from the routed top of
S09, whose DEF is byte for byte S08's, at commit 88353c0 and later.

1 The change
============

The RTL patch (``eco/eco2/rtl.patch``) adds the field to the register file
and three terms to the spectrum buffer, with the review's fixes of UO-1 and
UO-2 (Moosilauke-FDIC Design Review, section 5).

- ``user_off[3:0]`` is loaded with CTRL.enable and CTRL.antenna_off and read
  back at CTRL[11:8]. The write data enters through ``hold_wdata[11:8]`` on
  ``pclk`` and ``acc_wdata[11:8]`` on ``clk``, which release 2.0's
  synthesis left out because nothing read them.
- ``users_ready_next`` ORs in the next value of ``user_off``, so the start
  decision and its prediction for coefficient admission see an off user as
  ready.
- ``inuse_valid`` and ``users_taken`` are masked with ``user_off`` at
  ``mac_go``, so an off user's slot is not read and the down bus carries
  zero for it.
- A word of an off user is discarded at the capture register, and its
  pair-127 word passes the hold.

The patched RTL synthesizes to 13,289 cells against 13,275 for release 2.0
(``make eco-synth``), with 12 more registers. Synthesis restructures the
logic around the change, so the cell difference says little about its size,
and the plan maps the change register by register onto the routed netlist.
The equivalence checker proves the resynthesized netlist equal to the
patched RTL (``make eco-equiv``, exit 0).

2 Mapping onto the spares
=========================

The plan finds the nets that the change joins by register name and, for the
decoded ones, by random-vector evaluation of the routed netlist against the
function that they must have: the CTRL select (``_09853_``), the inverted
CTRL write strobe (``_09855_``), the pair-127 term of ``usr_ready``
(``_10308_`` into ``_20286_``) and the gate that predicts the MAC start from
the four ``users_ready_next`` nets (``_20297_``). Each new cell takes the
free spare of its kind nearest to the cells that it joins, the closest pair
first, and a multiplexer or inverter that belongs with a flop or gate takes
that cell's group. The cells and their spares are these, with the distance
from the spare to the centre of the logic that it joins.

=====================================  ================  ========
New cell                               Spare             Distance
=====================================  ================  ========
``hold_wdata[8]`` to ``[11]``          g09, g21, g10,    240 to
                                       g22 flop          535 um
``acc_wdata[8]`` to ``[11]``           g32, g31, g33,    364 to
                                       g06 flop          474 um
``user_off[0]`` to ``[3]``             g20, g07, g19,    33 to
                                       g08 flop          284 um
load multiplexers of ``user_off``      g20, g07, g19,    78 to
                                       g08 mux2          220 um
``users_ready_next`` OR, 4 bits        nor2 and inv of   92 to
                                       g30, g18, g06,    197 um
                                       g19
``users_taken`` and ``inuse_valid``    nand2 and inv of  146 to
mask, 4 bits                           g30, g19, g31,    257 um
                                       g07
``user_off`` selected by ``usr_user``  g18, g06, g17     96 to
                                       mux2              200 um
port discard into ``in_valid``         g18 nand2, inv    91 um
pair-127 hold bypass                   g06 nand2         94 um
CTRL select buffer                     g08 buf           59 um
CTRL[11:8] read terms                  aoi21 and inv of  55 to
                                       g08, g07, g09,    269 um
                                       g20
=====================================  ================  ========

The 47 cells take 12 flops, 7 multiplexers, 6 NAND, 4 NOR, 4 AOI, 13
inverters and one buffer from 15 of the 36 groups, on average 208 um from
their logic. The change touches 116 nets: 43 new ones at spare outputs and
73 existing ones, among them the spares' tie nets that the rewired inputs
leave. The plan's report lists every edit by cell, pin and net. Its goals
in ``signoff/fdic_eco2.toml`` follow from it: no cell added, removed,
resized or moved, and at most 116 nets routed again. The report also lists
for each group the spares that the change uses and those that stay free.
21 groups stay whole, and the 15 used ones keep 3 to 8 of their nine
cells other than ties (added to the report after S10, with the same
mapping).

The user_off flops take the reset nets of CTRL.enable's source that are
nearest to them and have room, and keep their clock leaves. The acc_wdata
flops move to the leaves of the access gate, which have 8 free pins. The
masks that the change would touch are Metal1 to Metal4 and Via1 to Via3,
except for the blocker below.

3 Why the change cannot be made on Metal1 to Metal4
===================================================

The plan's verdict is the following.

::

   blocked: apb_pwdata[8] ends at its TopMetal1 pin and reaching it needs TopVia1, Metal5, Via4
   blocked: apb_pwdata[9] ends at its TopMetal1 pin and reaching it needs TopVia1, Metal5, Via4
   blocked: apb_pwdata[10] ends at its TopMetal1 pin and reaching it needs TopVia1, Metal5, Via4
   blocked: apb_pwdata[11] ends at its TopMetal1 pin and reaching it needs TopVia1, Metal5, Via4
   PLAN BLOCKED: 47 cells on 47 spares in 15 groups, 116 nets touched, 4 blockers

CTRL[11:8] is written from ``apb_pwdata[11:8]``, and release 2.0 reads
none of these four ports. Like the other 26 unread inputs of the top
(``apb_pwdata[3:1]``, ``apb_pwdata[31:12]``, ``apb_paddr[1:0]`` and
``apb_penable``), each is only a pin shape on TopMetal1 at the south edge,
with no via and no wire below it. Every read input is joined from its pin
by TopVia1, a Metal5 segment and Via4 down to Metal4. The change therefore
needs three more masks, TopVia1, Metal5 and Via4, at four places, and the
mask list would be the ten layers from Metal1 to TopVia1 instead of the
seven that a metal-only change may use. The layers are not widened, so
release 2.1 is not made as a metal-only change. The specification, section
13.7, states what the spare plan lacks.

The plan also reports three weaknesses that do not block the change on
their own.

- The capture gate's two ``pclk`` leaves drive eight flops each, so the
  four ``hold_wdata`` flops would hang on the gate's root net, one stage
  earlier than their neighbours.
- Those four flops become ``pclk`` registers but keep their links in ``clk``
  chains. In ``shift`` the ``pclk`` tree reaches its flops at 0.26 ns at the
  fast corner against 1.15 to 1.23 ns for the top's ``clk`` registers
  (S09's clock report), and hold between the two clocks is not timed, so a
  bit would be lost at the link into the next ``clk`` flop.
- Each port net would run from its pin to a flop at least 260 um away with
  no diode. At 0.2 um of width that is about 52 um² of metal on a
  0.226 um² gate, a ratio near 230 against the limit of 200.

The timing of the new paths was not estimated. The longest are the port
terms from ``usr_user``, with an input delay of 4.3 ns, through the
multiplexers of groups 18, 6 and 17 into ``in_valid`` and ``usr_ready``.

4 Checks of the plan
====================

``make eco-plan-selftest`` runs the plan on doctored copies of its inputs.
With a Metal4 stub added at each of the four ports, the plan finds no
blocker and passes. A spare list without multiplexers and a netlist without
the ``users_ready`` registers fail it.

::

   PASS  start database: exit 1 (wanted 1), 'PLAN BLOCKED' seen
   PASS  ports reachable on Metal4: exit 0 (wanted 0), 'PLAN OK' seen
   PASS  spares without multiplexers: exit 1 (wanted 1), 'no free spare mux2' seen
   PASS  netlist without users_ready: exit 2 (wanted 2), 'PLAN FAIL' seen

5 Not done
==========

Because the change cannot be made in the layers allowed, none of the
following exists or was run: the layout stage on the routed top, the ECO
netlist and its equivalence with the patched RTL, the frozen figures
against their goals, timing before and after, the project's checks on an
ECO top, the layer-by-layer comparison of the GDS of 2.1 with that of 2.0
and its mask list, and the hand-off of release 2.1. The change's
configuration ``signoff/fdic_eco2.toml`` judges the patched RTL and its
testbench, and every layout check of it stands in ``signoff/pending``.
