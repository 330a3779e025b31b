.. ============================================================================
.. H09_handoff.rst
.. Hand-off views of release 4.1 from S16, both speed grades
.. ============================================================================

=================================================
H09 Hand-off views of release 4.1, both grades
=================================================

H09 made the hand-off of release 4.1 in the build folder of S16, at S16's
commit f893c56 with the hand-off's make include of commit 36f6b56, whose
only change is the default release label 4.1, right after S16 had signed
off the four configurations and run the project's checks::

    make handoff HANDOFF_RUN=H09 THREADS=8

The manifest names the commit with a ``+``, because the make include and
S16's redrawn layout picture and ``runs/signoff.csv`` differed from the
commit in the clone. No input of a view differs. The target took 77 s.

1 Checks
========

Every step passed, and the manifest lists 81 files, release 4.1 and run
H09::

    CHECK PASS handoff_netlist: 401950 flat cells = 114786 top + 4 x 71791 partition, VDD and VSS on every cell
    CHECK PASS handoff_pins: fdic 3100 x 2480 um, 368 signal pins on the south edge in the order of the interface document, VDD and VSS straps on TopMetal2
    CHECK PASS handoff_upper: layer 134 (datatypes [0, 2, 25]) of fdic lies within the TopMetal2 supply pins of the abstract, 1519000 um2 drawn
    CHECK PASS handoff_budgets: 115.2 MHz, 4 instances, 2 corners, boundary split at 4.340 ns, worst budget slack 1.442 ns
    CHECK PASS handoff_budgets: 122.88 MHz, 4 instances, 2 corners, boundary split at 4.069 ns, worst budget slack 1.171 ns
    H-tree at slow: taps 1.721 1.722 1.721 1.722 ns, spread 0.001 ns, limit 0.100 ns
    H-tree at fast: taps 0.676 0.678 0.676 0.678 ns, spread 0.002 ns, limit 0.100 ns
    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.001 ns, outputs +0.000 to +0.006 ns pessimistic, ...
    CHECK PASS flat_equivalence: build/handoff/netlist/fdic_flat.v equals the RTL of fdic, release 4.1
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ..., clk and every delay bound at 8.68 ns
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ..., clk and every delay bound at 8.138 ns
    CHECK PASS handoff_views: 66 views present, not empty and newer than their databases
    manifest: 81 files, release 4.1, run H09, commit f893c56bfd66d73e9c0334389bcbc0a2c74099ec+
    CHECK PASS handoff: build/handoff for run H09

The selftest of the hand-off's checks then passed in the same build::

    CHECK PASS handoff_selftest: each check failed on its bad input

2 The model at the chip's constraints
=====================================

Each Liberty model was written in a session of its own corner, from
constraints without port drivers. The least hold that the models leave at
the ports under the hand-off constraints is given below, the same in both
grades and modes.

======  ===========================  ============================  ================
Corner  Least output hold (``clk``)  Least input hold              H08
======  ===========================  ============================  ================
slow    1.205 ns, ``scan_out[1]``    0.227 ns, ``apb_pwdata[10]``  1.426 ns output
typ     0.642 ns, ``scan_out[1]``    \-                            0.776 ns output
fast    0.361 ns, ``scan_out[1]``    0.079 ns, ``apb_pwdata[10]``  0.441 ns output
======  ===========================  ============================  ================

Every ``clk`` output holds 0.05 ns or more at every corner. The least port
setup on the model in ``func`` at the slow corner is +1.342 ns at 8.68 ns
(``scan_out[0]``) and +0.811 ns at 8.138 ns (``usr_ready``). The H-tree's
four taps arrive within 1 ps of each other at the slow corner and 2 ps at
the fast corner.

3 Not checked
=============

No chip flow read the views. The typical corner's input hold was not read
out of the model logs.
