.. ============================================================================
.. M03_scheduler_prediction.rst
.. Proof of the scheduler's one-cycle MAC-start prediction
.. ============================================================================

====================================
M03 Scheduler MAC-start prediction
====================================

The scheduler decides a MAC start (``go``) in cycle m - 2 and predicts it in
the cycle before (``go_next``). Coefficient admission (``coef_hold``) closes
on the prediction, so that the include mask sees every word accepted up to
m - 3 (Moosilauke-FDIC Specification, sections 8.4 and 10). The prediction is
built from the next-state terms of ``go``, except that it takes every
partition's FFT as done from phase 1,064 instead of reading ``fft_done`` at
the pins. It can therefore be early, never late. The two directions were
checked on their own.

- Every decision is predicted. From reset on, ``go`` is high in a cycle only
  if ``go_next`` was high in the cycle before. This is proved unbounded, for
  every input sequence that keeps the one rule of the environment below.
- Every prediction is followed by a decision. This does not hold. A
  partition that is still busy at phase 1,064 keeps ``go_next`` high while
  ``go`` waits, as section 10 of the specification describes, and the proof
  run finds that trace.

``make scheduler-proof`` ends as follows, in 5 s.

::

   prediction             proved         1 s  unbounded, PDR
   prediction_induction   proved         1 s  successful proof by k-induction
   users_ready            proved         2 s  unbounded, PDR
   CHECK PASS scheduler_proof: prediction proved, prediction_induction proved, users_ready proved

Unit and method
===============

The unit is ``fdic_scheduler`` at its default parameters. Every input is
free, including ``scan_en``, ``enable``, ``antenna_off``, ``frame_next``,
``restart_next``, the partition pins (``fft_done``, ``frame_ok``,
``fft_exp``), ``coef_ok_next``, ``users_ready_next`` and the core reset, which
is asserted in the first cycle and free after it. CTRL and USER_CTRL writes,
user spectrum arrivals and frame strobes reach the scheduler only through
these inputs, so every sequence of them is covered.

The spectrum buffer is replaced by a register that loads
``users_ready_next`` into ``users_ready`` and is cleared by the core reset.
``users_ready_next`` itself stays free, so the claim does not depend on how
the buffer computes it or on the timing of ``user_off_next``. A second proof
(``users_ready``) shows that ``fdic_spec_buffer``, with all of its inputs
free, drives ``users_ready`` exactly as that register does.

The proofs run in SBY with Yosys 0.69. The scheduler's internal ``go``,
``go_next`` and ``phase`` are made ports with ``expose``. The properties are
written in ``formal/scheduler/``, and every run works on its own copy of the
sources in ``build/scheduler/``. The modelling rules are these.

- The core reset acts on the whole cycle in which it is low, as SBY models an
  asynchronous reset.
- Registers behind a clock gate are cut to free values, and the script fails
  if any other register is clocked by something other than ``clk``. None of
  them is in the cone of ``go`` or ``go_next``. In the buffer the FIFO
  entries and ``inuse_bank`` are cut.
- The SRAM macro's read data and every x value of the RTL are free.

The harness counts the frame phase at the partition pins itself, from
``frame_next``, and asserts that the scheduler's ``phase`` equals it. With
this invariant the claim is inductive in two steps. It is proved twice, by
ABC's PDR and by k-induction in yosys-smtbmc with Z3 at depth 4. Traces of
the PDR runs are replayed by Z3, and those of the BMC runs by the Yosys
simulator.

=========================  ==============================  ===========  ========
Run                        Engine                          Result       Time (s)
=========================  ==============================  ===========  ========
``prediction``             ABC PDR                         proved       1
``prediction_induction``   smtbmc with Z3, depth 4         proved       1
``users_ready``            ABC PDR                         proved       2
=========================  ==============================  ===========  ========

Environment
===========

The table below gives the only rule on the inputs, with its reason. The
rule is weaker than the interface. It lets ``fft_done`` stay high across a
strobe, rise in phases 0 to 3 or at any phase from 1,064, and take any value
between a reset and the next strobe.

===================================  ==================================================
Rule                                 Reason
===================================  ==================================================
No partition raises ``fft_done``     For a ``frame`` in cycle t, ``fft_done`` falls by
from phase 4 to phase 1,063 of a     t + 4 and rises when the FFT is done, in t + 1,064
frame, the phase being counted at    (Moosilauke-FDIC Interface, section 2.3, and
the partition pins from the strobe   Specification, section 6). A frame that finds the
                                     engine busy leaves it low until the next frame
                                     (Specification, section 10).
===================================  ==================================================

Converse
========

``make scheduler-converse`` runs BMC to 1,200 cycles and passes when it
finds a prediction that no decision follows. It found one in 74 s.

::

   converse               refuted       74 s  prediction_followed in step 1195, build/scheduler/converse/sby/engine_0/trace.vcd
   CHECK PASS scheduler_converse: converse refuted

With free inputs BMC had reached only 724 cycles after 512 s, so the
stimulus is fixed. A restart strobe follows the reset, and a frame strobe
comes 128 cycles later, as antenna valids that break the sample spacing can
cause. No partition finishes an FFT in that frame, because its engine was
busy at the strobe. For this run the harness also holds every other frame to
the interface rule in full (``fft_done`` low from phase 4 to 1,063 and high
from 1,064), and the trace keeps it. Its main cycles are listed below.

=====  ========================  =====  ========  ========  ============  ===========  ======
Cycle  Strobe                    Phase  ``owed``  ``busy``  ``done_pin``  ``go_next``  ``go``
=====  ========================  =====  ========  ========  ============  ===========  ======
0      reset                     2,047  0         0         0000          0            0
1      restart (``frame_next``)  2,047  0         0         0000          0            0
129    frame (``frame_next``)    127    0         0         0000          0            0
130                              0      1         0         0000          0            0
1,193                            1,063  1         0         0000          0            0
1,194                            1,064  1         0         0000          1            0
1,195                            1,065  1         0         0000          1            0
=====  ========================  =====  ========  ========  ============  ===========  ======

Every user holds a READY block (``users_ready`` is 1111), so from phase
1,064 the prediction expects the decision, while ``parts_ready`` stays low.
The decision then waits for the deadline, and ``coef_hold`` is high from
phase 1,064 instead of from the decision. This is the early close of
admission that section 10 of the specification states, and no fix is
needed. The converse was not checked under partitions that are all on time.

Selftests
=========

``make scheduler-proof-selftest`` runs the same flows on four bad inputs,
and every one must end with a trace. All four did, in 91 s.

::

   selftest_parts_term    refuted        1 s  decision_predicted in step 19, build/scheduler/selftest_parts_term/sby/engine_0/trace.vcd
   selftest_deadline_term refuted       83 s  decision_predicted in step 1388, build/scheduler/selftest_deadline_term/sby/engine_0/trace.vcd
   selftest_done_rule     refuted        1 s  decision_predicted in step 18, build/scheduler/selftest_done_rule/sby/engine_0/trace.vcd
   selftest_users_ready   refuted        4 s  ready_registered in step 2, build/scheduler/selftest_users_ready/sby/engine_0/trace.vcd
   CHECK PASS scheduler_proof_selftest: selftest_parts_term refuted, selftest_deadline_term refuted, selftest_done_rule refuted, selftest_users_ready refuted

The faults and their traces are these.

========================  ==================================================  =========
Selftest                  Fault and trace                                     Engine
========================  ==================================================  =========
``parts_term``            ``parts_next`` loses its ``parts_ready`` term.      PDR
                          ``fft_done`` stays high across a frame strobe,
                          every user is ready at phase 15, and ``go`` rises
                          at phase 16 with ``go_next`` low before it.
``deadline_term``         ``go_next`` loses its ``late_next`` term. On the    BMC, 1,400
                          fixed stimulus of the converse, with user 3         cycles
                          missing, ``go`` rises at the deadline (phase
                          1,258) unpredicted.
``done_rule``             The proof without its ``fft_done`` rule. All four   PDR
                          partitions raise ``fft_done`` at phase 15, and
                          ``go`` at phase 16 was not predicted.
``users_ready``           The buffer loads ``users_ready_next | user_off``.   PDR
                          A USER_CTRL write clears ``user_off[3]`` in the
                          first cycle after reset, and ``users_ready[3]``
                          is set in the next cycle, though
                          ``users_ready_next[3]`` was 0.
========================  ==================================================  =========

The ``deadline_term`` trace also shows that the harness reaches a decision
at the deadline, and the ``parts_term`` trace an early one, so the rule of
the environment leaves both paths of ``go`` open.

Two attempts failed on the way. PDR without the phase invariant took 53 s
once and did not finish in 600 s in two later runs, so the invariant is now
asserted for both engines. The first replays of the deep traces by Z3 took
4 minutes for 1,195 cycles and ran past the 600 s limit for 1,388, and
these traces are now replayed by the simulator. Both times the run ended
as undecided and its target failed.

Not proved
==========

- The converse direction holds for no environment here and was not proved
  under on-time partitions.
- The ``fft_done`` rule is assumed, not proved on ``fdic_part``.
- The proof is on the RTL. The netlists are covered by the equivalence
  checks of ``make equiv``.
- A reset asserted or released inside a cycle is not modelled, and neither
  is the clock gate cell, whose registers are free values.
- Scan shift is outside the proof. ``scan_en`` is free, but the RTL holds no
  scan chains.
- The deep traces come from BMC on a fixed stimulus, so they are bounded
  refutations only.
- That ``user_off_next`` takes every USER_CTRL write up to cycle m - 3
  (section 8.3) is a separate claim, not covered here. The bench check of
  ``make sim-checks`` still checks the same prediction in every bench run.
