.. ============================================================================
.. R09_reset_tree.rst
.. Partition reset tree and the scan chains' ends
.. ============================================================================

==============================================
R09 Partition reset tree and scan chain ends
==============================================

The partition takes ``rst_n`` from the top's reset pipeline on ``clk`` and
times it like data, with recovery and removal checks at its registers. Built
to the half-period arrival of release 3.0, its reset tree took about 2.5 ns
(R08), and the view handed 1.70 ns of it to the top as setup at the pin,
where the 2.729 ns partition-input bound left the top's release path +0.077
ns (T01 read +0.114 ns on release 3.0's layout). This record covers three
runs, R09 to R11, that moved ``rst_n``'s arrival in the partition's
constraints so that the repair builds a shorter tree. They also tried the
new choice of the scan chains' ends (R08, section 2). Each run laid out the
partition from floorplan in a trial build and, where the partition passed,
the top on its views (``make route-fdic_part route-fdic``, four threads
each). The trial flows were not committed as such. The arrival that was kept
is in commit 338bbd1.

1 Cause and fix
===============

The constraints give ``rst_n`` an input delay after the mean clock arrival,
and the tree may take what is left of the period after the recovery time,
the setup uncertainty of 0.26 ns and the early arrival of the capture
clock. In R09 that was 1.3 ns before the next edge, less 0.26 ns, the
recovery time of 0.198 ns and 0.18 ns by which the capture clock of
``u_mac.slot[2]`` came before the mean, which left 0.66 ns for the tree.
The repair built a tree of 0.73 ns with five ``buf_16`` and ``buf_8``
buffers and missed by 0.067 ns. At the period less 1.5 ns the tree had
some 0.86 ns, and the repair met it only at the route, after failing at
placement and after the clock tree. At the period less 2.0 ns it has about
1.3 ns, and every stage passed. The partition's constraints now give
``rst_n`` that arrival, and the specification, section 14.4, and the
interface, section 2.1, state it.

R10 also added a setup margin of 0.15 ns to every repair of the partition.
The margin moved placement and the clock tree, and the reset arrival still
bound both stages. The routed layout stopped on the clock skew at the slow
corner, which read 0.184 ns already after the tree, and a MAC-lane path
failed by 0.016 ns. A margin on the last repair alone was kept later (R12).

The scan chains now end on the resettable flop nearest their output port
whose output has at most two loads (commit 9602121). The partition's
chains ended on ``dn_valid_q`` and ``u_mac.issue_d1`` in R09. The top's
chain 0 has no such flop, and R09's top stopped in the stitch::

    FLOW-FAIL: chain scan_in[0] has no lightly loaded flop with a reset to end on

A chain without such a flop now ends on its nearest resettable flop. For
chain 0 that is again a partition's reset pipeline stage, that of
``u_part1`` in R10 and that of ``u_part0`` from R11 on::

    Scan chain scan_in[0]     411 flops of clk after u_part0 chain 0, last u_reset.g_part\[0\].u_part_stage.stage2$_DFF_PP0_

2 Runs
======

The partition's figures of each run are given in the next table (ns, the
flow's timing at the slow corner). R08 is the run before the change. Skew
is the flow's figure over every register and SRAM of the partition, against
its limit of 0.200 ns.

===========================  ===========  ========  ========  ========  ========
Figure                       R08          R09       R10       R10       R11
===========================  ===========  ========  ========  ========  ========
``rst_n`` arrival            half period  period    period    period    period
                                          less 1.3  less 1.5  less 1.5  less 2.0
Setup margin of the repairs  0            0         0.15      0         0
Placement                    +0.639       -0.192    -0.069    -0.008    +0.263
Clock tree                   +0.510       \-        -0.172    -0.115    +0.209
TNS after the tree           0            \-        -13.437   -7.308    0
Global route                 +0.654       \-        +0.118    +0.089    +0.363
Routed                       +0.641       -0.067    -0.016    +0.097    +0.284
Hold routed                  +0.124       \-        +0.190    +0.151    +0.203
Skew routed                  0.176        \-        0.228     0.138     0.177
Top routed                   +0.113       stitch    not run   +0.501    +0.518
                                          failed
Result                       failed flat  failed    failed    rejected  kept
===========================  ===========  ========  ========  ========  ========

R10's two columns share the arrival, and the second leaves the margin out.
Its placement and tree failed on the ``rst_n`` endpoints, although the route
recovered them. The flow's lines for R10 with the margin and for R11
were these::

    Timing at 5_cts: WNS -0.172 ns, TNS -13.437 ns
    Timing at 7_route slow: setup WNS -0.016 ns, TNS -0.030 ns, hold WNS 0.190 ns, TNS 0.000 ns
    FLOW-FAIL: clock skew of 0.228 ns at slow is over 0.200 ns

    Timing at 4_place: WNS 0.263 ns, TNS 0.000 ns
    Timing at 7_route slow: setup WNS 0.284 ns, TNS 0.000 ns, hold WNS 0.203 ns, TNS 0.000 ns
    Clock at 7_route slow: skew 0.177 ns over every register and SRAM, limit 0.200 ns

R10's routed failure was the MAC lane (``u_mac.u_lane1.b_re[4]`` to
``p_ir[29]``), and R09's the recovery from ``rst_n`` to ``u_mac.slot[2]``.
With R11's partition the top routed at +0.518 ns against +0.113 ns in R08,
and its flat clock figures stayed within the limit::

    Clock at 7_route slow, flat: insertion 2.986 ns (limit 5.1), unshared 1.647 ns (limit 3.0), skew 0.216 + OCV 0.165 = 0.380 ns (limit 0.7)

3 Not run or not checked
========================

Sign-off's timing groups and flat timing were not run on R09 to R11, so the
partition-input bound in sign-off and the chain ends' port paths in flat
timing were first read on R12. There, and in R14, flat timing passed with
other scan outputs worst (``scan_out[2]`` and ``scan_out[1]``). R09's
clock-tree and global-route figures were not recorded, nor its top past the
stitch. Chain 0 still ends on a reset pipeline stage, which drives a
partition's ``rst_n`` as well as the port. The arrivals between the period
less 1.5 ns and less 2.0 ns were not tried.
