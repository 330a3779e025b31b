# -----------------------------------------------------------------------------
# fdic_model.py
# Bit-exact reference model of the canceller datapath
# -----------------------------------------------------------------------------
import math
from dataclasses import dataclass, field

import numpy as np

POINTS = 256
HALF = 128
STAGES = 4
USERS = 4
ANTENNAS = 4
ACC_BITS = 36
SET_WORDS = 768
IFFT_IN_EXP = 2


# -----------------------------------------------------------------------------
# Numeric helpers
# -----------------------------------------------------------------------------
def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sat16(value):
    return saturate(value, 16)


def sat12(value):
    return saturate(value, 12)


def count_clipped(value, bits):
    value = np.asarray(value, dtype=np.int64)
    return int(np.count_nonzero((value < -(1 << (bits - 1))) | (value >= (1 << (bits - 1)))))


def mag(value):
    # v[15] ? ~v[14:0] : v[14:0], which is -v - 1 for a negative 16-bit v
    value = np.asarray(value, dtype=np.int64)
    return np.where(value < 0, ~value, value) & 0x7FFF


def block_peak(real, imag):
    return int(np.bitwise_or.reduce(mag(real))) | int(np.bitwise_or.reduce(mag(imag)))


def shift_from_peak(peak):
    if peak & 0x6000:
        return 2
    if peak & 0x1000:
        return 1
    return 0


def digitrev(index):
    return (((index & 3) << 6) | (((index >> 2) & 3) << 4)
            | (((index >> 4) & 3) << 2) | ((index >> 6) & 3))


DIGITREV = np.array([digitrev(k) for k in range(POINTS)], dtype=np.int64)


def to_signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Word packing
# -----------------------------------------------------------------------------
def pack_complex(real, imag, bits):
    mask = (1 << bits) - 1
    return ((int(real) & mask) << bits) | (int(imag) & mask)


def unpack_complex(word, bits):
    return to_signed(word >> bits, bits), to_signed(word, bits)


def pack_sample(real, imag):
    return pack_complex(real, imag, 12)


def unpack_sample(word):
    return unpack_complex(word, 12)


def pack_spectrum_word(even, odd):
    return (pack_sample(*odd) << 24) | pack_sample(*even)


def unpack_spectrum_word(word):
    return unpack_sample(word & 0xFFFFFF), unpack_sample(word >> 24)


def spectrum_from_words(words):
    """128 pair words of one user to (real, imag) arrays over bins 0..255."""
    real = np.zeros(POINTS, dtype=np.int64)
    imag = np.zeros(POINTS, dtype=np.int64)
    for pair, word in enumerate(words):
        for lane, (i, q) in enumerate(unpack_spectrum_word(word)):
            real[2 * pair + lane] = i
            imag[2 * pair + lane] = q
    return real, imag


def read_hex(path):
    """Values of a case file, skipping its comment lines."""
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def words_from_spectrum(real, imag):
    return [pack_spectrum_word((real[2 * p], imag[2 * p]), (real[2 * p + 1], imag[2 * p + 1]))
            for p in range(HALF)]


# -----------------------------------------------------------------------------
# Twiddle ROM
# -----------------------------------------------------------------------------
TWIDDLE_COS = np.array([math.floor(16384 * math.cos(2 * math.pi * m / POINTS) + 0.5)
                        for m in range(64)], dtype=np.int64)
TWIDDLE_SIN = np.array([math.floor(16384 * math.sin(2 * math.pi * m / POINTS) + 0.5)
                        for m in range(64)], dtype=np.int64)


# -----------------------------------------------------------------------------
# FFT engine
# -----------------------------------------------------------------------------
def _stage_indices(stage):
    span = 64 >> (2 * stage)
    groups = POINTS // (4 * span)
    base = np.repeat(np.arange(groups) * 4 * span, span)
    offset = np.tile(np.arange(span), groups)
    return offset, [base + offset + q * span for q in range(4)]


def fft_engine(real, imag, in_peak, in_exp, inverse=False, stats=None):
    """Runs the in-place engine on a 256-word memory image.

    Returns (real, imag, exponent); bin or sample k sits at address digitrev(k).
    """
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    peak = int(in_peak)
    exponent = int(in_exp)
    shifts = []

    for stage in range(STAGES):
        shift = shift_from_peak(peak)
        shifts.append(shift)
        exponent += shift
        n, index = _stage_indices(stage)
        ar = [real[i] for i in index]
        ai = [imag[i] for i in index]

        # butterfly, exact
        sum02r, sum02i = ar[0] + ar[2], ai[0] + ai[2]
        dif02r, dif02i = ar[0] - ar[2], ai[0] - ai[2]
        sum13r, sum13i = ar[1] + ar[3], ai[1] + ai[3]
        dif13r, dif13i = ar[1] - ar[3], ai[1] - ai[3]
        yr = [sum02r + sum13r, None, sum02r - sum13r, None]
        yi = [sum02i + sum13i, None, sum02i - sum13i, None]
        # j*(a1 - a3) = -dif13i + j*dif13r
        if inverse:
            yr[1], yi[1] = dif02r - dif13i, dif02i + dif13r
            yr[3], yi[3] = dif02r + dif13i, dif02i - dif13r
        else:
            yr[1], yi[1] = dif02r + dif13i, dif02i - dif13r
            yr[3], yi[3] = dif02r - dif13i, dif02i + dif13r

        # twiddle, quadrant and rounding
        for q in range(4):
            angle = n * q * (4 ** stage)
            cos = TWIDDLE_COS[angle % 64]
            sin = TWIDDLE_SIN[angle % 64]
            quadrant = angle // 64
            if inverse:
                tr = yr[q] * cos - yi[q] * sin
                ti = yi[q] * cos + yr[q] * sin
                rot_r, rot_i = -ti, tr
            else:
                tr = yr[q] * cos + yi[q] * sin
                ti = yi[q] * cos - yr[q] * sin
                rot_r, rot_i = ti, -tr
            tr, ti = (np.where(quadrant == 1, rot_r, np.where(quadrant == 2, -tr, tr)),
                      np.where(quadrant == 1, rot_i, np.where(quadrant == 2, -ti, ti)))
            rounded_r = (tr + (1 << (13 + shift))) >> (14 + shift)
            rounded_i = (ti + (1 << (13 + shift))) >> (14 + shift)
            if stats is not None:
                key = "ifft_sat" if inverse else "fft_sat"
                stats[key] = stats.get(key, 0) + count_clipped(rounded_r, 16) + count_clipped(rounded_i, 16)
            real[index[q]] = sat16(rounded_r)
            imag[index[q]] = sat16(rounded_i)

        peak = block_peak(real, imag)

    return real, imag, exponent


def natural_order(real, imag):
    return real[DIGITREV], imag[DIGITREV]


# -----------------------------------------------------------------------------
# Framer
# -----------------------------------------------------------------------------
@dataclass
class Window:
    frame_ok: bool
    real: np.ndarray
    imag: np.ndarray
    in_peak: int


class Framer:
    """Sample memory of one partition, two halves of 128 words."""

    def __init__(self):
        self.real = np.zeros(POINTS, dtype=np.int64)
        self.imag = np.zeros(POINTS, dtype=np.int64)
        self.half = 0
        self.count = 0
        self.previous_count = 0
        self.peaks = [0, 0]

    def address(self):
        return self.half * HALF + self.count

    def sample(self, real, imag):
        # A sample past the 128th is dropped but still counted, so that frame is not ok.
        if self.count < HALF:
            address = self.address()
            self.real[address] = real
            self.imag[address] = imag
            self.peaks[self.half] |= int(mag(real * 16)) | int(mag(imag * 16))
        self.count += 1

    def strobe(self):
        """Frame strobe: returns the window of (older frame, ending frame)."""
        ending = self.count
        frame_ok = ending == HALF and self.previous_count == HALF
        old_half = self.half ^ 1
        order = np.array([((old_half ^ (i >> 7)) << 7) | (i & 0x7F) for i in range(POINTS)])
        window = Window(frame_ok=frame_ok,
                        real=self.real[order] * 16,
                        imag=self.imag[order] * 16,
                        in_peak=self.peaks[0] | self.peaks[1])

        # Realign: the next frame starts at address 0 of the other half, whose
        # peak is cleared now even if no sample arrives in that frame.
        self.previous_count = ending
        self.count = 0
        self.half = old_half
        self.peaks[self.half] = 0
        return window


# -----------------------------------------------------------------------------
# Coefficient sets
# -----------------------------------------------------------------------------
@dataclass
class CoefficientSet:
    """C[u][k] and W[k] of one antenna, 16-bit components, 1.0 = 2^14."""
    coef_real: np.ndarray
    coef_imag: np.ndarray
    weight_real: np.ndarray
    weight_imag: np.ndarray

    def words(self):
        words = []
        for address in range(512):
            bin_index, pair = address >> 1, address & 1
            even, odd = 2 * pair, 2 * pair + 1
            low = pack_complex(self.coef_real[even, bin_index], self.coef_imag[even, bin_index], 16)
            high = pack_complex(self.coef_real[odd, bin_index], self.coef_imag[odd, bin_index], 16)
            words.append((high << 32) | low)
        for bin_index in range(POINTS):
            words.append(pack_complex(self.weight_real[bin_index], self.weight_imag[bin_index], 16))
        return words

    @classmethod
    def from_words(cls, words):
        assert len(words) == SET_WORDS
        coef_real = np.zeros((USERS, POINTS), dtype=np.int64)
        coef_imag = np.zeros((USERS, POINTS), dtype=np.int64)
        for address in range(512):
            bin_index, pair = address >> 1, address & 1
            for half in range(2):
                i, q = unpack_complex(words[address] >> (32 * half), 16)
                coef_real[2 * pair + half, bin_index] = i
                coef_imag[2 * pair + half, bin_index] = q
        weight = [unpack_complex(w & 0xFFFFFFFF, 16) for w in words[512:]]
        return cls(coef_real, coef_imag,
                   np.array([w[0] for w in weight], dtype=np.int64),
                   np.array([w[1] for w in weight], dtype=np.int64))


# -----------------------------------------------------------------------------
# MAC lanes
# -----------------------------------------------------------------------------
def mac(y_real, y_imag, exponent, coefficients, x_real, x_imag, stats=None):
    """Z[k] of one partition from its transform memory image.

    x_real, x_imag have shape (USERS, 256) and hold zeros for users that take no part.
    """
    assert 0 <= exponent <= 8
    yr, yi = natural_order(y_real, y_imag)
    wr, wi = coefficients.weight_real, coefficients.weight_imag
    acc_r = (wr * yr - wi * yi) >> (8 - exponent)
    acc_i = (wr * yi + wi * yr) >> (8 - exponent)
    for user in range(USERS):
        cr, ci = coefficients.coef_real[user], coefficients.coef_imag[user]
        acc_r = acc_r - (cr * x_real[user] - ci * x_imag[user])
        acc_i = acc_i - (cr * x_imag[user] + ci * x_real[user])
    assert count_clipped(acc_r, ACC_BITS) == 0 and count_clipped(acc_i, ACC_BITS) == 0

    z_r = (acc_r + (1 << 11)) >> 12
    z_i = (acc_i + (1 << 11)) >> 12
    if stats is not None:
        stats["z_sat"] = stats.get("z_sat", 0) + count_clipped(z_r, 16) + count_clipped(z_i, 16)
    return sat16(z_r), sat16(z_i)


# -----------------------------------------------------------------------------
# Sum, inverse FFT and output
# -----------------------------------------------------------------------------
def sum_partitions(z_list):
    s_r = np.zeros(POINTS, dtype=np.int64)
    s_i = np.zeros(POINTS, dtype=np.int64)
    for z_r, z_i in z_list:
        s_r = s_r + z_r
        s_i = s_i + z_i
    return s_r >> 2, s_i >> 2


def inverse_and_output(s_real, s_imag, stats=None):
    """Returns the 128 output samples (real, imag) and the IFFT exponent."""
    peak = block_peak(s_real, s_imag)
    real, imag, exponent = fft_engine(s_real, s_imag, peak, IFFT_IN_EXP, inverse=True, stats=stats)
    v_r = real[DIGITREV[HALF:]]
    v_i = imag[DIGITREV[HALF:]]
    shift = exponent - 8
    if shift >= 0:
        o_r, o_i = v_r << shift, v_i << shift
    else:
        o_r = (v_r + (1 << (-shift - 1))) >> -shift
        o_i = (v_i + (1 << (-shift - 1))) >> -shift
    if stats is not None:
        stats["out_sat"] = stats.get("out_sat", 0) + count_clipped(o_r, 12) + count_clipped(o_i, 12)
    return sat12(o_r), sat12(o_i), exponent


# -----------------------------------------------------------------------------
# Partition and block level
# -----------------------------------------------------------------------------
class Partition:
    def __init__(self):
        self.framer = Framer()
        self.coefficients = None
        self.y_real = None
        self.y_imag = None
        self.exponent = 0
        self.frame_ok = False
        self.fft_done = False
        self.antenna_off = False
        self.fft_stats = {}

    def frame(self):
        window = self.framer.strobe()
        self.frame_ok = window.frame_ok
        self.fft_stats = {}
        self.y_real, self.y_imag, self.exponent = fft_engine(
            window.real, window.imag, window.in_peak, 0, stats=self.fft_stats)
        self.fft_done = True

    @property
    def coef_ok(self):
        return self.coefficients is not None

    @property
    def included(self):
        return self.frame_ok and self.fft_done and self.coef_ok and not self.antenna_off


@dataclass
class BlockResult:
    out_real: np.ndarray
    out_imag: np.ndarray
    summed: int
    users: int
    zero_block: bool
    fft_exponents: list = field(default_factory=list)
    ifft_exponent: int = 0
    stats: dict = field(default_factory=dict)

    def record(self):
        return (int(self.zero_block) << 12) | (self.summed << 8) | (self.users << 4)


class Canceller:
    """Block-level behaviour of the top and its four partitions.

    Call restart() once at enable, then per frame: sample() for every delivered
    sample, set_coefficients() for set changes that land before the MAC,
    set_antenna_off() for CTRL writes that reach the MAC, and block() at the
    frame strobe.
    """

    def __init__(self):
        self.partitions = [Partition() for _ in range(ANTENNAS)]

    def restart(self):
        for partition in self.partitions:
            partition.frame()

    def sample(self, antenna, real, imag):
        self.partitions[antenna].framer.sample(real, imag)

    def set_coefficients(self, antenna, coefficients):
        """A complete set, or None while a set for that antenna is incomplete."""
        self.partitions[antenna].coefficients = coefficients

    def set_antenna_off(self, mask):
        """CTRL.antenna_off as the next MAC sees it, bit a for partition a."""
        for antenna, partition in enumerate(self.partitions):
            partition.antenna_off = bool(mask >> antenna & 1)

    def block(self, spectra, drop_sums=False):
        """spectra: per user, (real, imag) over 256 bins, or None if the user takes no part."""
        for partition in self.partitions:
            partition.frame()

        users = 0
        x_real = np.zeros((USERS, POINTS), dtype=np.int64)
        x_imag = np.zeros((USERS, POINTS), dtype=np.int64)
        for user, spectrum in enumerate(spectra):
            if spectrum is not None:
                users |= 1 << user
                x_real[user], x_imag[user] = spectrum

        # saturation counts cover only the partitions that are summed
        stats = {}
        summed = 0
        z_list = []
        for antenna, partition in enumerate(self.partitions):
            if not partition.included:
                continue
            summed |= 1 << antenna
            for key, count in partition.fft_stats.items():
                stats[key] = stats.get(key, 0) + count
            z_list.append(mac(partition.y_real, partition.y_imag, partition.exponent,
                              partition.coefficients, x_real, x_imag, stats))

        exponents = [p.exponent for p in self.partitions]
        if drop_sums:
            zeros = np.zeros(HALF, dtype=np.int64)
            return BlockResult(zeros, zeros.copy(), summed, users, True, exponents, 0, stats)
        s_r, s_i = sum_partitions(z_list)
        out_r, out_i, ifft_exponent = inverse_and_output(s_r, s_i, stats)
        return BlockResult(out_r, out_i, summed, users, False, exponents, ifft_exponent, stats)


def run_stream(samples_real, samples_imag, valid, spectra, set_schedule, users_taken,
               dropped_blocks=(), antenna_off=None, restarts=()):
    """Runs a whole case and returns one BlockResult per frame.

    samples_*: (ANTENNAS, frames*128) ints; valid: same shape, bool.
    spectra[b][u]: (real, imag) of user u's block b.
    set_schedule[b]: {antenna: CoefficientSet or None} taking effect before MAC b
    (block 0 holds the initial sets).
    users_taken[b]: mask of users holding a complete block at MAC b.
    antenna_off[b]: CTRL.antenna_off from MAC b on (0 before the first entry).
    restarts: blocks whose frame is the first after a restart strobe. The MAC
    of the block before is completed first, and samples between its frame and
    the restart strobe are not part of the stream.
    """
    frames = samples_real.shape[1] // HALF
    canceller = Canceller()
    canceller.restart()
    results = []
    for block in range(frames):
        if block in restarts:
            canceller.restart()
        for offset in range(HALF):
            position = block * HALF + offset
            for antenna in range(ANTENNAS):
                if valid[antenna, position]:
                    canceller.sample(antenna, int(samples_real[antenna, position]),
                                     int(samples_imag[antenna, position]))
        for antenna, coefficients in set_schedule.get(block, {}).items():
            canceller.set_coefficients(antenna, coefficients)
        if antenna_off and block in antenna_off:
            canceller.set_antenna_off(antenna_off[block])
        block_spectra = [spectra[block][u] if users_taken[block] >> u & 1 else None
                         for u in range(USERS)]
        results.append(canceller.block(block_spectra, block in dropped_blocks))
    return results


# -----------------------------------------------------------------------------
# User port, slots and MAC start
# -----------------------------------------------------------------------------
# Cycles count at the partition pins from the strobe of frame 0 (cycle 0).
# The 115.2 MHz grade receives a sample every 15 cycles and the 122.88 MHz
# grade every 16. The schedule below is the same in cycles at every spacing
# of 15 or more, and only the frame grows with the spacing.
SAMPLE_SPACING = 15
NOMINAL_SPACING_122M = 16
FRAME_CYCLES = HALF * SAMPLE_SPACING
FFT_DONE = 1064
MAC_EARLIEST = FFT_DONE + 3
DEADLINE = 1260
HOLD_END = 540
MAC_LAST_READ = 638
MAC_FREE = 639
MAC_TO_OUTPUT = 1722
FIFO_WORDS = 8
FIFO_ROOM = 6

FREE, FILLING, READY, IN_USE = range(4)


@dataclass
class SpectrumWord:
    """One word as the source offers it: never before cycle offer, and with pace,
    never sooner than pace cycles after the previous word was offered."""
    block: int
    user: int
    pair: int
    offer: int
    pace: int = 0
    data_block: int = None

    def __post_init__(self):
        if self.data_block is None:
            self.data_block = self.block


@dataclass
class Slot:
    state: int = FREE
    expect: int = 0
    words: dict = field(default_factory=dict)
    ready_at: int = 0


@dataclass
class MacStart:
    frame: int
    m: int
    deadline: bool
    taken: int
    off_at_decision: int
    off_at_take: int
    antenna_off: int
    data: list
    banks: list = field(default_factory=lambda: [None] * USERS)


# Register offsets, and the fields that the port model reads
CTRL = 0x004
USER_CTRL = 0x028
REGISTER_BITS = {CTRL: 0xF1, USER_CTRL: 0xF0}


def user_off_of(value):
    return (value >> 4) & 0xF


def antenna_off_of(value):
    return (value >> 4) & 0xF


def read_back(address, value):
    """A register's value after a write, with its unused bits at 0."""
    return value & REGISTER_BITS[address]


class UserPort:
    """The spectrum port, the pair-127 hold, the slots, the input FIFO and the
    MAC start of a steady stream, cycle by cycle, with USER_CTRL.user_off.

    writes: (performed cycle, register offset, value) for CTRL and USER_CTRL,
    CTRL.enable held at 1 and USER_CTRL at user_ctrl before the first write.
    CTRL[11:8] is unused, so a write there leaves every user on.
    A word accepted in cycle t is in the capture register in cycle t + 1,
    where it reaches its slot, and in the FIFO from t + 2 if it is written.
    The MAC start takes the slots in m - 1 and the MAC end frees them in
    m + free_at, both before the word of that cycle. The FIFO writes its
    oldest word in every cycle in which the MAC does not read its bank, and
    usr_ready rises in a cycle after one in which the port holds at most room
    words. The hold refuses a pair-127 word from m + hold_at.
    Antenna samples come every spacing cycles, so a frame lasts 128 times
    that, and phases count from each frame's strobe.
    The release 2.0 behaviour of an off user's words is kept by
    discard_off=False and exempt_off=False. The hold's exception reads the
    bit after the writes up to the offer's cycle, and exempt_lag=1 gives the
    reading of releases 2.1 to 4.0, one cycle earlier.
    """

    def __init__(self, frames, words, writes, discard_off=True, exempt_off=True, user_ctrl=0x000,
                 free_at=MAC_FREE, room=FIFO_ROOM, hold_at=0, spacing=SAMPLE_SPACING, exempt_lag=0):
        if spacing < SAMPLE_SPACING:
            raise ValueError(f"sample spacing {spacing} is below the {SAMPLE_SPACING} cycles that the schedule needs")
        self.frames = frames
        self.spacing = spacing
        self.frame_cycles = HALF * spacing
        self.user_ctrl = user_ctrl
        self.words = list(words)
        self.writes = sorted(writes, key=lambda write: write[0])
        self.discard_off = discard_off
        self.exempt_off = exempt_off
        self.free_at = free_at
        self.room = room
        self.hold_at = hold_at
        self.exempt_lag = exempt_lag

    def run(self):
        first_cycle = min([w.offer for w in self.words] + [0]) - 2
        last_cycle = self.frames * self.frame_cycles
        ctrl = []
        user_ctrl = []
        values = {CTRL: 0x001, USER_CTRL: read_back(USER_CTRL, self.user_ctrl)}
        pending_writes = list(self.writes)
        for cycle in range(first_cycle, last_cycle):
            while pending_writes and pending_writes[0][0] <= cycle:
                _, address, value = pending_writes.pop(0)
                values[address] = read_back(address, value)
                if address == CTRL and not values[CTRL] & 1:
                    raise ValueError(f"CTRL write in cycle {cycle} clears CTRL.enable, which the port model keeps at 1")
            ctrl.append(values[CTRL])
            user_ctrl.append(values[USER_CTRL])

        def off_at(cycle):
            """USER_CTRL.user_off after every write performed up to the cycle."""
            return user_off_of(user_ctrl[max(cycle, first_cycle) - first_cycle])

        slots = [[Slot(), Slot()] for _ in range(USERS)]
        newest = [0] * USERS
        ready_after = {}
        macs = {}
        takes = {}
        frees = {}
        reading = []
        accept = [None] * len(self.words)
        discarded = [False] * len(self.words)
        dropped = [False] * len(self.words)
        waited = [0] * len(self.words)
        banks = [None] * len(self.words)
        written = [None] * len(self.words)
        captured = None
        fifo = []
        fifo_peak = 0
        drops = 0
        lates = 0
        position = 0
        offer = None
        previous_offer = None
        previous_accept = None
        room_before = True
        passed_before = False

        for cycle in range(first_cycle + 2, last_cycle):
            frame, phase = divmod(cycle, self.frame_cycles)

            # Start decision, from the READY slots of two cycles before and
            # the bits written up to the cycle before
            if cycle >= 0 and phase >= FFT_DONE + 1 and frame not in macs:
                off = off_at(cycle - 1)
                ready = ready_after.get(cycle - 2, 0)
                waiting = ~off & 0xF & ~ready
                # STATUS[16] is the early term's absence, so a decision at
                # phase 1,258 that finds every user READY still gives 0.
                if waiting == 0 or phase == DEADLINE - 2:
                    takes[cycle + 1] = frame
                    macs[frame] = MacStart(frame, cycle + 2, waiting != 0, 0, off, 0, 0, [None] * USERS)

            # Users taken in m - 1, from the bits written up to m - 2
            if cycle in takes:
                start = macs[takes.pop(cycle)]
                start.off_at_take = off_at(start.m - 2)
                start.antenna_off = antenna_off_of(ctrl[start.m - 3 - first_cycle])
                for user in range(USERS):
                    user_slots = slots[user]
                    ready = [index for index in range(2) if user_slots[index].state == READY]
                    chosen = None
                    if ready:
                        chosen = newest[user] if newest[user] in ready else ready[0]
                    discard = False
                    for index in range(2):
                        if index == chosen:
                            user_slots[index].state = IN_USE
                        elif user_slots[index].state in (READY, FILLING):
                            user_slots[index].state = FREE
                            discard = True
                    lates += int(discard)
                    if chosen is not None and not start.off_at_take >> user & 1:
                        start.taken |= 1 << user
                        start.data[user] = dict(user_slots[chosen].words)
                        start.banks[user] = chosen
                frees[start.m + self.free_at] = True
                reading.append(start)

            # MAC end frees the slots that were read
            if frees.pop(cycle, False):
                for user_slots in slots:
                    for slot in user_slots:
                        if slot.state == IN_USE:
                            slot.state = FREE

            # The word in the capture register reaches its slot
            entering = None
            if captured is not None:
                index = captured
                word = self.words[index]
                user_slots = slots[word.user]
                filling = [i for i in range(2) if user_slots[i].state == FILLING]
                if word.pair == 0:
                    if filling:
                        target = filling[0]
                    elif user_slots[0].state == FREE:
                        target = 0
                    elif user_slots[1].state == FREE:
                        target = 1
                    elif user_slots[0].state == READY and user_slots[1].state == READY:
                        target = 1 - newest[word.user]
                    else:
                        target = 0 if user_slots[0].state == READY else 1
                    if user_slots[target].state != FREE:
                        lates += 1
                    user_slots[target] = Slot(FILLING, 1, {0: word.data_block})
                    entering = (index, target)
                elif filling and user_slots[filling[0]].expect == word.pair:
                    slot = user_slots[filling[0]]
                    slot.words[word.pair] = word.data_block
                    if word.pair == HALF - 1:
                        slot.state = READY
                        slot.ready_at = cycle
                        newest[word.user] = filling[0]
                    else:
                        slot.expect = word.pair + 1
                    entering = (index, filling[0])
                else:
                    drops += 1
                    dropped[index] = True
            ready_after[cycle] = sum(1 << user for user in range(USERS)
                                     if any(slot.state == READY for slot in slots[user]))

            # FIFO: the oldest word goes to its bank unless the MAC reads it
            read_bank = None
            reading = [start for start in reading if cycle <= start.m + MAC_LAST_READ]
            for start in reading:
                offset = cycle - start.m
                if offset >= 0 and offset % 5 < USERS:
                    read_bank = start.banks[offset % 5]
            level = len(fifo) + int(captured is not None)
            if fifo and fifo[0][1] != read_bank:
                written[fifo[0][0]] = cycle
                fifo.pop(0)
            if entering is not None:
                fifo.append(entering)
                banks[entering[0]] = entering[1]
            if len(fifo) > FIFO_WORDS:
                raise AssertionError(f"input FIFO holds {len(fifo)} words in cycle {cycle}")
            fifo_peak = max(fifo_peak, len(fifo))
            captured = None

            # Port, one word after the other, against usr_ready of this cycle
            held = self.held(cycle, macs)
            usr_ready = room_before and (not held or passed_before)
            offered = False
            taken = False
            pair_127 = False
            exempt = False
            if position < len(self.words):
                word = self.words[position]
                if offer is None:
                    offer = word.offer
                    if previous_accept is not None:
                        offer = max(offer, previous_accept + 1)
                    if previous_offer is not None and word.pace:
                        offer = max(offer, previous_offer + word.pace)
                if cycle >= offer:
                    offered = True
                    pair_127 = word.pair == HALF - 1
                    # The hold's exception reads the bit that judges the word
                    # when it is taken in the next cycle.
                    exempt = self.exempt_off and off_at(cycle - self.exempt_lag) >> word.user & 1
                    if usr_ready:
                        taken = True
                        accept[position] = cycle
                        if self.discard_off and off_at(cycle - 1) >> word.user & 1:
                            discarded[position] = True
                        else:
                            captured = position
                        previous_offer = offer
                        previous_accept = cycle
                        offer = None
                        position += 1
                    elif not room_before:
                        waited[position] += 1
            room_before = level <= self.room
            passed_before = offered and not taken and (not pair_127 or exempt)

        return PortResult(accept, discarded, dropped, [macs.get(f) for f in range(self.frames)], drops, lates,
                          waited, banks, written, fifo_peak, self.frame_cycles)

    def held(self, cycle, macs):
        """The hold applies in this cycle, for a pair-127 word of a user that is on."""
        if cycle < 0:
            return True
        frame, phase = divmod(cycle, self.frame_cycles)
        if phase < HOLD_END:
            return True
        start = macs.get(frame)
        return start is not None and cycle >= start.m + self.hold_at


@dataclass
class PortResult:
    accept: list
    discarded: list
    dropped: list
    macs: list
    drops: int
    lates: int
    waited: list = field(default_factory=list)
    banks: list = field(default_factory=list)
    written: list = field(default_factory=list)
    fifo_peak: int = 0
    frame_cycles: int = FRAME_CYCLES

    def latencies(self, words):
        """Cycles from the last accepted word of each block's taken users to
        its first output sample, by block, or None where no word counts."""
        last = {}
        for index, word in enumerate(words):
            start = self.macs[word.block] if word.block < len(self.macs) else None
            if start is None or self.accept[index] is None or not start.taken >> word.user & 1:
                continue
            last[word.block] = max(last.get(word.block, self.accept[index]), self.accept[index])
        return [start.m + MAC_TO_OUTPUT - last[block] if block in last else None
                for block, start in enumerate(self.macs)]

    def block_cycles(self):
        """Mean interval between the MAC starts from block 1 on, which is that
        between the first output samples while out_ready is high."""
        starts = [start.m for start in self.macs[1:]]
        return (starts[-1] - starts[0]) / (len(starts) - 1)

    def status_at(self, cycle):
        """STATUS read with its access cycle in the given cycle: the partitions,
        frame_ok and the deadline bit of a MAC from m - 1, its users from m.
        Every set is complete, so coef_ok is 0xF."""
        summed, users, frame_ok, deadline = 0, 0, 0, 0
        for start in self.macs:
            if start is None:
                continue
            if start.m - 1 <= cycle:
                frame_ok = 0 if start.frame == 0 else 0xF
                summed = 0 if start.frame == 0 else ~start.antenna_off & 0xF
                deadline = int(start.deadline)
            if start.m <= cycle:
                users = start.taken
        return (deadline << 16) | (0xF << 12) | (frame_ok << 8) | (users << 4) | summed
