# -----------------------------------------------------------------------------
# test_model.py
# Unit tests of the reference model and its cases
# -----------------------------------------------------------------------------
import filecmp
import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fdic_model as model  # noqa: E402
import gen_cases  # noqa: E402


def complex_block(rng, rms, size=model.POINTS):
    values = rng.normal(0, rms / np.sqrt(2), (2, size))
    return np.clip(np.round(values), -2048, 2047).astype(np.int64)


def engine_input(rng, kind):
    if kind == "noise":
        real, imag = complex_block(rng, 300)
    elif kind == "loud":
        real, imag = complex_block(rng, 900)
    elif kind == "quiet":
        real, imag = complex_block(rng, 3)
    elif kind == "tone":
        phase = 2 * np.pi * (37.3 * np.arange(model.POINTS) / model.POINTS + rng.uniform())
        real = np.round(1500 * np.cos(phase)).astype(np.int64)
        imag = np.round(1500 * np.sin(phase)).astype(np.int64)
    return real * 16, imag * 16


def transform(real, imag, inverse=False, in_exp=0):
    peak = model.block_peak(real, imag)
    out_r, out_i, exponent = model.fft_engine(real, imag, peak, in_exp, inverse=inverse)
    natural_r, natural_i = model.natural_order(out_r, out_i)
    return (natural_r + 1j * natural_i) * 2.0 ** (exponent - in_exp), exponent


# -----------------------------------------------------------------------------
# Tables and helpers
# -----------------------------------------------------------------------------
def test_twiddle_rom():
    assert list(model.TWIDDLE_COS[:4]) == [16384, 16379, 16364, 16340]
    assert list(model.TWIDDLE_SIN[:4]) == [0, 402, 804, 1205]
    assert (model.TWIDDLE_COS[16], model.TWIDDLE_SIN[16]) == (15137, 6270)
    assert (model.TWIDDLE_COS[32], model.TWIDDLE_SIN[32]) == (11585, 11585)
    assert (model.TWIDDLE_COS[63], model.TWIDDLE_SIN[63]) == (402, 16379)
    assert len(model.TWIDDLE_COS) == len(model.TWIDDLE_SIN) == 64
    for m in range(1, 64):
        assert model.TWIDDLE_COS[m] == model.TWIDDLE_SIN[64 - m]


def test_digitrev():
    assert model.digitrev(1) == 64
    assert model.digitrev(4) == 16
    assert model.digitrev(0b11100100) == 0b00011011
    assert all(model.digitrev(model.digitrev(k)) == k for k in range(256))


def test_mag_and_shift():
    assert list(model.mag([0, 5, -1, -16, 32767, -32768])) == [0, 5, 0, 15, 32767, 32767]
    shifts = [model.shift_from_peak(p) for p in (0, 0x0FFF, 0x1000, 0x1FFF, 0x2000, 0x4000, 0x7FFF)]
    assert shifts == [0, 0, 1, 1, 2, 2, 2]


def test_word_packing():
    assert model.pack_sample(-1, 2047) == 0xFFF7FF
    assert model.unpack_sample(0x800001) == (-2048, 1)
    word = model.pack_spectrum_word((1, -2), (-2048, 2047))
    assert word == 0x8007FF001FFE
    assert model.unpack_spectrum_word(word) == ((1, -2), (-2048, 2047))
    rng = np.random.default_rng(7)
    coef = rng.integers(-32768, 32768, (4, 4, 256))
    weight = rng.integers(-32768, 32768, (2, 256))
    words = model.CoefficientSet(coef[0], coef[1], weight[0], weight[1]).words()
    assert words[3] >> 48 == coef[0][3, 1] & 0xFFFF
    assert words[512] == ((weight[0][0] & 0xFFFF) << 16) | (weight[1][0] & 0xFFFF)
    back = model.CoefficientSet.from_words(words)
    assert np.array_equal(back.coef_real, coef[0]) and np.array_equal(back.weight_imag, weight[1])


# -----------------------------------------------------------------------------
# FFT engine
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("kind", ["noise", "loud", "quiet", "tone"])
@pytest.mark.parametrize("inverse", [False, True])
def test_engine_against_numpy(kind, inverse):
    # Each stage rounds to half an LSB of its own scale. Without stage shifts
    # (quiet input) the later butterflies amplify that error up to 2x rms each.
    max_bound, rms_bound = (16.0, 4.5) if kind == "quiet" else (4.0, 1.5)
    rng = np.random.default_rng(11)
    for _ in range(5):
        real, imag = engine_input(rng, kind)
        result, exponent = transform(real, imag, inverse)
        vector = real + 1j * imag
        reference = np.fft.ifft(vector) * model.POINTS if inverse else np.fft.fft(vector)
        error = np.abs(result - reference) / 2.0 ** exponent
        assert np.max(error) < max_bound
        assert np.sqrt(np.mean(error ** 2)) < rms_bound


def test_engine_exact_impulses():
    # An impulse passes through every stage untouched by twiddles, so the
    # shifts and the rounding are seen exactly.
    cases = [(4095, 4095, 0), (4096, 2048, 1), (8192, 2048, 2), (4097, 2049, 1), (-4097, -2048, 1),
             (32752, 4094, 3)]
    for amplitude, bin_value, exponent in cases:
        real = np.zeros(256, dtype=np.int64)
        real[0] = amplitude
        imag = np.zeros(256, dtype=np.int64)
        out_r, out_i, found = model.fft_engine(real, imag, model.block_peak(real, imag), 0)
        assert found == exponent
        assert np.all(out_r == bin_value) and np.all(out_i == 0)


def reference_engine(real, imag, in_peak, in_exp, inverse):
    """Per-butterfly loop straight from the arithmetic rules, on Python integers."""
    memory = [[int(r), int(i)] for r, i in zip(real, imag)]
    peak, exponent = in_peak, in_exp

    def jmul(value):
        return [-value[1], value[0]]

    def add(*terms):
        return [sum(t[0] for t in terms), sum(t[1] for t in terms)]

    def neg(value):
        return [-value[0], -value[1]]

    for stage in range(4):
        shift = model.shift_from_peak(peak)
        exponent += shift
        span = 64 >> (2 * stage)
        for base in range(0, 256, 4 * span):
            for n in range(span):
                index = [base + n + q * span for q in range(4)]
                a = [memory[i] for i in index]
                rotate1 = jmul(a[1]) if inverse else neg(jmul(a[1]))
                rotate3 = jmul(a[3]) if inverse else neg(jmul(a[3]))
                y = [add(a[0], a[1], a[2], a[3]),
                     add(a[0], rotate1, neg(a[2]), neg(rotate3)),
                     add(a[0], neg(a[1]), a[2], neg(a[3])),
                     add(a[0], neg(rotate1), neg(a[2]), rotate3)]
                for q in range(4):
                    angle = n * q * 4 ** stage
                    cos = int(model.TWIDDLE_COS[angle % 64])
                    sin = int(model.TWIDDLE_SIN[angle % 64])
                    yr, yi = y[q]
                    if inverse:
                        t = [yr * cos - yi * sin, yi * cos + yr * sin]
                        for _ in range(angle // 64):
                            t = jmul(t)
                    else:
                        t = [yr * cos + yi * sin, yi * cos - yr * sin]
                        for _ in range(angle // 64):
                            t = neg(jmul(t))
                    memory[index[q]] = [max(-32768, min(32767, (c + (1 << (13 + shift))) >> (14 + shift)))
                                        for c in t]
        peak = 0
        for value in memory:
            for c in value:
                peak |= (~c if c < 0 else c) & 0x7FFF
    return [v[0] for v in memory], [v[1] for v in memory], exponent


@pytest.mark.parametrize("inverse", [False, True])
def test_engine_against_loop_reference(inverse):
    rng = np.random.default_rng(5)
    saturated = 0
    for scale in (3, 300, 2000):
        for _ in range(3):
            real = rng.integers(-scale, scale + 1, 256) * 16
            imag = rng.integers(-scale, scale + 1, 256) * 16
            if scale == 2000:
                # full-scale QPSK-like corners push the engine into saturation
                real = np.sign(real) * 32752
                imag = np.sign(imag) * 32752
            peak = model.block_peak(real, imag)
            stats = {}
            out_r, out_i, exponent = model.fft_engine(real, imag, peak, 0, inverse, stats)
            ref_r, ref_i, ref_exponent = reference_engine(real, imag, peak, 0, inverse)
            assert exponent == ref_exponent
            assert list(out_r) == ref_r and list(out_i) == ref_i
            saturated += sum(stats.values())
    assert saturated > 0


def test_round_trip():
    rng = np.random.default_rng(3)
    for kind in ("noise", "loud", "tone", "quiet"):
        real, imag = engine_input(rng, kind)
        spectrum_r, spectrum_i, exponent = model.fft_engine(real, imag, model.block_peak(real, imag), 0)
        natural_r, natural_i = model.natural_order(spectrum_r, spectrum_i)
        back_r, back_i, back_exponent = model.fft_engine(
            natural_r, natural_i, model.block_peak(natural_r, natural_i), exponent, inverse=True)
        time_r, time_i = model.natural_order(back_r, back_i)
        scale = 2.0 ** back_exponent / model.POINTS
        error = np.abs((time_r + 1j * time_i) * scale - (real + 1j * imag)) / 16
        size = np.sqrt(np.mean(np.abs(real + 1j * imag) ** 2)) / 16
        assert back_exponent >= exponent
        assert np.sqrt(np.mean(error ** 2)) < 0.002 * size + 0.1
        assert np.max(error) < 0.006 * size + 0.5


# -----------------------------------------------------------------------------
# MAC and output stage
# -----------------------------------------------------------------------------
def unit_set(weight=(16384, 0), coef=(0, 0)):
    return model.CoefficientSet(np.full((4, 256), coef[0]), np.full((4, 256), coef[1]),
                                np.full(256, weight[0]), np.full(256, weight[1]))


def memory_with_bin(bin_index, value):
    real = np.zeros(256, dtype=np.int64)
    imag = np.zeros(256, dtype=np.int64)
    real[model.digitrev(bin_index)], imag[model.digitrev(bin_index)] = value
    return real, imag


def test_mac_alignment_and_rounding():
    zeros = np.zeros((4, 256), dtype=np.int64)
    y_r, y_i = memory_with_bin(5, (1000, -3))
    z_r, z_i = model.mac(y_r, y_i, 8, unit_set(), zeros, zeros)
    assert (z_r[5], z_i[5]) == (4000, -12)
    z_r, z_i = model.mac(y_r, y_i, 0, unit_set(), zeros, zeros)
    assert (z_r[5], z_i[5]) == (16, 0)
    z_r, z_i = model.mac(y_r, y_i, 8, unit_set(weight=(0, 16384)), zeros, zeros)
    assert (z_r[5], z_i[5]) == (12, 4000)

    x_r = zeros.copy()
    x_r[2, 9] = 1
    z_r, z_i = model.mac(y_r, y_i, 8, unit_set(coef=(16384, 0)), x_r, zeros)
    assert (z_r[9], z_i[9]) == (-4, 0)
    x_r[:, 9] = 2047
    z_r, z_i = model.mac(y_r, y_i, 8, unit_set(coef=(-32768, 32767)), x_r, zeros)
    assert (z_r[9], z_i[9]) == (32767, -32768)

    y_r, y_i = memory_with_bin(3, (32767, -32768))
    z_r, z_i = model.mac(y_r, y_i, 8, unit_set(), zeros, zeros)
    assert (z_r[3], z_i[3]) == (32767, -32768)


def test_output_stage():
    # S = V*(-1)^k is an impulse at n = 128, the first output sample.
    alternating = np.array([1, -1] * 128, dtype=np.int64)
    out_r, out_i, exponent = model.inverse_and_output(alternating, 0 * alternating)
    assert exponent == 2 and out_r[0] == 4 and np.all(out_r[1:] == 0) and np.all(out_i == 0)
    out_r, out_i, exponent = model.inverse_and_output(8191 * alternating, 0 * alternating)
    assert exponent == 9 and out_r[0] == 2047 and np.all(out_r[1:] == 0)
    out_r, out_i, exponent = model.inverse_and_output(0 * alternating, -8191 * alternating)
    assert exponent == 9 and out_i[0] == -2048
    flat = np.zeros(256, dtype=np.int64)
    flat[0] = -4095
    out_r, _, exponent = model.inverse_and_output(flat, 0 * flat)
    assert exponent == 2 and np.all(out_r == -64)
    s_r, s_i = model.sum_partitions([(np.full(256, 32767), np.full(256, -32768))] * 4)
    assert np.all(s_r == 32767) and np.all(s_i == -32768)


# -----------------------------------------------------------------------------
# Framer
# -----------------------------------------------------------------------------
def feed(framer, start, count):
    for value in range(start, start + count):
        framer.sample(value % 2048, -(value % 2048))


def test_frame_ok_and_realignment():
    framer = model.Framer()
    assert not framer.strobe().frame_ok

    feed(framer, 0, 128)
    assert not framer.strobe().frame_ok
    feed(framer, 1000, 128)
    window = framer.strobe()
    assert window.frame_ok
    assert list(window.real[:3] // 16) == [0, 1, 2] and list(window.real[128:131] // 16) == [1000, 1001, 1002]

    # short frame, then realignment at address 0 of the other half
    feed(framer, 300, 127)
    assert not framer.strobe().frame_ok
    feed(framer, 500, 128)
    assert not framer.strobe().frame_ok
    feed(framer, 700, 128)
    window = framer.strobe()
    assert window.frame_ok
    assert list(window.real // 16) == list(range(500, 628)) + list(range(700, 828))
    assert list(window.imag // 16) == [-v for v in list(range(500, 628)) + list(range(700, 828))]

    # samples past the 128th are dropped, and the frame is not ok
    feed(framer, 900, 130)
    window = framer.strobe()
    assert not window.frame_ok
    assert list(window.real[128:] // 16) == list(range(900, 1028))

    # restart strobe with no sample
    feed(framer, 0, 128)
    framer.strobe()
    assert not framer.strobe().frame_ok
    feed(framer, 0, 128)
    assert not framer.strobe().frame_ok
    feed(framer, 0, 128)
    assert framer.strobe().frame_ok


def test_window_peak():
    framer = model.Framer()
    framer.strobe()
    for value in range(128):
        framer.sample(0, 0)
    framer.strobe()
    framer.sample(-1, 3)
    for value in range(127):
        framer.sample(1, 0)
    window = framer.strobe()
    assert window.in_peak == 15 | 16 | 48
    assert window.in_peak == model.block_peak(window.real, window.imag)


# -----------------------------------------------------------------------------
# Block level
# -----------------------------------------------------------------------------
def small_scenario(cancel, antenna_off=None, set_changes=None, restarts=()):
    rng = np.random.default_rng(21)
    frames = 4
    length = 256 + frames * 128
    users = [np.round(rng.normal(0, 212, length) + 1j * rng.normal(0, 212, length)) for _ in range(4)]
    channels = [[(rng.normal(size=4) + 1j * rng.normal(size=4)) * np.array([0.5, 0.3, 0.15, 0.1])
                 for _ in range(4)] for _ in range(4)]
    samples = np.zeros((4, frames * 128), dtype=complex)
    for antenna in range(4):
        for user in range(4):
            samples[antenna] += np.convolve(users[user], channels[antenna][user])[256:length]
    samples = np.round(samples)

    sets = {}
    for antenna in range(4):
        coef = np.array([np.fft.fft(h, 256) for h in channels[antenna]]) * 16384 * cancel
        sets[antenna] = model.CoefficientSet(np.round(coef.real).astype(np.int64),
                                             np.round(coef.imag).astype(np.int64),
                                             np.full(256, 16384), np.zeros(256, dtype=np.int64))
    spectra = []
    for block in range(frames):
        start = 256 + (block - 1) * 128
        per_user = []
        for user in range(4):
            bins = np.fft.fft(users[user][start:start + 256]) / 16
            per_user.append((np.floor(bins.real + 0.5).astype(np.int64),
                             np.floor(bins.imag + 0.5).astype(np.int64)))
        spectra.append(per_user)
    schedule = {0: sets}
    schedule.update(set_changes or {})
    results = model.run_stream(samples.real.astype(np.int64), samples.imag.astype(np.int64),
                               np.ones((4, frames * 128), dtype=bool), spectra, schedule, [0xF] * frames,
                               antenna_off=antenna_off, restarts=restarts)
    return np.concatenate([r.out_real + 1j * r.out_imag for r in results[1:]]), results


def test_known_cancellation():
    cancelled, results = small_scenario(1)
    kept, _ = small_scenario(0)
    assert [r.summed for r in results] == [0, 0xF, 0xF, 0xF]
    assert np.all(results[0].out_real == 0) and np.all(results[0].out_imag == 0)
    interference = np.sum(np.abs(kept) ** 2)
    residual = np.sum(np.abs(cancelled) ** 2)
    assert np.sqrt(interference / kept.size) > 100
    assert 10 * np.log10(interference / residual) > 40


def block_outputs(results):
    return [np.concatenate([r.out_real, r.out_imag]) for r in results]


def test_antenna_off_mask():
    _, reference = small_scenario(1)
    _, results = small_scenario(1, antenna_off={1: 0x2, 2: 0xF, 3: 0x0})
    assert [r.summed for r in results] == [0, 0xD, 0, 0xF]
    assert [r.zero_block for r in results] == [False] * 4
    assert np.all(results[2].out_real == 0) and np.all(results[2].out_imag == 0)
    assert np.array_equal(block_outputs(results)[3], block_outputs(reference)[3])
    assert not np.array_equal(block_outputs(results)[1], block_outputs(reference)[1])

    # A partition that is off is left out exactly as one without a complete set
    _, unloaded = small_scenario(1, set_changes={1: {1: None}, 2: {1: None}})
    assert unloaded[1].summed == 0xD
    assert np.array_equal(block_outputs(results)[1], block_outputs(unloaded)[1])

    # Clearing the bit during a set leaves the partition out until the set lands
    _, both = small_scenario(1, antenna_off={1: 0x4, 2: 0x0}, set_changes={1: {2: None}})
    assert [r.summed for r in both] == [0, 0xB, 0xB, 0xB]


def test_ctrl_write_placement():
    writes = [gen_cases.CtrlWrite(2, gen_cases.AHEAD, 0x1), gen_cases.CtrlWrite(3, gen_cases.CYCLE_M3, 0x2),
              gen_cases.CtrlWrite(4, gen_cases.CYCLE_M2, 0x4), gen_cases.CtrlWrite(6, gen_cases.CYCLE_M, 0x8)]
    assert [w.first_block() for w in writes] == [2, 3, 5, 7]
    assert [w.word() for w in writes] == [0x0201, 0x0312, 0x0424, 0x0638]
    assert gen_cases.antenna_off_plan(writes) == {2: 0x1, 3: 0x2, 5: 0x4, 7: 0x8}
    case = next(c for c in gen_cases.CASES if c.name == "antenna_off")
    assert {w.place for w in case.ctrl_writes} == {gen_cases.AHEAD, gen_cases.CYCLE_M3, gen_cases.CYCLE_M2,
                                                   gen_cases.CYCLE_M}
    plan = gen_cases.antenna_off_plan(case.ctrl_writes)
    assert plan == {2: 0x2, 3: 0xF, 5: 0x0, 7: 0x4, 8: 0x0, 10: 0x1, 11: 0x0}


def test_restart_keeps_owed_block():
    _, reference = small_scenario(1)
    _, results = small_scenario(1, restarts=(2,))
    assert [r.summed for r in results] == [0, 0xF, 0, 0xF]
    assert [r.zero_block for r in results] == [False] * 4

    # The owed block is completed as if no restart followed, the first block
    # after the restart is 128 zeros, and the one after it has a whole window.
    assert np.array_equal(block_outputs(results)[1], block_outputs(reference)[1])
    assert np.all(results[2].out_real == 0) and np.all(results[2].out_imag == 0)
    assert np.array_equal(block_outputs(results)[3], block_outputs(reference)[3])


def test_restart_and_admission_cases():
    restart = next(c for c in gen_cases.CASES if c.name == "restart")
    results = gen_cases.Scenario(restart).run(gen_cases.Scenario(restart).antennas)
    assert [b for b, r in enumerate(results) if r.summed == 0] == [0, 3, 6, 9, 12, 15, 18]
    assert all(not np.any(results[b].out_real) and not np.any(results[b].out_imag) for b in restart.restarts)

    # A set of the same channel with half the weights differs in its first word
    admission = next(c for c in gen_cases.CASES if c.name == "admission")
    scenario = gen_cases.Scenario(admission)
    assert scenario.sets[4].words()[0] != scenario.sets[1].words()[0]
    plan = scenario.schedule()
    assert plan[2][1] is None and plan[3][1] is scenario.sets[4] and plan[4][1] is scenario.sets[1]
    assert plan[1][0] is None and gen_cases.antenna_off_plan(admission.ctrl_writes) == {1: 0x1}
    results = scenario.run(scenario.antennas)
    assert [r.summed for r in results] == [0, 0xE, 0xC, 0xE, 0xE, 0xE, 0xE, 0xE]


def test_cases_are_current(tmp_path):
    stored = os.path.join(gen_cases.REPOSITORY, "tests", "cases")
    for case in gen_cases.CASES:
        folder = tmp_path / case.name
        gen_cases.generate(case, str(folder))
        names = ["ant.hex", "usr.hex", "coef.hex", "exp.hex", "blocks.hex"]
        if case.ctrl_writes:
            names.append("ctrl.hex")
        for name in names:
            assert filecmp.cmp(folder / name, os.path.join(stored, case.name, name), shallow=False), \
                f"{case.name}/{name} differs from model/gen_cases.py"
        lines = {name: len(model.read_hex(folder / name)) for name in ("ant.hex", "exp.hex", "blocks.hex")}
        assert lines == {"ant.hex": case.frames * 128, "exp.hex": case.frames * 128, "blocks.hex": case.frames}
