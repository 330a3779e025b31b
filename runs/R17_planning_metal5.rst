.. ============================================================================
.. R17_planning_metal5.rst
.. Top planning case blocked again by nets on Metal5
.. ============================================================================

====================================================
R17 Top planning case blocked again by Metal5 nets
====================================================

S15 signed off all four configurations on the layout of commit f670cf5,
but the spare plan's top planning case ended blocked, so ``make signoff``
failed::

    blocked: _10069_ has wiring on Metal5, which the change would route again
    blocked: net7013 has wiring on Metal5, which the change would route again
    PLAN BLOCKED: 23 cells on 23 spares in 5 groups, 51 nets touched, 73 routed again, antenna 78.1 % of the limit, 2 blockers

``_10069_`` drives ``u_apb_bridge.core_rdata[8]`` and ``net7013``
``u_apb_bridge.answer_err``. Both ran on Metal5 at y = 225.54 and 217.56 um,
inside the band that R15's obstructions leave open for the clock trunk,
from y = 204.12 to 226.80 um (two rows either side of the trunk buffers).
The trunk's own wires lie between y = 213.36 and 217.56 um. S14's layout
had no net of the case in the band, and the mended RTL's netlist and the
exit buffers of R16 moved the routes.

1 Attempts
==========

Each attempt ran ``make route-fdic`` in the development build, the spare
plan and ``signoff run signoff/fdic_122m.toml --only
slack,electrical,antenna,clocks``. Setup is the top's at 8.138 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Metal5 rule
     - Final global route
     - Planning case, top
     - Sign-off items
   * - band of the trunk's track and 1.5 pitches either side
     - 1 track
     - PLAN OK
     - failed, ``u_part3/z_data[1]`` 301.8 fF (R16)
   * - the same, with R16's buffers asked for in the row channel
     - 12 tracks
     - blocked, the error net on Metal5 4 um above the closed area
     - passed, +0.445 ns
   * - and the closed area five rows larger on every side
     - 0
     - not run
     - detailed route failed with 165 markers, Metal5 and Via4 shorts
       at the SRAM row's straps
   * - five rows larger to the west, east and north only
     - 0
     - PLAN OK
     - passed, +0.516 ns
   * - the same, with R16's buffers in the strip and their wires held
       (commit f893c56)
     - 1 track
     - PLAN OK
     - passed, +0.291 ns, hold +0.100 ns

The narrow band holds the trunk's double-width wire and no signal beside
it. The error net's driver, a repair buffer, stood just north of the
logic's cells, so its net took Metal5 a few microns outside the closed
area. The closed area therefore reaches five rows beyond the logic to the
west, east and north. To the south it would cover the Metal5 straps over
the SRAM row, which the router then reports as shorts. The kept layout's
one track of overflow, at (2,376, 237.6) um inside the closed area, was
closed by the detailed router with no marker::

    Metal5 closed to signals from x 1626.06 to 2680.02 um, y 154.98 to 214.83 um
    Metal5 closed to signals from x 1626.06 to 2680.02 um, y 216.09 to 412.02 um
    Overflow at 6_groute: 1 tracks on 1 gcell edges
    PLAN OK: 23 cells on 23 spares in 5 groups, 51 nets touched, 73 routed again, antenna 78.1 % of the limit, 0 blockers
    PLAN OK: 7 cells on 7 spares in 2 groups, 17 nets touched, 19 routed again, antenna 61.1 % of the limit, 0 blockers

2 Not checked
=============

The rule keeps the case's nets off Metal5 only where the plan's nets run
today. A route elsewhere, or another planned change, can still meet
Metal5 outside the closed area. S16 signs the kept layout off from a clean
checkout.
