.. ============================================================================
.. H02_handoff.rst
.. Hand-off views of release 1.1 from the ECO top
.. ============================================================================

=================================
H02 Hand-off views of release 1.1
=================================

1 Run
=====

Release 1.1 adds CTRL.antenna_off as an engineering change on the routed top
of release 1.0 (E01). Its hand-off views were built in the build folder of
S06, after S06 had signed off all three configurations and run the flat
timing of both tops::

    make handoff HANDOFF_RUN=S06

The views come from the changed top (``build/eco/pnr/fdic/eco.odb``,
``eco.def``, ``eco.v`` and the assembled ``fdic.gds``), the extraction of
the ``fdic_eco1`` sign-off run, the partition and its sign-off run, the flat
timing of the changed top in ``build/eco/flat/timing`` and the patched RTL in
``build/eco/tree``, all of S06. The run took 77 s and ended::

    manifest: 69 files, release 1.1, run S06, commit d2275eec8eff0fc4f80f8b71ccc585c9c90da25c+
    CHECK PASS handoff: build/handoff for run S06

The ``+`` marks the one file that S06 had changed in its clone,
``runs/signoff.csv``, which its ``--record`` option writes. A first run on
the layout of S04 stopped at the budgets on that layout's flat skew
(section 6).


2 What changed in the hand-off
==============================

The hand-off now takes a release. ``HANDOFF_RELEASE`` (1.1 unless given)
selects the top's run folder, the stage whose database, DEF and netlist are
read, the sign-off folder, the flat timing folder and the RTL that the flat
netlist is proved against.

=================  ==========================  ==========================
Input              Release 1.0                 Release 1.1
=================  ==========================  ==========================
Top                ``build/pnr/fdic/7_route``  ``build/eco/pnr/fdic/eco``
Sign-off           ``build/signoff/fdic``      ``build/signoff/fdic_eco1``
Flat timing        ``build/flat/timing``       ``build/eco/flat/timing``
RTL of the proof   the sources                 ``build/eco/tree``
=================  ==========================  ==========================

The partition is release 1.0's in both. The rules still name no layout,
sign-off or flat-timing file as a prerequisite. The freshness check also
holds the proof to its RTL files and, for release 1.1, the patched tree to
its patches, which makes 52 pairs against 51 in H01. The manifest now opens
with the release, the top's database and what it is, each sign-off
configuration with the SHA-256 of its report, and the flat timing folder.
It fails when a report is missing. A trial manifest began::

    release    1.1
    top        build/eco/pnr/fdic/eco.odb, ECO eco1 on the routed release 1.0 top
    signoff    signoff/fdic_eco1.toml, report .../report.json sha256 0d2ef112...
    signoff    signoff/fdic_part.toml, report .../report.json sha256 20fb772b...
    flat       ...

The scratch folders of the Liberty and equivalence selftests moved from
``build/handoff_lib_dev`` into ``HANDOFF_DEV``, so that a trial keeps every
file in its own folder.


3 Checks
========

Every check passed::

    CHECK PASS handoff_netlist: 399093 flat cells = 114533 top + 4 x 71140 partition, VDD and VSS on every cell
    CHECK PASS handoff_pins: fdic 3100 x 2480 um, 368 signal pins on the south edge in the order of the interface document, ...
    CHECK PASS handoff_upper: layer 134 (datatypes [0, 2, 25]) of fdic lies within the TopMetal2 supply pins of the abstract, ...
    CHECK PASS handoff_budgets: 4 instances, 2 corners, worst budget slack 1.208 ns
    H-tree at slow: taps 1.462 1.461 1.461 1.461 ns, spread 0.001 ns, limit 0.100 ns
    H-tree at fast: taps 0.580 0.580 0.580 0.580 ns, spread 0.000 ns, limit 0.100 ns
    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.000 ns, outputs +0.000 to +0.078 ns pessimistic,
        typ_1p20V_25C ... +0.048 ns, fast_1p32V_m40C ... +0.031 ns (tolerance 0.01 ns, output bound 0.25 ns)
    equivalence: build/handoff/netlist/fdic_flat.v against the RTL of release 1.1, exit 0 in 11 s
    CHECK PASS flat_equivalence: .../netlist/fdic_flat.v equals the RTL of fdic, release 1.1
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ...
    SDC read: fdic_func_fast.sdc on the model at fast, every query matched, setup 3.126 ns (users, usr_pair[0]),
        hold 0.008 ns (output, out_data[23])
    CHECK PASS handoff_views: 52 views present, not empty and newer than their databases

The selftests were run on the views of the first run (section 6), whose
files differ from these only where the flat timing and the ECO's clock
leaves enter. All twelve faults of
``make handoff-selftest`` were found, and so were the shifted coefficient
arcs and the swapped gate in ``u_part2``::

    CHECK PASS handoff_selftest: each check failed on its bad input
    CHECK PASS liberty_selftest: the check failed on the shifted coefficient arcs
    CHECK PASS equiv_selftest: the swapped gate was found

The selftest of the budgets found the dropped figures of ``u_part2``, and its
line also names the skew fault of the flat results that it was given.


4 Figures
=========

The figures that changed from H01 are given below. The views not named here
are equal to those of H01: the notes of the abstract, both H-tree reports,
the H-tree script, and every partition view and SPEF, byte for byte.

=====================================  ===================  ===================
Figure                                 H01                  H02
=====================================  ===================  ===================
Flat cells, of them the top's          399,111, 114,551     399,093, 114,533
Registers on ``clk``, ``pclk``         10,096, 56           10,104, 60
Mean ``pclk`` arrival, slow            0.536 to 0.615 ns    0.545 to 0.624 ns
Mean ``pclk`` arrival, fast            0.228 to 0.265 ns    0.230 to 0.268 ns
APB inputs with arcs                   13                   17
APB hold, slow model                   0.204 (``psel``)     0.250 (``pwdata[7]``)
APB outputs pessimistic, typ and fast  0.047, 0.034 ns      0.048, 0.031 ns
Worst setup on the model, slow         1.279 ns             1.273 ns
Worst hold on the model, slow          0.164 ns             0.162 ns
Worst hold on the model, typ           0.063 ns             0.063 ns
Worst hold on the model, fast          0.008 ns             0.008 ns
Scan chains 4, 5 and 8                 1,262 and 56         1,266 and 60
=====================================  ===================  ===================

The ``clk`` latencies of the constraints are those of H01 but for 1 ps at
slow (2.427 to 2.756 ns at slow, 1.511 to 1.726 ns typical, 0.999 to 1.150 ns fast). The abstract
differs from H01 only in the antenna figures of ``apb_pwdata[7:4]``. The
change reads these inputs through four buffers of its own without a diode,
so each pin gets a gate area of 0.1807 um² and no diffusion, with a ratio of
8.2 to 34.2 inside the block. The chains were traced in ``eco.v`` with the
project's chain tracer and agree with the scan shift check of E01.


5 Output hold at the fast corner
================================

The least hold margin of the model under the hand-off constraints is again
at ``out_data[23]``::

    Startpoint: u_fdic (rising edge-triggered flip-flop clocked by clk)
    Endpoint: out_data[23] (output port clocked by clk_io)
       1.208    1.208 v u_fdic/out_data[23] (fdic)
       1.150    1.150   clock network delay (ideal)
       0.050    1.200   clock uncertainty
       0.000    1.200   output external delay
                0.008   slack (MET)

The earliest output is the model's arc of 1.272 ns with the 0.95 early
derate, on a pin without load. The same constraints on the flat netlist,
with the SPEF of the top at ``fdic`` and the partition's at each instance,
gave the same arrival (1.2079 ns) and slack, so the model costs no margin.
At typical and slow the margins are 0.063 and 0.162 ns. At fast
``out_data[11]`` follows with 0.014 ns and ``out_data[22]`` with 0.017 ns,
and the flat reading gave the same arrival, both read on the views of the
first run, whose fast ``clk`` latencies and output paths are those of this
one. What the margins leave the chip is
derived in Moosilauke-FDIC Integration, section 5.4.


6 Flat timing of the change
===========================

The first run of this hand-off used the layout of S04, whose flat timing
failed on skew, and its budget step stopped::

    CHECK FAIL handoff_budgets: slow_1p08V_125C: flat run failed: slow_1p08V_125C: func flat skew 0.770 ns over 0.7 ns; ...

``u_regs.antenna_off[0]`` and ``[1]`` were on clock nets two stages up the
tree (E01). With the leaf rule of commit 3d7569d the flat timing of S06
passes, and the budget step takes it. The figures are these (ns).

==========================  ===================  ===================  ===================
Figure                      S03                  S04 layout           S06
==========================  ===================  ===================  ===================
Pin to register, slow       2.455 to 2.965       2.227 to 2.997       2.455 to 2.998
Flat skew, slow             0.510                0.770                0.543
Pin to register, fast       0.995 to 1.243       0.907 to 1.243       0.995 to 1.243
Flat skew, fast             0.249                0.336                0.249
Setup, slow, ``func``       0.900                0.900                0.900
Setup, slow, ``shift``      7.803                7.774                7.778
Hold, slow                  0.184                0.184                0.184
Hold, fast                  0.054                0.038                0.038
==========================  ===================  ===================  ===================

The late end at slow is ``u_apb_bridge.acc_wdata[7]`` on the gated clock of
``acc_wdata[0]``. The fast hold minimum is the input path ``ant3_data[17]``
to ``u_input.port_data[89]``, 16 ps below release 1.0's, and positive.


7 Failures on the way
=====================

Trials in a separate build folder of the same commit showed each input of
the wrong release to be refused.

- With release 1.0's flat timing results, the freshness check failed,
  because they were older than ``eco.v`` and the extraction of the change.
- With release 1.0's extraction of the top, the clock latency session failed
  with 44 loaded nets without parasitics, first ``apb_pwdata[4]``.
- The flat netlist of the change against release 1.0's RTL was not
  equivalent (exit 1, difference at ``apb_prdata[4]``, the four
  ``u_regs.antenna_off`` registers without partner).
- The manifest failed without the sign-off report of the partition.

The trials were made on development builds of the change. The figures of
this record come from S06.

``HANDOFF_RELEASE=1.0`` with S03's extraction and flat timing made the
abstract, its notes, both netlists, the six constraint files, the three
models, the budgets and the H-tree reports of H01 again, byte for byte, and
every check up to the freshness check passed with H01's figures. That check
failed because ``build/pnr/fdic_part/fdic_part.gds`` had been streamed again
at 10:26 by the stream rule of the change, after the 1.0 top's GDS of 06:10.
The two partition streams differ only in their dates (KLayout's layout
comparison found them equal). A 1.0 hand-off from this build folder needs
the 1.0 top streamed again, or a build folder of its own.


8 Not checked
=============

The items of H01, section 11, still hold. The new inputs
``apb_pwdata[7:4]`` have no diode inside, and their protection is left to
the chip. The partition views were not made again, since the change keeps
the partition, and the freshness check holds them only to their databases'
dates.
