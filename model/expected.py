# ======================================================================
# expected.py   expected results and their tolerances
# ======================================================================

import numpy as np

from model.analysis import MASK_BLOCK, MASK_OFFSETS, mask_powers, mask_ratios, measure

# loop allowance: what the analyzer's loops may leave that the model does not
STATIC_TIMING = 1 / 64          # chips, mean sampling offset
JITTER_FLOOR = 0.003            # chips and radians, RMS, without noise
LOOP_BANDWIDTH = 1 / 32         # noise bandwidth times chip period
JITTER_POLE = 1 - 1 / 16
JITTER_SEEDS = 8
WINDOW_SHIFT = 1                # chips, uncertainty of the analyzer's chip 0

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


def jitter(rng, count, sigma):
    drive = rng.standard_normal(count) * sigma * np.sqrt(1 - JITTER_POLE ** 2)
    out = np.empty(count)
    out[0] = rng.standard_normal() * sigma
    for n in range(1, count):
        out[n] = JITTER_POLE * out[n - 1] + drive[n]
    return out


def jitter_sigma(snr_db):
    return float(np.sqrt(JITTER_FLOOR ** 2 + LOOP_BANDWIDTH / 10 ** (snr_db / 10)))


def window_expectation(samples, packet, first, count, axis, seed, ended=False):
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
    sigma = jitter_sigma(packet.imp.snr_db)
    rng = np.random.default_rng(seed)
    jittered = []
    for _ in range(JITTER_SEEDS):
        timing = jitter(rng, count, sigma)
        phase = jitter(rng, count, sigma)
        jittered.append(measure(samples, packet, first, count, axis, timing=timing, phase=phase))

    tolerance = {}
    parts = {}
    for name in FIELDS:
        if name in ("iq_gain_imbalance", "quadrature_error_rad") and not nominal["iq_measured"]:
            tolerance[name] = 0.0
            continue
        bound = max(abs(m[name] - nominal[name]) for m in bounded)
        spread = np.array([m[name] - nominal[name] for m in jittered])
        loop = float(np.max(np.abs(spread)) + 2 * np.std(spread))
        absolute, relative = RESOLUTION[name]
        resolution = absolute + relative * abs(nominal[name])
        tolerance[name] = bound + loop + resolution
        parts[name] = (bound, loop, resolution)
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
