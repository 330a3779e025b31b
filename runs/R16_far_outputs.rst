.. ============================================================================
.. R16_far_outputs.rst
.. Load limit of the far partitions' outputs on the mended top
.. ============================================================================

==========================================================
R16 Load limit of the far partitions' outputs
==========================================================

The top was laid out again with the RTL mends of B10 (commit 06b2bfa), on
the partition of S14, which the mends do not touch. Its sign-off slack and
electrical checks then failed the load limit at one output of ``u_part1``,
the class of endpoint that R12 met at ``u_part3/z_data[1]``. Six layouts
followed in a development build, with ``make route-fdic_part route-fdic``
and ``signoff run signoff/fdic_122m.toml --only slack,electrical``. The
fix is in commit f670cf5, and commit f893c56 makes its hold on the far
pins' wires work.

1 Failure
=========

The first layout, with S14's flow, read::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_part1/z_data[5] 304.7 fF (at most 300)
    figures: period_ns=8.138 setup_slack_ns=0.20981 hold_slack_ns=0.10732

The net ran 1,513 um from the pin, on the south edge of ``u_part1``, east
along the row channel and down the column channel to a buffer that the
repair had put at (1,539, 671) um, beside the sinks in the south strip.
The pin's own straight way south over ``u_part0`` is about 0.9 mm. The
repair keeps 30 % of the limit in hand (R12), but it runs on the
incremental route, and the full route that follows it took these nets
further: re-estimated on that route, eleven outputs of ``u_part1`` and
``u_part3`` read 0.30 to 0.39 pF. The partition's timing view gives every
output 0.3 pF, the library's default limit, whatever the port buffer.

2 Attempts
==========

The table gives each attempt's global route and sign-off figures at
8.138 ns. Load is the largest extracted load of a far partition's output.

.. list-table::
   :header-rows: 1
   :widths: 36 14 12 12 26

   * - Layout
     - Overflow
     - Setup
     - Hold
     - Load
   * - S14's flow
     - 0
     - +0.210 ns
     - +0.107 ns
     - 304.7 fF, over the limit
   * - second load repair after the full route, ended incrementally
     - 8 tracks
     - not run
     - not run
     - not run
   * - the same, with a last full route
     - 2 tracks
     - +0.053 ns
     - +0.107 ns
     - 261 fF
   * - partition output buffers of sg13g2_buf_4 at placement (a second layout swapped them in after the tree)
     - partition skew 0.208 ns, over its 0.200 ns budget
     -
     -
     -
   * - buffers where the far outputs leave the near partition
     - 0
     - +0.383 ns
     - +0.101 ns
     - 259 fF
   * - the same, with the far pins' wires kept from the repair
     - 0
     - +0.378 ns
     - +0.096 ns
     - 261 fF

The second repair after the full route, like R13's, either left overflow
at the column channel's south mouth, where its buffers went, or needed a
last full route that cost 0.16 ns on the down bus into ``u_part3``. Larger
output buffers in the partition moved its registers enough at placement to
take its tree's skew over budget, and swapped in after the tree they would
not have changed the 0.3 pF in the view, so both were rejected.

The layout kept gives each of the 82 outputs of ``u_part1`` and ``u_part3``
a buffer of sg13g2_buf_4 at the point where its straight wire leaves the
partition below, 5 um under that partition's south edge, before the
repair. Legalization puts it in the strip's first row. The wires from the
far pins to those buffers are kept from the repair, whose placement
estimate reads the 0.9 mm over the limit. In f670cf5 they were given to
``set_dont_touch`` by name, which marked none of them, and the repair still
put its own buffers at the column channel on some (``u_part1/z_data[0]``
and ``z_data[12]``, and ``u_part3/z_data[8]``, whose load then read
261 fF). Commit f893c56 marks each net on the database itself. Placement
and the clock tree then leave every far pin on its exit buffer, but the
load repair at global route, which keeps 30 % of the limit in hand, still
put a buffer beside the column channel on four of them
(``u_part1/z_data[1]``, ``z_data[10]`` and ``z_data[15]``, and
``u_part3/z_data[13]``). A trial that asked for the buffers in
the row channel under the pins found no rows there, and legalization took
them to the strip as well.

Extracted at the slow corner on the layout of f893c56 (R17's last
layout), the far pins' loads have a median of 131 fF and lie between 88
and 232 fF. Eight exceed 200 fF, where the router took the wire round the
crowded TopMetal1 over the near partition. The flow of f670cf5 read::

    Exit buffers: 82 outputs of u_part1 and u_part3
    Overflow at 6_groute: 0 tracks, no congestion report written
    Timing at 7_route slow: setup WNS 0.513 ns, TNS 0.000 ns, hold WNS 0.251 ns, TNS 0.000 ns
    Timing at 7_route fast: setup WNS 1.830 ns, TNS 0.000 ns, hold WNS 0.079 ns, TNS 0.000 ns
    Antennas at 7_route: 0 nets over the ratio

The top's worst setup at 8.138 ns is the down bus into a far partition,
as in S14 (+0.361 ns into ``u_part1``).

3 Not checked
=============

These layouts ran only the slack and electrical items of sign-off. S15
signed off f670cf5's layout from a clean checkout, and S16 that of
f893c56. The TopMetal1 crowding that sends some far outputs round was not
studied further.
