.. ============================================================================
.. plan.rst
.. Specification of the interference canceller
.. ============================================================================

=============================
Moosilauke-FDIC Specification
=============================

Moosilauke-FDIC is the frequency-domain interference canceller of one sector
of a WCDMA NodeB baseband chip. It takes four antenna streams at 7.68 Msps and
subtracts from each the regenerated signals of four users, in 256-point
overlap-save blocks of 128 new samples. It is built in IHP SG13G2 and runs on
one core clock of 115.2 MHz (8.68 ns), or 122.88 MHz (8.138 ns) in the faster
speed grade of section 20, with the APB3 register file on its own 40 MHz
clock. Each antenna is processed by its own hardened partition
``fdic_part`` (instances ``u_part0`` to ``u_part3``, instance N serving
antenna N). The top level ``fdic`` buffers the user spectra and broadcasts
them to the partitions, sums the four cleaned antennas per bin, runs the
inverse FFT and holds the register file. Ports, port timing and registers are
given in Moosilauke-FDIC Interface.

Figures measured in a run carry the run's name. R01 is the first synthesis of
both levels, R02 and R03 are the placements on the first and on the resized
partition floorplan, and B01 is the testbench in the simulator and in the
bench check of sign-off. The runs are recorded in ``runs/``. Figures without
a run name are set by the design or, where stated, are estimates.


1 Function and data flow
========================

1.1 Equations
-------------

For each block and antenna a, with Y the antenna spectrum, W the per-bin
equalizer weight, C = W*H the combined coefficient of user u and X the user
spectrum, the canceller computes::

    Z_a[k] = W_a[k] * Y_a[k] - sum over u of C_a,u[k] * X_u[k]     k = 0 .. 255
    S[k]   = sum over included a of Z_a[k]
    out    = samples 128 .. 255 of IFFT(S)

The exact arithmetic of each step is given in sections 3 to 5.

1.2 Data flow
-------------

The antenna samples are registered at the top and forwarded to the partitions
through a pipeline of equal depth, so a sample at the antenna ports in cycle
T is at the partition pins in cycle T + 3. In each partition the framer
writes them into the sample memory, and on every frame strobe the FFT engine
transforms the 256-sample window. Stage 0 reads the sample memory and writes the
transform memory, and stages 1 to 3 work in place in the transform memory.
On ``mac_start`` the MAC lanes read Y from the transform memory, W and C from
the partition's own weight and coefficient memories, and X from the down bus,
which the top drives from the spectrum buffer. The resulting Z stream returns
to the top, where the included partitions are summed bin by bin into one of
two IFFT memories. The inverse transform runs in place there, and the output
stage sends the last 128 samples of the block.

The design contains the units below.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Level
     - Unit (module)
     - Function
   * - partition
     - framer (``fdic_framer``)
     - writes samples into the sample memory, counts the samples of each frame
   * - partition
     - FFT engine (``fdic_fft``)
     - 256-point radix-4 transform with block exponent, shared with the top
   * - partition
     - MAC (``fdic_mac``, ``fdic_mac_lane``)
     - ``LANES`` complex multiply-accumulate lanes, one bin each
   * - partition
     - store (``fdic_store``)
     - writes coefficients and weights from the down bus, reads them for the MAC
   * - partition
     - control (``fdic_part_ctrl``)
     - sequences the FFT on ``frame`` and the MAC on ``mac_start``
   * - top
     - input (``fdic_input``)
     - port registers and the antenna forwarding pipeline
   * - top
     - scheduler (``fdic_scheduler``)
     - frame strobe, MAC start, include mask, frame phase
   * - top
     - spectrum buffer (``fdic_spec_buffer``)
     - two banks of per-user slots (section 7)
   * - top
     - coefficient control (``fdic_coef_ctrl``)
     - set admission and ``coef_ok`` (section 10)
   * - top
     - down bus (``fdic_down_bus``)
     - one bus to all four partitions, registered at both ends
   * - top
     - sum, IFFT, output (``fdic_sum``, ``fdic_ifft``, ``fdic_output``)
     - per-bin sum, inverse transform, normalization and the output queue
   * - top
     - APB bridge and registers (``fdic_apb_bridge``, ``fdic_regs``)
     - request and acknowledge bridge from ``pclk``, registers in the core domain
   * - top
     - reset control (``fdic_reset_ctrl``)
     - reset synchronizers and the reset distribution pipeline

1.3 Memories
------------

The design holds 20 SRAMs of the PDK. Each sits behind a wrapper that ties
the BIST inputs inactive and captures the read data in a register beside the
macro, so every read has a latency of two cycles (address in cycle t, data
from cycle t + 2). The memories are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 40 38 10

   * - Level
     - Use
     - Macro
     - Count
   * - partition
     - sample memory, two halves of 128 words
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1 each
   * - partition
     - transform memory (block under transform, Y)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1 each
   * - partition
     - coefficient memory C, two users per word
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1 each
   * - partition
     - weight memory W
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 1 each
   * - top
     - spectrum buffer banks, address {user, pair}
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
   * - top
     - IFFT memories, used by blocks in turn
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2

A two-port macro has no collision logic. No address of a two-port memory is
ever read in the cycle in which it is written.


2 Numeric formats
=================

Every complex word carries I in its upper half and Q in its lower half, in
two's complement. The formats are these.

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Word
     - Bits
     - Layout
   * - antenna sample, cleaned sample
     - 24
     - I [23:12], Q [11:0]
   * - user spectrum word (pair p)
     - 48
     - bin 2p in [23:0], bin 2p + 1 in [47:24], each bin 12-bit I and Q
   * - coefficient word (``coef_addr`` 0 to 511)
     - 64
     - user 2h in [31:0], user 2h + 1 in [63:32], with h = ``coef_addr[0]``,
       each user I [31:16] and Q [15:0] of its half, 1.0 = 2^14
   * - weight word (``coef_addr`` 512 to 767)
     - 64
     - bin ``coef_addr`` - 512 in [31:0] as I [31:16], Q [15:0], 1.0 = 2^14,
       with [63:32] ignored
   * - transform data, Z, IFFT memory word
     - 32
     - I [31:16], Q [15:0]
   * - sample memory word
     - 32
     - sample in [23:0], zero in [31:24]

A coefficient word at ``coef_addr`` holds bin ``coef_addr[8:1]`` for user pair
``coef_addr[0]``, and ``coef_addr[8:0]`` is its memory address.

The arithmetic below uses these functions. Every multiply and add is exact,
and complex products follow (a + jb)(c + jd) = (ac - bd) + j(ad + bc).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Function
     - Definition
   * - sat16(v), sat12(v)
     - v clamped to [-32768, 32767] and to [-2048, 2047]
   * - v >>> n
     - arithmetic shift right, which rounds toward minus infinity
   * - mag(v)
     - for a 16-bit v, ``~v[14:0]`` when v[15] is set, else ``v[14:0]``
   * - peak of a block
     - bitwise OR of mag() over every I and Q component of the block
   * - shift_from_peak(p)
     - 2 when p[14] or p[13] is set, else 1 when p[12] is set, else 0
   * - digitrev(k)
     - ``{k[1:0], k[3:2], k[5:4], k[7:6]}`` for an 8-bit index k


3 FFT arithmetic
================

One engine design serves the partition's forward transform and the top's
inverse transform (``INVERSE`` = 1). This section is enough for a bit-exact
model.

3.1 Stages
----------

The engine computes a 256-point radix-4 decimation-in-frequency transform in
place, in four stages s = 0 to 3 with span L = 64 >> 2s (64, 16, 4, 1). Stage
s processes the groups base = g*4L for g = 0 to 256/(4L) - 1, and in each
group the butterflies n = 0 to L - 1. Butterfly n reads a_q = mem[i_q] for
q = 0 to 3, with i_q = base + n + q*L, and writes its outputs o_q back to the
same addresses. After stage 3, mem[digitrev(k)] holds bin k.

3.2 Butterfly
-------------

The butterfly is computed exactly in 18 bits, with j*(x + jy) = -y + jx::

    y0 = a0 + a1 + a2 + a3
    y2 = a0 - a1 + a2 - a3
    forward:  y1 = a0 - j*a1 - a2 + j*a3      y3 = a0 + j*a1 - a2 - j*a3
    inverse:  y1 = a0 + j*a1 - a2 - j*a3      y3 = a0 - j*a1 - a2 + j*a3

3.3 Twiddle and rotation
------------------------

Output q of butterfly n in stage s is rotated by the twiddle of index
e = n * q * 4^s, which is always below 192. With m = e mod 64 and r = e div 64
(0, 1 or 2), the engine reads a quarter-wave ROM of 64 words, held in logic::

    C[m] = floor(16384 * cos(2*pi*m/256) + 0.5)
    S[m] = floor(16384 * sin(2*pi*m/256) + 0.5)

    forward:  tr = yr*C + yi*S      ti = yi*C - yr*S
    inverse:  tr = yr*C - yi*S      ti = yi*C + yr*S

The quadrant r is applied at full precision, before rounding::

    forward:  r = 1: (tr, ti) <- (ti, -tr)     r = 2: (tr, ti) <- (-tr, -ti)
    inverse:  r = 1: (tr, ti) <- (-ti, tr)     r = 2: (tr, ti) <- (-tr, -ti)

Output 0 has e = 0, C = 16384 and S = 0, so it takes the same path without
error.

3.4 Rounding, saturation and block exponent
-------------------------------------------

Each stage scales by sh_s bits, taken from the peak of that stage's input
block as sh_s = shift_from_peak(peak). Every output component is rounded and
saturated as::

    o = sat16((t + 2^(13 + sh_s)) >>> (14 + sh_s))

For stage 0 the caller gives the peak (``in_peak``) and the input exponent
(``in_exp``). For stages 1 to 3 the engine takes the peak of the previous
stage's outputs after rounding and saturation. The output exponent is
``in_exp`` + sh_0 + sh_1 + sh_2 + sh_3.

3.5 Engine timing
-----------------

The engine completes one butterfly every four cycles, with one read and one
write of its memory in each cycle. It never reads an address in the cycle in
which it writes it, and it lets every write of a stage complete before the
next stage reads. Counted from the start pulse, stage s reads in cycles
1 + 265 s to 256 + 265 s, and the engine is done in cycle 1,061. Stage 0
issues its reads in natural order (butterfly n = 0, 1, ... of group 0,
reading i_0 to i_3), so window index i (below 128) is read at least 11 cycles
before its overwrite deadline (section 6). The schedule was first planned
for a transform of up to 1,100 cycles, and the coefficient admission of
section 10 still counts from that bound. Every multiplier is pipelined so
that each stage fits one ``clk`` period of either grade at the slow corner,
and the layout is implemented at 8.138 ns, the faster grade's period
(section 20.1).


4 Partition arithmetic
======================

4.1 Framer and window
---------------------

The framer writes each sample with ``ant_valid`` into the sample memory.
Frame f uses half h_f = f mod 2, at address {h_f, count[6:0]}, and samples
beyond the 128th of a frame are not written. On the frame strobe the
window of the ending frame and the frame before it is transformed. Window
index i (0 to 255) is the sample at address {h_old ^ i[7], i[6:0]}, where
h_old is the half of the frame before the ending one. The stage-0 input is
v = {I12, 4'b0} and {Q12, 4'b0}, with ``in_exp`` = 0 and ``in_peak`` equal to
the peak of v over the 256 window samples. The framer keeps a peak for each
half and clears it when that half starts to be written. In stage 0, a_q is
window index i_q, read from the sample memory, and o_q is written to address
i_q of the transform memory. The exponent e of a window whose ``frame_ok`` is
low is not defined, because such a window can hold samples of other frames
or memory never written since reset.

4.2 MAC
-------

The partition has two lanes (``LANES`` = 2). The number was set from the
first synthesis count (R01, section 13.5). The RTL accepts only
``LANES`` = 2, and a third lane is not implemented. For pair p (0 to 127),
lane b (0 or 1) computes bin k = 2p + b::

    Y   = transform memory word at address digitrev(k)
    W   = weight word of bin k
    C_u = coefficient word at address {k, u[1]}, half u[0]       u = 0 .. 3
    X_u = bin b of user u's spectrum word for pair p

    acc  = ((W*Y) >>> (8 - e)) - (C_0*X_0 + C_1*X_1 + C_2*X_2 + C_3*X_3)
    Z[k] = sat16((acc + 2^11) >>> 12)                            per component

Half u[0] is bits [31:0] for u[0] = 0 and bits [63:32] for u[0] = 1. Here e
is the block's FFT exponent (0 to 8), the shift applies to each
component of the exact product W*Y, and ``acc`` is 36 bits wide. A user that
takes no part has X = 0. Each lane adds one product per cycle in a
one-cycle accumulate loop, so a bin pair takes five cycles (W*Y and four
users). The Z values leave the partition in bin order as given in
Moosilauke-FDIC Interface, section 2.3.


5 Top arithmetic
================

5.1 Sum
-------

For each bin the included partitions' Z values are summed and scaled as
S[k] = (sum of Z_a[k]) >>> 2 per component, which is exact in 16 bits. S[k] is
written to address k of the block's IFFT memory. A block in which no
partition is included has S = 0.

5.2 Inverse transform and output
--------------------------------

The engine runs in place on the IFFT memory with ``INVERSE`` = 1,
``in_peak`` = peak of S and ``in_exp`` = 2, and returns the exponent f
(2 to 10). The output stage then reads n = 128 to 255 in order, with
v = mem[digitrev(n)] and s = f - 8 (-6 to 2), and sends per component::

    out = sat12(v << s)                          s >= 0
    out = sat12((v + 2^(-s-1)) >>> (-s))         s < 0


6 Block schedule
================

A block takes 1,920 cycles, the time of 128 antenna samples at 7.68 Msps
with samples 15 cycles apart. At the 122.88 MHz grade it takes 2,048
cycles, with every phase below but that of the next strobe unchanged
(section 17.3). The frame phase counts cycles from the frame strobe
(phase 0). Phases and the MAC start m count at the partition pins. The top's
phase counter is zero in the cycle in which ``frame`` is at the pins, and
``mac_start`` leaves the top's register straight to the pins, so the phase
is the same at both levels. The output times below (the first sample at
m + 1,722) use the same m. The schedule of one block is given below, with m
the phase of the MAC start.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Phase
     - Event
   * - 0
     - frame strobe, the FFT of the new window is started
   * - 3 at the latest
     - FFT start pulse. Window index i (below 128) is then read at least 11
       cycles before new sample i, which reaches the pins at phase
       15(i + 1) and overwrites it.
   * - 1,064
     - FFT done, ``fft_done`` rises at the partition pins (section 3.5)
   * - m, after 1,064, at most 1,260
     - MAC start in all four partitions (section 8.3)
   * - m + 4 to m + 642
     - spectrum words on the down bus, four in every five cycles
   * - m + 16 to m + 652
     - Z at the partition pins, first bin to last bin
   * - m + 645
     - last transform memory read of the MAC
   * - 1,920
     - next frame strobe, after which stage 0 writes the transform memory

The MAC deadline follows from the transform memory. The next block's stage 0
writes it from phase 1,920 on, so the MAC's reads must end by then. A MAC
started at the deadline (phase 1,260) makes its last read at phase 1,905.
With two lanes the MAC takes 640 cycles (5 per bin pair), which is 33.3 % of
a block. At the top, the sums of a block are written while its Z streams
arrive. The inverse transform starts at m + 656, after the last sum, and is
done at m + 1,717. The first output sample is offered at m + 1,722.


7 Spectrum buffer
=================

7.1 Slots
---------

The spectrum buffer has two banks of 512 words. Bank b holds the word of user
u, pair p at address {u[1:0], p[6:0]}, so each user owns one slot in each
bank. A slot is in one of four states:

- FREE,
- FILLING, with the next pair it expects,
- READY, holding a complete block that waits for a MAC,
- IN_USE, being read by the running MAC.

7.2 Accepting words
-------------------

Accepted words are handled in the order of acceptance. A user has at most one
FILLING slot. The rules for a word of user u, pair p are these.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Word
     - Action
   * - p = 0
     - starts a new block in the user's FILLING slot if there is one, else
       in a FREE slot (the one in bank 0 when both are FREE), else in the
       slot that is not IN_USE (the older one when both are READY). A block
       held in that slot is discarded. The slot becomes FILLING and expects
       pair 1.
   * - p equal to the pair that the user's FILLING slot expects
     - is written. After pair 127 the slot becomes READY and is marked as the
       user's newest complete block.
   * - any other word (a repeat, a gap, or a word with no FILLING slot)
     - is accepted and dropped, and counted in USR_DROP_COUNT

Every discarded block is counted in USR_LATE_COUNT.

7.3 At the MAC start and end
----------------------------

A word accepted at the port in cycle t reaches its slot in cycle t + 1, when
the rules of section 7.2 are applied to it. The MAC start takes the slots in
cycle m - 1, with m the cycle in which ``mac_start`` is at the partition
pins, before the word of that cycle. Words accepted up to cycle m - 3 are
therefore in their slots when the MAC start takes them, and words accepted
from cycle m - 2 on reach the slots after it.

At the MAC start, each user's newest READY slot becomes IN_USE and the user
takes part. Any other READY slot of the user, and its FILLING slot, are
discarded. The user's further words are then out of sequence until its next
pair 0. A user with no READY slot takes part with X = 0 and is recorded in
STATUS.

The spectrum buffer reads the IN_USE slots from cycle m to cycle m + 638
(section 7.5). The MAC end frees them in cycle m + 639, before the word of
that cycle, so they are FREE from cycle m + 640. A pair 0 accepted in cycle
m + 638 or later finds the user's IN_USE slot FREE. A pair 0 accepted up to
cycle m + 637 finds it IN_USE, and its block starts in the user's other
slot. With both slots FREE a block starts in bank 0 (section 7.2), so the
cycle of a user's first pair 0 after the MAC end decides the bank that the
next MAC reads for that user.

A user whose USER_CTRL.user_off bit is set after the writes performed up
to cycle m - 2 (section 11.3) is handled by these rules as well, so its slots
change state exactly as above. Its IN_USE slot is not read, and it takes
part with X = 0.

7.4 Pair-127 hold and usr_ready
-------------------------------

A word with pair 127 is accepted only in a frame that still owes its MAC,
from phase 540 of the frame to cycle m - 1 of its MAC. Phase 540 is the
first cycle in which the port can take it, and m - 1 the last. The hold
refuses it from the MAC start, in cycle m, to phase 539 of the next frame,
and from a restart strobe to phase 539 after the first strobe that is not a
restart strobe. This hold bounds the latency of every block, block 0
included (section 17). It does not apply to a pair-127 word offered in
cycle c by a user whose USER_CTRL.user_off bit is 1 after the writes
performed up to cycle c, the value that discards the word when it is taken
in cycle c + 1 (section 11.3).

A pair-127 word of a user whose bit is 0, accepted in cycle m - 2 or m - 1,
reaches its slot after the MAC start has discarded the user's FILLING slot
(section 7.3). The word is then dropped and counted in USR_DROP_COUNT, and
the block is counted in USR_LATE_COUNT. A block is taken by the MAC when its
pair-127 word is accepted by cycle m - 3, and the start decision in cycle
m - 2 finds it READY when the word is accepted by cycle m - 5 (section 8.3).

``usr_ready`` is driven from a register and never from ``usr_user``,
``usr_pair`` or ``usr_valid`` of the same cycle. The top therefore judges the
word that is offered, which the source holds stable while ``usr_valid`` is
high and ``usr_ready`` is low. ``usr_ready`` is high in cycle c + 1 when all
of these hold in cycle c:

- CTRL.enable is 1 after the writes performed up to cycle c - 1,
- the port holds at most six words (section 7.6),
- the hold does not apply in cycle c + 1, or a word offered in cycle c and
  not accepted is not a pair-127 word or belongs to a user whose
  USER_CTRL.user_off bit is 1 after the writes performed up to cycle c.

During the hold a new offer is therefore refused in its first cycle and
accepted from the next cycle, unless it is a pair-127 word of a user whose
bit is 0, which waits until the hold ends. The port then takes at most one
word every two cycles.
Outside the hold, ``usr_ready`` depends only on the room in the input FIFO,
on reset and on CTRL.enable. ``usr_ready`` is low while the core is in reset.

7.5 Down bus during the MAC
---------------------------

During the MAC the down bus carries, for each pair and user, the word from
the user's IN_USE slot, or zero for a user without one or with its
USER_CTRL.user_off bit set (section 7.3), at the schedule of Moosilauke-FDIC
Interface, section 2.3. The spectrum buffer reads the word of user u, pair p
from the bank of the user's IN_USE slot in cycle m + 5p + u (p = 0 to 127,
u = 0 to 3), four cycles before the word is at the partition pins. It makes
no read for a user without an IN_USE slot or with its bit set, and none in
cycle m + 5p + 4.

7.6 Input FIFO
--------------

Accepted words pass through a capture register and an input FIFO of eight
words, and keep their order of acceptance. A word accepted in cycle t is in
the capture register in cycle t + 1, where the rules of section 7.2 are
applied to it. A word that is written enters the FIFO at the end of that
cycle. A word that is dropped is held in the capture register for that cycle
and never enters the FIFO. A word of a user whose USER_CTRL.user_off bit is
set is discarded at the port and enters neither.

The FIFO writes its oldest word to the word's bank in each cycle in which
the spectrum buffer does not read that bank (section 7.5), one word per
cycle, because the MAC's reads take precedence. A word accepted in cycle t
is written in cycle t + 2 at the earliest. The words behind the oldest one
wait with it, also when their own bank is free.

In cycle c the port holds the word in the capture register, whether it is
then written or dropped, and every word that entered the FIFO before cycle c
and was not written to its bank before cycle c. ``usr_ready`` is high in
cycle c + 1 only when the port holds at most six words in cycle c (section
7.4). No word is lost or counted when the FIFO fills. ``usr_ready`` is low
instead, and the source holds its word until the port takes it.

The FIFO fills only while a MAC reads the bank that its words go to, and a
MAC runs only inside the hold, where the port takes at most one word every
two cycles. A user's new block goes to the bank of its other slot, which the
MAC reads for the users whose IN_USE slots lie there. When three users are
read from that bank, the FIFO writes two words in every five cycles, and
once the port holds six words it takes two words in every five cycles until
the MAC's reads end.


8 Frame strobe and block start
==============================

8.1 Frame strobe
----------------

While CTRL.enable is 1, the top counts the cycles in which any
``antN_valid`` is high and issues ``frame`` to all four partitions in the
cycle in which the 128th counted sample reaches them. A sample in the cycle
of the strobe belongs to the ending frame. The antenna valids that are high
are expected in the same cycle, because the receive hub samples the antennas
together, and consecutive samples must be at least 15 cycles apart. That is
the nominal rate at 115.2 MHz, and the 122.88 MHz grade's hub sends a sample
every 16 cycles (section 17.3). When CTRL.enable rises, the top issues one
restart strobe, which carries no sample and starts no MAC. Section 11.1
gives the cycle in which it is issued.

8.2 Frame check in the partition
--------------------------------

On each strobe (a restart strobe included) a partition latches the sample
count of the ending frame and sets ``frame_ok`` when that count and the count
of the frame before it are both 128. The next frame is written from address 0
of the other half, so the write address is realigned at every strobe. After
reset both counts are 0.

Frame f is the f-th set of 128 samples after the restart strobe, and block f
is the window of frames f - 1 and f, processed at the strobe that ends frame
f. Block 0 has no full window, so every partition is left out of it and it is
sent as 128 zero samples.

8.3 MAC start
-------------

The MAC of a frame is decided in the first cycle in which all four
partitions' ``fft_done``, registered at the top's side of the boundary, are
high and every user whose USER_CTRL.user_off bit is 0 holds a READY
block, but not before phase 16 of the frame, or at phase 1,260, whichever
comes first. The decision, in cycle m - 2 with m the cycle of
``mac_start`` at the partition pins, reads USER_CTRL.user_off after every
write performed up to cycle m - 3, so a USER_CTRL write performed in cycle
m - 2 or later does not change when that MAC starts (section 11.3).
The decision is taken one cycle after ``fft_done`` is at the pins, and
``mac_start`` reaches the pins two cycles after the decision, so a MAC that
waits only for the FFT, done at phase 1,064, starts at phase 1,067. A block
whose last word is accepted at the port in cycle t is READY for the decision
in cycle t + 3, so a MAC that waits for it starts in cycle t + 5 at the
earliest. Every
partition transforms on every strobe, so all four are waited for. This also
keeps block 0, in which no partition has ``frame_ok`` high, from starting
early. There is one MAC per frame, and none for a restart strobe.
``mac_start`` reaches all four partitions in the same cycle, and each of them
runs the MAC. The phase-16 guard lets ``fft_done`` of the previous window
fall first (Moosilauke-FDIC Interface, section 2.3). The FFT is done at phase
1,064, before the deadline, so every partition has ``fft_done`` high when its
MAC starts.

STATUS[16] records which term started the last MAC. It is 0 when, in the
decision cycle m - 2, every partition's registered ``fft_done`` was high
and every user whose USER_CTRL.user_off bit is 0 held a READY block, and 1
otherwise. The deadline term alone starts a MAC only at phase 1,258, so a
1 is possible only with m at phase 1,260. A decision at phase 1,258 that
finds every user READY gives 0, although the MAC starts at the deadline.
While samples keep the spacing of section 8.1, every partition's registered
``fft_done`` is high from phase 1,065, so a 1 always comes from a user. A
partition is late only when a strobe finds its FFT engine still running,
that is, when strobes come less than 1,064 cycles apart (section 10). The
table gives the bit for a last user whose pair-127 word is accepted at phase
t, with every other user READY early.

.. list-table::
   :header-rows: 1
   :widths: 24 16 14 46

   * - Acceptance phase t
     - m
     - STATUS[16]
     - Last user's block
   * - 1,254 or earlier
     - t + 5, 1,067 at the earliest
     - 0
     - taken
   * - 1,255
     - 1,260
     - 0
     - taken, READY for the decision at phase 1,258
   * - 1,256 or 1,257
     - 1,260
     - 1
     - taken, READY only for the users taken in m - 1
   * - 1,258
     - 1,260
     - 1
     - word dropped and block discarded (section 7.4)

8.4 Left-out partitions and users
---------------------------------

The include mask of a MAC is decided in cycle m - 2, with m the cycle in
which ``mac_start`` is at the partition pins, and it holds for the whole
MAC. Partition a is summed when ``frame_ok[a]`` and ``fft_done[a]`` are high
in that cycle, its coefficient set is complete after every word accepted up
to cycle m - 3 (section 10), and CTRL.antenna_off[a] is 0 (section 11.2).
No coefficient word is accepted from cycle m - 2 on, so no later word can
change the set of a summed partition during the MAC.
A partition that is left out contributes nothing to S and is counted in its
field of EXCLUDE_COUNT. The mask, the users taken, ``frame_ok`` and whether
the MAC started at the deadline are recorded in STATUS, and the four FFT
exponents in EXPONENT. A user without a READY block is left out as given in
section 7.3.


9 Output backpressure and zero blocks
=====================================

Every MAC start takes the next of the two IFFT memories in turn, also for a
block that is then sent as zeros or lost with the queue full. A memory is
reused only after its block has been sent. If at a MAC start the block's
memory still holds a block that has not been sent completely, the new
block's sums are dropped. The output then sends 128 zero samples in its
place, in block order, so that the output sample count always matches the
antenna sample count.

Each block enters a queue of four records at its MAC start, as a memory
record or a zero record. The record being sent counts among the four until
its last sample is taken. A record whose last sample is taken in cycle m - 2
or earlier has left the queue, and freed its memory, for the MAC whose
``mac_start`` is at the partition pins in cycle m, and one taken later still
counts. When the queue is full at a MAC start, the block is lost and no zero
block is sent. The output sends the head record's 128 samples, at most one
per cycle, once its inverse transform is done (in cycle m for a zero
record). While ``out_ready`` is high, a record's samples are offered in
consecutive cycles. Its first sample is offered in the cycle after the last
sample of the record before it is taken, or five cycles after its inverse
transform is done when that is later (m + 1,722 for a transform done at
m + 1,717). Zero blocks and lost blocks are counted in the two fields of
OUT_DROP_COUNT. The despreaders normally take a sample in every cycle in
which one is offered. A block is dropped only after a stall of two block
periods (3,840 cycles) less the time from the MAC start to the first
sample (1,722 cycles), the 128 samples and the distance by which the MAC
start of a block with included partitions can move (from the end of the FFT
at phase 1,064 to the deadline at 1,260).


10 Coefficient sets
===================

A set holds the 768 words of one antenna (``coef_ant``) in address order,
0 to 767. Addresses 0 to 511 are coefficient words and 512 to 767 are weight
words. The sets of the four antennas are tracked separately, so their words
may interleave.

- A word with ``coef_addr`` = 0 starts a set for its antenna. A set in
  progress for that antenna is restarted and counted in COEF_DROP_COUNT.
- A word whose address is the antenna's next address continues the set.
- Any other word, including ``coef_addr`` above 767, is accepted, dropped
  and counted in COEF_DROP_COUNT. It aborts a set in progress for that
  antenna, and with none in progress it changes neither ``coef_ok`` nor the
  set.

Accepted words in order are sent on the down bus to the partition of
``coef_ant``. ``coef_ok[a]`` is 0 after reset and from the first word of a set
for antenna a, and becomes 1 when the 768th word of the set has been accepted
in order. Words of an aborted or unfinished set have already overwritten part
of the partition's memories, so the partition is left out of every block
(section 8.4) until a complete set has landed.

``coef_ready`` is registered. It is low in reset and from cycle m - 2, in
which the include mask is decided (section 8.4), to cycle m + 660, after the
MAC's last read at m + 645. The top finds in cycle m - 3 that the MAC will
be decided in the next cycle, from the registers whose flags decide it. It
does not read ``fft_done`` at the partition pins for this, since the
partition boundary is registered on both sides (section 14.4), and takes
every partition's FFT as done from phase 1,064, when the FFT ends. A
partition whose ``fft_done`` is still low then keeps ``coef_ready`` low from
phase 1,064, once every user whose USER_CTRL.user_off bit is 0 holds a
READY block, until the MAC starts.
That happens only when frame strobes come less than 1,064 cycles apart,
which antenna valids that break the sample spacing cause (section 11.2). The include mask takes the set state after every word accepted up to cycle
m - 3: a word with ``coef_addr`` = 0 accepted in cycle m - 3 leaves its
partition out of that MAC, and the 768th word of a set accepted in cycle
m - 3 lets it in. Words accepted up to cycle m - 3 leave the forwarding queue
in the first cycles of the MAC, before its first spectrum word, so a set
that is complete at the decision has landed before the MAC reads it. While CTRL.enable is 1 and no set is in progress for any antenna, it
is also low from phase 280 of a frame until that frame's MAC starts. A set
sent at full rate from phase 280 lands by phase 1,048, before the earliest
MAC start, which follows the FFT at phase 1,064 (section 6).
After a restart strobe, which has no MAC, that low time lasts to the cycle
in which the next strobe is at the partition pins, that cycle included.

After a core reset the top counts no frame until its first strobe, which is
a restart strobe, and takes the time before it as late in a frame without a
MAC. No MAC is owed and no strobe has been issued, so the restart strobe is
issued in the cycle after the CTRL write that sets CTRL.enable (section
11.1). For a write performed in access cycle A it is at the partition pins
in cycle A + 3. While no set is in progress for any antenna, ``coef_ready``
is low in that cycle A + 3 alone. It is high up to cycle A + 2, because
CTRL.enable reaches ``coef_ready`` through two registers, and again from
cycle A + 4 (phase 1 of the strobe's frame) to phase 279. A set in progress
keeps it high in cycle A + 3.

Otherwise ``coef_ready`` is high. A set can therefore start in the window
from the end of one MAC's reads to phase 280 of the next frame. A
source may still pause in mid set, and the set then only leaves its
partition out of the block whose MAC it straddles.


11 Enable and disable
=====================

11.1 Enable
-----------

CTRL.enable is 0 after a core reset. The coefficient sets can be loaded
while the canceller is disabled. A CTRL write that changes CTRL.enable from
0 to 1 makes the top issue the restart strobe and count antenna samples from
zero, so frame 0 starts with the first sample after the strobe. A write that
leaves CTRL.enable at 1 issues no restart strobe. A sample at the antenna
ports in cycle T is forwarded and counted only when CTRL.enable is 1 after
the writes performed up to cycle T. Clearing CTRL.enable therefore stops the
frame strobes, and it holds ``usr_ready`` low. A block whose frame strobe was
issued before is completed and sent, however soon CTRL.enable is set again.

The FFT that every partition starts on the restart strobe overwrites the
transform memory, so the strobe waits while the last frame still owes its
MAC, while a started MAC reads that memory and while the FFT of the last
strobe runs. It is issued in the first cycle in which CTRL.enable is 1, no
MAC is owed, the last MAC start lies at least 660 cycles back and the last
strobe at least 1,064 cycles back. It then reaches the partition pins at
m + 662, or 1,066 cycles after the last strobe, at the earliest. An owed MAC
starts at phase 1,260 at the latest, so the strobe comes at most 1,922
cycles after the last frame strobe. Antenna samples are
neither forwarded nor counted until it comes, and a CTRL.enable cleared
again before it cancels it. Software needs no least time with CTRL.enable
at 0. A restart realigns every partition (section 8.2), so the first block
after it is again 128 zero samples.

11.2 Antenna disable
--------------------

The operation and maintenance software takes a failed antenna branch out of
the antenna sum with CTRL.antenna_off, without a reset and without loading
the coefficients again. The field is 0 after a core reset. While bit a is 1,
partition a is left out of every MAC exactly as a partition without a
complete coefficient set (section 8.4). It is not summed, its STATUS bit is
0 and its field of EXCLUDE_COUNT counts the MAC. Its framing, its FFT and its
coefficient set go on as before, so ``frame_ok``, ``coef_ok`` and the
EXPONENT field of the partition keep their meaning. Clearing the bit takes
the partition back into the first MAC that the clearing write reaches (below)
at which its frame and set are complete.

A write to CTRL sets CTRL.enable and CTRL.antenna_off together, and
USER_CTRL.user_off is written on its own (section 11.3). The core
performs the write in one ``clk`` cycle (the access cycle, section 3.1 of
Moosilauke-FDIC Interface), and the include mask of a MAC is decided two
cycles before ``mac_start`` reaches the partitions. For a MAC whose
``mac_start`` is in cycle m (Moosilauke-FDIC Interface, section 2.3), a write
performed in cycle m - 3 or earlier reaches that MAC. A write performed in
cycle m - 2 or later, the cycle of the MAC start included, first reaches the
next MAC. A MAC that has started keeps its mask to its end. A write that
ends with ``apb_pslverr`` = 0 has been performed when ``apb_pready`` rises,
so every MAC whose ``mac_start`` follows that ``apb_pready`` by three ``clk``
cycles or more uses the new value. A write that ends with ``apb_pslverr`` = 1
(the core in reset) has no lasting effect. It is either not performed, or
performed in the cycles before the core reset, which then clears CTRL
(Moosilauke-FDIC Interface, section 4). STATUS[3:0], [11:8] and [16] and
EXPONENT[15:0] take the values of a MAC in cycle m - 1, STATUS[7:4] in
cycle m, and BLOCK_COUNT and EXCLUDE_COUNT count it from cycle m. The
software can therefore confirm the new mask in STATUS at the first MAC that
BLOCK_COUNT counts after the write's ``apb_pready``.

With all four bits set, every MAC sums nothing. S is then zero in every bin,
and each block is sent as 128 zero samples, at the normal block time. The
MAC, the inverse FFT and the output keep their timing, so block latency and
throughput do not change. Such a block uses its IFFT memory and its place in
the output queue like any other, so under output backpressure it is dropped
and counted as section 9 gives, and with ``out_ready`` high no block is
counted in OUT_DROP_COUNT. The sum
writes the bins of a block with no partition included in step with the
partitions' result streams, which every partition sends after each MAC
start, as it does for any other block. In release 1.0 it wrote such a block
on a count of its own, so that block 0, and any block whose partitions were
all left out, reached the output 397 cycles early (at m + 1,325). A
partition that is off may receive a new coefficient set at any time within
the rules of section 10. Its ``coef_ok`` then falls and rises as usual, and
once the bit is cleared it is summed again from the first MAC at which its
set is complete.

CTRL.antenna_off takes a branch out of the sum only. The branch's
``antN_valid`` still counts towards the frame strobe (section 8.1), so a
failed branch whose valid breaks the sample spacing of Moosilauke-FDIC
Interface, section 1.3, disturbs the framing of every antenna and cannot be
taken out this way.

CTRL.antenna_off was added in release 1.1 as an engineering change on the
routed release 1.0 top, and is part of the base RTL from release 2.0. The
ports, the pin order and the register map are those of release 1.0.

11.3 User disable
-----------------

The operation and maintenance software takes one user's regenerated spectra
out of the cancellation with USER_CTRL.user_off, without a reset and without
stopping the regenerator's stream. This serves a user whose regeneration is
known to be wrong, which would add interference instead of removing it. Bit
u of the field, USER_CTRL[4 + u], belongs to user u (Moosilauke-FDIC
Interface, section 3.2). The field is 0 after a core reset. While bit u is
1, user u takes part in no MAC:

- the MAC start does not wait for the user's READY block (section 8.3),
- the down bus carries zero for the user in every pair, exactly as for a user
  without a READY block, so every partition subtracts nothing for it,
- bit u of STATUS[7:4] is 0 for that MAC,
- the user's words are accepted and discarded at the port. They are not
  written, not counted and not held by the pair-127 hold.

``usr_ready`` follows the rules of section 7.4 for every word except that an
off user's pair-127 word is never refused by the hold. During the hold such a
word offered in cycle c is taken from cycle c + 1, as any other word, when
the bit is 1 after the writes performed up to cycle c, so an off user never
holds up the regenerator. A pair-127 word of a user whose bit is 0 after
those writes waits for the end of the hold as any such word does. An off
user's words reach no slot, so its slots never fill and it holds no stale
block when the bit is cleared. The slots of section 7 keep their rules. A block that the user completed before the bit
was set is taken at the next MAC start as section 7.3 gives, is not read,
is not counted in USR_LATE_COUNT and becomes FREE at the MAC end. A FILLING slot is discarded at the next MAC
start and counted in USR_LATE_COUNT, as for every user. Once the bit is
cleared, the user's words are written again by the rules of section 7.2. A
block of which no word was discarded while the bit was set goes on in its
FILLING slot when no MAC start came between, and a word that the slot does
not expect is dropped and counted in USR_DROP_COUNT. The user takes part
again from the first MAC that the clearing write reaches (below) at which it
holds a READY block, and until then the MAC waits for it as for any user.

The field is read at three points. At the port, the hold's exception for a
word offered in cycle c and the discard of that word when it is taken in
cycle c + 1 read one value, the bit after every write performed up to cycle
c. A word accepted in cycle t is therefore discarded when the bit is set
after every write performed up to cycle t - 1. The decision to start a MAC,
in cycle m - 2, reads the value after every write performed up to cycle
m - 3. The users that take part are fixed in cycle m - 1 from the value after every write performed up to cycle m - 2. A
USER_CTRL write performed in cycle m - 3 or earlier therefore reaches the
MAC whose ``mac_start`` is at the partition pins in cycle m in full, as a
CTRL write does for CTRL.antenna_off (section 11.2). A USER_CTRL write
performed in cycle m - 2 reaches the users that take part in that MAC, but
not the decision to start it. A bit set in m - 2 leaves its user out of a
MAC that waited for it. A bit cleared in m - 2 lets its user take part when
it holds a READY block, and otherwise the user takes part with X = 0. A
USER_CTRL write performed in cycle m - 1 or later, the cycle m included,
first reaches the next MAC. A started MAC keeps its users to its end, so a
bit set while the user's slot is IN_USE first reaches the next MAC.
STATUS[7:4] takes the users of a MAC in cycle m, one cycle after the other
STATUS fields (section 11.2). A 0 there is the same for an off user and for
a user without a READY block, so the software confirms the field by reading
USER_CTRL back. As for CTRL, every MAC whose ``mac_start`` follows the
``apb_pready`` of a USER_CTRL write by three ``clk`` cycles or more uses the
new value, and a write that ends with ``apb_pslverr`` = 1 has no lasting
effect (section 11.2). A core reset clears USER_CTRL.

CTRL and USER_CTRL are written in separate accesses, and each write reaches
the MACs that its own access cycle gives. Two accesses made back to back
are performed 16 to 19 ``clk`` cycles apart at 8.68 ns and 15 to 20 at
8.138 ns, because each passes the bridge's handshake (Moosilauke-FDIC
Interface, section 3.1). The cycle m - 3 of a MAC can therefore fall
between a CTRL write and a USER_CTRL write, and that MAC then takes the new
value of the first write and the old value of the second. Software that
must change both fields at one MAC makes both writes as soon as it sees
BLOCK_COUNT step. With samples at the nominal spacing the next MAC starts
at least 1,727 cycles after that step (1,855 at 122.88 MHz, section 17.3),
and
STATUS confirms both fields at the following step.

USER_CTRL can be written while CTRL.enable is 0, and a value written before
the CTRL write that sets CTRL.enable acts from the MAC of block 0. After a
core reset, software that keeps a user out writes USER_CTRL before it sets
CTRL.enable, repeats a write that ends with ``apb_pslverr`` = 1, and reads
USER_CTRL back (section 12.1). If CTRL.enable is set first, the user's
words reach its slots until the USER_CTRL write, its FILLING slot is then
discarded and counted in USR_LATE_COUNT, and a USER_CTRL write delayed past
a MAC start lets the user into that MAC.

With all four bits set, no user is waited for. The MAC starts at phase
1,067, three cycles after every partition has finished its FFT (section
8.3), and every block is W·Y alone, sent at the normal block time. With some
bits set the MAC starts no later than with none set. The latency of section
17.1 is counted as before, from the last word of the block's taken slots.
An off user's block is taken only when it was completed before the bit was
set, so its last word was accepted in the window of section 7.4, and the
bound holds.

USER_CTRL is added in release 2.1 as an engineering change on the routed
release 2.0 top, made in metal only with the top's spare cells (section
13.6). The field was first placed in CTRL[11:8]. That placement could not
be made on Metal1 to Metal4, so the field was moved to USER_CTRL, whose
write data and address bits the APB bridge of release 2.0 already captures
(section 13.7). CTRL[11:8] reads 0 and ignores writes, as in release 2.0.
The ports and the pin order are those of release 2.0. The register map is
release 2.0's with USER_CTRL added at offset 0x028, which release 2.0 left
unmapped.


11.4 Scratch register
---------------------

SCRATCH at offset 0x02C holds 32 bits that software writes and reads back
(Moosilauke-FDIC Interface, section 3.2). It controls nothing. The register
takes every bit of ``apb_pwdata``, so the bridge captures the whole write
word on both sides and every bit of it drives a register of the core. The
``clk``-side capture registers of the bridge (``acc_wdata[31:0]``) are then
sinks of logic that the base layers hold on Metal1 to Metal4, and a later
field that is made in the spare cells takes its write data from them
(section 13.7). SCRATCH is loaded in the access cycle of a write to word
11, through its own clock gate, and the core reset clears it.

12 Resets
=========

12.1 Reset domains
------------------

The design has two resets, one for each clock. Both are asserted
asynchronously. Each is released through its own two-stage synchronizer
(``fdic_reset_sync``), which passes the raw reset port through when
``test_mode`` is 1. The core reset is then carried by two more pipeline
stages, so that the top's logic and the four partitions' ``rst_n`` pins leave
reset in the same cycle, four to five ``clk`` cycles after ``rst_n`` rises.
Data-path registers have no reset. The effect of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - ``rst_n`` (core)
     - ``presetn`` (APB)
   * - clears
     - every control register of the ``clk`` domain in the top and the
       partitions: registers to their reset values (CTRL.enable = 0,
       USER_CTRL = 0, SCRATCH = 0), frame counts, spectrum slots (all FREE), set state (``coef_ok`` = 0), the
       output queue, the core side of the APB bridge
     - the access state of the bridge's ``pclk`` side, through a
       synchronizer, two ``pclk`` edges after assertion
   * - keeps
     - SRAM contents, which are not summed again before they are rewritten,
       because ``frame_ok`` and ``coef_ok`` are 0
     - the registers, CTRL, USER_CTRL and SCRATCH among them, the core side
       of the bridge with the request and acknowledge toggles, and the whole
       canceller, which keeps running
   * - ports while asserted
     - ``usr_ready``, ``coef_ready`` and ``out_valid`` low, APB accesses
       end at once with ``apb_pslverr`` = 1
     - ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` low
   * - release
     - synchronous to ``clk``, then the pipeline
     - synchronous to ``pclk``

The APB reset reaches the bridge's access state through a synchronizer, and
no register of either side changes at the edge at which ``presetn`` falls. An
access that the ``pclk`` side has sent to the core is therefore performed
once, whole, and its answer is discarded, and the side captures no new access
until that access is acknowledged. The core side and the toggles follow the
core reset alone, so the two sides stay in step across an APB reset. The
``pclk`` side also sees the core reset through one more register, so the APB
outputs change only at ``pclk`` edges, except that ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` fall as ``presetn`` is asserted.

No port accepts a transfer while the logic behind it is in reset. After a
core reset the coefficient sets must be loaded again and CTRL.enable set.
USER_CTRL, which the core reset clears, is written again before CTRL.enable
is set when a user is to stay out (section 11.3). An APB reset keeps CTRL and
USER_CTRL, so the canceller runs on with the same users. The outcome of an APB access at each reset is given in Moosilauke-FDIC
Interface, section 4.

12.2 Minimum length
-------------------

Each reset must be asserted for at least 100 ns with both clocks running.
That is 4 ``pclk`` cycles, and 12 ``clk`` cycles (104.2 ns) at 8.68 ns or
13 (105.8 ns) at 8.138 ns, where 12 cycles last only 97.7 ns. The
registers of the ``clk`` domain are cleared at the assertion, and the
longest sequence that a reset must clear is the APB bridge's handshake,
with two synchronizer stages in each direction (two ``clk`` and two
``pclk`` cycles, 67.4 ns at 8.68 ns and 66.3 ns at 8.138 ns), and 100 ns
covers it with margin. Both resets may be asserted together or apart, in
any order.


13 Floorplan
============

13.1 Die
--------

The die is a 1.25:1 rectangle of 3,100 x 2,480 um (7.69 mm²). The north,
east and west edges abut neighbors and carry no pins. Every signal pin is on
the south edge, in the order and at the positions given in Moosilauke-FDIC
Interface, section 1.2. The regions are placed as below, with the origin at
the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - Region
     - Place
     - Size (um)
   * - top strip
     - y 0 to 696, full width
     - 3,100 x 696
   * - ``u_part0``, ``u_part2``
     - origin (10, 696) R0, origin (1,570, 696) MY
     - outline 1,520 x 867
   * - ``u_part1``, ``u_part3``
     - origin (10, 1,603) R0, origin (1,570, 1,603) MY
     - outline 1,520 x 867
   * - column channel
     - x 1,530 to 1,570
     - 40 wide
   * - row channel
     - y 1,563 to 1,603
     - 40 wide

The die width is 10 + 1,520 + 40 + 1,520 + 10 = 3,100 um and its height is
696 + 867 + 40 + 867 + 10 = 2,480 um. The width is fixed by the two
partition columns and by the top's SRAM row (2,974.62 um, section 13.4), so
the die kept its size when the partitions were made smaller (section 13.2)
and the top strip took the height they gave up. Antennas 0 and 1 come in at
the west end of the pin order, so their partitions sit in the west column.
Mirroring the east column puts every partition's ``clk`` pin on the column
channel.

13.2 Partition size
-------------------

The partition core is set by a starting utilization of 53 %, counted over the
core. The macro areas come from the PDK's LEF sizes. The cell area is that of
the first synthesis netlist (R01) with its scan flops swapped in, tie cells
excluded. They add up as below.

.. list-table::
   :header-rows: 1
   :widths: 46 22 10 22

   * - Item
     - Size (um)
     - Count
     - Area (um²)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - 2
     - 192,533.3
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 1
     - 150,102.4
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 1
     - 49,488.5
   * - four SRAMs
     -
     - 4
     - 392,124
   * - standard cells, with scan flops (R01)
     -
     -
     - 281,103
   * - total
     -
     -
     - 673,227

The core needs 673,227 / 0.53 = 1,270,240 um², and 1,500 x 847 um is taken.
The width follows from the two two-port macros side by side (1,405.66 um). A
10 um margin gives the outline of 1,520 x 867 um. The floorplan check
measures 53.3 % at the start of placement (R03). The first floorplan, a core
of 1,500 x 940 um sized from the cell estimate of section 13.5, started at
48.9 % (R02), and the core was resized after it.

13.3 Partition layout
---------------------

The sample and transform memories are placed side by side along the north
edge (R0, pins facing south), and the FFT engine lies in a band below them.
The coefficient and weight memories form a second row below that band, also
facing south, with its top at y = 440 um in core coordinates as placed. That
row is 1,201.12 um wide, so 299 um of the core width remain. A gap of 250 um
is kept on the east side, next to the clock pin, for the antenna path and the
transform memory's read path. The coefficient memory stands 9.6 um off the
core's west edge, which leaves a 38.72 um channel between it and the weight
memory. The channel has no rows, so it holds neither cells nor supply vias,
and placement keeps out of its south mouth beside the coefficient memory.
Global routing gives Metal2 its whole capacity over the channel. The logic band below the second row holds the
MAC and the boundary registers, next to the pins. The signal pins are on
Metal4 on the south edge. ``clk`` is on Metal5 at the middle of the east
edge, 433.5 um above the outline's lower edge. Signals use Metal1 to Metal5.
The abstract obstructs Metal1 to Metal5 fully and TopMetal1 only at the
partition's own straps.

13.4 Top strip
--------------

The four top SRAMs stand in one row along the south edge, mirrored (MX) so
that their pins face north into a logic band that borders the near
partitions' pins. The row is 2 x 784.48 + 2 x 702.83 = 2,974.62 um wide and
at most 191.34 um tall, which leaves a logic band of about 500 um in the
696 um strip. The top's own logic is 13,192 cells (R01). The top's 368 pins are
on TopMetal1, pin k at x = 52.80 + 8.16 k um, so that each has a TopMetal1
track straight north over the SRAM row. The far partitions (``u_part1``,
``u_part3``) are reached straight north over the near ones on TopMetal1,
landing on their pins in the row channel. The 1,500 um core width holds 457
TopMetal1 tracks at the 3.28 um pitch for a partition's 154 south-edge
signals. Each output of a far partition is buffered where its wire leaves
the near partition, 5 um below that partition's south edge, so that the far
pin drives only the 0.9 mm across it, within the 0.3 pF limit of the
partition's timing view (R16). The channels are plain.

13.5 Size
---------

The first synthesis (R01) gives the counts below at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Level
     - Cells
     - Cells without buffers and ties
     - Registers
   * - ``fdic_part``, two lanes, each
     - 19,707
     - 19,303
     - 1,726
   * - ``fdic``, own logic
     - 13,192
     - 12,785
     - about 3,250
   * - whole design
     - 92,020
     - 89,997
     -

The estimate before synthesis was 18,000 cells per partition and 86,000 in
all. One MAC lane alone synthesizes to 6,077 cells (R01), so a third lane
would give about 25,800 cells per partition and about 116,000 in all. Two
lanes are the nearer to the estimate, and ``LANES`` = 2 is set. The RTL
accepts no other value, and a third lane is not implemented.

13.6 Spare cells
----------------

Both levels carry groups of spare cells, so that a logic change can be made
in metal alone. The groups are sized for the two changes that are most
likely. The first is a register field with its decode and read multiplexer,
as CTRL.antenna_off was in release 1.1. That change needed 37 functional
cells: 12 flops, 4 load multiplexers, 4 AND-OR read terms, 5 decode gates,
6 gates in the mask and sum control paths, 4 port buffers and 2 ties. The
second is a gate added to a control path, such as a qualifying term on an
enable or a mask, often with an inverter for its polarity.

A group therefore holds one register bit with its load multiplexer and read
term, a share of the decode and one control-path gate, as below. The flop
has both outputs, so a read of either polarity needs no inverter. A group
takes 161.5 um², of which 21.8 um² are ties.

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 54

   * - Kind
     - Cell
     - Count
     - Use in a change
   * - flop
     - ``sg13g2_sdfrbp_1``
     - 1
     - register bit, scan flop with reset
   * - mux2
     - ``sg13g2_mux2_1``
     - 1
     - load multiplexer of the bit
   * - aoi21
     - ``sg13g2_a21oi_1``
     - 1
     - read term (AND-OR)
   * - oai21
     - ``sg13g2_o21ai_1``
     - 1
     - read term or qualified enable
   * - nand2, nor2
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 1 each
     - decode, control-path gate
   * - inv_a, inv_b
     - ``sg13g2_inv_1``
     - 2
     - polarity
   * - buf
     - ``sg13g2_buf_2``
     - 1
     - port or long-wire buffer
   * - tielo_a, tielo_b, tiehi
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3
     - tie-offs of the group

Most groups stand on a regular grid of each level's own pitch, centred on
the rows that lie outside exclusive regions. A grid point is used where two
adjacent rows hold the group clear of the SRAMs, their halos, the SRAM
channels kept free of cells, the top's clock channel and the cells fixed at
the floorplan, and is left out otherwise. At the top the grid therefore
covers the strip alone, since the channels hold only the H-tree. The top
also holds four groups of ``pclk`` beside the APB bridge, on the grid line
nearest the ``pclk`` registers (y = 260.82 um) and midway between the grid's
columns, at the four midpoints nearest those registers (x = 2,030 to 2,780
um). The band of the bridge and the register file thus holds a group every
125 um, which a wire can span within the antenna bar of the spare plan
(section 13.7.2). The spare cells must not exceed 2 % of their level's
standard-cell area. The table gives count, pitch and area of each routed
level of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 12 14 30

   * - Level
     - Pitch (um)
     - Groups
     - Cells
     - Area (um²)
     - Share of cell area
   * - ``fdic_part``
     - 150 x 150
     - 24
     - 288
     - 3,876
     - 1.19 % of 324,983 um² (release 2.0, unchanged)
   * - ``fdic``
     - 250 x 160, and 4 of ``pclk``
     - 40
     - 480
     - 6,459
     - 1.69 % of 382,866 um²

The top's register file takes changes of release 1.1's size. With 12
columns 250 um apart and 3 lines 160 um apart across the 3,080 um strip,
every 1,000 um of the strip holds 12 groups, so such a change finds its 12
flops within 500 um of its centre. The partition has no register file,
and its likely changes are control-path gates and single status bits. Its
four copies multiply the cost of each group, so its grid is set for gates,
with 106 um from the centre of a grid cell to its nearest group (148 um at
the top). At either level no row site lies more than 200 um from a group,
the farthest being at the core's corners.

Each group has two tie-low cells and one tie-high cell, each driving at
most eight pins, which is the fanout limit of the library. The flop's reset
and the single-input cells are tied high, and every other input, the flop's
D included, is tied low. Every output is left open, except the flop's Q.
The cells are placed on the rows' sites after the first global placement and
fixed there, so later placement, repair and the clock tree leave them in
place. The gates and ties are dont_touch. The flop is not, because a
dont_touch sink stops the tree builder.

The flop's clock pin is on the clock tree. A grid group's flop joins the
clock port of the nearest register, traced back through any clock gate. At
the top the two grid groups east of the bridge (``spare_g11`` and
``spare_g23``) take ``pclk`` that way, and every other grid group of both
levels is on ``clk``. The flop of a ``pclk`` group joins ``pclk``. The tree
builder balances each flop with its clock's other sinks, on a leaf that no
clock gate drives. A tied clock pin would leave an
unclocked register, and a change would then need a new wire from a leaf at
the depth of its neighbours, which is the rule that release 1.1's change had
to meet for the flat skew. The flop is also stitched into its clock's scan
chain by its place, with its scan enable on ``scan_en``, as every other flop
is, so the ``pclk`` spares are links of chain 8. Because its reset is tied,
no chain ends on it. A change that takes a spare flop does the following.

- It takes a flop on a leaf of its register's clock, so a ``pclk``
  register takes one of the six ``pclk`` spares at the top.
- It keeps the clock leaf. A register that the RTL clocks through a clock
  gate takes the group's multiplexer as its load enable instead, selected
  by the gate's enable (section 13.7).
- It moves the reset from the tie-high cell to the reset net of the
  neighbouring register of the same domain, or leaves it tied for a register
  without reset.
- It moves D from the tie-low cell to the new logic, through the group's
  multiplexer where the bit has a load enable, and adds the new loads to Q
  or Q_N.
- It leaves SCD, SCE and Q's chain link as they are, so that the chain keeps
  its length and order.

Spare cells are named ``spare_gNN_KIND``, where NN is the group number and
KIND is one of the kinds in the table above. The grid groups are counted
from the south-west corner west to east and line by line northward, and the
``pclk`` groups follow them, west to east (``spare_g37`` to ``spare_g40``
at the top). A tie's output net takes the tie's name with ``_net``
appended. A metal-only change keeps every cell and place, so the sign-off's
frozen check holds the base layers and the clock tree and needs no
exception for the spares that it rewires, whose connections it does not
freeze. A change that also moved or resized a spare would list it by these
names in the check's exception, with its reason (for example
``except = ["spare_g07_*"]``). Each level's layout writes a report that
lists every spare cell with its cell, place, group and clock net. The
partition's abstract and timing views hold no cells, so the report of the
routed partition lies beside them, and the hand-off carries both reports.


13.7 Spare plan
---------------

A metal-only change redraws Metal1 to Metal4 and Via1 to Via3 of one level
and keeps every cell, place, clock wire and layer from Via4 up. Before any
layout run, the spare plan maps the change onto named spare cells of the
routed level, checks it against the rules below and counts what the layout
stage will route again. The base layers of release 3.0 are laid out so that
the changes most likely after it meet these rules.

13.7.1 Base layers of release 3.0
.................................

Release 2.1's change showed three limits of release 2.0's base layers, each
of which would have blocked a field in a write-data bit that the bridge did
not capture. Release 3.0 removes them, and the table below gives what its
base layers hold for a later change, as measured on the routed top (E05).

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Item
     - Base of release 3.0
     - Measured on the routed top
   * - write data
     - SCRATCH at 0x02C reads and writes all 32 bits, so the bridge
       captures every ``apb_pwdata`` bit in ``hold_wdata`` on ``pclk`` and
       in ``acc_wdata`` on ``clk``, and both are read
     - every pin of the 32 ``acc_wdata`` nets is reached on Metal1 to
       Metal4, and bit 10 also runs on Metal5
   * - unread inputs
     - ``apb_paddr[1:0]`` and ``apb_penable`` each end on a diode
       (``sg13g2_antennanp``) in the lowest row north of its pin, fixed at
       the floorplan, so the router takes the net from its TopMetal1 pin
       down to the diode's Metal1 pin
     - each of the three nets is wired from TopMetal1 to Metal1 and ends on
       its diode's pin
   * - ``pclk`` spares
     - four groups between the grid's columns beside the bridge, and two
       grid groups east of it, their flops on ``pclk`` leaves and in chain 8
     - six spare flops on ungated ``pclk`` leaves, chain 8 of 93 flops
       passes the scan shift check, chain balance 412 to 413 and 93
   * - gated registers
     - a new register behind a clock gate takes an ungated spare flop and
       its group's multiplexer as the enable (13.7.2)
     - every spare flop on an ungated leaf
   * - spare share
     - at most 2 % of each level's cell area
     - 1.69 % at the top, 1.19 % in the partition

One more rule holds for these base layers. Metal5 over the APB bridge, the
register file and the output stage is closed to signals by routing
obstructions, from the south edge of their cells to five rows beyond their
west, east and north edges, apart from the clock trunk's own track and 1.5
Metal5 pitches on either side of it. The nets that a change of the register
map draws again then keep to Metal1 to Metal4 there, and the top's clock
tree takes TopMetal1 above that logic. Without the rule, the first layout
at 8.138 ns took ``u_apb_bridge.hold_write`` onto Metal5 and blocked the
top's planning case (R15). With a band of two rows either side of the
trunk, and with no margin round the logic, the bridge's read data and error
nets took Metal5 and blocked it again (R17).

The netlist still reads none of the three unread inputs, so sign-off's
unread-input allows for them stay. The diodes are cells of the layout alone.
A change that reads one of these ports joins the port net on Metal1 to
Metal4 at the diode, and the diode protects the gates that the change hangs
on it.

13.7.2 Rules of the plan
........................

The plan reads the level's routed netlist, DEF, spare report, Liberty, cell
LEF, technology LEF and the kit's rule values, and a description of the
change: its new cells by kind, each pin with the net that it joins, and the
existing pins that it moves. A net of the change is named by a register and pin, a port, a clock
gate's pin, a function of named nets or the select of a register word. The
plan finds a select as two nets of the address decode, or two and a third
of the other value, that hold one value at that word alone of all 1,024
addresses. Each new cell first takes the free spare of its kind nearest to
the cells that it joins, and a cell that belongs with a flop or gate takes
that cell's group. The groups are then exchanged by annealing until the
fewest wires exceed the antenna bar, and the wires still above it are split
by stages (13.7.2, antenna estimate). Where a gate pin is still above the
bar, or a net that the layers rule refuses crosses a rewired spare pin, the
plan searches further in a fixed order: another free spare of the cell's
kind nearest the wire's other end (inside its group for a cell that belongs
with another), the cell's group moved as a whole to a group near that end,
and another pairing of the word's decode nets of the same polarity. Each
trial is mapped and split again in full and judged by the layers, fanout
and antenna rules. The trial with the fewest refused nets is kept, then the
one with the least antenna excess and the fewest stage cells, until no net
is refused or no trial does better. The plan is deterministic, so the same
inputs give the same mapping. It ends PLAN OK only when every rule below
holds, and otherwise PLAN BLOCKED with each cause.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Rule
     - A mapping is refused when
   * - layers
     - a net that loses a pin, and is therefore drawn again, has wiring
       above Metal4, or a net beside a rewired spare pin that must give
       way has such wiring
   * - pins
     - it rewires a clock, scan-data, scan-enable or clock-gate pin, or
       reads a port whose net reaches no cell pin below Metal5
   * - clock
     - a new register takes a spare flop of another clock, or a flop whose
       clock pin a clock gate drives, or a flop whose chain holds flops of
       another clock
   * - enable
     - a register that the RTL clocks through a gate has no load
       multiplexer selected by that gate's enable net
   * - fanout
     - a net would drive more than 8 pins
   * - antenna
     - a gate pin's estimated antenna ratio exceeds 170, 85 % of the PDK's
       limit
   * - function
     - a pin of the changed netlist that the description names differs
       from its given function on 256 random vectors, with addresses at
       and one bit from the new word and every register a free input

A net that only gains pins keeps its wires, Metal5 included, and takes a
branch on Metal1 to Metal4 from one of its pins. A nand2 may stand on an
o21ai and an inverter on a nor2 or an a21oi, the inputs left out keeping
their tie-low.

Clock gates are not given free pins on their leaves. The sign-off's frozen
check holds the clock tree, so a metal-only change may not move a clock pin
onto a gated leaf or add a load to a leaf net, and a free pin there could
not be used. A spare flop instead stays on its own ungated leaf, which the
tree builder has balanced with its neighbours, and its group's multiplexer
holds the bit while the gate's enable is low, which gives the same function.
The flop is then clocked in every cycle, which costs the power of one flop
a bit, and the multiplexer lies in the bit's data path.

The antenna estimate follows the PDK's rule Ant.b, the ratio of the
cumulative metal area on Metal1 to TopMetal2 to the gate area that it
connects, with a limit of 200 and no diode. For each gate pin that a new or
redrawn wire reaches, the plan takes the rectilinear route length from the
driver along a spanning tree of the net's pins, or from the nearest pin for
a branch of a kept net. It multiplies the length by 0.20 um, the default
width of Metal2 to Metal4 in the technology LEF, and divides by the pin's
gate area from the cell LEF. The driver's diffusion is not counted, because
the strict check counts it only from the layer on which the driver joins,
and the estimate is therefore an upper bound. On the routed top of release
3.0, the layout's own antenna check reads more than 120 without a diode at
57 gate pins. The one of them above this estimate is on a net of the clock
tree, whose wires are twice as wide, and a change routes no clock net. On
the 741 two-pin nets whose estimate exceeds 100 the check reads at most 0.75
of the estimate, and 0.08 on average. Release
2.1's rewired spares read up to 172.23 in the strict check (86.1 %), and
the estimate of such a wire lies above its measured ratio, so the rule
refuses it.

The bar allows about 205 um of wire to a 0.24 um² gate and 181 um to a
spare buffer's input, against 250 um between the grid's columns. The
``pclk`` groups therefore stand between the columns beside the bridge. A
wire that still exceeds the bar is split by a stage from the free spares: a
buffer, a multiplexer whose tied select passes A0, or two inverting cells
of one group in series. A stage is taken only where both parts of the wire
come under the bar, a single cell before a pair and then the one nearest
the middle. Every stage cell is counted with the change's cells and listed
in the report. A via adds less than 0.2 to the ratio, under Ant.d's own
limit of 20.

13.7.3 Planning cases
.....................

Each level has one planning case, a change that the plan maps onto the
routed level of release 3.0 with no layout run (``make eco-plan``). Both
must end PLAN OK on Metal1 to Metal4. The changes are described in data
files that the plan reads (``eco/plans``), each with the function of the
pins that it changes.

At the top, a misaligned access ends with an error. A new register ERR_CTRL
at 0x030 (word 12) holds ``align_check`` in bit 8, reset to 0 by the core
reset and read back there. While ``align_check`` is 1, an access whose
``apb_paddr[1:0]`` is not 0 writes nothing and ends with ``apb_pslverr`` =
1. The case needs a write-data bit above bit 7 (``acc_wdata[8]``), a new
decode (word 12), a new ``pclk`` register and two unread inputs, as below.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Cells and nets
   * - ``hold_aligned``, ``pclk``
     - flop of a ``pclk`` group and its multiplexer, selected by the enable
       of the bridge's hold gate, loaded with the NOR of ``apb_paddr[1:0]``
   * - ``align_check``, ``clk``
     - flop and multiplexer, loaded from ``acc_wdata[8]`` by the write
       strobe of word 12, reset by a core reset net of CTRL.enable's source
   * - decode and strobe
     - select of word 12 from two decode nets and a third, with an inverter
       and a buffer, and the write strobe with its buffer
   * - read
     - ``core_rdata[8]`` ORs in ``align_check`` at word 12
   * - error
     - word 12 taken out of the unmapped addresses, ORed with a misaligned
       access while ``align_check`` is 1, and held in a spare flop with its
       multiplexer on the result gate's enable, which ``answer_err`` reads
       in place of ``core_err``
   * - write suppression
     - ``acc_write`` is loaded with ``hold_write`` AND NOT
       (``hold_aligned`` low AND ``align_check``)

``hold_aligned`` is held from the access's capture to its answer, as
``hold_write`` is, and the ``clk`` side reads it as it reads ``hold_write``.
The sign-off configuration that goes with the change lists it with the
qualified crossings of the bridge. ``core_err``'s own D net runs on Metal5,
so the error is held beside it rather than moved onto its D pin.

In the partition, a quiet window is left out. A window in which the I and
Q of every sample stay within -256 to 255 (``window_peak[14:12]`` = 0 at the
frame strobe, since the peak holds each 12-bit magnitude in its bits 14:4)
sets ``frame_ok`` to 0, so the top leaves that partition out of the
MAC and counts it in EXCLUDE_COUNT (section 8.4), as for an incomplete
window. This serves an antenna whose receiver has failed, whose spectrum
would add noise to the sum. The case is a qualifying term on ``frame_ok``'s
load, ``frame_ok`` <= ``window_ok`` AND (``window_peak[14:12]`` not 0),
taken while ``frame_q`` is 1. It is made in gates alone (one nor2, three
nand2 and three inverters), reads the peak bits at the D pins of
``u_ctrl.fft_in_peak[14:12]``, and changes every partition instance alike.

The table gives the plan's figures for both cases on the integrated routed
levels of release 3.0. On the top, the search moves the first gate of the
word 12 select from the nand2 of group 9 to the o21ai of group 37, beside
the driver of its long decode net. Both cases also end PLAN OK on the
routed levels of E05.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Top, ERR_CTRL.align_check
     - Partition, quiet window
   * - cells of the change, stage cells
     - 21, 4
     - 7, 3
   * - spares by kind
     - 3 flop, 4 mux2, 2 nand2, 4 oai21, 3 nor2, 2 aoi21, 4 inv, 3 buf
     - 3 nand2, 1 nor2, 5 inv, 1 buf
   * - groups
     - 4 of 40
     - 4 of 24
   * - distance to the joined logic
     - 4 to 254 um, 71 um on average
     - 4 to 147 um, 54 um on average
   * - nets touched (new, drawn again, branched)
     - 52 (23, 15, 14)
     - 21 (10, 7, 4)
   * - nets routed again, with those beside rewired pins
     - 63
     - 23
   * - worst antenna estimate
     - 155.1 (77.5 %)
     - 169.6 (84.8 %)

13.7.4 Release 2.1
..................

Release 2.1's USER_CTRL.user_off (section 11.3) was first placed in
CTRL[11:8] and mapped onto the routed release 2.0 top (E03). Its write data
enters on ``apb_pwdata[11:8]``, which release 2.0 did not read, and each
unread input was only a pin on TopMetal1 with no via below it. Reaching one
needed TopVia1, Metal5 and Via4, so the change would have taken 10 mask
layers against the 7 of a metal-only change. The field was therefore moved
to USER_CTRL at 0x028, in bits [7:4], whose write data and address the
release 2.0 bridge already captured, and mapped onto 45 spare cells in 10
groups, with 122 nets routed again (E04). Release 3.0 holds the field in
its RTL.

13.7.5 Limits that remain
.........................

- No port can be added or moved, and no output can be driven that the
  layout does not drive, so a change reads and drives only the existing
  ports.
- Six spare flops of ``pclk`` serve a change of up to six new ``pclk``
  registers. A larger one takes flops that change their clock and chain,
  which shift mode cannot take, because hold between the clocks is not
  timed there.
- A net that runs on Metal5 or above cannot lose a pin, so a change whose
  logic must move such a pin takes a spare register or gate beside it, as
  the error of the top's planning case does.
- The antenna bar limits a wire to about 200 um. Outside the band of the
  bridge and the register file the groups stand 250 um apart, so a change
  that spans them there needs a stage in each gap.
- The plan does not time the new paths. They are timed by the layout stage
  of the change, before and after its routing, and that stage must keep the
  wires of the nets that only gain pins.
- A change in the partition makes a new partition GDS and changes all four
  instances, and the partition has no ``pclk`` and no register file, so its
  changes are limited to gates and status bits on its existing outputs.


14 Clocks and clock tree
========================

14.1 Clocks and modes
---------------------

The clocks and modes are these. Timing is closed at the slow corner
(1.08 V, 125 °C) with 5 % OCV, and hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 18 28 54

   * - Name
     - Kind
     - Value
   * - ``clk``
     - core clock
     - 8.68 ns (115.2 MHz) or 8.138 ns (122.88 MHz, section 20), setup
       uncertainty 0.26 ns, hold 0.05 ns
   * - ``pclk``
     - APB clock, asynchronous to ``clk``
     - 25.0 ns (40 MHz)
   * - ``func``
     - mode
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - mode
     - ``test_mode`` = 1, ``scan_en`` = 1, both clocks 40 ns (25 MHz)

Every crossing between ``clk`` and ``pclk`` uses a two-stage synchronizer
(``fdic_sync2``) or data qualified by a synchronized signal, and is bounded by
a maximum delay of one core period. After the 0.26 ns uncertainty and the
5 % derate, (period - 0.26) / 1.05 of logic and wire remain in a ``clk``
cycle, 8.02 ns at 8.68 ns and 7.50 ns at 8.138 ns (section 20.2). The
slow-corner clock-to-output of the SRAMs is about 5.3 ns (256x32) and 6.5 ns
(512x64). Each read is therefore captured in a register beside the macro with
no logic in between. For the 512x64 macro, period - 0.26 - 1.05 x 6.5 ns
remain for the wire, the register's setup and the clock skew, 1.60 ns at
8.68 ns and 1.05 ns at 8.138 ns. Every register bank with a common enable
is clocked through a clock gate (``fdic_clock_gate``, ``sg13g2_slgcp_1``),
whose test enable is ``scan_en``.

14.2 H-tree
-----------

The H-tree runs on Metal5 and TopMetal1 from the ``clk`` pin to one tap per
partition and to the top's own branch. The ``clk`` pin is at x = 2,876.16 um,
1,326 um east of the column channel's center line (x = 1,550). The trunk
therefore first runs west along the strip on Metal5, buffered, to the column
channel, and then north on TopMetal1 to the crossing of the two channels at
(1,550, 1,583). That leg is common to every register, so it adds insertion
delay but no skew. Two equal arms of 453.5 um run north and south in the
column channel to the height of the partitions' clock pins (y = 1,129.5 and
2,036.5, each origin plus 433.5), and stubs of 20 um reach the four pins at
x = 1,530 and 1,570, which are the taps. The top's registers and SRAMs hang on
a separate branch from the trunk, built by the tree builder and balanced to
the tap arrival plus the partition's internal insertion delay from its timing
view. The branch is balanced at its root by delay buffers when it reads
early. When it reads more than 0.075 ns late on the placement estimate, each
arm instead gets the same buffer at its end, which delays all four taps
alike and leaves their spread unchanged.

14.3 Skew budget
----------------

The clock tree is built to the targets and budgets below. The budget counts
5 % OCV on the branches that a partition register and a top register do not
share.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Item
     - Target
     - Budget
   * - insertion delay, pin to any register
     - at most 5.1 ns
     - unshared part at most 3.0 ns, so OCV adds at most 0.3 ns of skew
   * - tap arrivals, slow and fast corner
     - within 100 ps
     - 0.1 ns
   * - skew inside a partition, gated branches included
     -
     - 0.2 ns
   * - top branch against tap plus partition insertion
     -
     - 0.1 ns
   * - flat skew, all registers
     - at most 0.7 ns
     - 0.3 + 0.1 + 0.2 + 0.1 = 0.7 ns

Hold across the partition boundary loses about 0.3 ns to OCV on the unshared
branches, which is repaired at the boundary registers. Hold buffers must stay
under 10 % of the cell area.

The chip times the top's inputs against the mean clock arrival of every
register of the die, and at the fast corner that mean lies before the mean
of the top's own registers, from which the top's constraints count. The
layout therefore repairs the hold of the ``clk`` inputs as if they changed
0.1 ns before the mean arrival, which the constraints themselves do not
ask. On the first layout at 8.138 ns the hand-off model read -0.005 ns of
hold at ``ant0_data[3]`` at the fast corner, where the top's own view read
+0.065 ns (S13).

14.4 Partition budgets
----------------------

Both sides of the partition boundary are registered. The partition's
constraints count every port delay from the mean clock arrival at its own
registers, and the budgets are as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Inputs
     - Outputs
   * - setup
     - valid half the period (4.34 ns at 8.68 ns, 4.069 ns at 8.138 ns)
       after the mean arrival
     - valid half the period after the mean arrival
   * - hold
     - may change at the mean arrival (0 ns)
     - hold their value 0.3 ns after the mean arrival

The top's registers that capture a partition output sit up to 0.1 ns after
the partition's registers on the tree (14.3). OCV on the unshared branches
adds about 0.07 ns at the fast corner, and the capturing register's hold time
and the 0.05 ns uncertainty follow. A zero output hold would leave the top no
room, so the outputs are held 0.3 ns. Flat timing splits every boundary path
of each placed instance at these points, for setup and hold in both modes at
both corners, and each side must have positive slack. The boundary lies at
the driver of the net that crosses it, so the wire counts on the receiving
side.

Through the partition's timing view the top sees only the whole path from
its register to the partition's, which has some 3 ns to spare, so its
repair would leave the top's share long and the partition's budget side
short. The top's constraints therefore bound every path into a partition
input (antenna data, the down bus, ``frame``, ``mac_start`` and ``rst_n``)
to half the period less 1.34 ns (3.0 ns at 8.68 ns, 2.729 ns at
8.138 ns) from the launching clock edge, without clock latency. With the
view's setup at the pin, at most 0.45 ns, this leaves the top 0.9 ns or
more of its half period. Flat timing leaves the bound out and times the
whole path.

At ``rst_n`` the view's setup at the pin is the partition's own reset tree
from the pin to its registers' recovery checks. Built to half a period, that
tree took 2.5 ns in release 3.0 and gave the pin 1.7 ns of setup, which left
the top's release path +0.114 ns under the bound at 8.138 ns (T01). The
partition's constraints therefore give ``rst_n`` a late arrival, the period
less 2.0 ns after the mean clock arrival, which holds the reset tree to about
1.3 ns and leaves the top's release path its half period. The budget of
``rst_n`` in flat timing stays half the period on each side.

14.5 Antennas at the partition boundary
---------------------------------------

The top's nets into the far partitions cross the die on TopMetal1 and come
down in the row channel, so the partition cannot rely on a diode at the top.
Every partition input has its own antenna diode beside the gate nearest its
pin, and the abstract gives each pin the gate and diffusion areas of its net
inside, so that the top's repair and check work from true values. The top
places a diode at every top gate that a partition output drives.


15 Power grid
=============

The partition grid uses Metal1 rails, Metal5 straps across the SRAMs' upright
Metal4 supply pins, and TopMetal1 straps, which are the partition's supply
pins. Each rail joins a TopMetal1 strap through four cuts a layer, which
carry more than the rail itself. The top grid uses TopMetal1 and TopMetal2 and joins each partition from
TopMetal2 down to its TopMetal1 pins. Parallel TopMetal2 lines, power straps
and rings included, keep 5 um apart where one of them is wider than 5 um and
they run side by side for more than 50 um. The grid is fed at the east and
west ends of the TopMetal2 straps, where the chip's straps reach the block.
The static IR-drop limit of 3 % per rail is shared between the levels, whose
drops add, as below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Level
     - Static IR drop
   * - ``fdic_part``
     - at most 2.0 %
   * - ``fdic``, own grid
     - at most 1.0 %

The grid must also stay within the PDK's DC electromigration limits.


16 Scan
=======

Full scan covers both clock domains. In ``shift`` mode ``test_mode`` is 1,
which makes every reset synchronizer pass its raw reset port, and
``scan_en`` is 1, which opens every clock gate. ``scan_en`` is distributed by
its own buffer tree. The chains are these.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Chain
     - Clock
     - Path
   * - 2N + C (N = 0 to 3, C = 0, 1)
     - ``clk``
     - ``scan_in[2N+C]``, chain C of ``u_partN``, a segment of the top's own
       ``clk`` registers, ``scan_out[2N+C]``
   * - 8
     - ``pclk``
     - ``scan_in[8]``, the top's ``pclk`` registers, ``scan_out[8]``

No chain ends on the first stage of a synchronizer. The first synthesis
gives 1,726 registers per partition (R01), and each partition chain holds
about half of them. The scan outputs are tied low until the chains are
stitched.


17 Latency and throughput
=========================

17.1 Latency
------------

The block latency is counted from the acceptance of a block's last user
spectrum word to the cycle in which the block's first sample is offered on
``out_data``, with ``out_ready`` high. The limit is 2,500 cycles over every
block of every run. A pair-127 word is accepted only from phase 540 until the
MAC start of a frame that owes its MAC (section 7.4). Every taken block
completes with a pair-127 word in that window, so its last word is accepted
at phase 540 or later. This holds for block 0 as well, because the hold
lasts from the restart strobe until phase 540 after the first strobe that is
not a restart strobe. The worst case is derived below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - last word at phase 540 to the MAC start at the deadline (1,260)
     - 720
   * - MAC start to first output sample (last Z at m + 652, inverse
       transform from m + 656 to m + 1,717, first sample at m + 1,722)
     - 1,722
   * - worst case
     - 2,442

For a last word at phase t and a MAC start at phase m, the latency is
(m - t) + 1,722. The testbench measures a largest ``block_latency`` of 2,440
cycles in the latency and users runs and 2,246 cycles in the workload run
(B01), within the bound and the limit.

17.2 Throughput
---------------

Each antenna delivers one block of 128 samples every 1,920 cycles, which is
7.68 Msps at 2 samples per chip. A partition's FFT is done at phase 1,064,
and a MAC started as late as the deadline makes its last read at phase 1,905,
before the next strobe. The top runs one inverse transform of 1,061 cycles
per block and sends 128 samples. The sustained output rate is therefore one
block every 1,920 cycles. It is measured as ``block_cycles``, the mean
interval between output blocks in the workload run, with spectra at a fixed
frame offset and ``out_ready`` high, and the run fails if any block is
dropped. The limit is 1,920 cycles, and the workload run measures 1,920
(B01).

17.3 The 122.88 MHz grade
-------------------------

At the 122.88 MHz grade (``clk`` 8.138 ns, 32 times the chip rate) the
receive hub sends an antenna sample every 16 cycles, which is 7.68 Msps. A
frame of 128 samples then lasts 2,048 cycles, so the frame strobe comes every
2,048 cycles and a block takes 16.67 us, as at 115.2 MHz. The design is the
same cycle for cycle. The scheduler counts every phase from the strobe, so
each phase of section 6 holds at this spacing and only the next strobe moves
from phase 1,920 to 2,048. The figures that follow from the two spacings are
compared below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - 115.2 MHz, 15 cycles
     - 122.88 MHz, 16 cycles
   * - frame strobe interval, block time
     - 1,920 cycles
     - 2,048 cycles
   * - stage-0 read of window index i ahead of new sample i
     - 11(i + 1) cycles at least
     - 12(i + 1) cycles at least
   * - FFT done, MAC start, MAC deadline
     - phases 1,064, 1,067 to 1,260, 1,260
     - phases 1,064, 1,067 to 1,260, 1,260
   * - last transform memory read of a MAC at the deadline
     - phase 1,905, 15 cycles before the strobe
     - phase 1,905, 143 cycles before the strobe
   * - MAC time in a block
     - 33.3 %
     - 31.3 %
   * - pair-127 words accepted
     - phase 540 to m - 1
     - phase 540 to m - 1
   * - pair-127 hold, from m to phase 539 of the next frame
     - 1,200 to 1,393 cycles
     - 1,328 to 1,521 cycles
   * - ``coef_ready`` high between two MACs with no set in progress
     - 279 to 472 cycles
     - 407 to 600 cycles
   * - block latency bound (section 17.1)
     - 2,442 cycles, 21.20 us
     - 2,442 cycles, 19.87 us
   * - output stall that drops no block (section 9)
     - up to 1,794 cycles
     - up to 2,050 cycles
   * - MAC start after BLOCK_COUNT steps (section 11.3)
     - 1,727 cycles at least
     - 1,855 cycles at least

The MAC deadline stays at phase 1,260. A MAC started there makes its last
read at phase 1,905, 143 cycles before the next window's stage 0 writes the
transform memory from the strobe at phase 2,048, against 15 cycles at
115.2 MHz. The spectrum port keeps its phases. A block's last word is accepted from
phase 540 to m - 1, and only the hold, in which the port takes at most one
word every two cycles, grows by 128 cycles. The latency bound of section 17.1
counts from phase 540 to the deadline and from the MAC start to the first
sample, so it stays 2,442 cycles, within the limit of 2,500.

Each antenna delivers one block every 2,048 cycles, and the output sends one
block every 2,048 cycles. The design takes a block every 1,920 cycles at
most, so 6.25 % of each block time is idle at this grade. The testbench keeps
the 15-cycle spacing, at which it measures 1,920 cycles (B01), the limit of
both grades. At 16 cycles a bench of its own measures a block time of 2,048 cycles and a largest latency
of 2,440 cycles (B09, section 18).

The design handles every spacing of 15 cycles or more, also one that changes
from sample to sample. The framer counts samples, not cycles, and the FFT,
the MAC, the inverse transform and the output take fixed numbers of cycles
from the strobe or the MAC start. The scheduler's phase counter has 11 bits
and stops at 2,047, which a 16-cycle frame reaches in its last cycle. In a
longer frame it holds 2,047 until the next strobe. Each phase decision asks
whether the phase has reached a bound (the phase-16 guard, the end of the
FFT, the pair-127 hold, the admission limit at phase 280 and the deadline),
and the restart hold whether it is still below 1,064, so every decision keeps
its value in the held phase. Below 15 cycles the frame is shorter than 1,906
cycles, and a MAC at the deadline would still read the transform memory
when the next window's stage 0 writes it.


18 Verification
===============

The reference model (``model/fdic_model.py``) and the test cases it
generates in ``tests/cases/`` follow this specification bit for bit. The
testbench checks the output samples against the model's and prints the block
latency in every run. Its runs are listed below. The twelve runs of
release 2.0 pass in the simulator (B02, with the cases of B03 and B04 added), and
in the bench check of sign-off (S08). In every run the initial coefficient sets of the four
antennas are loaded word-interleaved. Sign-off's bench may not reach inside
the design, so two checks of the scheduler are bound into every run
separately (``make sim-checks``): every MAC decision follows a ``go_next``
in the cycle before, and no restart strobe reaches the partitions from
m - 1 to m + 661. The first is also proved for every input sequence from
reset (``make scheduler-proof``, M03), given only that no partition raises
``fft_done`` from phase 4 to 1,063. A ``go_next`` is not always followed by
a decision, since a partition still busy at phase 1,064 only closes
admission early (section 10). In every run a register monitor judges each
APB response against a register table of the bench's own, written from Moosilauke-FDIC
Interface, section 3.2: unmapped addresses end with ``apb_pslverr`` = 1 and
read 0, unused bits read 0, ID reads its value, an error at a mapped address
comes only from a core reset or the four ``pclk`` cycles after it, and a
read of CTRL, USER_CTRL or SCRATCH returns the last write that ended
without error, or 0 after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - ten frames with no fault, the sustained rate and the power activity;
       quiet frames and two pulses exercise the stage-0 shift of each half
   * - latency
     - last spectra at phases before 540, near 1,100 and near 1,250, a user
       after the deadline, and a user missing with the MAC at the deadline
   * - users
     - a missing user, a repeated pair, a repeated block, a late pair 0 and a
       skipped pair. Two passes follow from a power-up of their own, on
       cases written by the model of the spectrum port (B05). In slot_free
       a pair 0 is accepted in m + 637 of one MAC end and in m + 638 of
       another, and the input FIFO fills behind the next MAC's reads, with
       repeated pairs and an off user's words among the stream. In
       pair_hold a block's last word is offered in each cycle from m - 4 to
       m of MACs at the deadline, and in m - 1 and m of early MACs. Every
       word's acceptance cycle, every MAC start, STATUS after every MAC and
       the counters are compared with the model (sections 7.3, 7.4 and 7.6)
   * - antenna
     - an antenna without samples for three frames, and one missing sample
   * - backpressure
     - ``out_ready`` low for 2,000 cycles (one zero block), then random. A
       second pass holds ``out_ready`` low from its start, so blocks 2 and 3
       are zero blocks and blocks 4 to 7 are lost with the queue full.
       OUT_DROP_COUNT is read after every MAC, and the four queued records
       are compared when ``out_ready`` rises
   * - coef
     - sets loaded between MACs, a set paused for 1,000 cycles, a set that
       waits for ``coef_ready``, a set restarted while others are open, and a
       set aborted by an out-of-order word
   * - core_reset
     - a core reset inside a MAC, then the workload again from frame 0;
       ``rst_n`` alone asserted in each cycle of a CTRL write, from the APB
       setup phase to the cycle after the access cycle, with the outcome of
       Moosilauke-FDIC Interface, section 4, checked for each, and in each
       cycle of a SCRATCH write, after which SCRATCH must read 0
   * - apb_reset
     - an APB reset in mid-traffic, with the canceller running on;
       ``presetn`` alone asserted in each cycle of a CTRL write and of a
       SCRATCH write, as above, after which SCRATCH must hold the old or the
       new word whole, and the new one if the write ended without error
   * - both_resets
     - both resets together in mid-traffic
   * - regs
     - every register, the error responses and the clearing of counters.
       The register table gives every reset value, read bit and access
       kind. Each read-write register is written with ones, zeros and both
       alternating patterns, with the other two read back after each write,
       and each SCRATCH bit is written 1 alone and 0 alone. In block 7 user 3
       sends its last word at phase 1,230, and CTRL is written 0x81 and then
       0x01 while the MAC waits for it: USER_CTRL must read 0 and BLOCK_COUNT
       must not step. SCRATCH is written in traffic and once more with the
       counters at nonzero values
   * - antenna_off
     - release 1.1. CTRL.antenna_off takes partition 1 and then all four out
       in mid-traffic and back, and STATUS and EXCLUDE_COUNT are read after
       every block. Blocks with all four off must be zero samples with the
       latency and block period of the others. Partition 2 is taken out while
       its set is reloaded, and partition 0 is taken out while its set is
       loaded. CTRL writes are performed in cycles m - 3, m - 2 and m of
       chosen MACs, with m taken from the first output sample of an earlier
       block (m + 1,722). This run also writes and reads CTRL in the first
       ``pclk`` cycle after a core reset and after an APB reset. Its two
       admission passes hold antenna 0 off with its set paused in mid-load.
       In each of blocks 2 to 7 a word with ``coef_addr`` = 0 for antenna 1
       is offered from one of the cycles m - 3 to m + 2, and in blocks 3
       and 4 the 768th word of the set in progress is offered first, from
       m - 3 and m - 4. The MACs of the first pass start early, and those
       of the second, with user 3 missing, at the deadline. The second pass
       also offers a word with ``coef_addr`` = 0 in cycle m - 4 of block 1,
       which must leave partition 1 out of that MAC (B04). The bench
       checks the cycle in which each word is accepted, ``coef_ready`` from
       m - 4 to m + 661, the MAC start, STATUS and EXCLUDE_COUNT (section
       10)
   * - restart
     - release 2.0. CTRL.enable cleared and set again after six blocks, at
       phases 700 and 1,100 and in cycles m - 2, m - 1, m + 659 and m + 660
       of an owed or running MAC. A second pass, from a core reset, toggles
       CTRL.enable twice within one FFT, clears it in cycle m + 659 while
       the restart waits and sets it in m + 700, asserts ``presetn`` from
       m + 655, and asserts ``rst_n`` before and during the owed MAC and,
       for 12 cycles, in cycle m - 3, after which the next enable must
       restart at once. After each core reset CTRL.enable is cleared and set
       again within the FFT of that restart strobe, so the next strobe must
       follow it by 1,066 cycles (B04). Antenna 0's set is loaded before that
       strobe and the other three after it, so ``coef_ready`` bounds it from
       both sides as well, high in its phase 279 and low in phase 280. Each owed block must be
       sent whole unless a core reset takes it, and each restart strobe
       must reach the partitions in the cycle of section 11.1. A sample in
       the strobe's own cycle or in the cycle after it probes one side of
       each strobe. Where no set is loaded, the core-reset restarts
       included, ``coef_ready`` must also be high in phase 279 and low in
       phase 280 of the strobe's frame (section 10). After each of the
       three core resets it must be low in the restart strobe's own cycle
       and high in the cycles before and after it (B05)

Release 2.1's testbench, model and cases were a patch of these
(``eco/eco2/``) and are part of them from release 3.0. The model keeps CTRL
and USER_CTRL apart. Sign-off takes at most twelve runs, so its regs run goes on, after its
own pass, with the user_off passes from a power-up of their own, and then
with SCRATCH read and written in the first ``pclk`` cycle after each reset
and the release probe on SCRATCH. The regs run's own pass takes 0x030 as
its unmapped address. The user_off passes make
a USER_CTRL access in the first ``pclk`` cycle after each reset, and run
three cases of 16, 18 and 14 frames. The first sets and clears bits in
mid-block, while a slot is IN_USE and for the last user missing. It streams
an off user after the others and one late in an aligned stream, then clears
its bit (findings UO-1 and UO-2), and sets all four bits. The second sets
and clears a bit in each cycle from m - 4 to m + 1 and reads STATUS in m - 1
and m. The third starts with users 1 and 3 off from block 0, as the restore
leaves them, and writes CTRL and USER_CTRL back to back, in both orders,
with the first performed in m - 5, m - 4 and m - 3 of chosen MACs, reading
STATUS after each MAC. It also takes an APB reset in traffic. The register
map of the move is covered by these passes:

- map: CTRL written with 0xFFFF_FF01 and USER_CTRL with 0x0000_0F0F in
  traffic, with CTRL reading 0x0000_0001 and USER_CTRL 0, STATUS[7:4]
  reading 1111 at the next MAC and the user counters unchanged,
- restore: a core reset with two bits set, a USER_CTRL write in each of the
  first three ``pclk`` cycles after ``rst_n`` rises, repeated after an
  error, then CTRL.enable, with the off users' STATUS[7:4] bits 0 at every
  MAC and USR_LATE_COUNT at 0,
- release probe: a USER_CTRL read between two CTRL reads, made during
  ``rst_n`` and in each of the first three ``pclk`` cycles after it, where
  every error at 0x028 must come with an error or a changed value on one of
  the CTRL reads,
- address sweep: a read of every word address from 0x000 to 0xFFC at byte
  offsets 0 and 3, and a write of 0xFFFF_FFFF to every address from 0x030
  (0x02C before release 3.0), each checked for ``apb_pslverr`` and read
  data, with CTRL, USER_CTRL, SCRATCH and the counters unchanged after the
  writes, and USER_CTRL = 0xA0 kept through an APB reset in traffic.

Every output sample, every word's acceptance cycle, every MAC start and the
counters are compared with the model. Every hand-written mutant in
``tests/mutants/`` must be caught (``make rtl-mutants``), among them mutants
for a decode on four address bits, an unchanged error term of the read
multiplexer, the bridge's reset on user_off and on SCRATCH, a stuck or
swapped SCRATCH bit, and counters that drop or move an event. Each line of
the mutant report names the runs that failed and the first error of the
first of them.

The sample spacing of the 122.88 MHz grade is checked outside the locked
testbench by a bench of its own (``tests/nominal_rate/``). Sign-off runs it
as an extra bench of both top configurations, and ``make nominal-rate`` runs
it in the simulator. Its two runs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - nominal
     - ten frames with samples 16 cycles apart, every user's spectra from
       phase 1,300 of the frame before and ``out_ready`` high. User 3 leaves
       out block 6, so that MAC starts at the deadline with the last words
       at phase 540. Every output sample, every word's acceptance cycle,
       every MAC start, STATUS after every MAC and the counters are compared
       with the model at that spacing (case nominal_rate). The run fails
       unless the block time is 2,048 cycles, the largest block latency is
       within 2,500 cycles and OUT_DROP_COUNT is 0
   * - late_partition
     - every user off and frame 3 sent with samples 4 cycles apart, which
       the interface does not allow, so that its strobe comes 512 cycles
       after the one before and finds every FFT engine running. Frame 2 then
       has no MAC, and the MAC of frame 3 must start at phase 1,260 with no
       partition summed, STATUS[16] at 1 and 128 zero samples, while the
       MACs before and after it start at phase 1,067 with the bit at 0

``make nominal-rate-selftest`` runs the bench on bad inputs, each of which
must fail its run with the error that names it.

Register writes performed in the cycle of an event that they meet are
checked by a bench of their own (``tests/same_cycle/``), which sign-off runs
as an extra bench of both top configurations and ``make same-cycle`` runs in
the simulator. It takes every cycle from the documented phases and places
each write in its access cycle (Moosilauke-FDIC Interface, section 3.1).
Both runs load every set and let each user send a block per frame, with
pair 127 at phases 560 to 650. Their content is listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - counter_clear
     - partition 3 off and every MAC at phase 1,067. BLOCK_COUNT in three
       frames and EXCLUDE_COUNT in three more are cleared with the access
       cycle in m - 2, m - 1 and m and read before the next MAC, which
       must give one MAC for m - 2 and m - 1 and none for m (section 11.2,
       and Moosilauke-FDIC Interface, section 4)
   * - hold_clear
     - after the MAC of frame 2, user 2 sends pairs 0 to 126 of its next
       block, USER_CTRL.user_off[2] is set at phase 1,500 and cleared in
       cycle c at phase 1,642, in which the user first offers its pair-127
       word. The word must wait for phase 540 of frame 3, whose MAC starts
       at the deadline with user 2 alone, and every block latency must be
       within 2,500 cycles (sections 7.4 and 11.3). The run measures 2,442

``make same-cycle-selftest`` runs each run on a copy of the RTL with a line
of release 4.0 restored, the counter clear one cycle after the access cycle
or the hold's exception read before the writes of cycle c. Each must fail
with the error that names it. Release 4.0 reads 0 for the clear in m - 1,
and takes the pair-127 word in c + 1, which gives a latency of 3,259
cycles.


19 RTL freeze
=============

The RTL is frozen at commit 67afc3e, whose partition is signed off (run S01)
and whose top is routed to GDS (run R05), with the outline fixed at a die of
3,100 x 2,480 um (1.25:1) and a partition outline of 1,520 x 867 um. A later
change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, written in its commit message.


20 Speed grades
===============

20.1 Grades
-----------

The block is built once and is used at two core clock rates. The faster grade
serves chips whose system clock is 32 times the chip rate. The function and
every cycle of it, the ports and pin order, the outline, ``LANES`` = 2, the
SRAMs, the register map, ``pclk`` at 40 MHz and scan shift at 25 MHz are the
same in both grades. One layout, implemented at 8.138 ns, serves both, and it
is signed off under the configurations given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Grade
     - ``clk`` period
     - Chip rate
     - Sign-off configurations
   * - 115.2 MHz
     - 8.680 ns
     - 30 times
     - ``fdic_part``, ``fdic``
   * - 122.88 MHz
     - 8.138 ns
     - 32 times
     - ``fdic_part_122m``, ``fdic_122m``

20.2 Period and derived bounds
------------------------------

The period stands once in each mode's constraints, which take it from the
variable ``CORE_PERIOD``. Each sign-off configuration passes its own grade's
value, and the flow and the project's own checks take it from make, which
defaults to the faster grade. The bounds that follow the period are these.

.. list-table::
   :header-rows: 1
   :widths: 40 24 18 18

   * - Bound
     - Rule
     - 8.680 ns
     - 8.138 ns
   * - partition port budget, each side (section 14.4)
     - half the period
     - 4.340
     - 4.069
   * - partition-input bound at the top (section 14.4)
     - half the period less 1.34
     - 3.000
     - 2.729
   * - ``rst_n`` and ``presetn`` to the first synchronizer stage
     - one period
     - 8.680
     - 8.138
   * - ``clk`` and ``pclk`` crossings, both modes
     - one period
     - 8.680
     - 8.138
   * - scan ports of chains 0 to 7, functional mode
     - half the period
     - 4.340
     - 4.069
   * - logic and wire in a register-to-register path
     - (period - 0.26) / 1.05
     - 8.02
     - 7.50
   * - wire, setup and skew after a 512x64 read
     - period - 0.26 - 1.05 x 6.5
     - 1.60
     - 1.05

The port delays of the top stay those of the 115.2 MHz grade in ns (3.9 ns
for the antennas, 4.3 ns for the user spectra, 3.5 ns for the coefficients
and the output, 12.5 ns for the APB), because the neighbours' launch and
wire delays do not shrink with the period. Every port path on ``clk``
therefore has 0.542 ns less in the faster grade.

The APB bridge needs at least two ``clk`` edges strictly between two
``pclk`` edges. This holds for any core period under 12.5 ns, and so for
both grades.

20.3 Targets of the faster grade
--------------------------------

The targets of section 14 and of the Interface document hold unchanged at
8.138 ns: insertion delay at most 5.1 ns, flat skew at most 0.7 ns, tap
arrivals within 100 ps at both corners, hold buffers under 10 %, static IR
drop of 2.0 % in a partition and 1.0 % at the top, and grid currents within
the DC electromigration limits. Setup is met at the slow corner with 5 % OCV
at the partition, at the top through the partition's views and in flat
timing, each with an aim of +0.10 ns, and hold at the fast corner. Every
budget side of every placed instance has at least +0.30 ns of setup and
+0.05 ns of hold. The layout margins of release 3.0 carry over: no global
route overflow entering detailed routing, an output hold of the hand-off
model of at least 0.05 ns, strict antenna ratios at most 90 % of the bar,
spare cells at most 2 % of the cell area, and both spare planning cases
planned.

