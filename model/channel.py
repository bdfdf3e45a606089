# ======================================================================
# channel.py   chip pulse, transmitter impairments, 88 MS/s capture
# ======================================================================

from dataclasses import dataclass, field

import numpy as np

SAMPLE_RATE = 88e6
CHIP_RATE = 11e6
SAMPLES_PER_CHIP = 8
ROLL_OFF = 0.5
PULSE_SPAN = 16
FULL_SCALE = 2047


def raised_cosine(t, beta=ROLL_OFF):
    t = np.asarray(t, dtype=float)
    denominator = 1.0 - (2.0 * beta * t) ** 2
    singular = np.abs(denominator) < 1e-9
    value = np.sinc(t) * np.cos(np.pi * beta * t) / np.where(singular, 1.0, denominator)
    return np.where(singular, (np.pi / 4) * np.sinc(1 / (2 * beta)), value)


@dataclass
class Impairments:
    amplitude: float = 700.0          # chip amplitude without imbalance, LSB
    gain_imbalance_db: float = 0.0    # Q branch gain g = 1 + epsilon, in dB
    quadrature_deg: float = 0.0       # Q branch phase phi
    leakage_dbc: float = None         # carrier leakage power ratio, dB
    leakage_angle: float = 0.0
    frequency_hz: float = 0.0
    clock_ppm: float = 0.0
    snr_db: float = 40.0              # chip power over complex noise power per sample
    tones_dbc: dict = field(default_factory=dict)  # offset MHz -> power over chip power, dB
    start_phase: float = 0.0
    phase_step: tuple = None          # (sample position, radians), a carrier phase step
    frequency_step: tuple = None      # (sample position, Hz), a carrier frequency step

    @property
    def g(self):
        return 10 ** (self.gain_imbalance_db / 20)

    @property
    def epsilon(self):
        return self.g - 1

    @property
    def phi(self):
        return np.deg2rad(self.quadrature_deg)

    @property
    def delta(self):
        return self.clock_ppm * 1e-6

    @property
    def k1(self):
        return self.amplitude * (1 + self.g * np.exp(-1j * self.phi)) / 2

    @property
    def k2(self):
        return self.amplitude * (1 - self.g * np.exp(1j * self.phi)) / 2

    @property
    def leakage_ratio(self):
        return 0.0 if self.leakage_dbc is None else 10 ** (self.leakage_dbc / 10)

    @property
    def leakage(self):
        return abs(self.k1) * np.sqrt(self.leakage_ratio) * np.exp(1j * self.leakage_angle)

    @property
    def noise_power(self):
        return self.amplitude ** 2 / 10 ** (self.snr_db / 10)


def impaired_chips(chips, imp):
    """Chips x on the axes after gain, IQ imbalance and leakage."""
    return imp.k1 * chips + imp.k2 * np.conj(chips) + imp.leakage


def chip_positions(first_sample, count, imp):
    """Sample position of each transmitted chip instant."""
    return first_sample + SAMPLES_PER_CHIP * np.arange(count) / (1 + imp.delta)


def carrier_phase(position, first_sample, imp):
    phase = 2 * np.pi * imp.frequency_hz * (position - first_sample) / SAMPLE_RATE + imp.start_phase
    if imp.phase_step is not None:
        at, angle = imp.phase_step
        phase = phase + angle * (np.asarray(position) >= at)
    if imp.frequency_step is not None:
        at, step_hz = imp.frequency_step
        phase = phase + 2 * np.pi * step_hz * np.maximum(np.asarray(position) - at, 0) / SAMPLE_RATE
    return phase


def render(chips, first_sample, imp, length, rng):
    """Waveform of one packet over the whole stream (noise excluded).

    Samples outside the packet's pulse span stay zero.
    """
    values = impaired_chips(chips, imp)
    begin = max(0, int(np.floor(first_sample)) - SAMPLES_PER_CHIP * PULSE_SPAN)
    end_position = chip_positions(first_sample, len(chips), imp)[-1]
    end = min(length, int(np.ceil(end_position)) + SAMPLES_PER_CHIP * PULSE_SPAN + 1)
    n = np.arange(begin, end)

    # chip position of each sample at the transmitter's chip clock
    u = (n - first_sample) * (1 + imp.delta) / SAMPLES_PER_CHIP
    base = np.floor(u).astype(int)
    taps = np.arange(-PULSE_SPAN, PULSE_SPAN + 1)
    index = base[:, None] + taps[None, :]
    inside = (index >= 0) & (index < len(chips))
    pulse = raised_cosine(u[:, None] - index) * inside
    clipped = np.clip(index, 0, len(chips) - 1)
    baseband = np.sum(pulse * values[clipped], axis=1)
    envelope = np.sum(pulse, axis=1)

    wave = baseband * np.exp(1j * carrier_phase(n, first_sample, imp))

    # spurious tones at the mask offsets, present while the packet is sent
    for offset_mhz, dbc in sorted(imp.tones_dbc.items()):
        amplitude = imp.amplitude * 10 ** (dbc / 20)
        tone_phase = rng.uniform(0, 2 * np.pi)
        wave += amplitude * envelope * np.exp(1j * (2 * np.pi * offset_mhz * 1e6 * n / SAMPLE_RATE + tone_phase))

    out = np.zeros(length, dtype=complex)
    out[begin:end] = wave
    span = (begin, end)
    return out, span


class Capture:
    """The 88 MS/s stream of one case, built packet by packet."""

    def __init__(self, length, floor_noise_power, rng):
        self.length = length
        self.rng = rng
        self.clean = np.zeros(length, dtype=complex)
        self.noise = self._noise(length, floor_noise_power)
        self.samples = None

    def _noise(self, count, power):
        scale = np.sqrt(power / 2)
        return scale * (self.rng.standard_normal(count) + 1j * self.rng.standard_normal(count))

    def random_noise(self, count, power):
        return self._noise(count, power)

    def add_packet(self, chips, first_sample, imp, floor_noise_power):
        wave, (begin, end) = render(chips, first_sample, imp, self.length, self.rng)
        self.clean += wave
        self.last_wave = wave
        extra = imp.noise_power - floor_noise_power
        assert extra >= -1e-9, "packet noise below the case floor"
        if extra > 0:
            self.noise[begin:end] += self._noise(end - begin, extra)
        return begin, end

    def quantize(self):
        total = self.clean + self.noise
        parts = np.stack([np.round(total.real), np.round(total.imag)])
        self.overload = (parts > FULL_SCALE) | (parts < -FULL_SCALE - 1)
        parts = np.clip(parts, -FULL_SCALE - 1, FULL_SCALE)
        self.samples = parts[0] + 1j * parts[1]
        return self.samples


def hex_lines(samples):
    i = np.real(samples).astype(np.int64) & 0xFFF
    q = np.imag(samples).astype(np.int64) & 0xFFF
    words = (i << 12) | q
    return ["%06X" % w for w in words]
