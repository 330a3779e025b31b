.. ============================================================================
.. README.rst
.. Scripts and patches of release 1.1's antenna-disable change
.. ============================================================================

=====================================
Release 1.1 antenna-disable change
=====================================

Release 1.1 added the antenna-disable field (CTRL.antenna_off) to the routed
release 1.0 top as a change on the routed database. Release 2.0 and later
carry the field in the RTL and lay the top out again, so the build and CI
no longer use these files. They are kept as they were at commit 7591880
("Release 1.1"), where ``make signoff`` builds the change from them. Each
file lies here under the path that it has at that commit, and the make
include that calls the synthesis, the router and the equivalence check lies
in ``tools/release_1_1/eco.mk`` (``tools/eco.mk`` at that commit).

The table below lists the files.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - eco/eco1/rtl.patch, model.patch, tb.patch
     - the change to the RTL, the reference model and the testbench, applied
       to a copy of the release 1.0 sources
   * - eco/eco1/mutants/
     - the change's hand-written mutants
   * - flow/fdic/eco.tcl
     - the change's layout stage on the routed top
   * - flow/fdic/eco_image.tcl
     - the picture of the changed top
   * - mk/eco.mk, mk/eco_mutants.mk
     - the copy of the sources, the bench runs, the mutants and the checks
       of the change
   * - signoff/fdic_eco1.toml
     - the sign-off configuration of the change, with its ``[frozen]`` table

To run them, check out commit 7591880 into a folder of its own, with its
own build folder, and run ``make signoff`` there. Run record E01 gives the
change's layout, and S06 its sign-off.
