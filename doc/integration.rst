.. ============================================================================
.. integration.rst
.. Placement, views and limits of the block for chip integration
.. ============================================================================

===========================
Moosilauke-FDIC Integration
===========================

The canceller ``fdic`` is a hard block that holds the four partitions
``u_part0`` to ``u_part3``, the logic of the top and 20 SRAMs. The chip places
three copies, one per sector. Each copy runs on ``clk`` and ``pclk``
(25.0 ns), which are asynchronous to each other, and reaches its receive hub
through pins on the south edge. The ``clk`` period is 8.68 ns in the
115.2 MHz grade and 8.138 ns in the 122.88 MHz grade (section 5.5).
Function, ports and registers are given in Moosilauke-FDIC Specification and
Moosilauke-FDIC Interface.

This is release 4.1, the release to integrate. It mends two faults of
release 4.0's top, a counter clear that lost the event of its own cycle and
the pair-127 hold against a USER_CTRL write in the offer's first cycle, and
lays the top out again. Its ports, pin order, outline, supply straps and
partition layout are release 4.0's. Release 4.1 is signed off in S16 under
both grades and handed off in H09, and its release commit is "Release 4.1".
Section 13 gives what changed for the chip.

Release 4.0 added the 122.88 MHz grade on one layout, implemented at
8.138 ns, which serves both grades. Its RTL, ports, pin order, outline and
supply straps are release 3.0's. Release 4.0 is signed off in S14 and
handed off in H08. Section 12 gives what it changed for the chip, and
section 5.5 what differs between the grades. The figures of the other
sections are release 3.0's where they name S12 or H07.

Release 3.0 was the previous base. It is a new base layout, in
which every cell of the partition and of the top is placed and routed again.
Its RTL holds the register USER_CTRL of release 2.1 and the new register
SCRATCH, and an APB reset no longer cuts an access that the APB bridge has
sent to the core. Its base layers hold a diode on each input that the
netlist does not read and spare cells on both clocks, for later metal-only
changes. The ports, the pin order, the outline and the supply straps are
those of release 1.0. Release 3.0 is signed off in S12 and handed off in
H07, and its release commit is "Release 3.0". Section 11 gives what changed
for the chip.

Release 2.0 took the field CTRL.antenna_off of release 1.1 into the base
RTL, held the restart strobe until the owed MAC had read its data, closed
coefficient admission in the cycle in which the include mask is decided,
and placed spare cells at both levels. It also delayed the ``clk`` outputs
to give the chip hold margin and repaired the routed nets for antennas with
a margin, which release 3.0 keeps. Release 2.1 added USER_CTRL as a
metal-only change of the routed release 2.0 top in its spare cells
(Moosilauke-FDIC Specification, section 11.3). Sections 8 to 10 give what
releases 1.1, 2.0 and 2.1 changed for the chip.

Each figure carries the name of the run that gave it. S12 rebuilt release
3.0 from a clean checkout at commit 702710e and signed off the partition and
the top, flat timing across the hierarchy included. H07 made the hand-off
views of release 3.0 at commit dffd130 from S12's layout, sign-off
extraction and flat timing, with the checks of its views and its manifest.
Both ran with ``clk`` at 8.68 ns.
A figure that was not read again for release 3.0 keeps the run of its own
release and says so. S03 is the sign-off run of release 1.0, and H02 the
hand-off run of release 1.1, made from the changed top of S06. S08 and H04
signed off and handed off release 2.0, and H03, an earlier hand-off of the
same build, failed the check of its timing model. S11 and H06 did the same
for release 2.1. The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``.


1 Placement
===========

1.1 Outline and abutment
------------------------

The outline is 3,100 x 2,480 um (H07). The views describe the block in R0,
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

The abstract closes Metal1 to Metal5 over the whole outline (H07). TopMetal1
is closed as well, except for a notch 0.5 um round each signal pin, from the
south edge to y = 4.5 um. TopMetal2 holds the supply straps, each with a 5 um
keep-off band on both sides, and leaves 50 open bands between them.

A chip wire may cross the block only on TopMetal2, east to west, inside the
open bands (H07). The 48 inner bands are 30 um high, and the bands at the
edges are 17.56 um (south, y 0 to 17.56) and 42.44 um (north, y 2,437.56 to
2,480). The notes of the abstract list all bands. Such a wire couples to the
TopMetal1 wires below it (pin wires and the H-tree riser). The extraction of
the chip must count that coupling, which the SPEF of the block does not hold.

The straps cover 19.8 % of the outline on TopMetal2, below the 25 % that the
technology asks (H07). The chip's fill must therefore add TopMetal2 fill in
the open bands.


2 Pins
======

2.1 Signal pins
---------------

The block has 298 input and 70 output pins, at the positions and in the order
of Moosilauke-FDIC Interface, section 1.2. Each is a TopMetal1 rectangle of
1.64 x 4.0 um at the south edge, reached from the south through its notch
(H07). ``clk`` is pin 346 (x = 2,876.16 um) and ``pclk`` is pin 263
(x = 2,198.88 um).

2.2 Antenna figures
-------------------

The abstract gives each input the gate area of its net inside the block and,
where the net has a diode, the diffusion area of the diode. Each output has
the diffusion of its driver and no gate area. The figures are summarized by
port group below (um², TopMetal1, H07). CAR is the largest cumulative area
ratio already on the nets of the group inside the block.

==========================  ====  ================  ================  =====
Group                       Pins  Gate area         Diffusion         CAR
==========================  ====  ================  ================  =====
antennas                    100   0.1092 to 0.2132  2.0154 on 88      4,301
users, inputs               58    0.1092, 0.1807    2.0154 on 56      3,370
coefficients, inputs        77    0.1092, 0.1807    2.0154            3,336
``out_ready``               1     0.2132            2.0154            1,783
APB inputs in use           44    0.1092 to 0.2132  2.0154            2,395
APB inputs not read         3     none              2.0154            \-
``clk``, ``pclk``           2     0.7254, 0.9386    2.0154            483
``rst_n``, ``presetn``      2     0.2132, 0.3146    2.0154            1,235
``test_mode``, ``scan_en``  2     2.2763, 0.1807    2.0154            1,385
``scan_in``                 9     0.1807 to 1.4508  2.0154            3,322
outputs                     70    none              0.6324 to 0.7086  \-
==========================  ====  ================  ================  =====

With 2.0154 um² of diffusion the technology LEF allows a cumulative ratio of
about 40,300 on TopMetal1, against 200 with none. Fourteen inputs have gate
area and no diffusion: ``ant3_data`` bits 8, 9, 13, 15, 16, 17, 18, 20, 21,
22 and 23, ``ant3_valid`` and ``usr_data`` bits 2 and 3. The ratio of these
nets inside the block reaches 91.2 (``ant3_data[8]``), and the chip must
protect them on its side. Every APB input has a diode, ``apb_pwdata[7:4]``
among them, which release 1.1 read without one. The three APB inputs that
the RTL does not read (``apb_paddr[1:0]`` and ``apb_penable``) each end on
a diode beside the pin and connect to nothing else inside.

Inside, each partition input has a diode beside the gate nearest its pin, and
the top places a diode at each top gate that a partition output drives. After
detailed routing the nets of both levels are repaired with a 15 % margin on
the ratio, and a diode is placed beside any gate that the repair leaves above
85 % of its limit. The antenna check of the routed block finds no net that
breaks a rule (S12). The strict check of the assembled GDS credits a diode
only where it is joined at or below the layer, and it finds the closest net
part without a diode at 169.89 of 200 on Metal4, 84.9 % of the limit (S12).


3 Power
=======

3.1 Supply pins
---------------

The supply pins are the TopMetal2 straps of the top's grid, 10 um wide and
running over the full width (H07). They are listed below, with the lower edge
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
IR check gave the worst drops below at the slow corner, against 1.08 V (S12).
The top's grid was fed only at the east and west ends of its TopMetal2
straps, where the chip joins them, and the partition over its TopMetal1
pins, which the top's straps of each rail cross every 100 um. The SRAMs'
array supply is joined to ``VDD`` and has no rail of its own.

=============  ====  =====  =================
Level          Rail  Limit  Worst drop
=============  ====  =====  =================
``fdic_part``  VDD   2.0 %  0.579 mV, 0.054 %
``fdic_part``  VSS   2.0 %  0.627 mV, 0.058 %
``fdic``       VDD   1.0 %  1.282 mV, 0.119 %
``fdic``       VSS   1.0 %  1.274 mV, 0.118 %
=============  ====  =====  =================

The block thus takes 0.173 % on VDD and 0.176 % on VSS of the 3 %. The
chip's own grid up to the straps' ends is not in these figures.

3.3 Power at the workload
-------------------------

The block draws 52.7 mW in the workload run at the slow corner in the
``func`` mode, with both clocks at their functional periods (S12). The figure
includes the partitions, for which the sign-off command adds the power of the
partition from its own run, 10.41 mW per instance. The partitions were
therefore not analysed under the activity of the top. Glitch power is left
out, because the activity comes from a simulation without cell delays.


4 Clocks
========

4.1 Insertion delay
-------------------

The clock tree of the chip sees each ``clk`` pin as one sink, behind which the
registers of the block lie as given below (ns, S12). The figures come from
flat timing with the 5 % derates. The range runs from the earliest early
arrival to the latest late one, the means are of the late arrivals, and the
SRAMs are left out.

======  ===============  =========  ================  =========
Corner  Pin to register  Mean, top  Mean, partitions  Flat skew
======  ===============  =========  ================  =========
slow    2.541 to 3.075   2.950      2.993 to 2.994    0.534
fast    1.021 to 1.269   1.193      1.239 to 1.240    0.248
======  ===============  =========  ================  =========

The late end at both corners is a read register of a partition's
coefficient memory, and the early end a register of the top (the IFFT
butterfly at slow, the coefficient control at fast). The top's registers
now arrive earlier on average than the partitions'. The mean at the port
registers comes from the sign-off timing of the top and was read for
release 1.0 only, 2.725 ns at slow and 1.121 ns at fast (S03). It was not
read again for release 3.0.

The interface budgets count from the mean arrival at the port registers, which
was 1.696 ns at the typical corner in release 1.0 (S03). A chip register
clocked at that arrival sees the budgets exactly as Moosilauke-FDIC
Interface, section 1.1, states them. The ``pclk`` registers are reached in
0.787 to 0.846 ns at slow and 0.329 to 0.353 ns at fast without derates
(S12). The mean at the ``pclk`` port registers was 0.696, 0.433 and
0.282 ns at the three corners in release 1.0 (S03) and was not read again.

4.2 H-tree and clock pins
-------------------------

The H-tree drives the four partition clock pins from ``clk``. Its taps arrive
at 1.449 to 1.450 ns at slow and at 0.578 ns at fast, a spread below 1 ps at
both corners against the limit of 0.100 ns (H07). The branch to the
registers of the top leaves the tree at 1.840 ns at slow and 0.716 ns at
fast (H07). It is balanced to the taps plus the inner insertion of the
partitions, and on the routed layout the mean of the top's registers comes
0.069 ns earlier at slow and 0.044 ns earlier at fast, within the limit of
0.100 ns (S12).

The block was timed with an ``sg13g2_buf_4`` driving each input, the clock
pins included, and 20 fF on each output. That driver gave a transition at the
``clk`` pin of 0.091, 0.055 and 0.034 ns at slow, typical and fast, and at the
``pclk`` pin of 0.172, 0.106 and 0.064 ns (S12). The taps above hold for that
transition. The clock pins load the chip's tree with 0.045 pF (``clk``) and
0.102 pF (``pclk``) at slow (H07). The ``pclk`` load has grown with the 96
registers on ``pclk``, against 60 in release 2.0.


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
``scan_in[7:0]``, ``scan_out[7:0]``  clk    T/2    T/2     20.0
``scan_in[8]``, ``scan_out[8]``      pclk   12.5   12.5    20.0
===================================  =====  =====  ======  =====

T is the ``clk`` period, so the functional budgets of scan chains 0 to 7
are 4.34 ns at 8.68 ns and 4.069 ns at 8.138 ns. Every other budget is the
same in both grades.

The sign-off constraints count these budgets from the mean clock arrival at
the block's registers (section 4.1). The hand-off constraints keep the values
and that reference: they are written for each mode and corner, with the
budgets on virtual clocks ``clk_io`` and ``pclk_io`` whose latency is the
mean register arrival of the flat block at the corner (``clk`` 2.544 to
2.864 ns at slow, 1.584 to 1.791 ns typical, 1.046 to 1.189 ns fast, early to
late), and without port driver or load. The hand-off check found all 2,118
budgets of the six files equal to those of Moosilauke-FDIC Interface,
section 1.1, and every port path of the Liberty model met setup and hold
under them at its corner (H07). Their output checks are stricter than
sign-off's by the spread between early and late arrival. The output hold
that this leaves at the chip is given in section 5.4.

5.2 Exceptions
--------------

The constraints bound ``rst_n`` and ``presetn`` by a maximum delay of one
``clk`` period (8.68 or 8.138 ns) that ignores clock latency and make hold
from them false in ``func``. Both are asserted at any time and released
through synchronizers, so only their delay to the first stages matters.
Paths from ``clk`` to ``pclk`` and back are bounded alike and have no hold
check, because the request and acknowledge toggles pass two-stage
synchronizers and the data is held until they arrive. In ``shift`` both
resets are held at 1, since ``test_mode`` would otherwise pass the raw
resets to the APB outputs.

From release 3.0 the sign-off constraints of the top also bound the top's
share of every path into a partition input to half the ``clk`` period less
1.34 ns, 3.0 ns at 8.68 ns and 2.729 ns at 8.138 ns (Moosilauke-FDIC
Specification, section 14.4). The partition's constraints give its
``rst_n`` input a late arrival of the period less 2.0 ns, against half the
period at its other inputs. The top releases ``rst_n`` from its reset
pipeline, and the late arrival keeps the partition's reset tree short, so
that the top's share under the bound has room. Both divide the block's own
paths between its levels and name pins inside the block, so the hand-off
constraints leave them out.

5.3 Timing model
----------------

The chip times the block with its Liberty at the three corners, each written
from flat timing in a separate session (H07). A flat run can use the flat
netlist instead, with the SPEF of the top read at the ``fdic`` instance and
that of the partition once for each of ``u_part0`` to ``u_part3``
(``read_spef -path``). The model has the properties below.

- The clock-to-output arcs carry no derate, while the setup and hold arcs
  include the 5 % derates of the paths inside. The chip must apply the 0.95
  and 1.05 cell derates to the delays of the ``fdic`` instances and must not
  derate their checks. Without it, the late clock-to-output times read about
  5 % early (about 0.28 ns at slow).
- ``rst_n`` has recovery arcs against ``clk`` and ``pclk``, and ``presetn``
  against ``pclk`` alone, since it no longer resets the core side. The arcs
  include clock latency, and there are no removal arcs. The bound of one
  period in section 5.2 is held by the block constraints alone.
- ``apb_paddr[1:0]``, ``apb_penable``, ``test_mode`` and ``scan_en`` have no
  arcs. The mode pins must be constant in each mode. Every bit of
  ``apb_pwdata`` has arcs against ``pclk`` from release 3.0 on, because
  SCRATCH takes all 32 bits.
- The exceptions between ``clk`` and ``pclk`` concern inner paths only and
  are not in the model.

The check of the model times each port on the model and on the flat netlist
with the same parasitics. Setup and hold must agree within 10 ps, and a
clock-to-output arc may be at most 10 ps optimistic and 0.25 ns pessimistic.
Setup and hold agreed within 1 ps at slow and typical and to the picosecond
at fast, and every output within 6 ps at slow and 2 ps at typical and fast
(H07). The model is written with the inputs of a gate that carry one signal
timed one by one, as flat timing reads them. In release 2.0, a model
written with such inputs switching together widened the arcs of the 34 APB
outputs, and the earliest ``apb_pslverr`` came 0.264 ns before flat timing
at slow (H03). Flat timing of the block gave the same figures either way
(H04).

The worst figures of the model per group are given below (ns from the clock
edge at the pin, 20 fF load, no uncertainty, H07). A negative setup lies after
the capturing edge. The output columns give the latest clock-to-output at slow
and the earliest at fast.

============  =====  ==========  =========  =========  ========  ========
Group         Clock  Setup slow  Hold slow  Hold fast  Out slow  Out fast
============  =====  ==========  =========  =========  ========  ========
antennas      clk    -1.027      2.229      0.930      \-        \-
users         clk    -0.308      2.197      0.901      5.069     1.824
coefficients  clk    -1.001      2.186      0.896      5.042     1.811
output        clk    0.070       2.123      0.863      5.434     1.803
APB           pclk   1.087       0.239      0.105      3.198     0.535
scan          clk    -0.782      2.011      0.848      5.524     1.774
scan          pclk   0.430       -0.132     -0.002     1.678     0.558
============  =====  ==========  =========  =========  ========  ========

The recovery requirement of the resets at slow is -1.473 ns against ``clk``
(``rst_n``) and 0.174 ns against ``pclk`` (H07). Flat timing of the block
leaves 0.605 ns of setup at slow, inside the MAC of ``u_part0``, and 0.173
and 0.056 ns of hold at slow and fast in ``func``, the last at an address
into the sample memory of ``u_part1``. It leaves 7.498 ns of setup in
``shift`` (S12). Release 2.0 left 0.609 ns of setup at slow and 0.045 ns of
hold at fast (S08). Hold of the block must be read from flat timing,
because the run of the top alone is optimistic on its inputs (F02).

5.4 Output hold at the chip
---------------------------

The smallest output delay of every ``clk`` output is 0 ns, counted from the
mean clock arrival at the block's registers (Moosilauke-FDIC Interface,
section 1.1). At each chip register that captures an output, the chip-level
path from the pin must therefore be at least as long as that register's hold
time plus the time by which its clock edge follows the block's mean register
arrival. The hand-off constraints hold the block to this with the late mean
arrival and 0.05 ns of hold uncertainty. The earliest output is read on the
model with the 0.95 early derate and no load on the pin, as section 5.3
requires, and the required time is the late mean arrival plus the 0.05 ns
uncertainty and the 0 ns budget. Release 3.0 keeps at least 0.05 ns beyond
that at every ``clk`` output and corner, and 0.506 ns at the least (H07).

The block's own constraints count the same budget from the early arrival of
the register nearest the mean, with 20 fF on the pin. Most ``clk`` outputs
come from a register through the port buffer alone, so their hold is set by
this count. In the development build of release 2.0, before the rule below,
sign-off read more slack than the chip by 0.17 ns at fast and 0.37 ns at
slow (0.031 ns of it the load at fast), and the chip was left 0.036 ns at
``out_data[20]`` (F03). Release 1.1 had left 0.008 ns at ``out_data[23]``
at fast (H02). These differences were not read again for release 3.0. The
block's constraints now require every ``clk`` output to hold for 0.42 ns
after the mean arrival, which is the larger of the two differences plus
0.05 ns, so that sign-off alone holds the chip's margin at every corner.
Hold repair delays the outputs to meet it, and the hand-off constraints keep
the 0 ns budget.

The next table gives the three outputs with the least margin at each corner
(ns after the edge at the ``clk`` pin, H07). The check of the model prints the
margins. The late mean arrival is the latency of ``clk_io`` in the hand-off
constraints, and the earliest output is the required time plus the margin.
The shift-mode constraints give the same figures.

======  ==================  ========  ================  ===============  ======
Corner  Mean arrival, late  Required  Output            Earliest output  Margin
======  ==================  ========  ================  ===============  ======
slow    2.864               2.914     ``out_data[11]``  4.337            1.423
slow    2.864               2.914     ``out_data[16]``  4.368            1.454
slow    2.864               2.914     ``out_data[22]``  4.368            1.454
typ     1.791               1.841     ``out_data[11]``  2.685            0.844
typ     1.791               1.841     ``out_data[22]``  2.708            0.867
typ     1.791               1.841     ``out_data[16]``  2.708            0.867
fast    1.189               1.239     ``scan_out[2]``   1.745            0.506
fast    1.189               1.239     ``out_data[11]``  1.768            0.529
fast    1.189               1.239     ``coef_ready``    1.775            0.536
======  ==================  ========  ================  ===============  ======

The chip must meet the 0 ns budget at every corner, and the margin is all
that the block adds to it. Put another way, the capturing edge plus the hold
time less the smallest chip path may come at most 1.695 ns after the edge at
the ``clk`` pin at the fast corner, 2.635 ns at typical and 4.287 ns at slow.
Load on the pin only delays the output, and without the early derate the
model reads later, which the chip must not take as margin. The delay cells
leave the outputs later at slow as well. The least setup of the model under
the hand-off constraints at slow is 1.192 ns at ``scan_out[1]``, whose budget
is half the period, 4.34 ns in H07.

5.5 Speed grades
----------------

From release 4.0 one layout serves two speed grades, which differ in the
period of ``clk`` alone. Each grade is signed off under configurations of its
own, whose modes pass the period to the same constraint files, and each is
handed off with its own constraints and partition budgets. The function, the
ports and pins, ``pclk`` and the shift mode are the same in both grades. The
items that differ for the chip are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Item
     - 115.2 MHz
     - 122.88 MHz
   * - ``clk`` period
     - 8.68 ns
     - 8.138 ns
   * - Sign-off configurations
     - ``fdic``, ``fdic_part``
     - ``fdic_122m``, ``fdic_part_122m``
   * - Port budgets on ``clk`` and ``pclk`` (section 5.1)
     - as in section 5.1
     - as in section 5.1
   * - ``scan_in[7:0]`` and ``scan_out[7:0]`` in ``func``
     - 4.34 ns
     - 4.069 ns
   * - Bound on the resets and the crossings (section 5.2)
     - 8.68 ns
     - 8.138 ns
   * - Partition budget, each side of the boundary
     - 4.34 ns
     - 4.069 ns
   * - Hand-off constraints
     - ``sdc/115m/``
     - ``sdc/122m/``
   * - Partition budget files
     - ``partition/budgets/115m/``
     - ``partition/budgets/122m/``

The port budgets are given in ns and stay as they are at 122.88 MHz, because
the launch and wire delays of the neighbouring blocks do not shrink with the
period. The chip keeps the same budgets, and the block's share of every port
path on ``clk`` is 0.542 ns shorter than at 115.2 MHz. The functional
budgets of the scan chains 0 to 7 are half the period on both sides, so each
side loses 0.271 ns. Hold at the ports is checked at the launching edge, so
the output hold of section 5.4 does not depend on the grade.

Both sides of the partition boundary get half the period (Moosilauke-FDIC
Specification, section 14.4), which leaves each side 0.271 ns less at
122.88 MHz. The budget file of each placed instance gives its sides from
flat timing at the grade's own period, and the hand-off refuses a flat run
that split the boundary at the other grade's half period.

A chip of the 122.88 MHz grade takes its constraints from ``sdc/122m/`` and
the partition budgets from ``partition/budgets/122m/``. A chip of the
115.2 MHz grade takes those in ``sdc/115m/`` and ``partition/budgets/115m/``.
Each constraint file names its grade in its title and sets ``core_period``
once, and every bound in it follows that value. The hand-off check holds the
``clk`` period and every ``set_max_delay`` of a grade's files to that grade's
period. All other views serve both grades: the GDS, the abstracts, the
netlists, the SPEF files, the Liberty models with their latency files, the
H-tree reports and the spare reports. The models give their arcs from the
clock edges and carry the block's least ``clk`` period as a minimum-period
arc, which the chip's timer holds against the grade's period. Each corner's
model is checked under the constraints of both grades. The manifest names
each grade with its period and the flat timing run of its budgets.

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
after reset. The nine chains of release 3.0 are these (S12). The spare flops
are on the chains: 11 in chain 0 and 13 in chain 1 of each partition, the
top's 33 on ``clk`` in its segments and its 7 on ``pclk`` in chain 8. The
segments of one clock differ by one flop at most.

==========================  =====  =========  ========  ======
Chains                      Clock  Partition  Top       Length
==========================  =====  =========  ========  ======
0, 5                        clk    875        411       1,286
1, 2, 3, 4, 6, 7            clk    875        412       1,287
8                           pclk   \-         96        96
==========================  =====  =========  ========  ======

A full load of the longest chain takes 1,287 shift cycles, 51.5 us at 25 MHz.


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
rises. The ``pclk`` side stays in reset for up to five ``pclk`` cycles after
``presetn`` rises. The APB reset reaches the bridge's access state through a
synchronizer and leaves the core side and the registers as they are, so an
access that the bridge has already sent to the core is performed once,
whole, and its answer is discarded.

While the core is in reset, ``usr_ready``, ``coef_ready`` and ``out_valid``
are low and APB accesses end at once with ``apb_pslverr`` = 1. While the APB
side is in reset, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are low.
A core reset clears the control registers and keeps the SRAM contents, which
are not used before they are rewritten.

7.2 Start-up
------------

The block is started as follows.

1. Run both clocks and assert ``rst_n`` and ``presetn`` for at least 100 ns.
2. Release both resets. An APB access that starts in the first five
   ``pclk`` cycles after ``presetn`` rises is performed with wait states. An
   access in the first four ``pclk`` cycles after ``rst_n`` rises either
   ends at once with ``apb_pslverr`` = 1 or is performed, and any later
   access is performed.
3. Load the coefficient set of each antenna, 768 words in address order.
   CTRL.enable is 0 after reset, and the sets may be loaded while it is 0.
4. Write CTRL = 0x1 (enable, every antenna on). The block issues a restart
   strobe, and its first output block is 128 zero samples. Later writes
   that keep CTRL.enable at 1 issue no restart strobe. When CTRL.enable is
   cleared and set again, the last block is completed, and the restart
   strobe waits until its MAC has read the transform memory and the FFT of
   the last strobe has ended, at most 1,922 ``clk`` cycles after the last
   frame strobe. Antenna samples are ignored until the strobe, and no least
   time with CTRL.enable at 0 is needed.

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


9 Changes in release 2.0
========================

Release 2.0 takes CTRL.antenna_off into the base RTL, so the partition and
the top are built from one set of sources and the change is no longer made
on a routed top. The field, its offset and its effect are those of release
1.1.

A restart strobe after CTRL.enable is cleared and set again now waits until
no MAC is owed, the last MAC has read the transform memory and the FFT of
the last strobe has ended (Moosilauke-FDIC Specification, section 11.1). It
comes at most 1,922 ``clk`` cycles after the last frame strobe, and antenna
samples are ignored until it comes. Release 1.1 issued the strobe at once,
which could cancel the owed block, and software had to keep CTRL.enable at 0
for at least 1,920 cycles. That rule is dropped. Coefficient admission now
closes in cycle m - 2, in which the include mask is decided, and
``coef_ready`` stays low until the MAC's reads end in cycle m + 660
(Moosilauke-FDIC Interface, section 4). A word accepted up to cycle m - 3 is
counted by the mask.

Each partition holds 24 groups of spare cells (288 cells) and the top 36
groups (432 cells), each group a scan flop on ``clk`` and eleven gates and
ties (Moosilauke-FDIC Specification, section 13.6). The spare flops are on
the clock tree and the scan chains. The hand-off carries the report of each
level, which gives every spare cell with its place, in
``spares/fdic_spares.rpt`` and ``partition/fdic_part_spares.rpt`` (H04).

Every ``clk`` output must hold for 0.42 ns after the mean clock arrival in
the block's own constraints, so hold repair delays the outputs (section
5.4). The latest output of each ``clk`` group of the model comes 1.1 to
1.9 ns later at slow than in release 1.1 (section 5.3). The
hand-off constraints keep the 0 ns budget of the interface. Antennas are
repaired after detailed routing with a 15 % margin, and a diode is placed
beside any gate still above 85 % of its limit (section 2.2).

The figures of the hand-off that changed are given below.

===================================  ===========================  ===========================
Item                                 Release 1.1 (H02)            Release 2.0 (H04)
===================================  ===========================  ===========================
Flat cells, of them the top's        399,093, 114,533             401,943, 115,047
Registers on ``clk``, ``pclk``       10,104 and 60                10,236 and 60
Spare cells, partition and top       none                         288 and 432
Scan chains 0 to 7                   1,262 or 1,266 flops         1,279 or 1,280 flops
Mean ``clk`` arrival, slow           2.427 to 2.756 ns            2.562 to 2.884 ns
H-tree taps, slow                    1.461 to 1.462 ns            1.436 to 1.437 ns
Load of ``clk``, ``pclk``, slow      0.046, 0.058 pF              0.047, 0.075 pF
Latest ``clk`` output, slow model    4.695 ns                     5.759 ns
Earliest ``clk`` output, fast model  1.237 ns                     1.702 ns
Least output hold, fast              0.008 ns (``out_data[23]``)  0.424 ns (``scan_out[0]``)
Inputs with gate and no diode        16                           10
Hand-off manifest                    69 files                     71 files
===================================  ===========================  ===========================

The ports, their directions and budgets, the pin order and positions, the
outline, the obstructions and the supply straps are unchanged (H04). The
equivalence of the flat netlist with the RTL of release 2.0, the budgets of
the constraints, the check of the Liberty models against flat timing and the
view check passed in H04, which wrote the manifest. The first hand-off of
the same build, H03, stopped at the model check, as section 5.3 gives.


10 Changes in release 2.1
=========================

Release 2.1 adds USER_CTRL at offset 0x028, read and write, reset 0
(Moosilauke-FDIC Interface, section 3.2). Bit 4 + u of it is user_off of
user u. While that bit is 1, user u takes part in no MAC, and its spectrum
words are accepted at the port and discarded without being counted. Its
pair-127 word passes the hold, so the regenerator's stream goes on
(Moosilauke-FDIC Specification, section 11.3). With all four bits set,
every block is W·Y alone at the normal block time. Release 2.0 ended an
access to 0x028 with ``apb_pslverr`` = 1. Release 2.1 ends it without
error, and accesses to 0x02C and above still end with ``apb_pslverr`` = 1.
CTRL keeps the fields of release 2.0, and CTRL[11:8] reads 0 and ignores
writes.

An earlier draft of release 2.1 placed user_off in CTRL[11:8]. Software
written for that draft must write USER_CTRL[7:4] instead and confirm the
field by reading USER_CTRL back. A read-modify-write of CTRL no longer
carries user_off, and a CTRL write leaves the users as they are. The two
registers are written in separate accesses, which can reach different MACs
(Moosilauke-FDIC Interface, section 4).

A core reset clears USER_CTRL, and an APB reset keeps it. Software that
keeps a user out writes USER_CTRL between steps 3 and 4 of section 7.2,
repeats the write if it ends with ``apb_pslverr`` = 1, and reads USER_CTRL
back before it sets CTRL.enable. The user is then out from the MAC of
block 0 (Moosilauke-FDIC Specification, section 11.3). Software tells
release 2.1 from release 2.0 by a read of USER_CTRL, as Moosilauke-FDIC
Interface, section 3.2, gives.

Release 2.1 is made in metal alone, in 45 of the top's spare cells. Its
masks are Metal2, Via1, Via2, Metal3, Via3 and Metal4 of the top. Metal1,
Via4 and every layer above them, the base layers, every cell other than the
top and the partition's GDS are those of release 2.0. The pins, the outline,
the abstract (LEF) and the H-tree are unchanged. The hand-off views that
differ from release 2.0's are these:

- the GDS of the top, for the new wires and vias,
- the netlists, where 152 pins of 45 spare cells and 20 other cells change
  nets,
- the top's SPEF, for its 119 rerouted nets,
- the Liberty models of the top, whose arcs move with the top's clock
  arrival, 1 ps later at the slow and typical corners after two gated clock
  nets beside rewired spares were routed again, and with the paths through
  the rewired spares,
- the slow and typical constraints, whose virtual clock latency follows
  that arrival,
- the partition budgets, 2 ps lower on the setup sides of the east
  partitions, and the spare report of the top, which marks each used spare
  with its function and nets.

The partition's views, its spare report and the fast-corner constraints are
those of release 2.0.


11 Changes in release 3.0
=========================

Release 3.0 is a new base layout. USER_CTRL of release 2.1 is part of its
RTL, with the same offset, fields and cycles (section 10). SCRATCH is added
at offset 0x02C, 32 bits read and write, reset 0 by the core reset and kept
by the APB reset (Moosilauke-FDIC Interface, section 3.2). An access to
0x02C now ends without error, and accesses to 0x030 and above end with
``apb_pslverr`` = 1. Software tells release 3.0 from release 2.1 by a read
of SCRATCH between two reads of CTRL, as section 3.2 of the interface gives.

The APB bridge takes the APB reset through a synchronizer and no longer
resets its core side with it. An access that the bridge has sent to the core
before ``presetn`` is asserted is performed once, whole, and its answer is
discarded, and the bridge captures the next access only after that one is
acknowledged. The ``pclk`` side stays in reset for up to five ``pclk``
cycles after ``presetn`` rises, and an access may still end with an error
in the first four ``pclk`` cycles after ``rst_n`` rises (section 7). The
APB outputs change only at ``pclk`` edges, except that ``presetn`` holds
them low from its assertion.

The ports, their directions and budgets, the pin order and positions, the
outline, the abstract's obstructions and the supply straps are those of
release 2.1. The inputs that the netlist does not read (``apb_paddr[1:0]``
and ``apb_penable``) each end on an antenna diode beside the pin, so a later
change can join them on Metal1 to Metal4. The top holds 40 groups of spare
cells (480 cells), four more than release 2.0, and seven of its spare flops
are on ``pclk``. The partition keeps its 24 groups.

The figures of the hand-off that changed are given below.

===================================  ===========================  ===========================
Item                                 Release 2.1 (H06)            Release 3.0 (H07)
===================================  ===========================  ===========================
Flat cells, of them the top's        401,943, 115,047             401,585, 114,765
Registers on ``clk``, ``pclk``       10,236 and 60                10,294 and 96
Spare cells, partition and top       288 and 432                  288 and 480
Scan chains 0 to 7, chain 8          1,279 or 1,280, 60 flops     1,286 or 1,287, 96 flops
Mean ``clk`` arrival, slow           2.563 to 2.885 ns            2.544 to 2.864 ns
Mean ``pclk`` arrival, slow          0.439 to 0.501 ns            0.571 to 0.653 ns
H-tree taps, slow                    1.436 to 1.437 ns            1.449 to 1.450 ns
Load of ``clk``, ``pclk``, slow      0.047, 0.075 pF              0.045, 0.102 pF
Latest ``clk`` output, slow model    5.762 ns                     5.524 ns
Earliest ``clk`` output, fast model  1.703 ns                     1.774 ns
Least output hold, fast              0.425 ns (``scan_out[0]``)   0.506 ns (``scan_out[2]``)
Inputs with gate and no diode        10                           14
APB inputs not read                  30                           3
Hand-off manifest                    71 files                     71 files
===================================  ===========================  ===========================

Every view of the hand-off is made anew, because every cell of both levels
is placed and routed again. H07's manifest was compared with H06's file by
file. Of its 71 files, 9 have the same SHA-256: the notes of the abstract,
the H-tree script, the joining notes of the SPEF files, the three wrappers
of the model check and three files of the equivalence job (its box list,
list of open values and exit status). The job file of the proof differs
only in its thread count. Three kinds of view keep their content although
their files differ:

- the abstracts of the top and of the partition, whose outline, pins,
  obstructions and supply straps equal release 2.1's line for line, and
  whose antenna figures alone differ (section 2.2),
- the six SDC files, whose budgets and exceptions equal release 2.1's, and
  whose latency of ``clk_io`` and ``pclk_io`` follows the new clock arrival
  (section 5.1),
- the partition budgets, whose values equal release 2.1's, and whose slack
  figures come from the new flat timing.

The other views differ for the causes below, which follow from what release
3.0 changes and were not traced line by line in each view:

- the GDS of the top, with the partition's GDS inside it, for the new
  placement and routing of both levels,
- the flat and hierarchical netlists, for the RTL of release 3.0, the new
  spare groups and diodes of the top, and the buffers of the new layout,
- the SPEF files of both levels, for the new routing,
- the Liberty models of the top, their latency files and checks, for the
  new timing, the arcs on every bit of ``apb_pwdata`` and the recovery of
  ``presetn`` against ``pclk`` alone (section 5.3),
- the Liberty models and spare report of the partition, for its new
  placement and routing,
- the H-tree reports, for the tree routed again, with the taps 13 ps later
  at slow,
- the spare report of the top, for its 40 groups at new places,
- the proof of the flat netlist and its logs, for the RTL of release 3.0
  and the new netlist.


12 Changes in release 4.0
=========================

Every cell of the top was placed and routed again, and every cell of the
partition at its new synthesis, so every view differs from H07's. The
items that matter to the chip are listed below, from S14 and H08.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 4.0
     - Release 3.0
   * - ``clk`` periods signed off
     - 8.68 and 8.138 ns
     - 8.68 ns
   * - Least output hold of the model, slow / typ / fast
     - 1.426 / 0.776 / 0.441 ns
     - 1.423 / 0.844 / 0.506 ns
   * - Least input hold of the model, fast
     - 0.085 ns (``apb_pwdata[2]``)
     - 0.066 ns (on S12's layout)
   * - Least port setup of the model, slow, ``func``
     - +0.679 ns at 8.68 ns, +0.408 ns at 8.138 ns
     - +1.192 ns at 8.68 ns (on S12's layout)
   * - H-tree taps, slow / fast
     - 1.752 to 1.755 / 0.702 to 0.704 ns
     - 1.449 to 1.450 / 0.578 ns
   * - Insertion delay, flat, slow
     - 3.090 ns
     - 3.075 ns
   * - Worst budget side, setup / hold
     - +0.680 ns at 8.138 ns, +0.951 ns at 8.68 ns / +0.117 ns
     - +0.890 / +0.090 ns
   * - Power at the workload, top with its partitions
     - 56.89 mW at 8.138 ns, 53.37 mW at 8.68 ns
     - 52.71 mW

The top's ``clk`` inputs are repaired for hold 0.1 ns ahead of the mean
clock arrival, because the chip times them against the mean arrival of
every register of the die (Moosilauke-FDIC Specification, section 14.3).
Metal5 over the APB bridge, the register file and the output stage carries
no signal, so that a metal-only change there can keep to Metal1 to Metal4
(section 13.7.1 of the specification).

13 Changes in release 4.1
=========================

The partition's layout and views are release 4.0's, and the top was placed
and routed again, so the top's views differ from H08's. The items that
matter to the chip are listed below, from S16 and H09.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 4.1
     - Release 4.0
   * - Least output hold of the model, slow / typ / fast
     - 1.205 / 0.642 / 0.361 ns
     - 1.426 / 0.776 / 0.441 ns
   * - Least input hold of the model, fast
     - 0.079 ns (``apb_pwdata[10]``)
     - 0.085 ns (``apb_pwdata[2]``)
   * - Least port setup of the model, slow, ``func``
     - +1.342 ns at 8.68 ns, +0.811 ns at 8.138 ns
     - +0.679 ns at 8.68 ns, +0.408 ns at 8.138 ns
   * - H-tree taps, slow / fast
     - 1.721 to 1.722 / 0.676 to 0.678 ns
     - 1.752 to 1.755 / 0.702 to 0.704 ns
   * - Insertion delay, flat, slow
     - 3.099 ns
     - 3.090 ns
   * - Worst budget side, setup / hold
     - +1.171 ns at 8.138 ns, +1.442 ns at 8.68 ns / +0.129 ns
     - +0.680 ns at 8.138 ns, +0.951 ns at 8.68 ns / +0.117 ns
   * - Power at the workload, top with its partitions
     - 56.24 mW at 8.138 ns, 52.76 mW at 8.68 ns
     - 56.89 mW at 8.138 ns, 53.37 mW at 8.68 ns

A write to a counter now clears it in the access cycle, and an event of
that cycle is counted after the clear (Moosilauke-FDIC Interface, section
4), so a count read after a clear holds every event from the clear's
access cycle on. An off user's pair-127 word passes the hold only
when its USER_CTRL.user_off bit is set after the writes up to the cycle of
the offer, the value that then discards it, so a clearing write can no
longer let a word through the hold and into a block (Moosilauke-FDIC
Specification, section 7.4). Each output of ``u_part1`` and ``u_part3`` is
buffered in the top's strip where its wire leaves the partition below, and
Metal5 over the register map's logic is closed to signals apart from the
clock trunk's own track (Moosilauke-FDIC Specification, sections 13.4 and
13.7).

14 Not checked
==============

The items below were not checked, or only in part.

- DRC density is not checked by the sign-off command, and TopMetal2 is known
  to fall short (section 1.2). DRC across an abutted edge was not run.
- The SRAMs are black boxes to DRC and LVS. At the DRC of the top the
  partition is a black box as well, and it passes its own DRC.
- The survivors of the sign-off mutant check (9, 11 and 27 at the top and
  21 in the partition in S12) are the mutations that M01 proved equivalent
  to the design from reset, in the functional mode only, on the RTL and
  with a model of the SRAMs. ``make mutant-proofs`` passed again on the RTL
  of release 3.0, with mutant 110 of release 1.0's draw as well (C06).
- All fast-corner figures use the -55 C view of the SRAMs for -40 C.
- Flat timing was run at the slow and fast corners. The typical corner is
  covered only by sign-off and by the check of the model.
- The RTL check leaves a few compare points to random cycles (315 of 6,271
  in the partition, 85 of 11,751 at the top, S12), and shift mode was not
  searched for crossings (S12).
- The proof of the flat netlist leaves out the scan outputs and holds
  ``scan_en`` at 0 (H07). The chains are checked by shifting them in the
  simulator (S12).
- The grid of the partition was not analysed under the workload of the top
  (S12).
- No limit was derived for the coupling of chip wires on TopMetal2 to the
  TopMetal1 wires of the block (section 1.2).
- The antenna figures of the pins come from the abstract writer and were not
  compared with a separate antenna run. The strict check of the assembled
  GDS and of the partition's own GDS holds every net part to 90 % of its
  limit, and the closest parts without a diode read 169.89 and 169.63 of 200
  (S12).
- The bench does not cover two FILLING slots of one user (B01). A write cut
  by ``presetn`` is checked on the 32 bits of SCRATCH (B06).
