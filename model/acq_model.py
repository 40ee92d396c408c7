# ---------------------------------------------------------------------------
# acq_model.py: bit-exact reference model of the correlator
# ---------------------------------------------------------------------------
"""Bit-exact model of one acq copy, from the sample beats to the peak registers.

Points are (re, im) integer tuples in the public functions. The search itself
works on numpy int64 arrays; the test file checks that the array code gives
the same bits as the scalar butterflies.
"""

import math
from functools import lru_cache

import numpy as np

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

POINTS = 1024
HALF = 512
STAGES = 10
LEGENDRE_LENGTH = 10243
CODE_LENGTH = 10230
B3I_G1_RESET = 8190
REPLICA_AMPLITUDE = 1 << 14
PRODUCT_SHIFT = 1
TWIDDLE_BASE = 256

# status flags
BUSY = 0x01
DONE = 0x02
BLOCK_ERROR = 0x04
LOAD_REFUSED = 0x08
START_REFUSED = 0x10
STOPPED = 0x20
SATURATED = 0x40
POWER_SATURATED = 0x80

# IDENT
IDENT_CODE = 0xAC01
REVISION = 0x02


# ---------------------------------------------------------------------------
# Rounding and saturation
# ---------------------------------------------------------------------------

def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def sat20(value):
    return saturate(value, 20)


def sat24(value):
    return max(0, min((1 << 24) - 1, value))


def sat32(value):
    return max(0, min((1 << 32) - 1, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

SINE = [round_away(127 * math.sin(2 * math.pi * i / 64)) for i in range(64)]
COSINE = [SINE[(i + 16) % 64] for i in range(64)]


@lru_cache(maxsize=1)
def _legendre_tuple():
    bits = [0] * LEGENDRE_LENGTH
    for x in range(1, LEGENDRE_LENGTH):
        bits[x * x % LEGENDRE_LENGTH] = 1
    return tuple(bits)


def legendre():
    return list(_legendre_tuple())


def twiddle_entry(e):
    angle = 2 * math.pi * e / POINTS
    real = min(round_away(32768 * math.cos(angle)), 32767)
    imaginary = round_away(-32768 * math.sin(angle))
    return real, imaginary


def twiddle(e):
    # exponents 256..511 come from entry e - 256 rotated by -j
    if e < 256:
        return twiddle_entry(e)
    real, imaginary = twiddle_entry(e - 256)
    return imaginary, -real


def table_words():
    bits = _legendre_tuple()
    words = [0] * 512
    for k, bit in enumerate(bits):
        words[k >> 6] |= bit << (k & 63)
    for e in range(256):
        real, imaginary = twiddle_entry(e)
        words[TWIDDLE_BASE + e] = (real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)
    return words


_TWIDDLE_RE = np.array([twiddle(e)[0] for e in range(512)], dtype=np.int64)
_TWIDDLE_IM = np.array([twiddle(e)[1] for e in range(512)], dtype=np.int64)


# ---------------------------------------------------------------------------
# Butterflies
# ---------------------------------------------------------------------------

def dif_butterfly(a, b, w):
    sum_re = a[0] + b[0]
    sum_im = a[1] + b[1]
    diff_re = a[0] - b[0]
    diff_im = a[1] - b[1]
    x = ((sum_re + 1) >> 1, (sum_im + 1) >> 1)
    y_re = sat16((diff_re * w[0] - diff_im * w[1] + (1 << 15)) >> 16)
    y_im = sat16((diff_re * w[1] + diff_im * w[0] + (1 << 15)) >> 16)
    return x, (y_re, y_im)


def dit_butterfly(a, b, w):
    conj_re = w[0]
    conj_im = -w[1]
    prod_re = b[0] * conj_re - b[1] * conj_im
    prod_im = b[0] * conj_im + b[1] * conj_re
    x_re = sat16((a[0] * (1 << 15) + prod_re + (1 << 15)) >> 16)
    x_im = sat16((a[1] * (1 << 15) + prod_im + (1 << 15)) >> 16)
    y_re = sat16((a[0] * (1 << 15) - prod_re + (1 << 15)) >> 16)
    y_im = sat16((a[1] * (1 << 15) - prod_im + (1 << 15)) >> 16)
    return (x_re, x_im), (y_re, y_im)


def forward_exponent(j, stage):
    return (j >> stage) << stage


def inverse_exponent(j, stage):
    return (j >> (STAGES - 1 - stage)) << (STAGES - 1 - stage)


# ---------------------------------------------------------------------------
# Transforms on arrays
# ---------------------------------------------------------------------------

def _clip16(values):
    return np.clip(values, -32768, 32767)


def forward_arrays(re, im, exponent=forward_exponent):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    j = np.arange(HALF)
    for stage in range(STAGES):
        e = exponent(j, stage)
        wr = _TWIDDLE_RE[e]
        wi = _TWIDDLE_IM[e]
        diff_re = re[:HALF] - re[HALF:]
        diff_im = im[:HALF] - im[HALF:]
        out_re = np.empty(POINTS, dtype=np.int64)
        out_im = np.empty(POINTS, dtype=np.int64)
        out_re[0::2] = (re[:HALF] + re[HALF:] + 1) >> 1
        out_im[0::2] = (im[:HALF] + im[HALF:] + 1) >> 1
        out_re[1::2] = _clip16((diff_re * wr - diff_im * wi + (1 << 15)) >> 16)
        out_im[1::2] = _clip16((diff_re * wi + diff_im * wr + (1 << 15)) >> 16)
        re, im = out_re, out_im
    return re, im


def inverse_arrays(re, im, exponent=inverse_exponent):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    j = np.arange(HALF)
    for stage in range(STAGES):
        e = exponent(j, stage)
        wr = _TWIDDLE_RE[e]
        wi = -_TWIDDLE_IM[e]
        a_re, a_im = re[0::2], im[0::2]
        b_re, b_im = re[1::2], im[1::2]
        prod_re = b_re * wr - b_im * wi
        prod_im = b_re * wi + b_im * wr
        out_re = np.empty(POINTS, dtype=np.int64)
        out_im = np.empty(POINTS, dtype=np.int64)
        out_re[:HALF] = _clip16((a_re * (1 << 15) + prod_re + (1 << 15)) >> 16)
        out_im[:HALF] = _clip16((a_im * (1 << 15) + prod_im + (1 << 15)) >> 16)
        out_re[HALF:] = _clip16((a_re * (1 << 15) - prod_re + (1 << 15)) >> 16)
        out_im[HALF:] = _clip16((a_im * (1 << 15) - prod_im + (1 << 15)) >> 16)
        re, im = out_re, out_im
    return re, im


def product_arrays(a_re, a_im, b_re, b_im):
    re = a_re * b_re + a_im * b_im
    im = a_im * b_re - a_re * b_im
    half = 1 << (PRODUCT_SHIFT - 1)
    return _clip16((re + half) >> PRODUCT_SHIFT), _clip16((im + half) >> PRODUCT_SHIFT)


def _to_arrays(points):
    re = np.array([p[0] for p in points], dtype=np.int64)
    im = np.array([p[1] for p in points], dtype=np.int64)
    return re, im


def _to_points(re, im):
    return [(int(r), int(i)) for r, i in zip(re, im)]


def fft_forward(points):
    return _to_points(*forward_arrays(*_to_arrays(points)))


def fft_inverse(points):
    return _to_points(*inverse_arrays(*_to_arrays(points)))


def product(a_points, b_points):
    a_re, a_im = _to_arrays(a_points)
    b_re, b_im = _to_arrays(b_points)
    return _to_points(*product_arrays(a_re, a_im, b_re, b_im))


def bit_reverse(index, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------

REGISTER_ORDER = ("CONFIG", "DOPPLER_STEP", "DOPPLER_PHASE", "CODE_STEP",
                  "CODE_PHASE", "B1C_CODE", "B3I_CODE")


class Config:
    def __init__(self, registers):
        config = registers["CONFIG"]
        self.signal = config & 1
        self.average = (config >> 1) & 7
        self.coherent = (config >> 8) & 0xFF
        self.dumps = (config >> 16) & 0xFF
        self.doppler_step = registers["DOPPLER_STEP"] & 0xFFFFFFFF
        self.doppler_phase = registers["DOPPLER_PHASE"] & 0xFFFFFFFF
        self.code_step = registers["CODE_STEP"] & 0xFFFFFFFF
        self.code_chip = registers["CODE_PHASE"] & 0x3FFF
        self.code_half = (registers["CODE_PHASE"] >> 14) & 1
        self.phase_difference = registers["B1C_CODE"] & 0x3FFF
        self.truncation_point = (registers["B1C_CODE"] >> 16) & 0x3FFF
        self.g2_init = registers["B3I_CODE"] & 0x1FFF

    def valid(self):
        return 1 <= self.average <= 5 and self.coherent > 0 and self.dumps > 0


def config_word(signal, average, coherent, dumps):
    return (signal & 1) | (average << 1) | (coherent << 8) | (dumps << 16)


# ---------------------------------------------------------------------------
# Wipe-off and averaging
# ---------------------------------------------------------------------------

_SINE_ARRAY = np.array(SINE, dtype=np.int64)
_COSINE_ARRAY = np.array(COSINE, dtype=np.int64)


def unpack_beats(beat_data):
    data = np.asarray(beat_data, dtype=np.int64)
    shifts = np.arange(4) * 8
    samples = (data[:, None] >> shifts[None, :]) & 0xFF
    samples = samples.reshape(-1)
    i = samples & 0xF
    q = (samples >> 4) & 0xF
    i = np.where(i >= 8, i - 16, i)
    q = np.where(q >= 8, q - 16, q)
    return i, q


def wipeoff_block(beat_data, average, doppler_phase, doppler_step):
    """Rotate and average one block; returns (I, Q) arrays and the saved phase."""
    i, q = unpack_beats(beat_data)
    count = POINTS * average
    assert len(i) == count
    n = np.arange(count, dtype=np.int64)
    phase = (doppler_phase + n * doppler_step) & 0xFFFFFFFF
    index = phase >> 26
    cosine = _COSINE_ARRAY[index]
    sine = _SINE_ARRAY[index]
    rotated_i = i * cosine + q * sine
    rotated_q = q * cosine - i * sine
    averaged_i = rotated_i.reshape(POINTS, average).sum(axis=1)
    averaged_q = rotated_q.reshape(POINTS, average).sum(axis=1)
    saved = (doppler_phase + HALF * average * doppler_step) & 0xFFFFFFFF
    return averaged_i, averaged_q, saved


# ---------------------------------------------------------------------------
# Code generators
# ---------------------------------------------------------------------------

def b1c_chip(n, phase_difference, truncation_point):
    bits = _legendre_tuple()
    first = (n + truncation_point - 1) % LEGENDRE_LENGTH
    second = (n + phase_difference + truncation_point - 1) % LEGENDRE_LENGTH
    return bits[first] ^ bits[second]


@lru_cache(maxsize=8)
def b1c_code(phase_difference, truncation_point):
    bits = np.array(_legendre_tuple(), dtype=np.int64)
    n = np.arange(CODE_LENGTH)
    first = (n + truncation_point - 1) % LEGENDRE_LENGTH
    second = (n + phase_difference + truncation_point - 1) % LEGENDRE_LENGTH
    code = bits[first] ^ bits[second]
    code.setflags(write=False)
    return code


# B3I registers. Stage k (k = 1..13) of a 13-stage register is held in bit
# 13 - k of its state, so an initial phase written stage 1 first reads as the
# binary number (B3I_CODE[12] is stage 1, B3I_CODE[0] is stage 13). Each chip
# the output is stage 13 (bit 0), the feedback is the XOR of the stages named
# by the polynomial's terms x^k (k >= 1), every stage k moves to stage k + 1
# and the feedback enters stage 1:
#   state = (state >> 1) | (feedback << 12)
# G1 = 1 + x + x^3 + x^4 + x^13 taps stages 1, 3, 4 and 13 and starts from
# 1111111111111. G2 = 1 + x + x^5 + x^6 + x^7 + x^9 + x^10 + x^12 + x^13 taps
# stages 1, 5, 6, 7, 9, 10, 12 and 13 and starts from B3I_CODE[12:0]. Chip k
# uses the outputs before the k-th shift. G1 returns to its initial state
# for chip 8190, and both return to theirs for chip 0 after chip 10229.
B3I_G1_TAPS = (1, 3, 4, 13)
B3I_G2_TAPS = (1, 5, 6, 7, 9, 10, 12, 13)
B3I_G1_INIT = 0b1111111111111


def lfsr_step(state, taps):
    feedback = 0
    for stage in taps:
        feedback ^= (state >> (13 - stage)) & 1
    return (state >> 1) | (feedback << 12)


@lru_cache(maxsize=8)
def b3i_code(g2_init):
    code = np.zeros(CODE_LENGTH, dtype=np.int64)
    g1 = B3I_G1_INIT
    g2 = g2_init & 0x1FFF
    for chip in range(CODE_LENGTH):
        if chip == B3I_G1_RESET:
            g1 = B3I_G1_INIT
        code[chip] = (g1 ^ g2) & 1
        g1 = lfsr_step(g1, B3I_G1_TAPS)
        g2 = lfsr_step(g2, B3I_G2_TAPS)
    code.setflags(write=False)
    return code


class CodeState:
    def __init__(self, chip, half, fraction=0):
        self.chip = chip
        self.half = half
        self.fraction = fraction

    def as_tuple(self):
        return self.chip, self.half, self.fraction


def replica_block(state, config):
    """512 code samples then 512 zeros; returns (I, Q) arrays and the next state."""
    n = np.arange(HALF, dtype=np.int64)
    carries = (state.fraction + n * config.code_step) >> 32
    if config.signal == 0:
        position = (2 * state.chip + state.half + carries) % (2 * CODE_LENGTH)
        chip = position >> 1
        half = position & 1
        code = b1c_code(config.phase_difference, config.truncation_point)[chip]
        level = (1 - 2 * code) * (1 - 2 * half)
    else:
        chip = (state.chip + carries) % CODE_LENGTH
        code = b3i_code(config.g2_init)[chip]
        level = 1 - 2 * code
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    re[:HALF] = REPLICA_AMPLITUDE * level

    total = state.fraction + HALF * config.code_step
    carries = total >> 32
    if config.signal == 0:
        position = (2 * state.chip + state.half + carries) % (2 * CODE_LENGTH)
        following = CodeState(position >> 1, position & 1, total & 0xFFFFFFFF)
    else:
        following = CodeState((state.chip + carries) % CODE_LENGTH, 0, total & 0xFFFFFFFF)
    return re, im, following


# ---------------------------------------------------------------------------
# Accumulation and peak
# ---------------------------------------------------------------------------

class Accumulator:
    """Contents of u_acc: coherent I and Q (20 bit signed), non-coherent (24 bit)."""

    def __init__(self, coherent_i=None, coherent_q=None, noncoherent=None):
        zeros = np.zeros(HALF, dtype=np.int64)
        self.coherent_i = zeros.copy() if coherent_i is None else np.array(coherent_i, dtype=np.int64)
        self.coherent_q = zeros.copy() if coherent_q is None else np.array(coherent_q, dtype=np.int64)
        self.noncoherent = zeros.copy() if noncoherent is None else np.array(noncoherent, dtype=np.int64)

    def words(self):
        return [(int(ci) & 0xFFFFF) | ((int(cq) & 0xFFFFF) << 20) | ((int(nc) & 0xFFFFFF) << 40)
                for ci, cq, nc in zip(self.coherent_i, self.coherent_q, self.noncoherent)]


def accumulate(accumulator, lag_i, lag_q, first_block, last_block, first_dump, clamped=None,
               power_clamped=None):
    """One accumulation pass over lags 0..511; returns the count of saturated sums.

    clamped, a boolean array of 512, is set for each lag whose written sum
    was clamped in this pass, and power_clamped for each lag whose written
    non-coherent sum was.
    """
    lag_i = np.asarray(lag_i, dtype=np.int64)[:HALF]
    lag_q = np.asarray(lag_q, dtype=np.int64)[:HALF]
    saturated = 0
    if clamped is None:
        clamped = np.zeros(HALF, dtype=bool)
    if first_block:
        accumulator.coherent_i = lag_i.copy()
        accumulator.coherent_q = lag_q.copy()
    else:
        total_i = accumulator.coherent_i + lag_i
        total_q = accumulator.coherent_q + lag_q
        accumulator.coherent_i = np.clip(total_i, -(1 << 19), (1 << 19) - 1)
        accumulator.coherent_q = np.clip(total_q, -(1 << 19), (1 << 19) - 1)
        saturated += int(np.count_nonzero(accumulator.coherent_i != total_i))
        saturated += int(np.count_nonzero(accumulator.coherent_q != total_q))
        clamped |= (accumulator.coherent_i != total_i) | (accumulator.coherent_q != total_q)
    if last_block:
        top_i = accumulator.coherent_i >> 8
        top_q = accumulator.coherent_q >> 8
        square = top_i * top_i + top_q * top_q
        if first_dump:
            accumulator.noncoherent = square
        else:
            total = accumulator.noncoherent + square
            accumulator.noncoherent = np.minimum(total, (1 << 24) - 1)
            saturated += int(np.count_nonzero(accumulator.noncoherent != total))
            clamped |= accumulator.noncoherent != total
            if power_clamped is not None:
                power_clamped |= accumulator.noncoherent != total
    return saturated


def peak(noncoherent):
    peak1 = (0, 0)
    peak2 = (0, 0)
    for lag, value in enumerate(int(v) for v in noncoherent):
        if value > peak1[0]:
            peak2 = peak1
            peak1 = (value, lag)
        elif value > peak2[0]:
            peak2 = (value, lag)
    window = sat32(sum(int(v) for v in noncoherent))
    return {"peak1_lag": peak1[1], "peak1_value": peak1[0],
            "peak2_lag": peak2[1], "peak2_value": peak2[0],
            "window_sum": window}


# ---------------------------------------------------------------------------
# One block
# ---------------------------------------------------------------------------

def correlate_block(input_re, input_im, replica_re, replica_im, statistics=None):
    spectrum_b = forward_arrays(replica_re, replica_im)
    spectrum_a = forward_arrays(input_re, input_im)
    raw_re = spectrum_a[0] * spectrum_b[0] + spectrum_a[1] * spectrum_b[1]
    raw_im = spectrum_a[1] * spectrum_b[0] - spectrum_a[0] * spectrum_b[1]
    product_re, product_im = product_arrays(*spectrum_a, *spectrum_b)
    lags_re, lags_im = inverse_arrays(product_re, product_im)
    if statistics is not None:
        limit = (32767 << PRODUCT_SHIFT)
        clipped = np.count_nonzero((raw_re >= limit) | (raw_re < -(32768 << PRODUCT_SHIFT)))
        clipped += np.count_nonzero((raw_im >= limit) | (raw_im < -(32768 << PRODUCT_SHIFT)))
        statistics["product_saturated"] += int(clipped)
        statistics["input_peak"] = max(statistics["input_peak"],
                                       int(np.max(np.abs(np.concatenate([input_re, input_im])))))
        statistics["lag_peak"] = max(statistics["lag_peak"],
                                     int(np.max(np.abs(np.concatenate([lags_re[:HALF], lags_im[:HALF]])))))
    return lags_re[:HALF], lags_im[:HALF]


# ---------------------------------------------------------------------------
# Search
# ---------------------------------------------------------------------------

def _beat_fields(beat):
    return (beat >> 32) & 1, beat & 0xFFFFFFFF


def search(config, beats, accumulator=None):
    """Run one search on the beats as they reach the copy after START.

    beats are integers with smp_first in bit 32 and smp_data in bits 31..0.
    accumulator is the u_acc content left by an earlier search or power-up.
    """
    if not isinstance(config, Config):
        config = Config(config)
    if accumulator is None:
        accumulator = Accumulator()
    statistics = {"product_saturated": 0, "accumulator_saturated": 0,
                  "input_peak": 0, "lag_peak": 0, "coherent_peak": 0}
    result = {"status": 0, "blocks_completed": 0, "accumulator": accumulator,
              "statistics": statistics, "beats_taken": 0, "clamped_passes": {},
              "power_clamped_passes": {},
              "peak1_lag": 0, "peak1_value": 0, "peak2_lag": 0, "peak2_value": 0,
              "window_sum": 0}
    if not config.valid():
        result["status"] = START_REFUSED
        return result

    # seek the first marked beat
    position = 0
    while position < len(beats) and not _beat_fields(beats[position])[0]:
        position += 1

    block_beats = 256 * config.average
    doppler_phase = config.doppler_phase
    code_state = CodeState(config.code_chip, config.code_half, 0)
    total_blocks = config.coherent * config.dumps
    for block in range(total_blocks):
        chunk = beats[position:position + block_beats]
        if len(chunk) < block_beats:
            result["status"] = BUSY | _saturated_flag(result)
            return result
        firsts = [(beat >> 32) & 1 for beat in chunk]
        if firsts[0] != 1 or any(firsts[1:]):
            result["status"] = BLOCK_ERROR | _saturated_flag(result)
            return result
        position += block_beats
        result["beats_taken"] = position

        data = [beat & 0xFFFFFFFF for beat in chunk]
        input_re, input_im, doppler_phase = wipeoff_block(
            data, config.average, doppler_phase, config.doppler_step)
        replica_re, replica_im, code_state = replica_block(code_state, config)
        lag_i, lag_q = correlate_block(input_re, input_im, replica_re, replica_im, statistics)

        coherent_index = block % config.coherent
        dump_index = block // config.coherent
        clamped = np.zeros(HALF, dtype=bool)
        power_clamped = np.zeros(HALF, dtype=bool)
        statistics["accumulator_saturated"] += accumulate(
            accumulator, lag_i, lag_q,
            first_block=coherent_index == 0,
            last_block=coherent_index == config.coherent - 1,
            first_dump=dump_index == 0,
            clamped=clamped,
            power_clamped=power_clamped)
        if clamped.any():
            result["clamped_passes"][block] = [int(lag) for lag in np.flatnonzero(clamped)]
        if power_clamped.any():
            result["power_clamped_passes"][block] = [int(lag) for lag in np.flatnonzero(power_clamped)]
        statistics["coherent_peak"] = max(statistics["coherent_peak"],
                                          int(np.max(np.abs(accumulator.coherent_i))),
                                          int(np.max(np.abs(accumulator.coherent_q))))
        result["blocks_completed"] = block + 1

    result.update(peak(accumulator.noncoherent))
    result["status"] = DONE | _saturated_flag(result)
    return result


def _saturated_flag(result):
    """STATUS.SATURATED and POWER_SATURATED after the passes that the search finished."""
    flags = SATURATED if result["clamped_passes"] else 0
    if result["power_clamped_passes"]:
        flags |= POWER_SATURATED
    return flags


def first_clamp(result, passes="clamped_passes"):
    """(pass, lag) of the first clamped sum of a search, or None."""
    if not result[passes]:
        return None
    block = min(result[passes])
    return block, result[passes][block][0]


def first_power_clamp(result):
    """(pass, lag) of the first clamped non-coherent sum of a search, or None."""
    return first_clamp(result, "power_clamped_passes")


def ident(copy_id):
    """IDENT of a copy: code, layout revision and the copy_id pins."""
    return (IDENT_CODE << 16) | (REVISION << 8) | (copy_id & 3)


# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

def capture_cycles(average):
    # at averaging 1 each beat is held two cycles, because capture writes two samples a cycle
    return 512 if average == 1 else 256 * average


def transform_cycles(butterflies, latency):
    """One transform alone. With two butterflies only its last stage drains."""
    drains = 1 if butterflies == 2 else STAGES
    return STAGES * 256 * (2 // butterflies) + drains * latency


def product_cycles(butterflies, latency):
    return 512 * (2 // butterflies) + latency


def three_transform_cycles(butterflies, latency):
    """The input transform starts at the replica transform's last read, which hides one drain."""
    return 3 * transform_cycles(butterflies, latency) - latency


def block_cycles(average, butterflies, latency):
    """Steady-state cycles of one block: phase 1, three transforms and the product."""
    phase1 = max(capture_cycles(average), 512, 1024)
    return phase1 + engine_cycles(butterflies, latency)


def engine_cycles(butterflies, latency):
    """Cycles of phases 2 to 5, without the cycles of hand-over."""
    return three_transform_cycles(butterflies, latency) + product_cycles(butterflies, latency)
