#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fft_ref.py
# Bit-exact FFT engine reference and unit-test vectors
# ----------------------------------------------------------------------------
"""Reference of the engine arithmetic, and vector files for the unit bench.

Writes in.hex, forward.hex and inverse.hex into the output folder. in.hex holds
the case count, then per case {in_exp, in_peak} and 256 input words. The two
result files hold per case the exponent and the 256 memory words after the
transform, bin k at digitrev(k).
"""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

POINTS = 256


def sat16(value):
    return max(-32768, min(32767, value))


def mag(value):
    return (~value & 0x7FFF) if value < 0 else value


def shift_from_peak(peak):
    if peak & 0x6000:
        return 2
    if peak & 0x1000:
        return 1
    return 0


def block_peak(block):
    peak = 0
    for re, im in block:
        peak |= mag(re) | mag(im)
    return peak


COS = [math.floor(16384 * math.cos(2 * math.pi * m / 256) + 0.5) for m in range(64)]
SIN = [math.floor(16384 * math.sin(2 * math.pi * m / 256) + 0.5) for m in range(64)]


def times_j(value):
    re, im = value
    return (-im, re)


def add(*terms):
    return (sum(t[0] for t in terms), sum(t[1] for t in terms))


def neg(value):
    return (-value[0], -value[1])


def twiddle(y, e, shift, inverse):
    yr, yi = y
    m = e % 64
    r = e // 64
    c = COS[m]
    s = SIN[m]
    if inverse:
        tr = yr * c - yi * s
        ti = yi * c + yr * s
        if r == 1:
            tr, ti = -ti, tr
    else:
        tr = yr * c + yi * s
        ti = yi * c - yr * s
        if r == 1:
            tr, ti = ti, -tr
    if r == 2:
        tr, ti = -tr, -ti
    half = 1 << (13 + shift)
    return (sat16((tr + half) >> (14 + shift)), sat16((ti + half) >> (14 + shift)))


def engine(block, in_peak, in_exp, inverse):
    mem = list(block)
    exponent = in_exp
    for stage in range(4):
        peak = in_peak if stage == 0 else block_peak(mem)
        shift = shift_from_peak(peak)
        exponent += shift
        span = 64 >> (2 * stage)
        for group in range(POINTS // (4 * span)):
            base = group * 4 * span
            for n in range(span):
                index = [base + n + q * span for q in range(4)]
                a0, a1, a2, a3 = (mem[i] for i in index)
                y0 = add(a0, a1, a2, a3)
                y2 = add(a0, neg(a1), a2, neg(a3))
                minus = add(a0, neg(times_j(a1)), neg(a2), times_j(a3))
                plus = add(a0, times_j(a1), neg(a2), neg(times_j(a3)))
                y1, y3 = (plus, minus) if inverse else (minus, plus)
                for q, y in enumerate((y0, y1, y2, y3)):
                    e = n * q * 4 ** stage
                    mem[index[q]] = twiddle(y, e, shift, inverse)
    return mem, exponent & 0xF


def digitrev(k):
    return ((k & 3) << 6) | (((k >> 2) & 3) << 4) | (((k >> 4) & 3) << 2) | (k >> 6)


def dft_error(block, result, exponent, in_exp, inverse):
    """Largest distance from the float DFT, in output LSBs."""
    sign = 1 if inverse else -1
    scale = 2.0 ** (exponent - in_exp)
    worst = 0.0
    samples = [complex(re, im) for re, im in block]
    for k in range(POINTS):
        exact = sum(x * cmath.exp(sign * 2j * math.pi * k * i / POINTS)
                    for i, x in enumerate(samples))
        got = complex(*result[digitrev(k)]) * scale
        worst = max(worst, abs(got - exact) / scale)
    return worst


def make_cases(seed):
    rng = random.Random(seed)
    cases = []

    def honest(name, block, in_exp=0):
        cases.append((name, block, block_peak(block), in_exp, True))

    honest("zeros", [(0, 0)] * POINTS)
    honest("dc_positive_full", [(32767, 32767)] * POINTS)
    honest("dc_negative_full", [(-32768, -32768)] * POINTS, in_exp=3)
    honest("impulse", [(32767, -32768)] + [(0, 0)] * (POINTS - 1))
    honest("impulse_at_64", [(0, 0)] * 64 + [(-32768, -32768)] + [(0, 0)] * 191)
    honest("random_sign_full",
           [(rng.choice((32767, -32768)), rng.choice((32767, -32768))) for _ in range(POINTS)])
    for name, bin_index, amplitude in (("tone_bin5", 5, 32000), ("tone_bin200", 200, 1000),
                                       ("tone_bin64", 64, 20000)):
        block = []
        for i in range(POINTS):
            angle = 2 * math.pi * bin_index * i / POINTS
            block.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
        honest(name, block)
    for limit, count in ((32768, 6), (6000, 2), (2000, 2), (300, 1)):
        for _ in range(count):
            honest(f"random_{limit}",
                   [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(POINTS)],
                   in_exp=rng.randrange(0, 8))
    honest("exponent_wrap", [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                             for _ in range(POINTS)], in_exp=15)

    # Peak given low on purpose, so stage 0 saturates
    full_dc = [(32767, 32767)] * POINTS
    cases.append(("saturate_dc", full_dc, 0, 0, False))
    cases.append(("saturate_negative_dc", [(-32768, -32768)] * POINTS, 0x0FFF, 0, False))
    for _ in range(3):
        block = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(POINTS)]
        cases.append(("saturate_random", block, rng.randrange(0, 0x1000), 0, False))
    return cases


def word(value):
    re, im = value
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def main():
    parser = argparse.ArgumentParser(description="FFT engine unit-test vectors")
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, for the negative run")
    args = parser.parse_args()

    cases = make_cases(args.seed)
    inputs = ["// generated by fft_ref.py", f"{len(cases):08x}"]
    results = {False: ["// generated by fft_ref.py"], True: ["// generated by fft_ref.py"]}
    failures = 0

    for name, block, in_peak, in_exp, honest in cases:
        inputs.append(f"{(in_exp << 16) | in_peak:08x}")
        inputs += [f"{word(v):08x}" for v in block]
        for inverse in (False, True):
            result, exponent = engine(block, in_peak, in_exp, inverse)
            results[inverse].append(f"{exponent:08x}")
            results[inverse] += [f"{word(v):08x}" for v in result]

            # Sanity of the reference itself against the float DFT
            if honest and name.startswith(("tone", "impulse", "random_32768")):
                error = dft_error(block, result, (exponent - in_exp) & 0xF, 0, inverse)
                if error > 4.0:
                    print(f"reference off the DFT: {name} inverse={inverse} error {error:.2f} LSB",
                          file=sys.stderr)
                    failures += 1

    if args.corrupt:
        line = 2 + 5 * 257 + 100
        value = int(results[False][line], 16) ^ 0x00010000
        results[False][line] = f"{value:08x}"

    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / "in.hex").write_text("\n".join(inputs) + "\n")
    (args.output / "forward.hex").write_text("\n".join(results[False]) + "\n")
    (args.output / "inverse.hex").write_text("\n".join(results[True]) + "\n")
    print(f"{len(cases)} cases written to {args.output}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
