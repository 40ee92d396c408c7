# ---------------------------------------------------------------------------
# test_model.py: tests of the reference model and its scripts
# ---------------------------------------------------------------------------

import math
import os
import subprocess
import sys

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import acq_model as model  # noqa: E402
import make_cases  # noqa: E402

ROOT = os.path.dirname(HERE)
BIT_REVERSED = np.array([model.bit_reverse(k) for k in range(model.POINTS)])
ZERO = np.zeros(model.POINTS, dtype=np.int64)


def registers(signal=0, average=5, coherent=1, dumps=1, doppler_step=0, doppler_phase=0,
              code_step=0xA0000000, code_phase=100, phase_difference=1889,
              truncation_point=4127, g2_init=0b1010111111111):
    return {"CONFIG": model.config_word(signal, average, coherent, dumps),
            "DOPPLER_STEP": doppler_step, "DOPPLER_PHASE": doppler_phase,
            "CODE_STEP": code_step, "CODE_PHASE": code_phase,
            "B1C_CODE": phase_difference | (truncation_point << 16),
            "B3I_CODE": g2_init}


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def test_legendre():
    bits = model.legendre()
    assert len(bits) == 10243
    assert all(10243 % d for d in range(2, 102))
    assert bits[0] == 0
    assert sum(bits) == 5121
    assert bits[1] == bits[4] == bits[9] == 1
    assert all(bits[k * k % 10243] for k in range(1, 200))


def test_sine_table():
    for i in range(64):
        exact = 127 * math.sin(2 * math.pi * i / 64)
        assert abs(model.SINE[i] - exact) <= 0.5
        assert model.COSINE[i] == model.SINE[(i + 16) % 64]
    assert model.SINE[16] == 127 and model.SINE[48] == -127


def test_twiddles_against_cos_sin():
    assert model.twiddle(0) == (32767, 0)
    for e in range(512):
        real, imaginary = model.twiddle(e)
        angle = 2 * math.pi * e / 1024
        assert abs(real - 32768 * math.cos(angle)) <= 1.0
        assert abs(imaginary + 32768 * math.sin(angle)) <= 1.0
        assert -32768 <= real <= 32767 and -32768 <= imaginary <= 32767


def test_table_words_layout():
    words = model.table_words()
    bits = model.legendre()
    assert len(words) == 512
    for k in (0, 1, 63, 64, 5000, 10242):
        assert (words[k >> 6] >> (k & 63)) & 1 == bits[k]
    assert words[160] >> (10243 - 160 * 64) == 0
    assert all(words[w] == 0 for w in range(161, 256))
    for e in (0, 1, 128, 255):
        word = words[256 + e]
        assert model.to_signed(word, 16) == model.twiddle(e)[0]
        assert model.to_signed(word >> 16, 16) == model.twiddle(e)[1]
        assert word >> 32 == 0


# ---------------------------------------------------------------------------
# Transforms
# ---------------------------------------------------------------------------

def random_points(seed, scale=32767):
    rng = np.random.default_rng(seed)
    re = rng.integers(-scale - 1, scale + 1, model.POINTS)
    im = rng.integers(-scale - 1, scale + 1, model.POINTS)
    return re.astype(np.int64), im.astype(np.int64)


def scalar_forward(re, im, exponent=model.forward_exponent):
    points = list(zip(re.tolist(), im.tolist()))
    for stage in range(10):
        following = [None] * 1024
        for j in range(512):
            w = model.twiddle(exponent(j, stage))
            x, y = model.dif_butterfly(points[j], points[j + 512], w)
            following[2 * j] = x
            following[2 * j + 1] = y
        points = following
    return points


def scalar_inverse(re, im):
    points = list(zip(re.tolist(), im.tolist()))
    for stage in range(10):
        following = [None] * 1024
        for j in range(512):
            w = model.twiddle(model.inverse_exponent(j, stage))
            x, y = model.dit_butterfly(points[2 * j], points[2 * j + 1], w)
            following[j] = x
            following[j + 512] = y
        points = following
    return points


def test_array_transforms_match_scalar_butterflies():
    # full-scale corners and random points, so saturation paths are exercised too
    re, im = random_points(7)
    re[:4] = [-32768, 32767, -32768, 32767]
    im[512:516] = [32767, -32768, -32768, 32767]
    assert model.fft_forward(list(zip(re, im))) == scalar_forward(re, im)
    assert model.fft_inverse(list(zip(re, im))) == scalar_inverse(re, im)


def test_butterfly_saturation():
    x, y = model.dif_butterfly((32767, 32767), (-32768, -32768), model.twiddle(128))
    assert x == (0, 0)
    assert y[0] == 32767 and y[1] == -32768 + 1 or y[1] >= -32768
    x, y = model.dit_butterfly((32767, 0), (32767, 0), model.twiddle(0))
    assert x == (32767, 0) and y == (0, 0)


# Round-half-up biases every sum by +1/4 LSB on average, and the bias builds up
# over the ten stages in the DC bin, so the bound is a few LSB, not one.
FORWARD_LIMIT = 6.0
INVERSE_LIMIT = 4.0


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_forward_against_numpy(seed):
    re, im = random_points(seed, scale=16383)
    out_re, out_im = model.forward_arrays(re, im)
    expected = np.fft.fft(re + 1j * im) / 1024
    error = (out_re + 1j * out_im)[BIT_REVERSED] - expected
    assert np.max(np.abs(error.real)) <= FORWARD_LIMIT
    assert np.max(np.abs(error.imag)) <= FORWARD_LIMIT
    assert np.sqrt(np.mean(np.abs(error) ** 2)) < 1.5


@pytest.mark.parametrize("seed", [4, 5, 6])
def test_inverse_against_numpy(seed):
    re, im = random_points(seed, scale=16383)
    out_re, out_im = model.inverse_arrays(re[BIT_REVERSED], im[BIT_REVERSED])
    expected = np.fft.ifft(re + 1j * im)
    error = (out_re + 1j * out_im) - expected
    assert np.max(np.abs(error.real)) <= INVERSE_LIMIT
    assert np.max(np.abs(error.imag)) <= INVERSE_LIMIT


def test_forward_then_inverse():
    re, im = random_points(8, scale=16383)
    spectrum = model.forward_arrays(re, im)
    scaled = model.inverse_arrays(*spectrum)
    expected = (re + 1j * im) / 1024
    error = (scaled[0] + 1j * scaled[1]) - expected
    assert np.max(np.abs(error)) <= 2.0


def broken_forward_exponent(j, stage):
    # butterfly i + 256 takes -j W^e at the last stage, as the plain rule would give
    e = model.forward_exponent(j, stage)
    return np.where(j >= 256, 256, e) if stage == 9 else e


def broken_inverse_exponent(j, stage):
    e = model.inverse_exponent(j, stage)
    return np.where(j >= 256, 256, e) if stage == 0 else e


def test_last_stage_twiddle_is_needed_for_the_spectrum():
    re, im = random_points(9, scale=16383)
    expected = np.fft.fft(re + 1j * im) / 1024
    out_re, out_im = model.forward_arrays(re, im, broken_forward_exponent)
    error = (out_re + 1j * out_im)[BIT_REVERSED] - expected
    assert np.max(np.abs(error)) > 100


# ---------------------------------------------------------------------------
# Correlation of a shifted replica (R4)
# ---------------------------------------------------------------------------

def shifted_replica(delay, amplitude=2000, signal=1):
    config = model.Config(registers(signal=signal, code_step=0xF0000000, code_phase=300))
    replica_re, replica_im, _ = model.replica_block(model.CodeState(300, 0, 0), config)
    levels = make_cases.code_levels(config, np.arange(1024), delay)
    return amplitude * levels, replica_re, replica_im


def correlate(input_re, replica_re, replica_im, forward=model.forward_exponent,
              inverse=model.inverse_exponent):
    spectrum_a = model.forward_arrays(input_re, ZERO, forward)
    spectrum_b = model.forward_arrays(replica_re, replica_im, forward)
    product = model.product_arrays(*spectrum_a, *spectrum_b)
    lags_re, lags_im = model.inverse_arrays(*product, inverse)
    return lags_re[:512], lags_im[:512]


@pytest.mark.parametrize("delay", [0, 137, 511])
def test_shifted_replica_gives_clean_peak(delay):
    input_re, replica_re, replica_im = shifted_replica(delay)
    lags_re, lags_im = correlate(input_re, replica_re, replica_im)
    magnitude = np.hypot(lags_re, lags_im)

    # gain 2^14 * 2^-21 on sum(input * code): 2000 * 512 / 128 = 8000
    expected = 2000 * 512 * model.REPLICA_AMPLITUDE / 2 ** 21
    assert int(np.argmax(magnitude)) == delay
    assert abs(lags_re[delay] - expected) < 0.05 * expected
    assert abs(lags_im[delay]) <= 10
    others = np.delete(magnitude, delay)
    assert np.max(others) < 0.2 * expected


def test_minus_j_at_first_inverse_stage_breaks_the_peak():
    delay = 137
    input_re, replica_re, replica_im = shifted_replica(delay)
    good = np.hypot(*correlate(input_re, replica_re, replica_im))
    broken = np.hypot(*correlate(input_re, replica_re, replica_im,
                                 broken_forward_exponent, broken_inverse_exponent))
    assert broken[delay] < 0.85 * good[delay]
    assert np.max(np.delete(broken, delay)) > 1.5 * np.max(np.delete(good, delay))


# ---------------------------------------------------------------------------
# Codes
# ---------------------------------------------------------------------------

def test_b1c_code_matches_weil_definition():
    bits = model.legendre()
    w, p = 1889, 4127
    weil = [bits[k] ^ bits[(k + w) % 10243] for k in range(10243)]
    expected = [weil[(n + p - 1) % 10243] for n in range(10230)]
    assert model.b1c_code(w, p).tolist() == expected
    assert model.b1c_chip(10229, w, p) == expected[10229]


def lfsr_period(taps, start):
    state = model.lfsr_step(start, taps)
    period = 1
    while state != start:
        state = model.lfsr_step(state, taps)
        period += 1
    return period


def test_b3i_registers():
    assert lfsr_period(model.B3I_G1_TAPS, model.B3I_G1_INIT) == 8191
    assert lfsr_period(model.B3I_G2_TAPS, 1) == 8191
    code = model.b3i_code(0b1010111111111)
    assert len(code) == 10230
    assert 4800 < int(code.sum()) < 5400
    assert not np.array_equal(code, model.b3i_code(0b0000000000001))


# B3I figures as given in "BeiDou Navigation Satellite System Signal In Space
# Interface Control Document, Open Service Signal B3I", section Ranging Code
# Characteristics. Start states are written stage 1 first.
ICD_G1_TERMS = (1, 3, 4, 13)
ICD_G2_TERMS = (1, 5, 6, 7, 9, 10, 12, 13)
ICD_G1_START = "1111111111111"
ICD_G1_LAST_CHIP = 8189
ICD_G2_START = {1: "1010111111111", 2: "1111000101011", 30: "0111111111111"}


def icd_shift(stages, terms):
    feedback = 0
    for term in terms:
        feedback ^= stages[term]
    return [None, feedback] + stages[1:13]


# Stages are kept as a list indexed 1 to 13, away from the model's bit order
def icd_b3i_code(g2_start, chips=10230):
    g1 = [None] + [int(bit) for bit in ICD_G1_START]
    g2 = [None] + [int(bit) for bit in g2_start]
    code = []
    for chip in range(chips):
        code.append(g1[13] ^ g2[13])
        if chip % 10230 == ICD_G1_LAST_CHIP or chip % 10230 == 10229:
            g1 = [None] + [int(bit) for bit in ICD_G1_START]
        else:
            g1 = icd_shift(g1, ICD_G1_TERMS)
        if chip % 10230 == 10229:
            g2 = [None] + [int(bit) for bit in g2_start]
        else:
            g2 = icd_shift(g2, ICD_G2_TERMS)
    return code


def b3i_code_register(start):
    return sum(int(bit) << (13 - stage) for stage, bit in enumerate(start, 1))


def test_icd_generator_shape():
    g1_alone = icd_b3i_code("0000000000000")
    assert g1_alone[8190:] == g1_alone[:10230 - 8190]
    two_periods = icd_b3i_code(ICD_G2_START[2], 2 * 10230)
    assert two_periods[10230:] == two_periods[:10230]
    assert b3i_code_register(ICD_G2_START[1]) == 0b1010111111111
    assert b3i_code_register("0000000000001") == 1


@pytest.mark.parametrize("prn", sorted(ICD_G2_START))
def test_b3i_code_against_icd(prn):
    expected = icd_b3i_code(ICD_G2_START[prn])
    config = model.Config(registers(signal=1, g2_init=b3i_code_register(ICD_G2_START[prn])))
    assert model.b3i_code(config.g2_init).tolist() == expected


# One chip a sample from chip 0 over 21 blocks, which passes the G1 reset and
# the end of the period, through the registers and the replica blocks
@pytest.mark.parametrize("prn", sorted(ICD_G2_START))
def test_b3i_replica_against_icd(prn):
    step = 0xFFFFFFFF
    blocks = 21
    expected = icd_b3i_code(ICD_G2_START[prn], 2 * 10230)
    config = model.Config(registers(signal=1, code_step=step, code_phase=0,
                                    g2_init=b3i_code_register(ICD_G2_START[prn])))
    state = model.CodeState(0, 0, 0)
    for block in range(blocks):
        re, im, state = model.replica_block(state, config)
        samples = block * 512 + np.arange(512)
        chips = (samples * step) >> 32
        assert np.array_equal(re[:512], 16384 * (1 - 2 * np.array(expected)[chips]))
        assert not np.any(re[512:]) and not np.any(im)


def test_code_nco_continues_across_blocks():
    config = model.Config(registers(signal=0, code_step=0x9C3A5F21, code_phase=10200 | (1 << 14)))
    state = model.CodeState(10200, 1, 0)
    first_re, _, state = model.replica_block(state, config)
    second_re, _, _ = model.replica_block(state, config)
    levels = make_cases.code_levels(config, np.arange(1024), 0)
    assert np.array_equal(first_re[:512], 16384 * levels[:512])
    assert np.array_equal(second_re[:512], 16384 * levels[512:])
    assert not np.any(first_re[512:])


def test_doppler_phase_restart():
    rng = np.random.default_rng(3)
    data = rng.integers(0, 1 << 32, 256 * 3 * 2, dtype=np.int64)
    step, phase = 0x0123_4567, 0xF000_0000
    whole_i, _, saved = model.wipeoff_block(data[:768], 3, phase, step)
    second_i, _, _ = model.wipeoff_block(data[384:1152], 3, saved, step)
    assert saved == (phase + 512 * 3 * step) & 0xFFFFFFFF
    assert np.array_equal(whole_i[512:], second_i[:512])
    assert np.max(np.abs(whole_i)) <= 3 * 2032


# ---------------------------------------------------------------------------
# Accumulation and peak
# ---------------------------------------------------------------------------

def test_accumulation_write_first_and_saturation():
    accumulator = model.Accumulator([123456] * 512, [-5] * 512, [999] * 512)
    lags = np.full(512, 30000)
    model.accumulate(accumulator, lags, -lags, True, False, True)
    assert accumulator.coherent_i[0] == 30000 and accumulator.noncoherent[0] == 999
    for _ in range(17):
        model.accumulate(accumulator, lags, -lags, False, False, True)
    assert accumulator.coherent_i[0] == (1 << 19) - 1
    assert accumulator.coherent_q[0] == -(1 << 19)
    model.accumulate(accumulator, lags, -lags, False, True, True)
    assert accumulator.noncoherent[0] == 2047 ** 2 + 2048 ** 2
    model.accumulate(accumulator, lags, -lags, False, True, False)
    assert accumulator.noncoherent[0] == 2 * (2047 ** 2 + 2048 ** 2)
    model.accumulate(accumulator, lags, -lags, False, True, False)
    assert accumulator.noncoherent[0] == (1 << 24) - 1


def test_peak_rules():
    values = np.zeros(512, dtype=np.int64)
    values[[5, 9, 300]] = [70, 90, 90]
    result = model.peak(values)
    assert (result["peak1_lag"], result["peak1_value"]) == (9, 90)
    assert (result["peak2_lag"], result["peak2_value"]) == (300, 90)
    assert result["window_sum"] == 250
    assert model.peak(np.full(512, (1 << 24) - 1))["window_sum"] == (1 << 32) - 1
    assert model.peak(np.zeros(512))["peak1_lag"] == 0


# ---------------------------------------------------------------------------
# Search
# ---------------------------------------------------------------------------

def make_search(signal=0, average=5, coherent=1, dumps=1, delay=137, amplitude=0.354,
                noise=2.5, seed=11, lead_in=0, **fields):
    sample_rate = 16.368e6 if signal == 0 else 61.38e6
    chip_rate = 2.046e6 if signal == 0 else 10.23e6
    doppler = 2 ** 32 * 1750.0 / sample_rate
    code_step = round(2 ** 32 * chip_rate * average / sample_rate) if average > 1 else 0x8000_0000
    regs = registers(signal=signal, average=average, coherent=coherent, dumps=dumps,
                     doppler_step=round(doppler), code_step=code_step, **fields)
    config = model.Config(regs)
    blocks = coherent * dumps
    i, q = make_cases.make_samples(config, blocks, delay, amplitude, noise, 0.7, seed, lead_in)
    beats = make_cases.stream(config, blocks, make_cases.pack_beats(i, q), lead_in)
    return regs, beats


@pytest.mark.parametrize("average", [1, 5])
def test_level_budget(average):
    # 4-bit samples, noise 2.5 LSB per component, signal -20 dB per sample
    delay = 201
    regs, beats = make_search(average=average, coherent=16, delay=delay)
    result = model.search(regs, beats)
    statistics = result["statistics"]
    noncoherent = result["accumulator"].noncoherent
    floor = np.delete(noncoherent, range(delay - 3, delay + 4))
    assert result["status"] == model.DONE
    assert result["peak1_lag"] == delay
    assert result["peak1_value"] > 5 * np.max(floor)
    assert statistics["accumulator_saturated"] == 0
    assert statistics["coherent_peak"] < (1 << 19) // 8
    assert statistics["product_saturated"] <= 2

    # per block: lag noise 0.177 sigma, signal 4 A, both at the averaged level
    accumulator = result["accumulator"]
    away = np.setdiff1d(np.arange(512), np.arange(delay - 11, delay + 12))
    noise = np.std(np.concatenate([accumulator.coherent_i[away], accumulator.coherent_q[away]])) / 4
    signal = np.hypot(accumulator.coherent_i[delay], accumulator.coherent_q[delay]) / 16
    sigma = math.sqrt(2.5 ** 2 + 1 / 12) * 127 * math.sqrt(average)
    assert abs(noise / (sigma * math.sqrt(512) / 128) - 1) < 0.15
    assert abs(signal / (4 * 0.354 * 127 * average) - 1) < 0.15


def test_search_is_independent_of_old_accumulator():
    regs, beats = make_search(average=2, coherent=2, dumps=2, amplitude=1.0)
    clean = model.search(regs, beats)
    rng = np.random.default_rng(5)
    stale = model.Accumulator(rng.integers(-(1 << 19), 1 << 19, 512),
                              rng.integers(-(1 << 19), 1 << 19, 512),
                              rng.integers(0, 1 << 24, 512))
    again = model.search(regs, beats, stale)
    for key in ("peak1_lag", "peak1_value", "peak2_lag", "peak2_value", "window_sum"):
        assert clean[key] == again[key]
    assert clean["peak1_lag"] == 137


def test_search_framing():
    regs, beats = make_search(average=1, lead_in=37, amplitude=3.0)
    result = model.search(regs, beats)
    assert result["status"] == model.DONE and result["peak1_lag"] == 137
    assert result["beats_taken"] == 37 + 256

    broken = list(beats)
    broken[37 + 100] |= 1 << 32
    assert model.search(regs, broken)["status"] == model.BLOCK_ERROR
    assert model.search(regs, beats[:200])["status"] == model.BUSY
    bad = dict(regs, CONFIG=model.config_word(0, 6, 1, 1))
    assert model.search(bad, beats)["status"] == model.START_REFUSED


# ---------------------------------------------------------------------------
# Saturation flag
# ---------------------------------------------------------------------------

def clamped_pass(accumulator, lags_i, lags_q, first_block, last_block, first_dump):
    clamped = np.zeros(512, dtype=bool)
    count = model.accumulate(accumulator, lags_i, lags_q, first_block, last_block, first_dump, clamped)
    return count, list(np.flatnonzero(clamped))


def test_clamps_that_count():
    # stale sums near both limits are written over, never added to
    stale = model.Accumulator([(1 << 19) - 1] * 512, [-(1 << 19)] * 512, [(1 << 24) - 1] * 512)
    lags = np.zeros(512, dtype=np.int64)
    lags[7] = 30000
    assert clamped_pass(stale, lags, -lags, True, True, True) == (0, [])

    # lag 7 alone leaves the 20-bit range, in I and Q in the same pass
    for _ in range(16):
        assert clamped_pass(stale, lags, -lags, False, False, True) == (0, [])
    assert stale.coherent_i[7] == 17 * 30000
    assert clamped_pass(stale, lags, -lags, False, False, True) == (2, [7])

    # a sum that ends exactly on a limit is not a clamp
    edge = model.Accumulator([(1 << 19) - 1 - 300] * 512, [-(1 << 19) + 300] * 512, [0] * 512)
    step = np.full(512, 300)
    assert clamped_pass(edge, step, -step, False, False, True) == (0, [])
    assert clamped_pass(edge, step * 0 + 1, -step * 0 - 1, False, False, True) == (1024, list(range(512)))


def test_noncoherent_clamps_only_in_later_dumps():
    lags = np.full(512, 2048 * 256 - 1)
    full = model.Accumulator([-(1 << 19)] * 512, [-(1 << 19)] * 512, [(1 << 24) - 1] * 512)
    zero = np.zeros(512, dtype=np.int64)

    # the first dump writes its square, whatever the memory held
    assert clamped_pass(full, zero, zero, False, True, True) == (0, [])
    assert full.noncoherent[0] == 1 << 23

    # a later dump adds, and only its last block does
    assert clamped_pass(full, zero, zero, False, False, False) == (0, [])
    assert clamped_pass(full, zero, zero, False, True, False) == (512, list(range(512)))
    assert full.noncoherent[0] == (1 << 24) - 1
    # a sum that ends exactly on 2^24 - 1 is not a clamp
    exact = model.Accumulator(lags // 16, zero, [(1 << 24) - 1 - 127 ** 2] * 512)
    assert clamped_pass(exact, zero, zero, False, True, False) == (0, [])
    assert exact.noncoherent[0] == (1 << 24) - 1


def test_power_clamps_are_the_noncoherent_ones():
    zero = np.zeros(512, dtype=np.int64)
    lags = np.zeros(512, dtype=np.int64)
    lags[7] = 30000
    accumulator = model.Accumulator([(1 << 19) - 1] * 512, [0] * 512, [0] * 512)
    clamped = np.zeros(512, dtype=bool)
    power = np.zeros(512, dtype=bool)

    # a coherent clamp in the last block of a later dump sets the coherent flag alone
    model.accumulate(accumulator, lags, zero, False, True, False, clamped, power)
    assert list(np.flatnonzero(clamped)) == [7] and not power.any()
    assert accumulator.noncoherent[7] == 2047 ** 2

    # a stored sum near full makes lag 7's sum leave 24 bits, and only that one
    clamped[:] = False
    accumulator.noncoherent[7] = (1 << 24) - 100
    model.accumulate(accumulator, zero, zero, False, True, False, clamped, power)
    assert list(np.flatnonzero(power)) == [7]
    assert list(np.flatnonzero(clamped)) == [7]


def test_ident():
    assert model.ident(0) == 0xAC01_0200
    assert model.ident(3) == 0xAC01_0203
    assert model.ident(6) == 0xAC01_0202


def flag_case(name):
    case = next(case for case in make_cases.CASES if case.name == name)
    return make_cases.build(case)


def test_search_flag_and_first_clamp():
    _, beats, below = flag_case("high_below")
    registers, _, clamped = flag_case("saturate_high")
    assert below["status"] == model.DONE and model.first_clamp(below) is None
    assert clamped["status"] == model.DONE | model.SATURATED
    assert model.first_clamp(clamped) == (42, 404)
    assert make_cases.status_flags(clamped) == 0x42 | (404 << 7) | (43 << 16)
    assert make_cases.status_flags(below) == model.DONE

    # an earlier search's clamps never reach the next one
    again = model.search(registers, beats, clamped["accumulator"])
    assert again["clamped_passes"] == clamped["clamped_passes"]
    _, _, noise = flag_case("b1c_delay")
    assert noise["status"] == model.DONE and not noise["clamped_passes"]
    assert not clamped["power_clamped_passes"] and not noise["power_clamped_passes"]
    assert make_cases.blocks_and_power(clamped) == 44


def test_power_flag_and_first_power_clamp():
    _, _, below = flag_case("power_below")
    _, _, edge = flag_case("power_edge")
    _, _, middle = flag_case("power_mid")
    _, _, both = flag_case("saturate")
    assert below["status"] == model.DONE and model.first_power_clamp(below) is None
    assert make_cases.blocks_and_power(below) == 102
    for result, lag in ((edge, 511), (middle, 259)):
        assert result["status"] == model.DONE | model.SATURATED | model.POWER_SATURATED
        assert result["clamped_passes"] == result["power_clamped_passes"] == {104: [lag]}
        assert make_cases.blocks_and_power(result) == 105 | (105 << 16)
        assert make_cases.status_flags(result) == 0x42 | (lag << 7) | (105 << 16)

    # in saturate the coherent sums clamp long before the non-coherent one
    assert both["status"] == model.DONE | model.SATURATED | model.POWER_SATURATED
    assert model.first_clamp(both)[0] < model.first_power_clamp(both)[0] == 87


def test_flag_outlives_a_framing_error():
    registers, beats, clamped = flag_case("saturate_high")
    broken = list(beats)
    broken[43 * 1280] &= ~(1 << 32)
    result = model.search(registers, broken)
    assert result["status"] == model.BLOCK_ERROR | model.SATURATED
    assert result["blocks_completed"] == 43

    # a search cut before its last block never takes the non-coherent clamp
    registers, beats, _ = flag_case("power_edge")
    broken = list(beats)
    broken[104 * 1280] &= ~(1 << 32)
    result = model.search(registers, broken)
    assert result["status"] == model.BLOCK_ERROR and result["blocks_completed"] == 104
    broken = list(beats)
    broken[42 * 1280] &= ~(1 << 32)
    assert model.search(registers, broken)["status"] == model.BLOCK_ERROR


def test_flag_cases_hold_their_claims(monkeypatch):
    for case in make_cases.CASES:
        if case.name in make_cases.FLAG_CASES:
            _, _, result = make_cases.build(case)
            assert make_cases.check_flag_case(case, result) == [], case.name

    # wrong claims are found
    case = next(case for case in make_cases.CASES if case.name == "sat_edge")
    _, _, result = make_cases.build(case)
    wrong = {"coherent": False, "noncoherent": True, "pass": 30, "lag": 510, "alone": True}
    monkeypatch.setitem(make_cases.FLAG_CASES, "sat_edge", wrong)
    assert len(make_cases.check_flag_case(case, result)) == 4
    monkeypatch.delitem(make_cases.FLAG_CASES, "sat_edge")
    assert make_cases.check_flag_case(case, result) == ["SATURATED set without a clamp claimed"]


# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

def test_block_cycles():
    assert model.transform_cycles(2, 8) == 2568
    assert model.three_transform_cycles(2, 8) == 2560 + 2 * 2568
    assert model.block_cycles(5, 2, 8) == 1280 + 7696 + 520
    assert model.block_cycles(5, 2, 12) <= 11000
    assert model.block_cycles(1, 2, 8) == 1024 + 7696 + 520
    assert model.block_cycles(5, 1, 8) == 1280 + 3 * 5200 - 8 + 1032


def test_transform_budget():
    # the input and inverse transforms each add one cycle of hand-over
    assert model.three_transform_cycles(2, 8) + 2 <= 7700


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------

def run_script(*arguments):
    return subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True)


def test_cases_match_generator(tmp_path):
    run = run_script("model/make_cases.py", "--check")
    assert run.returncode == 0, run.stdout + run.stderr

    # a changed beat must be caught
    run = run_script("model/make_cases.py", "--directory", str(tmp_path))
    assert run.returncode == 0, run.stdout + run.stderr
    path = tmp_path / "avg1.beats.hex"
    lines = path.read_text().splitlines(keepends=True)
    lines[5] = "1" + lines[5][1:] if lines[5][0] == "0" else "0" + lines[5][1:]
    path.write_text("".join(lines))
    run = run_script("model/make_cases.py", "--check", "--directory", str(tmp_path))
    assert run.returncode != 0
    assert "avg1.beats.hex differs" in run.stdout


# ---------------------------------------------------------------------------
# Address map script
# ---------------------------------------------------------------------------

def test_address_map_passes():
    run = run_script("scripts/check_addrmap.py")
    assert run.returncode == 0, run.stdout + run.stderr
    assert "FAIL" not in run.stdout


@pytest.mark.parametrize("broken", ["swap-macro", "last-stage-twiddle", "no-drain",
                                    "inverse-exponent", "natural-order", "swap-head"])
def test_address_map_fails_on_broken_map(broken):
    run = run_script("scripts/check_addrmap.py", "--break", broken, "--latency", "8")
    assert run.returncode == 1, run.stdout + run.stderr
    assert "FAIL" in run.stdout
