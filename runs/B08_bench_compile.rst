.. ============================================================================
.. B08_bench_compile.rst
.. Verilator build of the bench split into processes
.. ============================================================================

=================================
B08 Bench compile in Verilator
=================================

Sign-off builds the bench with Verilator (``--binary --timing``, then make
with ``OPT_FAST=-O1 OPT_GLOBAL=-O1``) three times per level. Verilator
inlines every task and function at each of its calls, and loops with
constant bounds are unrolled, so the main initial process of the bench,
which called every run's tasks, became one C++ coroutine holding the whole
bench. That one function took the compiler over 20 minutes on one core,
which kept CI over its aim. Tasks cannot be kept apart with
``no_inline_task``, because they use the bench's own variables (IMPURE).

1 Cause
=======

The largest file of the build held the main process as a single function
of 758,263 lines. The counts below were read from the generated C++ by the
message each task prints.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Task or function
     - Copies before
     - Copies after
   * - ``apb_access`` (one APB transfer)
     - 1,375
     - 1
   * - ``add_word`` (user schedule)
     - 2,604
     - 152
   * - ``fail``
     - 10,091
     - 1,643

Every APB call of the source was inlined once for every path that
reached it, through ``expect_register``, ``check_counters``,
``check_block_status`` and the loops that call them. The schedule builders
were copied into every inlined ``start_pass``.

2 Change
========

The bench now runs its long shared steps in processes of their own. A
task of the old name writes the step's arguments into module variables,
raises the step's request bit and waits for it to fall, and the step's
process runs the body and lowers the bit, in the same time step. Every
step is called by one process at a time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Process
     - Body
   * - ``apb_master``
     - ``apb_transfer``, every APB transfer of the bench
   * - ``power_up_step``
     - ``power_up_body``
   * - ``start_pass_step``
     - ``start_pass_body``, with the user and coefficient schedules
   * - ``run_frames_step``
     - ``run_frames_body``, with the STATUS reads and the frame hooks
   * - ``finish_pass_step``
     - ``finish_pass_body``
   * - ``check_counters_step``
     - ``check_counters_body``

Each run's sequence is also a process of its own, which the main process
starts through ``run_sequence`` and then waits for. The core_reset and
both_resets runs stay in the main process, because their reset offset is
drawn with ``$urandom_range`` and only the main process is seeded from
``+seed``. The checks, passes, cases, runs and printed lines are unchanged.

3 Results
=========

The builds were made by hand as sign-off makes them, with the file list of
``design.json``, the memory and clock gate models, top ``fdic_tb`` and make
on four jobs, on the shared machine. The before build ran beside the
project's mutant runs at three threads (load 1 to 16). Its other files
were compiled in under 2 minutes, and its large file was still compiling
after 70 minutes, at 3.7 to 3.9 GB, when it was stopped. C05 measured
1,432 s for this file at 28.9 MB.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - C++ produced
     - 86.3 MB in 108 files
     - 10.6 MB in 62 files
   * - Largest C++ file
     - 54.7 MB
     - 1.1 MB
   * - Largest function
     - 758,263 lines
     - 11,835 lines
   * - Longest single compile
     - over 70 min, stopped
     - 27.3 s
   * - Whole build
     - over 71 min, stopped
     - 35.6 s

With make on four jobs the after build compiles its four combined class
files side by side, so the whole build is now the translation (about 8 s)
and the longest of those four.

Sign-off's own runs on the after bench, at ``-j 4``::

    PASS  bench        16 of 16 items passed, 36 s            (lock, design, bench: 36 s)
    PASS  bench        4 of 4 items passed, 31 s              (fdic_part: 32 s)
    PASS  coverage     3 of 3 items passed, 99 s
    PASS  bench        16 of 16 items passed, 99 s
    PASS  mutants      2 of 2 items passed, 342 s             (all five checks: 343 s)
    figures: bench_block_latency=2246 bench_block_cycles=1920

C05 gave 1,447 s for the top's lock, design and bench checks on the same
machine. The five checks of a level's CI step now take under 6 minutes at
four threads, most of it the mutant check's runs.

4 Checks
========

``make sim THREADS=2`` passes all twelve runs. Ten logs of the simulator
are identical to those before the change. In core_reset and both_resets
the reset offset moved from 12 to 1 and from 5 to 11 core cycles into the
STATUS read, with the pass start cycles that follow from it. The simulator
seeds each forked process from its parent's stream, and the APB and
power-up forks no longer run in the main process, so its stream reaches
the draw in another state. Verilator's twelve runs all end in BENCH PASS with
no error, and its reset offsets (12 and 8) did not move between the two
forms of the split. Its logs could not be compared with the bench before
the change, whose build was stopped.
``make sim-checks`` passes, with the same two runs' cycle counts moved by
the offset (49,313 to 49,301 and 40,551 to 40,559).

``make rtl-mutants`` at three threads gave the same line for every mutant
before and after, runs and first error included::

    rtl-mutants: 104 of 105 caught, 0 survived, 1 not applied, 0 broken, 1013 s   (before)
    rtl-mutants: 104 of 105 caught, 0 survived, 1 not applied, 0 broken, 827 s    (after)

The mutant not applied is ``ack_stage_added``, whose patch no longer
matches ``rtl/fdic_apb_bridge.v``. It failed to apply before the change as
well, so the target exits non-zero on both.

5 Not checked and open
======================

- Verilator's logs were not compared with those of the bench before the
  change, and the before build's full time is unknown.
- The whole CI was not run. The coverage and mutant builds were not timed
  apart, only through sign-off's check times above.
- The sign-off mutant check was run only after the change. Its survivors
  (9, 11 and 27) were not compared with a run before it.
- The ``ack_stage_added`` patch needs to be made again against the present
  APB bridge.
- A new step must not be called from within itself or from two processes
  at once, since its task would wait for ever. No check in the bench
  reports such a call.
