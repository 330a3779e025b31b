.. ============================================================================
.. F02_hold_trace.rst
.. Flat hold against the top's own run, traced
.. ============================================================================

=========================================
F02 Flat hold against the top's own run
=========================================

F01 read a worst hold slack of +0.026 ns at the fast corner, where the top's
own sign-off run (S02) read +0.077 ns. The worst flat path lies wholly in the
top, from the input port ``ant3_data[15]`` to ``u_input.port_data[87]``, so
both runs time the same cells and wires. The path was reported in full in a
flat session on the F01 inputs (same netlists, the SPEF files of S01 and S02,
the functional constraints) and compared with the same path in the hold
report of S02. The two reports agree on every cell and wire of the data path
(input buffer ``input5826``, 0.127 and 0.129 ns). They differ in two places.

1. The input delay's reference. The port budgets count from the mean clock
   arrival at the registers, and the constraints take as reference pin the
   register closest to that mean. In the top's own run the partitions are
   timing views with no registers, so the mean is over the top's 3,198
   registers and the reference is ``u_spec_buffer.tag_addr[0][1]`` at
   1.072 ns (early, fast). In the flat session the mean is over all 10,102
   registers, 6,904 of them in the partitions, and the reference becomes
   ``u_part2/u_framer.u_sample_memory.rd_data[0]`` at 1.029 ns. The data
   therefore starts 0.043 ns earlier.
2. The capturing clock. The top's H-tree and tree load the partition clock
   pins with the partitions' real clock nets in the flat session and with
   the views' pin capacitance in the top's run. The capturing register's
   clock arrives at 1.225 ns flat and 1.203 ns in the top's run, 0.022 ns
   later, so the hold requirement is 0.022 ns later.

The path's slack was +0.092 ns in S02 and +0.026 ns flat. The two causes
account for 0.043 + 0.022 = 0.065 ns of the 0.066 ns difference.

.. list-table::
   :header-rows: 1

   * - Item (fast corner, ns)
     - Top's own run (S02)
     - Flat (F01 inputs)
   * - reference pin arrival, early
     - 1.072
     - 1.029
   * - data arrival at D
     - 1.226
     - 1.182
   * - capturing clock, late
     - 1.203
     - 1.225
   * - required time
     - 1.134
     - 1.157
   * - slack
     - +0.092
     - +0.026

The flat figure is the right one for the delivered block. The chip times
``fdic`` as one block, whose registers include the partitions', and the flat
session sees the partitions' clock loads as they are. The top's own run is
optimistic on top-only input paths by the shift of the mean and by the view's
clock pin load, and its hold figure is therefore not quoted alone for the
block. The flat script was left as it is, and the flat hold must stay met,
which every later run holds it to.

Not checked: the same comparison on the top's output paths, where an earlier
reference adds hold slack rather than taking it away.
