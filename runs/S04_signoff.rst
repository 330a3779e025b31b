.. ============================================================================
.. S04_signoff.rst
.. First clean rebuild with the ECO, stopped on the ECO's flat skew
.. ============================================================================

======================================================
S04 First clean rebuild with the ECO (failed, stopped)
======================================================

S04 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 99d9360 with an empty build folder, the first run of the target
that builds release 1.0 and then the antenna-disable ECO (E01). It did not
finish, and it does not sign off release 1.1. S06 is the run that does.

1 What passed
=============

Release 1.0 was rebuilt byte for byte: the routed DEF files of both levels
equal those of S03 (``db47406...`` top, ``f4daaff...`` partition). Its
sign-off repeats S03's verdicts and figures, which agree with
``runs/signoff.csv`` to the last digit apart from the simulator's time.

::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS fdic: 30 passed; not applicable: frozen, rebuilt, faults, record

The ECO's own steps passed before sign-off: the eleven testbench runs on the
patched RTL, its 29 hand-written mutants (M02, all caught), the layout
stage, the stream, the equivalence of the ECO netlist with the patched RTL,
and the project's checks on both tops. Release 1.0's flat timing passed with
S03's figures (flat skew 0.510 ns slow, hold +0.054 ns fast) and both grids'
electromigration checks passed.

2 What failed
=============

Flat timing of the ECO top failed::

    Insertion delay: 2.227 ns (u_regs.antenna_off[0]$_DFFE_PP0P_/CLK) to 2.997 ns (...acc_wdata[7]...)
    CHECK FAIL flat_timing: slow_1p08V_125C: func flat skew 0.770 ns over 0.7 ns; ...

The stage had hung ``antenna_off[0]`` and ``[1]`` on two clock nets two
stages up the tree, which had room for a load because they also drive
buffers. Commit 3d7569d takes a clock net only at the neighbour's depth and
only if it drives no buffer (E01, section 5).

The sign-off of ``fdic_eco1`` did not reach a verdict. Eighteen of its
checks had passed (frozen, equiv, rtl, bench, routing, antenna, slack,
parasitics and LVS among them) when a command that was meant to stop a
development run of the same configuration, and that matched processes by
their command line, stopped this one too. The remaining checks (power, IR
drop, gate simulation, mutants, coverage, DRC, goals) therefore have no
S04 result. The strict antenna checks were stopped by hand once the flat
failure was known.

3 What followed
===============

S05 ran the same target from a fresh clone of commit 3d7569d and was
stopped in the top's sign-off by the same kind of mistake (S05). S06 ran it
again from a fresh clone of commit d2275ee, which differs from 3d7569d only
in documents and run records, and is the run that signs off release 1.1.
