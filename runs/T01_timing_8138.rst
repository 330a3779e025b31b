.. ============================================================================
.. T01_timing_8138.rst
.. Release 3.0's layouts timed at 8.138 ns
.. ============================================================================

============================================
T01 Release 3.0's layouts timed at 8.138 ns
============================================

The 122.88 MHz grade runs ``clk`` at 8.138 ns, 0.542 ns shorter than
release 3.0's 8.68 ns. Before any layout at the new period, the routed
layouts of release 3.0 (S12, commit 702710e) were timed at 8.138 ns with the
constraints of commit 410ec34. These take the period from ``CORE_PERIOD``
and are otherwise those of release 3.0, so the partition's ``rst_n`` still
arrives half a period after the mean clock. No layout was run. The runs were
the following:

- ``signoff run signoff/NAME.toml --only timing -j 8`` for
  ``fdic_part_122m`` and ``fdic_122m``, and for ``fdic_part`` at 8.68 ns as
  a check, on S12's layouts and extraction,
- ``make flat-timing`` at 8.138 ns on the same extraction,
- OpenSTA 3.1.0 on the same netlists, extraction and Liberty as sign-off,
  to find the worst path of each class of endpoint (section 2).

Nothing failed. The worst setup slack was +0.346 ns in the partition's view,
+0.114 ns in the top's and +0.063 ns flat, all at the slow corner.

1 Figures at 8.138 ns
=====================

The sign-off command passed every timing group at both levels::

    SIGNOFF PARTIAL fdic_part_122m (not signed off): 8 passed; not run: lock, design, bench, ...
    SIGNOFF PARTIAL fdic_122m (not signed off): 8 passed; not run: lock, design, bench, ...

Flat timing passed as well, its worst setup path in lane 0 of ``u_part0``::

    worst max    0.063  u_part0/u_mac.u_lane0.p_ri[0]$_DFF_P_/Q -> u_part0/u_mac.u_lane0.term_im[24]$_DFF_P_/D
    Insertion delay: 2.541 ns (u_ifft.u_engine.u_butterfly.result[8]$_DFF_P_/CLK) to 3.075 ns (u_part0/u_store.u_coef_memory.rdata[29]$_DFF_P_/CLK)
    Flat skew, late against early: 0.534 ns

The table below gives the figures of the three runs (ns). Setup is read at
the slow corner and hold at the fast corner.

===========================  ==================  ==================  ==================
Figure                       ``fdic_part_122m``  ``fdic_122m``       Flat
===========================  ==================  ==================  ==================
Setup                        +0.346              +0.114              +0.063
Hold                         +0.065              +0.081              +0.056
Worst setup path             MAC lane 0          ``rst_n`` bound,    MAC lane 0,
                                                 ``u_part1``         ``u_part0``
Budgets, worst setup side    \-                  \-                  +0.619
Budgets, worst hold side     \-                  \-                  +0.090
===========================  ==================  ==================  ==================

The worst budget sides are the partition input of ``u_part2`` for setup
and the top's input side of ``u_part0`` for hold. In the same run at
8.68 ns the partition read +0.888 ns, as in S12.

2 Classes of endpoint
=====================

The classes were timed with OpenSTA
(``sta -no_init -exit -threads 4 SCRIPT``). The partition alone read the
flow platform's cell Liberty (``sg13g2_stdcell_slow_1p08V_125C.lib``, the
copy that sign-off reads), the kit's SRAM Liberty, S12's routed netlist and
sign-off's SPEF, with ``::clock_tree_built`` set and 410ec34's
``fdic_part_func.sdc`` at ``CORE_PERIOD=8.138``. The top read the same with
the partition's timing views in place of its netlist and 410ec34's
``fdic_func.sdc``. Hold was read the same way at the fast corner, from the
fast Liberty, views and SPEF.

Each class is a set of endpoint pins named by patterns (``u_mac.u_lane*/D``
for the MAC lane), and ``report_checks -to`` on those pins gives its worst
path. A pin belongs to the first class that names it, so that the recovery
pins (``*/RESET_B``), the scan data pins (``*/SCD``) and the clock gate
enables are taken out first. Input ports are classed by their startpoint
(``report_checks -from``). A list of every endpoint with its slack was
matched against the classes, and every timed endpoint of both levels fell
in one. The worst classes equal sign-off's figures exactly: +0.346 and
+0.065 ns in the partition, +0.114 and +0.081 ns at the top. The scripts
and reports are kept in the build folder (``build/t01``) and not in the
repository.

No class failed. The last column of each table gives what the class read
in the first layout at 8.138 ns (R08) or later, where a run reported it as
worst or failing.

2.1 Partition
-------------

The partition's classes are given in the next table (ns). The endpoint count
is that of timed endpoints at the slow corner.

======================  =====  ======  ============================================  ======  ===================
Class                   Ends   Setup   Worst setup path                              Hold    Later
======================  =====  ======  ============================================  ======  ===================
MAC lane                680    +0.346  ``u_mac.u_lane0.p_ri[0]`` to ``term_im[24]``  +0.140  R10, -0.016 routed
SRAM reads              152    +0.531  coefficient SRAM to                           +1.760  \-
                                       ``u_store.u_coef_memory.rdata[21]``
FFT butterfly           462    +0.596  ``u_fft.u_butterfly.op_w_diff[1]`` to         +0.161  R08, +0.641 routed,
                                       ``im_part[30]``                                       worst
Reset recovery          134    +0.740  ``rst_n`` to ``u_framer.peak_low[14]``        +0.132  R09, -0.067 routed
Other registers         285    +1.186  ``u_mac.u_lane1.acc_im[12]`` to               +0.148  \-
                                       ``u_mac.z_data[8]``
Input registers         107    +2.299  ``ant_data[4]`` to ``ant_data_q[4]``          +0.092  \-
Scan data pins in func  1,750  +2.823  ``scan_in[1]`` to                             +0.107  \-
                                       ``u_mac.u_lane0.term_im[16]``
Other SRAM inputs       191    +2.991  ``u_mac.pair[1]`` to the transform            +0.068  \-
                                       SRAM's ``B_MEN``
FFT address paths       64     +3.172  ``u_fft.busy`` to                             +0.065  \-
                                       ``u_fft.u_agu.read_count[7]``
Clock gate enables      24     +5.307  ``frame_q`` to ``u_framer.u_low_gate``        +0.306  \-
======================  =====  ======  ============================================  ======  ===================

The SRAM reads are the capture registers behind the four macros. Their
worst path starts at the coefficient SRAM (512 by 64), whose access takes
most of the period. The others read +1.232 ns (transform SRAM), +1.727 ns
(weight SRAM) and +1.756 ns (sample SRAM). The FFT address paths are the
address generator, the FFT's read and write address registers and the
address pins of the sample and transform SRAMs. They are far from setup,
but they hold the partition's worst hold path, the FFT's read address into
the sample SRAM (``u_fft.rd_addr[7]`` to ``B_ADDR[7]``, +0.065 ns).

The MAC lane's figure in this view is the platform Liberty's, and flat
timing reads the same path 0.283 ns lower (section 3). R10's routed failure
came with a setup margin on every repair of the partition, and R09's
recovery failure with a later ``rst_n`` arrival (both in R09).

2.2 Top
-------

The top's classes are given in the next table (ns). The partition-input
bound (2.729 ns at 8.138 ns) times every partition input pin from the top's
register, with the view's setup at the pin added.

======================  =====  =======  ============================================  ======  =====================
Class                   Ends   Setup    Worst setup path                              Hold    Later
======================  =====  =======  ============================================  ======  =====================
``rst_n``, ``u_part1``  1      +0.114   ``u_reset.g_part[1].u_part_stage.stage2``     +0.446  R08, +0.077 sign-off,
                                        to ``u_part1/rst_n``                                  worst
``rst_n``, ``u_part3``  1      +0.258   ``g_part[3]`` stage to ``u_part3/rst_n``      +0.377  \-
``rst_n``, ``u_part2``  1      +0.346   ``g_part[2]`` stage to ``u_part2/rst_n``      +0.329  \-
``rst_n``, ``u_part0``  1      +0.350   ``g_part[0]`` stage to ``u_part0/rst_n``      +0.355  \-
Spectrum banks          218    +0.455   bank 0 SRAM to                                +0.134  \-
                                        ``u_spec_buffer.u_bank0.rdata[7]``
Down bus                316    +0.555   ``u_down_bus.dn_data[26]`` to                 +0.424  \-
                                        ``u_part3/dn_data[26]``
Inverse FFT             714    +0.952   ``u_ifft.u_engine.u_butterfly.op_w_sum[3]``   +0.104  \-
                                        to ``re_part[32]``
Spectrum buffer         774    +1.025   ``usr_pair[1]`` to                            +0.125  \-
                                        ``u_spec_buffer.usr_ready``
Other partition inputs  108    +1.286   ``u_input.part_valid[3]`` to                  +0.282  \-
                                        ``u_part3/ant_valid``
Other registers         1,606  +1.314   ``u_sum.mask[1]`` to ``u_sum.pair_q[0][15]``  +0.081  \-
Clock gate enables      63     +1.541   ``out_ready`` to an entry gate of             +0.274  \-
                                        ``u_output``
Partition scan inputs   8      +1.588   ``scan_in[7]`` to ``u_part3/scan_in[1]``      +0.165  \-
Down bus registers      79     +2.837   ``u_spec_buffer.tag_valid[2]`` to             +0.215  \-
                                        ``u_down_bus.dn_data[6]``
Reset recovery          607    +2.909   ``u_reset.u_top_stage.stage2`` to             +0.275  \-
                                        ``u_ifft.u_engine.rd_addr[5]``
APB bridge, ``clk``     166    +3.363   ``u_apb_bridge.acc_addr[5]`` to               +0.191  \-
                                        ``core_rdata[0]``
Scan data pins in func  3,390  +3.725   ``u_part1`` to ``u_coef_ctrl.in_data[17]``    +0.119  \-
Reset pipeline          8      +6.698   ``g_part[1]`` stage 1 to stage 2              +0.179  \-
``pclk`` to ``clk``            +6.960   ``u_apb_bridge.hold_wdata[2]`` to             \-      \-
                                        ``acc_wdata[2]``
``clk`` to ``pclk``            +7.380   to ``u_apb_bridge.u_ack_sync.stage1``         \-      \-
APB bridge, ``pclk``           +10.669  ``apb_psel`` to ``u_apb_bridge.answered``     +0.114  \-
======================  =====  =======  ============================================  ======  =====================

The four ``rst_n`` rows are bound by the partition's reset tree. The
partition's view asks 1.655 ns of setup at ``rst_n``, so the top has
1.074 ns of the 2.729 ns bound for a release path that takes 0.960 ns from
the stage of ``u_part1``::

    Endpoint: u_part1 (rising edge-triggered flip-flop clocked by clk)
    Path Group: path delay
       0.3672    0.3672 ^ u_reset.g_part[1].u_part_stage.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
       0.0122    0.9603 ^ u_part1/rst_n (fdic_part)
       2.7290    2.7290   max_delay
      -1.6547    1.0743   library setup time
                 0.1140   slack (MET)

The spectrum banks' worst path is a 512 by 64 SRAM read, whose access
takes 6.809 ns of the period at the slow corner with the 5 % derate. The
166 endpoints of the APB bridge are split by clock in the table. The
crossings are bounded by the period with the clock latency left out, and
their hold is not checked. The down bus class holds the bound's ``dn_*``
pins of all four partitions. The view has no check at ``dn_addr[9]``,
which the partition does not read, and the timer warns once per instance
that the pin is not a valid endpoint, as it does in sign-off.

2.3 Ports
---------

The ports of both levels are given by interface group in the next table
(ns). Inputs are classed by their startpoint and outputs by their endpoint.
The partition's port paths take half the period on each side.

=============  ===============================  =======  ======================================  ======  =====================
Level          Ports                            Setup    Worst setup path                        Hold    Later
=============  ===============================  =======  ======================================  ======  =====================
``fdic_part``  ``ant_data``, ``ant_valid`` in   +2.299   to ``ant_data_q[4]``                    +0.125  \-
``fdic_part``  ``dn_*`` in                      +2.638   to ``dn_addr_q[6]``                     +0.092  \-
``fdic_part``  ``frame``, ``mac_start`` in      +2.640   to ``frame_q``                          +0.130  \-
``fdic_part``  ``part_id`` in                   +2.715   to ``part_id_q[1]``                     +0.224  \-
``fdic_part``  ``scan_in`` in                   +2.823   to ``u_mac.u_lane0.term_im[16]``        +0.114  \-
``fdic_part``  ``fft_done``, ``frame_ok``,      +1.811   from ``u_ctrl.frame_ok``                +0.247  \-
               ``fft_exp`` out
``fdic_part``  ``z_valid``, ``z_data`` out      +1.896   from ``u_mac.z_data[2]``                +0.312  R12, 300.1 fF at
                                                                                                         ``u_part3/z_data[1]``
``fdic_part``  ``scan_out`` out                 +2.189   from ``u_framer.count[1]``              +0.174  \-
``fdic``       antennas in                      +2.100   to ``u_input.port_data[10]``            +0.081  \-
``fdic``       user spectra in                  +1.025   to ``u_spec_buffer.usr_ready``          +0.125  \-
``fdic``       ``usr_ready`` out                +1.339   from ``u_spec_buffer.usr_ready``        +0.346  \-
``fdic``       coefficients in                  +2.528   to ``u_coef_ctrl.coef_ready``           +0.121  \-
``fdic``       ``coef_ready`` out               +2.163   from ``u_coef_ctrl.coef_ready``         +0.330  \-
``fdic``       ``out_ready`` in                 +1.447   to ``u_output.outstanding[3]``          +0.174  \-
``fdic``       ``out_data``, ``out_valid`` out  +1.792   from ``u_output.out_data[9]``           +0.328  \-
``fdic``       ``scan_in[0]`` to ``[7]`` in     +1.588   to ``u_part3/scan_in[1]``               +0.165  \-
``fdic``       ``scan_out[0]`` to ``[7]`` out   +1.122   from ``u_spec_buffer.expect_pair[13]``  +0.292  R08, -0.055 flat at
                                                                                                         ``scan_out[0]``
``fdic``       APB in                           +10.416  to ``u_apb_bridge.u_hold_gate``         +0.114  \-
``fdic``       APB out                          +9.743   from ``u_apb_bridge.in_access``         +0.247  \-
``fdic``       ``scan_in[8]``, ``scan_out[8]``  +11.096  ``scan_in[8]`` on ``pclk``              +0.215  \-
``fdic``       ``rst_n``, ``presetn`` in        +6.056   to the test-mode multiplexers           \-      \-
=============  ===============================  =======  ======================================  ======  =====================

The top's worst hold path is an antenna input, ``ant3_data[14]`` to
``u_input.port_data[86]`` at +0.081 ns. The partition output row names the
load limit that R12's top missed at that pin, an electrical item rather
than a slack.

3 The view and flat timing
==========================

On the same MAC-lane path the partition's own view reads +0.346 ns at
8.138 ns (+0.888 ns at 8.68 ns), and flat timing +0.063 ns (+0.605 ns),
0.283 ns less at both periods. The cause is the standard-cell Liberty.
Sign-off's timing reads the flow platform's copy of
``sg13g2_stdcell_slow_1p08V_125C.lib`` (revision 0.1.3, June 2025), while
the flow and flat timing read the kit's copy in ``libs.ref`` (revision
0.1.4, November 2025). Both read the same SPEF, which was checked to be
identical but for its date line. The partition alone was timed in OpenSTA
with each Liberty, and the next table sets the two runs side by side (ns,
slow corner).

=================================  ===========  ===========
Figure                             Platform     Kit
=================================  ===========  ===========
Slack, partition alone             +0.346       +0.080
Launch clock at ``p_ri[0]``        1.539        1.554
Load on ``p_ri[0]/Q`` (fF)         18.2         19.5
Data path, clock pin to ``D``      7.014        7.258
Capture clock at ``term_im[24]``   1.344        1.327
Reconvergence pessimism            0.064        0.074
Setup time                         0.387        0.388
=================================  ===========  ===========

The kit's Liberty gives the cells larger pin capacitances and slower arcs
(a ``nand2`` stage on the path takes 0.175 ns against 0.161 ns), so the
data path is 0.244 ns longer and the clocks and setup time cost 0.022 ns
more. Alone, the partition thus loses 0.266 ns of the 0.283 ns. OpenSTA
flat reads the kit's +0.080 ns as well, and ``make flat-timing`` reads
+0.063 ns. Against the platform's reading of the partition alone, the flat
path's data path is 0.261 ns longer (7.275 ns) and its clocks take the
other 0.022 ns, with the launch and capture skew of the top's tree and
0.234 ns of reconvergence pessimism against 0.064 ns alone. The flow and
flat timing keep the kit's newer and slower Liberty, so they are the
stricter reading, and the aim of +0.10 ns is held against them.

4 What the next runs fix
========================

Each class met at 8.138 ns, and two of them set the fixes of the next runs:

- The partition-input bound at ``rst_n`` (+0.114 ns) is set by the
  partition's reset tree, built for the half-period arrival of 410ec34's
  constraints. It takes 2.60 ns at the slow corner from the pin to
  ``u_framer.peak_low[14]``. Under the later arrival of the period less
  2.0 ns, this layout reads -1.329 ns of recovery, so the arrival and a new
  tree go together (R09).
- The MAC lane reads +0.063 ns flat, below the aim of +0.10 ns, and the
  partition's last setup repair is given a margin for it (R12).

The first layout at 8.138 ns (R08) failed elsewhere, at the end that its
scan stitch chose for the top's chain 0.

5 Not run or not checked
========================

No layout, extraction or whole sign-off was run, and of the sign-off
command only the timing groups were. The classes were read in the
functional mode, setup at the slow corner and hold at the fast corner. The
typical corner, setup at the fast corner, hold at the slow corner and the
shift mode were left to sign-off's corners items (shift at 8.138 ns reads
+6.956 ns flat). Flat timing was not split into classes.
