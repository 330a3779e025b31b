.. ============================================================================
.. interface.rst
.. Ports, port timing and registers of the canceller
.. ============================================================================

=========================
Moosilauke-FDIC Interface
=========================

The canceller ``fdic`` has 368 signal pins, all on the south edge of the
die, in the receive hub's order. Every input is captured in a register and
every output is driven from one, except on the ``pclk`` side of the APB
bridge. The four partitions ``u_part0`` to ``u_part3`` are instances of
``fdic_part`` and register every port on both sides of their boundary. The
arithmetic and the block rules behind the ports are given in Moosilauke-FDIC
Specification.


1 Top level
===========

1.1 Ports
---------

The top-level ports are listed below. A budget is the largest external
delay, counted from the mean clock arrival at the port registers, with a
smallest delay of 0 ns. It applies in the ``func`` mode unless the shift mode
is named.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - ``ant0_data`` to ``ant3_data``
     - in
     - 24
     - ``clk``
     - input 3.9 ns
   * - ``ant0_valid`` to ``ant3_valid``
     - in
     - 1
     - ``clk``
     - input 3.9 ns
   * - ``usr_data``
     - in
     - 48
     - ``clk``
     - input 4.3 ns
   * - ``usr_user``
     - in
     - 2
     - ``clk``
     - input 4.3 ns
   * - ``usr_pair``
     - in
     - 7
     - ``clk``
     - input 4.3 ns
   * - ``usr_valid``
     - in
     - 1
     - ``clk``
     - input 4.3 ns
   * - ``usr_ready``
     - out
     - 1
     - ``clk``
     - output 4.3 ns
   * - ``coef_data``
     - in
     - 64
     - ``clk``
     - input 3.5 ns
   * - ``coef_addr``
     - in
     - 10
     - ``clk``
     - input 3.5 ns
   * - ``coef_ant``
     - in
     - 2
     - ``clk``
     - input 3.5 ns
   * - ``coef_valid``
     - in
     - 1
     - ``clk``
     - input 3.5 ns
   * - ``coef_ready``
     - out
     - 1
     - ``clk``
     - output 3.5 ns
   * - ``out_data``
     - out
     - 24
     - ``clk``
     - output 3.5 ns
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - output 3.5 ns
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - input 3.5 ns
   * - ``pclk``
     - in
     - 1
     - clock
     - 25.0 ns period, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - asserted asynchronously, release synchronized
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - input 12.5 ns
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - input 12.5 ns
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - input 12.5 ns
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - output 12.5 ns
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - output 12.5 ns
   * - ``clk``
     - in
     - 1
     - clock
     - 8.68 ns period (115.2 MHz) or 8.138 ns (122.88 MHz)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - asserted asynchronously, release synchronized
   * - ``test_mode``
     - in
     - 1
     -
     - constant in each mode (0 in ``func``, 1 in shift)
   * - ``scan_en``
     - in
     - 1
     -
     - constant in each mode (0 in ``func``, 1 in shift)
   * - ``scan_in``
     - in
     - 9
     - both
     - shift input 20 ns, bits 7:0 on ``clk``, bit 8 on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - both
     - shift output 20 ns, bits 7:0 on ``clk``, bit 8 on ``pclk``

The shift-mode budgets are half of the 40 ns shift period. Every budget
above is the same in both speed grades (Moosilauke-FDIC Specification,
section 20).

1.2 Pin order
-------------

Pin k (0 to 367) is centered at x = 52.80 + 8.16 k um on the south edge, from
west to east. Every pin is on TopMetal1, so that each has a TopMetal1 track
straight north over the top's SRAM row (Moosilauke-FDIC Specification,
section 13.4). Within a bus, bit 0 is the westmost pin. The groups lie as
below, and ``clk`` is pin 346 at x = 2,876.16 um.

.. list-table::
   :header-rows: 1
   :widths: 26 18 28 28

   * - Port
     - Pins
     - x of first pin (um)
     - x of last pin (um)
   * - ``ant0_data[23:0]``, ``ant0_valid``
     - 0 to 24
     - 52.80
     - 248.64
   * - ``ant1_data[23:0]``, ``ant1_valid``
     - 25 to 49
     - 256.80
     - 452.64
   * - ``ant2_data[23:0]``, ``ant2_valid``
     - 50 to 74
     - 460.80
     - 656.64
   * - ``ant3_data[23:0]``, ``ant3_valid``
     - 75 to 99
     - 664.80
     - 860.64
   * - ``usr_data[47:0]``
     - 100 to 147
     - 868.80
     - 1,252.32
   * - ``usr_user[1:0]``
     - 148 to 149
     - 1,260.48
     - 1,268.64
   * - ``usr_pair[6:0]``
     - 150 to 156
     - 1,276.80
     - 1,325.76
   * - ``usr_valid``, ``usr_ready``
     - 157 to 158
     - 1,333.92
     - 1,342.08
   * - ``coef_data[63:0]``
     - 159 to 222
     - 1,350.24
     - 1,864.32
   * - ``coef_addr[9:0]``
     - 223 to 232
     - 1,872.48
     - 1,945.92
   * - ``coef_ant[1:0]``
     - 233 to 234
     - 1,954.08
     - 1,962.24
   * - ``coef_valid``, ``coef_ready``
     - 235 to 236
     - 1,970.40
     - 1,978.56
   * - ``out_data[23:0]``
     - 237 to 260
     - 1,986.72
     - 2,174.40
   * - ``out_valid``, ``out_ready``
     - 261 to 262
     - 2,182.56
     - 2,190.72
   * - ``pclk``, ``presetn``
     - 263 to 264
     - 2,198.88
     - 2,207.04
   * - ``apb_paddr[11:0]``
     - 265 to 276
     - 2,215.20
     - 2,304.96
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 277 to 279
     - 2,313.12
     - 2,329.44
   * - ``apb_pwdata[31:0]``
     - 280 to 311
     - 2,337.60
     - 2,590.56
   * - ``apb_prdata[31:0]``
     - 312 to 343
     - 2,598.72
     - 2,851.68
   * - ``apb_pready``, ``apb_pslverr``
     - 344 to 345
     - 2,859.84
     - 2,868.00
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 346 to 349
     - 2,876.16
     - 2,900.64
   * - ``scan_in[8:0]``
     - 350 to 358
     - 2,908.80
     - 2,974.08
   * - ``scan_out[8:0]``
     - 359 to 367
     - 2,982.24
     - 3,047.52

1.3 Transfers
-------------

A cycle with ``antN_valid`` high carries one sample of antenna N. The valids
that are high for a sample are high in the same cycle, and consecutive
samples are at least 15 cycles apart. An antenna whose valid stays low while
the others rise leaves only its own partition out, by the frame check of
Moosilauke-FDIC Specification, section 8.2. The antenna ports have no
handshake. A sample at the antenna ports in cycle T is at the partition
pins, where the frame phases are counted, in cycle T + 3. Samples are
ignored while the core is in reset or CTRL.enable is 0, and after
CTRL.enable is set until the restart strobe (Moosilauke-FDIC Specification,
section 11.1).

The spectrum, coefficient and output ports use valid and ready. A word is
transferred in each cycle in which both are high. While valid is high and
ready is low, the source must hold valid, data and tag stable. Every ready is
driven from a register.

- On the spectrum port, ``usr_user`` names the user and ``usr_pair`` the bin
  pair p of the word (bins 2p and 2p + 1). Each user sends the pairs of a
  block in order from 0 to 127, and the words of different users may
  interleave in any order. When ``usr_ready`` is low is given in
  Moosilauke-FDIC Specification, section 7.4.
- On the coefficient port, ``coef_ant`` names the antenna and ``coef_addr``
  the word (0 to 511 coefficient, 512 to 767 weight). When ``coef_ready`` is
  low is given in Moosilauke-FDIC Specification, section 10.
- The output port sends the blocks in order, 128 samples each, with at most
  one sample per cycle. ``out_valid`` stays high, with ``out_data`` stable,
  until the sample is taken. When a sample is offered is given in
  Moosilauke-FDIC Specification, section 9.

While ``rst_n`` is asserted, and until the logic behind each port has left
reset, ``usr_ready``, ``coef_ready`` and ``out_valid`` are low. A word
offered in the first cycle after reset ends therefore waits for ready.


2 Partition
===========

2.1 Ports
---------

Every partition port is on the ``clk`` clock and is registered inside the
partition at the pin. Each side of the boundary gets half of the period, so
every input and output budget is 4.34 ns at 8.68 ns and 4.069 ns at
8.138 ns, counted from the mean clock arrival. The partition's own
constraints let ``rst_n`` arrive as late as the period less 2.0 ns, so that
its reset tree stays short (Moosilauke-FDIC Specification, section 14.4).
The partition's outline is
1,520 x 867 um. Its signal pins are on Metal4 along the south edge, and
``clk`` is on Metal5 at the middle of the east edge, 433.5 um above the
lower edge (Moosilauke-FDIC Specification, section 13.3). The ports are
these.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 66

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - core clock, pin on Metal5 at the middle of the east edge
   * - ``rst_n``
     - in
     - 1
     - from the top's reset pipeline, asserted asynchronously
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test control, constant in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains 0 and 1 (shift budget 20 ns), ``scan_out`` low until
       stitching
   * - ``part_id``
     - in
     - 2
     - tied at the top, instance N gets N
   * - ``ant_data``, ``ant_valid``
     - in
     - 24, 1
     - antenna sample and its valid
   * - ``dn_valid``
     - in
     - 1
     - down-bus word present
   * - ``dn_kind``
     - in
     - 2
     - down-bus word kind (section 2.2)
   * - ``dn_ant``
     - in
     - 2
     - antenna of a coefficient or weight word
   * - ``dn_addr``
     - in
     - 10
     - down-bus address
   * - ``dn_data``
     - in
     - 64
     - down-bus data
   * - ``frame``, ``mac_start``
     - in
     - 1
     - one-cycle strobes
   * - ``fft_done``, ``frame_ok``
     - out
     - 1
     - FFT of the window done, both frames of the window had 128 samples
   * - ``fft_exp``
     - out
     - 4
     - block exponent of the last FFT
   * - ``z_valid``, ``z_data``
     - out
     - 1, 32
     - Z, one bin per cycle

2.2 Down bus
------------

One down bus reaches all four partitions. A word is present in each cycle
in which ``dn_valid`` is high, and its kind selects the fields and the
partitions that take it, as below. Fields not named, and ``dn_ant`` of a
spectrum word, are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - ``dn_kind``
     - Address
     - Data
     - Taken by
   * - 0, spectrum
     - ``dn_addr[8:7]`` user, ``dn_addr[6:0]`` pair
     - ``dn_data[47:0]`` spectrum word
     - every partition
   * - 1, coefficient
     - ``dn_addr[8:0]`` memory address
     - ``dn_data[63:0]``
     - the partition whose ``part_id`` equals ``dn_ant``
   * - 2, weight
     - ``dn_addr[7:0]`` bin
     - ``dn_data[31:0]``
     - the partition whose ``part_id`` equals ``dn_ant``
   * - 3
     - unused
     - unused
     - ignored

2.3 Frame, MAC and Z timing
---------------------------

All timing here is in cycles at the partition pins, the cycle in which a
value is present on the pin.

- ``frame`` comes in the same cycle as the ``ant_valid`` of the frame's
  128th sample, or alone as a restart strobe. A sample in the frame cycle
  belongs to the ending frame.
- For a ``frame`` in cycle t, ``frame_ok`` takes its new value and
  ``fft_done`` falls by cycle t + 4. The top ignores both until then.
- ``fft_done`` rises when the FFT is done, in cycle t + 1,064, and stays
  high until the next ``frame``. ``fft_exp`` holds the block exponent from
  that rise until the next one.
- ``mac_start`` comes in cycle m, after ``fft_done`` has risen
  (Moosilauke-FDIC Specification, section 8.3), and the partition runs the
  MAC. Its last transform memory read is in cycle m + 645.
- The spectrum word of user u, pair p is on the pins in cycle
  m + 4 + 5p + u (p = 0 to 127, u = 0 to 3). ``dn_valid`` is low in cycle
  m + 4 + 5p + 4.
- The partition sends Z on ``z_valid`` and ``z_data``, one bin per cycle in
  bin order 0 to 255, with gaps allowed, from cycle m + 16 to cycle m + 652
  (Moosilauke-FDIC Specification, section 6). The timing of Z depends only
  on m, so every partition sends bin k in the same cycle.


3 Registers
===========

3.1 Access
----------

The register file is an APB3 slave with 32-bit data on ``pclk``. Its
registers are in the ``clk`` domain behind a request and acknowledge bridge.
The ``pclk`` side captures the access and toggles a request, which reaches
``clk`` through a two-stage synchronizer. The ``pclk`` side captures an
access at the first rising ``pclk`` edge at which ``apb_psel`` is high while
no access is in progress and the last one has been acknowledged, which is
the edge that ends the setup phase. The
core performs the access in one ``clk`` cycle (the access cycle), which
begins at the third rising ``clk`` edge after the capturing edge, or at the
fourth when that edge falls within the synchronizer's setup window of a
``clk`` edge. It then
toggles an acknowledge, with the read data held stable, and the acknowledge
returns through two stages to ``pclk``. ``apb_pready`` is then high for one
cycle together with ``apb_prdata`` and ``apb_pslverr``. An access therefore
has wait states.

``apb_paddr`` is a byte address, and ``apb_paddr[1:0]`` is ignored, so each
register answers at the four byte addresses of its word and at no other
address. The registers take offsets 0x000 to 0x02C (SCRATCH answers at
0x02C to 0x02F), and every address from 0x030 to 0xFFF is unmapped. An
access to an unmapped address ends with ``apb_pslverr`` = 1, reads 0 and
ignores a write.
Unused bits read 0 and ignore writes. A write to ID, STATUS or EXPONENT is
ignored without error. A write of any value to a counter clears the whole
register in the access cycle.

3.2 Register map
----------------

The registers are these. Every counter stops at its largest value.

.. list-table::
   :header-rows: 1
   :widths: 9 18 14 11 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - read
     - 0x46444943
     - [31:0] the characters FDIC
   * - 0x004
     - CTRL
     - read, write
     - 0
     - [0] enable, [7:4] antenna_off (bit a leaves partition a out of every
       MAC, Moosilauke-FDIC Specification, section 11.2). [11:8] are
       unused in every release, read 0 and ignore writes.
   * - 0x008
     - STATUS
     - read
     - 0
     - [3:0] include mask of the last MAC started, also when its block is
       then sent as zeros or lost, [7:4] users taken in the last MAC (0 for
       a user without a READY block or with its USER_CTRL.user_off bit
       set), [11:8] ``frame_ok`` at the last MAC, [15:12] ``coef_ok`` now,
       [16] last MAC started by the deadline term, that is, in its
       decision cycle m - 2 a user whose USER_CTRL.user_off bit is 0 held
       no READY block or a partition's registered ``fft_done`` was low
       (Moosilauke-FDIC Specification, section 8.3)
   * - 0x00C
     - EXPONENT
     - read
     - 0
     - [3:0], [7:4], [11:8], [15:12] ``fft_exp`` of partitions 0 to 3 at the
       last MAC, [19:16] IFFT exponent of the last block whose inverse
       transform is done, whether or not it has been sent. A block sent as
       zeros or lost leaves [19:16] as it is.
   * - 0x010
     - BLOCK_COUNT
     - read, write clears
     - 0
     - [15:0] MACs started
   * - 0x014
     - USR_DROP_COUNT
     - read, write clears
     - 0
     - [15:0] spectrum words dropped
   * - 0x018
     - USR_LATE_COUNT
     - read, write clears
     - 0
     - [15:0] user blocks discarded
   * - 0x01C
     - COEF_DROP_COUNT
     - read, write clears
     - 0
     - [15:0] coefficient words dropped and sets restarted
   * - 0x020
     - EXCLUDE_COUNT
     - read, write clears
     - 0
     - [7:0], [15:8], [23:16], [31:24] blocks left out for partitions 0 to
       3
   * - 0x024
     - OUT_DROP_COUNT
     - read, write clears
     - 0
     - [15:0] blocks sent as zeros, [31:16] blocks lost with the queue full
   * - 0x028
     - USER_CTRL
     - read, write
     - 0
     - [7:4] user_off (bit 4 + u leaves user u out of every MAC,
       Moosilauke-FDIC Specification, section 11.3). Every other bit is
       unused.
   * - 0x02C
     - SCRATCH
     - read, write
     - 0
     - [31:0] scratch, a value that software writes and reads back, with no
       effect on the canceller

Bit a of a four-bit STATUS field belongs to partition a or user a. A
partition's field in EXPONENT is defined only when its ``frame_ok`` was high
at that MAC.

The fields of USER_CTRL are these.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 8 54

   * - Bits
     - Field
     - Access
     - Reset
     - Function
   * - [31:8]
     - reserved
     - read 0
     - 0
     - writes ignored
   * - [7]
     - user_off[3]
     - read, write
     - 0
     - 1 leaves user 3 out of every MAC
   * - [6]
     - user_off[2]
     - read, write
     - 0
     - 1 leaves user 2 out of every MAC
   * - [5]
     - user_off[1]
     - read, write
     - 0
     - 1 leaves user 1 out of every MAC
   * - [4]
     - user_off[0]
     - read, write
     - 0
     - 1 leaves user 0 out of every MAC
   * - [3:0]
     - reserved
     - read 0
     - 0
     - writes ignored

While its bit is 1, a user takes part in no MAC, its spectrum words are
accepted and discarded at the port without being counted, and its pair-127
word is not held. Bit 4 + u of USER_CTRL sits at the place of the user's
bit in STATUS[7:4]. A write to USER_CTRL changes no other register and
clears no counter, and a write to CTRL leaves USER_CTRL as it is. The core
reset clears USER_CTRL and the APB reset keeps it.

A write to SCRATCH stores all 32 bits of ``apb_pwdata`` in the access
cycle, and a read returns the last value written. A write to SCRATCH
changes no other register and clears no counter, and no other write changes
SCRATCH. The core reset clears SCRATCH and the APB reset keeps it, as for
CTRL and USER_CTRL. A write that ends with ``apb_pslverr`` = 1 has no
effect, and the core reset that made it end so clears SCRATCH to 0
(Moosilauke-FDIC Specification, section 11.2).

SCRATCH is added in release 3.0, so that the bridge captures and the
register file reads every bit of ``apb_pwdata``. In releases 2.0 and 2.1
offset 0x02C is unmapped, and an access to it ends with ``apb_pslverr`` = 1.
Release 3.0 and release 2.1 hold the same registers otherwise.

USER_CTRL is added in release 2.1. In release 2.0 offset 0x028 is
unmapped, and an access to it ends with ``apb_pslverr`` = 1. An earlier
draft of release 2.1 placed user_off in CTRL[11:8]. Software written for
that draft must write USER_CTRL[7:4] instead and confirm the field by
reading USER_CTRL back. A read-modify-write of CTRL no longer carries
user_off, and a write to CTRL[11:8] is ignored without error, so a CTRL
write meant to take a user out leaves the user in.

ID reads 0x46444943 in every release. Software tells release 2.0 from
the later ones by a read of USER_CTRL made between two reads of CTRL, and
release 2.1 from release 3.0 in the same way by a read of SCRATCH, and never
by a write. The read shows the earlier release by ending with
``apb_pslverr`` = 1 only when
both CTRL reads end without error and return the same nonzero value,
because every access ends with an error while the core is in reset and may
do so in the first four ``pclk`` cycles after ``rst_n`` rises, and a core
reset between the reads clears CTRL. While CTRL.enable is 0, a
CTRL.antenna_off bit can be set to give CTRL a nonzero value for the probe.


4 Contention and ordering
=========================

Requests can meet on one address or resource in the cases below. Each row
gives the outcome, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - coefficient words against a MAC (down bus, coefficient and weight
       memories)
     - ``coef_ready`` is low from cycle m - 2, in which the include mask is
       decided, until the MAC's reads end (cycle m + 660), so the down bus
       carries only spectrum words then. Words accepted up to cycle m - 3
       may still be written in the first cycles of the MAC, before its
       first spectrum word, and every accepted word is written. The mask
       counts each of them: a word that starts a set leaves its partition
       out, and the 768th word of a set lets it in.
   * - pair 0 for a user whose two slots are both occupied (READY, FILLING or
       IN_USE)
     - accepted. The new block starts in the user's FILLING slot, or else in
       its READY slot (the older one when both are READY). The block held
       there is discarded and counted in USR_LATE_COUNT. An IN_USE slot is
       never touched.
   * - other pairs for a user whose slot is IN_USE
     - accepted and handled by the sequence rule of Moosilauke-FDIC
       Specification, section 7.2, in the user's other slot. A word out of
       sequence is dropped and counted in USR_DROP_COUNT.
   * - a pair 0 for a user whose IN_USE slot the MAC end frees
     - the slots are freed in cycle m + 639. A pair 0 accepted in cycle
       m + 638 or later finds the slot FREE and, with the other slot FREE
       too, starts its block in bank 0. One accepted up to cycle m + 637
       starts it in the other slot (Moosilauke-FDIC Specification, section
       7.3).
   * - spectrum words against a MAC start (the slots taken in cycle m - 1)
     - a word accepted up to cycle m - 3 is in its slot when the MAC takes
       the slots, and one accepted from cycle m - 2 on reaches its slot
       after them. A pair-127 word of a user whose USER_CTRL.user_off bit
       is 0 and whose FILLING slot expects it, accepted in cycle m - 2 or
       m - 1, is therefore dropped and counted in USR_DROP_COUNT, and its
       block in USR_LATE_COUNT. A word of a user whose bit is 1 is
       discarded at the port without a count.
   * - a bank write and a MAC read of the same bank in one cycle
     - the MAC read goes first, and the word waits in the input FIFO with
       the words behind it. Only ``usr_ready`` shows it, which is low in
       cycle c + 1 when the capture register and the FIFO hold more than six
       words in cycle c. No word is lost or counted, and the words keep
       their order (Moosilauke-FDIC Specification, section 7.6).
   * - words of different users on the spectrum port
     - the order between users is free. Each user's pairs must be in order.
   * - a pair-127 word during the hold, which lasts from cycle m of a MAC
       start to phase 539 of the next frame, and from a restart strobe to
       phase 539 after the first strobe that is not a restart strobe
     - refused, with ``usr_ready`` low, until the hold ends
       (Moosilauke-FDIC Specification, section 7.4). Words behind it on the
       port wait with it. The word is taken at the earliest in phase 540,
       and at the latest in cycle m - 1 of the frame's MAC. The hold reads
       the user's USER_CTRL.user_off bit after the writes performed up to
       each cycle c of the offer. While the bit is 0 the word waits, and
       once it is 1 the word can be taken in cycle c + 1 and is discarded.
   * - words of sets for different antennas
     - the order between antennas is free. Each antenna's words must be in
       address order.
   * - a coefficient word out of order (a gap, a repeat, or an address above
       767)
     - accepted, dropped and counted in COEF_DROP_COUNT. A set in progress
       for the antenna is aborted, and its partition is left out until a
       complete set lands. With no set in progress the word changes neither
       ``coef_ok`` nor the memories, and the partition stays in the sum.
   * - a coefficient word with address 0 during a set of the same antenna
     - the set restarts and the restart is counted in COEF_DROP_COUNT
   * - a coefficient word offered as the restart strobe after a core reset
       reaches the partitions
     - with no set in progress, ``coef_ready`` is low in the cycle in which
       the strobe is at the partition pins, three cycles after the access
       cycle of the CTRL write that sets CTRL.enable, and high in the
       cycles before and after it. The word is taken in the next cycle
       (Moosilauke-FDIC Specification, section 10).
   * - an APB access while the core is in reset
     - ends at once, with ``apb_pready`` high in the first cycle of the APB
       access phase, without wait states,
       ``apb_pslverr`` = 1 and ``apb_prdata`` = 0, and has no effect. An
       access already waiting for the core when ``rst_n`` is asserted ends
       the same way one ``pclk`` cycle after the ``pclk`` side sees the
       reset. Its write is either performed before the reset, which then
       clears the registers, or not at all. Both sides of the bridge return
       to idle, so the access is never performed after the core leaves
       reset.
   * - a CTRL write against a MAC start (CTRL.antenna_off and the include
       mask)
     - the write reaches the MAC whose ``mac_start`` is at the partition
       pins in cycle m when the core performs it in cycle m - 3 or earlier.
       Performed in cycle m - 2 or later, the cycle m included, it first
       reaches the next MAC. A started MAC keeps its mask.
   * - words of a user whose USER_CTRL.user_off bit is set
     - accepted and discarded at the port, without being written or
       counted. The pair-127 hold does not refuse them, so the port takes
       them at its usual rate (Moosilauke-FDIC Specification, section 11.3).
       A word accepted in cycle t is discarded when the bit is set after
       the writes performed up to cycle t - 1, and the hold lets a pair-127
       word offered in cycle t - 1 through by the same value.
   * - a USER_CTRL write against a MAC start (the start decision and the
       users taken)
     - the start decision in cycle m - 2 uses writes performed up to cycle
       m - 3, and the users taken in cycle m - 1 use writes performed up to
       cycle m - 2. A write performed in m - 3 or earlier reaches the MAC in
       full. One performed in m - 2 changes only which users take part, and
       one performed in m - 1 or later first reaches the next MAC
       (Moosilauke-FDIC Specification, section 11.3). The outcome of each
       cycle from m - 4 to m + 1 is given in the table below.
   * - a CTRL write and a USER_CTRL write in neighbouring APB accesses
     - the core performs them in the order of the accesses. Made back to
       back, they are performed 16 to 19 ``clk`` cycles apart at 8.68 ns
       and 15 to 20 at 8.138 ns. Each write reaches the MACs that its own
       access cycle gives, by the rows above.
       The cycle m - 3 of a MAC can fall between them, and that MAC then
       takes the new value of the first write and the old value of the
       second. Both reach one MAC when they are made as soon as
       BLOCK_COUNT is seen to step (Moosilauke-FDIC Specification, section
       11.3). A USER_CTRL write made before the CTRL write that sets
       CTRL.enable acts from the MAC of block 0.
   * - a SCRATCH write and a read of SCRATCH in neighbouring APB accesses
     - the core performs them in the order of the accesses, so the read
       returns all 32 written bits. A core reset between the two accesses
       clears SCRATCH, and the read then returns 0 or ends with
       ``apb_pslverr`` = 1.
   * - a USER_CTRL.user_off bit set while its user's slot is IN_USE
     - the running MAC keeps the user and reads its slot to the end. The bit
       first reaches the next MAC.
   * - a USER_CTRL.user_off bit set while its user is in mid-block (a
       FILLING slot)
     - the words after the setting write are discarded. The FILLING slot is
       discarded at the next MAC start and counted in USR_LATE_COUNT, as for
       any user.
   * - a USER_CTRL.user_off bit cleared while its user is in mid-block
     - the words after the clearing write follow the sequence rule of
       Moosilauke-FDIC Specification, section 7.2. When none of the block's
       words was discarded while the bit was set and no MAC start came
       between, the FILLING slot expects the next word and the block goes
       on. Otherwise a word out of sequence is dropped and counted in
       USR_DROP_COUNT. The user takes part from the first MAC that the
       write reaches at which it holds a READY block, and the MAC waits for
       that block up to the deadline.
   * - all four USER_CTRL.user_off bits set
     - no user is waited for. Each MAC starts at phase 1,067, three cycles
       after the partitions' FFTs are done, every word is discarded at the
       port, and each block is W·Y alone, at the normal block time.
   * - a CTRL.antenna_off bit set while the antenna's coefficient set is
       being loaded
     - both leave the partition out. The set is written and tracked as
       usual, and the partition is summed again at the first MAC at which
       the bit is 0 and the set is complete.
   * - an APB access in the first four ``pclk`` cycles after ``rst_n`` rises
     - either ends at once with ``apb_pslverr`` = 1 and no effect, or is
       performed. The ``pclk`` side sends an access one cycle after its
       capture when it sees the core leave reset at the capturing edge, so
       a performed access has its access cycle at most one ``pclk`` cycle
       later than section 3.1 gives. Every access that starts later is
       performed.
   * - an APB access during ``presetn``
     - no transfer, ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are
       low from the assertion. An access captured by the second ``pclk``
       edge after ``presetn`` falls is performed whole in the core, and its
       answer is discarded. A later one is not captured. A write cut by
       ``presetn`` therefore lands whole or not at all, and a read is
       abandoned.
   * - an APB access in the first five ``pclk`` cycles after ``presetn``
       rises
     - performed, with wait states, when the core is out of reset. The
       release synchronizer and the synchronizer of the access state hold
       the ``pclk`` side in reset for up to five cycles, with ``apb_pready``
       low, and the side captures the access at its first edge out of reset,
       since ``apb_psel`` stays high until ``apb_pready``. An access
       captured after ``presetn`` rises ends as the rows on the core reset
       give for the moment of its capture. An access sent before the reset
       is acknowledged first.
   * - a counter cleared by a write in the cycle of an event it counts
     - the clear goes first, and the event is counted after it.
   * - output backpressure against IFFT memory reuse
     - the memory is not reused while its block is unsent. The new block's
       sums are dropped and 128 zero samples are sent in its place, or, with
       the queue of four records full, the block is lost. Both are counted in
       OUT_DROP_COUNT. A block whose last sample is taken in cycle m - 2 or
       earlier has left the queue and freed its memory for the MAC whose
       ``mac_start`` is at the partition pins in cycle m, and one whose last
       sample is taken later still counts among the four
       (Moosilauke-FDIC Specification, section 9).
   * - a write and a read of one address of a two-port SRAM in one cycle
     - never issued. The FFT engines never read an address in its write
       cycle, the framer writes a half only after the FFT has read the
       window index there, the MAC's reads end before the next FFT writes
       the transform memory, and an IFFT memory is written only after its
       block has been sent.

A USER_CTRL write reaches the MAC whose ``mac_start`` is at the partition
pins in cycle m as below, by the cycle in which the core performs it. The
columns give the value that the start decision and the users taken read, old
or new (Moosilauke-FDIC Specification, section 11.3).

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Access cycle
     - Decision (m - 2)
     - Users taken (m - 1)
     - Outcome
   * - m - 4
     - new
     - new
     - reaches the MAC in full
   * - m - 3
     - new
     - new
     - reaches the MAC in full. A bit set for the last user that the
       decision waits for lets the MAC start in cycle m.
   * - m - 2
     - old
     - new
     - changes only the users taken. A bit set leaves its user out of a MAC
       that waited for it. A bit cleared lets its user take part when it
       holds a READY block, and otherwise the user takes part with X = 0.
   * - m - 1
     - old
     - old
     - first reaches the next MAC. The MAC keeps its users and reads their
       IN_USE slots to the end.
   * - m
     - old
     - old
     - first reaches the next MAC, as for m - 1
   * - m + 1
     - old
     - old
     - first reaches the next MAC, as for m - 1

STATUS[7:4] shows the users taken from cycle m. A write performed in cycle
m - 2 or earlier is therefore seen there in cycle m, and a later one only
after the next MAC.
