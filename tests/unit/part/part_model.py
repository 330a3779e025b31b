#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# part_model.py
# Partition reference model and unit-test vectors
# ----------------------------------------------------------------------------
"""Bit-exact model of the antenna partition: framer, forward FFT and MAC.

Usage: part_model.py framer|mac|part OUTDIR [SEED]
"""

import math
import os
import random
import sys


# ----------------------------------------------------------------------------
# Numeric functions
# ----------------------------------------------------------------------------
def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def mag16(value):
    return (~value if value < 0 else value) & 0x7FFF


def shift_from_peak(peak):
    if (peak >> 14) & 1 or (peak >> 13) & 1:
        return 2
    return 1 if (peak >> 12) & 1 else 0


def digitrev(k):
    return ((k & 3) << 6) | (((k >> 2) & 3) << 4) | (((k >> 4) & 3) << 2) | ((k >> 6) & 3)


def pack_pair(re, im, bits):
    mask = (1 << bits) - 1
    return ((re & mask) << bits) | (im & mask)


def unpack_pair(word, bits):
    return signed(word >> bits, bits), signed(word, bits)


# ----------------------------------------------------------------------------
# Radix-4 FFT engine
# ----------------------------------------------------------------------------
COS = [math.floor(16384 * math.cos(2 * math.pi * m / 256) + 0.5) for m in range(64)]
SIN = [math.floor(16384 * math.sin(2 * math.pi * m / 256) + 0.5) for m in range(64)]


def fft256(block, in_peak, in_exp=0, inverse=False):
    """In-place transform of 256 (re, im) pairs; returns memory and exponent."""
    mem = list(block)
    exponent = in_exp
    peak = in_peak
    for stage in range(4):
        shift = shift_from_peak(peak)
        exponent += shift
        span = 64 >> (2 * stage)
        peak = 0
        for base in range(0, 256, 4 * span):
            for n in range(span):
                a = [mem[base + n + q * span] for q in range(4)]
                ja = [(-y, x) for (x, y) in a]
                y0 = tuple(a[0][c] + a[1][c] + a[2][c] + a[3][c] for c in range(2))
                y2 = tuple(a[0][c] - a[1][c] + a[2][c] - a[3][c] for c in range(2))
                plus = tuple(a[0][c] - ja[1][c] - a[2][c] + ja[3][c] for c in range(2))
                minus = tuple(a[0][c] + ja[1][c] - a[2][c] - ja[3][c] for c in range(2))
                y1, y3 = (minus, plus) if inverse else (plus, minus)
                for q, (yr, yi) in enumerate((y0, y1, y2, y3)):
                    e = n * q * (4 ** stage)
                    m, r = e % 64, e // 64
                    if inverse:
                        tr = yr * COS[m] - yi * SIN[m]
                        ti = yi * COS[m] + yr * SIN[m]
                        if r == 1:
                            tr, ti = -ti, tr
                    else:
                        tr = yr * COS[m] + yi * SIN[m]
                        ti = yi * COS[m] - yr * SIN[m]
                        if r == 1:
                            tr, ti = ti, -tr
                    if r == 2:
                        tr, ti = -tr, -ti
                    half = 1 << (13 + shift)
                    out = (sat((tr + half) >> (14 + shift), 16), sat((ti + half) >> (14 + shift), 16))
                    mem[base + n + q * span] = out
                    peak |= mag16(out[0]) | mag16(out[1])
    return mem, exponent


# ----------------------------------------------------------------------------
# MAC
# ----------------------------------------------------------------------------
def mac(transform, exponent, weights, coefs, spectra):
    """Z for every bin. spectra[u][p] is the 48-bit word of user u, pair p,
    or None where no word is sent."""
    result = []
    for k in range(256):
        y_re, y_im = transform[digitrev(k)]
        w_re, w_im = unpack_pair(weights[k], 16)
        acc_re = (w_re * y_re - w_im * y_im) >> (8 - exponent)
        acc_im = (w_re * y_im + w_im * y_re) >> (8 - exponent)
        for u in range(4):
            word = spectra[u][k >> 1]
            if word is None:
                continue
            x_re, x_im = unpack_pair(word >> (24 * (k & 1)), 12)
            coef = coefs[(k << 1) | (u >> 1)] >> (32 * (u & 1))
            c_re, c_im = unpack_pair(coef, 16)
            acc_re -= c_re * x_re - c_im * x_im
            acc_im -= c_re * x_im + c_im * x_re
        result.append((sat((acc_re + 2048) >> 12, 16), sat((acc_im + 2048) >> 12, 16)))
    return result


# ----------------------------------------------------------------------------
# Framer, cycle by cycle at its ports
# ----------------------------------------------------------------------------
class Framer:
    def __init__(self):
        self.mem = [None] * 256
        self.write_half = 0
        self.count = 0
        self.last_full = False
        self.filled = [False, False]
        self.peak = [0, 0]

    @staticmethod
    def sample_mag(data):
        re, im = unpack_pair(data, 12)
        return mag16(re * 16) | mag16(im * 16)

    def window_peak_and_ok(self, valid, data):
        write = valid and self.count < 128
        count_next = self.count + (1 if valid and self.count != 129 else 0)
        peak = self.peak[0] | self.peak[1] | (self.sample_mag(data) if write else 0)
        return count_next == 128 and self.last_full, peak

    def read(self, index):
        half = self.write_half ^ (index >> 7)
        if not self.filled[half]:
            return 0
        return self.mem[(half << 7) | (index & 127)]

    def step(self, valid, data, frame):
        write = valid and self.count < 128
        count_next = self.count + (1 if valid and self.count != 129 else 0)
        if write:
            self.mem[(self.write_half << 7) | self.count] = data
            self.peak[self.write_half] |= self.sample_mag(data)
            if self.count == 127:
                self.filled[self.write_half] = True
        if frame:
            self.last_full = count_next == 128
            self.write_half ^= 1
            self.peak[self.write_half] = 0
            self.count = 0
        else:
            self.count = count_next


def window_of(framer):
    """The FFT input block and in_peak that a frame just taken leaves."""
    block = []
    for i in range(256):
        word = framer.read(i)
        re, im = unpack_pair(word, 12)
        block.append((re * 16, im * 16))
    return block


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------
def write_hex(path, values, digits, comment):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        for value in values:
            handle.write("%0*x\n" % (digits, value & ((1 << (4 * digits)) - 1)))


def random_sample(rng, amplitude):
    return pack_pair(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1), 12)


def framer_vectors(outdir, rng):
    """Per-cycle stimulus, and per strobe the expected ok, peak and window."""
    plan = [128, 128, 127, 128, 128, 130, 128, 0, 128, 128, 128, 64, 128, 128]
    stimulus = []
    for index, count in enumerate(plan):
        amplitude = rng.choice([2048, 1024, 300, 40, 2048])
        for n in range(count):
            for _ in range(rng.randint(2, 12)):
                stimulus.append((0, 0, 0))
            stimulus.append((1, random_sample(rng, amplitude), 0))
        # The strobe comes with the last sample, or alone a little later
        if count and index % 3 != 1:
            valid, data, _ = stimulus.pop()
            stimulus.append((valid, data, 1))
        else:
            stimulus.append((0, 0, 1))
        # Room for the bench to read the whole window
        for _ in range(260):
            stimulus.append((0, 0, 0))
    framer = Framer()
    expect = []
    pending = []
    for cycle, (valid, data, frame) in enumerate(stimulus):
        reads = [p for p in pending if p[0] == cycle]
        for _, index in reads:
            expect.append(framer.read(index))
        pending = [p for p in pending if p[0] != cycle]
        if frame:
            ok, peak = framer.window_peak_and_ok(valid, data)
            expect.append((1 << 40) | (int(ok) << 16) | peak)
        framer.step(valid, data, frame)
        if frame:
            pending = [(cycle + 1 + i, i) for i in range(256)]
    write_hex(os.path.join(outdir, "framer_stim.hex"),
              [(v << 25) | (f << 24) | d for (v, d, f) in stimulus], 7, "valid, frame, sample")
    write_hex(os.path.join(outdir, "framer_expect.hex"), expect, 11,
              "strobe: 1<<40 | ok<<16 | peak; read: 24-bit sample")


def random_coef(rng, limit):
    return pack_pair(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1), 16)


def mac_case(rng, kind):
    if kind == "full":
        y_limit, w_limit, c_limit, x_limit = 32768, 32768, 32768, 2048
    elif kind == "small":
        y_limit, w_limit, c_limit, x_limit = 4000, 16384, 8000, 600
    else:
        y_limit, w_limit, c_limit, x_limit = 32768, 32768, 32768, 2048
    transform = []
    for _ in range(256):
        if kind == "edge":
            transform.append((rng.choice([-32768, 32767, 0, -1]), rng.choice([-32768, 32767, 1])))
        else:
            transform.append((rng.randint(-y_limit, y_limit - 1), rng.randint(-y_limit, y_limit - 1)))
    weights = [random_coef(rng, w_limit) for _ in range(256)]
    coefs = [(random_coef(rng, c_limit) << 32) | random_coef(rng, c_limit) for _ in range(512)]
    if kind == "edge":
        weights = [pack_pair(rng.choice([-32768, 32767]), rng.choice([-32768, 32767]), 16) for _ in range(256)]
        coefs = [(pack_pair(-32768, 32767, 16) << 32) | pack_pair(32767, -32768, 16) for _ in range(512)]
    spectra = []
    for u in range(4):
        mode = rng.choice(["word", "word", "zero", "absent"]) if kind != "edge" else "word"
        words = []
        for _ in range(128):
            if mode == "absent":
                words.append(None)
            elif mode == "zero":
                words.append(0)
            elif kind == "edge":
                words.append(pack_pair(-2048, 2047, 12) << 24 | pack_pair(2047, -2048, 12))
            else:
                words.append((random_sample(rng, x_limit) << 24) | random_sample(rng, x_limit))
        spectra.append(words)
    return transform, weights, coefs, spectra


def mac_vectors(outdir, rng):
    cases = [("full", 0), ("small", 8), ("small", 3), ("edge", 8), ("edge", 0), ("full", 5)]
    y_words, w_words, c_words, x_words, z_words, e_words = [], [], [], [], [], []
    for kind, exponent in cases:
        transform, weights, coefs, spectra = mac_case(rng, kind)
        result = mac(transform, exponent, weights, coefs, spectra)
        y_words += [pack_pair(re, im, 16) for (re, im) in transform]
        w_words += weights
        c_words += coefs
        e_words.append(exponent)
        for p in range(128):
            for u in range(4):
                word = spectra[u][p]
                x_words.append(0 if word is None else (1 << 48) | word)
        z_words += [pack_pair(re, im, 16) for (re, im) in result]
    write_hex(os.path.join(outdir, "mac_y.hex"), y_words, 8, "transform memory words")
    write_hex(os.path.join(outdir, "mac_w.hex"), w_words, 8, "weights")
    write_hex(os.path.join(outdir, "mac_c.hex"), c_words, 16, "coefficient words")
    write_hex(os.path.join(outdir, "mac_x.hex"), x_words, 13, "sent<<48 | spectrum word, by pair then user")
    write_hex(os.path.join(outdir, "mac_e.hex"), e_words, 1, "exponent per case")
    write_hex(os.path.join(outdir, "mac_z.hex"), z_words, 8, "expected Z")
    return len(cases)


def part_vectors(outdir, rng):
    """A restart strobe, then frames at one sample per 15 cycles. Per block:
    expected frame_ok, exponent and Z."""
    plan = [128, 128, 128, 128, 127, 128, 128, 128, 128, 128]
    amplitudes = [2047, 2047, 1500, 700, 2047, 90, 60, 20, 1200, 5]
    samples = []
    framer = Framer()
    framer.step(0, 0, 1)
    weights = [random_coef(rng, 16384) for _ in range(256)]
    coefs = [(random_coef(rng, 9000) << 32) | random_coef(rng, 9000) for _ in range(512)]
    frame_words, block_words, x_words, z_words = [], [], [], []
    for index, count in enumerate(plan):
        frame = [random_sample(rng, amplitudes[index] + 1) for _ in range(count)]
        samples.append(frame)
        frame_words.append(count)
        for n, data in enumerate(frame):
            framer.step(1, data, 0)
        ok, peak = framer.window_peak_and_ok(0, 0)
        framer.step(0, 0, 1)
        block = window_of(framer)
        transform, exponent = fft256(block, peak)
        spectra = []
        for u in range(4):
            mode = rng.choice(["word"] * 5 + ["zero", "absent"])
            spectra.append([None if mode == "absent" else 0 if mode == "zero"
                            else (random_sample(rng, 2048) << 24) | random_sample(rng, 2048)
                            for _ in range(128)])
        result = mac(transform, exponent, weights, coefs, spectra)
        block_words.append((int(ok) << 4) | exponent)
        for p in range(128):
            for u in range(4):
                word = spectra[u][p]
                x_words.append(0 if word is None else (1 << 48) | word)
        z_words += [pack_pair(re, im, 16) for (re, im) in result]
    ant_words = []
    for index, frame in enumerate(samples):
        ant_words += frame + [0] * (128 - len(frame))
    write_hex(os.path.join(outdir, "part_ant.hex"), ant_words, 6, "samples, 128 lines per frame")
    write_hex(os.path.join(outdir, "part_count.hex"), frame_words, 2, "samples per frame")
    write_hex(os.path.join(outdir, "part_w.hex"), weights, 8, "weights")
    write_hex(os.path.join(outdir, "part_c.hex"), coefs, 16, "coefficient words")
    write_hex(os.path.join(outdir, "part_x.hex"), x_words, 13, "sent<<48 | spectrum word")
    write_hex(os.path.join(outdir, "part_block.hex"), block_words, 2, "frame_ok<<4 | exponent")
    write_hex(os.path.join(outdir, "part_z.hex"), z_words, 8, "expected Z")
    return len(plan)


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    kind, outdir = sys.argv[1], sys.argv[2]
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    os.makedirs(outdir, exist_ok=True)
    if kind == "framer":
        framer_vectors(outdir, rng)
    elif kind == "mac":
        mac_vectors(outdir, rng)
    elif kind == "part":
        part_vectors(outdir, rng)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
