# ======================================================================
# expected.py   expected results and their tolerances
# ======================================================================

import numpy as np

from model.analysis import FRAME, MASK_BLOCK, MASK_OFFSETS, mask_powers, mask_ratios, measure
from model.channel import carrier_phase

# loop allowance: what the analyzer's loops may leave that the model does not
STATIC_TIMING = 1 / 64          # chips, mean sampling offset
# detector error without noise, RMS per chip, which keeps the settled loops at about
# 0.003 RMS at the reset gains
DETECTOR_FLOOR = 0.023          # chips and radians
JITTER_SEEDS = 8
WINDOW_SHIFT = 1                # chips, uncertainty of the analyzer's chip 0
LOOPS = 0x93A4                  # reset value of the LOOPS register

# tracking gears (specification, sections 6.3 and 7)
LAST_CARRIER_GEAR_FROM = 256
WARM_UP = 2048                  # chips run in the first tracking gear ahead of chip 0
LEAKAGE_STEPS = ((23, 2.0 ** -4), (127, 2.0 ** -6), (np.inf, 2.0 ** -9))
VOTE_CHIPS = range(128, 256)

# sine table: a quarter wave of 256 entries, evaluated at the middle of each step
TABLE_STEP = 2 * np.pi / 1024
TABLE_OFFSETS = 16              # positions of the table's grid against the model's phase

# mask start: first live sample after detection, in samples from the packet's first sample
EARLIEST_DETECTION = 80 + 3 * 88    # first full Barker correlation, then three more symbols
LATEST_DETECTION = 528              # the specification's latency bound
DETECTION_MARGIN = 16               # block-wise power check, detector pipeline
# mask datapath: rounding noise per block in abs(Y) squared, LSB squared (specification, section 12)
MASK_Y_ROUNDING = 2 * 64 ** 2 / 12                        # Y kept with an LSB of 64
MASK_SUM_ROUNDING = 2 * MASK_BLOCK * (4 ** 2 - 1) / 12    # running sums rounded to units of 4
MASK_MIXER_ROUNDING = 2 * 11440 / 12                      # K(a + b), K(a - b) on odd samples, sum of w^2
MASK_SIGMAS = 3                                           # standard deviations of the cross term

# register resolution and solver precision: (absolute, relative)
RESOLUTION = {
    "amplitude_lsb": (1 / 16, 2.0 ** -18),
    "iq_gain_imbalance": (2.0 ** -15, 2.0 ** -18),
    "quadrature_error_rad": (2.0 ** -15, 2.0 ** -18),
    "carrier_leakage": (2.0 ** -31, 2.0 ** -16),
    "frequency_error_hz": (1.0, 0.0),
    "chip_clock_error_ppb": (1.0, 0.0),
    "evm_rms": (2.0 ** -15, 2.0 ** -18),
    "evm_peak": (2.0 ** -15, 2.0 ** -18),
}
FIELDS = tuple(RESOLUTION)
MASK_FIELDS = ("mask_m22", "mask_m11", "mask_p11", "mask_p22")


def loop_gains(loops):
    """Tracking gears of both loops as (last chip, Kp, Ki)."""
    timing_kp, timing_ki, carrier_kp, carrier_ki = ((loops >> shift) & 0xF for shift in (0, 4, 8, 12))
    timing = ((np.inf, 2.0 ** -timing_kp / 4, 2.0 ** -timing_ki / 4),)
    carrier = ((LAST_CARRIER_GEAR_FROM - 1, 2.0 ** -carrier_kp / 2, 2.0 ** -carrier_ki / 4),
               (np.inf, 2.0 ** -carrier_kp / 4, 2.0 ** -carrier_ki / 16))
    return timing, carrier


def gear_table(gears, chips):
    """Gains of each chip. Chips ahead of the first tracking gear take its gains."""
    kp = np.empty(len(chips))
    ki = np.empty(len(chips))
    for last, proportional, integral in reversed(gears):
        kp[chips <= last] = proportional
        ki[chips <= last] = integral
    return kp, ki


def detector_sigma(snr_db):
    return float(np.sqrt(DETECTOR_FLOOR ** 2 + 1 / (2 * 10 ** (snr_db / 10))))


def timing_wander(noise, gears, chips):
    """Sampling offset of each chip from a timing loop driven by detector noise.

    The proportional term of chip k moves chip k+2 and the integral term chip k+1.
    """
    seeds, count = noise.shape
    kp, ki = gear_table(gears, chips)
    offset = np.zeros(seeds)
    integral = np.zeros(seeds)
    previous = np.zeros(seeds)
    out = np.empty((seeds, count))
    for k in range(count):
        out[:, k] = offset
        error = noise[:, k] - offset
        integral = integral + ki[k] * error
        offset = offset + integral + kp[k] * previous
        previous = error
    return out


def carrier_wander(noise, gears, used, chips):
    """Phase error of each chip from a carrier loop driven by detector noise.

    Chips whose error the loop does not take (off the main diagonal in the
    last gear) give an error of 0.
    """
    seeds, count = noise.shape
    kp, ki = gear_table(gears, chips)
    phase = np.zeros(seeds)
    frequency = np.zeros(seeds)
    out = np.empty((seeds, count))
    for k in range(count):
        out[:, k] = phase
        error = (noise[:, k] - phase) * used[k]
        phase = phase + frequency + kp[k] * error
        frequency = frequency + ki[k] * error
    return out


def leakage_error(packet, count):
    """Phase error that the leakage estimate's own fluctuation gives each chip.

    The estimate follows the mean of the derotated chips, so random chips
    leave it off the leakage by about 2^(-m/2) of a chip, and each chip
    reads that remainder as a phase error with its own sign.
    """
    chips = FRAME * packet.chip(np.arange(count))
    steps = np.concatenate([np.full(int(min(last + 1, count)) - first, step) for first, (last, step) in
                            zip([0] + [int(last) + 1 for last, _ in LEAKAGE_STEPS[:-1]], LEAKAGE_STEPS)
                            if first < count])
    remainder = 0j
    error = np.empty(count)
    for k in range(count):
        error[k] = -(remainder * np.conj(chips[k])).imag
        remainder += steps[k] * (chips[k] - remainder)
    return error


def error_taken(packet, count):
    """Chips whose phase error the carrier loop takes, by the main-diagonal rule."""
    chips = FRAME * packet.chip(np.arange(count))
    same_signs = np.sign(chips.real) == np.sign(chips.imag)
    votes = same_signs[VOTE_CHIPS.start:min(VOTE_CHIPS.stop, count)]
    main = np.sum(votes) > len(votes) / 2
    used = np.ones(count, dtype=bool)
    used[LAST_CARRIER_GEAR_FROM:] = same_signs[LAST_CARRIER_GEAR_FROM:] == main
    return used


def loop_realizations(packet, first, count, seed, loops):
    """Timing and carrier errors of the window's chips, one row per realization."""
    last = first + count
    chips = np.arange(-WARM_UP, last)
    timing_gears, carrier_gears = loop_gains(loops)
    sigma = detector_sigma(packet.imp.snr_db)
    rng = np.random.default_rng(seed)
    noise = rng.standard_normal((JITTER_SEEDS, len(chips))) * sigma
    timing = timing_wander(noise, timing_gears, chips)

    noise = rng.standard_normal((JITTER_SEEDS, len(chips))) * sigma
    noise[:, WARM_UP:] += leakage_error(packet, last)
    used = np.concatenate([np.ones(WARM_UP, dtype=bool), error_taken(packet, last)])
    phase = carrier_wander(noise, carrier_gears, used, chips)
    return timing[:, WARM_UP + first:], phase[:, WARM_UP + first:]


def table_phase(packet, first, count, offset):
    """Applied phase of the sine table, less the model's phase, at one grid position."""
    position = packet.positions(first + np.arange(count))
    applied = carrier_phase(position, packet.first_sample, packet.imp) - offset
    return (np.floor(applied / TABLE_STEP) + 0.5) * TABLE_STEP - applied


def window_expectation(samples, packet, first, count, axis, seed, ended=False, loops=LOOPS, table=True):
    nominal = measure(samples, packet, first, count, axis)

    # Window start and mean sampling offset. A window that the packet's last
    # chip ends keeps its end when the start moves.
    bounded = []
    for shift in (-WINDOW_SHIFT, WINDOW_SHIFT):
        bounded.append(measure(samples, packet, first + shift, count - shift if ended else count, axis))
    for sign in (-1, 1):
        bounded.append(measure(samples, packet, first, count, axis,
                               timing=np.full(count, sign * STATIC_TIMING)))

    # loop jitter, timing and carrier
    jittered = []
    for timing, phase in zip(*loop_realizations(packet, max(first, 0), count, seed, loops)):
        jittered.append(measure(samples, packet, first, count, axis, timing=timing, phase=phase))

    # sine table truncation
    truncated = []
    if table:
        for k in range(TABLE_OFFSETS):
            phase = table_phase(packet, first, count, k * TABLE_STEP / TABLE_OFFSETS)
            truncated.append(measure(samples, packet, first, count, axis, phase=phase))

    tolerance = {}
    parts = {}
    for name in FIELDS:
        if name in ("iq_gain_imbalance", "quadrature_error_rad") and not nominal["iq_measured"]:
            tolerance[name] = 0.0
            continue
        bound = max(abs(m[name] - nominal[name]) for m in bounded)
        spread = np.array([m[name] - nominal[name] for m in jittered])
        loop = float(np.max(np.abs(spread)) + 2 * np.std(spread))
        truncation = 0.0
        if truncated:
            moved = np.array([m[name] - nominal[name] for m in truncated])
            truncation = float(np.max(np.abs(moved)) + 2 * np.std(moved))
        absolute, relative = RESOLUTION[name]
        resolution = absolute + relative * abs(nominal[name])
        tolerance[name] = bound + loop + truncation + resolution
        parts[name] = (bound, loop, truncation, resolution)
    return nominal, tolerance, parts


def mask_starts(first_sample, detection):
    """Every first live sample after detection that the analyzer can take."""
    first = int(np.ceil(first_sample))
    earliest = min(first + EARLIEST_DETECTION, detection) - DETECTION_MARGIN
    latest = max(first + LATEST_DETECTION, detection) + DETECTION_MARGIN
    return range(earliest + 1, latest + 2)


def mask_datapath(samples, start, blocks, end):
    """Relative error of each ratio from the rounding noise of the mask datapath.

    Noise of power N in a band of power P moves the band power by N and by a
    cross term whose standard deviation over B blocks is 2 sqrt(N P / B).
    """
    power, blocks = mask_powers(samples, start, blocks, end)
    power = list(power)
    power.pop(MASK_OFFSETS.index(0))
    relative = []
    for offset, band in zip([f for f in MASK_OFFSETS if f != 0], power):
        noise = MASK_Y_ROUNDING + MASK_SUM_ROUNDING
        if abs(offset) == 11:
            noise += MASK_MIXER_ROUNDING
        band = max(band, noise)
        relative.append(noise / band + MASK_SIGMAS * 2 * np.sqrt(noise / (blocks * band)))
    return np.array(relative)


def mask_expectation(samples, first_sample, detection, blocks, end):
    """Mask ratios from the model's detection point, with their tolerance.

    Returns None when the record carries no mask result. Every start that
    the analyzer can take must give a result with the same block count.
    """
    nominal = mask_ratios(samples, detection + 1, blocks, end)
    if nominal is None:
        return None
    spread = np.zeros(len(nominal))
    largest = np.array(nominal)
    for start in mask_starts(first_sample, detection):
        assert start + MASK_BLOCK * blocks <= end, "mask blocks reach the packet end"
        values = mask_ratios(samples, start, blocks, end)
        spread = np.maximum(spread, np.abs(values - nominal))
        largest = np.maximum(largest, values)
    tolerance = spread + mask_datapath(samples, detection + 1, blocks, end) * largest + 2.0 ** -31
    return (dict(zip(MASK_FIELDS, nominal)), dict(zip(MASK_FIELDS, tolerance)),
            dict(zip(MASK_FIELDS, spread)))
