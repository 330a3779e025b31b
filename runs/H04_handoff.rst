.. ============================================================================
.. H04_handoff.rst
.. Hand-off views of release 2.0, with the timing model written arc for arc
.. ============================================================================

=================================
H04 Hand-off views of release 2.0
=================================

1 Run
=====

H03 made every view of release 2.0 and stopped at the check of the top's
timing model against flat timing. H04 is the same hand-off after the cause
was found and mended. It ran in the build folder of S08, at commit 1b29f5d,
which differs from S08's commit 67e9ac9 in records, documents and the
hand-off's model session alone, so the layouts, the sign-off extraction and
the flat timing are S08's::

    make handoff HANDOFF_RUN=S08

Every step passed, and the manifest lists 71 files, release 2.0, run S08
and commit 1b29f5d::

    CHECK PASS handoff_netlist: 401943 flat cells = 115047 top + 4 x 71724 partition, VDD and VSS on every cell
    CHECK PASS handoff_pins: fdic 3100 x 2480 um, 368 signal pins on the south edge in the order of the interface document, ...
    CHECK PASS handoff_upper: layer 134 (datatypes [0, 2, 25]) of fdic lies within the TopMetal2 supply pins of the abstract, ...
    CHECK PASS handoff_budgets: 4 instances, 2 corners, worst budget slack 0.125 ns
    H-tree at slow: taps 1.437 1.436 1.436 1.436 ns, spread 0.001 ns, limit 0.100 ns
    H-tree at fast: taps 0.572 0.572 0.572 0.572 ns, spread 0.000 ns, limit 0.100 ns
    CHECK PASS liberty_flat: slow_1p08V_125C setup and hold within 0.000 ns, outputs +0.000 to +0.006 ns pessimistic,
      typ_1p20V_25C setup and hold within 0.000 ns, outputs +0.000 to +0.002 ns pessimistic, fast_1p32V_m40C setup and
      hold within 0.000 ns, outputs +0.000 to +0.002 ns pessimistic (tolerance 0.01 ns, output bound 0.25 ns)
    CHECK PASS flat_equivalence: build/handoff/netlist/fdic_flat.v equals the RTL of fdic, release 2.0
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ...
    CHECK PASS handoff_views: 54 views present, not empty and newer than their databases
    manifest: 71 files, release 2.0, run S08, commit 1b29f5dfedcbba441b83c592f0285bc4624d65b0
    CHECK PASS handoff: build/handoff for run S08

The selftests of the hand-off's checks, which H03 had not run, were run
after it on these views (``make handoff-selftest``, ``make
handoff-liberty-selftest`` with the slow model kept, ``make
handoff-equiv-selftest``). Each check failed on its bad input, and the
files of the manifest kept their SHA-256 afterwards::

    CHECK PASS handoff_selftest: each check failed on its bad input
    CHECK PASS liberty_selftest: the check failed on the shifted coefficient arcs
    CHECK PASS equiv_selftest: the swapped gate was found

2 Cause of H03's failure
========================

The model writer times the inputs of a gate that carry one signal as
switching together, by default. It then marks each output that lies behind
such a gate and widens that output's clock-to-output arcs to cover the
inputs switching at once. At the top, the 34 APB outputs lie behind such
gates. In the bridge's answer logic the access register
(``u_apb_bridge.in_access``) and the synchronized core-up flag reach the
AND-OR gate ``_10447_`` directly and again through two AND gates. The
model writer marked all 34 APB outputs in this way.

The arcs of ``apb_pslverr`` were traced in sessions of the slow corner on
S08's netlists and parasitics, with the derates, port delays and port loads
taken off, since the model writer leaves them aside:

==================================  ==========  ==========  ==========  ==========
Arrival at ``apb_pslverr`` (ns)     min rise    min fall    max rise    max fall
==================================  ==========  ==========  ==========  ==========
Flat timing, either setting         2.383       2.433       2.845       2.880
Model, inputs switching together    2.105       2.222       2.888       2.917
Model, inputs one by one            2.383       2.433       2.845       2.881
==================================  ==========  ==========  ==========  ==========

The model's first table row (no slew at ``pclk``, no load beyond the pin)
is the arrival that the writer found. With the inputs switching together it
lies 0.277 ns before flat timing. With the gate's direct input from the
access register disabled, the earliest path moved to the error register's
input and the gap fell to 0.112 ns; disabling any one of the gate's other
three inputs left it at 0.28 to 0.29 ns. A stronger inverter after the gate
and a model without the clock-crossing exceptions (both tried in H03) left
the gap as it was, since neither changes the gate's inputs.

Flat timing reads the same figures at every port with either setting: the
flat side of the check, run once with the inputs timed one by one, gave
result files equal to those of the default at slow, typical and fast. A
model written with the inputs one by one differs from the default's only at
the 34 APB outputs, by up to 0.277 ns early and 0.042 ns late at slow, and
equals flat timing. The hand-off therefore writes the model with that
setting (``tools/handoff_model.tcl``, sourced by the model session), while
the check's flat side keeps the default. The check itself is unchanged: a
model with the joint-switching arcs (H03) fails it, and the shifted-arc
selftest fails it too.

3 Figures
=========

Only the timing models and their check changed from H03. Every other file
was made again from the same inputs, and the figures printed by the run are
equal to H03's.

=====================================  ===================  ===================
Figure (model against flat timing)     H03                  H04
=====================================  ===================  ===================
Earliest ``apb_pslverr``, slow         0.264 ns early       0.000 ns early
Earliest ``apb_pslverr``, typ, fast    0.146, 0.093 early   0.000, 0.000 early
Latest APB output, slow                0.038 ns late        0.001 ns late
Outputs, range of pessimism, slow      up to 0.264 ns       +0.000 to +0.006 ns
Latest APB output on the model, slow   3.902 ns             3.869 ns
Earliest APB output on model, fast     0.668 ns             0.668 ns
Setup and hold arcs                    within 0.000 ns      within 0.000 ns
Least output hold on the model, fast   0.424 ns             0.424 ns (``scan_out[0]``)
Manifest                               none                 71 files
=====================================  ===================  ===================

4 Not checked
=============

The items of H02, section 8, still hold. The widening of the arcs was traced
at ``apb_pslverr`` alone; the other APB outputs moved by 0.063 ns or less,
and the check compares every one of them with flat timing.
