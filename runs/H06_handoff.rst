.. ============================================================================
.. H06_handoff.rst
.. Hand-off views of release 2.1 from S11
.. ============================================================================

=================================
H06 Hand-off views of release 2.1
=================================

H06 made the hand-off of release 2.1 in the build folder of S11, after S11
had signed off ``fdic_part``, ``fdic`` and ``fdic_eco2`` and run the
project's checks on the changed top. The clone was first brought to commit
63f92d3, whose only change to the flow is the hand-off include's text of
the change: its quote mark had broken the manifest step of a first try at
commit 56c79a1, after every view and check had passed::

    make handoff HANDOFF_RUN=S11 HANDOFF_RELEASE=2.1 HANDOFF_OUT=build/eco2/handoff HANDOFF_DEV=build/eco2/handoff_dev

The views come from the changed top (``build/eco2/pnr/fdic/eco.odb``, its
DEF and netlist), sign-off of ``fdic_eco2`` and its flat timing
(``build/eco2/flat/timing``). Every step passed, and the manifest lists 71
files, release 2.1, run S11 and commit 63f92d3::

    CHECK PASS handoff_netlist: 401943 flat cells = 115047 top + 4 x 71724 partition, VDD and VSS on every cell
    CHECK PASS handoff_pins: fdic 3100 x 2480 um, 368 signal pins on the south edge in the order of the interface document, VDD and VSS straps on TopMetal2
    CHECK PASS handoff_budgets: 4 instances, 2 corners, worst budget slack 0.123 ns
    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.000 ns, outputs +0.000 to +0.006 ns pessimistic, ...
    CHECK PASS flat_equivalence: build/eco2/handoff/netlist/fdic_flat.v equals the RTL of fdic, release 2.1
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ...
    CHECK PASS handoff_views: 54 views present, not empty and newer than their databases
    manifest: 71 files, release 2.1, run S11, commit 63f92d389ac05470a5477bb9bde6804697f9de38
    CHECK PASS handoff: build/eco2/handoff for run S11

The H-tree's taps arrive within 1 ps at the slow corner and 0 ps at the
fast one, and the timing model's least output hold is 0.425 ns at the fast
corner, 0.764 ns typical and 1.450 ns slow, all at ``scan_out[0]``. The
flat netlist is proved equal to the patched RTL.

1 Against release 2.0
=====================

The manifest was compared with H05's file by file. Of the 71 views and
logs, 21 have the same SHA-256: the LEF of the top and its notes, the
H-tree script and reports, the partition's LEF, Liberty and spare report,
the fast-corner SDC files and latency, and the joining notes. The others
differ for these causes.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Views
     - Cause
   * - ``gds/fdic.gds``
     - the change's wires and vias on Metal2 to Metal4 and Via1 to Via3
       in the top cell (the mask list of E04 and S11)
   * - ``netlist/fdic_flat.v``, ``netlist/fdic_hier.v``
     - 152 pins of 45 spare cells and 20 existing cells on other nets
   * - ``spef/fdic_*.spef``
     - the top's 119 rerouted nets; the partition's files differ in their
       date line alone
   * - ``liberty/fdic_*.lib`` and the model checks
     - arcs of 282 pins at the slow corner, most of them by the top's clock
       arrival below, and the paths through the rewired spares
   * - ``liberty/latency_slow.txt``, ``latency_typ.txt``, the slow and
       typical SDC files
     - the mean clock arrival of the top's registers, 1 ps later, after
       two gated clock nets beside rewired spares were routed again
   * - ``partition/budgets/*.txt``
     - flat timing of the changed top: setup at the fast corner and the
       east partitions' setup sides, 2 ps lower
   * - ``spares/fdic_spares.rpt``
     - each of the 45 used spares marked with its function and nets, and
       each group's free cells
   * - ``equiv/*`` and logs
     - the proof against the patched RTL, and run dates

2 Not checked
=============

The hand-off's own checks are those of H05. No view was compared with
release 2.0's beyond its SHA-256 and the causes above, which come from
the changes that the change makes and were not traced view by view.
