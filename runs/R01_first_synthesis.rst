.. ============================================================================
.. R01_first_synthesis.rst
.. First synthesis of both levels, lane count
.. ============================================================================

=============================
R01 First synthesis and lanes
=============================

Both levels were synthesized from the complete RTL at the slow corner with
the technology LEF for the wire estimate, register names and polarity kept,
and the partition as a black box at the top (``make synth``, figures in
``build/synth/LEVEL/figures.txt``).

========================  ==========  ============================  =========
Level                     Cells       Without buffers and ties      Registers
========================  ==========  ============================  =========
``fdic_part``             19,707      19,303                        1,726
``fdic``, own logic       13,214      12,766                        about 3,250
whole design (4 + 1)      92,042      89,978
========================  ==========  ============================  =========

The partition came out 7% over its estimate of 18,000 and the top 6% under
its 14,000. Synthesized alone, one MAC lane holds 6,077 cells and the FFT
engine about 6,200. A third lane would bring a partition to about 25,800
cells and the design to about 116,000, against 18,000 and 86,000 planned.
``LANES`` therefore stays at 2, and the MAC takes 640 cycles, 33.3% of a
block.

The whole-netlist timing that follows synthesis reads -0.952 ns at the
partition and -0.783 ns at the top. The worst paths are the MAC lanes'
accumulate loop and the FFT butterfly's multiply stage. Synthesis builds to
its own layout estimate, which met 8.68 ns in both levels, so placement was
started without RTL changes. R03 shows those paths with +0.66 ns after
placement and repair.

Not checked in this run: hold, scan and any layout effect.
