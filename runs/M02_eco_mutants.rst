.. ============================================================================
.. M02_eco_mutants.rst
.. Hand-written mutants of the antenna-disable ECO
.. ============================================================================

======================
M02 ECO mutant results
======================

The antenna-disable ECO of release 1.1 (Moosilauke-FDIC Specification,
section 11.2) adds CTRL.antenna_off, its term in the include mask and a new
step for a sum with no partition. Sign-off's own mutant check draws its
mutants over the whole design and may draw none in this logic, so 29
hand-written mutants of the new logic were run against the patched
testbench. All 29 are caught, and no test was added. ``make eco-mutants
THREADS=4`` ends as follows.

::

   eco-mutants: 29 of 29 caught, 0 survived, 0 not applied, 0 broken, 192 s

Method
======

Each mutant is one patch against the patched tree, in ``eco/eco1/mutants/``,
and its first line states that it is a deliberate test fault. The make rule
copies ``build/eco/tree`` to ``build/eco/mutants/NAME``, applies the patch
there and makes all eleven bench runs of the copy, with the simulator command
of the ECO's own bench runs. A mutant is caught when at least one run fails.
The copy without a patch is run first, and every run must pass on it, so that
a failure of the bench itself is not counted as a catch. A mutant whose runs
never print the bench's first line is reported as broken. The target fails on
a survivor, a patch that does not apply or a broken mutant.

The rule was seen to fail on bad input. Its first version counted a failed run
as a pass, because the negation bound only to the simulator command, and
reported ``reset_value`` and ``sum_self_timed`` as survivors although their
logs ended in BENCH FAIL. After the fix, four test inputs each failed the
target with the expected line: a patch that only adds a comment (SURVIVED), a
patch whose context is stale (NO PATCH), a patch with a syntax error (BROKEN)
and a bench top that does not exist (the unmutated copy fails).

Results
=======

The mutants and the runs that catch them are listed below. The first error
is taken from the antenna_off run unless another run is named.

.. list-table::
   :header-rows: 1
   :widths: 20 30 15 35

   * - Mutant
     - Change
     - Caught by
     - First error
   * - reset_value
     - reset value 4'hF
     - antenna_off
     - CTRL reads 0x000000F0 after the core reset, expected 0
   * - reset_lost
     - no reset of the field
     - core_reset, apb_reset, both_resets, regs, antenna_off
     - CTRL reads x in bits 7:4 (regs), and 0x30 survives the core reset
   * - wdata_low
     - field written from wdata[6:3]
     - antenna_off
     - CTRL reads 0x60 after a write of 0x30
   * - wdata_high
     - field written from wdata[8:5]
     - antenna_off
     - CTRL reads 0x10 after a write of 0x30
   * - wdata_bit0_stuck0 to wdata_bit3_stuck0
     - bit a written as 0
     - antenna_off
     - CTRL reads 0x20, 0x10, 0x10 and 0x20 after writes of 0x30, 0x30, 0x50
       and 0xA0
   * - wdata_bit0_stuck1 to wdata_bit3_stuck1
     - bit a written as 1
     - all eleven
     - partition a is left out from the first CTRL write on (workload, block 1)
   * - decode_next_word
     - field written at offset 0x008
     - antenna_off
     - CTRL reads 0 after a write of 0x30
   * - decode_previous_word
     - field written at offset 0x000
     - antenna_off
     - CTRL reads 0 after a write of 0x30
   * - write_ignored
     - CTRL write leaves the field
     - antenna_off
     - CTRL reads 0 after a write of 0x30
   * - write_on_read
     - a CTRL read also loads the field
     - antenna_off
     - the second read after a write of 0xA0 gives 0
   * - read_zero
     - CTRL[7:4] read as 0
     - antenna_off
     - CTRL reads 0 after a write of 0x30
   * - read_reversed
     - CTRL[7:4] in reversed bit order
     - antenna_off
     - CTRL reads 0xC0 after a write of 0x30
   * - read_shifted
     - field read at bits 6:3
     - antenna_off
     - CTRL reads 0x18 after a write of 0x30
   * - mask_drop_part0 to mask_drop_part3
     - mask term dropped for partition a
     - antenna_off
     - STATUS of block 2 (part1) or block 3 (the others) sums partition a
   * - mask_inverted
     - ``& antenna_off`` in the mask
     - all eleven
     - STATUS of block 1 sums no partition (workload)
   * - mask_status_only
     - term on ``last_mask`` only
     - antenna_off
     - EXCLUDE_COUNT 0x01010101 after block 2, expected 0x01010201, and the
       samples of block 2 differ
   * - mask_sum_only
     - term on ``include_mask`` only
     - antenna_off
     - STATUS of block 2 sums 0xF, expected 0xD
   * - mask_late
     - field registered once more before the mask
     - antenna_off
     - the write performed in cycle m - 3 misses block 3, which sums 0xD
   * - mask_port_tied
     - scheduler input tied to 0
     - antenna_off
     - STATUS of block 2 sums 0xF, expected 0xD
   * - sum_self_timed
     - release 1.0 step for a block with no partition
     - antenna_off
     - blocks 3 and 4 start at m + 1,325, expected m + 1,722

The 29 copies and the unmutated one took 192 s together, about 6.4 s for
eleven runs, with four threads.

Weaknesses
==========

- The reset value of CTRL.antenna_off is seen by one read only. The
  core_reset and regs runs compare CTRL after a reset under a mask of 0x1,
  and the antenna_off run sees the reset value only because the CTRL write in
  the first ``pclk`` cycle after the core reset was refused. Had that write
  been performed, reset_value would survive. The testbench was not changed,
  because no mutant survived.
- A mutant that hangs the simulation is ended by the bench's watchdog alone.
  The rule sets no time limit of its own.
- The mutants are chosen by hand as single plausible mistakes. None was
  checked for equivalence, and the model and the testbench are not mutated.
- Every patch depends on the context lines of the ECO's RTL patch. A change
  there stops a mutant from applying, which fails the target rather than
  passing it.
