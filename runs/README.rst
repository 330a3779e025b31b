.. ============================================================================
.. README.rst
.. Table of implementation runs
.. ============================================================================

====
Runs
====

Every run that decided something has a record in this folder. The table
below gives the stage each run reached and its figures at the slow corner
(1.08 V, 125 C) with the 5% derates and 0.26 ns of setup uncertainty. Hold
is read with ideal clocks before the clock tree, so it only shows where hold
repair will be needed. Area is standard-cell area (placed cells, SRAMs
apart). A dash means that the stage did not measure the figure.

========  ===========  ==========  =============  ========  =========  ==========  =====  ============
Run       Level        Commit      Stage          WNS (ns)  TNS (ns)   Hold (ns)   Ovfl   Area (um2)
========  ===========  ==========  =============  ========  =========  ==========  =====  ============
R01       fdic_part    709c120     synthesis      -0.952    -          -           -      -
R01       fdic         709c120     synthesis      -0.783    -          -           -      -
R02       fdic_part    4fbb6c9+    placement      +0.856    0          -           0      -
R02       fdic         4fbb6c9+    placement      +1.046    0          -           0      -
R03       fdic_part    709c120     placement      +0.661    0          -0.636      -      306,390
R03       fdic         709c120     placement      +0.708    0          -0.615      -      343,548
R04       fdic_part    cac2c88     clock tree     +0.774    0          +0.201      -      318,688
R04       fdic_part    cac2c88     global route   +0.859    0          +0.241      1      321,142
R04       fdic_part    cac2c88     routed         +0.930    0          +0.162      -      321,142
R04       fdic         cac2c88     placement      +0.980    0          -           -      -
R05       fdic         38b4e86     placement      +0.819    0          -0.571      -      345,246
R05       fdic         38b4e86     clock tree     +0.815    0          +0.281      -      361,066
R05       fdic         38b4e86     global route   +0.950    0          +0.244      2      366,443
R05       fdic         38b4e86     routed         +0.961    0          +0.246      -      366,482
========  ===========  ==========  =============  ========  =========  ==========  =====  ============

The router left no violation in the partition (R04) or at the top (R05). R02 ran on
netlists from RTL that was still being completed (commit 4fbb6c9 with the
partition and part of the top's units in the working tree), so its figures
are kept only for the decision they led to.

The testbench runs are recorded apart, in ``B01_bench.rst``.

Records
=======

- ``R01_first_synthesis.rst``: cell counts of both levels and the choice of
  two MAC lanes.
- ``R02_first_floorplan.rst``: the first partition floorplan started under
  the 53% utilization, which led to a smaller core.
- ``R03_resized_partition.rst``: the resized partition and the top through
  placement.
- ``R04_partition_route.rst``: the partition through clock tree, routing,
  GDS and views, and the top placed again on its routed views.
- ``R05_top_route.rst``: the top's H-tree, clock tree, routing and
  assembled GDS, with its tap and clock figures.
- ``S01_partition_signoff.rst``: the partition's whole sign-off run,
  SIGNOFF PASS.
- ``S02_top_signoff.rst``: the top's whole sign-off runs.
- ``F01_flat.rst``: flat timing across the hierarchy, partition budgets,
  flat skew and electromigration.
- ``B01_bench.rst``: the first testbench runs on the full RTL, the faults
  they found and the figures of the passing runs.
