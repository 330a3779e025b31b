.. ============================================================================
.. R15_planning_metal5.rst
.. Spare plan on the 8.138 ns layout and Metal5 over the register map
.. ============================================================================

==========================================================
R15 Spare plan on the 8.138 ns layout, Metal5 over the map
==========================================================

The spare plan (Moosilauke-FDIC Specification, section 13.7) maps its two
planning cases onto the routed levels, and release 4.0 asks both to end
PLAN OK on its layout. ``make eco-plan`` was run on R14's layout in the
development build (commit c4901bb), and then on two trial layouts of the
top, laid out again from R12's clock-tree database with
``make route-fdic`` on four threads, each followed by ``make eco-plan``.

1 Cause
=======

On R14's layout the partition's case planned, and the top's case did not::

   blocked: u_apb_bridge.hold_write has wiring on Metal5, which the change would route again
   blocked: spare_g38_flop_q_n has an antenna estimate of 180.3 at spare_g37_oai21/B1, over 170 (85 % of 200)
   blocked: _02956_ crosses a rewired spare and has wiring on Metal5
   PLAN BLOCKED: 27 cells on 27 spares in 5 groups, 56 nets touched, 66 routed again, antenna 90.1 % of the limit, 3 blockers
   PLAN OK: 7 cells on 7 spares in 2 groups, 17 nets touched, 19 routed again, antenna 61.1 % of the limit, 0 blockers

The case moves the D pin of ``u_apb_bridge.acc_write`` from the net
``u_apb_bridge.hold_write`` to a new gate, so the net is drawn again. In
R14 its branch to that pin ran 74 um on Metal5 (y = 189.84 um, x = 2,354.0
to 2,428.4 um), which a change on Metal1 to Metal4 cannot redraw. The output
FIFO net ``_02956_``, beside a rewired spare, ran on Metal5 from x = 2,138 to
2,293 um at y = 252 um. Both lie in the east of the top strip, where the
bridge, the register file and the output stage sit around the clock trunk,
which runs west on Metal5 at y = 210 to 217 um. Release 3.0's layout had
neither net on Metal5, so the plan's search had not met this case. The
antenna blocker follows from the spares that the first two choices left.

2 Attempts
==========

The table below gives both trials against R14 (top, slow corner, flow
extraction).

=====================  ==============  ===================  ===================
Item                   R14             Capacity cut         Obstructions
=====================  ==============  ===================  ===================
Metal5 over the logic  open            adjustment 1.0       routing obstruction
Overflow, first route  0               9 tracks, 7 edges    0
Overflow, last route   0               0                    0
Routed setup (ns)      +0.541          +0.496               +0.518
Routed hold (ns)       +0.305          +0.238               +0.269
``hold_write``         74 um on M5     74 um on M5          Metal1 to Metal4
Top case               BLOCKED, 3      BLOCKED, 5           PLAN OK
=====================  ==============  ===================  ===================

Both trials close Metal5 over the bounding box of the cells of
``u_apb_bridge``, ``u_regs`` and ``u_output`` (x = 1,673.28 to 2,683.20 um,
y = 154.98 to 419.58 um), apart from a band of two rows on each side of the
trunk's buffers (y = 200.34 to 226.80 um). A cut of the global router's
capacity in that box left ``hold_write`` on Metal5 at y = 189.84 um, inside
the cut, crowded the first global route, and blocked the case on five
causes. Routing obstructions on Metal5 in the same boxes kept every net of
the box off Metal5, with no overflow at any global route, and the top's case
then planned::

   PLAN OK: 25 cells on 25 spares in 4 groups, 52 nets touched, 65 routed again, antenna 81.5 % of the limit, 0 blockers

The obstructions are part of the top's flow from commit 0fc0ede, and
section 13.7.1 of the specification gives the rule. The layout of that
commit, laid out again in the development build, gave the same two PLAN OK
lines, 0 tracks of overflow at every global route, and sign-off timing of
+0.509 ns at 8.138 ns and +0.780 ns at 8.68 ns, with +0.065 ns of hold
(``signoff run --only timing``). Flat timing read +0.349 ns at 8.138 ns and
+0.690 ns at 8.68 ns, and +0.016 ns of hold at the fast corner on
``ant0_data[3]`` to ``u_input.port_data[3]``, an input port path that the
top's own view reads at +0.065 ns.

3 Not checked
=============

The trials ran the top only, on R12's partition. The strict antenna check,
DRC and LVS of the layout with obstructions were left to sign-off (S13).
The flat hold on the antenna inputs is met but below release 3.0's
+0.056 ns and below the top's own view of the same path. The cause of that
difference was not traced.
