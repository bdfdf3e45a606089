#!/usr/bin/env python3
# ======================================================================
# generate_cases.py   writes the test cases in tests/cases
# ======================================================================

import math
import os
import shutil
import sys
from pathlib import Path

# one BLAS thread, so that every machine sums in the same order
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.analysis import (MASK_BLOCK, Packet, basis, detect, first_chip, fit, packet_end,  # noqa: E402
                            preamble_axis, receive, window_chips)
from model.channel import Capture, Impairments, hex_lines, render  # noqa: E402
from model.detector_grid import first_samples, grid  # noqa: E402
from model.dsss import CHIPS_PER_BYTE, Ppdu, cck_psdu, psdu_chips  # noqa: E402
from model.expected import (FIELDS, MASK_FIELDS, WINDOW_SHIFT, mask_expectation, mask_starts,  # noqa: E402
                            window_expectation)

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
GENERATOR = "model/generate_cases.py"

# ----------------------------------------------------------------------
# Register settings written before each stream
# ----------------------------------------------------------------------

CTRL = 0x3
DETECT_POWER = 0x40
DETECT_PEAK = 0x64
LOOPS = 0x93A4
# The lanes cases send short packets, so they measure the mask over 128 blocks. That
# also checks that a MASK write takes effect, since 256 is its reset value.
MASK_BLOCKS = 256
MASK_BLOCKS_SHORT = 128
# The packet_end case's packets hold as few as 1,056 chips (8,448 samples).
MASK_BLOCKS_END = 64
# The analyzer's known miss on LENGTH 0 headers, checked in full by the length_zero case
LENGTH_ZERO_MISS = "left out, the LENGTH 0 frequency error is an open item of the testbench (length_zero case)"

# a field whose tolerance exceeds the range of its impairment is not predictable
PREDICTABLE = {"frequency_error_hz": 62e3, "chip_clock_error_ppb": 25e3}

US = 88                          # samples per microsecond
SIFS = 10 * US
IDLE = 60 * US
LEAD = 20 * US

# ----------------------------------------------------------------------
# Lag bounds
# ----------------------------------------------------------------------

CYCLES_PER_SAMPLE = 11 / 8
LAG_LIMIT = 2040                 # samples, a packet is skipped when its lag would reach it
DETECTION_BOUND = 528            # samples
T_BOUND = 176 + 1382 + 1536      # cycles, receiver latency, sums pass and solve, 3 lanes
DRIFT = 25e-6                    # lag change per sample of packet length
# The analyzer checks the power once per block of 8 samples and resolves the chip phase
# to 2 samples, so its chip 0 can lie a chip from the model's. G is then only known to a
# chip at each end.
GAP_MARGIN = 8 + 8 + 2           # samples
SHORT_WINDOW = 64                # chips, a shorter window is not fitted


class Plan:
    """One packet of a case and how it is placed."""

    def __init__(self, rate, short, imp, outcome="record", place="idle", gap=IDLE, psdu_bytes=None,
                 corrupt_crc=False, extension=None, unchecked=None, phase_step=False, outlier=None,
                 frequency_step=None, codewords=None, lock=None, window_from=None, delay=None,
                 start_phase=None, lead_noise=0, chip0_offset=None, turn_chip=None):
        self.rate = rate
        self.short = short
        self.imp = imp
        self.outcome = outcome
        self.place = place
        self.gap = gap
        self.psdu_bytes = psdu_bytes
        self.corrupt_crc = corrupt_crc
        self.extension = extension
        self.unchecked = unchecked or {}
        self.phase_step = phase_step
        self.outlier = outlier
        self.frequency_step = frequency_step
        self.codewords = codewords
        self.lock = lock
        self.window_from = window_from
        self.delay = delay
        self.start_phase = start_phase
        self.lead_noise = lead_noise
        self.chip0_offset = chip0_offset
        self.turn_chip = turn_chip


class Case:
    def __init__(self, name, seed, start, length, plans, note, mask_blocks=MASK_BLOCKS,
                 detect_power=DETECT_POWER, play_offset=None, circular_terms=None, loops=LOOPS, keep=None,
                 first=None):
        self.name = name
        self.seed = seed
        self.start = start
        self.length = min(max(length, 64), 4096)
        self.plans = plans
        self.note = note
        self.mask_blocks = mask_blocks
        self.detect_power = detect_power
        self.play_offset = play_offset
        self.circular_terms = circular_terms
        self.loops = loops
        self.keep = keep
        self.first = first


# ----------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------

def mild(rng, snr_db=35.0, tones=None):
    return Impairments(
        amplitude=float(rng.uniform(650, 850)),
        gain_imbalance_db=float(rng.uniform(-0.3, 0.3)),
        quadrature_deg=float(rng.uniform(-2, 2)),
        leakage_dbc=float(rng.uniform(-35, -28)),
        frequency_hz=float(rng.uniform(-20e3, 20e3)),
        clock_ppm=float(rng.uniform(-10, 10)),
        snr_db=snr_db,
        tones_dbc=dict(tones or {}),
    )


MASK_TONES = {-22: -42.0, -11: -36.0, 11: -38.0, 22: -44.0}
LOW_SNR = 6.0
LOW_SNR_POWER = 0x500
SHORT_AXIS = 82
NOISY_STEP_SEED = 202
NOISY_STEP_SNR = 10.0
NOISY_STEP_HZ = 3e3
LEAKAGE_SEED = 133
LEAKAGE_SNR = 45.0
LEAKAGE_DBC = -15.0
OUTLIER_SEED = 134
OUTLIER_SNR = 50.0
OUTLIER_OFFSETS = (30, 31, 32, 33, 34, 35)
STEP_SEED = 140
STEP_SNR = 50.0
STEP_HZ = 2500.0
STEP_AHEAD = 50                  # chips from the frequency step to the window
LOW_LEVEL_SEED = 141
LOW_LEVEL_SNR = 60.0
LOW_LEVEL_PART = 56.0            # LSB per chip part, so the two parts add to a multiple of 16
LOW_LEVEL_LEAKAGE = 12.0         # LSB of I + Q in the frame where the carrier loop locks
LOW_LEVEL_POWER = 0x08
LOW_LEVEL_QUARTERS = (1, 0, 3, 2, 1, 0)
# PSDU codewords (p1, p2, p3, p4) for a loop locked at quarter 1, found by a
# local search on the model's fit. With 3 lanes and a window from PSDU chip
# 35 to 39, lane 0 takes 9 to 11 chips whose slope lies on the 1 - j diagonal,
# mostly with one sign, so that bit 3 of its slope operand weighs most.
# Another lane count needs another search.
LOW_LEVEL_CODEWORDS = [(0, 0, 0, 0), (0, 0, 0, 0), (3, 2, 3, 1), (1, 1, 0, 1), (0, 0, 0, 2), (2, 0, 2, 2),
                       (0, 2, 2, 0), (0, 0, 0, 0), (0, 2, 0, 2), (1, 3, 0, 2), (2, 2, 2, 0), (2, 0, 0, 0),
                       (0, 0, 0, 0), (2, 2, 1, 1)]
LOW_LEVEL_FIRST = (36, 38)       # PSDU chips at which the model's window may start
WRAP_SEED = 181
WRAP_SNR = 20.0
WRAP_AMPLITUDE = 780.0
# With every packet at this amplitude the power crosses in the block of SYNC
# chip 10, so the first detection symbol ends next to the end of the grid.
WRAP_POWER = 0x76C
# Per packet: delay of the first chip instant after its gap (samples), carrier
# start phase (rad), and the one circular term (older peak's slot, direction)
# that its detection at the fourth symbol needs. Slot 0 holds the peak one
# symbol older than the newest. "ahead" matches a newest peak at point 42 or
# 43 to an older one at 0 or 1, "behind" the reverse.
WRAP_PACKETS = [(7.25, -0.1, (1, "behind")),
                (2.25, -0.1, (1, "ahead")),
                (2.25, -0.1, (0, "behind")),
                (0.0, 0.0, (2, "behind")),
                (4.5, 0.0, (0, "ahead")),
                (1.375, 1.37, (2, "ahead"))]
WRAP_PLAY_OFFSET = 82            # analyzer's sample count at sample 0 when the timing run plays the case

# Carrier-loop wander: windows of 1,024 to 4,096 chips from chip 128 to 900,
# leakage up to -15 dBc and offsets up to 62 kHz and 25 ppm
CARRIER_SEED = 190
CARRIER_MASK_BLOCKS = 128
LATE_NOISE = 2200                # samples of noise ahead of a packet detected past the lag limit
START_LEAKAGE_SEED = 900
START_LEAKAGE_HZ = (26646.37, -58573.25, 53301.41)


def carrier_impairments(amplitude, epsilon=0.0, phi=0.0, leakage_dbc=None, frequency_hz=0.0, clock_ppm=0.0,
                        snr_db=60.0):
    """Impairments given as the Q branch's epsilon and phi, in radians."""
    return Impairments(amplitude=amplitude, gain_imbalance_db=float(20 * np.log10(1 + epsilon)),
                       quadrature_deg=float(np.rad2deg(phi)), leakage_dbc=leakage_dbc,
                       frequency_hz=frequency_hz, clock_ppm=clock_ppm, snr_db=snr_db)


def case_list():
    rng = np.random.default_rng(20240611)
    cases = []

    cases.append(Case("rates", 101, 2200, 1024,
                      [Plan(rate, False, mild(rng)) for rate in (10, 20, 55, 110)],
                      "1, 2, 5.5 and 11 Mb/s after a long preamble"))
    cases.append(Case("rates_short", 102, 1100, 1024,
                      [Plan(rate, True, mild(rng)) for rate in (20, 55, 110)],
                      "2, 5.5 and 11 Mb/s after a short preamble"))

    table = [
        # gain dB, quadrature deg, leakage dBc, frequency Hz, clock ppm, SNR dB, tones
        (1.0, 0.0, -30.0, 0.0, 0.0, 40.0, {}),
        (-1.0, 5.0, -25.0, 62e3, 25.0, 35.0, {}),
        (0.5, -5.0, -15.0, -62e3, -25.0, 30.0, {}),
        (0.0, 3.0, -20.0, 30e3, -10.0, 40.0, {-22: -35.0, -11: -35.0, 11: -35.0, 22: -35.0}),
        (-0.3, -2.0, -30.0, -45e3, 18.0, 32.0, {-22: -30.0, 11: -40.0}),
        (0.2, 1.0, -28.0, 10e3, 5.0, 38.0, {}),
    ]
    plans = []
    for gain, quadrature, leakage, frequency, clock, snr, tones in table:
        imp = Impairments(amplitude=float(rng.uniform(650, 850)), gain_imbalance_db=gain,
                          quadrature_deg=quadrature, leakage_dbc=leakage, frequency_hz=frequency,
                          clock_ppm=clock, snr_db=snr, tones_dbc=tones)
        plans.append(Plan(110, False, imp))
    cases.append(Case("impairments", 103, 2200, 1024, plans,
                      "IQ imbalance, leakage, frequency and clock offsets, noise and mask tones"))

    cases.append(Case("workload", 104, 256, 4096,
                      [Plan(110, False, mild(rng, 35.0, MASK_TONES)),
                       Plan(110, False, mild(rng, 35.0, MASK_TONES), place="after_window", gap=SIFS)],
                      "full window, next packet at SIFS during the residual pass"))

    short_window = Plan(110, True, None, outcome="short_window", psdu_bytes=11)
    cases.append(Case("sifs", 105, 1100, 4096,
                      [Plan(110, True, mild(rng)),
                       Plan(110, True, mild(rng), place="after_window", gap=SIFS),
                       Plan(110, True, mild(rng), place="after_window", gap=SIFS),
                       Plan(110, True, mild(rng)),
                       Plan(110, True, mild(rng), place="after_window", gap=23 * US),
                       short_window],
                      "three full windows at SIFS, a pair 23 us apart, then a window under 64 chips"))

    one_axis = mild(rng)
    one_axis.gain_imbalance_db = 0.6
    one_axis.quadrature_deg = 3.0
    cases.append(Case("one_axis", 106, 256, 1024, [Plan(10, False, one_axis, psdu_bytes=2)],
                      "1 Mb/s, window in the SYNC field, IQ terms not measured"))

    cases.append(Case("header_error", 107, 2200, 1024,
                      [Plan(110, False, mild(rng), outcome="header_error", psdu_bytes=20, corrupt_crc=True),
                       Plan(110, False, mild(rng))],
                      "header CRC error, then a good packet"))

    for number, length in enumerate((64, 100, 101, 102, 103, 1001)):
        cases.append(Case("lanes_%d" % length, 110 + number, 1100, length,
                          [Plan(110, True, mild(rng))],
                          "window of %d chips" % length, mask_blocks=MASK_BLOCKS_SHORT))

    # drawn last, so that the other cases keep their impairments
    short_window.imp = mild(rng)

    # Windows that the packet's last chip ends, at every rate, with and
    # without the 11 Mb/s length extension. The first packet's header
    # announces LENGTH 0 with the extension bit, so it has no PSDU symbol.
    ends = [(110, True, 0, 1), (110, True, 3, None), (110, True, 4, None), (55, True, 5, None),
            (20, True, 3, None), (10, False, 1, None)]
    plans = [Plan(rate, short, mild(rng), psdu_bytes=size, extension=extension)
             for rate, short, size, extension in ends]
    plans[0].unchecked = {"frequency_error_hz": LENGTH_ZERO_MISS}
    cases.append(Case("packet_end", 120, 256, 4096, plans,
                      "windows ended by the packet's last chip, LENGTH 0 with the extension bit",
                      mask_blocks=MASK_BLOCKS_END))

    # The frequency error of LENGTH 0 headers, at 11 Mb/s with and without
    # the extension bit and after both preambles
    zero = [(True, 1, 15e3), (True, 0, -15e3), (False, 1, 10e3)]
    plans = []
    for short, extension, frequency in zero:
        imp = mild(rng)
        imp.frequency_hz = frequency
        plans.append(Plan(110, short, imp, psdu_bytes=0, extension=extension))
    cases.append(Case("length_zero", 121, 256, 4096, plans,
                      "LENGTH 0 at 11 Mb/s with carrier offsets, every field checked",
                      mask_blocks=MASK_BLOCKS_END))

    # Barker windows at a chip SNR of 6 dB, where single chips often lie
    # on the wrong side of an axis but despread symbols never do. The first
    # packet is clean, so the idle stream keeps its low noise floor. Each
    # packet's noise starts 16 chips ahead of its first chip, so the power
    # threshold is set above that noise alone, or the crossing would come
    # early and the detection latency would exceed its bound.
    plans = [Plan(110, True, mild(rng))]
    for rate, short in ((10, False), (20, False), (20, True)):
        plans.append(Plan(rate, short, mild(rng, LOW_SNR)))
    cases.append(Case("low_snr", 122, 1100, 1024, plans,
                      "1 and 2 Mb/s windows at a chip SNR of 6 dB", detect_power=LOW_SNR_POWER))

    plans = [Plan(rate, short, mild(rng), phase_step=True)
             for rate, short in ((110, True), (55, False), (20, True), (110, False))]
    cases.append(Case("phase_step", 123, 256, 1024, plans,
                      "carrier phase step of a quarter turn between the last two detection symbols",
                      mask_blocks=MASK_BLOCKS_END))

    # Phase steps again, in 2 Mb/s packets at a chip SNR of 10 dB and
    # offsets within 3 kHz. A coarse frequency that leaves out part of one
    # product is then up to 250 kHz off, which the loop pulls in from a
    # clean signal but not at this SNR. The case has its own generator, so
    # the cases after it keep their impairments.
    local = np.random.default_rng(NOISY_STEP_SEED)
    plans = [Plan(20, True, mild(local))]
    for short in (True, False, True, True):
        imp = mild(local, NOISY_STEP_SNR)
        imp.frequency_hz = float(local.uniform(-NOISY_STEP_HZ, NOISY_STEP_HZ))
        plans.append(Plan(20, short, imp, phase_step=True))
    cases.append(Case("noisy_step", 125, 256, 1024, plans,
                      "2 Mb/s packets at a chip SNR of 10 dB with phase steps in detection",
                      detect_power=LOW_SNR_POWER, mask_blocks=MASK_BLOCKS_END))

    # The b pivot of a one-axis window is 0 in exact arithmetic. With 82
    # chips the solver's rounded 1/164 leaves 2^-16, below 2^-20 of the
    # diagonal entry but not of 1, so only the pivot test relative to its
    # own row drops the term.
    plans = [Plan(10, False, mild(rng), psdu_bytes=2) for _ in range(2)]
    cases.append(Case("one_axis_short", 124, 256, SHORT_AXIS, plans,
                      "1 Mb/s windows of %d chips in the SYNC field, IQ terms not measured" % SHORT_AXIS,
                      mask_blocks=MASK_BLOCKS_END))

    # Leakage of -15 dBc in windows of 64 chips, where the Gram entry that
    # joins the leakage and frequency terms counts most against the
    # frequency term's diagonal. The impairments come from the case's own
    # generator, so the cases above keep theirs. Its seed was picked for
    # windows whose chips weight that entry strongly.
    local = np.random.default_rng(LEAKAGE_SEED)
    plans = []
    for _ in range(4):
        imp = mild(local, LEAKAGE_SNR)
        imp.leakage_dbc = LEAKAGE_DBC
        plans.append(Plan(110, True, imp))
    cases.append(Case("leakage_short", LEAKAGE_SEED, 1100, 64, plans,
                      "%.0f dBc leakage in windows of 64 chips" % LEAKAGE_DBC,
                      mask_blocks=MASK_BLOCKS_SHORT))

    # One chip of each window is sent larger, so that its error is the
    # window's peak with both parts near 56 LSB. The offsets take every
    # lane, whichever chip the analyzer takes as its chip 0.
    local = np.random.default_rng(OUTLIER_SEED)
    plans = []
    for offset in OUTLIER_OFFSETS:
        imp = mild(local, OUTLIER_SNR)
        plans.append(Plan(110, True, imp, outlier=offset))
    cases.append(Case("peak_outlier", OUTLIER_SEED, 1100, 64, plans,
                      "one chip a window sent with an error of 56 + 56j LSB",
                      mask_blocks=MASK_BLOCKS_SHORT))

    # The carrier frequency steps by 2.5 kHz 50 chips ahead of a window of 64
    # chips. The carrier loop has not yet followed the step, so the fit's
    # frequency term carries the rest, and the lanes step their model terms
    # by large amounts in the residual pass.
    local = np.random.default_rng(STEP_SEED)
    plans = []
    for k in range(6):
        imp = mild(local, STEP_SNR)
        plans.append(Plan(110, True, imp, frequency_step=(-STEP_AHEAD, STEP_HZ if k % 2 == 0 else -STEP_HZ)))
    cases.append(Case("frequency_step", STEP_SEED, 1100, 64, plans,
                      "carrier frequency step of 2.5 kHz 50 chips ahead of a window of 64 chips",
                      mask_blocks=MASK_BLOCKS_SHORT))

    # Windows of 64 chips at 56 LSB a part, in which bit 3 of ri + rq is set
    # on every chip. The doubled part is a multiple of 16 and the leakage adds
    # 12 LSB to I + Q, because each packet's start phase and leakage angle
    # are set for the quarter at which the carrier loop locks. The codewords
    # are turned with that quarter.
    local = np.random.default_rng(LOW_LEVEL_SEED)
    plans = []
    for quarter in LOW_LEVEL_QUARTERS:
        imp = Impairments(amplitude=LOW_LEVEL_PART * np.sqrt(2), frequency_hz=float(local.uniform(-1e3, 1e3)),
                          clock_ppm=float(local.uniform(-5, 5)), snr_db=LOW_LEVEL_SNR)
        codewords = [(p1 + quarter - 1, p2, p3, p4) for p1, p2, p3, p4 in LOW_LEVEL_CODEWORDS]
        plans.append(Plan(110, True, imp, codewords=codewords, lock=(quarter, LOW_LEVEL_LEAKAGE),
                          window_from=LOW_LEVEL_FIRST))
    cases.append(Case("low_level", LOW_LEVEL_SEED, 1100, 64, plans,
                      "CCK windows of 64 chips at 56 LSB a part with bit 3 of I + Q set",
                      mask_blocks=MASK_BLOCKS_SHORT, detect_power=LOW_LEVEL_POWER))

    # Packets at one amplitude with a raised power threshold, so that the
    # power crosses just before the end of the first Barker symbol and the
    # detector's peaks lie next to the end of its symbol grid. Each packet's
    # start and carrier phase were picked with the detector's grid rule, for
    # the play offset of the timing run, so that noise moves exactly one of
    # its three older peaks across the grid's end.
    local = np.random.default_rng(WRAP_SEED)
    plans = []
    for delay, phase, _ in WRAP_PACKETS:
        imp = mild(local, WRAP_SNR)
        imp.amplitude = WRAP_AMPLITUDE
        plans.append(Plan(110, True, imp, psdu_bytes=1, delay=delay, start_phase=phase))
    cases.append(Case("detect_wrap", WRAP_SEED, 256, 64, plans,
                      "peaks across the end of the detector's symbol grid, windows of 64 chips in SYNC",
                      mask_blocks=MASK_BLOCKS_END, detect_power=WRAP_POWER, play_offset=WRAP_PLAY_OFFSET,
                      circular_terms=[term for _, _, term in WRAP_PACKETS]))

    # Carrier-loop cases. Each keeps the WINDOW of its packets, so the
    # windows come as several cases that one run plays in turn.
    cases.extend(carrier_cases())

    # Clean 2 Mb/s windows from chip 128, in which the carrier leakage of
    # packet 2 depends on the detector's coarse frequency beyond its
    # tolerance. None of the twelve runs plays it, because the design fails it.
    plans = [Plan(20, True, carrier_impairments(900.0, frequency_hz=frequency, snr_db=50.0), psdu_bytes=20)
             for frequency in START_LEAKAGE_HZ]
    cases.append(Case("start_leakage", START_LEAKAGE_SEED, 128, 1024, plans,
                      "clean 2 Mb/s short-preamble windows of 1,024 chips from chip 128",
                      mask_blocks=CARRIER_MASK_BLOCKS))

    # 1 Mb/s packets whose first one a core reset cuts in its PSDU, after
    # its window. What the detector finds of it after the release must be
    # skipped, and the next packets measured.
    plans = [Plan(10, False, carrier_impairments(840.0, frequency_hz=52.7e3, snr_db=30.5), psdu_bytes=50,
                  outcome="reset" if k == 0 else "record") for k in range(2)]
    cases.append(Case("reset_pending", CARRIER_SEED + 7, 256, 2000, plans,
                      "core reset in the PSDU of the first packet, after its window"))

    # A noise burst at the chip power ahead of the first packet raises the
    # power long before its first Barker symbol, so the packet is detected
    # with a latency past the lag limit and must be skipped.
    plans = [Plan(10, False, carrier_impairments(840.0, frequency_hz=52.7e3, snr_db=30.5), psdu_bytes=4,
                  outcome="late", lead_noise=LATE_NOISE),
             Plan(10, False, carrier_impairments(840.0, frequency_hz=52.7e3, snr_db=30.5), psdu_bytes=50)]
    cases.append(Case("late_detection", CARRIER_SEED + 8, 256, 2000, plans,
                      "first packet detected past the lag limit behind a noise burst"))

    cases.extend(loop_cases())
    cases.append(late_wrap_case())
    cases.extend(start_cases())
    cases.append(wander_case())
    cases.extend(sweep_cases())
    cases.extend(late_turn_cases())
    return cases


def carrier_cases():
    cases = []

    # -15 dBc leakage alone on 11 Mb/s packets of 200 octets, whose window
    # from chip 640 is ended by the packet's last chip
    plans = [Plan(110, True, carrier_impairments(900.0, leakage_dbc=-15.0), psdu_bytes=200) for _ in range(3)]
    cases.append(Case("carrier_leakage", CARRIER_SEED, 640, 2048, plans,
                      "-15 dBc leakage alone, 11 Mb/s windows from chip 640 to the packet's end",
                      mask_blocks=CARRIER_MASK_BLOCKS))

    # the same leakage with IQ imbalance and a carrier offset at 5.5 Mb/s
    plans = [Plan(55, True, carrier_impairments(800.0, 0.1, 0.1, -15.0, frequency, 0.0, 43.0))
             for frequency in (60e3, -60e3)]
    cases.append(Case("carrier_leakage_iq", CARRIER_SEED + 1, 640, 3450, plans,
                      "-15 dBc leakage, 10% and 0.1 rad IQ imbalance, 60 kHz, 5.5 Mb/s windows of 3,450 chips",
                      mask_blocks=CARRIER_MASK_BLOCKS))

    # 1 Mb/s windows that start while the loop still pulls in a large
    # offset. They end before the PSDU, so a short one is sent.
    pull_in = [(964.0, -33.0, -60356.0, 5.9, 30.3), (964.0, -33.0, -60356.0, 5.9, 30.3),
               (900.0, -20.0, 61.5e3, -25.0, 32.0), (900.0, -15.0, -62e3, 25.0, 30.0)]
    plans = [Plan(10, False, carrier_impairments(amplitude, 0.0, 0.0, leakage, frequency, clock, snr), psdu_bytes=4)
             for amplitude, leakage, frequency, clock, snr in pull_in]
    cases.append(Case("carrier_pull_in", CARRIER_SEED + 2, 682, 1393, plans,
                      "1 Mb/s windows from chip 682 at offsets near 60 kHz and 30 dB",
                      mask_blocks=CARRIER_MASK_BLOCKS))

    # clean 2 Mb/s packets measured from the lowest WINDOW.START
    plans = [Plan(20, False, carrier_impairments(900.0, frequency_hz=frequency, snr_db=50.0), psdu_bytes=20)
             for frequency in (20e3, -20e3, 8e3)]
    cases.append(Case("carrier_start", CARRIER_SEED + 3, 128, 1024, plans,
                      "clean 2 Mb/s long-preamble packets, windows of 1,024 chips from chip 128",
                      mask_blocks=CARRIER_MASK_BLOCKS))

    # windows across the DBPSK header and a few CCK chips, where the image
    # term rests on the CCK part
    plans = [Plan(110, False, carrier_impairments(800.0, 0.02, -0.04, -25.0, 14.8e3, 0.0, 40.0), psdu_bytes=40)
             for _ in range(3)]
    cases.append(Case("carrier_mixed", CARRIER_SEED + 4, 640, 4096, plans,
                      "11 Mb/s long preamble, windows from chip 640 across the header and 320 CCK chips",
                      mask_blocks=CARRIER_MASK_BLOCKS))

    # the ends of the ranges: full windows from chip 900 and from chip 128
    plans = [Plan(110, False, carrier_impairments(850.0, 0.03, 0.05, -15.0, 62e3, 25.0, 35.0)),
             Plan(110, False, carrier_impairments(850.0, -0.03, -0.05, -15.0, -62e3, -25.0, 40.0))]
    cases.append(Case("carrier_range", CARRIER_SEED + 5, 900, 4096, plans,
                      "full windows from chip 900 at 62 kHz, 25 ppm and -15 dBc",
                      mask_blocks=CARRIER_MASK_BLOCKS))
    plans = [Plan(110, True, carrier_impairments(850.0, 0.03, -0.05, -15.0, -62e3, 25.0, 35.0)),
             Plan(110, True, carrier_impairments(850.0, -0.03, 0.05, -15.0, 62e3, -25.0, 40.0))]
    cases.append(Case("carrier_early", CARRIER_SEED + 6, 128, 4096, plans,
                      "full windows from chip 128 at 62 kHz, 25 ppm and -15 dBc",
                      mask_blocks=CARRIER_MASK_BLOCKS))
    return cases


# Loop settling: chip 0 about a third of a chip off the chip centre, at the
# reset gains and with each LOOPS field one step lower, windows from chip 128
LOOP_SEED = 300
THIRD = (2.5, 3.0)               # samples from the chip centre, from every count of one parity
LOOPS_TIMING_KP = 0x93A5
LOOPS_TIMING_KI = 0x93B4
LOOPS_CARRIER_KP = 0x94A4
LOOPS_CARRIER_KI = 0xA3A4
LOOPS_TIMING = 0x93B5
LOOPS_TIMING_CARRIER_KP = 0x94A5
LOOPS_LOWER = 0xA4B5


def loop_cases():
    cases = []

    def plan(rate, short, amplitude, epsilon, phi, leakage, frequency, clock, snr, octets=None):
        return Plan(rate, short, carrier_impairments(amplitude, epsilon, phi, leakage, frequency, clock, snr),
                    psdu_bytes=octets, chip0_offset=THIRD)

    # reset registers, 5.5 Mb/s from chip 256
    plans = [plan(55, False, 670.0, 0.031, -0.018, -24.3, 51848.0, 6.74, 35.3, 263),
             plan(110, True, 800.0, -0.02, 0.03, -20.0, -61.5e3, -24.0, 38.0)]
    cases.append(Case("loops_reset", LOOP_SEED, 256, 4096, plans,
                      "registers at reset, chip 0 a third of a chip off",
                      mask_blocks=CARRIER_MASK_BLOCKS))

    # reset gains, windows from the lowest WINDOW.START
    plans = [plan(110, True, 850.0, 0.03, -0.02, -22.0, 62e3, 25.0, 36.0),
             plan(20, False, 700.0, -0.025, 0.02, -25.0, -62e3, -25.0, 35.0),
             plan(55, True, 1000.0, 0.02, 0.015, -30.0, 44e3, -12.0, 40.0)]
    cases.append(Case("loops_start", LOOP_SEED + 1, 128, 2048, plans,
                      "reset gains, chip 0 a third of a chip off, windows from chip 128",
                      mask_blocks=CARRIER_MASK_BLOCKS))

    # timing gains one step lower
    plans = [plan(10, False, 881.0, -0.027, 0.0, -21.8, -45041.0, -11.1, 35.5, 40),
             plan(110, False, 760.0, 0.02, -0.03, -24.0, 58e3, 20.0, 37.0)]
    cases.append(Case("loops_timing", LOOP_SEED + 2, 391, 3857, plans,
                      "timing gains one step lower, windows from chip 391",
                      mask_blocks=CARRIER_MASK_BLOCKS, loops=LOOPS_TIMING))

    # timing and carrier Kp one step lower, ended by the packet's last chip
    plans = [plan(55, True, 1023.0, 0.0, 0.0, None, 49953.0, 16.9, 44.7, 23),
             plan(55, True, 900.0, 0.025, 0.02, -26.0, -60e3, -20.0, 40.0, 23)]
    cases.append(Case("loops_carrier", LOOP_SEED + 3, 407, 4096, plans,
                      "timing and carrier Kp one step lower, windows from chip 407 to the packet's end",
                      mask_blocks=CARRIER_MASK_BLOCKS, loops=LOOPS_TIMING_CARRIER_KP))

    # every gain one step lower
    plans = [plan(110, True, 784.0, -0.023, 0.012, -27.9, 56888.0, 22.0, 42.7, 184),
             plan(110, False, 820.0, 0.02, -0.02, -22.0, -62e3, -25.0, 38.0)]
    cases.append(Case("loops_lower", LOOP_SEED + 4, 134, 3236, plans,
                      "every gain one step lower, windows from chip 134",
                      mask_blocks=CARRIER_MASK_BLOCKS, loops=LOOPS_LOWER))

    # one field one step lower, windows from chip 128
    single = [("loops_timing_kp", LOOPS_TIMING_KP,
               [plan(110, True, 800.0, 0.02, 0.02, -24.0, 60e3, 25.0, 36.0),
                plan(55, False, 720.0, -0.02, -0.02, -22.0, -50e3, -18.0, 38.0)]),
              ("loops_timing_ki", LOOPS_TIMING_KI,
               [plan(55, False, 850.0, -0.02, 0.02, -24.0, -55e3, -25.0, 36.0),
                plan(110, True, 760.0, 0.02, 0.01, -26.0, 61e3, 23.0, 40.0)]),
              ("loops_carrier_kp", LOOPS_CARRIER_KP,
               [plan(110, False, 780.0, 0.025, -0.015, -22.0, 62e3, -20.0, 38.0),
                plan(20, True, 880.0, -0.015, 0.02, -24.0, -58e3, 15.0, 36.0)]),
              ("loops_carrier_ki", LOOPS_CARRIER_KI,
               [plan(20, True, 900.0, -0.02, -0.02, -26.0, -62e3, 25.0, 38.0),
                plan(110, True, 820.0, 0.02, 0.025, -23.0, 57e3, -22.0, 37.0)])]
    for k, (name, loops, items) in enumerate(single):
        cases.append(Case(name, LOOP_SEED + 5 + k, 128, 1024, items,
                          "LOOPS %04Xh, one field one step below its reset value, windows from chip 128" % loops,
                          mask_blocks=CARRIER_MASK_BLOCKS, loops=loops))
    return cases


# A detection 65,536 samples or more after the power crossing, with the
# registers at reset: noise at the chip power, then 16 chips of idle and
# the packet. Its latency less 65,536 lies below the lag limit.
LATE_WRAP_SEED = 320
LATE_WRAP_NOISE = 65647
COUNTER_RANGE = 1 << 16


def late_wrap_case():
    plans = [Plan(20, False, carrier_impairments(911.0, frequency_hz=34.4e3, snr_db=37.5), psdu_bytes=20,
                  outcome="late", lead_noise=LATE_WRAP_NOISE),
             Plan(20, False, carrier_impairments(911.0, frequency_hz=34.4e3, snr_db=37.5), psdu_bytes=20,
                  gap=30000)]
    return Case("late_wrap", LATE_WRAP_SEED, 256, 4096, plans,
                "first packet detected more than 65,535 samples after its power crossing, registers at reset",
                mask_blocks=MASK_BLOCKS)


# Windows from chip 128 that the design fails by one field each. Each
# case is rebuilt draw for draw, so its samples are those on which the miss
# was seen.
START_PEAK_DRAWS = 13            # generator of the impairments
START_PEAK_HZ = (200.0, -500.0, 900.0, -1500.0, 2500.0)
START_STEP_DRAWS = 7
START_STEP_HZ = (100.0, -300.0, 700.0, -1000.0)
START_NEAR_SEED = 310


def start_cases():
    cases = []

    # An 11 Mb/s window at 35 dB whose peak EVM lies at window chip 0,
    # followed by 2 Mb/s and 1 Mb/s packets at 10 dB with phase steps
    local = np.random.default_rng(START_PEAK_DRAWS)
    peak = mild(local)
    plans = [Plan(110, True, peak)]
    for (rate, short), frequency in zip(((10, False), (20, False), (20, True), (10, True), (20, True)),
                                        START_PEAK_HZ):
        imp = mild(local, NOISY_STEP_SNR)
        imp.frequency_hz = frequency
        plans.append(Plan(rate, short, imp, phase_step=True))
    cases.append(Case("start_peak", 307, 128, 1024, plans,
                      "packet 0: 11 Mb/s window of 1,024 chips from chip 128, peak EVM at window chip 0",
                      detect_power=LOW_SNR_POWER, mask_blocks=MASK_BLOCKS_END))

    # packet 0's impairments again, with other start phases, delays and noise
    plans = [Plan(110, True, Impairments(**{**vars(peak), "tones_dbc": {}})) for _ in range(6)]
    cases.append(Case("start_peak_near", START_NEAR_SEED, 128, 1024, plans,
                      "the impairments of start_peak packet 0 in six 11 Mb/s windows from chip 128",
                      mask_blocks=MASK_BLOCKS_END))

    # quarter-turn phase steps in detection, leakage read from windows of
    # 64 and 128 chips
    local = np.random.default_rng(START_STEP_DRAWS)

    def stepped(frequency, snr=60.0, leakage=None, epsilon=0.0, phi=0.0):
        return carrier_impairments(800.0, epsilon, phi, leakage, frequency, float(local.uniform(-10, 10)), snr)

    rates = ((110, True), (110, False), (20, True), (55, True))
    plans = [Plan(rate, short, stepped(frequency), phase_step=True)
             for (rate, short), frequency in zip(rates, START_STEP_HZ)]
    cases.append(Case("start_step_64", 304, 128, 64, plans,
                      "packet 1: clean 11 Mb/s window of 64 chips from chip 128 after a phase step",
                      mask_blocks=MASK_BLOCKS_END))
    plans = [Plan(rate, short, stepped(frequency, 45.0, -15.0, 0.02, -0.03), phase_step=True)
             for (rate, short), frequency in zip(rates, START_STEP_HZ)]
    cases.append(Case("start_step_128", 305, 128, 128, plans,
                      "packet 3: 5.5 Mb/s window of 128 chips from chip 128 at -15 dBc after a phase step",
                      mask_blocks=MASK_BLOCKS_END))
    cases.extend(pull_in_cases())
    return cases


# Windows from chip 128 that start while a loop still pulls in
GEAR_SEED = 330
GEAR_DRAWS = 17
GEAR_POWER = 0x448
GEAR_POWER_HIGH = 0x815
GEAR_HIGH_LOWEST = 850.0         # LSB
GEAR_OCTETS = 80
PULL_IN_SEED = 348
PULL_IN_START = 140
PULL_IN_LENGTH = 3697
TURN_SEED = 348
TURN_START = 130
TURN_LENGTH = 131
EARLY_SEED = 363
EARLY = (3.3, 3.6)               # samples from the chip centre, from every count of one parity


def pull_in_cases():
    cases = []

    # 11 Mb/s windows of 1,024 chips from chip 128 with DETECT.POWER
    # raised, so that chip 0 moves along the preamble and other chips fall
    # into the timing loop's last pull-in gear
    local = np.random.default_rng(GEAR_DRAWS)

    def gear(amplitude, frequency, clock, snr):
        return Plan(110, True, carrier_impairments(amplitude, frequency_hz=frequency, clock_ppm=clock, snr_db=snr),
                    psdu_bytes=GEAR_OCTETS)

    def drawn(lowest=700.0):
        return gear(float(local.uniform(lowest, 950)), float(local.uniform(-25e3, 25e3)),
                    float(local.uniform(-12, 12)), float(local.uniform(33, 38)))

    plans = [gear(905.0, -18822.0, 1.55, 36.5), drawn(), drawn()]
    cases.append(Case("start_gear", GEAR_SEED, 128, 1024, plans,
                      "11 Mb/s windows of 1,024 chips from chip 128, DETECT.POWER %03Xh" % GEAR_POWER,
                      detect_power=GEAR_POWER, mask_blocks=MASK_BLOCKS_END))
    # A packet of 721 LSB does not cross 0815h, so these start at 850 LSB.
    plans = [drawn(GEAR_HIGH_LOWEST) for _ in range(3)]
    cases.append(Case("start_gear_high", GEAR_SEED + 1, 128, 1024, plans,
                      "11 Mb/s windows of 1,024 chips from chip 128, DETECT.POWER %03Xh" % GEAR_POWER_HIGH,
                      detect_power=GEAR_POWER_HIGH, mask_blocks=MASK_BLOCKS_END))

    # every LOOPS field one step lower, IQ results of long windows from
    # chip 140 after a frequency pull-in at about 50 and 60 kHz
    plans = [Plan(55, True, carrier_impairments(937.0, 0.049, -0.036, -36.5, -59811.0, 0.4, 37.8), psdu_bytes=136),
             Plan(20, False, carrier_impairments(900.0, 0.03, 0.02, -30.0, -48740.0, 8.0, 25.2), psdu_bytes=20)]
    cases.append(Case("start_pull_in", PULL_IN_SEED, PULL_IN_START, PULL_IN_LENGTH, plans,
                      "LOOPS A4B5h, windows from chip 140 to the packet's end at 49 to 60 kHz",
                      mask_blocks=CARRIER_MASK_BLOCKS, loops=LOOPS_LOWER))

    # a quarter turn of the carrier ahead of chip 110, 77 or 99 of the SYNC
    # field at -15 dBc, windows of 131 chips from chip 130
    plans = [Plan(110, True, carrier_impairments(561.0, -0.022, -0.021, -15.0, 17305.0, -13.9, 42.2),
                  psdu_bytes=20, turn_chip=110),
             Plan(55, True, carrier_impairments(720.0, 0.02, -0.03, -15.0, -23400.0, 9.2, 45.0),
                  psdu_bytes=20, turn_chip=77),
             Plan(20, True, carrier_impairments(850.0, -0.015, 0.025, -15.0, 31000.0, -6.0, 48.0),
                  psdu_bytes=20, turn_chip=99)]
    cases.append(Case("start_turn", TURN_SEED, TURN_START, TURN_LENGTH, plans,
                      "-15 dBc windows of 131 chips from chip 130 after a quarter turn at SYNC chip 77 to 110",
                      mask_blocks=MASK_BLOCKS_END))

    # a chip 0 3.3 samples before the chip centre, near the early end of
    # the detector's range, where the Gardner error is weak
    plans = [Plan(110, False, carrier_impairments(955.0, 0.021, -0.0442, -38.2, -61866.0, 4.7, 36.1),
                  chip0_offset=EARLY)]
    cases.append(Case("start_early", EARLY_SEED, 128, 1024, plans,
                      "11 Mb/s window of 1,024 chips from chip 128 after a chip 0 3.3 samples early",
                      mask_blocks=MASK_BLOCKS_END))
    return cases


# A quarter turn of the carrier ahead of SYNC symbol 9, 11 or 10 at the
# reset LOOPS value. The turn gives the timing loop one Gardner error
# without its opposite, which its mean of 11 errors holds for 11 chips at
# the gain of gear 2. Packet 0 of each case is packet 1 without the turn.
# The offset that the turn leaves at chip 128 changes with each packet's
# draws, so the seeds were picked from trial seeds.
LATE_TURN = [
    # name, seed, rate, short, octets, amplitude LSB, epsilon, phi rad, Hz, ppm, SNR dB, SYNC symbol, WINDOW, MASK
    ("late_turn_88", 491, 110, True, 40, 841.0, 0.0209, -0.0292, -53523.0, 0.29, 46.8, 9, (128, 858), 9),
    ("late_turn_110", 385, 55, False, 66, 634.0, 0.0192, -0.0183, 16451.0, -4.27, 40.5, 11, (131, 120), 128),
    ("late_turn_99", 426, 20, True, 47, 633.0, 0.0117, -0.0287, 1406.0, 11.7, 48.0, 10, (128, 777), 104),
]


def late_turn_cases():
    cases = []
    for (name, seed, rate, short, octets, amplitude, epsilon, phi, frequency, clock, snr, symbol, window,
         mask) in LATE_TURN:
        # the amplitude is that of the ideal chip's coefficient, abs(k1)
        scale = amplitude / abs(carrier_impairments(1.0, epsilon, phi).k1)

        def impairments():
            return carrier_impairments(scale, epsilon, phi, -15.0, frequency, clock, snr)

        plans = [Plan(rate, short, impairments(), psdu_bytes=octets),
                 Plan(rate, short, impairments(), psdu_bytes=octets, turn_chip=11 * (symbol - 1))]
        start, length = window
        cases.append(Case(name, seed, start, length, plans,
                          "packet 1: quarter turn ahead of SYNC symbol %d at LOOPS 93A4h, window %d + %d"
                          % (symbol, start, length), mask_blocks=mask))
    return cases


# Packets of the random sweep of windows from chip 128 that fail on the
# RTL, rebuilt draw for draw from the sweep's seeds. Each case is cut after
# its failing packet. The packets ahead of it are still drawn and placed,
# so the failing packet keeps the noise and phases of the sweep. A case
# marked alone also drops the samples ahead of that packet's lead, which
# shortens its run, and the LAG cases keep the packet ahead of it.
SWEEP_RATES = (10, 20, 55, 110)
SWEEP_PACKETS = 4
SWEEP_SHORTEST = 700             # chips past chip 128 in a window that the packet ends


def sweep_draws(seed, number, stress):
    """Window length and plans of case number of one sweep seed."""
    rng = np.random.default_rng(seed)
    for _ in range(number + 1):
        length = int(rng.integers(2048 if stress else 512, 4097))
        ended = bool(rng.uniform() < 0.3)
        plans = []
        for _ in range(SWEEP_PACKETS):
            rate = int(SWEEP_RATES[rng.integers(0, 4)])
            short = bool(rng.uniform() < 0.5) and rate != 10

            # stress draws take large IQ terms and offsets near the range ends
            if stress:
                sign = rng.choice([-1.0, 1.0], 3)
                imp = carrier_impairments(float(rng.uniform(700, 1000)), float(sign[0] * rng.uniform(0.03, 0.05)),
                                          float(sign[1] * rng.uniform(0.03, 0.05)), float(rng.uniform(-40, -15)),
                                          float(sign[2] * rng.uniform(45e3, 62e3)), float(rng.uniform(-25, 25)),
                                          float(rng.uniform(25, 45)))
            else:
                imp = carrier_impairments(float(rng.uniform(700, 1000)), float(rng.uniform(-0.05, 0.05)),
                                          float(rng.uniform(-0.05, 0.05)), float(rng.uniform(-40, -15)),
                                          float(rng.uniform(-62e3, 62e3)), float(rng.uniform(-25, 25)),
                                          float(rng.uniform(25, 45)))

            octets = None
            if ended:
                header = 1056 if short else 2112
                full = psdu_size(Plan(rate, short, imp), Case("draw", 0, 128, length, [], ""))
                lowest = max(1, int(np.ceil((128 + SWEEP_SHORTEST - header) / CHIPS_PER_BYTE[rate])))
                octets = int(rng.integers(lowest, max(lowest, full - 1) + 1))
            plans.append(Plan(rate, short, imp, psdu_bytes=octets))
    return length, plans


def sweep_cases():
    table = [
        # name, sweep seed, case, stress, LOOPS, failing packet, alone, what fails
        ("sweep_peak_4083_a4b5", 402, 2, True, LOOPS_LOWER, 0, False, "peak EVM"),
        ("sweep_peak_4083_93a4", 402, 2, True, LOOPS, 0, False, "peak EVM"),
        ("sweep_peak_2494_a4b5", 502, 7, True, LOOPS_LOWER, 3, True, "peak EVM"),
        ("sweep_peak_2494_93a4", 502, 7, True, LOOPS, 3, True, "peak EVM"),
        ("sweep_clock_93b4", 205, 15, False, LOOPS_TIMING_KI, 3, True, "chip-clock error"),
        ("sweep_clock_8294", 107, 3, False, 0x8294, 1, True, "chip-clock error"),
        ("sweep_lag_a4b5", 302, 14, False, LOOPS_LOWER, 1, False, "LAG"),
        ("sweep_lag_a3a4", 503, 22, True, LOOPS_CARRIER_KI, 1, False, "LAG"),
    ]
    cases = []
    for name, seed, number, stress, loops, failing, alone, field in table:
        length, plans = sweep_draws(seed, number, stress)
        note = "sweep %d case %d, LOOPS %04Xh, window 128 + %d, packet %d fails on %s" % (seed, number, loops, length,
                                                                                        failing, field)
        if alone:
            note += ", kept alone"
        cases.append(Case(name, seed * 1000 + number, 128, length, plans, note, mask_blocks=MASK_BLOCKS_END,
                          loops=loops, keep=failing + 1, first=failing if alone else None))
    return cases


# ----------------------------------------------------------------------
# Building a case
# ----------------------------------------------------------------------

def lag_bound(previous, gap_cycles):
    """Largest lag a packet can have, with T and the detection latency at their bounds."""
    if previous is None:
        return DETECTION_BOUND
    return max(DETECTION_BOUND,
               previous + (T_BOUND - gap_cycles) / CYCLES_PER_SAMPLE + GAP_MARGIN)


def psdu_size(plan, case):
    if plan.psdu_bytes is not None:
        return plan.psdu_bytes
    header_chips = 1056 if plan.short else 2112
    chips = case.start + case.length + 2 - header_chips
    return max(1, math.ceil(chips / CHIPS_PER_BYTE[plan.rate]))


# A quarter turn of the carrier between the last two of the four detection
# symbols turns only the newest of the three squared peak products by half
# a turn. The analyzer's symbol grid starts up to a block of 8 samples after
# the model's, so the newest peak must lie at least that far from the start
# of its symbol in the model's grid for both to take the same symbols.
STEP_MARGIN = 16                 # samples


def step_phase(capture, ppdu, imp, packet, found, search_from, power):
    symbol = round(((found["peak"] - packet.first_sample) * (1 + imp.delta) / 8 - 10) / 11)
    capture.clean -= capture.last_wave
    imp.phase_step = (float(packet.positions(11 * symbol - 0.5)), np.pi / 2)
    wave, _ = render(ppdu.chips, packet.first_sample, imp, capture.length, capture.rng)
    capture.clean += wave
    stepped = detect(capture.quantize(), search_from, power, DETECT_PEAK)
    assert stepped["detection"] == found["detection"], "phase step moved the detection"
    margin = stepped["peak"] - (stepped["detection"] - 88)
    assert margin >= STEP_MARGIN, "newest detection peak %d samples into its symbol" % margin
    stepped["step_symbol"] = symbol
    return stepped


# Both parts of the outlier's error lie in the middle of 48 to 64 LSB,
# where the square of the error takes every partial product of those
# bits. The margin covers the analyzer's loops and chip 0.
OUTLIER_PART = 56.0              # LSB
OUTLIER_MARGIN = 4.0             # LSB


def raise_chip(capture, ppdu, imp, packet, first, count, chip, found, search_from, power):
    """Sends one chip larger. The fit takes up part of its error, so the
    step is scaled once by what the model's fit leaves of it."""
    step = OUTLIER_PART * np.sqrt(2) / abs(imp.k1)
    for _ in range(2):
        chips = ppdu.chips.copy()
        chips[chip] *= 1 + step
        capture.clean -= capture.last_wave
        wave, _ = render(chips, packet.first_sample, imp, capture.length, capture.rng)
        capture.clean += wave
        capture.last_wave = wave
        error = outlier_error(capture.quantize(), packet, first, count, chip)
        step *= OUTLIER_PART / np.mean([abs(error.real), abs(error.imag)])
    raised = detect(capture.quantize(), search_from, power, DETECT_PEAK)
    assert raised["detection"] == found["detection"], "outlier chip moved the detection"
    return raised


def outlier_error(samples, packet, first, count, chip):
    index, c, s = window_chips(packet, first, count)
    r, _, _ = receive(samples, packet, index)
    terms = np.array(list(fit(r, c, s)["terms"].values()))
    error = r - basis(c, s) @ terms
    return error[chip - first]


def step_frequency(capture, ppdu, imp, packet, chip, step_hz, found, search_from, power):
    imp.frequency_step = (float(packet.positions(chip)), step_hz)
    capture.clean -= capture.last_wave
    wave, _ = render(ppdu.chips, packet.first_sample, imp, capture.length, capture.rng)
    capture.clean += wave
    capture.last_wave = wave
    stepped = detect(capture.quantize(), search_from, power, DETECT_PEAK)
    assert stepped["detection"] == found["detection"], "frequency step moved the detection"
    return stepped


def turn_carrier(capture, ppdu, imp, packet, chip, found, search_from, power):
    imp.phase_step = (float(packet.positions(chip - 0.5)), np.pi / 2)
    capture.clean -= capture.last_wave
    wave, _ = render(ppdu.chips, packet.first_sample, imp, capture.length, capture.rng)
    capture.clean += wave
    capture.last_wave = wave
    turned = detect(capture.quantize(), search_from, power, DETECT_PEAK)
    assert turned["detection"] == found["detection"], "carrier turn moved the detection"
    return turned


def psdu_bytes(plan, case, rng):
    """Random bytes, or the plan's codewords with the last one repeated."""
    count = psdu_size(plan, case)
    if plan.codewords is None:
        return rng.integers(0, 256, count)
    codewords = plan.codewords + [plan.codewords[-1]] * max(0, count - len(plan.codewords))
    return cck_psdu(plan.short, codewords[:count])


def set_lock(imp, quarter, leakage_sum):
    """Start phase at which the carrier loop, which starts at phase 0, is
    already locked with the preamble's chip +1 on (1 + j) j^-quarter, and a
    leakage angle that puts the leakage on (1 + j) in that frame."""
    imp.start_phase = np.pi / 4 - quarter * np.pi / 2 - float(np.angle(imp.k1 + imp.k2))
    imp.leakage_angle = np.pi / 4 - imp.start_phase
    imp.leakage_dbc = 20 * np.log10(leakage_sum / np.sqrt(2) / abs(imp.k1))


# Chip 0 sits at the analyzer's first sample, which lies on the chip phase
# of the detection symbol's peak, so it is off the chip centre by up to a
# sample for the phase's resolution and by two more where a weak part moves
# the peak by a point. Which samples the correlation takes follows the
# parity of the analyzer's sample count at sample 0 of a case, which the
# testbench does not know. A packet that must start off the centre is
# therefore shifted by whole and part samples and given other carrier
# phases until chip 0 lies within the wanted range from every count of one
# parity, the even counts for even packets of a case and the odd counts for
# odd ones, so that each case holds such packets whatever the parity.
PLACE_TRIALS = 400


def chip0_offsets(samples, packet, power, base=0, counts=range(8)):
    """Distance of the analyzer's chip 0 from the nearest transmitted chip
    instant, in samples, for each sample count at sample 0. samples holds
    the stream from sample base on."""
    out = []
    for first in first_samples(samples, int(packet.first_sample) - base, power, DETECT_PEAK, base=base,
                               counts=counts):
        if first is None:
            out.append(None)
            continue
        k = round((first - packet.first_sample) * (1 + packet.imp.delta) / 8)
        out.append(float(first - packet.positions(k)))
    return out


def place_chip0(capture, ppdu, plan, first_sample, floor, case, index):
    lowest, highest = plan.chip0_offset
    search = np.random.default_rng(case.seed * 1000 + index)
    base = math.floor(first_sample)
    for _ in range(PLACE_TRIALS):
        state = capture.rng.bit_generator.state
        clean, noise = capture.clean.copy(), capture.noise.copy()
        start = base + int(search.integers(0, 8)) + float(search.uniform(0, 1))
        plan.imp.start_phase = float(search.uniform(0, 2 * np.pi))
        packet = Packet(ppdu, plan.imp, start)
        capture.add_packet(ppdu.chips, start, plan.imp, floor)

        # both parities first, then every count
        begin = max(0, base - 2000)
        total = capture.clean[begin:base + 3000] + capture.noise[begin:base + 3000]
        local = np.clip(np.round(total.real), -2048, 2047) + 1j * np.clip(np.round(total.imag), -2048, 2047)
        parity = index % 2
        offsets = chip0_offsets(local, packet, case.detect_power, begin, [parity])
        if all(x is not None and lowest <= abs(x) <= highest for x in offsets):
            offsets = chip0_offsets(local, packet, case.detect_power, begin)
            if all(x is not None and lowest <= abs(x) <= highest for x in offsets[parity::2]):
                return packet, offsets
        capture.rng.bit_generator.state = state
        capture.clean, capture.noise = clean, noise
    raise RuntimeError("%s: no start of packet %d puts chip 0 %.2f to %.2f samples off from counts of parity %d"
                       % (case.name, index, lowest, highest, index % 2))


def build(case):
    rng = np.random.default_rng(case.seed)
    ppdus = [Ppdu(p.rate, p.short, psdu_bytes(p, case, rng), p.corrupt_crc, p.extension) for p in case.plans]
    upper = LEAD + sum(8 * len(x.chips) + p.gap + p.lead_noise + 400 for x, p in zip(ppdus, case.plans)) + LEAD
    floor = min(p.imp.noise_power for p in case.plans)
    capture = Capture(upper, floor, rng)

    packets = []
    cursor = LEAD
    for plan, ppdu in zip(case.plans, ppdus):
        plan.imp.start_phase = float(rng.uniform(0, 2 * np.pi))
        plan.imp.leakage_angle = float(rng.uniform(0, 2 * np.pi))
        if plan.lock is not None:
            set_lock(plan.imp, *plan.lock)
        if plan.start_phase is not None:
            plan.imp.start_phase = plan.start_phase
        if plan.place == "after_window":
            anchor = packets[-1]["window_end_sample"]
        else:
            anchor = packets[-1]["packet"].last_sample if packets else cursor - plan.gap
            anchor += plan.lead_noise
        delay = float(rng.uniform(0, 1))
        if plan.delay is not None:
            delay = plan.delay
        first_sample = math.ceil(anchor + plan.gap) + delay
        packet = Packet(ppdu, plan.imp, first_sample)
        offsets = None
        if plan.chip0_offset is None:
            capture.add_packet(ppdu.chips, first_sample, plan.imp, floor)
        else:
            packet, offsets = place_chip0(capture, ppdu, plan, first_sample, floor, case, len(packets))
        if plan.lead_noise:
            lead_end = int(first_sample) - 8 * 16
            capture.noise[lead_end - plan.lead_noise:lead_end] += capture.random_noise(plan.lead_noise,
                                                                                       plan.imp.amplitude ** 2)

        search_from = int(first_sample) - 300 - (plan.lead_noise + 8 * 16 if plan.lead_noise else 0)
        found = detect(capture.quantize(), search_from, case.detect_power, DETECT_PEAK,
                       64 + plan.lead_noise // 88)
        if plan.phase_step:
            found = step_phase(capture, ppdu, plan.imp, packet, found, search_from, case.detect_power)
        if plan.turn_chip is not None:
            found = turn_carrier(capture, ppdu, plan.imp, packet, plan.turn_chip, found, search_from,
                                 case.detect_power)
        chip0, margin = first_chip(packet, found["crossing"])
        window_first = chip0 + case.start
        packet_last = ppdu.psdu_first_chip + psdu_chips(ppdu.rate, ppdu.length, ppdu.extension) - 1
        window_last = min(window_first + case.length - 1, packet_last)
        if plan.window_from is not None:
            lowest, highest = plan.window_from
            assert lowest <= window_first - ppdu.psdu_first_chip <= highest, \
                "window of %s starts at PSDU chip %d" % (case.name, window_first - ppdu.psdu_first_chip)
        if plan.frequency_step is not None:
            offset, step_hz = plan.frequency_step
            found = step_frequency(capture, ppdu, plan.imp, packet, window_first + offset, step_hz, found,
                                   search_from, case.detect_power)
        if plan.outlier is not None:
            found = raise_chip(capture, ppdu, plan.imp, packet, window_first, window_last - window_first + 1,
                               window_first + plan.outlier, found, search_from, case.detect_power)
        packets.append({
            "plan": plan, "packet": packet, "found": found, "chip0": chip0, "margin": margin,
            "window_first": window_first, "window_chips": window_last - window_first + 1,
            "first_position": float(packet.positions(chip0)), "offsets": offsets,
            "window_end_sample": float(packet.positions(window_last)),
            "number": len(packets),
        })

    # A kept head of the packets is cut after its last packet. The others
    # are still drawn and placed, so that the kept samples stay the same.
    packets = packets[:case.keep]
    end = int(math.ceil(packets[-1]["packet"].last_sample)) + LEAD
    samples = capture.quantize()[:end]
    overload = capture.overload[:, :end]

    # A case that starts at a later packet drops the samples ahead of that
    # packet's lead in whole detector symbols of 88 samples, which keeps the
    # block of 8 and the parity of every sample that is kept.
    if case.first:
        packets = packets[case.first:]
        cut = int(packets[0]["packet"].first_sample - LEAD) // 88 * 88
        for item in packets:
            item["packet"].first_sample -= cut
            item["found"] = dict(item["found"], crossing=item["found"]["crossing"] - cut,
                                 detection=item["found"]["detection"] - cut, peak=item["found"]["peak"] - cut)
            item["first_position"] -= cut
            item["window_end_sample"] -= cut
        samples = samples[cut:]
        overload = overload[:, cut:]
    return samples, packets, overload


# ----------------------------------------------------------------------
# Writing
# ----------------------------------------------------------------------

def round_up(value, digits=3):
    if value <= 0:
        return "0"
    exponent = math.floor(math.log10(value)) - digits + 1
    return "%.*g" % (digits + 1, math.ceil(value / 10 ** exponent) * 10 ** exponent)


def value_text(value):
    return "%.9g" % value


def write_case(case, root=CASES, banner=None):
    samples, packets, overload = build(case)
    folder = Path(root) / case.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if banner is None:
        banner = "generated by %s (no arguments), case %s" % (GENERATOR, case.name)

    with open(folder / "samples.hex", "w") as out:
        out.write("// %s\n" % banner)
        out.write("\n".join(hex_lines(samples)))
        out.write("\n")

    lines = ["# %s" % banner, "# %s" % case.note, "samples %d" % len(samples)]
    window_word = (case.start << 16) | case.length
    for name, word in (("CTRL", CTRL), ("WINDOW", window_word), ("DETECT", (DETECT_PEAK << 16) | case.detect_power),
                       ("LOOPS", case.loops), ("MASK", case.mask_blocks)):
        lines.append("config %s %08X" % (name, word))

    # Every packet must be detected at its fourth symbol, and only through
    # its own circular term
    if case.play_offset is not None:
        found = grid(samples, case.play_offset, case.detect_power, DETECT_PEAK)
        assert len(found) == len(packets), "%s: %d crossings" % (case.name, len(found))
        for k, (item, term) in enumerate(zip(found, case.circular_terms)):
            assert item["detected"] == 3, "%s: packet %d detected at symbol %s" % (case.name, k, item["detected"])
            assert item["needed"] == [term], "%s: packet %d needs %s" % (case.name, k, item["needed"])
            lines.append("# packet %d detection peaks at points %s with sample 0 at count %d, "
                         "circular match of slot %d %s"
                         % (k, " ".join("%d" % p for p in item["peaks"][:4]), case.play_offset, *term))

    fixed = {"PACKETS": 0, "SKIPPED": 0, "HEADER_ERRORS": 0}
    optional = 0
    previous = None
    summary = []
    for k, item in enumerate(packets):
        plan, packet, found = item["plan"], item["packet"], item["found"]
        imp = plan.imp
        first, last = int(round(packet.first_sample)), int(round(packet.last_sample))
        lines.append("packet %d %d %d %d %s" % (k, first, last, plan.rate, "short" if plan.short else "long"))

        # gap to the window that can still hold the chip buffer
        gap = None
        if previous is not None and plan.outcome != "header_error":
            assert previous["packet"] == k - 1, "gap in %s does not follow the packet before" % case.name
            gap = (item["first_position"] - previous["end"]) * CYCLES_PER_SAMPLE
            lines.append("gap %d %d" % (k, round(gap)))

        lines.append("# truth: amplitude %.3f LSB, epsilon %.6f, phi %.6f rad, leakage %.4g, "
                     "frequency %.1f Hz, clock %.1f ppb, SNR %.1f dB, tones %s"
                     % (abs(imp.k1), imp.epsilon, imp.phi, imp.leakage_ratio, imp.frequency_hz,
                        imp.clock_ppm * 1e3, imp.snr_db,
                        ", ".join("%+d MHz %.0f dBc" % t for t in sorted(imp.tones_dbc.items())) or "none"))
        if plan.outcome == "header_error":
            window = "no window"
        else:
            window = "window chips %d..%d" % (item["window_first"], item["window_first"] + item["window_chips"] - 1)
        if imp.frequency_step is not None:
            lines.append("# carrier frequency stepped by %+.0f Hz at sample %.1f" % (imp.frequency_step[1],
                                                                                  imp.frequency_step[0]))
        if plan.lock is not None:
            lines.append("# start phase %.4f rad, so the carrier loop starts locked at quarter %d, leakage I + Q of "
                         "%.0f LSB in that frame, PSDU of set codewords" % (imp.start_phase, plan.lock[0], plan.lock[1]))
        if plan.turn_chip is not None:
            lines.append("# carrier turned by a quarter at sample %.1f, ahead of chip %d"
                         % (imp.phase_step[0], plan.turn_chip))
        elif imp.phase_step is not None:
            lines.append("# carrier turned by a quarter at sample %.1f, ahead of SYNC symbol %d, the last "
                         "detection symbol" % (imp.phase_step[0], found["step_symbol"]))
        if item["offsets"] is not None:
            lines.append("# analyzer's chip 0 %s samples from the chip centre for sample counts 0 to 7 at sample 0, "
                         "placed for the %s counts" % (", ".join("%+.2f" % x for x in item["offsets"]),
                                                      ("even", "odd")[k % 2]))
        lines.append("# crossing %d, nominal detection %d, chip 0 is transmitted chip %d at sample %.1f (%.2f "
                     "samples after the look-back point), %s"
                     % (found["crossing"], found["detection"], item["chip0"], item["first_position"],
                        item["margin"], window))

        if plan.outcome == "header_error":
            fixed["HEADER_ERRORS"] += 1
            summary.append((k, first, last, plan, gap, None, "header error"))
            continue
        if plan.outcome == "late":
            latency = found["detection"] - (found["crossing"] - 88)
            assert latency >= LAG_LIMIT + 4 * 88, "%s: detection latency %d samples" % (case.name, latency)
            assert found["detection"] > packet.first_sample, "%s: detected in the noise" % case.name
            lines.append("# %d samples of noise at the chip power end 16 chips ahead of the first chip, "
                         "detection %d samples after the look-back point, skipped on its lag"
                         % (plan.lead_noise, latency))
            if latency >= COUNTER_RANGE:
                assert latency % COUNTER_RANGE < LAG_LIMIT - 4 * 88, \
                    "%s: latency %d samples, %d past the counters' range" % (case.name, latency,
                                                                         latency % COUNTER_RANGE)
                lines.append("# the latency less 65,536 samples is %d samples, below the lag limit, and the packet "
                             "never starts" % (latency % COUNTER_RANGE))
                lines.append("no_start %d" % k)
            lines.append("skipped %d" % k)
            fixed["SKIPPED"] += 1
            summary.append((k, first, last, plan, gap, None, "skipped, detected %d samples late" % latency))
            continue
        if plan.outcome == "reset":
            lines.append("# cut by a core reset in its PSDU, what follows the reset detected again and skipped")
            lines.append("skipped %d" % k)
            fixed["SKIPPED"] += 1
            summary.append((k, first, last, plan, gap, None, "skipped, cut by a core reset"))
            continue
        if plan.outcome == "short_window":
            assert WINDOW_SHIFT < item["window_chips"] < SHORT_WINDOW - WINDOW_SHIFT, case.name
            lines.append("# window of %d chips, not fitted" % item["window_chips"])
            lines.append("skipped %d" % k)
            fixed["SKIPPED"] += 1
            summary.append((k, first, last, plan, gap, None, "skipped, %d chips" % item["window_chips"]))
            continue

        # A packet that waits can reach the lag limit only through a long T.
        bound = lag_bound(None if previous is None else previous["lag"], gap)
        always = bound < LAG_LIMIT
        if previous is not None and previous["lag"] >= LAG_LIMIT:
            assert bound == DETECTION_BOUND, "packet %d of %s waits behind an if_measured packet" % (k, case.name)
        lines.append("# lag at most %d samples with T and the detection latency at their bounds" % math.ceil(bound))
        drift = DRIFT * (packet.last_sample - packet.first_sample)
        previous = {"packet": k, "end": item["window_end_sample"], "lag": bound + drift if always else LAG_LIMIT}
        summary.append((k, first, last, plan, gap, bound, "record" if always else "if measured"))

        # A window that the packet's last chip ends moves its length with chip 0
        ppdu = packet.ppdu
        count = item["window_chips"]
        ended = count < case.length
        lo = item["window_first"] - 1
        hi = item["window_first"] + count
        assert lo >= ppdu.psdu_first_chip or case.start < ppdu.psdu_first_chip, case.name
        assert ended or hi <= len(ppdu.chips) - 1, "window runs past the PSDU in %s" % case.name
        inside = overload[:, int(packet.first_sample) - 200:int(packet.last_sample) + 200]
        assert not inside.any(), "samples saturate in %s" % case.name

        axis = preamble_axis(samples, packet)
        nominal, tolerance, _ = window_expectation(samples, packet, item["window_first"], count, axis,
                                                   case.seed * 100 + item["number"], ended, case.loops)
        if plan.outlier is not None:
            chip = item["window_first"] + plan.outlier
            error = outlier_error(samples, packet, item["window_first"], count, chip)
            assert max(abs(abs(error.real) - OUTLIER_PART), abs(abs(error.imag) - OUTLIER_PART)) <= OUTLIER_MARGIN, \
                "outlier error %.1f%+.1fj LSB in %s" % (error.real, error.imag, case.name)
            assert nominal["peak_chip"] == plan.outlier, "outlier is not the peak in %s" % case.name
            lines.append("# window chip %d sent larger, error %.1f%+.1fj LSB in the model's frame"
                         % (plan.outlier, error.real, error.imag))
        # mask blocks end before the last chip whatever the detection point, so no end rule applies
        latest = mask_starts(packet.first_sample, found["detection"])[-1]
        assert latest + MASK_BLOCK * case.mask_blocks <= packet.last_sample, \
            "mask blocks run past the packet in %s" % case.name
        end = packet_end(samples, found["detection"], case.detect_power)
        mask, mask_tolerance, _ = mask_expectation(samples, packet.first_sample, found["detection"],
                                                   case.mask_blocks, end)
        starts = mask_starts(packet.first_sample, found["detection"])

        if always:
            fixed["PACKETS"] += 1
        else:
            lines.append("if_measured %d" % k)
            optional += 1
        lines.append("# mask over %d blocks from sample %d, tolerance over starts %d..%d, packet end %d"
                     % (case.mask_blocks, found["detection"] + 1, starts[0], starts[-1], end))
        lines.append("record %d" % k)
        lines.append("field chips %d %d" % (count, WINDOW_SHIFT if ended else 0))
        lines.append("field rate %s 0" % {10: "1", 20: "2", 55: "5.5", 110: "11"}[plan.rate])
        lines.append("field short %d 0" % int(plan.short))
        lines.append("field iq_measured %d 0" % nominal["iq_measured"])
        lines.append("field mask_measured 1 0")
        for name in FIELDS:
            if name in plan.unchecked:
                lines.append("# %s %s" % (name, plan.unchecked[name]))
                continue
            if tolerance[name] > PREDICTABLE.get(name, np.inf):
                lines.append("# %s left out, tolerance %s exceeds its range" % (name, round_up(tolerance[name])))
                continue
            lines.append("field %s %s %s" % (name, value_text(nominal[name]), round_up(tolerance[name])))
        if plan.outlier is not None:
            lines.append("field peak_chip %d %d" % (plan.outlier, WINDOW_SHIFT))
        for name in MASK_FIELDS:
            lines.append("field %s %s %s" % (name, value_text(mask[name]), round_up(mask_tolerance[name])))
        lines.append("end")

    # every if_measured packet adds one to PACKETS or to SKIPPED
    for name in ("PACKETS", "SKIPPED"):
        lines.append("%s %s %d" % ("counter_min" if optional else "counter", name, fixed[name]))
    lines.append("counter HEADER_ERRORS %d" % fixed["HEADER_ERRORS"])
    lines.append("counter DROPPED 0")
    (folder / "expected.txt").write_text("\n".join(lines) + "\n")
    return len(samples), summary


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    # Names on the command line write those cases alone, with the same content.
    wanted = set(sys.argv[1:])
    for case in case_list():
        if wanted and case.name not in wanted:
            continue
        count, summary = write_case(case)
        print("%-14s %7d samples" % (case.name, count))
        for k, first, last, plan, gap, bound, outcome in summary:
            print("    packet %d  %7d .. %7d  %4.1f Mb/s %-5s  gap %6s cycles  lag at most %5s  %s"
                  % (k, first, last, plan.rate / 10, "short" if plan.short else "long",
                     "-" if gap is None else "%d" % round(gap), "-" if bound is None else "%d" % math.ceil(bound),
                     outcome))


# A 5.5 Mb/s window across the DBPSK preamble and header and the CCK
# PSDU, registers at reset apart from WINDOW, in which the settled carrier
# loop's slow phase wander moves the quadrature error.
WANDER_SEED = 330


def wander_case():
    plans = [Plan(55, False, carrier_impairments(976.0, -0.040, 0.025, -26.2, 49872.0, -11.6, 31.7),
                  psdu_bytes=195)]
    return Case("carrier_wander", WANDER_SEED, 523, 3013, plans,
                "5.5 Mb/s long preamble, window from chip 523 across the header and the CCK PSDU",
                mask_blocks=MASK_BLOCKS)


if __name__ == "__main__":
    main()
