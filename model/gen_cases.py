#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py
# Testbench cases from the reference model
# -----------------------------------------------------------------------------
import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fdic_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
HALF = model.HALF
POINTS = model.POINTS
ALL = 0xF

# -----------------------------------------------------------------------------
# Signal scenario
# -----------------------------------------------------------------------------
USER_RMS = 300.0
DESIRED_RMS = 200.0
NOISE_RMS = 2.0
USER_TAPS = 8
DESIRED_TAPS = 6
USER_CHANNEL_ENERGY = 0.5
WEIGHT_LIMIT = 1.5
COEF_LIMIT = 1.9
TONE_OVERDRIVE = 1.4
HISTORY = 256
QUIET_GAIN = 0.1
PULSE_AMPLITUDE = 1200 + 1200j

# Where the bench performs a CTRL write, against the MAC of its block (m is
# the cycle of mac_start at the partition pins)
AHEAD = 0
CYCLE_M3 = 1
CYCLE_M2 = 2
CYCLE_M = 3


@dataclass
class CtrlWrite:
    block: int
    place: int
    antenna_off: int

    def first_block(self):
        """The first MAC that the write reaches."""
        return self.block if self.place in (AHEAD, CYCLE_M3) else self.block + 1

    def word(self):
        return (self.block << 8) | (self.place << 4) | self.antenna_off


def antenna_off_plan(writes):
    """CTRL.antenna_off by the first MAC that each write reaches."""
    plan = {}
    for write in writes:
        plan[write.first_block()] = write.antenna_off
    return plan


@dataclass
class LaterSet:
    number: int
    antenna: int
    channel_frame: int
    used_from: int
    incomplete: tuple = ()


@dataclass
class ScaledSet:
    number: int
    antenna: int
    weight_scale: float


@dataclass
class Case:
    """Block-level events of one case.

    users: block -> mask of users taking part (default all); dropped: blocks sent as zeros;
    missing: (antenna, first sample, count) not delivered; tones: (first frame, lane);
    quiet: (first sample, end sample, gain) on every transmitted signal, counted from frame 0;
    pulses: (frame, offsets, amplitude) added to every antenna at those offsets of the frame;
    ctrl_writes: CTRL writes with CTRL.enable = 1, in the order the bench performs them;
    scaled_sets: sets of the first channel with their weights scaled;
    set_events: block -> {antenna: set number, or None for a set in progress at that MAC};
    restarts: blocks whose frame is the first after a restart strobe;
    expected_summed: block -> partitions summed, as the case table states it.
    """
    name: str
    frames: int
    seed: int
    users: dict = field(default_factory=dict)
    dropped: tuple = ()
    missing: list = field(default_factory=list)
    later_sets: list = field(default_factory=list)
    tones: list = field(default_factory=list)
    quiet: list = field(default_factory=list)
    pulses: list = field(default_factory=list)
    ctrl_writes: list = field(default_factory=list)
    scaled_sets: list = field(default_factory=list)
    set_events: dict = field(default_factory=dict)
    restarts: tuple = ()
    expected_summed: dict = field(default_factory=dict)


CASES = [
    Case("workload", 10, 101,
         tones=[(2, 0), (6, 1)],
         quiet=[(-HISTORY, HALF, QUIET_GAIN), (4 * HALF - USER_TAPS, 6 * HALF, QUIET_GAIN)],
         pulses=[(4, (40, 104), PULSE_AMPLITUDE)]),
    Case("latency", 10, 102,
         users={6: 0x7, 8: 0x7}),
    Case("users", 10, 103,
         users={3: 0xB, 6: 0x7, 8: 0xB}),
    Case("antenna", 12, 104,
         missing=[(2, 4 * HALF, 3 * HALF), (1, 9 * HALF + 64, 1)],
         expected_summed={4: 0xB, 5: 0xB, 6: 0xB, 7: 0xB, 9: 0xD, 10: 0xD}),
    Case("backpressure", 10, 105,
         dropped=(5,)),
    Case("coef", 12, 106,
         later_sets=[LaterSet(4, 1, 4, 4), LaterSet(5, 2, 6, 7, (6,)),
                     LaterSet(6, 3, 8, 8), LaterSet(7, 0, 9, 10, (9,))],
         expected_summed={6: 0xB, 9: 0xE}),
    Case("antenna_off", 12, 107,
         later_sets=[LaterSet(4, 2, 7, 9, (8,)), LaterSet(5, 0, 10, 10)],
         ctrl_writes=[CtrlWrite(2, AHEAD, 0x2), CtrlWrite(3, CYCLE_M3, 0xF), CtrlWrite(4, CYCLE_M2, 0x0),
                      CtrlWrite(6, CYCLE_M, 0x4), CtrlWrite(8, AHEAD, 0x0), CtrlWrite(10, AHEAD, 0x1),
                      CtrlWrite(11, AHEAD, 0x0)],
         expected_summed={2: 0xD, 3: 0x0, 4: 0x0, 7: 0xB, 8: 0xB, 10: 0xE}),
    Case("restart", 21, 108,
         restarts=(3, 6, 9, 12, 15, 18),
         expected_summed={3: 0x0, 6: 0x0, 9: 0x0, 12: 0x0, 15: 0x0, 18: 0x0}),
    Case("admission", 8, 109,
         ctrl_writes=[CtrlWrite(1, AHEAD, 0x1)],
         scaled_sets=[ScaledSet(4, 1, 0.5)],
         set_events={1: {0: None}, 2: {1: None}, 3: {1: 4}, 4: {1: 1}, 5: {1: 4}, 6: {1: 1}, 7: {1: 4}},
         expected_summed={1: 0xE, 2: 0xC, 3: 0xE, 4: 0xE, 5: 0xE, 6: 0xE, 7: 0xE}),
]


def qpsk(rng, length, rms):
    """QPSK chips at two samples per chip through a windowed-sinc pulse."""
    chips = length // 2 + 32
    symbols = rng.choice([-1.0, 1.0], chips) + 1j * rng.choice([-1.0, 1.0], chips)
    upsampled = np.zeros(2 * chips, dtype=complex)
    upsampled[::2] = symbols
    taps = np.arange(-15, 16)
    pulse = 0.6 * np.sinc(0.6 * taps) * np.hamming(taps.size)
    signal = np.convolve(upsampled, pulse)[32:32 + length]
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def channel(rng, taps, energy):
    profile = np.exp(-np.arange(taps) / 2.0)
    response = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * profile
    return response * np.sqrt(energy / np.sum(np.abs(response) ** 2))


def quantize(values, scale, bits):
    scaled = np.asarray(values, dtype=complex) * scale
    real = np.floor(scaled.real + 0.5).astype(np.int64)
    imag = np.floor(scaled.imag + 0.5).astype(np.int64)
    clipped = model.count_clipped(real, bits) + model.count_clipped(imag, bits)
    return model.saturate(real, bits), model.saturate(imag, bits), clipped


def causal_filter(taps, signal):
    return np.convolve(signal, taps)[:signal.size]


class Scenario:
    """Signals, channels and coefficient sets of one case."""

    def __init__(self, case):
        self.case = case
        rng = np.random.default_rng(case.seed)
        frames = case.frames
        length = HISTORY + frames * HALF
        self.length = length

        # transmitted signals, quieter where the case asks
        envelope = np.ones(length)
        for first, end, gain in case.quiet:
            envelope[HISTORY + first:HISTORY + end] = gain
        self.users = []
        for _ in range(model.USERS):
            real, imag, _ = quantize(qpsk(rng, length, USER_RMS) * envelope, 1.0, 12)
            self.users.append(real + 1j * imag)
        desired = qpsk(rng, length, DESIRED_RMS) * envelope
        noise = (rng.normal(size=(model.ANTENNAS, length))
                 + 1j * rng.normal(size=(model.ANTENNAS, length))) * NOISE_RMS / np.sqrt(2)

        # channels: version 0 from the start, version 1 after a change
        changes = {later.antenna: later for later in case.later_sets}
        self.desired_channels = []
        self.user_channels = []
        for antenna in range(model.ANTENNAS):
            versions = 2 if antenna in changes else 1
            self.desired_channels.append([channel(rng, DESIRED_TAPS, 1.0) for _ in range(versions)])
            self.user_channels.append([[channel(rng, USER_TAPS, USER_CHANNEL_ENERGY)
                                        for _ in range(model.USERS)] for _ in range(versions)])

        # Matched filters of the desired channel give causal weights, so the time
        # aliasing of the window stays in the half that overlap-save discards.
        self.weights = [[np.conj(g[::-1]) for g in versions] for versions in self.desired_channels]
        weight_peak = max(np.max(np.abs(np.fft.fft(w, POINTS).view(float)))
                          for versions in self.weights for w in versions)
        weight_scale = min(1.0, WEIGHT_LIMIT / weight_peak)
        self.weights = [[w * weight_scale for w in versions] for versions in self.weights]
        coef_peak = max(np.max(np.abs((np.fft.fft(w, POINTS) * np.fft.fft(h, POINTS)).view(float)))
                        for antenna in range(model.ANTENNAS)
                        for version, w in enumerate(self.weights[antenna])
                        for h in self.user_channels[antenna][version])
        user_scale = min(1.0, COEF_LIMIT / coef_peak)
        self.user_channels = [[[h * user_scale for h in users] for users in versions]
                              for versions in self.user_channels]

        # antennas, with and without the users
        self.tone_report = []
        version_at = np.zeros((model.ANTENNAS, length), dtype=int)
        for antenna, later in changes.items():
            version_at[antenna, HISTORY + later.channel_frame * HALF:] = 1
        interferers = np.zeros((model.ANTENNAS, length), dtype=complex)
        for first_frame, lane in case.tones:
            interferers += self.tone(first_frame, lane)
        for frame, offsets, amplitude in case.pulses:
            for offset in offsets:
                interferers[:, HISTORY + frame * HALF + offset] += amplitude
        self.antennas = []
        self.clean_antennas = []
        self.input_clipped = 0
        for antenna in range(model.ANTENNAS):
            interference = np.zeros(length, dtype=complex)
            background = noise[antenna] + interferers[antenna]
            for version in range(len(self.desired_channels[antenna])):
                select = version_at[antenna] == version
                part = causal_filter(self.desired_channels[antenna][version], desired)
                background[select] += part[select]
                for user in range(model.USERS):
                    part = causal_filter(self.user_channels[antenna][version][user], self.users[user])
                    interference[select] += part[select]
            real, imag, clipped = quantize(background + interference, 1.0, 12)
            self.input_clipped += clipped
            self.antennas.append(real + 1j * imag)
            real, imag, _ = quantize(background, 1.0, 12)
            self.clean_antennas.append(real + 1j * imag)

        # user spectra per block, LSB = 16 units of the DFT
        self.spectra = []
        self.spectrum_clipped = 0
        for block in range(frames):
            start = HISTORY + (block - 1) * HALF
            per_user = []
            for user in range(model.USERS):
                real, imag, clipped = quantize(np.fft.fft(self.users[user][start:start + POINTS]), 1 / 16, 12)
                self.spectrum_clipped += clipped
                per_user.append((real, imag))
            self.spectra.append(per_user)

        # coefficient sets: 0..3 first, then later sets in number order
        self.sets = [self.coefficient_set(antenna, 0) for antenna in range(model.ANTENNAS)]
        for later in sorted(case.later_sets, key=lambda item: item.number):
            assert later.number == len(self.sets)
            self.sets.append(self.coefficient_set(later.antenna, 1))
        for scaled in sorted(case.scaled_sets, key=lambda item: item.number):
            assert scaled.number == len(self.sets)
            self.sets.append(self.coefficient_set(scaled.antenna, 0, scaled.weight_scale))

    def tone(self, first_frame, lane):
        """Narrowband interferer over two frames that drives Z of one lane into saturation.

        Antenna a's tone phase puts its Z on axis +I, +Q, -I or -Q (a = 0..3) in the block
        whose window the tone fills, so every lane of that parity clips with each sign.
        """
        spectra = np.array([np.fft.fft(versions[0], POINTS) for versions in self.weights])
        strength = np.min(np.abs(spectra), axis=0)
        bin_index = lane + 2 * int(np.argmax(strength[lane::2]))
        amplitude = np.ceil(TONE_OVERDRIVE * 32768 / (64 * strength[bin_index]))
        time = np.arange(self.length) - HISTORY
        span = (time >= first_frame * HALF) & (time < (first_frame + 2) * HALF)
        carrier = np.exp(2j * np.pi * bin_index * (time - first_frame * HALF) / POINTS) * span
        tones = np.zeros((model.ANTENNAS, self.length), dtype=complex)
        for antenna in range(model.ANTENNAS):
            phase = antenna * np.pi / 2 - np.angle(spectra[antenna, bin_index])
            tones[antenna] = amplitude * np.exp(1j * phase) * carrier
        self.tone_report.append(f"bin {bin_index}, amplitude {amplitude:.0f}, frames "
                                f"{first_frame} and {first_frame + 1}")
        return tones

    def coefficient_set(self, antenna, version, weight_scale=1.0):
        weight = np.fft.fft(self.weights[antenna][version], POINTS) * weight_scale
        coef_real = np.zeros((model.USERS, POINTS), dtype=np.int64)
        coef_imag = np.zeros((model.USERS, POINTS), dtype=np.int64)
        for user in range(model.USERS):
            product = weight * np.fft.fft(self.user_channels[antenna][version][user], POINTS)
            coef_real[user], coef_imag[user], clipped = quantize(product, 16384, 16)
            assert clipped == 0
        weight_real, weight_imag, clipped = quantize(weight, 16384, 16)
        assert clipped == 0
        return model.CoefficientSet(coef_real, coef_imag, weight_real, weight_imag)

    def stream(self, antennas):
        frames = self.case.frames
        samples = np.array([a[HISTORY:] for a in antennas])
        valid = np.ones((model.ANTENNAS, frames * HALF), dtype=bool)
        for antenna, first, count in self.case.missing:
            valid[antenna, first:first + count] = False
        samples = np.where(valid, samples, 0)
        return samples.real.astype(np.int64), samples.imag.astype(np.int64), valid

    def schedule(self, cancel=True):
        def prepared(coefficients):
            if cancel:
                return coefficients
            return model.CoefficientSet(np.zeros_like(coefficients.coef_real),
                                        np.zeros_like(coefficients.coef_imag),
                                        coefficients.weight_real, coefficients.weight_imag)

        plan = {0: {antenna: prepared(self.sets[antenna]) for antenna in range(model.ANTENNAS)}}
        for later in self.case.later_sets:
            for block in later.incomplete:
                plan.setdefault(block, {})[later.antenna] = None
            plan.setdefault(later.used_from, {})[later.antenna] = prepared(self.sets[later.number])
        for block, events in self.case.set_events.items():
            for antenna, number in events.items():
                plan.setdefault(block, {})[antenna] = None if number is None else prepared(self.sets[number])
        return plan

    def users_taken(self):
        return [self.case.users.get(block, ALL) for block in range(self.case.frames)]

    def run(self, antennas, cancel=True):
        real, imag, valid = self.stream(antennas)
        return model.run_stream(real, imag, valid, self.spectra, self.schedule(cancel),
                                self.users_taken(), self.case.dropped, antenna_off_plan(self.case.ctrl_writes),
                                self.case.restarts)


# -----------------------------------------------------------------------------
# Cancellation figure
# -----------------------------------------------------------------------------
def output_of(results):
    return np.concatenate([r.out_real + 1j * r.out_imag for r in results])


def cancellation(full, uncancelled, clean, blocks):
    def power(values):
        return float(np.sum(np.abs(values) ** 2))

    select = np.concatenate([np.arange(b * HALF, (b + 1) * HALF) for b in blocks])
    residual = power(full[select] - clean[select])
    interference = power(uncancelled[select] - clean[select])
    return 10 * np.log10(interference / max(residual, 1e-9))


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
def write_hex(folder, name, digits, values):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(f"// {name}: generated by model/gen_cases.py, not edited by hand\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(scenario, results, folder):
    case = scenario.case
    os.makedirs(folder, exist_ok=True)
    real, imag, _ = scenario.stream(scenario.antennas)

    antenna_words = []
    for position in range(case.frames * HALF):
        word = 0
        for antenna in reversed(range(model.ANTENNAS)):
            word = (word << 24) | model.pack_sample(real[antenna, position], imag[antenna, position])
        antenna_words.append(word)
    write_hex(folder, "ant.hex", 24, antenna_words)

    user_words = []
    for block in range(case.frames):
        for user in range(model.USERS):
            user_words += model.words_from_spectrum(*scenario.spectra[block][user])
    write_hex(folder, "usr.hex", 12, user_words)

    coef_words = []
    for coefficients in scenario.sets:
        coef_words += coefficients.words()
    write_hex(folder, "coef.hex", 16, coef_words)

    output_words = [model.pack_sample(i, q) for r in results for i, q in zip(r.out_real, r.out_imag)]
    write_hex(folder, "exp.hex", 6, output_words)
    write_hex(folder, "blocks.hex", 4, [r.record() for r in results])
    sizes = {"ant.hex": len(antenna_words), "usr.hex": len(user_words), "coef.hex": len(coef_words),
             "exp.hex": len(output_words), "blocks.hex": len(results)}
    if case.ctrl_writes:
        write_hex(folder, "ctrl.hex", 4, [write.word() for write in case.ctrl_writes])
        sizes["ctrl.hex"] = len(case.ctrl_writes)
    return sizes


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def check_outcome(case, results):
    for block, result in enumerate(results):
        summed = 0 if block == 0 else case.expected_summed.get(block, ALL)
        users = case.users.get(block, ALL)
        dropped = block in case.dropped
        found = (result.summed, result.users, result.zero_block)
        if found != (summed, users, dropped):
            raise SystemExit(f"{case.name}: block {block} gives {found}, the case table says "
                             f"{(summed, users, dropped)}")


def generate(case, folder, verbose=False):
    scenario = Scenario(case)
    results = scenario.run(scenario.antennas)
    check_outcome(case, results)
    uncancelled = output_of(scenario.run(scenario.antennas, cancel=False))
    clean = output_of(scenario.run(scenario.clean_antennas, cancel=False))
    full = output_of(results)

    counted = [b for b, r in enumerate(results) if r.summed and not r.zero_block]
    complete = [b for b in counted if results[b].users == ALL]
    overall = cancellation(full, uncancelled, clean, counted)
    per_block = {b: cancellation(full, uncancelled, clean, [b]) for b in counted}
    low = min(per_block[b] for b in complete)
    high = max(per_block[b] for b in complete)
    sizes = write_case(scenario, results, folder)

    saturated = []
    for block, result in enumerate(results):
        hits = ", ".join(f"{key} {count}" for key, count in sorted(result.stats.items()) if count)
        if hits:
            saturated.append(f"b{block}: {hits}")
    print(f"{case.name:<13} {case.frames:>2} frames  cancellation {overall:5.1f} dB, "
          f"blocks with every user {low:5.1f} .. {high:5.1f} dB")
    print(f"{'':<13} lines " + ", ".join(f"{name} {count}" for name, count in sizes.items()))
    print(f"{'':<13} saturation: {'; '.join(saturated) if saturated else 'none'}; "
          f"input clipped {scenario.input_clipped}, spectra clipped {scenario.spectrum_clipped}")
    for line in scenario.tone_report:
        print(f"{'':<13} tone: {line}")
    if verbose:
        for block in counted:
            result = results[block]
            print(f"{'':<13} b{block:<2} users {result.users:x} summed {result.summed:x} "
                  f"fft_exp {result.fft_exponents} ifft_exp {result.ifft_exponent} "
                  f"cancellation {per_block[block]:5.1f} dB")
    return overall


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("--out", default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("--verbose", action="store_true", help="print figures per block")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()

    names = arguments.cases or [case.name for case in CASES]
    unknown = set(names) - {case.name for case in CASES}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    for case in CASES:
        if case.name in names:
            generate(case, os.path.join(arguments.out, case.name), arguments.verbose)


if __name__ == "__main__":
    main()
