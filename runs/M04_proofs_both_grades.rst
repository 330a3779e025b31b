.. ============================================================================
.. M04_proofs_both_grades.rst
.. Mutant survivor proofs at both core periods
.. ============================================================================

==========================================
M04 Mutant survivor proofs at both periods
==========================================

The proofs of M01 hold the APB bridge's survivor 27 to two rules of the
clocks: at least a given number of ``clk`` edges fall strictly between two
``pclk`` edges, and a reset asserted for 100 ns holds at least a given
number of ``clk`` edges. Release 3.0 stated both counts for 8.68 ns. The
proofs now take the core period from ``CORE_PERIOD`` and derive each count
as at least ceil(W / T) - 1 edges strictly inside a window W at period T.
The lane's synthesis for survivor 21 takes the same period. ``make
mutant-proofs mutant-proofs-selftest`` was run in the development build at
commit 6b06d6e with each grade's period.

=====================  ===============  ===============
Item                   8.68 ns          8.138 ns
=====================  ===============  ===============
``clk`` edges between  2                3
``pclk`` edges
``clk`` edges in a     11               12
100 ns reset
Survivors proved       8, 10, 27, 110,  8, 10, 27, 110,
                       21               21
Survivor 27            equivalent,      equivalent,
                       61.5 s           107.5 s
Selftest               6 of 6 refuted   6 of 6 refuted
Run time, both         523 s            485 s
targets
=====================  ===============  ===============

Both runs ended with these lines::

   CHECK PASS mutant_proofs: 8 proved equivalent, 10 proved equivalent, 27 proved equivalent, 110 proved equivalent, 21 proved equivalent
   CHECK PASS mutant_proofs_selftest: x10 refuted, x08 refuted, x27 refuted, x27_write refuted, x27_resets refuted, x21 refuted

At 8.138 ns the ratio rule holds with little room, since three periods take
24.41 ns of the 25 ns ``pclk`` period. The rule of two edges, which the
specification states in section 20.2, holds at both periods, and the proof
under it at 8.68 ns holds at 8.138 ns too. A run with no period leaves the
bridge's proof undecided, and the check then fails. The proofs are not part
of ``make signoff`` or CI.
