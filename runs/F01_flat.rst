.. ============================================================================
.. F01_flat.rst
.. First flat timing and electromigration results
.. ============================================================================

=================================
F01 Flat timing and EM, first run
=================================

1 Flat timing
=============

The routed top netlist was linked with four copies of the routed partition
netlist, and each level's extracted SPEF was read, the partition's once for
every instance with ``-path``. One session was run at each corner (slow with
the slow SPEF files, fast with the fast ones), each in the functional and the
shift mode, with propagated clocks and the SDC's 5% derates. The top SPEF came
from the timing and layout run of the same top DEF. The whole top run later
extracted the same SPEF files, apart from their date line. Every loaded net
was annotated.

The slack and the clock figures are given in the table below (ns).

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Insertion, min to max
     - Flat skew
   * - slow, func
     - 0.868
     - 0.184
     - 2.411 to 3.001
     - 0.590
   * - slow, shift
     - 7.592
     - 0.184
     - 2.411 to 3.001
     - 0.590
   * - fast, func
     - 3.106
     - 0.026
     - 0.972 to 1.235
     - 0.263
   * - fast, shift
     - 8.278
     - 0.026
     - 0.972 to 1.235
     - 0.263

TNS is zero everywhere. The latest register is in the top's spectrum buffer
and the earliest in a partition's MAC. Skew is the late arrival with derate
against the early one, without reconvergence credit, over all registers on
``clk`` of all five instances (memories left out).

The partition budgets at the slow corner follow (ns). The budget point is the
mean late clock arrival at the instance's registers plus half the period, and
the boundary lies at the driver of the net that crosses it.

.. list-table::
   :header-rows: 1

   * - Instance
     - Mean clock
     - Input, top side
     - Input, partition side
     - Output, partition side
     - Output, top side
   * - u_part0
     - 2.816
     - 1.060
     - 1.002
     - 2.200
     - 2.493
   * - u_part1
     - 2.814
     - 1.059
     - 1.780
     - 1.694
     - 2.017
   * - u_part2
     - 2.816
     - 0.755
     - 1.733
     - 2.084
     - 2.610
   * - u_part3
     - 2.814
     - 0.753
     - 1.672
     - 1.897
     - 2.004

At the fast corner every budget slack is 2.998 ns or more. The check closed
with::

    CHECK PASS flat_timing: slow_1p08V_125C func_setup_wns 0.868, ...
        slow_1p08V_125C u_part3_budget 0.753, ... fast_1p32V_m40C func_hold_wns 0.026, ...

The worst paths of the functional mode were these::

    slow  worst max    0.868  u_part2/u_mac.u_lane0.p_ir[0]$_DFF_P_/Q -> u_part2/u_mac.u_lane0.term_im[21]$_DFF_P_/D
    slow  worst min    0.184  u_part1/ant_data_q[5]$_DFF_P_/Q -> u_part1/u_framer.u_sample_memory.u_macro/A_DIN[5]
    fast  worst min    0.026  ant3_data[15] -> u_input.port_data[87]$_DFF_P_/D

The fast hold path starts at a top port. The top's own run reported 0.077 ns
of hold slack at that corner, and the difference has not been traced.

The worst paths across a boundary are the reset release into ``u_part1``
(recovery slack 3.897 ns at the slow corner) and the scan inputs, which run
from the top's ports straight to the partitions (setup slack 1.604 ns).

2 Electromigration
==================

The current of every grid segment in the IR run's files was divided by the
width of the DEF wire that holds it, or by the cut count of the via array, and
compared with the technology LEF's DC limit. Segments that lie on no DEF shape
(the memories' own pins, rail ends) were held at the layer's least width or at
one cut, which can only overstate them. The worst ratios are given below.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst layer
     - Ratio to limit
     - Worst cut
     - Ratio to limit
   * - fdic_part
     - Metal1
     - 0.127
     - Via1 to Via4
     - 0.015
   * - fdic
     - Metal1
     - 0.155
     - Via1 to Via4
     - 0.011

The top figures come from the current files of the whole top run, read before
its report was written. Its TopMetal1 segments reach 0.008 of the limit. No
TopVia2 array was matched in the DEF, so every TopVia2 segment was held as one
cut (at most 0.005 of the limit).

3 Self-tests
============

Each check failed on its bad input: a late derate of 3.0 (setup WNS
-13.748 ns), a budget share of 2% of the period, a missing partition SPEF, and
the partition's current files scaled tenfold (Metal1 at 1.27 of its limit).

4 Not checked
=============

The partition budgets were checked for setup in the functional mode only, and
paths that start or end at a top port were held to their full slack alone.
Hold at the fast corner leaves 0.026 ns. Skew takes no reconvergence credit,
so it overstates the shared trunk. The top's grid was checked with the
partitions as blocks, so the partition grid under the top's workload was not
checked. The typical corner was not run.
