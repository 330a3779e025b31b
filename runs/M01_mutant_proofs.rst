.. ============================================================================
.. M01_mutant_proofs.rst
.. Proofs of the five mutant survivors of sign-off
.. ============================================================================

===========================
M01 Mutant survivor proofs
===========================

Sign-off's mutant check left five survivors, four in the top's run and one
in the partition's. The bench runs (B01) gave each a reason why no
port-level test can see it, repeated by simulation of the mutated netlists.
Each reason has now been proved, and all five survivors are equivalent to
the design from reset. None needs a new test. ``make mutant-proofs`` runs
the proofs in about three minutes and ends as follows.

::

   CHECK PASS mutant_proofs: 8 proved equivalent, 10 proved equivalent,
   27 proved equivalent, 110 proved equivalent, 21 proved equivalent

Method
======

Each mutation is applied as a patch to a copy of the RTL in
``build/mutants/``. Removing a reset leaves the register with its clocked
logic and no asynchronous reset, which is the change that sign-off names.
The original and the mutated copy of the smallest unit that makes the claim
true form a miter in Yosys. Both copies share every input and power up in
the same state. The reset is asserted in the first cycle and is free after
it, so it can be asserted again at any time. Every output is compared in
every cycle, except for the two boundary rules given below. The clock gates
are read as enables, and x values of the RTL become free values, chosen
apart in each copy. SBY proves the miter with ABC (signal correspondence,
then PDR), so every proof is unbounded.

The SRAM macros are replaced by a model that covers both copies. The writes
of the two copies are asserted equal in enable, address, data and mask, so
both memories hold the same words. A read returns a free word, and the same
word in both copies when both read one address on one edge. This allows
every content and every read that the macro can give. The address and data
pins of a macro are not compared while its enable is low.

Survivor 21 is purely combinational, so it was left to the equivalence
checker. The original lane RTL is the reference, and the mutated lane,
synthesized, is the candidate. The
registers are paired one to one, so the claim holds for every state.

Results
=======

The table lists each survivor with the unit in which it was proved.

========  ============================  ===========================  ===========  ==========  ========
Survivor  Unit                          Tool and solver              Depth        Result      Time (s)
========  ============================  ===========================  ===========  ==========  ========
8         ``fdic_mac``, lanes as boxes  SBY, ABC scorr and PDR       unbounded    equivalent  1.0
8         ``fdic_mac_lane``             SBY, ABC scorr and PDR       unbounded    equivalent  4.4
10        ``fdic_framer``               SBY, ABC scorr and PDR       unbounded    equivalent  112.3
21        ``fdic_mac_lane``             equivalence checker, paired  every state  equivalent  4.0
27        reset controller and bridge   SBY, ABC scorr and PDR       unbounded    equivalent  45.5
110       ``fdic_spec_buffer``          SBY, ABC scorr and PDR       unbounded    equivalent  17.6
========  ============================  ===========================  ===========  ==========  ========

Survivor 8 (``slot`` of the MAC loses its reset). The count clock is
enabled only by ``lead[2]`` or ``active``, both reset, so ``slot`` keeps its
value through every reset until the next start, which sets it to 0. Until then it
changes ``coef_rd_addr`` while ``coef_rd_en`` is low, and the lanes' slot
inputs while ``issue`` is low. A single miter of the whole MAC was stopped
undecided after about five minutes, because PDR had to reason through the
lanes' multipliers. The proof is therefore split in two. The MAC is proved with
the lanes as boxes whose inputs are asserted equal, ``slot`` only while
``issue`` is asserted, and whose outputs are one free value for both
copies. A second miter proves that a lane given two ``slot`` values that
agree while ``issue`` is asserted gives the same outputs. The first proof
asserts exactly what the second assumes, so together they cover the MAC.

Survivor 10 (``count != 8'd129`` becomes ``count != 8'd137``). The count
then stops at 137 instead of 129. From 128 up, ``write_en`` is low and
``count_next`` never equals 128, so nothing that the count drives changes.
The B01 reason missed one use. The sample memory's write address takes
``count[6:0]``, which differs for counts 130 to 137, but only while
``write_en`` is low.

Survivor 27 (``stage1`` of the request synchronizer loses its reset). The
stage then samples ``req_toggle`` during the bridge reset. The toggle is
cleared by either reset. After the release of either reset it cannot toggle
again before the third ``pclk`` edge, and that edge falls after the
``clk`` edge that ends ``bridge_rst_n``. The stage therefore holds 0 at the release in
both designs. This rests on the two rules of the environment below, and
without either rule the survivor is refuted (selftests x27 and
x27_resets). Without the clock ratio, ``pclk`` edges follow each other as
fast as ``clk`` edges, a capture toggles the request before the bridge
leaves reset, and the mutated bridge raises ``acc_valid`` one cycle early.
Without the reset length, a core reset shorter than one ``pclk`` cycle
leaves the toggle set, and again the mutated bridge answers one cycle early
(the original design then makes a stale access too).

Survivor 110 (``bank1_en`` loses its reset). The register then holds its
power-up value, or its last value, until the first clock edge of a reset,
after which it is 0 because the bank schedule is in reset. That edge can
give one extra read of bank 1, never a write, since ``bank1_we`` keeps its
reset. The captured word can reach ``spec_data`` only while ``spec_valid``
is low, and every valid word comes from a read three cycles before it.

Boundary rules
==============

Every assumption and port rule of the proofs is listed in the table below,
with the reason why it holds at the unit's boundary in the design.

==============================  ============================================================
Rule                            Why it holds in the design
==============================  ============================================================
``scan_en`` = 0, and            The ``func`` mode (Moosilauke-FDIC Specification, 14.1).
``test_mode`` = 0 (27)          Sign-off's mutant check sets aside every mutant of scan mode.
``coef_rd_addr`` compared       ``fdic_store`` enables the coefficient memory with
only while ``coef_rd_en`` (8)   ``coef_wr | coef_rd_en`` and gives it ``dn_addr`` on a write,
                                so the MAC's address is used only with ``coef_rd_en``.
``spec_data`` compared only     ``fdic_down_bus`` loads ``spec_data`` only under
while ``spec_valid`` (110)      ``spec_valid`` and reads it nowhere else.
At least two ``clk`` edges      The periods are 8.68 ns and 25.0 ns, and the rule holds for
strictly between two ``pclk``   any phase while the ``pclk`` period exceeds 17.36 ns.
edges (27)
Each reset held for at least    The minimum reset length (Moosilauke-FDIC Specification,
3 ``pclk`` and 11 ``clk``       12.2) is 100 ns with both clocks running, and 100 ns holds
edges (27)                      at least that many edges of each clock.
SRAM model (10, 110)            The kit macro ignores its address and data pins while its
                                enable is low, and a read returns the stored word.
==============================  ============================================================

Selftests
=========

``make mutant-proofs-selftest`` runs the same flows on mutations that do
change the ports, and on survivor 27 without each of its rules. Every one
must be refuted with a counterexample trace, and all were.

==============  ===================================================  ============  ========
Selftest        Mutation                                             Result        Time (s)
==============  ===================================================  ============  ========
x10             ``count != 8'd129`` becomes ``count != 8'd128``      refuted       3.4
x08             ``active`` of the MAC loses its reset                refuted       1.4
x27             survivor 27 without the clock ratio rule             refuted       2.7
x27_write       ``acc_write`` inverted, with both rules of 27        refuted       17.9
x27_resets      survivor 27 without the reset length rule            refuted       3.6
x21             ``acc_re[12]`` inverted in the rounding sum          refuted       250.0
==============  ===================================================  ============  ========

The x27_write trace completes an APB access after both resets, which shows
that the two rules of survivor 27 leave the bridge's normal operation
reachable. The summary also fails when a result file is missing or holds a
line that it cannot read, as was seen once for each.

Not proved
==========

- Scan mode (``scan_en`` or ``test_mode`` at 1) is not covered. Shift mode
  loads every register through the chains, and sign-off sets those mutants
  aside.
- The proofs are on the RTL with the mutation applied as a patch, not on
  sign-off's mutated netlist model. Each patch reproduces the change that
  sign-off's note names.
- The SRAM model is not proved against the kit's behavioural model. It
  relies only on the rule in the table above.
- Survivor 27 is proved in zero-delay logic with free clock edges under the
  two rules. Metastability of the synchronizer and any ``pclk`` period
  under 17.36 ns are outside the proof.
- Survivor 21 compares the original lane RTL with the synthesized mutated
  lane, so it also depends on that synthesis run.
