.. ============================================================================
.. H08_handoff.rst
.. Hand-off views of release 4.0 from S14, both speed grades
.. ============================================================================

=================================================
H08 Hand-off views of release 4.0, both grades
=================================================

H08 made the hand-off of release 4.0 in the build folder of S14, at S14's
commit e36a30d, right after S14 had signed off the four configurations and
run the project's checks::

    make handoff HANDOFF_RUN=H08

The manifest names the commit with a ``+``, because S14's run had redrawn
the layout pictures and written ``runs/signoff.csv`` in its clone. Those
files are committed from S14 after it, and no input of a view differs.
The first two tries of the same target ran in S13's build. The first
stopped because the budget writer refused the partition's second setup
budget, the late arrival of ``rst_n`` (commit 0e147a9), and the second
failed on the hand-off model's input hold at ``ant0_data[3]`` (-0.005 ns at
the fast corner), which S14's layout repairs (S13, section 4).

1 Checks
========

Every step passed, and the manifest lists 81 files, release 4.0 and run
H08::

    CHECK PASS handoff_netlist: 401679 flat cells = 114515 top + 4 x 71791 partition, VDD and VSS on every cell
    CHECK PASS handoff_pins: fdic 3100 x 2480 um, 368 signal pins on the south edge in the order of the interface document, VDD and VSS straps on TopMetal2
    CHECK PASS handoff_upper: layer 134 (datatypes [0, 2, 25]) of fdic lies within the TopMetal2 supply pins of the abstract, 1519000 um2 drawn
    CHECK PASS handoff_budgets: 115.2 MHz, 4 instances, 2 corners, boundary split at 4.340 ns, worst budget slack 0.951 ns
    CHECK PASS handoff_budgets: 122.88 MHz, 4 instances, 2 corners, boundary split at 4.069 ns, worst budget slack 0.680 ns
    H-tree at slow: taps 1.755 1.752 1.755 1.752 ns, spread 0.003 ns, limit 0.100 ns
    H-tree at fast: taps 0.704 0.703 0.704 0.702 ns, spread 0.002 ns, limit 0.100 ns
    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.000 ns, outputs +0.000 to +0.006 ns pessimistic, ...
    CHECK PASS flat_equivalence: build/handoff/netlist/fdic_flat.v equals the RTL of fdic, release 4.0
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ..., clk and every delay bound at 8.68 ns
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ..., clk and every delay bound at 8.138 ns
    CHECK PASS handoff_views: 66 views present, not empty and newer than their databases
    manifest: 81 files, release 4.0, run H08, commit e36a30dda3857687dd2656ad37b0e392a43c2a01+
    CHECK PASS handoff: build/handoff for run H08

The selftest of the hand-off's checks then passed in the same build, each
check failing on its bad input, among them a grade's constraints at the
other grade's period and budgets from flat timing at the other period::

    CHECK PASS handoff_selftest: each check failed on its bad input

The constraints and budgets of the 115.2 MHz grade are in ``sdc/115m/`` and
``partition/budgets/115m/``, those of the 122.88 MHz grade in ``sdc/122m/``
and ``partition/budgets/122m/``. The GDS, LEF, netlists, SPEF, Liberty
models, tap reports and partition views serve both grades. The budget
files note that ``rst_n`` may arrive later in the partition's constraints
than the boundary split, and judge its sides at the split.

2 The model at the chip's constraints
=====================================

Each Liberty model was written in a session of its own corner, from
constraints without port drivers. The least hold that the models leave at
the ports under the hand-off constraints is given below, the same in both
grades and modes.

======  ===========================  ============================  ================
Corner  Least output hold (``clk``)  Least input hold              H07
======  ===========================  ============================  ================
slow    1.426 ns, ``out_data[14]``   0.314 ns, ``apb_paddr[11]``   1.423 ns output
typ     0.776 ns, ``scan_out[1]``    \-                            0.844 ns output
fast    0.441 ns, ``scan_out[1]``    0.085 ns, ``apb_pwdata[2]``   0.506 ns output
======  ===========================  ============================  ================

Every ``clk`` output holds 0.05 ns or more at every corner, and the
antenna inputs, which read -0.005 ns on S13's layout, no longer hold the
least input hold. The least port setup on the model in ``func`` at the slow
corner is +0.679 ns at 8.68 ns and +0.408 ns at 8.138 ns, both at
``scan_out[2]``. The H-tree's four taps arrive within 3 ps of each other at
the slow corner and 2 ps at the fast corner.

3 Not checked
=============

No chip flow read the views. The typical corner's input hold was not
read out of the model logs.
