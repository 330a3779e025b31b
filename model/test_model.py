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
        if case.words:
            names += ["words.hex", "access.hex", "macs.hex", "counts.hex"]
        for name in names:
            assert filecmp.cmp(folder / name, os.path.join(stored, case.name, name), shallow=False), \
                f"{case.name}/{name} differs from model/gen_cases.py"
        lines = {name: len(model.read_hex(folder / name)) for name in ("ant.hex", "exp.hex", "blocks.hex")}
        assert lines == {"ant.hex": case.frames * 128, "exp.hex": case.frames * 128, "blocks.hex": case.frames}


# -----------------------------------------------------------------------------
# User disable
# -----------------------------------------------------------------------------
def port(frames, words, writes=(), **options):
    return model.UserPort(frames, words, list(writes), **options).run()


def user_write(cycle, users):
    return (cycle, model.USER_CTRL, users << 4)


def ctrl_write(cycle, value):
    return (cycle, model.CTRL, value)


def default_stream(frames, skip=()):
    words = []
    for block in range(frames):
        users = gen_cases.ALL
        for skipped_block, user in skip:
            if skipped_block == block:
                users &= ~(1 << user)
        words += gen_cases.default_words(block, users)
    return words


def phases(result):
    return [start.m - gen_cases.at(start.frame, 0) for start in result.macs]


def test_default_stream_timing():
    result = port(3, default_stream(3))
    assert phases(result) == [model.MAC_EARLIEST] * 3
    assert [start.taken for start in result.macs] == [0xF] * 3
    assert (result.drops, result.lates) == (0, 0)
    # Held words are taken in the second cycle of their offer, pair 127 at phase 540
    assert result.accept[:2] == [-619, -617]
    assert result.accept[508:512] == [540, 541, 542, 543]


@pytest.mark.parametrize("offset, taken", [(-4, 0xD), (-3, 0xD), (-2, 0xD), (-1, 0xF), (0, 0xF), (1, 0xF)])
def test_set_reaches_users_from_m_minus_2(offset, taken):
    write = user_write(gen_cases.at(1, model.MAC_EARLIEST + offset), 0x2)
    result = port(3, default_stream(3), [write])
    assert phases(result) == [model.MAC_EARLIEST] * 3
    assert result.macs[1].taken == taken
    # The next block's words come after the write and are discarded
    assert result.macs[2].taken == 0xD and result.macs[2].data[1] is None
    assert (result.drops, result.lates) == (0, 0)


@pytest.mark.parametrize("offset, phase, taken", [(-4, model.DEADLINE, 0xD), (-3, model.DEADLINE, 0xD),
                                                  (-2, model.MAC_EARLIEST, 0xD), (-1, model.MAC_EARLIEST, 0xD),
                                                  (0, model.MAC_EARLIEST, 0xD), (1, model.MAC_EARLIEST, 0xD)])
def test_clear_reaches_start_decision_from_m_minus_3(offset, phase, taken):
    # User 1 off from block 1's words on, so it holds no block at MAC 2
    writes = [user_write(gen_cases.at(0, 1280), 0x2), user_write(gen_cases.at(2, model.MAC_EARLIEST + offset), 0x0)]
    result = port(4, default_stream(4), writes)
    assert phases(result)[:3] == [model.MAC_EARLIEST, model.MAC_EARLIEST, phase]
    assert result.macs[2].taken == taken and result.macs[2].deadline == (phase == model.DEADLINE)
    assert result.macs[3].taken == 0xF


def test_clear_over_ready_block_in_m_minus_2():
    for offset, taken in [(-2, 0xF), (-1, 0xD)]:
        writes = [user_write(gen_cases.at(1, 800), 0x2), user_write(gen_cases.at(1, model.MAC_EARLIEST + offset), 0x0)]
        result = port(3, default_stream(3), writes)
        assert phases(result) == [model.MAC_EARLIEST] * 3
        assert result.macs[1].taken == taken
        # A READY block taken unread is not discarded
        assert result.lates == 0 and result.macs[2].taken == 0xF


def test_set_for_last_missing_user():
    for phase in (1100, 1200, 1256):
        result = port(2, default_stream(2, skip=[(1, 3)]), [user_write(gen_cases.at(1, phase), 0x8)])
        assert phases(result)[1] == min(phase + 3, model.DEADLINE)
        assert result.macs[1].taken == 0x7 and not result.macs[1].deadline
    result = port(2, default_stream(2, skip=[(1, 3)]), [user_write(gen_cases.at(1, model.DEADLINE - 2), 0x8)])
    assert phases(result)[1] == model.DEADLINE and result.macs[1].deadline


def test_all_off_starts_at_fft_end():
    words = default_stream(1) + gen_cases.late_words(1, gen_cases.ALL) + gen_cases.late_words(2, gen_cases.ALL)
    result = port(3, words, [user_write(gen_cases.at(0, 1200), 0xF)])
    assert phases(result) == [model.MAC_EARLIEST] * 3
    assert [start.taken for start in result.macs] == [0xF, 0, 0]
    assert not any(start.deadline for start in result.macs)
    # Every word is discarded and none is counted, and each is taken in the
    # second cycle of its offer, the pair-127 words too
    late = range(512, 1024)
    assert all(result.discarded[i] for i in late) and (result.drops, result.lates) == (0, 0)
    assert all(result.accept[i] == result.accept[i - 1] + 2 for i in late if i > 512)
    assert result.accept[512] == gen_cases.at(1, 1101)


def test_off_word_boundary_at_the_write():
    # A word accepted in cycle t is discarded when the bit is set after the writes up to t - 1
    words = default_stream(2) + gen_cases.alone_words(1, 2, 600)
    clear = gen_cases.at(1, 660)
    result = port(2, words, [user_write(gen_cases.at(0, 1280), 0x4), user_write(clear, 0x0)])
    burst = range(1024, 1024 + 128)
    assert [result.accept[i] for i in burst] == list(range(gen_cases.at(1, 600), gen_cases.at(1, 728)))
    assert [result.discarded[i] for i in burst] == [result.accept[i] <= clear for i in burst]
    assert result.drops == sum(result.accept[i] > clear for i in burst) == 67
    assert result.macs[1].deadline and result.macs[1].taken == 0xB


def test_in_use_slot_kept():
    write = user_write(gen_cases.at(1, model.MAC_EARLIEST + 200), 0x2)
    result = port(3, default_stream(3), [write])
    assert result.macs[1].taken == 0xF and result.macs[1].data[1] == {p: 1 for p in range(128)}
    assert result.macs[2].taken == 0xD and result.lates == 0


def test_mid_block_set_discards_filling_slot():
    result = port(2, default_stream(2), [user_write(gen_cases.at(1, 300), 0x4)])
    assert result.macs[1].taken == 0xB and phases(result)[1] == model.MAC_EARLIEST
    assert result.lates == 1 and result.drops == 0


def uo1_words(frames):
    words = default_stream(1)
    for block in range(1, frames):
        words += gen_cases.paced_words(block, 0x7, 0x8, 150)
    return words


def test_uo1_off_user_streamed_after_the_others():
    writes = [user_write(gen_cases.at(0, 1200), 0x8)]
    fixed = port(5, uo1_words(5), writes)
    assert phases(fixed) == [model.MAC_EARLIEST] * 5
    assert [start.taken for start in fixed.macs] == [0xF] + [0x7] * 4
    pair127 = [i for i, w in enumerate(uo1_words(5)) if w.user == 3 and w.pair == 127 and w.block > 0]
    assert all(fixed.accept[i] - fixed.accept[i - 1] == 2 for i in pair127)
    # Release 2.0's hold refuses the off user's pair 127 until phase 540, and
    # the words of users 0 to 2 behind it miss every later MAC
    held = port(5, uo1_words(5), writes, exempt_off=False)
    assert [start.taken for start in held.macs][2:] == [0, 0, 0]


def uo2_words(frames):
    words = default_stream(1)
    for block in range(1, frames):
        words += gen_cases.aligned_words(block, 0x7, 0x8)
    return words


def test_uo2_user_cleared_in_aligned_stream():
    writes = [user_write(gen_cases.at(1, 1300), 0x8), user_write(gen_cases.at(4, 300), 0x0)]
    fixed = port(6, uo2_words(6), writes)
    assert [start.taken for start in fixed.macs] == [0xF, 0xF, 0x7, 0x7, 0xF, 0xF]
    assert [start.data[3][127] for start in fixed.macs[4:]] == [4, 5]
    assert phases(fixed)[2:4] == [model.MAC_EARLIEST] * 2 and phases(fixed)[4] > 1227
    assert (fixed.drops, fixed.lates) == (0, 0)
    # With release 2.0's port the off user's words fill a slot, and each MAC
    # after the clear reads the block before
    stale = port(6, uo2_words(6), writes, discard_off=False, exempt_off=False)
    assert [start.data[3][127] for start in stale.macs[4:]] == [3, 4]


def test_status_fields_change_in_m_minus_1_and_m():
    writes = [ctrl_write(gen_cases.at(2, 800), 0x011), user_write(gen_cases.at(2, 900), 0x2)]
    result = port(3, default_stream(3), writes)
    m = result.macs[2].m
    assert result.status_at(m - 2) == 0xFF00 | 0xF0 | 0xF
    assert result.status_at(m - 1) == 0xFF00 | 0xF0 | 0xE
    assert result.status_at(m) == 0xFF00 | 0xD0 | 0xE


@pytest.mark.parametrize("offset", [-4, -3, -2, -1, 0, 1])
def test_ctrl_high_bits_leave_users_on(offset):
    # CTRL[11:8] is unused: a write there in any cycle around the MAC start
    # changes neither the users nor the timing, and it leaves USER_CTRL as it is
    reference = port(3, default_stream(3))
    write = ctrl_write(gen_cases.at(1, model.MAC_EARLIEST + offset), 0xF01)
    result = port(3, default_stream(3), [write])
    assert phases(result) == phases(reference)
    assert [start.taken for start in result.macs] == [0xF] * 3
    assert result.accept == reference.accept and not any(result.discarded)
    writes = [user_write(gen_cases.at(0, 1200), 0x2), ctrl_write(gen_cases.at(1, 300), 0x001)]
    assert [start.taken for start in port(3, default_stream(3), writes).macs] == [0xF, 0xD, 0xD]


def test_registers_keep_their_own_fields():
    assert model.read_back(model.CTRL, 0xFFFF_FFFF) == 0x0F1
    assert model.read_back(model.USER_CTRL, 0xFFFF_FFFF) == 0x0F0
    # antenna_off comes from CTRL alone and user_off from USER_CTRL alone
    writes = [ctrl_write(gen_cases.at(0, 1300), 0x021), user_write(gen_cases.at(0, 1300), 0x4)]
    result = port(2, default_stream(2), writes)
    assert (result.macs[1].antenna_off, result.macs[1].taken) == (0x2, 0xB)


def test_back_to_back_pair_splits_at_m_minus_3():
    # The first write of a pair in m - 3 reaches the MAC, the second one 16 to
    # 19 cycles later the next MAC, whichever register comes first
    case = next(c for c in gen_cases.CASES if c.name == "user_off_split")
    outcome = gen_cases.port_outcome(gen_cases.Scenario(case))
    for block, (first, _) in gen_cases.SPLIT.items():
        now, after = outcome.macs[block], outcome.macs[block + 1]
        assert (now.antenna_off, now.taken) == ((0x4, 0x5) if first == model.CTRL else (0x0, 0x4))
        assert (after.antenna_off, after.taken) == (0x4, 0x4)
    # Users 1 and 3 stay off from before the pass, and no word is counted
    assert all(start.taken & 0xA == 0 for start in outcome.macs)
    assert (outcome.drops, outcome.lates) == (0, 0)


@pytest.mark.parametrize("name", ["user_off", "user_off_sweep", "user_off_split", "slot_free", "pair_hold",
                                  "deadline_bit"])
def test_user_off_cases(name):
    case = next(c for c in gen_cases.CASES if c.name == name)
    scenario = gen_cases.Scenario(case)
    outcome = gen_cases.port_outcome(scenario)
    results = scenario.run(scenario.antennas)
    assert [r.users for r in results] == [s.taken for s in outcome.macs]
    # X is zero for an off user: a block equals the same block with that
    # user's spectrum left out
    for block, start in enumerate(outcome.macs):
        assert all(start.data[u] is None for u in range(4) if not start.taken >> u & 1)
    all_off = [b for b, s in enumerate(outcome.macs) if s.taken == 0 and b > 0]
    if all_off:
        reference = scenario.run(scenario.antennas, cancel=False)
        for block in all_off:
            assert np.array_equal(results[block].out_real, reference[block].out_real)


# -----------------------------------------------------------------------------
# Spectrum buffer cycles
# -----------------------------------------------------------------------------
def case_named(name):
    return next(c for c in gen_cases.CASES if c.name == name)


def case_port(name, **options):
    case = case_named(name)
    writes = [(a.cycle, a.address, a.value) for a in case.accesses if a.kind in gen_cases.WRITES]
    return case, model.UserPort(case.frames, case.words, writes, user_ctrl=case.user_ctrl, **options).run()


def last_word_at(phase):
    """Block 1 with user 3's pair-127 word offered in the given phase of frame 1."""
    words = gen_cases.default_words(0)
    words += gen_cases.pairs_of(1, gen_cases.ALL, 0, 126, gen_cases.at(0, 1300))
    words += gen_cases.pairs_of(1, 0x7, 127, 127, 0)
    return words + gen_cases.pairs_of(1, 0x8, 127, 127, gen_cases.at(1, phase))


@pytest.mark.parametrize("phase, mac, deadline, taken", [(1100, 1105, False, 0xF), (1253, 1258, False, 0xF),
                                                        (1254, 1259, False, 0xF), (1255, 1260, False, 0xF),
                                                        (1256, 1260, True, 0xF), (1257, 1260, True, 0xF),
                                                        (1258, 1260, True, 0x7), (1259, 1260, True, 0x7)])
def test_last_word_against_the_decision(phase, mac, deadline, taken):
    # READY for the decision three cycles after the word, taken up to m - 3
    result = port(2, last_word_at(phase))
    assert result.accept[-1] == gen_cases.at(1, phase)
    assert (phases(result)[1], result.macs[1].deadline, result.macs[1].taken) == (mac, deadline, taken)
    assert (result.drops, result.lates) == ((1, 1) if taken == 0x7 else (0, 0))


def test_deadline_bit_follows_the_early_term():
    # A decision at phase 1,258 that finds every user READY records 0, and
    # the generator writes such a case
    case, result = case_port("deadline_bit")
    last = [i for i, w in enumerate(case.words) if w.user == 3 and w.pair == 127 and 1 <= w.block <= 4]
    assert [result.accept[i] - gen_cases.at(case.words[i].block, 0) for i in last] == [1255, 1256, 1257, 1258]
    assert [result.dropped[i] for i in last] == [False, False, False, True]
    assert phases(result)[1:5] == [model.DEADLINE] * 4
    assert [(start.deadline, start.taken) for start in result.macs[1:5]] == [(False, 0xF), (True, 0xF), (True, 0xF),
                                                                            (True, 0x7)]
    assert not any(start.deadline for start in result.macs[5:])
    reads = [result.status_at(gen_cases.at(block, model.DEADLINE)) for block in range(1, 5)]
    assert reads == [0x0000_FFFF, 0x0001_FFFF, 0x0001_FFFF, 0x0001_FF7F]
    assert result.status_at(gen_cases.at(1, model.DEADLINE - 1)) == 0x0000_FFFF
    assert (result.drops, result.lates) == (1, 1)
    outcome = gen_cases.port_outcome(gen_cases.Scenario(case))
    assert [a.value for a in case.accesses] == reads
    assert [start.m for start in outcome.macs] == [start.m for start in result.macs]


def test_deadline_bit_sees_the_decision_cycle():
    # Read one cycle later, the last word of block 1 leaves the bit at 1
    case = case_named("deadline_bit")
    words = [model.SpectrumWord(w.block, w.user, w.pair, w.offer + (1 if w.block == 1 and w.user == 3 and w.pair == 127
                                                                  else 0)) for w in case.words]
    result = port(case.frames, words)
    assert result.macs[1].deadline and result.macs[1].taken == 0xF


def test_pair_127_hold_begins_in_m():
    case, result = case_port("pair_hold")
    last = [i for i, w in enumerate(case.words) if w.user == 3 and w.pair == 127 and 1 <= w.block <= 5]
    offsets = [result.accept[i] - result.macs[case.words[i].block].m for i in last]
    assert offsets == [-4, -3, -2, -1, model.FRAME_CYCLES - model.DEADLINE + model.HOLD_END]
    assert [result.dropped[i] for i in last] == [False, False, True, True, True]
    assert [start.taken for start in result.macs[1:6]] == [0xF, 0xF, 0x7, 0x7, 0x7]
    # An early MAC: the second block's last word in m - 1 is taken and
    # dropped, in m it is held to phase 540, and a pair 0 offered in m waits
    # one cycle
    second = [i for i, w in enumerate(case.words) if w.user == 0 and w.pair == 127 and w.data_block != w.block]
    assert [result.accept[i] - result.macs[7].m for i in second] == [-1, model.FRAME_CYCLES * 2 - model.MAC_EARLIEST
                                                                     + model.HOLD_END]
    assert all(result.dropped[i] for i in second)
    pair0 = next(i for i, w in enumerate(case.words) if w.block == 8 and w.user == 1 and w.pair == 0)
    assert result.accept[pair0] == result.macs[7].m + 1
    assert (result.drops, result.lates) == (5, 5)


def hold_clear_words():
    """Blocks 0 to 2 of every user with pair 127 at phases 560 to 650, then
    user 2's next block from phase 1,100 of frame 2 with its pair 127 at
    phase 1,642."""
    words = []
    for block in range(3):
        words += gen_cases.pairs_of(block, gen_cases.ALL, 0, 126, gen_cases.at(block - 1, 1300))
        words += [model.SpectrumWord(block, u, 127, gen_cases.at(block, 560 + 30 * u)) for u in range(model.USERS)]
    words += gen_cases.pairs_of(3, 0x4, 0, 126, gen_cases.at(2, 1100))
    return words + [model.SpectrumWord(3, 2, 127, gen_cases.at(2, 1642))]


def test_hold_against_a_clear_in_the_offer_cycle():
    offer = gen_cases.at(2, 1642)
    writes = [user_write(gen_cases.at(2, 1500), 0x4), user_write(offer, 0x0)]
    words = hold_clear_words()
    result = port(4, words, writes)
    # The clear performed in the offer's cycle keeps the word in the hold
    assert result.accept[-1] == gen_cases.at(3, model.HOLD_END) and not result.discarded[-1]
    assert phases(result) == [model.MAC_EARLIEST] * 3 + [model.DEADLINE]
    assert result.macs[3].taken == 0x4 and result.macs[3].deadline
    assert result.latencies(words) == [2139, 2139, 2139, 2442]
    assert (result.drops, result.lates) == (0, 0)
    # Read one cycle earlier, the exception lets the word in from the next
    # cycle and the discard keeps it, so the block waits for the deadline
    old = port(4, words, writes, exempt_lag=1)
    assert old.accept[-1] == offer + 1 and not old.discarded[-1]
    assert old.macs[3].taken == 0x4 and old.latencies(words)[3] == 3259


def test_mac_end_frees_slots_in_m_plus_639():
    # User 3's pair 0 in m + 637 goes to bank 1 beside the IN_USE slot, in
    # m + 638 to bank 0, freed before that cycle's word
    for offer, bank in ((model.MAC_EARLIEST + 636, 1), (model.MAC_EARLIEST + 637, 0)):
        words = gen_cases.default_words(0) + gen_cases.split_block(1, 0x7, 0x8, gen_cases.at(0, offer))
        result = port(2, words)
        index = next(i for i, w in enumerate(words) if w.block == 1 and w.user == 3 and w.pair == 0)
        assert result.accept[index] == gen_cases.at(0, offer + 1)
        assert result.banks[index] == bank and result.macs[1].banks == [1, 1, 1, bank]


def test_fifo_fills_behind_three_reads():
    case, result = case_port("slot_free")
    assert [start.banks for start in result.macs[:4]] == [[0] * 4, [1] * 4, [0] * 4, [1, 1, 0, 1]]
    stream = [i for i, w in enumerate(case.words) if w.block == 4 and w.user == 2 and w.pair < 127]
    waited = [i for i in stream if result.waited[i]]
    assert result.fifo_peak == model.FIFO_ROOM and len(waited) >= 15
    # once the port holds six words it takes two words in every five cycles
    span = [result.accept[i] for i in stream if 42 <= case.words[i].pair <= 60]
    assert [later - earlier for earlier, later in zip(span, span[1:])] == [2 + k % 2 for k in range(18)]
    # repeats are dropped and counted, the off user's words are discarded,
    # and no word of the stream waits while they pass
    assert result.drops == 2 and result.lates == 0
    off = [i for i, w in enumerate(case.words) if w.block == 4 and w.user == 0 and w.data_block == 3]
    assert len(off) == 30 and all(result.discarded[i] for i in off)
    beside = [i for i in stream if off[0] < i < off[-1]]
    assert not any(result.waited[i] for i in beside)
    # every word is written, in order, before the MAC that reads it
    assert all(result.written[i] is not None for i in range(len(case.words))
               if not result.dropped[i] and not result.discarded[i])


@pytest.mark.parametrize("name, options", [("slot_free", {"free_at": model.MAC_FREE - 1}),
                                           ("slot_free", {"free_at": model.MAC_FREE + 1}),
                                           ("slot_free", {"room": model.FIFO_ROOM - 1}),
                                           ("slot_free", {"room": model.FIFO_ROOM + 1}),
                                           ("pair_hold", {"hold_at": -1}),
                                           ("pair_hold", {"hold_at": 1})])
def test_buffer_cases_see_their_cycles(name, options):
    # One cycle either way moves words of the case that the bench checks
    case, reference = case_port(name)
    _, moved = case_port(name, **options)
    assert moved.accept != reference.accept


# -----------------------------------------------------------------------------
# Sample spacing of the 122.88 MHz grade
# -----------------------------------------------------------------------------
def spaced_stream(frames, spacing, missing=()):
    """The default stream at a sample spacing, without the users of missing
    (block, user) pairs."""
    words = []
    for block in range(frames):
        users = gen_cases.ALL
        for missing_block, user in missing:
            if missing_block == block:
                users &= ~(1 << user)
        words += gen_cases.default_words(block, users, spacing)
    return words


def spaced_phases(result, spacing):
    return [start.m - gen_cases.at(start.frame, 0, spacing) for start in result.macs]


@pytest.mark.parametrize("spacing, frame_cycles", [(15, 1920), (16, 2048), (17, 2176), (20, 2560)])
def test_schedule_keeps_its_phases_at_any_spacing(spacing, frame_cycles):
    words = spaced_stream(4, spacing)
    result = port(4, words, spacing=spacing)
    assert result.frame_cycles == frame_cycles
    assert spaced_phases(result, spacing) == [model.MAC_EARLIEST] * 4
    assert [start.taken for start in result.macs] == [0xF] * 4 and (result.drops, result.lates) == (0, 0)
    # Every block's pair-127 words wait for phase 540 and the MACs follow the strobes
    last = [i for i, w in enumerate(words) if w.pair == 127]
    assert [result.accept[i] - gen_cases.at(words[i].block, 0, spacing) for i in last] == [540, 541, 542, 543] * 4
    assert result.block_cycles() == frame_cycles
    assert result.latencies(words) == [model.MAC_EARLIEST + model.MAC_TO_OUTPUT - 543] * 4


def test_nominal_spacing_of_the_122m_grade():
    spacing = model.NOMINAL_SPACING_122M
    words = spaced_stream(6, spacing, missing=[(3, 3)])
    result = port(6, words, spacing=spacing)
    # The first word is refused in its first cycle, as before the hold ends
    assert result.accept[:2] == [1300 - 2048 + 1, 1300 - 2048 + 3]
    # User 3 missing from block 3 moves that MAC to the deadline and no other
    assert spaced_phases(result, spacing) == [1067, 1067, 1067, model.DEADLINE, 1067, 1067]
    assert [(start.deadline, start.taken) for start in result.macs[2:5]] == [(False, 0xF), (True, 0x7), (False, 0xF)]
    # The latency bound of 720 + 1,722 cycles holds, reached within two cycles
    latencies = result.latencies(words)
    assert latencies[3] == model.DEADLINE + model.MAC_TO_OUTPUT - 542 == 2440
    assert max(latencies) <= model.DEADLINE - model.HOLD_END + model.MAC_TO_OUTPUT == 2442
    assert result.block_cycles() == 2048
    # The last transform memory read of a MAC at the deadline leaves 143 cycles to the next strobe
    assert result.frame_cycles - (model.DEADLINE + 645) == 143


@pytest.mark.parametrize("phase, mac, deadline, taken", [(1254, 1259, False, 0xF), (1255, 1260, False, 0xF),
                                                        (1256, 1260, True, 0xF), (1258, 1260, True, 0x7)])
def test_last_word_against_the_decision_at_16_cycles(phase, mac, deadline, taken):
    spacing = model.NOMINAL_SPACING_122M
    words = gen_cases.default_words(0, spacing=spacing)
    words += gen_cases.pairs_of(1, gen_cases.ALL, 0, 126, gen_cases.at(0, 1300, spacing))
    words += gen_cases.pairs_of(1, 0x7, 127, 127, 0)
    words += gen_cases.pairs_of(1, 0x8, 127, 127, gen_cases.at(1, phase, spacing))
    result = port(2, words, spacing=spacing)
    assert result.accept[-1] == gen_cases.at(1, phase, spacing)
    assert (spaced_phases(result, spacing)[1], result.macs[1].deadline, result.macs[1].taken) == (mac, deadline, taken)


def test_spacing_below_15_refused():
    with pytest.raises(ValueError):
        model.UserPort(2, spaced_stream(2, 15), [], spacing=14)
