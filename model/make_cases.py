#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import math
import os
import sys

import numpy as np

import arosa_ppe_model as model

COMMAND = "python3 model/make_cases.py"
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# instrument phase and calibration shared by the cases
PHASE_C0 = 0x2F6A3C11
PHASE_C2 = 1237
PHASE_C1_INSTRUMENT = 0x00123456
# The symmetric window centres the record at n = 2047.5, which adds a slope of
# -2047.5/4096 turn per bin. We fold it into c1 so that absorption peaks come out real.
PHASE_C1 = (PHASE_C1_INSTRUMENT - (1 << 31) + (1 << 19)) & 0xFFFFFFFF
PHASE_C1_SIGNED = PHASE_C1_INSTRUMENT - (1 << 31) + (1 << 19)

WORKLOAD_ABSORPTION_NOISE = 12000

# A steep quadratic phase for the low-level case. Its Q = e^(-j 2 pi 16 c2 / 2^32) turns by
# 0.30 rad a step, so ROT_Q_RE (0x7A1EAA) is well below 1.0 and most of its bits toggle.
STEEP_C2 = 13000000
LEVELS_CAL_A1 = 2900000000
LEVELS_CAL_B1 = -1200000000 & 0xFFFFFFFF

# Calibration in the normalized units of the Interpolator section. Below tag 32 the frequency
# stays at its floor of 2^29, where r is clamped to 2^32 - 1, so a set gives one mz, just under
# 16 (A + B), for every peak of those tags.
CAL_A = 3000000000
CAL_B = -1500000000 & 0xFFFFFFFF


def floor_mz(a, b):
    return model.interpolate(0, 1, 0, 0, 0, a, b)["mz"]


def rotation_q(p2):
    q_re, q_im = model.cmath_q(p2)
    return q_re, q_im


def tone_phase(absolute_bin, absorption_phase):
    if not absorption_phase:
        return None
    value = PHASE_C0 + PHASE_C1_SIGNED * absolute_bin + PHASE_C2 * absolute_bin * absolute_bin
    return 2 * math.pi * math.fmod(value / 2.0 ** 32, 1.0)


# signals

def transient(rng, tag, tones, noise_sigma, absorption_phase=True, noise_profile=None, peak_level=30000):
    """Complex int16 samples of one sub-band: decaying tones plus noise.

    tones are (processing index, amplitude, decay in samples); the index may be fractional.
    noise_profile, when given, shapes the noise power over the processing index.
    """
    n = np.arange(model.POINTS)
    signal = np.zeros(model.POINTS, dtype=np.complex128)
    for index, amplitude, decay in tones:
        baseband = index - 2048
        theta = tone_phase(4096 * tag + index, absorption_phase)
        if theta is None:
            theta = rng.uniform(0, 2 * math.pi)
        signal += amplitude * np.exp(-n / decay) * np.exp(1j * (2 * math.pi * baseband * n / 4096 + theta))

    if noise_profile is None:
        noise = rng.normal(0, noise_sigma, model.POINTS) + 1j * rng.normal(0, noise_sigma, model.POINTS)
    else:
        spectrum = rng.normal(0, 1, model.POINTS) + 1j * rng.normal(0, 1, model.POINTS)
        bin_of_index = (np.arange(model.POINTS) + 2048) % model.POINTS
        shaped = np.zeros(model.POINTS, dtype=np.complex128)
        shaped[bin_of_index] = spectrum * np.sqrt(noise_profile)
        noise = np.fft.ifft(shaped)
        noise *= noise_sigma / np.sqrt(np.mean(np.abs(noise) ** 2) / 2)
    signal += noise

    largest = max(np.abs(signal.real).max(), np.abs(signal.imag).max())
    if largest > peak_level:
        signal *= peak_level / largest
    re = np.floor(signal.real + 0.5).astype(np.int64)
    im = np.floor(signal.imag + 0.5).astype(np.int64)
    return model.beats_from_samples(re, im)


def random_tones(rng, count, amplitude_low, amplitude_high, decay_low=1500, decay_high=6000):
    indices = rng.uniform(24, 4072, count)
    amplitudes = np.exp(rng.uniform(math.log(amplitude_low), math.log(amplitude_high), count))
    decays = rng.uniform(decay_low, decay_high, count)
    return list(zip(indices, amplitudes, decays))


def peaks_of(beats, tag, live, tables):
    return model.process_subband(beats, tag, live, tables, (CAL_A, CAL_B))


def tuned_subband(seed, tag, live, tables, low, high, make):
    """First seed from seed upwards whose sub-band has low..high peaks."""
    for attempt in range(40):
        rng = np.random.default_rng(seed + attempt)
        beats = make(rng)
        count = len(peaks_of(beats, tag, live, tables)["peaks"])
        if low <= count <= high:
            return beats
    raise RuntimeError("no seed from %d gives %d to %d peaks for tag %d" % (seed, low, high, tag))


# stream and configuration

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.beats = []
        self.config = []
        self.subbands = []
        self.notes = []
        self.rng = np.random.default_rng(sum(map(ord, name)))

    def write(self, when, name, value):
        self.config.append((when, model.REGISTER_ADDRESS[name], value & 0xFFFFFFFF))

    def own(self, tag, beats, count=model.BEATS):
        self.subbands.append((len(self.beats), tag, count))
        self.beats.extend((tag, data) for data in beats[:count])

    def forward(self, count, tags):
        for position in range(count):
            tag = tags[position % len(tags)]
            self.beats.append((tag, int(self.rng.integers(0, 1 << 63)) * 2 + int(self.rng.integers(0, 2))))


def live_defaults(**changes):
    live = model.RegisterFile().live_set()
    live.update(changes)
    return live


def absorption_live(**changes):
    q_re, q_im = rotation_q(PHASE_C2)
    return live_defaults(mode=1, c0=PHASE_C0, c1=PHASE_C1, c2=PHASE_C2, q_re=q_re, q_im=q_im, **changes)


def write_phase(case, when=0):
    q_re, q_im = rotation_q(PHASE_C2)
    case.write(when, "PHASE_C0", PHASE_C0)
    case.write(when, "PHASE_C1", PHASE_C1)
    case.write(when, "PHASE_C2", PHASE_C2)
    case.write(when, "ROT_Q_RE", q_re)
    case.write(when, "ROT_Q_IM", q_im)


def write_calibration(case, when=0, cal_set=0, a=CAL_A, b=CAL_B):
    case.write(when, "CAL_A%d" % cal_set, a)
    case.write(when, "CAL_B%d" % cal_set, b)


def between_tags(own_tag):
    return [own_tag + offset for offset in range(1, 8)]


# cases

def case_workload(tables):
    case = Case("workload", "Sustained workload in the row's round-robin order, magnitude then absorption mode.")
    write_phase(case)
    write_calibration(case)
    case.write(2, "CTRL", 0b11)
    case.write(2, "NOISE_INIT", WORKLOAD_ABSORPTION_NOISE)

    # A stretch of the scan above tag 256, so that the peaks reach the divider and the calibration
    # with their own frequency (below tag 32 f stays at its floor).
    tags = [256, 264, 272, 280]
    for number, tag in enumerate(tags):
        absorption = number >= 2
        live = absorption_live(noise_init=WORKLOAD_ABSORPTION_NOISE) if absorption else live_defaults()

        def make(rng, tag=tag, absorption=absorption):
            tones = random_tones(rng, int(rng.integers(28, 45)), 60, 2500)
            return transient(rng, tag, tones, 120, absorption_phase=absorption)

        case.own(tag, tuned_subband(1000 + 100 * number, tag, live, tables, 30, 120, make))
        if number < len(tags) - 1:
            case.forward(280, between_tags(tag))
    case.notes.append("Own sub-bands 0 and 1 are in magnitude mode. CTRL = 3 and NOISE_INIT = %d (when = 2) switch "
                      "2 and 3 to absorption mode, starting N near the level of their unclamped noise bins."
                      % WORKLOAD_ABSORPTION_NOISE)
    case.notes.append("CAL_A0 = %d and CAL_B0 = %d. The own tags 256 to 280 lie far above the floor of f "
                      "(tag 32), so every peak's mz follows its own frequency." % (CAL_A, CAL_B - (1 << 32)))
    case.notes.append("280 forwarded beats (tags own+1 to own+7) follow each own sub-band but the last, so the next "
                      "own sub-band is offered without a gap. subband_cycles is measured on this case.")
    return case


def case_noise_only(tables):
    case = Case("noise_only", "White noise alone, magnitude mode, K = 3, NOISE_INIT = 0x100.")
    write_calibration(case)
    for number, tag in enumerate([0, 8]):
        rng = np.random.default_rng(2000 + number)
        case.own(tag, transient(rng, tag, [], 300))
        if number == 0:
            case.forward(60, between_tags(tag))
    case.notes.append("Expect few peaks; N settles near the mean of the spectral values (see the trace line below).")
    return case


def case_rising_floor(tables):
    case = Case("rising_floor", "Noise whose power rises 20 dB across the sub-band, with six tones, magnitude mode.")
    write_calibration(case)
    profile = 10 ** (2.0 * np.arange(model.POINTS) / model.POINTS)
    for number, tag in enumerate([0, 8]):
        rng = np.random.default_rng(3000 + number)
        tones = random_tones(rng, 6, 300, 1500)
        case.own(tag, transient(rng, tag, tones, 200, absorption_phase=False, noise_profile=profile))
        if number == 0:
            case.forward(60, between_tags(tag))
    case.notes.append("N has to follow the floor upwards; the threshold loop only moves by sixteenths.")
    return case


def case_absorption_noise(tables):
    case = Case("absorption_noise", "Absorption mode, noise only, NOISE_INIT = 16, K = 3.")
    write_calibration(case)
    write_phase(case)
    case.write(0, "CTRL", 0b11)
    case.write(0, "NOISE_INIT", 16)
    case.write(0, "NOISE_MIN", 4)
    for number, tag in enumerate([0, 8]):
        rng = np.random.default_rng(4000 + number)
        case.own(tag, transient(rng, tag, [], 10))
        if number == 0:
            case.forward(60, between_tags(tag))
    case.notes.append("About half the bins are clamped (Z = 1) and left out of the mean, so N must rise from 16 "
                      "to the level of the unclamped bins instead of collapsing.")
    return case


def case_dense_peaks(tables):
    case = Case("dense_peaks", "About 200 peaks per sub-band, three sub-bands, magnitude mode.")
    write_calibration(case)
    live = live_defaults()
    for number, tag in enumerate([0, 8, 16]):
        def make(rng, tag=tag):
            tones = random_tones(rng, int(rng.integers(195, 235)), 40, 600, 2500, 8000)
            return transient(rng, tag, tones, 60, absorption_phase=False)

        case.own(tag, tuned_subband(5000 + 100 * number, tag, live, tables, 185, 225, make))
        if number < 2:
            case.forward(40, between_tags(tag))
    case.notes.append("records.hex assumes pk_ready high. With a long pk_ready stall, check each closing record "
                      "against peaks.txt (stored + dropped = total) and the peak records as an in-order subset.")
    return case


def case_quiet(tables):
    case = Case("quiet", "Six sub-bands of low noise with K = 6, so no peaks and six closing records.")
    write_calibration(case)
    case.write(0, "THRESH", 6)
    for number in range(6):
        tag = 8 * number
        rng = np.random.default_rng(6000 + number)
        case.own(tag, transient(rng, tag, [], 80))
        if number < 5:
            case.forward(20, between_tags(tag))
    case.notes.append("With pk_ready stalled the tag queue (four entries) fills and the fifth spectral phase waits.")
    return case


def case_restart(tables):
    case = Case("restart", "Cut-off loads: one by a beat of another own tag, one by a TAG_MATCH change.")
    write_calibration(case)
    live = live_defaults()

    def make(rng, tag):
        tones = random_tones(rng, 12, 200, 2000)
        return transient(rng, tag, tones, 120, absorption_phase=False)

    # sub-band 0 cut by tag 8
    case.own(0, make(np.random.default_rng(7000), 0), count=700)
    case.forward(100, between_tags(0))
    case.own(8, tuned_subband(7100, 8, live, tables, 8, 60, lambda rng: make(rng, 8)))
    case.forward(200, between_tags(8))

    # sub-band 2 cut when TAG_MATCH moves to 1 and tag 17 arrives
    case.own(16, make(np.random.default_rng(7200), 16), count=600)
    case.forward(150, [18, 19, 20, 21, 22, 23])
    case.write(3, "TAG_MATCH", 1)
    case.write(3, "THRESH", 4)
    case.own(17, tuned_subband(7300, 17, live_defaults(k=4), tables, 8, 60, lambda rng: make(rng, 17)))
    case.forward(50, [18, 24, 26, 32])

    case.notes.append("Sub-band 0 (tag 0) stops after 700 beats; tag 8 restarts the load and loads whole.")
    case.notes.append("TAG_MATCH = 1 and THRESH = 4 (when = 3) may land at any time while sub-band 2 (tag 16) "
                      "loads; the writes must complete before beat 0 of tag 17 is accepted. Tag 17 then "
                      "restarts the load. The records do not depend on when the write lands, but which of "
                      "tag 16's 600 beats leave on sb_out does, so sb_out is not checked before that beat.")
    case.notes.append("The trailing beats of tags 18, 24, 26 and 32 are forwarded; tags 24 and 32 would have "
                      "matched under the old TAG_MATCH.")
    return case


def case_calibration(tables):
    case = Case("calibration", "Two calibration sets, CAL_SELECT switched between sub-bands, a write to a set in use.")
    set0_low_a, set0_low_b = 1000000000, -2000000000 & 0xFFFFFFFF
    set1_a, set1_b = 3090000000, -1455000000 & 0xFFFFFFFF
    set0_a, set0_b = 0xFFFFFFFF, 0x7FFFFFFF
    write_calibration(case, 0, 0, set0_low_a, set0_low_b)
    write_calibration(case, 1, 1, set1_a, set1_b)
    case.write(1, "CAL_SELECT", 1)
    case.write(2, "CAL_A1", 123456789)
    write_calibration(case, 3, 0, set0_a, set0_b)
    case.write(3, "CAL_SELECT", 0)

    live = live_defaults()
    low_tones = [(40.3, 1500, 4000), (150.7, 1500, 4000), (900.2, 1500, 4000)]
    for number, tag in enumerate([0, 8, 16, 0]):
        def make(rng, tag=tag):
            tones = random_tones(rng, 16, 150, 2000) + (low_tones if tag == 0 else [])
            return transient(rng, tag, tones, 120, absorption_phase=False)

        case.own(tag, tuned_subband(8000 + 100 * number, tag, live, tables, 10, 60, make))
        if number < 3:
            case.forward(40, between_tags(tag))
    case.notes.append("Every tag of this case lies below 32, where f stays at its floor of 2^29 and a set gives "
                      "one mz, just under 16 (A + B), for every peak. Sub-band 0 (tag 0) uses set 0 with "
                      "A = %d and B = %d, so z is negative and its records carry mz = %d. Set 1 (A = %d, B = %d) "
                      "is written while it is idle (when = 1) and selected for sub-bands 1 and 2, which carry "
                      "mz = %d." % (set0_low_a, set0_low_b - (1 << 32), floor_mz(set0_low_a, set0_low_b),
                                    set1_a, set1_b - (1 << 32), floor_mz(set1_a, set1_b)))
    case.notes.append("CAL_A1 = 123456789 (when = 2) is written while the live set names set 1, so it is dropped "
                      "and STATUS.cal_drop is set. Sub-band 2 still uses the first set-1 values.")
    case.notes.append("Set 0 is rewritten (when = 3) with A = 0xFFFFFFFF and B = 0x7FFFFFFF once sub-band 0 has "
                      "long closed, and sub-band 3 (tag 0 of the next scan) selects it. 16 (A + B) lies above "
                      "2^36 - 1, so its records carry the saturated mz = %d." % floor_mz(set0_a, set0_b))
    return case


def case_threshold(tables):
    case = Case("threshold", "Floor in steps across the sub-band, K and NOISE_MIN changed between sub-bands.")
    write_calibration(case)
    steps = np.ones(model.POINTS)
    steps[1024:2048] = 6.0
    steps[2048:3072] = 0.4
    steps[3072:] = 3.0
    case.write(0, "THRESH", 3)
    case.write(1, "THRESH", 2)
    case.write(2, "THRESH", 5)
    case.write(2, "NOISE_MIN", 600)
    for number, tag in enumerate([0, 8, 16]):
        rng = np.random.default_rng(9000 + number)
        tones = random_tones(rng, 8, 300, 2000)
        case.own(tag, transient(rng, tag, tones, 200, absorption_phase=False, noise_profile=steps))
        if number < 2:
            case.forward(40, between_tags(tag))
    case.notes.append("K = 3, 2 and 5 for sub-bands 0, 1 and 2. NOISE_MIN = 600 for sub-band 2 lies above the "
                      "quiet steps, so the floor holds N there.")
    return case


def case_levels(tables):
    case = Case("levels", "Spectral values at both ends of their range, above tag 32 so that mz follows each fit.")
    write_calibration(case)
    q_re, q_im = rotation_q(STEEP_C2)
    case.write(1, "CTRL", 0b11)
    case.write(1, "THRESH", 2)
    case.write(1, "NOISE_INIT", 16)
    case.write(1, "NOISE_MIN", 2)
    case.write(1, "PHASE_C0", PHASE_C0)
    case.write(1, "PHASE_C1", PHASE_C1)
    case.write(1, "PHASE_C2", STEEP_C2)
    case.write(1, "ROT_Q_RE", q_re)
    case.write(1, "ROT_Q_IM", q_im)

    # full-scale tone, magnitude mode
    rng = np.random.default_rng(11000)
    tones = [(1500.0, 30000, 1e7), (2600.3, 3000, 3000)] + random_tones(rng, 10, 100, 2000)
    case.own(328, transient(rng, 328, tones, 40, absorption_phase=False))
    case.forward(40, between_tags(328))

    # noise a few LSBs above zero, absorption mode
    for number, tag in enumerate([336, 344]):
        rng = np.random.default_rng(11100 + number)
        case.own(tag, transient(rng, tag, [], 4))
        if number == 0:
            case.forward(40, between_tags(tag))

    # a few tones with the other calibration set
    write_calibration(case, 0, 1, LEVELS_CAL_A1, LEVELS_CAL_B1)
    case.write(3, "CTRL", 0b01)
    case.write(3, "THRESH", 4)
    case.write(3, "CAL_SELECT", 1)
    live = live_defaults(k=4, cal_set=1)

    def make(rng):
        return transient(rng, 352, random_tones(rng, 5, 800, 2500), 40, absorption_phase=False)

    case.forward(40, between_tags(344))
    case.own(352, tuned_subband(11200, 352, live, tables, 2, 6, make))

    case.notes.append("Sub-band 0 (tag 328, magnitude mode) holds an undamped tone at full scale on index 1500, "
                      "whose value and both neighbours lie above 2^32.")
    case.notes.append("CTRL = 3, THRESH = 2, NOISE_INIT = 16, NOISE_MIN = 2 and PHASE_C2 = %d with its Q "
                      "(ROT_Q_RE = 0x%06X, ROT_Q_IM = 0x%06X) are written with when = 1. Sub-bands 1 and 2 "
                      "(tags 336 and 344) are noise of 4 LSB RMS in absorption mode, so their values are a few "
                      "hundred and every bit of them reaches the logarithms, the fit and mz."
                      % (STEEP_C2, q_re, q_im))
    case.notes.append("Sub-band 3 (tag 352) is back in magnitude mode with K = 4 and CAL_SELECT = 1 (when = 3), "
                      "a few tones and set 1 (A = %d, B = %d). With pk_ready held low from the start, all four "
                      "sub-bands fit in the peak list, so the tag queue alone then names both sets."
                      % (LEVELS_CAL_A1, LEVELS_CAL_B1 - (1 << 32)))
    return case


CASES = [case_workload, case_noise_only, case_rising_floor, case_absorption_noise, case_dense_peaks,
         case_quiet, case_restart, case_calibration, case_threshold, case_levels]


# output

def write_list(path, width, values):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (width, len(values)))
        for value in values:
            handle.write("%0*x\n" % (width, value))


def write_words(path, width, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (width, value))


def check_no_drops(result):
    """Peak list room with pk_ready high: the list is empty at each spectral start, 254 peaks fit."""
    for subband in result["results"]:
        if len(subband["peaks"]) > 254:
            raise RuntimeError("tag %d has %d peaks, more than the peak list holds" %
                               (subband["tag"], len(subband["peaks"])))


def generate(case, tables, directory):
    result = model.run_stream(case.beats, case.config, tables)
    check_no_drops(result)
    os.makedirs(directory, exist_ok=True)

    write_words(os.path.join(directory, "window.hex"), 32, tables.window_words)
    write_words(os.path.join(directory, "twiddle.hex"), 32, tables.twiddle_words)
    write_list(os.path.join(directory, "config.hex"), 24,
               [(when << 64) | (address << 32) | data for when, address, data in case.config])
    write_list(os.path.join(directory, "beats.hex"), 20, [(tag << 64) | data for tag, data in case.beats])
    write_list(os.path.join(directory, "records.hex"), 16, result["records"])

    with open(os.path.join(directory, "peaks.txt"), "w") as handle:
        for subband in result["results"]:
            handle.write("%d %d\n" % (subband["tag"], len(subband["peaks"])))

    with open(os.path.join(directory, "subbands.txt"), "w") as handle:
        for number, load in enumerate(result["loads"]):
            handle.write("%d %d %d %d %d\n" % (number, load["first_beat"], load["tag"], len(load["data"]),
                                               1 if load["complete"] else 0))

    # expected loads against the stream as built
    built = [(first, tag, count) for first, tag, count in case.subbands]
    seen = [(load["first_beat"], load["tag"], len(load["data"])) for load in result["loads"]]
    if built != seen:
        raise RuntimeError("%s: model loads %s differ from the stream as built %s" % (case.name, seen, built))

    peaks = [len(subband["peaks"]) for subband in result["results"]]
    lines = [
        "Generated by `%s` (model/arosa_ppe_model.py); do not edit." % COMMAND,
        "",
        case.description,
        "",
    ]
    lines += case.notes
    lines += [
        "",
        "Beats: %d in all, %d forwarded. Config writes: %d. Records: %d." % (
            len(case.beats), len(result["forwarded"]), len(case.config), len(result["records"])),
        "Own sub-bands (number, first beat, tag, beats, whole) are listed in subbands.txt; config writes "
        "with when = s must complete before that sub-band's first beat.",
    ]
    for subband in result["results"]:
        live = subband["live"]
        noise = subband["noise"]
        mean = sum(subband["values"]) / model.POINTS
        mz = [model.decode_record(record)["mz"] for record in subband["records"][:-1]]
        mz_text = ", mz %d to %d" % (min(mz), max(mz)) if mz else ""
        settled = sum(noise[1024:2048]) / 1024 / 256
        unclamped = [value for value, flag in zip(subband["values"], subband["clamped"]) if not flag]
        lines.append("Tag %d: mode %d, K %d, cal set %d, %d peaks%s. N starts at %.1f, averages %.1f over cycles "
                     "1024 to 2047 and ends at %.1f; mean V %.1f (unclamped bins %.1f)." % (
                         subband["tag"], live["mode"], live["k"], live["cal_set"], len(subband["peaks"]), mz_text,
                         noise[0] / 256, settled, noise[2049] / 256, mean, sum(unclamped) / max(1, len(unclamped))))
    if result["dropped_writes"]:
        lines.append("Dropped register writes: %s. STATUS.cal_drop is 1 at the end." % ", ".join(
            "%s (when = %d)" % (name, when) for when, name, _ in result["dropped_writes"]))
    lines += [
        "",
        "Files: window.hex and twiddle.hex (256 words, no count), config.hex ([95:64] when, [63:32] address, "
        "[31:0] data), beats.hex ([72:64] tag, [63:0] data), records.hex (pk_data, pk_ready high, no drops "
        "expected), peaks.txt (tag and peaks found per processed sub-band), subbands.txt. The first line of "
        "each list file is the number of entries in hex.",
    ]
    with open(os.path.join(directory, "case.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("%-17s sub-bands %d (%d whole)  peaks %-17s records %4d  forwarded %4d  drops expected 0" % (
        case.name, len(result["loads"]), len(result["results"]), ",".join(map(str, peaks)),
        len(result["records"]), len(result["forwarded"])))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    args = parser.parse_args()

    tables = model.Tables()
    for make in CASES:
        name = make.__name__[len("case_"):]
        if args.names and name not in args.names:
            continue
        generate(make(tables), tables, os.path.join(args.out, name))
    return 0


if __name__ == "__main__":
    sys.exit(main())
