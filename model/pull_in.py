#!/usr/bin/env python3
# ======================================================================
# pull_in.py   timing-loop pull-in from the detector's chip 0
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

from model.analysis import Packet, interpolate  # noqa: E402
from model.channel import SAMPLES_PER_CHIP, Capture, Impairments  # noqa: E402
from model.detector_grid import first_samples, integer_parts  # noqa: E402
from model.dsss import Ppdu  # noqa: E402
from model.expected import STATIC_TIMING  # noqa: E402

# pull-in gears as (last chip, n, window) with the gain 2^-n on the newest
# error or on the error window (specification, section 6.3)
GEARS = ((31, 3, False), (95, 2, True), (127, 3, True))
# earlier gears, which must fail: five gears and the settled gear on the
# window, and gears that halve the gain every 16 chips down to 2^-6 with
# the settled gear on the newest error
FAULTS = {
    "five": (((31, 3, False), (79, 2, False), (95, 3, False), (119, 4, False), (127, 5, False)), True),
    "halving": (((31, 3, False), (63, 2, False), (79, 3, False), (95, 4, False), (111, 5, False),
                 (127, 6, False)), False),
}
WINDOW = 11
# carrier turn detector: chips it watches, window updates dropped after a turn
TURN_CHIPS = range(16, 128)
TURN_HOLD = 11

# loop arithmetic of the RTL
GAIN_SHIFT = 4
FULL_LEVEL = 21
ERROR_LIMIT = 511
POINT_SCALE = 6

# covered LOOPS fields (interface description, section 5)
TIMING_KP = (4, 5, 6, 7)
TIMING_KI = (9, 10, 11, 12)

DETECT_POWER = 0x40
DETECT_PEAK = 0x64
REMAINDER_CHIPS = range(128, 139)     # one Barker symbol from chip 128
SETTLED_CHIPS = range(200, 600)       # SYNC field of both preambles
CLEAN_SNR = 60.0
# samples, about the largest excursion of the settled loop's 11-chip mean
LIMIT = 0.05
# samples after a carrier turn: the mean sampling offset that the expected
# results allow for (model description, section 5)
TURN_LIMIT = STATIC_TIMING * SAMPLES_PER_CHIP


# ----------------------------------------------------------------------
# Loop
# ----------------------------------------------------------------------

def power_level(samples, end):
    """Level of the specification, section 5, from the 88 samples before end."""
    i, q = integer_parts(samples[end - 88:end])
    return int(np.sum((i >> 4) ** 2 + (q >> 4) ** 2)).bit_length() + 1


def limited(value):
    return (np.clip(value.real, -ERROR_LIMIT - 1, ERROR_LIMIT)
            + 1j * np.clip(value.imag, -ERROR_LIMIT - 1, ERROR_LIMIT))


def turn_parts(point):
    """On-time point as the turn detector takes it, 6 bits and sign."""
    return (np.clip(np.floor(point.real / 8), -64, 63), np.clip(np.floor(point.imag / 8), -64, 63))


def timing_loop(samples, first, level, timing_kp, timing_ki, chips, gears=GEARS, integral=0.0, settled_window=True,
                turns=True):
    """Sampling point of each chip, one row per start in first.

    The loop of the specification, section 6.3, in floating point: the
    Gardner error from the normalized and limited points, the proportional
    term two chips after its error, from the newest error or from 3/32 of
    the sum of the last 11, the integrator held in the pull-in gears and
    the settled gear at Kp / 4 and Ki / 4. timing_kp and timing_ki are the
    LOOPS fields, one per row or one for all, and integral is the
    integrator's start value in samples per chip. With turns the carrier
    turn detector drops the proportional terms that hold the error of a
    chip at a quarter turn, in the RTL's integer arithmetic.
    """
    deficit = max(0, FULL_LEVEL - level)
    scale = POINT_SCALE * 2.0 ** (7 if deficit > 15 else deficit >> 1) / 64
    unit = 2.0 ** -(8 + GAIN_SHIFT + 1 - (deficit & 1))
    settled_p = unit * 2.0 ** -(np.asarray(timing_kp) + 2)
    settled_i = unit * 2.0 ** -(np.asarray(timing_ki) + 3)

    t = np.array(first, dtype=float)
    out = np.empty((len(t), chips))
    previous = None
    proportional = np.zeros(len(t))
    integral = np.full(len(t), integral)
    history = np.zeros((WINDOW, len(t)))
    mean_real = np.zeros(len(t))
    mean_imag = np.zeros(len(t))
    hold = np.zeros(len(t), dtype=int)
    for k in range(chips):
        out[:, k] = t
        y = interpolate(samples, t)
        error = np.zeros(len(t))
        if previous is not None:
            difference = limited((previous - y) * scale)
            middle = limited(interpolate(samples, t - SAMPLES_PER_CHIP / 2) * scale)
            error = difference.real * middle.real + difference.imag * middle.imag
        previous = y
        history[k % WINDOW] = error
        window = history.sum(axis=0) * 3 / 32

        # squared on-time point against the running mean of the squares
        part_i, part_q = turn_parts(y * scale)
        square_real = part_i * part_i - part_q * part_q
        square_imag = 2 * part_i * part_q
        turn = np.zeros(len(t), dtype=bool)
        if turns and k in TURN_CHIPS:
            dot = (np.floor(square_real / 32) * np.floor(mean_real / 32)
                   + np.floor(square_imag / 32) * np.floor(mean_imag / 32))
            size = np.abs(square_real) + np.abs(square_imag)
            turn = (dot < 0) & (2 * size > np.abs(mean_real) + np.abs(mean_imag))
            mean_real = np.where(turn, -mean_real, mean_real)
            mean_imag = np.where(turn, -mean_imag, mean_imag)
        mean_real = mean_real + np.floor((square_real - mean_real) / 4)
        mean_imag = mean_imag + np.floor((square_imag - mean_imag) / 4)
        hold = np.where(turn, TURN_HOLD, hold)

        gear = next((gear for gear in gears if k <= gear[0]), None)
        if gear is None:
            step = (window if settled_window else error) * settled_p
            integral = integral + error * settled_i
        else:
            step = (window if gear[2] else error) * unit * 2.0 ** -gear[1]
            step = np.where((hold > 0) if gear[2] else turn, 0.0, step)
        hold = np.maximum(hold - 1, 0)
        t = t + SAMPLES_PER_CHIP + integral + proportional
        proportional = step
    return out


# ----------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------

def draw(rng, snr_db=None, turn_symbol=None):
    rate = int(rng.choice([10, 20, 55, 110]))
    short = bool(rng.uniform() < 0.5) and rate != 10
    epsilon = float(rng.uniform(-0.05, 0.05))
    imp = Impairments(amplitude=float(rng.uniform(300, 1100)), gain_imbalance_db=float(20 * np.log10(1 + epsilon)),
                      quadrature_deg=float(np.rad2deg(rng.uniform(-0.05, 0.05))),
                      leakage_dbc=float(rng.uniform(-40, -15)), frequency_hz=float(rng.uniform(-62e3, 62e3)),
                      clock_ppm=float(rng.uniform(-25, 25)), snr_db=float(rng.uniform(20, 45)))
    if snr_db is not None:
        imp.snr_db = snr_db
    imp.start_phase = float(rng.uniform(0, 2 * np.pi))
    imp.leakage_angle = float(rng.uniform(0, 2 * np.pi))
    ppdu = Ppdu(rate, short, rng.integers(0, 256, 4))
    capture = Capture(2000 + SAMPLES_PER_CHIP * 1500, imp.noise_power, rng)
    first = 2000 + float(rng.uniform(0, SAMPLES_PER_CHIP))
    packet = Packet(ppdu, imp, first)
    capture.add_packet(ppdu.chips, first, imp, imp.noise_power)
    samples = capture.quantize()
    if turn_symbol is None:
        return samples, packet, samples

    # the same packet with a quarter turn of the carrier ahead of the SYNC symbol
    capture.clean -= capture.last_wave
    imp.phase_step = (float(packet.positions(11 * (turn_symbol - 1) - 0.5)), np.pi / 2)
    capture.add_packet(ppdu.chips, first, imp, imp.noise_power)
    return capture.quantize(), packet, samples


def chip0_offsets(count, seed):
    """Chip 0 less the nearest chip instant, in samples, for every packet and
    every sample count at sample 0."""
    rng = np.random.default_rng(seed)
    out = []
    for _ in range(count):
        samples, packet, _ = draw(rng)
        for first in first_samples(samples, int(packet.first_sample), DETECT_POWER, DETECT_PEAK):
            if first is not None:
                k = round((first - packet.first_sample) * (1 + packet.imp.delta) / SAMPLES_PER_CHIP)
                out.append(float(first - packet.positions(k)))
    return np.array(out)


def remainders(count, seed, starts, gears, settled_window=True, snr_db=CLEAN_SNR, turned=False, turns=True):
    """Mean offset of chips 128 to 138 from the settled sampling point, in
    samples, for every packet, start and covered LOOPS value, and the
    largest deviation of the settled loop's mean over 11 chips from its
    settled point, for every packet and LOOPS value.

    Chip 0 is placed on each of the 12 chips ahead of the first transmitted
    chip in turn, so that it meets every phase of the Barker symbol. A loop
    that settles on a neighbouring chip counts from that chip. With turned
    each packet has a quarter turn of the carrier ahead of SYNC symbol 1 to
    11 in turn, and its settled point is taken from the packet without the
    turn. With turns off the loop runs without its turn detector.
    """
    rng = np.random.default_rng(seed)
    loops = [(kp, ki) for kp in TIMING_KP for ki in TIMING_KI]
    kp, ki = (np.array(field) for field in zip(*loops))
    out = np.empty((count, len(starts), len(loops)))
    wander = np.empty((count, len(loops)))
    for n in range(count):
        samples, packet, untouched = draw(rng, snr_db, 1 + n % 11 if turned else None)
        chip0 = -12 + n % 12
        centre = packet.positions(np.arange(chip0, chip0 + SETTLED_CHIPS.stop))
        level = power_level(samples, int(centre[0]) + 460)

        # settled gear from the chip centre with the integrator at the chip-clock offset
        drift = SAMPLES_PER_CHIP / (1 + packet.imp.delta) - SAMPLES_PER_CHIP
        settled = timing_loop(untouched, np.full(len(loops), centre[0]), level, kp, ki, SETTLED_CHIPS.stop, gears=(),
                              integral=drift, settled_window=settled_window)
        settled = settled[:, SETTLED_CHIPS] - centre[SETTLED_CHIPS]
        point = np.mean(settled, axis=1)
        running = np.cumsum(np.pad(settled - point[:, None], ((0, 0), (1, 0))), axis=1)
        wander[n] = np.max(np.abs(running[:, len(REMAINDER_CHIPS):] - running[:, :-len(REMAINDER_CHIPS)]), axis=1) \
            / len(REMAINDER_CHIPS)

        # one row per start and LOOPS value, since chips 130 on take the settled gear
        pulled = timing_loop(samples, np.repeat(centre[0] + starts, len(loops)), level, np.tile(kp, len(starts)),
                             np.tile(ki, len(starts)), REMAINDER_CHIPS.stop, gears, settled_window=settled_window,
                             turns=turns)
        offset = np.mean(pulled[:, REMAINDER_CHIPS] - centre[REMAINDER_CHIPS], axis=1)
        offset = (offset + SAMPLES_PER_CHIP / 2) % SAMPLES_PER_CHIP - SAMPLES_PER_CHIP / 2
        out[n] = offset.reshape(len(starts), len(loops)) - point[None, :]
    return out, wander, loops


# ----------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="timing-loop pull-in over the detector's range of chip 0")
    parser.add_argument("--range-packets", type=int, default=1200)
    parser.add_argument("--packets", type=int, default=96)
    parser.add_argument("--snr", type=float, default=CLEAN_SNR, help="SNR of the packets of the pull-in, dB")
    parser.add_argument("--turn-packets", type=int, default=88)
    parser.add_argument("--inject-fault", choices=sorted(FAULTS) + ["no-turn"],
                        help="earlier gears (five pull-in gears, or halvings down to 2^-6), or the loop without its "
                             "turn detector, which must fail")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()
    gears, settled_window = FAULTS.get(args.inject_fault, (GEARS, True))
    turns = args.inject_fault != "no-turn"

    offsets = chip0_offsets(args.range_packets, seed=3601)
    lowest, highest = float(offsets.min()), float(offsets.max())
    print("chip 0 from %.2f to %.2f samples off the chip centre (%d detections)" % (lowest, highest, len(offsets)))
    print("beyond 2.5 samples: %.2f%%" % (100 * np.mean(np.abs(offsets) > 2.5)))

    starts = np.union1d(np.arange(np.ceil(lowest * 4) / 4, highest, 0.25), [lowest, highest])
    found, wander, loops = remainders(args.packets, 3602, starts, gears, settled_window, args.snr)
    worst = np.max(np.abs(found), axis=0)
    inner = np.abs(starts) <= 2.75

    print()
    print("remainder at chip 128 (mean of chips 128 to 138) less the settled point, worst of %d packets at %.0f dB,"
          % (args.packets, args.snr))
    print("against the largest deviation of the settled loop's 11-chip mean from its settled point")
    print("TIMING_KP  TIMING_KI  worst   within 2.75   settled deviation")
    for index, (kp, ki) in enumerate(loops):
        print("%-9d  %-9d  %.3f   %.3f         %.3f" % (kp, ki, worst[:, index].max(), worst[inner, index].max(),
                                                        wander[:, index].max()))
    print()
    print("start   worst over LOOPS   packets over the limit")
    for start, row, packets in zip(starts, worst, np.max(np.abs(found), axis=2).T):
        print("%6.2f  %6.3f             %d" % (start, row.max(), np.sum(packets > args.limit)))

    # the same after a quarter turn of the carrier ahead of SYNC symbol 1 to 11
    turned, _, _ = remainders(args.turn_packets, 3603, starts, gears, settled_window, args.snr, turned=True,
                              turns=turns)
    turned_worst = np.max(np.abs(turned), axis=(1, 2))
    print()
    print("remainder at chip 128 after a quarter turn, worst of %d packets over every start and LOOPS value"
          % args.turn_packets)
    print("SYNC symbol  worst   within 3.25  packets over %.3f" % args.limit)
    inside = np.abs(starts) <= 3.25
    for symbol in range(1, 12):
        chosen = [n for n in range(args.turn_packets) if n % 11 == symbol - 1]
        print("%-11d  %.3f   %.3f        %d" % (symbol, turned_worst[chosen].max(),
                                               np.abs(turned[chosen][:, inside]).max(),
                                               np.sum(turned_worst[chosen] > args.limit)))

    largest = float(worst.max())
    largest_turned = float(turned_worst.max())
    verdict = "PASS" if largest <= args.limit and largest_turned <= TURN_LIMIT else "FAIL"
    print()
    print("largest remainder from %.2f to %.2f samples %.3f, limit %.3f" % (lowest, highest, largest, args.limit))
    print("largest after a turn %.3f, limit %.3f: %s" % (largest_turned, TURN_LIMIT, verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
