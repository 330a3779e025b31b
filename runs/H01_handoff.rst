.. ============================================================================
.. H01_handoff.rst
.. Hand-off views for chip integration
.. ============================================================================

=====================
H01 Hand-off views
=====================

1 Run
=====

The hand-off views were built from the routed databases, the extraction and
the flat timing results of S03 (layout commit ee3358b), by the hand-off
scripts at commit e12cbba, in the clean checkout of S03::

    make handoff HANDOFF_RUN=S03

The target empties ``build/handoff/``, makes every view again and checks it,
and writes the manifest last. It passed in about two minutes::

    CHECK PASS handoff_pins: fdic 3100 x 2480 um, 368 signal pins on the south edge in the order of the interface document, ...
    CHECK PASS handoff_upper: layer 134 (datatypes [0, 2, 25]) of fdic lies within the TopMetal2 supply pins of the abstract
    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.000 ns, outputs +0.000 to +0.078 ns pessimistic, ...
    CHECK PASS flat_equivalence: build/handoff/netlist/fdic_flat.v equals the RTL of fdic
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ...
    CHECK PASS handoff_views: 51 views present, not empty and newer than their databases
    manifest: 69 files, run S03, commit e12cbba74e93c5d7c7e2ac7d673ce6178089024d+
    CHECK PASS handoff: build/handoff for run S03

The commit carries a + because the checkout held the records that S03 had
just written (``runs/signoff.csv`` and the pictures). A first version of the
hand-off include named the routed databases as make prerequisites, and the
content stamps of the layout then rebuilt both levels in the working build
folder. The include now names no layout, sign-off or flat-timing file as a
prerequisite, and the freshness check compares dates at the end.

2 Views
=======

Chip integration places three copies of ``fdic``, one per sector.
``make handoff HANDOFF_RUN=LABEL`` empties ``build/handoff/`` and makes every
view again from the routed databases, the sign-off extraction and the flat
timing results. The views of this record are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - File in ``build/handoff/``
     - Content
   * - GDS
     - ``gds/fdic.gds``
     - the assembled top with the partition, copied from the layout
   * - Flat netlist
     - ``netlist/fdic_flat.v``
     - both routed netlists linked flat, partition cells under
       ``u_part0/`` to ``u_part3/``, ``VDD`` and ``VSS`` ports and a
       supply connection on every cell, fillers and diodes included
   * - Hierarchical netlist
     - ``netlist/fdic_hier.v``
     - module ``fdic_part`` then module ``fdic``, each written with its
       supply pins from its routed database
   * - Abstract
     - ``lef/fdic.lef``, ``lef/fdic_notes.txt``
     - outline, pins with antenna figures, obstructions, and the notes on
       what the chip may route over the block
   * - Parasitics
     - ``spef/fdic_CORNER.spef``, ``spef/fdic_part_CORNER.spef``,
       ``spef/joining.txt``
     - sign-off extraction of both levels at the slow, typical and fast
       corners, and how they join
   * - Constraints
     - ``sdc/fdic_MODE_CORNER.sdc``, six files
     - both modes at the slow, typical and fast corners for the block alone,
       port budgets on virtual clocks at the mean register arrival
   * - Partition
     - ``partition/fdic_part.lef``, ``partition/fdic_part_{slow,typ,fast}.lib``,
       ``partition/budgets/u_partN.txt``
     - the partition's abstract and timing views, and the budgets of each
       instance with its slack in the flat run
   * - H-tree
     - ``htree/htree.tcl``, ``htree/htree_{slow,fast}.rpt``
     - the script that builds the tree, and taps and legs at two corners
   * - Manifest
     - ``manifest.txt``
     - every file with size, SHA-256, run label and commit

3 Abstract
==========

The abstract comes from the routed top. Metal1 to TopMetal1 are obstructed
over the whole outline (3,100 x 2,480 um), less a 0.5 um notch round each
signal pin at the south edge. The 368 pins lie on TopMetal1 in the receive
hub's order. The check reads that order from the pin table of
Moosilauke-FDIC Interface, section 1.2, and it also checks the outline and
that the supply straps reach both side edges.

TopMetal2 holds only the grid's straps, which are the ``VDD`` and ``VSS``
pins: 49 straps of 10 um across the full width at a 50 um pitch. This was
confirmed on the assembled GDS, where every shape on layer 134 (partitions
and SRAMs included) lies within those pins. The abstract obstructs a 5 um
band along each side of every strap, following the wide-line spacing of
Moosilauke-FDIC Specification, section 15. That leaves 50 bands open
across the block, 48 of them 30 um high and the two at the edges 17.56 um
and 42.44 um. A chip wire may run east-west over the block on TopMetal2
in those bands and nowhere else. Such a wire couples to the block's
TopMetal1 pin wires and H-tree riser below it. The block's SPEF does not
include that coupling, so the chip's extraction must.

The straps cover 19.8 % of the outline on TopMetal2, while the technology
LEF asks for at least 25 %. The chip's fill must therefore add TopMetal2
fill in the open bands.

4 Constraints
=============

The block constraints are the sign-off constraints of both modes, written
once for each corner. Sign-off counts every port budget from the mean clock
arrival at the block's registers. Counted from the edge at the clock pins
instead, each budget would move by the block's insertion delay, so the files
put the budgets on virtual clocks ``clk_io`` and ``pclk_io`` whose latency is
that mean arrival, taken over the 10,096 registers on ``clk`` and the 56 on
``pclk`` of the flat block at the corner (ns).

=======  ======================  ======================
Corner   ``clk`` early / late    ``pclk`` early / late
=======  ======================  ======================
slow     2.427 / 2.755           0.536 / 0.615
typ      1.511 / 1.726           0.339 / 0.392
fast     0.999 / 1.150           0.228 / 0.265
=======  ======================  ======================

The virtual clocks have the real clocks' period, waveform and uncertainty,
and the crossing exceptions name both. The port driver and load are left
out, because the chip drives the pins with its own cells. The budget values
are unchanged, and a check holds all 2,118 of them (six files) to the port
table of Moosilauke-FDIC Interface, section 1.1.

Each file was then read with the Liberty of ``fdic`` at its corner through a
wrapper netlist, and every port path must have positive setup and hold
slack. Counted from the clock pins, the slow model had failed by up to
-2.144 ns of hold (``ant3_data[17]``) and -0.501 ns of setup
(``scan_out[0]``). On the mean arrival the worst figures are these (ns).

=======  ================================  ================================
Corner   Setup, func                       Hold, func and shift
=======  ================================  ================================
slow     +1.279 (``out_ready``)            +0.164 (``out_data[23]``)
typ      +2.604 (``usr_pair[0]``)          +0.063 (``out_data[23]``)
fast     +3.127 (``usr_pair[0]``)          +0.008 (``out_data[23]``)
=======  ================================  ================================

The output checks are stricter than sign-off's by the spread between early
and late arrival (0.33 ns at slow, 0.15 ns at fast). One virtual clock gives
its early latency to output setup and its late latency to output hold,
while sign-off takes each from the other side. This is why the fast output
hold reads only 0.008 ns, and it is on the safe side.

5 Timing models
===============

The Liberty of ``fdic`` is written at the slow, typical and fast corners
(``fdic_slow.lib``, ``fdic_typ.lib``, ``fdic_fast.lib`` in
``build/handoff/liberty/``). Each corner has its own timer session, because
a session with several corners gives the fast model the slow clock-to-output
times. A session reads the cell and SRAM Liberty of its corner (the SRAMs at
-55 C for the fast corner, which has no -40 C SRAM view), the routed netlists
of the partition and the top, the top's SPEF and the partition's SPEF once
for each of ``u_part0`` to ``u_part3``. It then reads the functional
constraints with a propagated clock tree and writes the model of cell
``fdic``. Every loaded net must carry parasitics, or the session fails.

The port drivers are left out of the model. The top constraints do not yet
test ``::writing_views``, as the partition's do, so ``set_driving_cell`` is
turned into a no-op while they are read. The session then requires a zero
slew at every input, and it failed as it must on a copy that kept the
driver (298 inputs with a slew).

Note the following properties of the models, which integration must know:

- The delay arcs (clock to output) are written without the top's 5% derates,
  while the setup and hold arcs hold the derated paths inside. The chip's
  timing must derate the cell delays of the three ``fdic`` instances by the
  same 0.95 and 1.05, and must not derate their checks. Without the derate the
  clock-to-output times read about 5% early on the late side and late on
  the early side (0.18 ns at the slow corner).
- The reset inputs ``rst_n`` and ``presetn`` have recovery arcs against
  ``clk`` and ``pclk`` that include the clock latency. The top constraints
  bound these ports by a maximum delay that ignores the latency, which no
  Liberty arc can hold. They have no removal arcs, since hold from them is
  false.
- The inputs that the RTL leaves unused (``apb_pwdata[31:1]``,
  ``apb_paddr[1:0]``, ``apb_penable``) and the mode inputs held by case
  analysis (``test_mode``, ``scan_en``) have no arcs.
- The clock exceptions between ``clk`` and ``pclk`` are not carried into the
  model. They concern inner paths only, and no port arc differs from the
  flat timing because of them.

6 Check against flat timing
===========================

6.1 Method
----------

The check (``make handoff-liberty``) times the same ports twice at each
corner. The flat side is the session that the model is written from. The
model side reads the model alone, links a wrapper that joins every pin of
``fdic`` to a top port of the same name, and reads the same constraints. Both
sides leave out the drivers, the SDC's port delays and the port bounds on
the resets, set the clock uncertainty to zero and keep the 5% derates. Each
input is then given a zero input delay on one clock at a time, with the
clock's ideal edge at its port and the clock propagated inside. The setup
figure of a port is the period less its worst setup slack, and its hold
figure is the worst hold slack negated, which leaves the requirement at the
port. An output's figures are its latest and earliest arrival from the
clock edge.

The ports fall into the groups antennas (``ant*``), users (``usr_*``),
coefficients (``coef_*``), output (``out_*``), APB (``apb_*``), scan
(``scan_*``) and resets (``rst_n``, ``presetn``). The check fails on a
missing or unfinished result, an unparsed line, a group without arcs, a
port that belongs to no group, a pin on one side only, or an arc on one side
only. It compares the worst figure of each group and the figure of every
port.

6.2 Tolerance
-------------

Setup and hold must agree within 10 ps both ways. Both sides time the same
netlist and parasitics in the same timer, and the model's tables are read at
their zero-slew corner, so they agree to a fraction of a picosecond. The
limit lies below the 25 ps that a driver counted into the arcs would shift
hold, and below the smallest flat hold slack at the fast corner (54 ps in
S03), so such a fault cannot pass.

A clock-to-output arc may be optimistic by at most 10 ps and pessimistic by
at most 0.25 ns. The model's arcs of the 35 APB read outputs (``apb_prdata``,
``apb_pready``, ``apb_pslverr``) are pessimistic on both sides, by up to
0.078 ns at the slow corner. Pessimism costs the chip margin but hides no miss. The other
outputs agree within 2 ps.

6.3 Results
-----------

The models were written from the routed netlists of S03 and that run's
extraction of both levels, and every loaded net was annotated.

The setup and hold requirements at the ports are given in the next table
(ns, worst of each group). The model gave the same figure as the flat timing
to the picosecond in every group and at every corner.

.. list-table::
   :header-rows: 1

   * - Group, clock
     - Ports
     - Slow setup
     - Slow hold
     - Typ setup
     - Typ hold
     - Fast setup
     - Fast hold
   * - antennas, clk
     - 100
     - -0.749
     - 2.094
     - -0.532
     - 1.338
     - -0.412
     - 0.914
   * - users, clk
     - 58
     - -0.268
     - 2.031
     - -0.210
     - 1.271
     - -0.157
     - 0.847
   * - coefficients, clk
     - 77
     - -0.538
     - 2.001
     - -0.414
     - 1.268
     - -0.340
     - 0.874
   * - output, clk
     - 1
     - 0.886
     - 1.974
     - 0.517
     - 1.258
     - 0.329
     - 0.850
   * - APB, pclk
     - 13
     - 0.959
     - 0.204
     - 0.573
     - 0.131
     - 0.363
     - 0.089
   * - scan, clk
     - 8
     - -0.439
     - 1.696
     - -0.308
     - 1.112
     - -0.213
     - 0.771
   * - scan, pclk
     - 1
     - 0.427
     - -0.140
     - 0.214
     - -0.043
     - 0.111
     - -0.001
   * - resets, clk
     - 2
     - -1.680
     - none
     - -1.052
     - none
     - -0.697
     - none
   * - resets, pclk
     - 2
     - -0.048
     - none
     - -0.042
     - none
     - -0.029
     - none

The clock-to-output times at the slow corner follow (ns, flat against
model). The typical and fast corners show the same pattern, with the APB
outputs pessimistic by up to 0.047 ns and 0.034 ns.

.. list-table::
   :header-rows: 1

   * - Group, clock
     - Ports
     - Latest, flat
     - Latest, model
     - Earliest, flat
     - Earliest, model
     - Largest port deviation
   * - users, clk
     - 1
     - 3.647
     - 3.648
     - 3.171
     - 3.170
     - 0.001
   * - coefficients, clk
     - 1
     - 3.708
     - 3.708
     - 3.218
     - 3.217
     - 0.001
   * - output, clk
     - 25
     - 3.840
     - 3.840
     - 3.040
     - 3.039
     - 0.001
   * - APB, pclk
     - 34
     - 3.651
     - 3.687
     - 1.845
     - 1.845
     - 0.078 (``apb_pready``)
   * - scan, clk
     - 8
     - 4.673
     - 4.673
     - 3.317
     - 3.316
     - 0.001
   * - scan, pclk
     - 1
     - 2.213
     - 2.213
     - 1.841
     - 1.840
     - 0.001

The check closed with::

    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.000 ns,
        outputs +0.000 to +0.078 ns pessimistic, typ_1p20V_25C ... +0.047 ns,
        fast_1p32V_m40C ... +0.034 ns (tolerance 0.01 ns, output bound 0.25 ns)

A model session takes about 6 s and the whole target about 30 s.

6.4 Selftest
------------

``make handoff-liberty-selftest`` shifts the 154 setup tables of the
coefficient pins in a copy of the slow model by 100 ps and runs the check on
it, which failed as it must::

    CHECK FAIL liberty_flat: slow_1p08V_125C: coefficients setup on clk off by +0.100 ns; ...

The judge was also seen to fail on a missing result, an unfinished one, an
unparsed line, a pin missing from the model, a single missing arc and a group
without arcs.

7 Equivalence of the flat netlist
=================================

``make handoff-equiv`` proves ``build/handoff/netlist/fdic_flat.v`` against the
RTL of the whole design in one run. The reference is the RTL of ``fdic`` with
the partitions inside it and the 20 SRAMs compared at their pins. The scan
outputs are taken off both sides, ``scan_en`` is held at 0, both clocks are
listed and the control rule is off, so glitches and clock-domain crossings
are left to other checks. The RTL holds one constant x, so an x of the
reference may take any value. The supply pins and ports are tied to their
levels. The synthesis hints of the two levels are not given, because their
stages carry the partition's ports, which the flat netlist no longer has.

The proof of the S03 flat netlist ended with exit 0 in 10 s, so no run unit
by unit was needed. It dropped the filler cells, which have no output, and
let off the antenna diodes, which only load a net::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
    golden_x: dont_care; control_rule: off
    CHECK PASS flat_equivalence: build/handoff/netlist/fdic_flat.v equals the RTL of fdic

``make handoff-equiv-selftest`` turns one and-gate in ``u_part2`` into an
or-gate. The checker found the difference (exit 1) in 65 s, and the target
passed.

8 Partition budgets
===================

Each of ``u_part0`` to ``u_part3`` has a budget file with the budgets it was
closed to (inputs and outputs at half the period for setup, inputs at 0 and
outputs holding 0.3 ns for hold, from the mean clock arrival at its
registers) and the worst slack of each side in the S03 flat run. The file of
``u_part0`` reads, in part::

    corner            mode   check      in_top   in_part  out_part   out_top      port
    slow_1p08V_125C   func   setup       1.867     1.776     1.964     2.397     2.021
    slow_1p08V_125C   func   hold        0.397     0.430     1.293     0.262     0.936
    fast_1p32V_m40C   func   setup       3.503     3.134     3.406     3.440     3.252
    fast_1p32V_m40C   func   hold        0.166     0.111     0.331     0.230     0.362

The other instances are in S03, section 2.

9 H-tree
========

The H-tree taps follow (ns), from the ``clk`` pin with the sign-off port
driver, as the layout's clock reports count them.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tap
     - Arrival, slow
     - Slew, slow
     - Arrival, fast
     - Slew, fast
   * - ``u_part0/clk`` to ``u_part3/clk``
     - 1.461 to 1.462
     - 0.051 to 0.052
     - 0.580
     - 0.023
   * - top branch root, ``clk_htree_branch_3/X``
     - 1.804
     - 0.071
     - 0.709
     - 0.031

The legs as routed are these (slow report, lengths from the wires).

.. list-table::
   :header-rows: 1
   :widths: 16 14 40 30

   * - Leg
     - Length (um)
     - Layers (um)
     - Buffers
   * - pin to root
     - 219.8
     - TopMetal1 210, Metal5 6
     - root, its diode
   * - trunk west
     - 1,352.6
     - Metal5 1,333, Metal4 16
     - 3 x sg13g2_buf_8
   * - riser
     - 1,432.9
     - TopMetal1 1,360, Metal5 65
     - 2 x sg13g2_buf_8 and the crossing buffer
   * - crossing net
     - 952.3
     - TopMetal1 902, Metal5 39
     - feeds both arms and the branch
   * - south, north arm stubs
     - 43.8, 43.9
     - Metal5 41 each
     - 1 x sg13g2_buf_8 each
   * - top branch
     - 851.1
     - TopMetal1 816, Metal5 29
     - 3 x sg13g2_buf_8

10 Selftests
============

``make handoff-selftest`` puts a fault into a scratch copy for each check
and expects the check to fail and to name the fault. All twelve did. The
faults are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Fault
   * - freshness
     - a view dated before its database, an empty view, a missing view
   * - pins
     - the shapes of ``ant0_data[0]`` and ``ant0_data[1]`` swapped
   * - constraints
     - the antenna input budget moved from 3.9 to 4.4 ns, a latency file
       moved by 0.1 ns, and the budgets counted from the clock pins
       (antennas hold slack -2.144 ns on the model)
   * - budgets
     - every figure of ``u_part2`` taken out of a flat result
   * - netlist
     - the ``VDD`` connection of one cell in ``u_part1`` taken out
   * - TopMetal2
     - one ``VDD`` strap left out of the abstract
   * - H-tree
     - a spread limit of 0.1 ps, below the layout's spread

11 Not checked
==============

The chip-level TopMetal2 coupling over the block is not derived here. The
notes of the abstract only state that the block's SPEF lacks it. The
antenna figures of the block's pins are those that the abstract writer
computed from the routed top, and were not compared with a separate run.
Only the R0 orientation was built and checked. The Liberty models hold no
removal arcs for the resets and no arcs for the unread inputs.
