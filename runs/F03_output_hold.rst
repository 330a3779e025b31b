.. ============================================================================
.. F03_output_hold.rst
.. Output hold of the hand-off model, traced and repaired
.. ============================================================================

=============================================
F03 Output hold of the hand-off model
=============================================

1 Run
=====

The hand-off model of release 1.1 left 0.008 ns of output hold at
``out_data[23]`` at the fast corner (H02), against a goal of 0.05 ns at
every ``clk`` output and corner for release 2.0. The margin is counted as in
Moosilauke-FDIC Integration, section 5.4: the earliest output on the model
with the 0.95 early derate and no load, against the late mean register
arrival plus 0.05 ns of uncertainty and the 0 ns budget.

All figures come from development builds of release 2.0 in one build
folder, started from the stamps and partition of S06. The top was laid out
again for each setting of the constraints, with ``make route-fdic_part
route-fdic``, the top's parasitics and slack came from ``signoff run
signoff/fdic.toml --only slack``, and the models and margins from ``make
handoff-liberty handoff-sdc``. The partition was not laid out again.

2 Cause
=======

A build with the constraints of release 1.1 left 0.036 ns at
``out_data[20]`` at fast, where sign-off read 0.205 ns on the same output.
The path runs from ``u_output.out_data[20]`` through its port buffer
``output6062`` (``sg13g2_buf_1``) to the pin, with no logic between. Its
hold is set by what it is held against, and sign-off and the chip count
differently.

.. list-table::
   :header-rows: 1

   * - ``out_data[20]``, fast corner (ns)
     - Sign-off
     - Hand-off model
   * - budget reference
     - 1.055, early arrival of the reference register
     - 1.139, late mean arrival of the flat block
   * - required time
     - 1.105
     - 1.189
   * - earliest output
     - 1.309, 20 fF on the pin
     - 1.225, no load
   * - slack
     - 0.205
     - 0.036

Sign-off's timer takes the early arrival of the register that the
constraints name as reference, 0.084 ns before the late mean of the flat
block. Its output also comes 0.084 ns later: 0.031 ns of that is the 20 fF
load (0.174 ns of slack with no load), and the rest lies between the top's
own run and the flat model, which starts at an ideal edge on the clock pin
without its 0.021 ns driver. At the slow corner the two readings were 0.627
and 0.256 ns, 0.371 ns apart. The hold repair of the flow aims at 0.1 ns on
sign-off's count, so it saw 0.205 ns and left the outputs alone.

3 Fix
=====

The top's functional constraints now require every ``clk`` output
(``out_data``, ``out_valid``, ``usr_ready``, ``coef_ready`` and
``scan_out[7:0]``) to hold 0.42 ns after the mean arrival, the larger
difference of section 2 plus 0.05 ns, so that sign-off alone holds the
chip's margin at every corner. The repair at the clock tree and global route
stages then puts delay cells on these outputs. The shift-mode constraints
keep 0 ns, since the flow reads the functional ones and the paths are the
same in both modes.

The hand-off writes its constraints from the top's. It now puts the 0 ns
budget of Moosilauke-FDIC Interface, section 1.1, in place of the block's
requirement, so that the hand-off constraints are byte for byte those of the
constraints before the change. It fails where a setting and its uses do not
come together or a use is left in the file, as it did on two bad copies in
the hand-off's selftest folder (paths relative to the build folder)::

    FAIL sdc: handoff_dev/selftest/bad1.sdc: 0 settings and 4 uses of output_hold
    FAIL sdc: handoff_dev/selftest/bad2.sdc: 'output_hold' is left in the constraints

The model check prints the three ``clk`` outputs with the least hold at each
corner and mode, and fails where no ``clk`` output is timed for hold, as it
did on a copy of the fast constraints without the output delays::

    FAIL sdc_model: fast: nooutputs_fast.sdc: no clk output has a hold check

4 Results
=========

The figures before and after the change are given below (ns, hold at the
fast corner unless named).

=====================================  ========================  ========================
Figure                                 Before                    After (0.42 ns)
=====================================  ========================  ========================
Model output hold, fast                0.036 ``out_data[20]``    0.557 ``scan_out[6]``
Model output hold, typical             0.114 ``out_data[20]``    0.878 ``scan_out[6]``
Model output hold, slow                0.256 ``out_data[20]``    1.463 ``scan_out[6]``
Sign-off output hold, fast             0.205                     0.311 (with 0.42)
Sign-off setup, slow                   0.901                     0.957
Sign-off output setup, slow            2.273 ``scan_out[2]``     0.957 ``scan_out[0]``
Sign-off hold, fast                    0.066                     0.083
Model setup, slow                      1.708 ``usr_pair[3]``     0.710 ``scan_out[0]``
Hold buffers, clock tree stage         266, 0.96 %               320, 1.19 %
Hold buffers, global route stage       66, 0.15 %                85, 0.18 %
Overflow, first and last global route  1 and 1 tracks            0 and 0 tracks
=====================================  ========================  ========================

The model check of the change ended::

    SDC read: fdic_func_slow.sdc on the model at slow, least output hold on clk_io: scan_out[6] 1.463 ns, out_data[11] 1.500 ns, out_data[15] 1.529 ns
    SDC read: fdic_func_typ.sdc on the model at typ, least output hold on clk_io: scan_out[6] 0.878 ns, out_data[11] 0.894 ns, out_data[15] 0.911 ns
    SDC read: fdic_func_fast.sdc on the model at fast, least output hold on clk_io: scan_out[6] 0.557 ns, out_data[11] 0.563 ns, out_data[1] 0.573 ns
    CHECK PASS handoff_sdc: 2118 port budgets of both modes at slow, typ, fast as in the interface document, ...

The project's check of the routed netlists counts 407 hold cells in the
top, 5,057 of 365,613 um² (1.38 %), and 1.71 % in the partition::

    CHECK PASS hold_buffers: fdic_part 1.71 % (5,499 of 322,299 um2), fdic 1.38 % (5,057 of 365,613 um2), each under 10 %

Flat timing of the new layout (``make flat-timing``) passed. Its worst
setup at slow is now the delayed ``scan_out[0]``, whose budget is half the
period, at 0.801 ns against 0.900 ns in S06. Hold is 0.184 ns at slow and
0.043 ns at fast, the last at the input ``ant0_data[1]``, and the worst
partition budget is 0.110 ns (hold into ``u_part0`` at fast)::

    worst max    0.801  u_spec_buffer.bank0_we$_DFF_PP0_/Q -> scan_out[0]
    worst min    0.043  ant0_data[1] -> u_input.port_data[1]$_DFF_P_/D
    CHECK PASS flat_timing: slow_1p08V_125C func_setup_wns 0.801, ... worst budget 0.110 (fast_1p32V_m40C u_part0_func_hold_in_part)

The repair overshoots, because it puts a delay cell in place of the port
buffer and adds whole ``sg13g2_dlygate4sd3_1`` cells: ``scan_out[6]`` got
two, 0.64 ns at fast. Two smaller requirements were tried for less delay
at slow, with these results.

============  ===========  ============  ============  ==============  ========
Requirement   Model, fast  Model, slow   Setup, slow   Hold, fast      Overflow
============  ===========  ============  ============  ==============  ========
0.25 ns       0.264        0.802         0.916         0.0004          0
0.30 ns       0.368        1.070         0.983         0.034           2
0.42 ns       0.557        1.463         0.957         0.083           0
============  ===========  ============  ============  ==============  ========

At 0.25 ns the hold into ``u_spec_buffer.u_bank0`` (``bank0_addr[5]`` to
``A_ADDR[5]``) fell to 0.4 ps at fast on the new placement, and at 0.30 ns
the last global route overflowed by 2 tracks. Neither path belongs to the
outputs. The 0.42 ns setting closes both and is the one that also covers the
slow corner.

5 Not checked
=============

- Only the slack group of sign-off was run, and of the hand-off only the
  models, their check against flat timing and the constraints. The whole
  sign-off, the views, the proof of the flat netlist and the manifest were
  not made again.
- The worst hold of the model at fast is now the input ``ant0_data[1]`` at
  0.030 ns (0.012 ns at ``ant0_data[13]`` before), which this change does
  not address.
- The outputs now trail by about 1.2 ns more at slow, and the latest
  clock-to-output figures of Moosilauke-FDIC Integration, section 5.3, are
  those of H02 and were not made again.
