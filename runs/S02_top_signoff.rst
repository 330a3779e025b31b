.. ============================================================================
.. S02_top_signoff.rst
.. Whole sign-off runs of the top
.. ============================================================================

=========================
S02 Top sign-off, whole
=========================

The routed top of R05 (commit 38b4e86), with the four partitions as the
hardened block of S01, was judged by a whole sign-off run in both modes at
the slow, typical and fast corners. The first run failed two checks and
passed the other 29::

    FAIL  crossings    7 of 8 items passed
          fail other/rst_n: rst_n, presetn: matches no crossing that an
          earlier entry has not taken
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for fdic
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: setup_slack_ns=0.93308 hold_slack_ns=0.077162
             power_mw=62.631 bench_block_cycles=1920
    SIGNOFF FAIL fdic (not signed off): 29 passed; failed: crossings, record

The crossing entry that named the resets in shift mode matched nothing,
because shift mode now holds both resets inactive by case analysis (the
change that cleared the shift-mode slack failure of R05's trial run). The
entry was removed. The record check needs the figures of one run written
with ``--record``.

The run that followed, with the entry removed and ``--record`` writing the
top's rows of ``runs/signoff.csv``, ended::

    PASS  crossings    8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        2 of 2 items passed
    figures: setup_slack_ns=0.93308 hold_slack_ns=0.077162 power_mw=62.631
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults,
             record

Together with S01 and the project's own checks (F01, ``make checks``),
every level is signed off. The command's notes say what it left out: DRC
density, the inside of the SRAMs and of the partition at the top's DRC
(the partition passed its own), and 85 of 11,445 compare points of the RTL
check, which rest on random cycles.
