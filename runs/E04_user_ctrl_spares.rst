.. ============================================================================
.. E04_user_ctrl_spares.rst
.. User-disable change made in the top's spare cells
.. ============================================================================

================================================
E04 User-disable change made in the spare cells
================================================

E03 found that CTRL.user_off could not be made on Metal1 to Metal4, because
its write data enters on ``apb_pwdata[11:8]``, bare TopMetal1 pins. The field
was moved to USER_CTRL[7:4] at offset 0x028 (Moosilauke-FDIC Specification,
section 11.3), whose write data and address the release 2.0 bridge already
captures. The change was then mapped onto the routed release 2.0 top's spare
cells before any layout run (``make eco-plan``), and made by a scripted
stage on that top (``make eco-layout``, ``flow/fdic/eco.tcl``). The figures
come from the development build at commits 9f8a35b to 1215046, on the
routed top of S10, whose DEF is byte for byte S08's. S11 repeats every step
from a clean checkout.

1 Mapping
=========

The plan (``scripts/eco/spare_plan.py``) reads the routed netlist, DEF,
cell LEF and spare report. It finds the nets that the change joins by
register name and by function. The select of word 10 is the NOR of
``_09128_`` and ``_09135_``, which are both 0 at that word alone of all 1,024
addresses, and the inverted access write is ``net5013``. Nets with wires on
Metal5 or above are never chosen (``_09116_``, of the same function as
``net5013``, has Metal5 wiring). The mapping ends::

    PLAN OK: 45 cells on 45 spares in 10 groups, 104 nets touched, 122 routed again, 0 blockers

The 45 cells are 4 flops, 7 multiplexers, 7 nand2, 6 nor2, 15 inverters, 4
aoi21 and 2 buffers, in groups g06 to g09, g17 to g20, g30 and g31, 25 to
301 um from the logic that each joins (156 um on average). The four
user_off flops are ``spare_g07_flop``, ``spare_g19_flop``,
``spare_g20_flop`` and ``spare_g08_flop``. Each keeps its own ``clk`` leaf,
its scan input, scan enable and chain link, and takes a core reset net of
CTRL.enable's source within 103 um. The plan lists these checks, and its
selftest shows them failing on a doctored input (``make eco-plan-selftest``:
no multiplexer left, no users_ready register, write data on Metal5, spare
flops on a ``pclk`` leaf).

The three weaknesses of E03 are gone. No ``pclk`` register is added, so no
spare flop changes its clock or leaves its chain, and the capture gate's
full leaves do not matter. No port net is added, so no bare pin net reaches
a spare gate. The strict antenna check on the changed GDS runs in S11.

2 Netlist difference
====================

The stage makes the plan's 152 pin edits (``build/eco2/plan/edits.txt``,
one line a pin with the net before and after). 45 nets are new, each named
after the spare output that drives it, and 59 existing nets gain or lose
pins. Of the existing cells, 20 change an input: the D pins of
``u_apb_bridge.core_rdata[7:4]``, ``u_apb_bridge.core_err``,
``u_spec_buffer.in_valid``, ``users_ready[3:0]`` and ``users_taken[3:0]``,
the MAC-start prediction gate ``_20297_``, the four gates ``_19784_`` to
``_19787_`` that load ``inuse_valid``, and the pair-127 term ``_20286_``/A2.
The spare report of the changed top (``make eco-layout``,
``reports/spares.rpt``) marks each used spare with its function and nets::

    spare_g08_nor2         sg13g2_nor2_1         1911.84     264.60     08 FIRM    -  USER_CTRL select: A _09128_, B _09135_, Y spare_g08_nor2_y
    spare_g07_flop         sg13g2_sdfrbp_1       1655.52     260.82     07 FIRM    clk  u_regs.user_off[0]: D spare_g07_mux2_x, Q_N spare_g07_flop_q_n, RESET_B net5408

The equivalence checker proves the changed top's netlist equal to the
patched RTL (``make eco-equiv-layout``, exit 0, ``EQUIVALENT``), and
sign-off's equiv and rtl checks pass on it.

3 Layout
========

The stage holds every other net: it detaches each one's wires and draws
them again as special wires, routes the touched nets on Metal2 to Metal4
with Metal1 for the ways into pins, and then gives the held nets their wires
back. Fill and every cell stay in place. The stage's log of the last run
gives::

    ECO edits: 152 pins on 104 nets
    ECO route: 18 nets beside rewired spare pins are routed again
    ECO route: 21011 nets held, 122 touched
    Routing at eco: 0 violations after detailed route
    Routing at eco: touched nets on Metal1, Metal2, Metal3, Metal4
    Antennas at eco: 0 nets over the ratio

Sign-off's frozen check, run alone on this layout, gives the figures
against the goals set from the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Goal
     - Measured
   * - cells added, removed, resized, moved
     - 0 each
     - 0 each
   * - nets rerouted
     - at most 122
     - 119
   * - Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged
     - 0 changes
   * - base layers, clock tree, ports, pins, pin order, outline
     - unchanged
     - 0 changes

Three of the 122 nets came back with their old wires.

4 Timing
========

The new paths were timed at global route, before detailed routing. The
port's user number enters with 4.3 ns of input delay and passes three spare
multiplexers and a nand2 to ``usr_ready``, with 0.667 ns of setup slack at
the slow corner. The change's 54 register inputs had 1.000 ns of setup and
0.108 ns of hold slack. The table gives the stage's own extraction before
and after the change.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Corner
     - Figure
     - Release 2.0 (7_route)
     - Release 2.1 (eco)
   * - slow
     - setup WNS (ns)
     - +0.901
     - +0.787
   * - slow
     - hold WNS (ns)
     - +0.248
     - +0.248
   * - fast
     - setup WNS (ns)
     - +2.913
     - +2.750
   * - fast
     - hold WNS (ns)
     - +0.071
     - +0.071

The worst setup path of release 2.1 is the port path from ``usr_user[0]``
to ``usr_ready``. Sign-off's timing of the changed top, run with its layout
checks, gave setup +0.761 ns at the slow corner against +0.882 ns for
release 2.0 (S10), and hold +0.062 ns at the fast corner, as before. Flat
timing with the partitions' extraction of S10 gave setup +0.609 ns, hold
+0.045 ns and a worst partition budget of +0.094 ns, release 2.0's figures.

5 Masks
=======

``make eco-gds-compare`` compares the changed top's GDS with release 2.0's,
layer by layer, and every cell other than the top by content::

    mask list: Metal2 Via1 Via2 Metal3 Via3 Metal4
    CHECK PASS gds_compare: masks Metal2, Via1, Via2, Metal3, Via3, Metal4; 388 cells besides fdic equal, 1 partition GDS equal

Metal1 does not differ. The new wires run on Metal2 to Metal4, and the
comparison finds no Metal1 shape of a new Via1 outside the Metal1 that is
already drawn there. The change therefore needs six masks of the seven that
a metal-only change may touch.

6 What failed on the way
========================

- The first detailed route stopped with no access point for three spare
  outputs (DRT-0073), which held Metal1 and Metal2 wires of other nets shut
  in. The plan now lists the nets whose Metal1 or Metal2 wires pass within
  0.3 um of a rewired pin, and the stage routes them again.
- A first version of that list took every net over a rewired cell. It held
  the spares' own clock leaves, scan enable and chain nets, and one net with
  Metal5 wiring (``net6012``), which a route on Metal2 to Metal4 would have
  changed. The list now leaves out nets that already reach the cell and
  fails on any net with wiring above Metal4.
- The first routed change had +0.081 ns of setup slack at the slow corner.
  The word-10 select and the write strobe were driven by a nor2 and an
  inverter over 150 to 300 um, with 1.2 to 1.3 ns of slew. The plan now puts
  each through its group's spare buffer, which gave +0.787 ns.
- The frozen check failed on every lower layer in the first sign-off run,
  because the configuration listed the layers that may change. It lists
  those that must not: Via4 and every layer above.
- In the development build, sign-off's lvs check of the changed top found
  no passing run of the partition on its GDS, and the flat timing found
  10,028 nets without parasitics. Both read partition results older than
  the partition's GDS. With the partition's extraction of S10 the flat
  timing passed. The drc check, run alone there, failed with 6,144 markers
  of ``metal1_pin_Offgrid``, 1,536 in each partition. The SRAM sub-cells
  hold offgrid Metal1 pin shapes, in this GDS as in S10's, and the check
  looked inside the partition because no passing run of the partition on
  that GDS was found. S11 makes all of these from
  one build.
