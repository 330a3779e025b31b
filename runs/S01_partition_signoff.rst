.. ============================================================================
.. S01_partition_signoff.rst
.. First whole sign-off run of the partition
.. ============================================================================

===============================
S01 Partition sign-off, whole
===============================

The routed partition of R04 (commit cac2c88, with the bench of commit
4b0ece4) was judged by a whole sign-off run in both modes at the
slow, typical and fast corners, with extracted parasitics. The run that
wrote ``runs/signoff.csv`` (``--record``) ended::

    PASS  bench        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=1.0599 hold_slack_ns=0.07211 power_mw=12.334
             cell_area_um2=3.1982e+05 synth_cells=19707
    SIGNOFF PASS fdic_part: 28 passed; not applicable: frozen, rebuilt,
             levels, goals, faults, record

The run before it failed only ``record``, because ``runs/signoff.csv`` had
no row yet. The notes that the command printed say what it left out: the
SRAMs are black boxes to DRC and LVS, DRC density was not checked, the
random-cycle comparison stands in for 315 of 6,271 compare points of the
RTL check (the FFT butterfly's products), and shift mode was not searched
for crossings.

This is the partition alone. Its budgets in the four placed instances and
flat timing across the hierarchy are judged at the top.
