.. ============================================================================
.. E01_eco.rst
.. Antenna-disable ECO on the routed top
.. ============================================================================

==========================================
E01 Antenna-disable ECO on the routed top
==========================================

Release 1.1 adds CTRL.antenna_off (Moosilauke-FDIC Specification, section
11.2) as an engineering change on the routed top of release 1.0. The RTL,
model and testbench changes are patches in ``eco/eco1/``, which make applies
to a copy of the sources under ``build/eco/tree``. The layout change is the
stage ``flow/fdic/eco.tcl``, which reads the routed 1.0 top
(``build/pnr/fdic/7_route.odb``) and writes ``build/eco/pnr/fdic/eco.*``.
The partition is not touched. The figures below come from the development
build at commit 3d7569d. S06 rebuilt the same stage from a clean checkout,
byte for byte, and its sign-off figures are in section 3 and in S06.

1 The change
============

The RTL patch adds the four-bit field to the register file, clears the
include mask of each partition whose bit is set, and reads the field back
at CTRL[7:4]. Release 1.0's synthesis had dropped ``hold_wdata[31:1]`` and
``acc_wdata[31:1]`` of the APB bridge, which nothing read, so bits 7 to 4 of
both come back as new registers. The testbench run ``antenna_off`` showed a
second fault in the first version of the change: a block with no partition
included was written by the sum on a count of its own and reached the
output 397 cycles early. The patch now steps such a block on the
partitions' result streams, as every other block.

The stage makes the change by hand on the 1.0 netlist. It finds every
object by the RTL name of a register or by the structure around it, and
fails where one is missing:

- ``hold_wdata[7:4]`` on the capture gate of ``hold_wdata[0]``, each fed by
  a new port buffer beside the buffer of ``apb_pwdata[0]``.
- ``acc_wdata[7:4]`` on the access gate of ``acc_wdata[0]``.
- A decoder of word address 1 from the ``acc_addr`` registers, and the CTRL
  write strobe with ``acc_valid`` and ``acc_write``.
- ``antenna_off[3:0]`` beside ``CTRL.enable``, on its reset, each loaded by a
  multiplexer under the write strobe.
- An AND-OR at the D input of ``core_rdata[7:4]``, which adds the field to
  the read data under the CTRL select. CTRL reads 0 there in release 1.0.
- A NOR2B at the shared D net of ``include_mask[a]`` and ``last_mask[a]``.
- In the sum, the OR of the four ``mask`` bits in the step term gets the NOR
  of the four ``z_valid_pin`` registers beside it, so that
  ``active & nand3(|mask, ...)`` becomes the patched step.

Each new flop is a scan flop on the clock leaf or gate of its neighbour, or
on the nearest leaf of the same source, polarity and depth that drives no
buffer, where the neighbour's leaf already drives the fanout limit of
eight. ``CTRL.enable``'s leaf was full, so ``antenna_off`` sits on leaves
127, 128 and 102 of the top's tree, 16 stages deep as that leaf is. The
scan enable and reset nets are chosen by source and polarity alone. Each joins the chain right after its
neighbour, so chains 4 and 5 grow by four flops and the ``pclk`` chain 8 by
four.

2 Netlist difference
====================

The stage adds 41 cells and removes, resizes and moves none. Its report
(``reports/eco.changes.rpt``) lists them with their places:

===========================================  ====================  ==========
Cells                                        Cell                  Count
===========================================  ====================  ==========
``u_apb_bridge.hold_wdata[4..7]``            sg13g2_sdfrbpq_1      4
``u_apb_bridge.acc_wdata[4..7]``             sg13g2_sdfrbpq_1      4
``u_regs.antenna_off[0..3]``                 sg13g2_sdfrbpq_1      4
``eco1_input_apb_pwdata_4..7``               sg13g2_buf_1          4
``eco1_hold_wdata_tie``, ``_acc_wdata_tie``  sg13g2_tiehi          2
``eco1_ctrl_decode_low``, ``_high``          sg13g2_nor4_1         2
``eco1_ctrl_decode_end``                     sg13g2_nor2b_1        1
``eco1_ctrl_select``, ``eco1_ctrl_write``    sg13g2_and3_1         2
``eco1_antenna_off_load_0..3``               sg13g2_mux2_1         4
``eco1_ctrl_read_0..3``                      sg13g2_a21o_1         4
``eco1_mask_off_0..3``                       sg13g2_nor2b_1        4
``eco1_sum_no_result``                       sg13g2_nor4_1         1
``eco1_sum_step_hold``                       sg13g2_or2_1          1
``hold_eco1_37..40``                         sg13g2_dlygate4sd1_1  4
===========================================  ====================  ==========

The change touches 90 nets. 41 are new, one at each new output. The 49
existing ones are these: the ten ``acc_addr`` registers, ``acc_valid``,
``acc_write``, ``u_regs.enable``, ``acc_wdata[0]``, ``hold_wdata[0]`` (chain
links and new loads), ``apb_pwdata[7:4]`` (ports that drove nothing), the
four ``u_sum.z_valid_pin`` registers, the old D nets of ``core_rdata[7:4]``
(``_09848_``, ``_09854_``, ``_09860_``, ``_09867_``) and of the mask
registers (``_10202_`` to ``_10205_``), the mask OR ``_00850_``, the clock
leaves ``clknet_leaf_0__00493_``, ``clknet_leaf_1__00493_``,
``clknet_leaf_0__00494_``, ``clknet_leaf_1__00494_``,
``clknet_leaf_102_clk_top``, ``clknet_leaf_127_clk_top`` and
``clknet_leaf_128_clk_top``, and ten scan
enable, reset and chain nets (``net3903``, ``net4027``, ``net4085``,
``net4160``, ``net4166``, ``net4175``, ``net5434``, ``net5515``,
``net6863``, ``net7407``). The report also names 31 nets whose Metal1 or
Metal2 wires cross a new cell's site. They are routed again with the
touched nets, and the router moved 8 of them (a clock leaf,
``clknet_leaf_0__00487_``, among them).

3 Frozen figures against the goals
==================================

The goals in ``signoff/fdic_eco1.toml`` were set before the layout run of
S06 from a count of the change: 37 functional cells, at most one delay cell
at each of the 15 new chain links and 4 new port inputs, and the 90 touched
nets and 31 crossing nets of the stage's report. The sign-off command
measures the figures against the routed 1.0 top.

=================  ======  =====  =====================================
Figure             Goal    S06    Derivation
=================  ======  =====  =====================================
cells_added        56      41     37 functional + at most 19 delay cells
cells_removed      0       0      no start cell is removed
cells_resized      0       0      no start cell is resized
cells_moved        0       0      start cells are locked while placing
nets_rerouted      121     98     90 touched + 31 over the new sites
=================  ======  =====  =====================================

The [frozen] table keeps ports, pins, pin order, outline and placement, and
all five held in S06. The netlist and the clock tree differ by the new cells
and sinks, which the configuration states.

4 Timing before and after
=========================

The stage's own timing, extracted, against the routed 1.0 top:

=======  ==============  ==============  ==============  ==============
Corner   Setup, 1.0      Setup, ECO      Hold, 1.0       Hold, ECO
=======  ==============  ==============  ==============  ==============
slow     +1.048          +1.048          +0.263          +0.263
fast     +3.030          +3.036          +0.070          +0.076
=======  ==============  ==============  ==============  ==============

The 52 register inputs that the ECO drives anew read +4.222 ns setup and
+0.121 ns hold at global route, after four delay cells. The four new port
inputs (``hold_wdata[7:4]/D``, 0.059 to 0.063 ns) were below the flow's hold
margin of 0.1 ns. The repair touches only these pins, so the rest of the routed top
keeps its cells and wires. Sign-off's figures of the ECO top are in S06.

5 What failed on the way
========================

- The first sign-off trial failed frozen on ``except = ["FILLER_*"]``: the
  command does not count filler cells as start cells, so the exception
  matched nothing. It was removed.
- The first stage gave its new registers names with plain brackets, where
  release 1.0's database holds escaped ones (``hold_wdata\[0\]``). Sign-off
  then found no parasitics on 44 nets and stopped power and IR drop at a
  net name. A tie cell and its net of one name also stopped the netlist
  reader. Registers now get the database's form, and new nets end in
  ``_net``.
- The router moved nine nets that the change did not touch, a clock leaf
  among them, although the touched nets were the only ones without wires.
  Marking the other nets dont_touch changed nothing. The stage now turns the
  wires of the 2,826 nets near the change into special wires while the
  router works and gives them back their own form after it. The first such
  run held every net there and stopped with no access to eight pins of new
  cells (DRT-0073), because held Metal1 and Metal2 wires crossed them. The
  31 nets that cross a new cell's site are now routed again.
- S04 failed the flat check on the ECO top: flat skew 0.770 ns against
  0.7 ns at the slow corner (``CHECK FAIL flat_timing``). The first rule for
  a full leaf had hung ``antenna_off[0]`` and ``[1]`` on
  ``clknet_leaf_17_clk_top`` and ``clknet_leaf_18_clk_top``, which had room
  because they also drive two buffers further down, 14 stages deep instead
  of 16. Those flops were clocked at 2.227 ns against 2.455 ns for the
  earliest register before. A clock net must now lie at the neighbour's
  depth and drive no buffer, and the flat skew reads 0.543 ns.
- The ``antenna_off`` run found the early zero blocks (section 1), which
  changed the RTL patch and added the two sum cells.

6 Checks
========

The equivalence checker proves the ECO netlist equal to the patched RTL
(``make eco-equiv``, exit 0 in 12 s). Sign-off's equiv check compares it
with the patched RTL synthesized again, and its rtl check with the patched
RTL. Release 1.0's routed netlist against
the same RTL ends NOT-EQUIVALENT at ``apb_prdata[4]``, which shows that the
job sees the change. The project's checks pass on the ECO top: scan shift
through all nine chains (1,266 flops in chains 4 and 5, 60 in chain 8),
control outputs known after reset on the synthesized and routed ECO
netlists, TopMetal2 spacing (40 um), hold buffers (1.44 %) and the GDS
cells against the kit. Flat timing of the development build passes with a
flat skew of 0.543 ns at the slow corner, against 0.510 ns for release 1.0:
the access gate's leaf with its two new flops now ends the range at
2.998 ns. Fast hold reads +0.038 ns flat, against +0.054 ns for release 1.0,
on the input path ``ant3_data[17]``. Electromigration and the strict antenna
check of the ECO top ran in S06.

Not done: the ECO was made on the netlist by hand, with no tool computing
the patch, and the proof against the patched RTL is what shows it right.
No spare cells were placed in release 1.0, so every cell is new.
