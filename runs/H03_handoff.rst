.. ============================================================================
.. H03_handoff.rst
.. Hand-off views of release 2.0, stopped at the timing model check
.. ============================================================================

===========================================
H03 Hand-off views of release 2.0
===========================================

1 Run
=====

The hand-off of release 2.0 was built in the build folder of S08, after S08
had signed off both levels and run flat timing::

    make handoff HANDOFF_RUN=S08

``HANDOFF_RELEASE`` is 2.0 by default, with the base top
(``build/pnr/fdic/7_route``), its sign-off folder ``build/signoff/fdic``,
the flat timing of ``build/flat/timing`` and the RTL of ``rtl/``. The
hand-off now also carries the spare-cell reports of both levels
(``spares/fdic_spares.rpt`` and ``partition/fdic_part_spares.rpt``), each
held to the database it was written from. The views, the budgets and the
three timing models were made, and the check of the models against flat
timing failed, which ends the target before its manifest::

    CHECK FAIL liberty_flat: slow_1p08V_125C: apb out_min of apb_pslverr off by -0.264 ns

The remaining steps were then run one by one (``handoff-equiv``,
``handoff-sdc``, ``handoff-check``), and all passed. No manifest was
written, so the hand-off of release 2.0 is not complete. The same result
came from a first run on S07's build, whose layout differs by one diode.

2 Checks
========

Every other check passed::

    CHECK PASS handoff_netlist: 401943 flat cells = 115047 top + 4 x 71724 partition, VDD and VSS on every cell
    CHECK PASS handoff_pins: fdic 3100 x 2480 um, 368 signal pins on the south edge in the order of the interface document, ...
    CHECK PASS handoff_upper: layer 134 (datatypes [0, 2, 25]) of fdic lies within the TopMetal2 supply pins of the abstract, ...
    CHECK PASS handoff_budgets: 4 instances, 2 corners, worst budget slack 0.125 ns
    H-tree at slow: taps 1.437 1.436 1.436 1.436 ns, spread 0.001 ns, limit 0.100 ns
    H-tree at fast: taps 0.572 0.572 0.572 0.572 ns, spread 0.000 ns, limit 0.100 ns
    CHECK PASS flat_equivalence: build/handoff/netlist/fdic_flat.v equals the RTL of fdic, release 2.0
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ...
    CHECK PASS handoff_views: 54 views present, not empty and newer than their databases

The hand-off selftests were not run again for this release.

3 The failing arc
=================

At the slow corner the model gives ``apb_pslverr`` its earliest output at
2.083 ns after the ``pclk`` edge, and flat timing of the same netlist and
parasitics at 2.347 ns. The check allows a clock-to-output arc of the model
to be early by at most 0.25 ns, and this one is early by 0.264 ns. At
typical and fast it is early by 0.146 and 0.093 ns. Every other output of
every corner agrees within 0.04 ns, and the latest outputs of
``apb_pslverr`` within 0.033 ns. The flat path is this::

    0.448  u_apb_bridge.in_access$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    0.855  ^ u_apb_bridge.in_access$_DFFE_PP0P_/Q, slew 0.207
    1.233  v _10447_/Y (sg13g2_a22oi_1), slew 0.336
    1.854  ^ _10448_/Y (sg13g2_inv_1), load 0.105 pF, slew 0.668
    2.342  ^ output6004/X (sg13g2_buf_1)
    2.347  ^ apb_pslverr

The inverter drives a long net to the port buffer with a slow edge, and
the output is the OR of the refusal and the error response of the bridge.
The slow edge is not the cause. With ``_10448_`` changed to
``sg13g2_inv_4`` in a copy of the netlist, on the same parasitics, flat
timing read 1.977 ns and a model written from that copy 1.691 ns, so the
model stayed early, by 0.286 ns. The model is written without the
exceptions that end on a clock, which the constraints use for the crossings
between ``clk`` and ``pclk``, as its log notes. These are not the cause
either, since a model written from constraints without them gave the same
arc (2.0835 ns). Which path the model's arc follows was not traced. An arc that is
early makes a chip's hold check of this output pessimistic, not optimistic,
and its setup is not affected. The next revision has to find that path and
either write the crossing exceptions in a form that the model keeps or
correct the arc.

The cause was found afterwards: the model writer widened the arcs of the
outputs behind gates whose inputs carry one signal, to cover those inputs
switching together. H04 gives the trace and the hand-off made again with
the model written arc for arc.

4 Figures
=========

The figures that changed from H02 are given below.

=====================================  ===================  ===================
Figure                                 H02                  H03
=====================================  ===================  ===================
Flat cells, of them the top's          399,093, 114,533     401,943, 115,047
H-tree taps, slow                      1.462 to 1.461 ns    1.437 to 1.436 ns
H-tree taps, fast                      0.580 ns             0.572 ns
Worst budget slack                     1.208 ns             0.125 ns
Views checked                          52                   54
Least output hold on the model, fast   0.008 ns             0.424 ns (``scan_out[0]``)
Least output hold on the model, typ    0.063 ns             0.763 ns (``scan_out[0]``)
Least output hold on the model, slow   0.162 ns             1.449 ns (``scan_out[0]``)
Worst hold on the model, fast          0.008 ns (output)    0.043 ns (``ant2_data[8]``)
Worst setup on the model, slow         1.273 ns             0.975 ns (``scan_out[1]``)
=====================================  ===================  ===================

The output hold is counted as Moosilauke-FDIC Integration, section 5.4,
counts it, beyond the 0.05 ns uncertainty, and is at least 0.424 ns at
every ``clk`` output and corner (F03 gives its cause and fix). The worst
hold on the model is now an input, which the chip's input paths meet.

5 Not checked
=============

The items of H02, section 8, still hold. The manifest of release 2.0 was
not written, as above, and the selftests of the hand-off's checks were not
run again on these views.
