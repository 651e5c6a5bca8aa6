#!/usr/bin/env python3
"""Bit-exact reference model of Arosa-PPE, one function per unit."""

import argparse
import math
import sys

import numpy as np

POINTS = 4096
BEATS = 2048
HALF = 2048
CYCLES = 2048

V_MAX = (1 << 40) - 1

# faults injected by the self-test's --break option
FAULTS = set()
MZ_MAX = (1 << 36) - 1

REGISTER_ADDRESS = {
    "CAP": 0x000,
    "CTRL": 0x001,
    "TAG_MATCH": 0x002,
    "TAG_MASK": 0x003,
    "THRESH": 0x004,
    "NOISE_INIT": 0x005,
    "NOISE_MIN": 0x006,
    "PHASE_C0": 0x007,
    "PHASE_C1": 0x008,
    "PHASE_C2": 0x009,
    "ROT_Q_RE": 0x00A,
    "ROT_Q_IM": 0x00B,
    "CAL_A0": 0x00C,
    "CAL_B0": 0x00D,
    "CAL_A1": 0x00E,
    "CAL_B1": 0x00F,
    "CAL_SELECT": 0x010,
    "STATUS": 0x011,
}

RESET_VALUES = {
    "CTRL": 0x1,
    "TAG_MATCH": 0x000,
    "TAG_MASK": 0x007,
    "THRESH": 0x3,
    "NOISE_INIT": 0x100,
    "NOISE_MIN": 0x1,
    "PHASE_C0": 0,
    "PHASE_C1": 0,
    "PHASE_C2": 0,
    "ROT_Q_RE": 0x7FFFFF,
    "ROT_Q_IM": 0,
    "CAL_A0": 0,
    "CAL_B0": 0,
    "CAL_A1": 0,
    "CAL_B1": 0,
    "CAL_SELECT": 0,
}

REGISTER_WIDTH = {
    "CTRL": 2,
    "TAG_MATCH": 9,
    "TAG_MASK": 9,
    "THRESH": 4,
    "ROT_Q_RE": 24,
    "ROT_Q_IM": 24,
    "CAL_SELECT": 1,
}


# integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap_signed(array, bits):
    offset = 1 << (bits - 1)
    return ((array + offset) & ((1 << bits) - 1)) - offset


def clamp16(value):
    return max(-32768, min(32767, value))


def clamp24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


def bitrev12(n):
    result = 0
    for bit in range(12):
        result |= ((n >> bit) & 1) << (11 - bit)
    return result


BITREV = np.array([bitrev12(n) for n in range(POINTS)], dtype=np.int64)


# tables

def intended_twiddles():
    m = np.arange(1024)
    cos_part = np.minimum(32767, np.floor(32768 * np.cos(2 * np.pi * m / POINTS) + 0.5))
    sin_part = np.minimum(32767, np.floor(32768 * np.sin(2 * np.pi * m / POINTS) + 0.5))
    return cos_part.astype(np.int64), sin_part.astype(np.int64)


def twiddle_words(cos_part, sin_part):
    words = []
    for w in range(256):
        word = 0
        for e in range(4):
            m = w + 256 * e
            entry = (int(cos_part[m]) & 0xFFFF) | ((int(sin_part[m]) & 0xFFFF) << 16)
            word |= entry << (32 * e)
        words.append(word)
    return words


def twiddles_from_words(words):
    cos_part = np.zeros(1024, dtype=np.int64)
    sin_part = np.zeros(1024, dtype=np.int64)
    for w, word in enumerate(words):
        for e in range(4):
            entry = (word >> (32 * e)) & 0xFFFFFFFF
            cos_part[w + 256 * e] = signed(entry, 16)
            sin_part[w + 256 * e] = signed(entry >> 16, 16)
    return cos_part, sin_part


def hann_half_window():
    n = np.arange(HALF)
    value = np.floor(65536 * np.sin(np.pi * (n + 0.5) / POINTS) ** 2 + 0.5)
    return np.minimum(65535, value).astype(np.int64)


def window_words(half_window):
    words = []
    for j in range(256):
        word = 0
        for e in range(8):
            word |= (int(half_window[8 * j + e]) & 0xFFFF) << (16 * e)
        words.append(word)
    return words


def half_window_from_words(words):
    half_window = np.zeros(HALF, dtype=np.int64)
    for j, word in enumerate(words):
        for e in range(8):
            half_window[8 * j + e] = (word >> (16 * e)) & 0xFFFF
    return half_window


class Tables:
    def __init__(self, window=None, twiddle=None):
        self.window_words = window if window is not None else window_words(hann_half_window())
        self.twiddle_words = twiddle if twiddle is not None else twiddle_words(*intended_twiddles())
        self.half_window = half_window_from_words(self.window_words)
        self.cos_part, self.sin_part = twiddles_from_words(self.twiddle_words)


def rotation(n, tables):
    """R(n) for a 12-bit phase index, scalar or array."""
    n = np.asarray(n, dtype=np.int64) & 4095
    quadrant = n >> 10
    cos_part = tables.cos_part[n & 1023]
    sin_part = tables.sin_part[n & 1023]
    real = np.choose(quadrant, [cos_part, -sin_part, -cos_part, sin_part])
    imag = np.choose(quadrant, [-sin_part, -cos_part, sin_part, cos_part])
    return real, imag


# apodizer and bank map

def samples_from_beats(beat_data):
    """Beat words (64-bit) of one sub-band to sample arrays (re, im) in n order."""
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    for b, data in enumerate(beat_data):
        for half in range(2):
            sample = (int(data) >> (32 * half)) & 0xFFFFFFFF
            re[2 * b + half] = signed(sample, 16)
            im[2 * b + half] = signed(sample >> 16, 16)
    return re, im


def beats_from_samples(re, im):
    beats = []
    for b in range(BEATS):
        word = 0
        for half in range(2):
            n = 2 * b + half
            sample = (int(re[n]) & 0xFFFF) | ((int(im[n]) & 0xFFFF) << 16)
            word |= sample << (32 * half)
        beats.append(word)
    return beats


def window_coefficients(half_window):
    n = np.arange(POINTS)
    return np.where(n < HALF, half_window[np.minimum(n, HALF - 1)], half_window[np.clip(4095 - n, 0, HALF - 1)])


def apodize(re, im, tables):
    """Windowed samples in sample order n (signed 18-bit values)."""
    coefficient = window_coefficients(tables.half_window)
    y_re = (np.asarray(re, dtype=np.int64) * coefficient + (1 << 13)) >> 14
    y_im = (np.asarray(im, dtype=np.int64) * coefficient + (1 << 13)) >> 14
    return y_re, y_im


def bank_of(address):
    return (address & 15) ^ ((address >> 4) & 15) ^ ((address >> 8) & 15)


def load_banks(y_re, y_im):
    """Point array by address a = bitrev12(n), and the bank and word of each point."""
    x_re = np.zeros(POINTS, dtype=np.int64)
    x_im = np.zeros(POINTS, dtype=np.int64)
    x_re[BITREV] = y_re
    x_im[BITREV] = y_im
    address = np.arange(POINTS)
    return x_re, x_im, bank_of(address), address >> 4


def bank_images(x_re, x_im):
    """Sixteen banks of 256 words, each word re in [31:0] and im in [63:32]."""
    banks = [[0] * 256 for _ in range(16)]
    for a in range(POINTS):
        word = (int(x_re[a]) & 0xFFFFFFFF) | ((int(x_im[a]) & 0xFFFFFFFF) << 32)
        banks[bank_of(a)][a >> 4] = word
    return banks


# FFT

def fft_stage(x_re, x_im, stage, tables):
    span = 1 << stage
    address = np.arange(POINTS)
    top = address[(address & span) == 0]
    bottom = top + span
    kw = (top & (span - 1)) << (11 - stage)
    w_re, w_im = rotation(kw, tables)

    b_re = x_re[bottom]
    b_im = x_im[bottom]
    p_re = (b_re * w_re - b_im * w_im + (1 << 14)) >> 15
    p_im = (b_re * w_im + b_im * w_re + (1 << 14)) >> 15

    a_re = x_re[top]
    a_im = x_im[top]
    out_re = x_re.copy()
    out_im = x_im.copy()
    out_re[top] = wrap_signed(a_re + p_re, 32)
    out_im[top] = wrap_signed(a_im + p_im, 32)
    out_re[bottom] = wrap_signed(a_re - p_re, 32)
    out_im[bottom] = wrap_signed(a_im - p_im, 32)
    return out_re, out_im


def fft(x_re, x_im, tables, stages=12):
    """In-place radix-2 DIT on the bank image; returns bins by address k."""
    for stage in range(stages):
        x_re, x_im = fft_stage(x_re, x_im, stage, tables)
    return x_re, x_im


def bins_in_processing_order(x_re, x_im):
    k = (np.arange(POINTS) + 2048) % POINTS
    return x_re[k], x_im[k]


# spectral stage

def phase_terms(tag, c0, c1, c2):
    mask = 0xFFFFFFFF
    p0 = (c0 + (c1 << 12) * tag + (c2 << 24) * tag * tag) & mask
    p1 = (c1 + (c2 << 13) * tag) & mask
    return p0, p1, c2 & mask


def phase_index(phase):
    return ((phase + (1 << 19)) >> 20) % 4096


def absorption_rotation(tag, c0, c1, c2, q_re, q_im, tables):
    """Rot(i) for every processing index, with the even lookups and the four step chains."""
    mask = 0xFFFFFFFF
    p0, p1, p2 = phase_terms(tag, c0, c1, c2)
    q_re = signed(q_re, 24)
    q_im = signed(q_im, 24)

    rot_re = np.zeros(POINTS, dtype=np.int64)
    rot_im = np.zeros(POINTS, dtype=np.int64)
    even_index = np.zeros(HALF, dtype=np.int64)
    step = [None] * HALF

    # even lookups
    for m in range(HALF):
        i = 2 * m
        phi = (p0 + p1 * i + p2 * i * i) & mask
        even_index[m] = phase_index(phi)
    even_re, even_im = rotation(even_index, tables)
    rot_re[0::2] = even_re
    rot_im[0::2] = even_im

    # seeds from the table
    for m in range(4):
        sigma = (p1 + p2 * (4 * m + 1)) & mask
        seed_re, seed_im = rotation(phase_index(sigma), tables)
        step[m] = (int(seed_re) << 8, int(seed_im) << 8)

    # step chains
    for m in range(4, HALF):
        s_re, s_im = step[m - 4]
        next_re = (s_re * q_re - s_im * q_im + (1 << 22)) >> 23
        next_im = (s_re * q_im + s_im * q_re + (1 << 22)) >> 23
        if "chain" in FAULTS:
            step[m] = (signed(next_re, 24), signed(next_im, 24))
        else:
            step[m] = (clamp24(next_re), clamp24(next_im))

    # odd bins
    for m in range(HALF):
        r_re = int(even_re[m])
        r_im = int(even_im[m])
        s_re, s_im = step[m]
        rot_re[2 * m + 1] = clamp16((r_re * s_re - r_im * s_im + (1 << 22)) >> 23)
        rot_im[2 * m + 1] = clamp16((r_re * s_im + r_im * s_re + (1 << 22)) >> 23)
    return rot_re, rot_im, step


def spectral_values(bin_re, bin_im, mode, tag=0, c0=0, c1=0, c2=0, q_re=0x7FFFFF, q_im=0, tables=None):
    """V (40-bit) and Z per processing index; bins already in processing order."""
    values = [0] * POINTS
    clamped = [0] * POINTS
    if mode == 0:
        for i in range(POINTS):
            re = int(bin_re[i])
            im = int(bin_im[i])
            values[i] = min(V_MAX, (re * re + im * im) >> 22)
        return values, clamped

    rot_re, rot_im, _ = absorption_rotation(tag, c0, c1, c2, q_re, q_im, tables)
    for i in range(POINTS):
        u = (int(bin_re[i]) * int(rot_re[i]) - int(bin_im[i]) * int(rot_im[i]) + (1 << 14)) >> 15
        if u >= 0:
            values[i] = min(V_MAX, u)
        else:
            clamped[i] = 1
    return values, clamped


# peak detector

def log2_pl(value):
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    return (exponent << 10) | (((value << (39 - exponent)) >> 29) & 1023)


def noise_trace(values, clamped, k, noise_init, noise_min):
    """N(c) for c = 0..2049 and T(c) for c = 0..2047."""
    floor = (noise_min & 0xFFFFFFFF) << 8
    noise = [0] * (CYCLES + 2)
    noise[0] = noise[1] = (noise_init & 0xFFFFFFFF) << 8
    threshold = [0] * CYCLES
    for c in range(CYCLES):
        threshold[c] = (noise[c] << k) >> 8
        below = [values[i] for i in (2 * c, 2 * c + 1) if values[i] < threshold[c] and not clamped[i]]
        if len(below) == 2:
            mean = (below[0] + below[1]) >> 1
        elif len(below) == 1:
            mean = below[0]
        else:
            mean = None

        if mean is None:
            noise[c + 2] = noise[c + 1]
        else:
            noise[c + 2] = max(floor, noise[c + 1] + (((mean << 8) - noise[c + 1]) >> 4))
    return noise, threshold


def detect(values, clamped, k, noise_init, noise_min):
    """Peaks as (i, L-, L0, L+) in order of i, plus the N and T traces."""
    noise, threshold = noise_trace(values, clamped, k, noise_init, noise_min)
    peaks = []
    for i in range(1, POINTS - 1):
        v = values[i]
        if v > threshold[i >> 1] and v > values[i - 1] and v >= values[i + 1]:
            peaks.append((i, log2_pl(values[i - 1]), log2_pl(v), log2_pl(values[i + 1])))
    return peaks, noise, threshold


# interpolator

def gaussian_offset(log_minus, log_centre, log_plus):
    numerator = log_plus - log_minus
    if "offset" in FAULTS:
        numerator = -numerator
    denominator = 2 * (2 * log_centre - log_minus - log_plus)
    if denominator <= 0:
        return 0
    offset = (abs(numerator) << 12) // denominator
    if numerator < 0:
        offset = -offset
    return max(-2048, min(2048, offset))


def interpolate(tag, index, log_minus, log_centre, log_plus, cal_a, cal_b):
    """m/z of one peak, with the intermediate values for unit comparison."""
    offset = gaussian_offset(log_minus, log_centre, log_plus)
    fine_bin = 4096 * tag + index
    frequency = max((fine_bin << 12) + offset, 1 << 29)

    # normalized reciprocal
    exponent = frequency.bit_length() - 1
    normalized = frequency << (32 - exponent)
    reciprocal = min((1 << 32) - 1, (1 << 64) // normalized)
    r2 = (reciprocal * reciprocal) >> 32
    r4 = (r2 * r2) >> 32

    # calibration, scaled back by the exponent
    za = (cal_a & 0xFFFFFFFF) * r2
    zb = signed(cal_b, 32) * r4
    z = (za << (2 * exponent - 58)) + zb
    shift = 4 * exponent - 88
    mz = min(MZ_MAX, max(0, (z + (1 << (shift - 1))) >> shift))
    return {"d": offset, "f": frequency, "e": exponent, "r": reciprocal, "r2": r2, "r4": r4, "z": z, "mz": mz}


# records

def peak_record(tag, index, log_centre, mz):
    return ((tag & 0x1FF) << 54) | ((index & 0xFFF) << 42) | (((log_centre >> 10) & 63) << 36) | (mz & MZ_MAX)


def closing_record(tag, stored, dropped):
    return (1 << 63) | ((tag & 0x1FF) << 54) | ((stored & 0xFFF) << 42) | (min(dropped, 4095) << 30)


def decode_record(record):
    tag = (record >> 54) & 0x1FF
    if record >> 63:
        return {"closing": True, "tag": tag, "stored": (record >> 42) & 0xFFF, "dropped": (record >> 30) & 0xFFF}
    return {"closing": False, "tag": tag, "index": (record >> 42) & 0xFFF,
            "exponent": (record >> 36) & 63, "mz": record & MZ_MAX}


# whole sub-band

def process_subband(beat_data, tag, live, tables, cal):
    """All units for one loaded sub-band; live is the latched live set, cal the (A, B) pair."""
    re, im = samples_from_beats(beat_data)
    y_re, y_im = apodize(re, im, tables)
    x_re, x_im, _, _ = load_banks(y_re, y_im)
    f_re, f_im = fft(x_re, x_im, tables)
    bin_re, bin_im = bins_in_processing_order(f_re, f_im)
    values, clamped = spectral_values(bin_re, bin_im, live["mode"], tag, live["c0"], live["c1"], live["c2"],
                                      live["q_re"], live["q_im"], tables)
    peaks, noise, threshold = detect(values, clamped, live["k"], live["noise_init"], live["noise_min"])

    records = []
    details = []
    for index, log_minus, log_centre, log_plus in peaks:
        result = interpolate(tag, index, log_minus, log_centre, log_plus, cal[0], cal[1])
        records.append(peak_record(tag, index, log_centre, result["mz"]))
        details.append(result)
    records.append(closing_record(tag, len(peaks), 0))
    return {"tag": tag, "peaks": peaks, "records": records, "details": details, "values": values,
            "clamped": clamped, "noise": noise, "threshold": threshold, "bins": (bin_re, bin_im)}


# register file, tag filter and stream

class RegisterFile:
    def __init__(self):
        self.values = dict(RESET_VALUES)
        self.cal_drop = 0

    def live_set(self):
        ctrl = self.values["CTRL"]
        return {
            "mode": (ctrl >> 1) & 1,
            "k": self.values["THRESH"] & 15,
            "noise_init": self.values["NOISE_INIT"],
            "noise_min": self.values["NOISE_MIN"],
            "c0": self.values["PHASE_C0"],
            "c1": self.values["PHASE_C1"],
            "c2": self.values["PHASE_C2"],
            "q_re": self.values["ROT_Q_RE"],
            "q_im": self.values["ROT_Q_IM"],
            "cal_set": self.values["CAL_SELECT"] & 1,
        }

    def matches(self, tag):
        mask = self.values["TAG_MASK"]
        return bool(self.values["CTRL"] & 1) and (tag & mask) == (self.values["TAG_MATCH"] & mask)

    def calibration(self, cal_set):
        return self.values["CAL_A%d" % cal_set], self.values["CAL_B%d" % cal_set]


def address_name(address):
    for name, value in REGISTER_ADDRESS.items():
        if value == address:
            return name
    return None


def run_stream(beats, config, tables):
    """Beats are (tag, data); config entries are (when, address, data).

    Own sub-bands are counted in stream order, cut-off loads included. Writes
    with when = s land while sub-band s-1 is busy, so its live set holds its
    calibration set in use. Their register values take effect before the
    first beat that starts sub-band s under the registers before or after them.
    """
    registers = RegisterFile()
    pending = {}
    for when, address, data in config:
        pending.setdefault(when, []).append((address, data))

    loads = []
    processed = []
    forwarded = []
    current = None
    dropped_writes = []

    def would_start(regs, tag):
        if not regs.matches(tag):
            return False
        return current is None or current["complete"] or current["tag"] != tag

    def apply_writes(when):
        for address, data in pending.pop(when, []):
            name = address_name(address)
            if name is None or name in ("CAP", "STATUS"):
                continue
            if name.startswith("CAL_A") or name.startswith("CAL_B"):
                cal_set = int(name[-1])
                state = calibration_in_use(cal_set)
                if state == "ambiguous":
                    raise ValueError("write to calibration set %d with when=%d depends on timing" % (cal_set, when))
                if state == "used":
                    registers.cal_drop = 1
                    dropped_writes.append((when, name, data))
                    continue
            width = REGISTER_WIDTH.get(name, 32)
            registers.values[name] = data & ((1 << width) - 1)

    def calibration_in_use(cal_set):
        if not loads:
            return "free"
        if loads[-1]["live"]["cal_set"] == cal_set:
            return "used"
        earlier = [load for load in loads[:-1] if load["complete"]]
        if earlier and earlier[-1]["live"]["cal_set"] == cal_set:
            return "ambiguous"
        return "free"

    apply_writes(0)
    for position, (tag, data) in enumerate(beats):
        when = len(loads)
        if when in pending:
            trial = RegisterFile()
            trial.values = dict(registers.values)
            for address, value in pending[when]:
                name = address_name(address)
                if name is not None and name not in ("CAP", "STATUS"):
                    trial.values[name] = value & ((1 << REGISTER_WIDTH.get(name, 32)) - 1)
            if would_start(registers, tag) or would_start(trial, tag):
                apply_writes(when)

        if not registers.matches(tag):
            forwarded.append((tag, data))
            continue

        if would_start(registers, tag):
            current = {"tag": tag, "first_beat": position, "data": [], "complete": False,
                       "live": registers.live_set()}
            current["cal"] = registers.calibration(current["live"]["cal_set"])
            loads.append(current)

        current["data"].append(data)
        if len(current["data"]) == BEATS:
            current["complete"] = True
            processed.append(current)

    if pending:
        raise ValueError("config writes left unapplied for sub-bands %s" % sorted(pending))

    results = []
    records = []
    for load in processed:
        result = process_subband(load["data"], load["tag"], load["live"], tables, load["cal"])
        result["live"] = load["live"]
        result["first_beat"] = load["first_beat"]
        results.append(result)
        records.extend(result["records"])
    return {"loads": loads, "results": results, "records": records, "forwarded": forwarded,
            "dropped_writes": dropped_writes, "cal_drop": registers.cal_drop}


# self-test

def rotation_error(tables, c1, c2, tag=0, c0=0):
    """Worst |Rot(i) - e^(-j 2 pi phi(i) / 2^32)| over one sub-band, all bins and odd bins, in full scale."""
    p0, p1, p2 = phase_terms(tag, c0, c1, c2)
    q_re, q_im = cmath_q(p2)
    rot_re, rot_im, _ = absorption_rotation(tag, c0, c1, c2, q_re, q_im, tables)
    phi = np.array([(p0 + p1 * i + p2 * i * i) & 0xFFFFFFFF for i in range(POINTS)], dtype=np.float64)
    exact = np.exp(-2j * np.pi * phi / 2.0 ** 32)
    error = np.abs((rot_re + 1j * rot_im) / 32768.0 - exact)
    return float(error[0::2].max()), float(error[1::2].max())


def cmath_q(p2):
    """ROT_Q_RE and ROT_Q_IM as software writes them for p2."""
    angle = -2 * np.pi * ((16 * p2) & 0xFFFFFFFF) / 2.0 ** 32
    q_re = min((1 << 23) - 1, int(math.floor(8388608 * math.cos(angle) + 0.5)))
    q_im = min((1 << 23) - 1, int(math.floor(8388608 * math.sin(angle) + 0.5)))
    return q_re & 0xFFFFFF, q_im & 0xFFFFFF


def tone_beats(bin_offset, amplitude=20000, theta=0.0):
    n = np.arange(POINTS)
    phase = 2 * np.pi * bin_offset * n / POINTS + theta
    re = np.floor(amplitude * np.cos(phase) + 0.5).astype(np.int64)
    im = np.floor(amplitude * np.sin(phase) + 0.5).astype(np.int64)
    return beats_from_samples(re, im)


def selftest(breakage=None, rotation_trials=24):
    tables = Tables()
    if breakage == "twiddle":
        words = list(tables.twiddle_words)
        words[37] ^= 0x7FFF << 16
        tables = Tables(twiddle=words)
        print("broken twiddle table: sine of entry 37 inverted")
    elif breakage == "offset":
        FAULTS.add("offset")
        print("broken interpolator: Gaussian offset numerator L- - L+")
    elif breakage == "chain":
        FAULTS.add("chain")
        print("broken step chains: components wrap at 24 bits")
    rng = np.random.default_rng(7)
    failures = []

    def check(name, condition, detail):
        print("%-38s %s  %s" % (name, "PASS" if condition else "FAIL", detail))
        if not condition:
            failures.append(name)

    # FFT against numpy
    re = rng.integers(-32768, 32768, POINTS)
    im = rng.integers(-32768, 32768, POINTS)
    y_re, y_im = apodize(re, im, tables)
    x_re, x_im, _, _ = load_banks(y_re, y_im)
    f_re, f_im = fft(x_re, x_im, tables)
    reference = np.fft.fft(y_re + 1j * y_im)
    error = np.abs((f_re + 1j * f_im) - reference)
    rms = math.sqrt(float(np.mean(error ** 2)))
    check("fft random vs numpy", error.max() < 2000 and rms < 300,
          "max error %.0f, rms %.0f, peak %.3g" % (error.max(), rms, np.abs(reference).max()))

    # vectorized stages against one butterfly at a time
    scalar_re = [int(v) for v in x_re]
    scalar_im = [int(v) for v in x_im]
    for stage in range(12):
        span = 1 << stage
        for top in range(POINTS):
            if top & span:
                continue
            w_re, w_im = rotation((top % span) << (11 - stage), tables)
            b_re, b_im = scalar_re[top + span], scalar_im[top + span]
            p_re = (b_re * int(w_re) - b_im * int(w_im) + (1 << 14)) >> 15
            p_im = (b_re * int(w_im) + b_im * int(w_re) + (1 << 14)) >> 15
            a_re, a_im = scalar_re[top], scalar_im[top]
            scalar_re[top], scalar_im[top] = a_re + p_re, a_im + p_im
            scalar_re[top + span], scalar_im[top + span] = a_re - p_re, a_im - p_im
    check("fft bit-exact, one butterfly at a time", scalar_re == [int(v) for v in f_re]
          and scalar_im == [int(v) for v in f_im], "12 stages, 24576 butterflies")

    # impulse and tone
    re = np.zeros(POINTS, dtype=np.int64)
    im = np.zeros(POINTS, dtype=np.int64)
    re[0] = 10000
    x_re, x_im, _, _ = load_banks(re, im)
    f_re, f_im = fft(x_re, x_im, tables)
    spread = int(np.max(np.abs(f_re - 10000))) + int(np.max(np.abs(f_im)))
    check("fft impulse flat", spread <= 2, "largest deviation %d" % spread)

    live = RegisterFile().live_set()
    tone_bin = 1234
    expected_i = (tone_bin + 2048) % POINTS
    result = process_subband(tone_beats(tone_bin), 0, live, tables, (1 << 30, 0))
    values = np.array(result["values"])
    check("tone magnitude peak", int(np.argmax(values)) == expected_i,
          "argmax i %d, expected %d" % (int(np.argmax(values)), expected_i))
    peak_indices = [p[0] for p in result["peaks"]]
    check("tone detected once", peak_indices == [expected_i], "peaks %s" % peak_indices[:5])

    # Gaussian offset sign and size
    worst_offset = 0.0
    for fraction in (-0.4, -0.2, 0.1, 0.3):
        result = process_subband(tone_beats(tone_bin + fraction), 0, live, tables, (1 << 30, 0))
        best = max(result["peaks"], key=lambda p: p[2])
        offset = (best[0] - expected_i) + gaussian_offset(best[1], best[2], best[3]) / 4096.0
        worst_offset = max(worst_offset, abs(offset - fraction))
    check("interpolated offset", worst_offset < 0.05, "worst error %.3f bin" % worst_offset)

    # log2 spot values
    spots = [(0, 0), (1, 0), (2, 1 << 10), (3, (1 << 10) | 512), (1000, (9 << 10) | 976),
             (V_MAX, (39 << 10) | 1023)]
    got = [log2_pl(value) for value, _ in spots]
    check("log2 piecewise linear", got == [want for _, want in spots], str(got))

    # calibration against floating point, one tag per exponent
    a_value, b_value = 3000000000, -1500000000
    worst_mz = 0.0
    exponents = set()
    for tag, index in ((32, 1), (40, 100), (63, 4095), (64, 0), (100, 4000), (200, 7), (256, 0), (511, 4094)):
        result = interpolate(tag, index, 20000, 21000, 20000, a_value, b_value & 0xFFFFFFFF)
        f = float(result["f"])
        exact = a_value * 2.0 ** 62 / f ** 2 + b_value * 2.0 ** 120 / f ** 4
        worst_mz = max(worst_mz, abs(result["mz"] - exact) / exact)
        exponents.add(result["e"])
    check("calibration vs float", worst_mz < 1e-8 and exponents == {29, 30, 31, 32},
          "worst relative error %.2e over exponents %s" % (worst_mz, sorted(exponents)))
    spot = interpolate(256, 0, 20000, 21000, 20000, a_value, b_value & 0xFFFFFFFF)["mz"]
    floor = interpolate(8, 100, 20000, 21000, 20000, a_value, b_value & 0xFFFFFFFF)
    check("calibration spot values", spot == 744140625 and floor["f"] == 1 << 29 and floor["mz"] == 16 * (a_value + b_value),
          "mz %d at F = 2^20, %d at the floor of f" % (spot, floor["mz"]))

    # threshold loop on a flat spectrum
    flat = [1000] * POINTS
    noise, threshold = noise_trace(flat, [0] * POINTS, 3, 0x100, 1)
    check("noise level settles", abs(noise[-1] / 256.0 - 1000) < 1 and threshold[0] == 0x100 << 3,
          "N(2049) %.2f, T(0) %d" % (noise[-1] / 256.0, threshold[0]))
    clamped_all = [1] * POINTS
    noise, _ = noise_trace(flat, clamped_all, 3, 0x100, 1)
    check("clamped bins hold N", noise[-1] == 0x100 << 8, "N(2049) %d" % noise[-1])

    # peak rule on a plateau and at the edges
    values = [0] * POINTS
    values[0] = values[4095] = 5000
    values[100] = values[101] = 5000
    values[200] = 5000
    values[199] = 5000
    values[201] = 4000
    peaks, _, _ = detect(values, [0] * POINTS, 0, 1, 1)
    check("peak rule", [p[0] for p in peaks] == [100, 199], "peaks %s" % [p[0] for p in peaks])

    # records round trip
    record = peak_record(37, 4001, 0x7C00 | 5, MZ_MAX)
    closing = closing_record(37, 4094, 5000)
    decoded = decode_record(record), decode_record(closing)
    check("record fields", decoded[0]["index"] == 4001 and decoded[0]["exponent"] == 31
          and decoded[1]["stored"] == 4094 and decoded[1]["dropped"] == 4095, str(decoded))

    # rotation error against the exact e^(-j phi)
    worst_even = 0.0
    worst_odd = 0.0
    for trial in range(rotation_trials):
        c1 = int(rng.integers(0, 1 << 32))
        c2 = int(rng.integers(0, 1 << 32))
        tag = int(rng.integers(0, 512))
        even, odd = rotation_error(tables, c1, c2, tag)
        worst_even = max(worst_even, even)
        worst_odd = max(worst_odd, odd)
    check("rotation error", worst_even < 8.0e-4 and worst_odd < 1.7e-3,
          "worst of full scale over %d sub-bands: even bins %.3e, odd bins %.3e (%.3f degrees)" % (
              rotation_trials, worst_even, worst_odd, math.degrees(2 * math.asin(min(1.0, worst_odd / 2)))))

    # absorption of a phased tone
    c0, c1, c2 = 0x12345678, 0x00400000, 0x00000400
    p0, p1, p2 = phase_terms(0, c0, c1, c2)
    i0 = 3000
    phi = (p0 + p1 * i0 + p2 * i0 * i0) & 0xFFFFFFFF
    beats = tone_beats((i0 - 2048) % POINTS, 8000, 2 * np.pi * phi / 2.0 ** 32)
    live_absorption = dict(live, mode=1, c0=c0, c1=c1, c2=c2)
    live_absorption["q_re"], live_absorption["q_im"] = cmath_q(c2)
    absorption = process_subband(beats, 0, live_absorption, tables, (1 << 30, 0))["values"][i0]
    magnitude = math.sqrt(process_subband(beats, 0, live, tables, (1 << 30, 0))["values"][i0] << 22)
    check("absorption phased tone", absorption > 0.99 * magnitude, "V %d against |X| %.0f" % (absorption, magnitude))

    # stream: restart, live set and a dropped calibration write
    tone = tone_beats(300)
    beats = [(0, data) for data in tone[:700]] + [(3, 0)] * 5 + [(8, data) for data in tone]
    beats += [(16, data) for data in tone]
    config = [(0, REGISTER_ADDRESS["THRESH"], 2), (1, REGISTER_ADDRESS["THRESH"], 5),
              (1, REGISTER_ADDRESS["CAL_A0"], 99), (2, REGISTER_ADDRESS["CAL_A1"], 77)]
    stream = run_stream(beats, config, tables)
    loads = [(load["tag"], len(load["data"]), load["live"]["k"]) for load in stream["loads"]]
    check("stream restart and live set", loads == [(0, 700, 2), (8, 2048, 5), (16, 2048, 5)]
          and len(stream["forwarded"]) == 5, "loads %s" % loads)
    check("calibration write in use", [name for _, name, _ in stream["dropped_writes"]] == ["CAL_A0"]
          and stream["cal_drop"] == 1, "dropped %s" % stream["dropped_writes"])

    print("selftest %s" % ("FAIL: " + ", ".join(failures) if failures else "PASS"))
    return 1 if failures else 0


# unit dump

def dump_subband(case_directory, number, out_directory):
    """Intermediate values of one processed sub-band of a case, one file per unit."""
    import os

    def read_list(name):
        with open(os.path.join(case_directory, name)) as handle:
            lines = [int(line, 16) for line in handle.read().split()]
        return lines[1:1 + lines[0]]

    def read_words(name):
        with open(os.path.join(case_directory, name)) as handle:
            return [int(line, 16) for line in handle.read().split()]

    tables = Tables(read_words("window.hex"), read_words("twiddle.hex"))
    config = [(entry >> 64, (entry >> 32) & 0xFFFFFFFF, entry & 0xFFFFFFFF) for entry in read_list("config.hex")]
    beats = [((entry >> 64) & 0x1FF, entry & ((1 << 64) - 1)) for entry in read_list("beats.hex")]
    stream = run_stream(beats, config, tables)
    processed = [load for load in stream["loads"] if load["complete"]]
    load = processed[number]
    tag = load["tag"]
    live = load["live"]
    os.makedirs(out_directory, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(out_directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def word64(re, im):
        return "%016x" % ((int(re) & 0xFFFFFFFF) | ((int(im) & 0xFFFFFFFF) << 32))

    re, im = samples_from_beats(load["data"])
    y_re, y_im = apodize(re, im, tables)
    x_re, x_im, _, _ = load_banks(y_re, y_im)
    write("apodized.hex", [word64(y_re[n], y_im[n]) for n in range(POINTS)])
    banks = bank_images(x_re, x_im)
    write("banks_loaded.hex", ["%016x" % banks[bank][word] for bank in range(16) for word in range(256)])
    for stage in range(12):
        x_re, x_im = fft_stage(x_re, x_im, stage, tables)
        banks = bank_images(x_re, x_im)
        write("banks_stage%02d.hex" % stage, ["%016x" % banks[bank][word] for bank in range(16) for word in range(256)])
    bin_re, bin_im = bins_in_processing_order(x_re, x_im)
    write("bins.hex", [word64(bin_re[i], bin_im[i]) for i in range(POINTS)])

    if live["mode"] == 1:
        rot_re, rot_im, step = absorption_rotation(tag, live["c0"], live["c1"], live["c2"], live["q_re"],
                                                   live["q_im"], tables)
        write("rotation.hex", ["%04x%04x" % (int(rot_im[i]) & 0xFFFF, int(rot_re[i]) & 0xFFFF) for i in range(POINTS)])
        write("steps.hex", ["%06x%06x" % (s_im & 0xFFFFFF, s_re & 0xFFFFFF) for s_re, s_im in step])
    values, clamped = spectral_values(bin_re, bin_im, live["mode"], tag, live["c0"], live["c1"], live["c2"],
                                      live["q_re"], live["q_im"], tables)
    write("values.hex", ["%d %010x" % (clamped[i], values[i]) for i in range(POINTS)])
    peaks, noise, threshold = detect(values, clamped, live["k"], live["noise_init"], live["noise_min"])
    write("noise.hex", ["%012x %014x" % (noise[c], threshold[c]) for c in range(CYCLES)])
    lines = []
    for index, log_minus, log_centre, log_plus in peaks:
        result = interpolate(tag, index, log_minus, log_centre, log_plus, *load["cal"])
        lines.append("%03x %04x %04x %04x %04x %09x %08x %09x" % (
            index, log_minus, log_centre, log_plus, result["d"] & 0xFFFF, result["f"], result["r"], result["mz"]))
    write("peaks.hex", lines)
    write("index.txt", [
        "Sub-band %d of %s: tag %d, live set %s, calibration %s." % (number, case_directory, tag, live, load["cal"]),
        "apodized.hex      y(n) for n = 0..4095, im [63:32], re [31:0]",
        "banks_*.hex       bank 0 words 0..255, then bank 1 and so on, after loading and after each stage",
        "bins.hex          X by processing index i, im [63:32], re [31:0]",
        "rotation.hex      Rot(i), im [31:16], re [15:0] (absorption mode only)",
        "steps.hex         s(m) for m = 0..2047, im [47:24], re [23:0] (absorption mode only)",
        "values.hex        Z and V(i)",
        "noise.hex         N(c) and T(c) for cycles c = 0..2047",
        "peaks.hex         i, L-, L0, L+, d, f, r and mz of each peak",
    ])
    print("tag %d, mode %d, %d peaks written to %s" % (tag, live["mode"], len(peaks), out_directory))


def main():
    parser = argparse.ArgumentParser(description="Arosa-PPE reference model")
    parser.add_argument("--selftest", action="store_true", help="run the model's own checks")
    parser.add_argument("--break", dest="breakage", choices=["twiddle", "offset", "chain"],
                        help="with --selftest, inject a fault to see the checks fail")
    parser.add_argument("--rotation-trials", type=int, default=24, help="random sub-bands for the rotation bound")
    parser.add_argument("--dump", metavar="CASE_DIR", help="write unit values of one sub-band of a case")
    parser.add_argument("--subband", type=int, default=0, help="processed sub-band number for --dump")
    parser.add_argument("--out", default="build/model/dump", help="output folder for --dump")
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.breakage, args.rotation_trials)
    if args.dump:
        dump_subband(args.dump, args.subband, args.out)
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
