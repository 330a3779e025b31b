.. ============================================================================
.. H07_handoff.rst
.. Hand-off views of release 3.0 from S12
.. ============================================================================

=================================
H07 Hand-off views of release 3.0
=================================

H07 made the hand-off of release 3.0 in the build folder of S12, after S12
had signed off ``fdic_part`` and ``fdic`` and run the project's checks. The
clone was first brought to commit dffd130. Its changes from S12's commit
702710e are the hand-off's constraint writer and its selftest, and no input
of the layouts, so no stage was made again::

    make handoff HANDOFF_RUN=H07 HANDOFF_THREADS=8

A rehearsal of the same target in the development build had stopped at the
check of the constraints on the Liberty model. The top's sign-off
constraints of release 3.0 bound the partition inputs by
``set_max_delay 3.0 -to [get_pins u_part*/...]``, and those pins do not
exist in the block's model, whose only pins are its ports::

    CHECK FAIL handoff_sdc: slow func: .../fdic_func_slow.sdc is unreadable: invalid command name "get_pins"; ...

The bound divides the block's own paths between its levels and is no
constraint for the chip, so the writer now leaves it out and refuses any
pin query that is left (commit 1e4495e). The hand-off selftest gained a
case with a pin inside the block in the constraints (commit dffd130).

1 Checks
========

Every step passed, and the manifest lists 71 files, release 3.0, run H07
and commit dffd130::

    CHECK PASS handoff_netlist: 401585 flat cells = 114765 top + 4 x 71705 partition, VDD and VSS on every cell
    CHECK PASS handoff_pins: fdic 3100 x 2480 um, 368 signal pins on the south edge in the order of the interface document, VDD and VSS straps on TopMetal2
    CHECK PASS handoff_upper: layer 134 (datatypes [0, 2, 25]) of fdic lies within the TopMetal2 supply pins of the abstract, 1519000 um2 drawn
    CHECK PASS handoff_budgets: 4 instances, 2 corners, worst budget slack 0.890 ns
    H-tree at slow: taps 1.449 1.450 1.449 1.449 ns, spread 0.000 ns, limit 0.100 ns
    H-tree at fast: taps 0.578 0.578 0.578 0.578 ns, spread 0.000 ns, limit 0.100 ns
    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.001 ns, outputs +0.000 to +0.006 ns pessimistic, ...
    CHECK PASS flat_equivalence: build/handoff/netlist/fdic_flat.v equals the RTL of fdic, release 3.0
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ...
    CHECK PASS handoff_views: 54 views present, not empty and newer than their databases
    manifest: 71 files, release 3.0, run H07, commit dffd13016b17fdb44c888f36acc624388a1e592c
    CHECK PASS handoff: build/handoff for run H07

The selftest of the hand-off's checks then passed in the same build, each
check failing on its bad input, the new case included::

    sdc_inner fails as it must: FAIL sdc: .../selftest/inner_pin.sdc: 'get_pins' is left in the constraints
    CHECK PASS handoff_selftest: each check failed on its bad input

Each Liberty model was written in a session of its own corner, from
constraints without port drivers. The least output hold that the models
leave at a ``clk`` output under the hand-off constraints is given below.

======  ========  ======================  =====
Corner  Least     Output                  H06
======  ========  ======================  =====
slow    1.423 ns  ``out_data[11]``        1.450
typ     0.844 ns  ``out_data[11]``        0.764
fast    0.506 ns  ``scan_out[2]``         0.425
======  ========  ======================  =====

Every ``clk`` output holds 0.05 ns or more at every corner. The H-tree's
four taps arrive within 1 ps of each other at both corners.

2 Against release 2.1
=====================

The manifest was compared with H06's file by file. Of the 71 files, 9 have
the same SHA-256: the H-tree script, the notes of the top's abstract, the
three model wrappers of the Liberty check, the joining notes of the SPEF
files, and three small files of the proof. Every other view differs,
because every cell of both levels was placed and routed again. The causes
that matter to the chip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Views
     - Cause
   * - ``lef/fdic.lef``
     - the antenna figures of the pins alone; the pins, outline,
       obstructions and straps are release 2.1's
   * - ``partition/fdic_part.lef``
     - the antenna figures of the pins alone
   * - ``liberty/latency_*.txt`` and the SDC files
     - the mean ``clk`` arrival 9 to 21 ps earlier, and the mean ``pclk``
       arrival later by 0.13 ns at slow (0.571 to 0.653 ns against 0.439
       to 0.501 ns), 0.09 ns typical and 0.06 ns fast. The ``pclk`` tree
       now reaches 96 registers against 60, since the bridge captures
       the 27 write-data bits that release 2.1 left unread, its reset
       changes add registers, and seven spare flops hang on ``pclk``.
       The port budgets are unchanged.
   * - ``spares/fdic_spares.rpt``
     - 40 groups and 480 cells against 36 and 432, with the ``pclk``
       flops of groups g11, g12, g23 and g37 to g40 marked ``pclk`` in its
       clock column; no spare is used
   * - ``partition/budgets/*.txt``
     - the budget sides of S12 (section 3 of its record), the worst setup
       side +0.890 ns against +0.123 ns
   * - ``gds/fdic.gds``, netlists, SPEF, Liberty, proof
     - the new layout of both levels and the RTL of release 3.0

3 Not checked
=============

As in H06, the proof of the flat netlist holds ``scan_en`` at 0 and leaves
out the scan outputs, and the Liberty models were compared with flat timing
at the three corners but not on a chip. The views were not read by a chip
flow.
