.. ============================================================================
.. S05_signoff.rst
.. Second clean rebuild with the ECO, stopped in the top's sign-off
.. ============================================================================

===========================================================
S05 Second clean rebuild with the ECO (stopped, no verdict)
===========================================================

S05 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone
of commit 3d7569d with an empty build folder, after the ECO's clock rule was
mended (S04). It did not finish and signs off nothing.

It rebuilt release 1.0 byte for byte (the routed top's DEF equals S03's and
S04's) and the ECO top byte for byte with the development build of
3d7569d. The eleven runs on the patched RTL, the 29 ECO mutants (all caught,
143 s), the ECO's equivalence and the project's checks on both tops passed,
and the partition's sign-off gave::

    SIGNOFF PASS fdic_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's sign-off had passed 26 of its checks and was in DRC when a stop
meant for a DRC trial of ``fdic_eco1``, sent to that trial's process group,
ended the run as well: both had been started from one command, and so
shared the group. ``fdic`` and ``fdic_eco1`` have no verdict from S05, and
flat timing and the strict antenna checks did not run.

S06 ran the same target again from a fresh clone of commit d2275ee, started
in a session of its own. It is the run that signs off release 1.1.
