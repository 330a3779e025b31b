.. ============================================================================
.. README.rst
.. Scripts and patches of release 2.1's spare-cell change
.. ============================================================================

=====================================
Release 2.1 spare-cell change
=====================================

Release 2.1 added USER_CTRL.user_off to the routed release 2.0 top as a
change in spare cells on Metal2 to Metal4. Release 3.0 and later carry the
field in the RTL and lay the top out again, so the build and CI no longer
use these files. They are kept as they were at commit 42ff8b1 ("Release 2.1
in the spare cells"), where ``make signoff`` builds the change from them.
Each file lies here under the path that it has at that commit, and the make
include that calls the synthesis, the router and the equivalence check lies
in ``tools/release_2_1/eco.mk`` (``tools/eco.mk`` at that commit).

The table below lists the files.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - eco/eco2/rtl.patch, model.patch, tb.patch
     - the change to the RTL, the reference model and the testbench, applied
       to a copy of the release 2.0 sources
   * - flow/fdic/eco.tcl
     - the spare plan's pin edits on the routed top, with the touched nets
       routed again and every other wire held
   * - flow/fdic/eco_image.tcl
     - the picture of the changed top
   * - mk/eco.mk
     - the copy of the sources, the bench runs and checks of the change
   * - signoff/fdic_eco2.toml
     - the sign-off configuration of the change, with its ``[frozen]`` table

To run them, check out commit 42ff8b1 into a folder of its own, with its
own build folder, and run ``make signoff`` there. Run records E03 and E04
give the change's layout, and S11 its sign-off.
