.. ============================================================================
.. D01_restart_admission.rst
.. Restart strobe and coefficient admission fixed in the RTL
.. ============================================================================

===========================================================
D01 Restart strobe and coefficient admission in release 2.0
===========================================================

Release 2.0 takes the antenna-disable change of release 1.1 into the base
RTL and fixes the two findings that release 1.1 left to it: AD-2 (a restart
within one block period cancels the owed block) and the admission case of
AD-3 (a coefficient word accepted after the include mask is decided can
reach a summed partition). The specification, the interface and the
planned RTL were reviewed before the RTL was written (Moosilauke-FDIC Design
Review, section 4). This record gives the decisions and their cost. The
testbench runs that show each fault on release 1.1 and its absence on
release 2.0 are in B02.

1 Restart strobe (AD-2)
=======================

Every partition starts an FFT on each strobe, and stage 0 of that FFT
writes the transform memory. Release 1.1 issued the restart strobe as soon
as a write set CTRL.enable, so a restart inside one block period either
cancelled the owed MAC or overwrote the memory that a running MAC read. The
strobe now waits for three conditions, all read from registers that the
scheduler already has.

==========================  ============================  ====================================
Condition                   Register                      Reason
==========================  ============================  ====================================
no MAC owed                 ``owed``                      the last frame's MAC has not started
last MAC's reads ended      ``busy``, timer below 660     the MAC reads Y up to m + 645
last strobe's FFT ended     phase below 1,064             a strobe during an FFT (RV-3)
==========================  ============================  ====================================

The input unit holds ``enable_seen`` low while the hold lasts, so the
pending restart is issued in the first free cycle, and a write that clears
CTRL.enable before then cancels it. Samples are neither forwarded nor
counted while the restart waits. The strobe reaches the partition pins at
m + 662 at the earliest, and at most 1,922 cycles after the last frame
strobe, since an owed MAC starts by phase 1,260. The programming rule of
release 1.1 (CTRL.enable 0 for at least 1,920 cycles) is dropped, and
nothing is left to software (Moosilauke-FDIC Specification, section 11.1).

The review's RV-1 asked for ``mac_go`` in the hold, for a gap in cycle
m - 1. The RTL has no such gap, because ``go`` clears the MAC timer as it
sets ``busy``. The scheduler checks bound into every bench run (``make
sim-checks``) assert that no strobe reaches the pins from m - 1 to m + 661.

2 Coefficient admission (AD-3)
==============================

The include mask is decided in cycle m - 2, and ``coef_ready`` is a
register, so admission can close in that cycle only if the scheduler knows
one cycle ahead that the decision comes. The scheduler therefore computes
``go_next`` from the next values of the registers that make ``go``:
``owed``, ``busy``, the deadline and guard flags, the users' READY flags
(``users_ready_next`` from the spectrum buffer) and the partitions' FFT
flags. ``coef_hold`` is ``go_next``, ``go``, ``mac_go`` or the MAC's reads,
so ``coef_ready`` is low from m - 2 to m + 660. A word accepted in m - 3 is
in the capture register at the decision. The mask takes the set state after
that word (``coef_ok_next`` from the coefficient control), so a word with
``coef_addr`` = 0 leaves its partition out and a 768th word lets it in.
Words accepted up to m - 3 leave the queue by m + 2, before the first
spectrum word at m + 4.

The first plan took the FFT flags straight from the partitions' ``fft_done``
pins. That would have made a new path from a partition output, valid 4.34 ns
after the clock, across the die into ``coef_ready``, while every other
boundary signal is registered on both sides (RV-2). ``go_next`` takes the
FFT flags as set from phase 1,064 instead, when every partition's FFT ends.
A partition whose ``fft_done`` comes later can then close admission early,
until the MAC starts, which is safe, and which only frame strobes less than
1,064 cycles apart can cause. The scheduler checks assert that every
``go`` follows a ``go_next``.

3 Cost
======

The next table compares the top's synthesis with release 1.0's (R01
settings, slow corner). The partition is unchanged.

==========================  ===============  ===============
Figure                      Release 1.0      Release 2.0
==========================  ===============  ===============
Cells                       13,187           13,275
Logic cells                 12,767           12,823
Buffers                     418              450
Setup slack of synthesis    -0.836           -0.959
==========================  ===============  ===============

Release 2.0's figures hold the antenna-disable change as well. Synthesis
times the netlist with longer wires and less repair than the layout, so its
setup slack reads low (``tools/README.rst``, section 3). The routed top's
setup at sign-off is +0.882 ns (S08).

4 Not checked
=============

The prediction ``go_next`` is checked by the bound scheduler checks in
every bench run, not by a proof. The restart hold and the admission window are covered
by the directed runs of B02 at the phases listed there, and at no other
phase.
