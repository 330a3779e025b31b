.. ============================================================================
.. F04_east_budgets.rst
.. Partition budgets at the top and its first global route
.. ============================================================================

=================================================
F04 Partition budgets and the top's first route
=================================================

The top drives every partition input from its own registers, and the
partitions are closed against inputs that arrive 4.34 ns after their mean
clock arrival (Moosilauke-FDIC Specification, section 14.4). Flat timing
splits each boundary path at the driver of the crossing net and reads the
top's side and the partition's side apart. Since S06 the worst setup side
had fallen from +1.208 to +0.125 ns, at the top's side of the ``dn_data``
inputs of ``u_part2`` and ``u_part3`` (S09, section 3), and the top's first
global route read one track of overflow.

The top was laid out again from synthesis in the development build at
commit 9cc3a30, whose top RTL holds release 2.1's USER_CTRL register, with
the partition of release 2.0 unchanged. The layout ran on four threads and
took under a minute from synthesis to the routed database. Each layout was
judged by the sign-off command's slack and electrical items (each run in a
folder of its own) and by ``make flat-timing`` on their extraction. The
figures below compare three layouts: release 2.0 as signed off in S11, the
new top netlist through the unchanged flow (before), and the same netlist
with the changes of this record at commit a95249e (after).

1 Cause
=======

Through the partition's timing view the top sees each boundary path whole,
with over 3 ns of slack, and its repair has no reason to drive the run to
the east partitions harder. The top's share therefore depends on where
placement happens to put the down-bus registers and what the repair leaves
on the wire. In release 2.0 (S08 to S11) the register of ``dn_data[8]``
stood at x = 1,033 um and the 1.5 mm run east was driven by
``sg13g2_buf_1`` cells. The new
netlist placed it at x = 1,143 um, 1.5 mm from the east pins, with two
``sg13g2_buf_2`` cells along y = 680 um, so the top's side came back to
+1.15 ns by chance. Over eight placer seeds the unchanged flow left that
side between +0.759 and +1.683 ns (section 5).

The worst setup side of the new netlist before the change was the
partition's side of ``rst_n``, +0.781 ns at ``u_part0``. The partition's
own constraints drive its inputs with ``sg13g2_buf_4``, and its reset
tree takes some 2.8 ns behind the pin. The top drove the pin through a
``sg13g2_mux2_1`` and an ``sg13g2_buf_2`` with a 0.41 ns slew. Against the
sharper edge at ``u_part2``, that cost the partition's input buffer
0.07 ns and the wire 0.04 ns. S11 had the same fault (+0.792 ns at
``u_part0``, +0.751 ns at ``u_part1``), hidden behind the down bus.

The first global route of the new netlist read 2 tracks at the column
channel's south mouth (x 1,540.8 to 1,555.2 um, y 684.0 to 691.2 um), where
wires to the far partitions turn north (P02, section 6.2), and the full route
after repair read 1 track at the channel's west edge, so the top entered
detailed routing with overflow::

    Overflow at 6_groute_first: 2 tracks on 2 gcell edges
    Overflow at 6_groute_incremental: 4 tracks on 4 gcell edges
    Overflow at 6_groute: 1 tracks on 1 gcell edges

2 Fix
=====

The top's constraints now bound its own share of every partition input
(``ant_*``, ``dn_*``, ``frame``, ``mac_start`` and ``rst_n``) by
``set_max_delay 3.0 -ignore_clock_latency`` from ``clk``. The timer adds
the view's setup at the pin, 0.1 to 0.45 ns at the registered inputs, so
the top keeps at least 0.9 ns of its 4.34 ns. At ``rst_n`` the view takes
off the partition's reset tree, some 1.7 ns, which asks for a fast and
sharp release. Signoff times the top with the partition's views, where the
bound applies and is judged. Flat timing, where these pins are
hierarchical, leaves it out and times the whole path.

With the bound, timing-driven placement put the down-bus registers against
the partitions they feed, between x 1,298 and 1,790 um and 75 um below the
partitions' south edge (median y 620 um against 461 um before). No region
was needed. The repair sized the register of ``dn_data[8]`` up and
buffered the run for its length, and the reset release lost its buffer,
as the next table shows for the two traced paths (flat, slow corner).

==================================  ======================  ======================  ======================
Figure                              S11                     Before                  After
==================================  ======================  ======================  ======================
``dn_data[8]`` register (um)        1,033, 552              1,143, 590              1,302, 643
Register cell                       ``sg13g2_sdfrbpq_1``    ``sg13g2_sdfrbpq_1``    ``sg13g2_sdfrbpq_2``
Clock pin to ``u_part3`` pin (ns)   4.15                    3.08                    2.21
Flat slack of that path (ns)        +3.118                  +4.279                  +5.099
``rst_n`` of ``u_part0``, driver    \-                      mux2_1, buf_2           mux2_1
Clock pin to its pin (ns)           \-                      1.74                    0.75
Slew at the pin (ns)                \-                      0.41                    0.32
==================================  ======================  ======================  ======================

Two changes in the flow follow from the new placement. The repair behind
the tree moved the buffers on spectrum bank 0's read data towards their
capture registers, and ``A_DOUT[6]`` came out at 70 fF against its 64 fF
limit at sign-off's slow corner. The repair at global route now keeps a
fifth of every load limit in hand (``repair_design -cap_margin 20``).
Hold into spectrum bank 0 also read 0.014 ns flat and 0.030 ns at the
top's sign-off, against 0.051 ns on the flow's own extraction. The SRAMs'
clock pins now get 0.10 ns of hold uncertainty before hold is repaired in
the tree and global-route stages. It lasts to the end of each of these
stages, whose own reports include it, and the next stage starts from the
constraints alone.

3 Figures
=========

The table below gives each instance's worst side of its budgets, in the
order top's input side / partition's input side / partition's output side
/ top's output side (ns). Setup is read at the slow corner and hold at the
fast corner, which is the worse for hold. Hold reads the same in both
modes.

========  ============  ==================================  ==================================  ==================================
Instance  Check         S11                                 Before                              After
========  ============  ==================================  ==================================  ==================================
u_part0   setup func    1.118 / 0.792 / 1.650 / 2.419       1.246 / 0.781 / 1.718 / 2.365       1.663 / 0.859 / 2.005 / 2.115
u_part0   setup shift   16.778 / 18.152 / 17.310 / 18.079   16.906 / 18.141 / 17.378 / 18.025   17.323 / 18.163 / 17.665 / 17.775
u_part0   hold          0.146 / 0.094 / 0.134 / 0.367       0.146 / 0.077 / 0.136 / 0.393       0.142 / 0.095 / 0.138 / 0.382
u_part1   setup func    1.116 / 0.751 / 1.536 / 1.469       1.208 / 0.803 / 1.562 / 1.194       1.661 / 0.998 / 1.544 / 1.868
u_part1   setup shift   16.776 / 17.953 / 17.196 / 17.129   16.869 / 17.954 / 17.222 / 16.854   17.321 / 18.101 / 17.204 / 17.528
u_part1   hold          0.261 / 0.096 / 0.190 / 0.467       0.251 / 0.079 / 0.188 / 0.483       0.248 / 0.098 / 0.188 / 0.485
u_part2   setup func    0.126 / 0.894 / 2.245 / 2.568       1.150 / 0.926 / 2.071 / 2.443       1.690 / 0.943 / 2.234 / 2.579
u_part2   setup shift   15.787 / 18.075 / 17.905 / 18.228   16.810 / 18.059 / 17.731 / 18.103   17.350 / 18.040 / 17.894 / 18.239
u_part2   hold          0.138 / 0.102 / 0.147 / 0.366       0.132 / 0.103 / 0.136 / 0.379       0.120 / 0.090 / 0.104 / 0.359
u_part3   setup func    0.125 / 0.802 / 1.709 / 2.326       1.149 / 0.812 / 1.684 / 1.054       1.689 / 0.962 / 1.624 / 2.061
u_part3   setup shift   15.785 / 18.023 / 17.369 / 17.986   16.809 / 18.086 / 17.344 / 16.714   17.349 / 18.002 / 17.284 / 17.721
u_part3   hold          0.216 / 0.099 / 0.182 / 0.446       0.210 / 0.106 / 0.229 / 0.456       0.220 / 0.093 / 0.183 / 0.393
========  ============  ==================================  ==================================  ==================================

Every setup side is +0.859 ns or more after the change, the least being
the partition's side of ``rst_n`` at ``u_part0``, and every hold side is
+0.090 ns or more. The check closed with::

    CHECK PASS flat_timing: slow_1p08V_125C func_setup_wns 0.515, slow_1p08V_125C func_hold_wns 0.175,
        slow_1p08V_125C u_part0_budget 0.859, slow_1p08V_125C u_part1_budget 0.998, slow_1p08V_125C u_part2_budget 0.943,
        slow_1p08V_125C u_part3_budget 0.962, ... fast_1p32V_m40C func_hold_wns 0.047, ...
        worst budget 0.090 (fast_1p32V_m40C u_part2_func_hold_in_part)

The top's first global route has no overflow, and neither have the later
routes::

    Overflow at 6_groute_first: 0 tracks, no congestion report written
    Overflow at 6_groute_incremental: 0 tracks, no congestion report written
    Overflow at 6_groute: 0 tracks, no congestion report written

The other margins are set out in the next table. Sign-off figures are the
slack and electrical items on the partition's views, the top's setup split
into its own paths (clock group) and the new bound (path group).

====================================  ==================  ==================  ==================
Figure                                S11                 Before              After
====================================  ==================  ==================  ==================
Global route, first / incr. / full    1 / 0 / 0           2 / 4 / 1           0 / 0 / 0
Flat setup, slow (ns)                 +0.609              +0.609              +0.515
Flat hold, fast (ns)                  +0.045              +0.055              +0.047
Top setup, clock group (ns)           +0.882              +0.862              +0.545
Top setup, partition inputs (ns)      \-                  \-                  +0.510
Top hold, fast (ns)                   +0.062              +0.074              +0.079
Electrical items                      pass                pass                pass
Hold buffers, top                     1.56 %              1.49 %              1.68 %
Flat insertion, slow (ns)             3.116               3.024               3.054
Flat skew, slow / fast (ns)           0.535 / 0.212       0.478 / 0.221       0.508 / 0.206
Tap spread, slow and fast (ps)        1, 0                1, 1                1, 1
Top branch against taps, slow (ns)    \-                  -0.021              +0.019
Strict antennas, top GDS              169.02 (84.5 %)     \-                  169.18 (84.6 %)
====================================  ==================  ==================  ==================

The output hold of the top's constraints (0.42 ns) is unchanged, and the
output hold items passed. The sign-off command's early run on the placed
top accepted the new bound. The project's checks passed on the routed
netlists and the floorplan checks on the placed ones, and the strict
antenna check of the assembled GDS passed its bar::

    PASS  constrained  19 of 19 items passed, 18 s
    PASS  sdc          23 of 23 items passed, 18 s
    PASS  exceptions   3 of 3 items passed, 18 s
    CHECK PASS scan_shift: fdic_part 2 chains of 875, fdic 9 chains of 60 to 1280 flops; every chain passes the pattern
    CHECK PASS x_after_reset: every control output known after reset on synth, placed
    CHECK PASS tm2_spacing: 49 wide parts, closest facing pair 40.00 um (at least 5.0)
    CHECK PASS hold_buffers: fdic_part 1.54 % (5,030 of 325,549 um2), fdic 1.68 % (6,274 of 373,870 um2), each under 10 %
    CHECK PASS fdic: 27 passed
    CHECK PASS antenna_strict: 3722035 gate shapes, every net part within 90 % of its limit, closest without a diode 169.18 against 200 at Metal4

Flat setup fell from +0.609 to +0.515 ns. The worst path is now the top's
read of spectrum bank 0, where the load margin put three
``sg13g2_buf_1`` cells in series (0.71 ns) in place of one
``sg13g2_buf_8`` (0.17 ns)::

    slow  worst max    0.515  u_spec_buffer.u_bank0.u_macro/A_DOUT[18] -> u_spec_buffer.u_bank0.rdata[18]$_DFF_P_/D

4 Worst paths
=============

Across a boundary the flat check lists the scan inputs, which run from the
top's ports, as the worst setup paths, and the reset releases as the worst
recovery paths, now with more slack. The lines below are of the slow corner
in the functional mode::

    S11    1.141  scan_in[1] -> u_part0/u_mac.u_lane0.term_im[16]$_DFF_P_/SCD
    after  1.268  scan_in[3] -> u_part1/u_mac.u_lane0.term_im[16]$_DFF_P_/SCD
    S11    3.508  u_reset.g_part[1].u_part_stage.stage2$_DFF_PP0_/Q -> u_part1/u_framer.peak_low[12]$_DFF_PN0_/RESET_B
    after  4.421  u_reset.g_part[0].u_part_stage.stage2$_DFF_PP0_/Q -> u_part0/u_framer.peak_low[12]$_DFF_PN0_/RESET_B

The new bound's worst paths at the top's sign-off are the four reset
releases, then the down bus::

    path 0.5099  u_reset.g_part[0].u_part_stage.stage2$_DFF_PP0_ -> u_part0
    path 0.5862  u_reset.g_part[3].u_part_stage.stage2$_DFF_PP0_ -> u_part3
    path 0.6992  u_down_bus.dn_data[39]$_DFF_P_ -> u_part3

5 Placer seeds
==============

Both flows were run through global route at seeds 1 to 8 (seed 1 is the
flow's own), each with its own copy of the scripts, and routed in detail.
The budgets of these layouts were read from the flow's own extraction at
both corners. At the flow's seed that extraction reads the worst side
0.02 to 0.03 ns and the down bus 0.15 to 0.23 ns better than sign-off's,
which gives the long wires more resistance. The next table gives the
overflow (first route / incremental update / full route, in tracks), the
worst setup side of the budgets and the worst top's input side, which is
at the down bus in every layout.

====  ============  ============  ===========  ===========  ==========  ==========
Seed  Ovfl before   Ovfl after    Worst side   Worst side   Down bus    Down bus
                                  before       after        before      after
====  ============  ============  ===========  ===========  ==========  ==========
1     2 / 4 / 1     0 / 0 / 0     +0.807       +0.880       +1.299      +1.888
2     0 / 2 / 0     0 / 0 / 0     +0.760       +0.956       +1.481      +1.739
3     0 / 2 / 0     0 / 1 / 0     +0.794       +0.949       +1.551      +1.756
4     0 / 0 / 0     0 / 3 / 0     +0.733       +0.957       +1.683      +1.343
5     0 / 1 / 1     0 / 0 / 0     +0.804       +0.940       +1.682      +1.430
6     0 / 5 / 0     0 / 5 / 0     +0.809       +0.852       +1.550      +1.771
7     0 / 2 / 0     0 / 1 / 0     +0.759       +0.934       +0.759      +1.723
8     0 / 2 / 0     1 / 1 / 0     +0.788       +0.863       +1.380      +1.838
====  ============  ============  ===========  ===========  ==========  ==========

Before the change the worst side lay at ``rst_n`` at seven seeds and at
``u_part3/dn_data[1]`` at seed 7. After it every seed enters detailed
routing without overflow and keeps every setup side above +0.85 ns, the
worst always at ``rst_n``. Seed 8's first route has one track over the
IFFT memories (x 2,275.2 um, y 158.4 um), a place that P02 found with
other seeds too. On the same extraction, flat setup after the change
ranged from +0.386 to +0.609 ns over the seeds, on IFFT butterfly paths
and bank 0's read data, against +0.609 ns (a path inside ``u_part3``) at
every seed before. A bound of 3.2 ns in place of 3.0 ns left overflow in
the full route at four of the eight seeds. Barring ``sg13g2_buf_1`` from
the load repair at global route gave bank 0's read data its slack back
(+0.609 ns flat at the flow's seed), but left 4 tracks in the full route
at seed 7 and a read data pin over its load limit at seed 6, so it was
not kept.

6 Not run or not checked
========================

No whole sign-off was run, so DRC, LVS, equivalence of the routed netlist,
the bench, IR drop, electromigration and the hand-off views of this layout
are unchecked, and ``runs/signoff.csv`` was not written. The partition was
not laid out again, and its own GDS was not checked for antennas. Shift
mode has no bound of its own, since its budgets do not apply. The seed
figures rest on the flow's extraction, not sign-off's. The 0.09 ns of flat
setup that the load margin costs at bank 0's read data was not won back
(section 5), and one strong buffer at each read data pin, as the flow
placed before, was not tried. Nor was it traced why the top's IFFT
butterfly paths fall to +0.386 ns under the bound at some seeds. Release
2.1's change in the spare cells (E04) was made on the old top and was not
made again on this one.
