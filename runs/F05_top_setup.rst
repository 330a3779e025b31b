.. ============================================================================
.. F05_top_setup.rst
.. Top's own setup margin under the partition-input bound
.. ============================================================================

=====================================================
F05 Top's own setup margin under the partition bound
=====================================================

Release 3.0's top holds USER_CTRL, SCRATCH and the new APB bridge, the
partition's corner route, the base spares and the 3.0 ns bound on every
partition input (F04). In that layout the top's own ``clk`` paths routed
with +0.350 ns of setup at the slow corner (+0.385 ns once laid out again
here from floorplan), against +0.895 ns in E05 without the bound, and the
worst lay inside the IFFT butterfly. The next base,
a faster grade at 8.138 ns, needs that margin back. The top was laid out
again from floorplan in the development build on four threads, at commit
2186f23 (before) and with the changes of this record at commit 01c8da7
(after), on the same netlist and partition views. Each layout was judged by
the flow's own timing, the sign-off command's slack, electrical and clocks
items, and ``make flat-timing`` on the sign-off extraction.

1 Cause
=======

1.1 The worst path
------------------

The routed worst path before the change runs through 37 gates of the
butterfly's product and sum. Its clock lines were these (flow extraction,
slow corner, 5 % derates)::

    Startpoint: u_ifft.u_engine.u_butterfly.op_w_sum[1]$_DFF_P_
    Endpoint: u_ifft.u_engine.u_butterfly.re_part[33]$_DFF_P_
       0.202    2.062 ^ clkbuf_0_clk_top/X (sg13g2_buf_16)
       0.188    2.581 ^ u_ifft.u_engine.u_butterfly.u_combine_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.000    2.947 ^ u_ifft.u_engine.u_butterfly.op_w_sum[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
               10.506   data arrival time
       0.179   10.523 ^ clkbuf_0_clk_top/X (sg13g2_buf_16)
       0.223   10.942 ^ u_ifft.u_engine.u_butterfly.u_multiply_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.000   11.309 ^ u_ifft.u_engine.u_butterfly.re_part[33]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
       0.218   11.267   clock reconvergence pessimism
                0.385   slack (MET)

Launch and capture sit behind two different clock gates of the butterfly,
whose branches part at the root of the top branch's tree (2.06 ns). The
capture clock arrives 0.04 ns earlier than the launch clock, and the 5 %
derates on the 0.8 to 0.9 ns that the two branches do not share add the
rest, so the skew against the path is 0.10 ns once the pessimism of the
shared part is given back. The tree builder balanced the tree without skew
on purpose, within its 0.15 ns limit, and the top branch read -0.012 ns
against the taps plus the partition's insertion. A trial layout of the same
netlist with a scratch copy of the constraints that left the bound out
routed the path at +0.911 ns with 0.125 ns of skew against it. The clock
tree therefore did not cost the margin. The data path did, as the next
table shows (flow extraction, ns).

====================  ==============  ==============  ==============
Part of the path      Before          Without bound   After
====================  ==============  ==============  ==============
Slack                 +0.385          +0.911          +1.218
Skew against it       0.100           0.125           0.075
Gates                 6.162           5.744           5.460
Buffers               0.000           0.245           0.341
Wires                 0.988           0.633           0.515
====================  ==============  ==============  ==============

The after column is the same endpoint in the final layout, where another
path is now the worst.

1.2 The repair under the bound
------------------------------

At placement the bound's reset releases miss by up to 1.59 ns ahead of the
repair, most at ``rst_n`` of ``u_part1``, where the view takes 1.66 ns for
the partition's reset tree and the release runs 1.75 mm from its register.
The setup repair closes that path only in its last steps, to -0.003 ns, and
it sizes every cell together against the worst path. The top's own paths
met their target, so it gave them nothing, and over the design it sized 451
cells down and 443 up. Without the bound the same step started from
+0.349 ns, sized 1,335 cells up and left the top's paths at +0.99 ns. The
same happened after the clock tree, where the top's own paths came out at
+0.094 ns against +0.818 ns without the bound, and routing recovered only
part of it. The butterfly's longer wires before the change (0.988 ns
against 0.515 ns after) came with that repair, not with a placement pulled
by the bound, since the layout after the change keeps the bound.

2 Fix
=====

Each setup repair of the top, at placement, after the clock tree and at
global route, now runs in two rounds. The first takes the bound off with
``unset_path_exceptions`` and repairs the top's own paths alone, with every
move. The constraints are then read again, and the second round repairs the
bound's paths with ``-skip_size_down``, ``-skip_buffer_removal`` and
``-skip_pin_swap``, so that it keeps what the first round won. Each of these
options was needed:

- Without them, the second round sized 897 cells down and took the top's
  paths back to +0.225 ns at placement (+0.459 ns routed).
- With sizing down barred alone, it took out 80 of the first round's
  buffers and the top's paths fell from +1.057 to +0.408 ns at placement
  (+0.791 ns routed). With sizing down and pin swaps barred but buffers
  free to go, the top's paths routed at +0.675, +0.877 and +0.538 ns at
  seeds 1, 4 and 6, while the bound gained 0.04 to 0.11 ns.
- Without ``-skip_pin_swap`` it rebuilt 42 cones of logic, which reached
  into the butterfly and took it from +1.01 to +0.45 ns at placer seed 2
  (+0.611 ns routed, against +0.758 ns with it, both before the Metal3
  change below).

Running the bound's round first and the top's round after left the top's
paths at +0.27 ns after the clock tree and one track of overflow in the
full route, and was not kept.

The fuller repair left single tracks of horizontal overflow in the rows just
above the SRAM row, over the IFFT memories (x 2,138 um, y 158 um, full route
at the flow's seed) and at bank 1's west end (x 835 um, y 216 um, seed 5),
which the SRAM pins' wires cross east and west. Global route now keeps
Metal3's whole capacity in the band from a row below the IFFT memories'
edge to two rows above the spectrum banks' Metal2 band, as the partition
does under its coefficient SRAM (P03)::

    Metal3 whole from x 0.00 to 3096.00 um, y 144.00 to 223.20 um
    Overflow at 6_groute_first: 0 tracks, no congestion report written
    Overflow at 6_groute_incremental: 0 tracks, no congestion report written
    Overflow at 6_groute: 0 tracks, no congestion report written

The bound and the constraints are unchanged.

3 Figures
=========

The table below compares the two layouts. The top's own paths are the
``clk`` path group, and the bound is the path group of its maximum delay.
Sign-off hold and the output hold items are read at the fast corner.

====================================  ==================  ==================
Figure                                Before              After
====================================  ==================  ==================
Own paths, placement (ns)             +0.237              +1.057
Own paths, after the tree (ns)        +0.094              +0.967
Own paths, global route (ns)          +0.404              +1.033
Own paths, routed (ns)                +0.385              +1.009
Bound, routed (ns)                    +0.421              +0.392
Hold routed, slow / fast (ns)         +0.269 / +0.057     +0.251 / +0.060
Sign-off setup, own paths (ns)        +0.660              +0.997
Sign-off setup, bound (ns)            +0.408              +0.385
Sign-off hold (ns)                    +0.060              +0.081
Output hold items (ns)                +0.259              +0.247
Electrical and clocks items           pass                pass
Global route, first / incr. / full    0 / 2 / 0           0 / 0 / 0
Router markers                        0                   0
Flat setup / hold (ns)                +0.321 / +0.034     +0.605 / +0.056
Worst budget side, setup (ns)         +0.833              +0.890
Worst budget side, hold (ns)          +0.103              +0.090
Flat insertion, slow (ns)             3.068               3.075
Flat skew, slow / fast (ns)           0.483 / 0.223       0.534 / 0.248
Tap spread, slow and fast (ps)        1, 1                0, 0
Top branch against taps, slow (ns)    -0.012              -0.069
Hold buffers, top                     1.74 %              1.65 %
Cell area, routed top (um2)           382,008             383,028
Closest antenna part                  84.4 %              84.9 %
====================================  ==================  ==================

Before the change sign-off's worst own path was spectrum bank 0's read
data (+0.660 ns), with the butterfly at +0.694 ns. After it the read data
of bank 0 leads at both readings::

    clk   0.9970  u_spec_buffer.u_bank0.u_macro -> u_spec_buffer.u_bank0.rdata[7]$_DFF_P_
    path  0.3850  u_reset.g_part[1].u_part_stage.stage2$_DFF_PP0_ -> u_part1

Flat setup is now set inside the partitions (``u_part0/u_mac.u_lane0``,
+0.605 ns), no longer by the top's butterfly (+0.321 ns before). The next
table gives each instance's worst budget sides before and after, in the
order top's input side / partition's input side / partition's output side /
top's output side (ns), setup at the slow corner and hold at the fast one.

========  ============  ==================================  ==================================
Instance  Check         Before                              After
========  ============  ==================================  ==================================
u_part0   setup func    1.756 / 0.833 / 1.782 / 2.188       2.176 / 0.955 / 1.865 / 2.081
u_part0   setup shift   17.416 / 18.070 / 17.442 / 17.848   17.836 / 18.061 / 17.525 / 17.741
u_part0   hold          0.130 / 0.105 / 0.135 / 0.394       0.090 / 0.105 / 0.145 / 0.426
u_part1   setup func    1.754 / 0.977 / 1.749 / 1.362       2.176 / 0.984 / 1.664 / 1.308
u_part1   setup shift   17.414 / 17.989 / 17.410 / 17.022   17.836 / 17.976 / 17.324 / 16.968
u_part1   hold          0.242 / 0.107 / 0.196 / 0.491       0.196 / 0.108 / 0.200 / 0.546
u_part2   setup func    1.706 / 0.898 / 2.293 / 2.552       1.958 / 0.890 / 2.259 / 2.564
u_part2   setup shift   17.366 / 17.988 / 17.953 / 18.212   17.618 / 17.979 / 17.919 / 18.224
u_part2   hold          0.127 / 0.103 / 0.126 / 0.379       0.093 / 0.111 / 0.126 / 0.410
u_part3   setup func    1.705 / 0.921 / 1.711 / 2.143       1.958 / 0.941 / 1.628 / 2.166
u_part3   setup shift   17.365 / 17.840 / 17.372 / 17.803   17.618 / 17.942 / 17.288 / 17.826
u_part3   hold          0.208 / 0.106 / 0.189 / 0.417       0.183 / 0.114 / 0.189 / 0.447
========  ============  ==================================  ==================================

Every setup side is +0.89 ns or more and every hold side +0.09 ns or more,
and hold reads the same in both modes. The check closed with::

    CHECK PASS flat_timing: slow_1p08V_125C func_setup_wns 0.605, slow_1p08V_125C func_hold_wns 0.173, ...
        slow_1p08V_125C u_part0_budget 0.955, slow_1p08V_125C u_part1_budget 0.984,
        slow_1p08V_125C u_part2_budget 0.890, slow_1p08V_125C u_part3_budget 0.941, ...
        fast_1p32V_m40C func_hold_wns 0.056, ... worst budget 0.090 (fast_1p32V_m40C u_part0_func_hold_in_top)
    CHECK PASS hold_buffers: fdic_part 1.53 % (4,999 of 325,714 um2), fdic 1.65 % (6,321 of 383,028 um2), each under 10 %

The top's input sides of the hold budget fell by up to 0.05 ns with the
faster top-side paths, and stay above +0.05 ns.

The project's checks passed on the routed netlists, and the floorplan
checks on the placed top::

    CHECK PASS scan_shift: fdic_part 2 chains of 875, fdic 9 chains of 96 to 1287 flops; every chain passes the pattern
    CHECK PASS x_after_reset: every control output known after reset on synth, placed
    CHECK PASS tm2_spacing: 49 wide parts, closest facing pair 40.00 um (at least 5.0)
    CHECK PASS fdic: 27 passed

4 Placer seeds
==============

Both flows were run through detailed routing at seeds 1 to 7 (seed 1 is
the flow's own), each with its own copy of the scripts, and read on the
flow's extraction. The next table gives the top's own paths and the bound
routed (ns) and the overflow (first route / incremental update / full
route, in tracks).

====  ===========  ===========  ===========  ===========  ============  ============
Seed  Own paths    Own paths    Bound        Bound        Ovfl before   Ovfl after
      before       after        before       after
====  ===========  ===========  ===========  ===========  ============  ============
1     +0.385       +1.009       +0.421       +0.392       0 / 2 / 0     0 / 0 / 0
2     +0.264       +1.033       +0.429       +0.361       0 / 0 / 1     1 / 3 / 2
3     +0.562       +0.978       +0.569       +0.493       1 / 2 / 0     0 / 0 / 1
4     +0.676       +0.957       +0.487       +0.398       0 / 3 / 0     0 / 0 / 0
5     +0.515       +0.961       +0.450       +0.371       0 / 0 / 0     0 / 0 / 0
6     +0.625       +1.007       +0.565       +0.428       0 / 2 / 0     0 / 2 / 0
7     +0.444       +0.947       +0.494       +0.362       1 / 1 / 2     0 / 3 / 0
====  ===========  ===========  ===========  ===========  ============  ============

The top's own paths route at +0.947 ns or more at every seed after the
change, against +0.264 to +0.676 ns before, so the first layout's loss was
no bad draw. The bound's slack falls by 0.03 to 0.14 ns at every seed, as
its round may add repeaters but no longer take them out (section 5). Two
seeds after the change and two before enter detailed routing with overflow.
At seed 2 the edges lie over the IFFT butterfly (x 2,117 um, y 598 to
634 um), among the repaired logic, and at seed 3 on Metal4 at
bank 1's west end (x 828 um, y 194 um), the edge that P02 found before. The
router closed both without markers.

5 The bound's own slack
=======================

The bound's worst path is the reset release to ``u_part1``, +0.385 ns at
sign-off against +0.414 ns before. The view takes 1.66 ns of the 3.0 ns for
the partition's reset tree, and the release register's clock-to-output and
the multiplexer ahead of the pin take 0.57 ns, which leaves 0.78 ns for the
1.75 mm wire before any margin. The path therefore cannot reach +0.80 ns
under this bound whatever the repair does. It bounds the top's share of the
partition input, and in flat timing the partition's side of ``rst_n`` is
the worst of that side at every instance, at +0.89 ns or more. Before the
change the wire was driven by four inverters (0.31 ns), and after it by five
repeaters (0.38 ns), which the second round may add to but not take out.

6 Not run or not checked
========================

No whole sign-off was run, so DRC, LVS, equivalence of the routed netlist,
the bench, IR drop, electromigration, the constrained and exceptions items
and the hand-off views of this layout are unchecked, and
``runs/signoff.csv`` was not written. The stream and the strict antenna
check of the assembled GDS were not run, and the GDS in the build is that of
the copied layout. The partition's placement was run again and came out
unchanged, so its routed layout and views are those of the copied build.
The seed figures
rest on the flow's extraction. The clock tree was not changed, so the
0.075 to 0.10 ns of skew against the butterfly's paths, from their separate
clock gates parting at the top branch's root, remains to be won for the
8.138 ns grade, as does spectrum bank 0's read data, now the top's worst
path.
