.. ============================================================================
.. H05_handoff.rst
.. Hand-off views of release 2.0 from S09
.. ============================================================================

=================================
H05 Hand-off views of release 2.0
=================================

H05 made the hand-off of release 2.0 again in the build folder of S09, at
commit f848d7f, after S09 had signed off both levels and run flat timing::

    make handoff HANDOFF_RUN=S09

Every step passed, and the manifest lists 71 files, release 2.0, run S09
and commit f848d7f::

    CHECK PASS handoff_budgets: 4 instances, 2 corners, worst budget slack 0.125 ns
    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.000 ns, outputs +0.000 to +0.006 ns pessimistic,
      typ_1p20V_25C setup and hold within 0.000 ns, outputs +0.000 to +0.002 ns pessimistic, fast_1p32V_m40C setup and
      hold within 0.000 ns, outputs +0.000 to +0.002 ns pessimistic (tolerance 0.01 ns, output bound 0.25 ns)
    CHECK PASS flat_equivalence: build/handoff/netlist/fdic_flat.v equals the RTL of fdic, release 2.0
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ...
    CHECK PASS handoff_views: 54 views present, not empty and newer than their databases
    manifest: 71 files, release 2.0, run S09, commit f848d7fc558c90769df5a7858631f243210d7f22
    CHECK PASS handoff: build/handoff for run S09

The manifest was compared with H04's file by file. Of the 71 files, 61 have
the same SHA-256. The six SPEF files differ only in their date line, the GDS
only in the dates of its library and cell records, and three logs of the
flat netlist's proof in their times. Every figure of H04 therefore holds for
H05. The selftests of the hand-off's checks were run in H04 on the same
views and were not run again.
