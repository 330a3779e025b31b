.. ============================================================================
.. R03_resized_partition.rst
.. Resized partition and top through placement
.. ============================================================================

===================================
R03 Resized partition and placement
===================================

Both levels were carried through floorplan, scan swap, power grid and
global and detailed placement with repair (``make place check-floorplan``).
The partition's core is 1,500 x 847 um and the floorplan check read::

    PASS utilization: 53.3 % at the start (673227 um2 of cells and SRAMs),
         sized for 53.0 %, held within 52.0 to 54.0 %
    CHECK PASS fdic_part: 18 passed
    CHECK PASS fdic: 27 passed

Setup met at both levels, well inside the 5% (0.43 ns) allowed at this
stage. The worst partition paths are the MAC lanes' accumulate loop and
their multiply stage, and the FFT butterfly's multiply::

    0.661  u_mac.u_lane1.tm_first      -> u_mac.u_lane1.acc_re[34]
    0.689  u_mac.u_lane1.a_re[1]       -> u_mac.u_lane1.p_rr[30]
    0.710  u_fft.angle_q[1]            -> u_fft.u_butterfly.op_w_sum[14]

At the top the worst setup path reads the spectrum bank into the wrapper's
capture register, where the SRAM's clock-to-output takes about 6.8 ns.

Hold, read with ideal clocks, fails only into the SRAMs' data inputs, whose
hold requirement is 0.895 ns at this corner (for example
``u_fft.u_butterfly.result[6]`` into the transform memory, -0.636 ns, and
``u_spec_buffer.bank1_wdata[0]`` into a spectrum bank, -0.615 ns). This is
left to hold repair after the clock tree, with the SRAMs' own clock
latency known.

The scan swap turned 1,726 flops of the partition into scan flops in two
chains of equal length, and 3,314 scan-enable pins at the top reach
``scan_en`` through 563 buffers with at most 8 loads a net.

Not done in this run: clock tree, global and detailed routing, and any
timing with parasitics.
