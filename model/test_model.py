#!/usr/bin/env python3
# ======================================================================
# test_model.py   self-check of the reference model
# ======================================================================

import argparse
import os
import sys
from pathlib import Path

# one BLAS thread, so that every machine sums in the same order
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import expected  # noqa: E402
from model.analysis import (FRAME, MASK_BLOCK, MASK_OFFSETS, PIVOT_LIMIT, Packet, basis, fit,  # noqa: E402
                            iq_from_terms, mask_ratios, mask_window, measure, packet_end, preamble_axis,
                            receive)
from model.channel import Capture, Impairments, SAMPLE_RATE  # noqa: E402
from model.detector_grid import POINTS, plateau_peak  # noqa: E402
from model.dsss import (CHIPS_PER_BYTE, LONG_SFD, SHORT_SFD, SIGNAL, Ppdu, cck_chips, cck_psdu,  # noqa: E402
                        crc16, decode_header, length_field, lsb_first)


def transmit(rate, short, imp, psdu_bytes=40, seed=5, corrupt_crc=False):
    rng = np.random.default_rng(seed)
    ppdu = Ppdu(rate, short, rng.integers(0, 256, psdu_bytes), corrupt_crc)
    first = 600.37
    capture = Capture(int(first) + 8 * len(ppdu.chips) + 800, imp.noise_power, rng)
    capture.add_packet(ppdu.chips, first, imp, imp.noise_power)
    packet = Packet(ppdu, imp, first)
    return capture.quantize(), packet


def received_header(samples, packet):
    count = 11 * (120 if packet.ppdu.short else 192)
    r, _, _ = receive(samples, packet, np.arange(count))
    return decode_header(r * np.conj(FRAME), packet.ppdu.short)


# ----------------------------------------------------------------------
# PLCP fields
# ----------------------------------------------------------------------

def test_crc_example():
    # worked example of the standard: 1 Mb/s, SERVICE 0, LENGTH 192 us
    bits = lsb_first(0x0A, 8) + lsb_first(0, 8) + lsb_first(192, 16)
    assert "".join(map(str, crc16(bits))) == "0101101101010111"


def test_length_extension():
    assert length_field(110, 10) == (8, 1)
    assert length_field(110, 11) == (8, 0)
    assert length_field(110, 17) == (13, 0)
    assert length_field(55, 11) == (16, 0)
    assert length_field(20, 100) == (400, 0)


def test_chip_counts():
    for rate in (10, 20, 55, 110):
        for short in (False, True):
            if rate == 10 and short:
                continue
            ppdu = Ppdu(rate, short, np.arange(7) * 37 % 256)
            assert len(ppdu.chips) == ppdu.header_chips + 7 * CHIPS_PER_BYTE[rate]
            assert set(np.round(ppdu.chips).tolist()) <= {1, -1, 1j, -1j}


def test_header_decodes():
    imp = Impairments(amplitude=700, gain_imbalance_db=0.8, quadrature_deg=4, leakage_dbc=-20,
                      frequency_hz=40e3, clock_ppm=-20, snr_db=25)
    for rate, short in ((10, False), (20, False), (55, False), (110, False), (20, True), (55, True), (110, True)):
        samples, packet = transmit(rate, short, imp)
        header = received_header(samples, packet)
        assert header["sfd"] == (SHORT_SFD if short else LONG_SFD), (rate, short, header)
        assert header["signal"] == SIGNAL[rate]
        assert header["length"] == packet.ppdu.length
        assert header["service"] >> 7 == packet.ppdu.extension
        assert header["crc_ok"], (rate, short)


def test_flipped_crc_bit_is_caught():
    samples, packet = transmit(110, False, Impairments(snr_db=40), corrupt_crc=True)
    assert not received_header(samples, packet)["crc_ok"]


CODEWORDS = [(m % 4, 3 * m % 4, 2 * (m % 2), m // 3 % 4) for m in range(24)]


def codeword_error(short, flipped_bit=None):
    """Chips of a PSDU built for CODEWORDS that differ from the codewords' own."""
    psdu = cck_psdu(short, CODEWORDS)
    if flipped_bit is not None:
        psdu[flipped_bit // 8] ^= 1 << (flipped_bit % 8)
    ppdu = Ppdu(110, short, psdu)
    wanted = np.concatenate([cck_chips(codeword) for codeword in CODEWORDS])
    return int(np.sum(np.abs(ppdu.chips[ppdu.header_chips:] - wanted) > 1e-9))


def test_cck_psdu():
    for short in (False, True):
        assert codeword_error(short) == 0, short


# ----------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------

def clean_case(rate=110, **settings):
    imp = Impairments(amplitude=720, snr_db=200, **settings)
    samples, packet = transmit(rate, False, imp, psdu_bytes=1100 if rate == 110 else 300)
    axis = preamble_axis(samples, packet)
    return samples, packet, imp, axis


def test_recovers_impairments():
    settings = dict(gain_imbalance_db=-0.9, quadrature_deg=-4.5, leakage_dbc=-22, leakage_angle=1.1,
                    frequency_hz=-51e3, clock_ppm=21, start_phase=2.2)
    samples, packet, imp, axis = clean_case(**settings)
    result = measure(samples, packet, 2400, 4096, axis)
    assert result["iq_measured"] == 1
    assert abs(result["amplitude_lsb"] / abs(imp.k1) - 1) < 5e-4
    assert abs(result["iq_gain_imbalance"] - imp.epsilon) < 1e-4
    assert abs(result["quadrature_error_rad"] - imp.phi) < 1e-4
    assert abs(result["carrier_leakage"] / imp.leakage_ratio - 1) < 1e-3
    assert abs(result["frequency_error_hz"] - imp.frequency_hz / (1 + imp.delta)) < 0.5
    assert abs(result["chip_clock_error_ppb"] - imp.clock_ppm * 1e3) < 50
    assert result["evm_rms"] < 1e-3


def test_sampling_offset_goes_to_timing_terms():
    # The loop's applied timing and the fit's h term must add up to the true clock,
    # and a mean offset must stay in g. Its unmodelled ISI from chips n+-2 costs
    # tau / sqrt(18) of EVM.
    samples, packet, imp, axis = clean_case(clock_ppm=-12)
    count = 4096
    u = np.arange(count) - (count - 1) / 2
    plain = measure(samples, packet, 2400, count, axis)
    drifted = measure(samples, packet, 2400, count, axis, timing=1e-5 * u)
    offset = measure(samples, packet, 2400, count, axis, timing=np.full(count, 1 / 64))
    assert abs(plain["chip_clock_error_ppb"] + 12000) < 50
    assert abs(drifted["chip_clock_error_ppb"] - plain["chip_clock_error_ppb"]) < 100
    assert abs(offset["chip_clock_error_ppb"] - plain["chip_clock_error_ppb"]) < 100
    assert abs(offset["evm_rms"] / (1 / 64 / np.sqrt(18)) - 1) < 0.2


def test_iq_frame_rule():
    imp = Impairments(amplitude=1.0, gain_imbalance_db=0.7, quadrature_deg=3.0)
    for turn in range(4):
        frame = FRAME * 1j ** turn
        a = imp.k1 / np.sqrt(2) * frame / FRAME
        b = imp.k2 / np.sqrt(2) * frame * FRAME
        axis = int(turn % 2 == 0)
        epsilon, phi = iq_from_terms(a, b, axis)
        assert abs(epsilon - imp.epsilon) < 1e-12 and abs(phi - imp.phi) < 1e-12, turn


def test_one_diagonal_window():
    samples, packet, imp, axis = clean_case(rate=10, gain_imbalance_db=0.5, quadrature_deg=2)
    result = measure(samples, packet, 256, 1024, axis)
    assert result["iq_measured"] == 0
    assert result["iq_gain_imbalance"] == 0 and result["quadrature_error_rad"] == 0


def test_pivot_rule():
    # Each pivot is held to its own row's diagonal. Held to the largest diagonal, the
    # gain term of a full window would fall below the limit and be dropped.
    rng = np.random.default_rng(4)
    n = 4096
    c = rng.choice([-1, 1], n) + 1j * rng.choice([-1, 1], n)
    s = np.zeros(n, dtype=complex)
    s[1:-1] = (c[2:] - c[:-2]) / 2
    diagonal = np.sum(np.abs(basis(c, s)) ** 2, axis=0)
    assert diagonal[0] < PIVOT_LIMIT * diagonal.max()
    assert fit(c, c, s)["determined"] == [True] * 6

    diagonal_only = rng.choice([-1, 1], n) * (1 + 1j)
    s[1:-1] = (diagonal_only[2:] - diagonal_only[:-2]) / 2
    result = fit(diagonal_only, diagonal_only, s)
    assert result["determined"] == [True, False, True, True, True, True], result["determined"]


def test_fit_of_known_terms():
    rng = np.random.default_rng(3)
    n = 512
    c = rng.choice([-1, 1], n) + 1j * rng.choice([-1, 1], n)
    s = np.zeros(n, dtype=complex)
    s[1:-1] = (c[2:] - c[:-2]) / 2
    u = np.arange(n) - (n - 1) / 2
    truth = np.array([3 - 2j, 0.1j, 0.5, 1e-3j, 0.2, -2e-4])
    r = truth[0] * c + truth[1] * np.conj(c) + truth[2] + truth[3] * u * c + truth[4] * s + truth[5] * u * s
    result = fit(r, c, s)
    assert np.allclose(list(result["terms"].values()), truth, atol=1e-9)
    assert result["evm_rms"] < 1e-9


# ----------------------------------------------------------------------
# Spectral mask
# ----------------------------------------------------------------------

def test_mask_sign_and_ratio():
    n = np.arange(20000)
    samples = 500 + 50 * np.exp(2j * np.pi * 11e6 * n / SAMPLE_RATE) + 5 * np.exp(-2j * np.pi * 22e6 * n / SAMPLE_RATE)
    m22, m11, p11, p22 = mask_ratios(samples, 300, 256)
    assert abs(p11 - 1e-2) < 1e-9 and abs(m22 - 1e-4) < 1e-9
    assert m11 < 1e-12 and p22 < 1e-12


def burst_on_block_grid(shift):
    """Ratio errors for +11 MHz bursts in block 7, moved by shift samples.

    A burst that fills the block reaches no other offset, because the
    triangular window's transform is zero at every multiple of Fs/32. A burst
    over the block's first 16 samples sees the window's rising edge, whose
    weights 1 to 16 add up to 136 against 1,056 for the whole window.
    """
    start, blocks, level, amplitude = 1000, 40, 400.0, 30.0
    errors = []
    leakage = None
    for length in (MASK_BLOCK, 16):
        samples = np.full(start + MASK_BLOCK * blocks + 200, level, dtype=complex)
        burst = start + 7 * MASK_BLOCK + shift + np.arange(length)
        samples[burst] += amplitude * np.exp(2j * np.pi * 11e6 * burst / SAMPLE_RATE)
        m22, m11, p11, p22 = mask_ratios(samples, start, blocks)

        if length == MASK_BLOCK:
            weight, centre = 1056, 1056 * level
            leakage = max(m22, m11, p22) * blocks * level ** 2 / amplitude ** 2
        else:
            i = np.arange(length)
            weight = 136
            centre = 1056 * level + amplitude * np.sum((i + 1) * np.exp(2j * np.pi * i / 8))
        reference = ((blocks - 1) * (1056 * level) ** 2 + abs(centre) ** 2) / blocks
        expected = (weight * amplitude) ** 2 / blocks / reference
        errors.append(abs(p11 / expected - 1))
    return max(errors), leakage


def test_mask_block_grid():
    # 64-sample blocks without overlap, triangular window, counted from the start sample
    ratio_error, leakage = burst_on_block_grid(0)
    assert ratio_error < 1e-9, "bursts on the block grid give a ratio off by %.3g" % ratio_error
    assert leakage < 1e-12, "burst on the block grid leaks %.3g into other offsets" % leakage


def datapath_excess(sigmas):
    """Largest ratio error over its datapath allowance, with the rounding emulated.

    The Fs/8 mixers round both parts of every odd sample, each running sum is
    rounded to units of 4 in each of the 64 steps (variance 15/12, taken
    without its mean), and Y is kept with an LSB of 64 as floor + 1/2.
    """
    tones = {-22: -44.0, -11: -38.0, 11: -35.0, 22: -42.0}
    samples, packet = transmit(110, True, Impairments(amplitude=700, snr_db=35, tones_dbc=tones), psdu_bytes=1200)
    rng = np.random.default_rng(11)
    blocks, saved = 256, expected.MASK_SIGMAS
    expected.MASK_SIGMAS = sigmas
    excess = 0.0
    try:
        for start in rng.integers(int(packet.first_sample) + 400, int(packet.first_sample) + 2000, 12):
            n = MASK_BLOCK * np.arange(blocks)[:, None] + np.arange(MASK_BLOCK)[None, :]
            x = samples[start + n]
            exact, rounded = [], []
            for offset in MASK_OFFSETS:
                mixed = x * np.exp(-2j * np.pi * offset * 1e6 * n / SAMPLE_RATE)
                y = np.sum(mixed * mask_window(), axis=1)
                exact.append(np.mean(np.abs(y) ** 2))
                if abs(offset) == 11:
                    odd = (np.arange(MASK_BLOCK) % 2 == 1)[None, :]
                    error = rng.uniform(-0.5, 0.5, (2,) + n.shape)
                    mixed = mixed + odd * (error[0] + 1j * error[1])
                y = np.sum(mixed * mask_window(), axis=1)
                steps = rng.integers(-2, 2, (2, blocks, MASK_BLOCK)) + 0.5
                y = y + np.sum(steps[0], axis=1) + 1j * np.sum(steps[1], axis=1)
                y = (np.floor(y.real / 64) * 64 + 32) + 1j * (np.floor(y.imag / 64) * 64 + 32)
                rounded.append(np.mean(np.abs(y) ** 2))
            centre = MASK_OFFSETS.index(0)
            ratio_exact = np.delete(np.array(exact) / exact[centre], centre)
            ratio_rounded = np.delete(np.array(rounded) / rounded[centre], centre)
            allowance = expected.mask_datapath(samples, start, blocks, None)
            excess = max(excess, float(np.max(np.abs(ratio_rounded / ratio_exact - 1) / allowance)))
    finally:
        expected.MASK_SIGMAS = saved
    return excess


def test_mask_datapath_allowance():
    # the rounding noise of section 12 stays inside the allowance that the tolerances use
    excess = datapath_excess(expected.MASK_SIGMAS)
    assert excess <= 1, "ratio error reaches %.2f of the datapath allowance" % excess


def test_mask_end_and_no_result():
    rng = np.random.default_rng(8)
    samples = 300 + 40 * (rng.standard_normal(20000) + 1j * rng.standard_normal(20000))
    limited = mask_ratios(samples, 100, 256, end=100 + 10 * MASK_BLOCK + 63)
    assert np.array_equal(limited, mask_ratios(samples, 100, 10))
    assert mask_ratios(samples, 100, 256, end=100 + MASK_BLOCK - 1) is None
    assert mask_ratios(samples, 100, 0) is None
    assert mask_ratios(np.zeros(20000, dtype=complex), 100, 16) is None

    n = np.arange(20000)
    loud = 10 + 100 * np.exp(2j * np.pi * 11e6 * n / SAMPLE_RATE)
    assert mask_ratios(loud, 100, 16)[2] == 1.0


def test_packet_end():
    # eleven checks below half of DETECT.POWER, once the 88-sample mean has left the packet
    samples, packet = transmit(110, True, Impairments(amplitude=700, snr_db=35))
    end = packet_end(samples, int(packet.first_sample) + 400, 0x40)
    assert packet.last_sample + 80 < end < packet.last_sample + 88 + 80 + 8, (packet.last_sample, end)


# ----------------------------------------------------------------------
# Loop and sine-table parts of the tolerance
# ----------------------------------------------------------------------

TABLE_WINDOWS = ((20, True, 26.6e3, 1024), (55, True, -300.0, 512), (110, True, 100.0, 256))
TABLE_POSITIONS = 64


def table_excess(table=True):
    """Largest change under the sine table over the tolerance without its loop part.

    The table is tried at positions of its grid between those that the
    tolerance evaluates, because the analyzer's phase word may lie anywhere
    on that grid.
    """
    excess = 0.0
    for rate, short, frequency, count in TABLE_WINDOWS:
        imp = Impairments(amplitude=900, frequency_hz=frequency, snr_db=60, start_phase=0.3)
        samples, packet = transmit(rate, short, imp, psdu_bytes=200, seed=3)
        axis = preamble_axis(samples, packet)
        nominal, tolerance, parts = expected.window_expectation(samples, packet, 128, count, axis, 7, table=table)
        for k in range(TABLE_POSITIONS):
            offset = (k + 0.5) * expected.TABLE_STEP / TABLE_POSITIONS
            result = measure(samples, packet, 128, count, axis,
                             phase=expected.table_phase(packet, 128, count, offset))
            for name, (bound, _, truncation, resolution) in parts.items():
                excess = max(excess, abs(result[name] - nominal[name]) / (bound + truncation + resolution))
    return excess


def test_table_truncation():
    excess = table_excess()
    assert excess <= 1, "sine table moves a result by %.2f of its tolerance" % excess


def test_tracking_loops():
    # an offset is taken up and held at every covered LOOPS value
    chips = np.arange(-expected.WARM_UP, 4096)
    for loops in (0x93A4, 0x82A3, 0xA4B5):
        timing_gears, carrier_gears = expected.loop_gains(loops)
        offset = np.full((1, len(chips)), 0.2)
        phase = expected.carrier_wander(offset, carrier_gears, np.ones(len(chips), dtype=bool), chips)[0]
        timing = expected.timing_wander(offset, timing_gears, chips)[0]
        for wander in (phase, timing):
            assert np.max(np.abs(wander[expected.WARM_UP:] / 0.2 - 1)) < 0.01, (hex(loops), wander[expected.WARM_UP])


def test_settled_loop_wander():
    # the settled carrier gear wanders over hundreds of chips, so 128-chip
    # means keep much of the phase's spread
    _, carrier_gears = expected.loop_gains(0xA4B5)
    rng = np.random.default_rng(2)
    chips = np.arange(4096)
    phase = expected.carrier_wander(rng.standard_normal((16, 4096)), carrier_gears, np.ones(4096, dtype=bool), chips)
    settled = phase[:, 1024:]
    means = settled.reshape(16, -1, 128).mean(axis=2)
    assert np.std(means) > 0.5 * np.std(settled), (np.std(means), np.std(settled))


def test_plateau_peak():
    def peak(runs, low=50):
        magnitude = [low] * POINTS
        for first, width, value in runs:
            for point in range(first, first + width):
                magnitude[point % POINTS] = value
        return plateau_peak(magnitude)

    # an earlier point of the same magnitude, as in the first symbol of
    # sweep_lag_a4b5 packet 1, and a later one
    assert peak([(28, 1, 130), (29, 1, 82), (39, 3, 130)]) == 40
    assert peak([(10, 3, 242), (30, 1, 242)]) == 11
    assert peak([(12, 1, 242), (20, 4, 242), (30, 2, 242)]) == 21
    # equally wide runs keep the first, a higher point starts afresh
    assert peak([(5, 2, 170), (20, 2, 170)]) == 5
    assert peak([(5, 3, 170), (20, 1, 242)]) == 20
    # runs across the end of the symbol
    assert peak([(42, 4, 242)]) == 43
    assert peak([(43, 3, 242)]) == 0
    assert peak([(42, 3, 242), (10, 2, 242)]) == 43
    assert peak([(42, 3, 242), (10, 3, 242)]) == 11
    assert peak([(0, POINTS, 242)]) == 21


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject-fault", nargs="?", const="crc",
                        choices=("crc", "mask", "datapath", "psdu", "table"),
                        help="crc: flip a CRC bit in the header check's input, mask: move the mask "
                             "check's burst half a block off the grid, datapath: drop the random part "
                             "of the mask datapath allowance, psdu: flip one bit of the codeword PSDU, "
                             "table: leave the sine table's part out of the tolerance. "
                             "The check must then fail.")
    options = parser.parse_args()

    if options.inject_fault == "crc":
        samples, packet = transmit(110, False, Impairments(snr_db=40), corrupt_crc=True)
        header = received_header(samples, packet)
        print("header with a flipped CRC bit: crc_ok =", header["crc_ok"])
        assert header["crc_ok"], "header check failed on the corrupted header"
        return 0
    if options.inject_fault == "mask":
        ratio_error, leakage = burst_on_block_grid(MASK_BLOCK // 2)
        print("burst half a block off the grid: ratio error %.3g, leakage %.3g" % (ratio_error, leakage))
        assert ratio_error < 1e-9 and leakage < 1e-12, "mask check failed on the burst off the grid"
        return 0
    if options.inject_fault == "datapath":
        excess = datapath_excess(0)
        print("allowance without its random part: ratio error reaches %.2f of it" % excess)
        assert excess <= 1, "mask datapath check failed without the random part"
        return 0

    if options.inject_fault == "psdu":
        wrong = codeword_error(True, flipped_bit=37)
        print("codeword PSDU with bit 37 flipped: %d chips differ" % wrong)
        assert wrong == 0, "codeword PSDU check failed on the flipped bit"
        return 0

    if options.inject_fault == "table":
        excess = table_excess(table=False)
        print("tolerance without the sine table's part: the table moves a result by %.2f of it" % excess)
        assert excess <= 1, "sine table check failed without the table's part"
        return 0

    passed = failed = 0
    for test in TESTS:
        try:
            test()
            passed += 1
            print("pass  %s" % test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL  %s  %s" % (test.__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
