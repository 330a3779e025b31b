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
fix is in commit f670cf5.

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
repair. The wires from the far pins to those buffers are marked
dont_touch, because the repair's load margin otherwise buffered some of
them again at the column channel (z_data[0] and z_data[12] of ``u_part1``
in the layout without it). One output, ``u_part3/z_data[8]``, still got a
repair buffer at the channel. Extracted at the slow corner, the far pins'
loads have a median of 131 fF and lie between 88 and 261 fF. Five exceed
200 fF, where the router took the wire round the crowded TopMetal1 over
the near partition. The flow's own figures of the kept layout were::

    Exit buffers: 82 outputs of u_part1 and u_part3
    Overflow at 6_groute: 0 tracks, no congestion report written
    Timing at 7_route slow: setup WNS 0.513 ns, TNS 0.000 ns, hold WNS 0.251 ns, TNS 0.000 ns
    Timing at 7_route fast: setup WNS 1.830 ns, TNS 0.000 ns, hold WNS 0.079 ns, TNS 0.000 ns
    Antennas at 7_route: 0 nets over the ratio

The top's worst setup at 8.138 ns is the down bus into ``u_part3``
(+0.378 ns), as in S14 (+0.361 ns into ``u_part1``).

3 Not checked
=============

These layouts ran only the slack and electrical items of sign-off. S15
signs off the kept layout whole, from a clean checkout. The TopMetal1
crowding that sends five far outputs round was not studied further.
