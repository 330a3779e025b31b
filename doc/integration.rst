.. ============================================================================
.. integration.rst
.. Placement, views and limits of the block for chip integration
.. ============================================================================

===========================
Moosilauke-FDIC Integration
===========================

The canceller ``fdic`` is a hard block that holds the four partitions
``u_part0`` to ``u_part3``, the logic of the top and 20 SRAMs. The chip places
three copies, one per sector. Each copy runs on ``clk`` (8.68 ns) and ``pclk``
(25.0 ns), which are asynchronous to each other, and reaches its receive hub
through pins on the south edge. Function, ports and registers are given in
Moosilauke-FDIC Specification and Moosilauke-FDIC Interface.

This is release 1.1. It adds the field CTRL.antenna_off, which takes a
failed antenna branch out of the antenna sum, as an engineering change on the
routed top of release 1.0. The partition, the ports, the pin order and the
outline are those of release 1.0. What changed for the chip is listed in
section 8.

Each figure carries the name of the run that gave it. S03 is the sign-off run
of release 1.0, flat timing across the hierarchy included. S06 rebuilt
release 1.0 byte for byte, made the change on its routed top and signed off
all three configurations, and the layout of release 1.1 differs from release
1.0 only by the 41 cells of the change and the 98 nets routed again round
them (E01). H02 is the hand-off run of release 1.1, made from S06's changed
top, its sign-off extraction and its flat timing, with the checks of its
views. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C``
and ``fast_1p32V_m40C``.


1 Placement
===========

1.1 Outline and abutment
------------------------

The outline is 3,100 x 2,480 um (H02). The views describe the block in R0,
with all signal pins on the south edge in the order of Moosilauke-FDIC
Interface, section 1.2, from west to east. Only R0 was built and checked. A
mirrored placement (MY) would keep the pins on the south edge but reverse
their order. The north, east and west edges carry no signal pins and may abut
neighbors. The TopMetal2 supply straps run out to the east and west edges,
where a neighbor must meet them (section 3.1). No chip cell may be placed
inside the outline, and no chip shape may enter it below TopMetal2 except at
the access notches of the signal pins.

1.2 Layers over the block
-------------------------

The abstract closes Metal1 to Metal5 over the whole outline (H02). TopMetal1
is closed as well, except for a notch 0.5 um round each signal pin, from the
south edge to y = 4.5 um. TopMetal2 holds the supply straps, each with a 5 um
keep-off band on both sides, and leaves 50 open bands between them.

A chip wire may cross the block only on TopMetal2, east to west, inside the
open bands (H02). The 48 inner bands are 30 um high, and the bands at the
edges are 17.56 um (south, y 0 to 17.56) and 42.44 um (north, y 2,437.56 to
2,480). The notes of the abstract list all bands. Such a wire couples to the
TopMetal1 wires below it (pin wires and the H-tree riser). The extraction of
the chip must count that coupling, which the SPEF of the block does not hold.

The straps cover 19.8 % of the outline on TopMetal2, below the 25 % that the
technology asks (H02). The chip's fill must therefore add TopMetal2 fill in
the open bands.


2 Pins
======

2.1 Signal pins
---------------

The block has 298 input and 70 output pins, at the positions and in the order
of Moosilauke-FDIC Interface, section 1.2. Each is a TopMetal1 rectangle of
1.64 x 4.0 um at the south edge, reached from the south through its notch
(H02). ``clk`` is pin 346 (x = 2,876.16 um) and ``pclk`` is pin 263
(x = 2,198.88 um).

2.2 Antenna figures
-------------------

The abstract gives each input the gate area of its net inside the block and,
where the net has a diode, the diffusion area of the diode. Each output has
the diffusion of its driver and no gate area. The figures are summarized by
port group below (um², TopMetal1, H02). CAR is the largest cumulative area
ratio already on the nets of the group inside the block.

==========================  ====  ================  ============  =====
Group                       Pins  Gate area         Diffusion     CAR
==========================  ====  ================  ============  =====
antennas                    100   0.1092, 0.1807    2.0154 on 92  3,303
users, inputs               58    0.1092, 0.1807    2.0154 on 55  3,360
coefficients, inputs        77    0.1092, 0.1807    2.0154 on 76  3,260
``out_ready``               1     0.1807            2.0154        1,424
APB inputs in use           17    0.1807            2.0154 on 13  1,478
APB inputs not read         30    none              none          \-
``clk``, ``pclk``           2     0.7254, 0.5785    2.0154        518
``rst_n``, ``presetn``      2     0.9061, 0.2132    2.0154        1,168
``test_mode``, ``scan_en``  2     0.2418, 0.1807    2.0154        3,177
``scan_in``                 9     0.1807 to 0.7254  2.0154        1,389
outputs                     70    none              0.7086        \-
==========================  ====  ================  ============  =====

With 2.0154 um² of diffusion the technology LEF allows a cumulative ratio of
about 40,300 on TopMetal1, against 200 with none. Sixteen inputs have gate
area and no diffusion: ``ant3_data`` bits 8, 9, 15, 17, 18, 19, 21 and 23,
``coef_data[36]``, ``usr_data`` bits 0, 1 and 3, and ``apb_pwdata[7:4]``,
which release 1.1 reads through buffers of its own without a diode (ratio
8.2 to 34.2). The ratio of these nets inside the block reaches 139.9
(``usr_data[1]``), and the chip must protect them on its side. The 30 APB
inputs that the RTL does not read (``apb_paddr[1:0]``, ``apb_penable``,
``apb_pwdata[31:8]``, ``apb_pwdata[3:1]``) connect to nothing inside.

Inside, each partition input has a diode beside the gate nearest its pin, and
the top places a diode at each top gate that a partition output drives. The
antenna check of the routed block finds no net that breaks a rule (S03).


3 Power
=======

3.1 Supply pins
---------------

The supply pins are the TopMetal2 straps of the top's grid, 10 um wide and
running over the full width (H02). They are listed below, with the lower edge
of the lowest and highest strap.

=====  =====  =============  ==============  =======
Net    Count  Lowest y (um)  Highest y (um)  Pitch
=====  =====  =============  ==============  =======
VDD    24     72.56          2,372.56        100 um
VSS    25     22.56          2,422.56        100 um
=====  =====  =============  ==============  =======

VDD and VSS alternate every 50 um. The chip must join each strap at the west
edge (x = 0) and at the east edge (x = 3,100 um), where the grid is fed
(Moosilauke-FDIC Specification, section 15). Copies placed side by side in R0
at the same height line up their straps.

3.2 Static drop
---------------

The specification shares a static drop of 3 % per rail between the partition
(2.0 %) and the grid of the top (1.0 %), and the two drops add. The sign-off
IR check gave the worst drops below at the slow corner, against 1.08 V (S03).
The top's grid was fed only at the east and west ends of its TopMetal2
straps, where the chip joins them, and the partition over its TopMetal1
pins, which the top's straps of each rail cross every 100 um. The SRAMs'
array supply is joined to ``VDD`` and has no rail of its own.

=============  ====  =====  =================
Level          Rail  Limit  Worst drop
=============  ====  =====  =================
``fdic_part``  VDD   2.0 %  0.581 mV, 0.054 %
``fdic_part``  VSS   2.0 %  0.492 mV, 0.046 %
``fdic``       VDD   1.0 %  1.334 mV, 0.124 %
``fdic``       VSS   1.0 %  1.325 mV, 0.123 %
=============  ====  =====  =================

The block thus takes 0.177 % on VDD and 0.168 % on VSS of the 3 %. The
chip's own grid up to the straps' ends is not in these figures.

3.3 Power at the workload
-------------------------

The block draws 51.9 mW in the workload run at the slow corner in the
``func`` mode, with both clocks at their functional periods (S03). The figure
includes the partitions, for which the sign-off command adds the power of the
partition from its own run, 10.25 mW per instance. The partitions were
therefore not analysed under the activity of the top. Glitch power is left
out, because the activity comes from a simulation without cell delays.


4 Clocks
========

4.1 Insertion delay
-------------------

The clock tree of the chip sees each ``clk`` pin as one sink, behind which the
registers of the block lie as given below (ns, S03). The figures come from
flat timing with the 5 % derates, except the mean at the port registers, which
comes from the sign-off timing of the top. The range runs from the earliest
early arrival to the latest late one, the means are of the late arrivals, and
the SRAMs are left out.

======  ===============  =========  ================  ==============  =========
Corner  Pin to register  Mean, top  Mean, partitions  Port registers  Flat skew
======  ===============  =========  ================  ==============  =========
slow    2.455 to 2.965   2.912      2.853 to 2.855    2.725           0.510
fast    0.995 to 1.243   1.211      1.174 to 1.175    1.121           0.249
======  ===============  =========  ================  ==============  =========

The flat timing of release 1.1 reaches the registers in 2.455 to 2.998 ns at
slow and 0.995 to 1.243 ns at fast, a flat skew of 0.543 and 0.249 ns (S06).
The late end at slow is a new ``acc_wdata`` register of the change on the
leaf of the APB bridge's access gate.

The interface budgets count from the mean arrival at the port registers, which
is 1.696 ns at the typical corner (S03). A chip register clocked at that
arrival sees the budgets exactly as Moosilauke-FDIC Interface, section 1.1,
states them. The ``pclk`` registers are reached in 0.695 to 0.700 ns at slow
and 0.291 to 0.297 ns at fast without derates, and the mean at the ``pclk``
port registers is 0.696, 0.433 and 0.282 ns at the three corners (S03).

4.2 H-tree and clock pins
-------------------------

The H-tree drives the four partition clock pins from ``clk``. Its taps arrive
at 1.461 to 1.462 ns at slow and at 0.580 ns at fast, a spread of 0.001 and
0.000 ns against the limit of 0.100 ns (H02). The branch to the registers of
the top leaves the tree at 1.804 ns at slow and 0.709 ns at fast. It is
balanced to the taps plus the inner insertion of the partitions, within
0.004 ns on the routed layout (S03).

The block was timed with an ``sg13g2_buf_4`` driving each input, the clock
pins included, and 20 fF on each output. That driver gave a transition at the
``clk`` pin of 0.092, 0.056 and 0.035 ns at slow, typical and fast, and at the
``pclk`` pin of 0.109, 0.066 and 0.041 ns (S03). The taps above hold for that
transition. The clock pins load the chip's tree with 0.046 pF (``clk``) and
0.058 pF (``pclk``) at slow (H02).


5 Timing
========

5.1 Port budgets
----------------

The port budgets by interface and mode are given below (ns). Each is the
largest external input or output delay, and all smallest delays are 0 ns. The
shift budgets are half of the 40 ns shift period. Both clocks carry 0.26 ns of
setup and 0.05 ns of hold uncertainty.

===================================  =====  =====  ======  =====
Interface                            Clock  Input  Output  Shift
===================================  =====  =====  ======  =====
antennas (``ant*``)                  clk    3.9    \-      20.0
users (``usr_*``)                    clk    4.3    4.3     20.0
coefficients (``coef_*``)            clk    3.5    3.5     20.0
output (``out_*``)                   clk    3.5    3.5     20.0
APB (``apb_*``)                      pclk   12.5   12.5    20.0
``scan_in[7:0]``, ``scan_out[7:0]``  clk    4.34   4.34    20.0
``scan_in[8]``, ``scan_out[8]``      pclk   12.5   12.5    20.0
===================================  =====  =====  ======  =====

The sign-off constraints count these budgets from the mean clock arrival at
the block's registers (section 4.1). The hand-off constraints keep the values
and that reference: they are written for each mode and corner, with the
budgets on virtual clocks ``clk_io`` and ``pclk_io`` whose latency is the
mean register arrival of the flat block at the corner (``clk`` 2.427 to
2.756 ns at slow, 1.511 to 1.726 ns typical, 0.999 to 1.150 ns fast, early to
late), and without port driver or load. The hand-off check found all 2,118
budgets of the six files equal to those of Moosilauke-FDIC Interface,
section 1.1, and every port path of the Liberty model met setup and hold
under them at its corner (H02). Their output checks are stricter than
sign-off's by the spread between early and late arrival. The output hold
that this leaves at the chip is given in section 5.4.

5.2 Exceptions
--------------

The constraints bound ``rst_n`` and ``presetn`` by a maximum delay of 8.68 ns
that ignores clock latency and make hold from them false in ``func``. Both are
asserted at any time and released through synchronizers, so only their delay
to the first stages matters. Paths from ``clk`` to ``pclk`` and back are
bounded alike and have no hold check, because the request and acknowledge
toggles pass two-stage synchronizers and the data is held until they arrive.
In ``shift`` both resets are held at 1, since ``test_mode`` would otherwise
pass the raw resets to the APB outputs.

5.3 Timing model
----------------

The chip times the block with its Liberty at the three corners, each written
from flat timing in a separate session (H02). A flat run can use the flat
netlist instead, with the SPEF of the top read at the ``fdic`` instance and
that of the partition once for each of ``u_part0`` to ``u_part3``
(``read_spef -path``). The model has the properties below.

- The clock-to-output arcs carry no derate, while the setup and hold arcs
  include the 5 % derates of the paths inside. The chip must apply the 0.95
  and 1.05 cell derates to the delays of the ``fdic`` instances and must not
  derate their checks. Without it, the late clock-to-output times read about
  5 % early (0.18 ns at slow).
- ``rst_n`` and ``presetn`` have recovery arcs against ``clk`` and ``pclk``,
  clock latency included, and no removal arcs. The 8.68 ns bound of section
  5.2 is held by the block constraints alone.
- ``apb_paddr[1:0]``, ``apb_penable``, ``apb_pwdata[31:8]``,
  ``apb_pwdata[3:1]``, ``test_mode`` and ``scan_en`` have no arcs. The mode
  pins must be constant in each mode. ``apb_pwdata[7:4]`` has arcs against
  ``pclk`` from release 1.1 on.
- The exceptions between ``clk`` and ``pclk`` concern inner paths only and
  are not in the model.

The check of the model times each port on the model and on the flat netlist
with the same parasitics. Setup and hold must agree within 10 ps, and a
clock-to-output arc may be at most 10 ps optimistic and 0.25 ns pessimistic.
Setup and hold agreed to the picosecond at all three corners. The APB outputs
read pessimistic by up to 0.078 ns (slow), 0.048 ns (typical) and 0.031 ns
(fast), and the other outputs agreed within 2 ps (H02).

The worst figures of the model per group are given below (ns from the clock
edge at the pin, 20 fF load, no uncertainty, H02). A negative setup lies after
the capturing edge. The output columns give the latest clock-to-output at slow
and the earliest at fast.

============  =====  ==========  =========  =========  ========  ========
Group         Clock  Setup slow  Hold slow  Hold fast  Out slow  Out fast
============  =====  ==========  =========  =========  ========  ========
antennas      clk    -0.749      2.094      0.913      \-        \-
users         clk    -0.268      2.030      0.847      3.647     1.288
coefficients  clk    -0.535      2.000      0.875      3.711     1.299
output        clk    0.888       1.964      0.847      3.825     1.237
APB           pclk   0.950       0.250      0.105      3.702     0.708
scan          clk    -0.438      1.696      0.771      4.695     1.337
scan          pclk   0.428       -0.141     -0.001     2.227     0.696
============  =====  ==========  =========  =========  ========  ========

The recovery requirement of the resets at slow is -1.679 ns against ``clk``
and -0.060 ns against ``pclk`` (H02). Flat timing of the block leaves 0.900 ns
of setup at slow and 0.184 and 0.054 ns of hold at slow and fast in ``func``,
and 7.803 ns of setup in ``shift`` (S03). Release 1.1 leaves 0.900 and
7.778 ns of setup and 0.184 and 0.038 ns of hold, the last at the input
``ant3_data[17]`` (S06). Hold of the block must be read from
flat timing, because the run of the top alone is optimistic on its inputs
(F02).

5.4 Output hold at the chip
---------------------------

The smallest output delay of every ``clk`` output is 0 ns, counted from the
mean clock arrival at the block's registers (Moosilauke-FDIC Interface,
section 1.1). At each chip register that captures an output, the chip-level
path from the pin must therefore be at least as long as that register's hold
time plus the time by which its clock edge follows the block's mean register
arrival. The hand-off constraints hold the block to this with the late mean
arrival and 0.05 ns of hold uncertainty, and the outputs with the least
margin are ``out_data[23]``, ``out_data[11]`` and ``out_data[22]``. The
next table gives the figures of ``out_data[23]`` (ns after the edge at the
``clk`` pin, H02). The earliest output is read on the model with the 0.95
early derate and no load on the pin, as section 5.3 requires. The required
time is the late mean arrival plus the 0.05 ns uncertainty and the 0 ns
budget.

======  ==================  =========================  ========  ======
Corner  Mean arrival, late  Earliest ``out_data[23]``  Required  Margin
======  ==================  =========================  ========  ======
slow    2.756               2.968                      2.806     0.162
typ     1.726               1.839                      1.776     0.063
fast    1.150               1.208                      1.200     0.008
======  ==================  =========================  ========  ======

The chip must meet the 0 ns budget at every corner. The margin is all that
the block adds to it, and at the fast corner it is 0.008 ns at
``out_data[23]``, 0.014 ns at ``out_data[11]`` and 0.017 ns at
``out_data[22]`` (H02). Put another way, the capturing edge plus the hold time
less the smallest chip path may come at most 1.158 ns after the edge at the
``clk`` pin at the fast corner, 1.789 ns at typical and 2.918 ns at slow.
Flat timing of the netlist under the same constraints gives the same
0.008 ns (H02), so the model does not cost this margin. Load on the pin only
delays the output. With the 20 fF of sign-off the earliest output at fast is
1.237 ns and the margin 0.037 ns. Without the early derate the model reads
0.064 ns later, which the chip must not take as margin. Sign-off counts the
same hold from the early mean arrival (0.999 ns at fast) and reads 0.159 ns.
The late mean arrival is the pessimistic side for a capturing clock, so the
chip should plan with the margin of the table.


6 Test
======

6.1 Shift setup
---------------

Full scan covers both clock domains, and during shift the pins are held as
given below.

=============  ======  ===============================================
Pin            Value   Effect
=============  ======  ===============================================
``test_mode``  1       reset synchronizers pass their raw reset pins
``scan_en``    1       scan multiplexers on the chains, clock gates open
``rst_n``      1       released, as the shift constraints assume
``presetn``    1       released, as the shift constraints assume
=============  ======  ===============================================

Both clocks run at 40 ns (25 MHz). Only ``func`` and ``shift`` are
constrained, and a capture cycle with ``test_mode`` at 1 and ``scan_en`` at 0
is not timed as a separate mode.

6.2 Chains
----------

Chain 2N + C runs from ``scan_in[2N+C]`` through chain C of ``u_partN`` and
then through a segment of the top's ``clk`` registers to ``scan_out[2N+C]``.
Each chain ends on a register that reset clears, so each ``scan_out`` is known
after reset. The nine chains of release 1.1 are these (H02). The eight
registers that the change adds on ``clk`` joined the top segments of chains
4 and 5, and its four ``pclk`` registers joined chain 8.

==========================  =====  =========  ========  ======
Chains                      Clock  Partition  Top       Length
==========================  =====  =========  ========  ======
0 to 3, 6, 7                clk    863        399       1,262
4, 5                        clk    863        403       1,266
8                           pclk   \-         60        60
==========================  =====  =========  ========  ======

A full load of the longest chain takes 1,266 shift cycles, 50.6 us at 25 MHz.


7 Resets and start-up
=====================

7.1 Resets
----------

``rst_n`` resets the core (``clk``) and ``presetn`` the APB side (``pclk``).
Each must be asserted for at least 100 ns with both clocks running, and the
two may be asserted together or apart, in any order. Both are asserted
asynchronously and released through separate two-stage synchronizers
(Moosilauke-FDIC Specification, section 12). The top and the four partitions
leave core reset in the same cycle, 4 to 5 ``clk`` cycles after ``rst_n``
rises. The ``pclk`` side stays in reset for up to three ``pclk`` cycles after
``presetn`` rises.

While the core is in reset, ``usr_ready``, ``coef_ready`` and ``out_valid``
are low and APB accesses end at once with ``apb_pslverr`` = 1. While the APB
side is in reset, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low.
A core reset clears the control registers and keeps the SRAM contents, which
are not used before they are rewritten.

7.2 Start-up
------------

The block is started as follows.

1. Run both clocks and assert ``rst_n`` and ``presetn`` for at least 100 ns.
2. Release both resets. An APB access that starts in the first three
   ``pclk`` cycles after ``presetn`` rises is performed with wait states. An
   access in the first three ``pclk`` cycles after ``rst_n`` rises either
   ends at once with ``apb_pslverr`` = 1 or is performed, and any later
   access is performed.
3. Load the coefficient set of each antenna, 768 words in address order.
   CTRL.enable is 0 after reset, and the sets may be loaded while it is 0.
4. Write CTRL = 0x1 (enable, every antenna on). The block issues a restart
   strobe, and its first output block is 128 zero samples. Later writes
   that keep CTRL.enable at 1 issue no restart strobe. When CTRL.enable is
   cleared and set again, the last block is completed and the restart
   strobe waits for its MAC, at most 1,922 ``clk`` cycles after the last
   frame strobe.

Steps 3 and 4 must be repeated after any later core reset.


8 Changes in release 1.1
========================

Release 1.1 adds the field CTRL.antenna_off, bits 7 to 4 of CTRL at offset
0x004 (Moosilauke-FDIC Interface, section 3.2). While bit a is 1, partition a
is left out of every MAC as a partition without a complete coefficient set,
and its framing, FFT and coefficient set go on (Moosilauke-FDIC
Specification, section 11.2). The field is 0 after a core reset. Release 1.0
ignored these bits, so software that writes CTRL must now write them as 0
unless it means to take an antenna out. When a write reaches a MAC is given
in Moosilauke-FDIC Interface, section 4. A block in which no partition is
summed, block 0 after a restart among them, now reaches the output at
m + 1,722 like every other block. Release 1.0 sent such a block 397 cycles
early.

The change was made on the routed top of release 1.0, and the hand-off views
are made from that changed top, its own sign-off extraction and its flat
timing (H02). The partition and its views are those of release 1.0. The
changes that the chip sees are listed below.

==============================  ======================  ===========================
Item                            Release 1.0 (H01)       Release 1.1 (H02)
==============================  ======================  ===========================
CTRL[7:4]                       read 0, writes ignored  antenna_off, read and write
``apb_pwdata[7:4]``             not read, no arcs       setup and hold on ``pclk``
Gate on ``apb_pwdata[7:4]``     none                    0.1807 um², no diode
Registers on ``clk``, ``pclk``  10,096 and 56           10,104 and 60
Scan chains 4, 5 and 8          1,262, 1,262 and 56     1,266, 1,266 and 60
Mean ``pclk`` arrival, slow     0.536 to 0.615 ns       0.545 to 0.624 ns
==============================  ======================  ===========================

The ports, their directions and budgets, the pin order and positions, the
outline, the obstructions and the supply straps are unchanged, and the
pin check of the abstract passed against the same interface document (H02).
The partition's abstract, timing views and SPEF are the files of release 1.0.

Every view of release 1.1 was made and checked in H02, from the layout,
extraction and flat timing of S06, and the hand-off passed and wrote its
manifest of 69 files.


9 Not checked
=============

The items below were not checked, or only in part.

- DRC density is not checked by the sign-off command, and TopMetal2 is known
  to fall short (section 1.2). DRC across an abutted edge was not run.
- The SRAMs are black boxes to DRC and LVS. At the DRC of the top the
  partition is a black box as well, and it passes its own DRC.
- The five survivors of the sign-off mutant check are proved equivalent to
  the design from reset (M01), in the functional mode only, on the RTL and
  with a model of the SRAMs.
- All fast-corner figures use the -55 C view of the SRAMs for -40 C.
- Flat timing was run at the slow and fast corners. The typical corner is
  covered only by sign-off and by the check of the model.
- The RTL check leaves a few compare points to random cycles (315 of 6,271
  in the partition, 85 of 11,445 at the top, S03), and shift mode was not
  searched for crossings (S03).
- The proof of the flat netlist leaves out the scan outputs and holds
  ``scan_en`` at 0 (H02). The chains are checked by shifting them in the
  simulator (S03).
- The grid of the partition was not analysed under the workload of the top
  (S03).
- No limit was derived for the coupling of chip wires on TopMetal2 to the
  TopMetal1 wires of the block (section 1.2).
- The antenna figures of the pins come from the abstract writer and were not
  compared with a separate antenna run. The PDK's antenna rules, with diodes
  credited only where joined at or below the layer, found no net part over
  its limit in the assembled GDS, but three layers came within 1.5 % of the
  200 limit for parts without a diode (A01).
- The bench does not cover two FILLING slots of one user, or a write cut by
  ``presetn`` on a register wider than one bit (B01).
