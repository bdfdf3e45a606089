# ======================================================================
# analysis.py   reference fit, EVM, mask and detection point
# ======================================================================

import numpy as np

from model.channel import CHIP_RATE, SAMPLE_RATE, SAMPLES_PER_CHIP, FULL_SCALE
from model.channel import carrier_phase
from model.dsss import BARKER

FRAME = np.exp(1j * np.pi / 4)
PIVOT_LIMIT = 2.0 ** -20
TERMS = ("a", "b", "d", "f", "g", "h")


# ----------------------------------------------------------------------
# Packet truth
# ----------------------------------------------------------------------

class Packet:
    def __init__(self, ppdu, imp, first_sample):
        self.ppdu = ppdu
        self.imp = imp
        self.first_sample = first_sample
        self.chips = ppdu.chips

    def positions(self, index):
        return self.first_sample + SAMPLES_PER_CHIP * np.asarray(index) / (1 + self.imp.delta)

    @property
    def last_sample(self):
        return float(self.positions(len(self.chips) - 1))

    def chip(self, index):
        index = np.asarray(index)
        inside = (index >= 0) & (index < len(self.chips))
        return np.where(inside, self.chips[np.clip(index, 0, len(self.chips) - 1)], 0)


# ----------------------------------------------------------------------
# Cubic interpolator (Farrow form of the specification)
# ----------------------------------------------------------------------

def interpolate(samples, position):
    m = np.floor(position).astype(int)
    mu = position - m
    xm1, x0, x1, x2 = (samples[m + k] for k in (-1, 0, 1, 2))
    c1 = -xm1 / 3 - x0 / 2 + x1 - x2 / 6
    c2 = (xm1 + x1) / 2 - x0
    c3 = (x2 - xm1) / 6 + (x0 - x1) / 2
    return ((c3 * mu + c2) * mu + c1) * mu + x0


def stored(value):
    """Rounding and saturation of a chip-buffer sample."""
    re = np.clip(np.round(value.real), -FULL_SCALE - 1, FULL_SCALE)
    im = np.clip(np.round(value.imag), -FULL_SCALE - 1, FULL_SCALE)
    return re + 1j * im


# ----------------------------------------------------------------------
# Six-term least squares
# ----------------------------------------------------------------------

def basis(c, s):
    n = len(c)
    u = np.arange(n) - (n - 1) / 2
    return np.stack([c, np.conj(c), np.ones(n), u * c, s, u * s], axis=1)


def ldl_solve(gram, rhs, active):
    """LDL of the Hermitian normal matrix restricted to the active terms.

    Returns the solution, or the first term whose pivot falls below its limit.
    """
    g = gram[np.ix_(active, active)]
    n = len(active)
    lower = np.eye(n, dtype=complex)
    pivot = np.zeros(n)
    for i in range(n):
        pivot[i] = (g[i, i] - np.sum(np.abs(lower[i, :i]) ** 2 * pivot[:i])).real
        if pivot[i] < PIVOT_LIMIT * g[i, i].real:
            return None, active[i]
        for j in range(i + 1, n):
            lower[j, i] = (g[j, i] - np.sum(lower[j, :i] * np.conj(lower[i, :i]) * pivot[:i])) / pivot[i]
    y = np.zeros(n, dtype=complex)
    for i in range(n):
        y[i] = rhs[active[i]] - np.sum(lower[i, :i] * y[:i])
    x = np.zeros(n, dtype=complex)
    for i in reversed(range(n)):
        x[i] = y[i] / pivot[i] - np.sum(np.conj(lower[i + 1:, i]) * x[i + 1:])
    return x, None


def fit(r, c, s):
    columns = basis(c, s)
    gram = np.conj(columns.T) @ columns
    rhs = np.conj(columns.T) @ r
    active = list(range(6))
    while True:
        solution, removed = ldl_solve(gram, rhs, active)
        if removed is None:
            break
        active.remove(removed)
    terms = np.zeros(6, dtype=complex)
    terms[active] = solution
    error = r - columns @ terms
    power = np.abs(error) ** 2
    a = terms[0]
    return {
        "terms": dict(zip(TERMS, terms)),
        "determined": [i in active for i in range(6)],
        "evm_rms": float(np.sqrt(np.sum(power) / (2 * len(r) * abs(a) ** 2))),
        "evm_peak": float(np.sqrt(np.max(power) / (2 * abs(a) ** 2))),
        "peak_chip": int(np.argmax(power)),
    }


def line_slope(values):
    n = np.arange(len(values)) - (len(values) - 1) / 2
    return float(np.sum(n * values) / np.sum(n * n))


def iq_from_terms(a, b, axis):
    rho = (-1j if axis else 1j) * b / np.conj(a)
    ratio = (1 - rho) / (1 + rho)
    return abs(ratio) - 1, float(np.angle(ratio))


# ----------------------------------------------------------------------
# Measurement of one window
# ----------------------------------------------------------------------

def window_chips(packet, first, count):
    index = first + np.arange(count)
    c = np.sqrt(2) * FRAME * packet.chip(index)
    s = np.sqrt(2) * FRAME * (packet.chip(index + 1) - packet.chip(index - 1)) / 2
    return index, c, s


def receive(samples, packet, index, timing=None, phase=None):
    """Chip-buffer values at the given chip instants, offsets in chips and radians."""
    position = packet.positions(index)
    if timing is not None:
        position = position + SAMPLES_PER_CHIP * timing
    applied = carrier_phase(position, packet.first_sample, packet.imp)
    if phase is not None:
        applied = applied + phase
    value = interpolate(samples, position) * np.exp(-1j * applied) * FRAME
    return stored(value), position, applied


def preamble_axis(samples, packet):
    symbols = packet.ppdu.sync_symbols
    r, _, _ = receive(samples, packet, np.arange(11 * symbols))
    despread = r.reshape(symbols, 11) @ BARKER
    votes = np.sign(despread.real * despread.imag)
    return int(np.sum(votes) > 0)


def measure(samples, packet, first, count, axis, timing=None, phase=None):
    index, c, s = window_chips(packet, first, count)
    r, position, applied = receive(samples, packet, index, timing, phase)
    result = fit(r, c, s)
    t = result["terms"]
    a = t["a"]
    out = {
        "amplitude_lsb": abs(a) * np.sqrt(2),
        "carrier_leakage": abs(t["d"]) ** 2 / (2 * abs(a) ** 2),
        "frequency_error_hz": (line_slope(applied) + (t["f"] / a).imag) * CHIP_RATE / (2 * np.pi),
        "evm_rms": result["evm_rms"],
        "evm_peak": result["evm_peak"],
    }
    tau1 = -(2 / np.pi) * (t["h"] / a).real
    timing_slope = line_slope(position / SAMPLES_PER_CHIP) - 1
    out["chip_clock_error_ppb"] = -(timing_slope + tau1) * 1e9
    out["iq_measured"] = int(result["determined"][1])
    if out["iq_measured"]:
        epsilon, phi = iq_from_terms(a, t["b"], axis)
    else:
        epsilon, phi = 0.0, 0.0
    out["iq_gain_imbalance"] = epsilon
    out["quadrature_error_rad"] = phi
    out["peak_chip"] = result["peak_chip"]
    return out


# ----------------------------------------------------------------------
# Packet detection (nominal detection point and chip 0)
# ----------------------------------------------------------------------

def running_power(samples):
    power = np.abs(samples) ** 2
    return np.convolve(power, np.ones(88), mode="full")[:len(samples)] / 88


def detect(samples, search_from, power_threshold, peak_threshold, symbols=64):
    """Power crossing, nominal detection point and chip phase.

    The detector's own symbol alignment may differ, which the mask tolerance
    covers.
    """
    running = running_power(samples)
    above = np.nonzero(running[search_from:] > 256 * power_threshold)[0]
    crossing = search_from + int(above[0])

    signs = np.where(samples.real >= 0, 1, -1) + 1j * np.where(samples.imag >= 0, 1, -1)
    run = 0
    previous = None
    for symbol in range(symbols):
        points = crossing + 2 * (44 * symbol + 1 + np.arange(44))
        taps = points[:, None] - SAMPLES_PER_CHIP * (10 - np.arange(11))[None, :]
        energy = np.abs(signs[taps] @ BARKER) ** 2
        peak = int(np.argmax(energy))
        good = energy[peak] > peak_threshold
        near = previous is not None and min((peak - previous) % 44, (previous - peak) % 44) <= 2
        run = run + 1 if good and (near or run == 0) else (1 if good else 0)
        previous = peak
        if run == 4:
            return {
                "crossing": crossing,
                "detection": int(points[-1]),
                "chip_phase": int(points[peak]) % SAMPLES_PER_CHIP,
                "peak": int(points[peak]),
            }
    raise RuntimeError("packet not detected")


def packet_end(samples, detection, power_threshold):
    """Sample of the eleventh consecutive power check below half the threshold.

    The power is checked at every sample rather than once per block of 8, so
    the analyzer's end can come up to 7 samples later.
    """
    below = running_power(samples)[detection:] < 256 * power_threshold / 2
    run = np.convolve(below.astype(int), np.ones(81, dtype=int), mode="full")[:len(below)]
    found = np.nonzero(run == 81)[0]
    return detection + int(found[0]) if len(found) else len(samples)


def first_chip(packet, crossing):
    """Transmitted index of the analyzer's chip 0, and its distance from the look-back point."""
    look_back = crossing - 88
    k = int(np.ceil((look_back - packet.first_sample) * (1 + packet.imp.delta) / SAMPLES_PER_CHIP))
    margin = float(packet.positions(k) - look_back)
    return k, margin


# ----------------------------------------------------------------------
# Spectral mask
# ----------------------------------------------------------------------

MASK_BLOCK = 64
MASK_OFFSETS = (-22, -11, 0, 11, 22)


def mask_window():
    i = np.arange(MASK_BLOCK)
    return np.minimum(i + 1, MASK_BLOCK - i)


def mask_powers(samples, start, blocks, end=None):
    """Mean abs(Y) squared at each offset of MASK_OFFSETS, and the block count."""
    if end is not None:
        blocks = min(blocks, (end - start) // MASK_BLOCK)
    if blocks <= 0:
        return None, 0

    n = MASK_BLOCK * np.arange(blocks)[:, None] + np.arange(MASK_BLOCK)[None, :]
    x = samples[start + n] * mask_window()
    power = []
    for offset in MASK_OFFSETS:
        y = np.sum(x * np.exp(-2j * np.pi * offset * 1e6 * n / SAMPLE_RATE), axis=1)
        power.append(np.mean(np.abs(y) ** 2))
    return np.array(power), blocks


def mask_ratios(samples, start, blocks, end=None):
    """Band power at -22, -11, +11 and +22 MHz over the power at 0 Hz.

    start is the first live sample after detection and end the packet's end.
    Returns None where the record carries no mask result.
    """
    power, blocks = mask_powers(samples, start, blocks, end)
    if power is None:
        return None
    power = list(power)
    centre = power.pop(MASK_OFFSETS.index(0))
    if centre == 0:
        return None
    return np.minimum(np.array(power) / centre, 1.0)
