# ======================================================================
# detector_grid.py   detection symbol grid, peaks and peak match
# ======================================================================

import numpy as np

POINTS = 44
BLOCK = 8
# Barker chips that are -1, newest tap first
NEGATIVE = [1, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0]
SQUARED = {0: 121, 11: 121, 1: 81, 10: 81, 2: 49, 9: 49, 3: 25, 8: 25, 4: 9, 7: 9}


def integer_parts(samples):
    return np.real(samples).astype(np.int64), np.imag(samples).astype(np.int64)


def crossings(i, q, live_offset, power_threshold):
    """Last sample of each block in which the power rises above DETECT.POWER.

    live_offset is the analyzer's sample count at sample 0 of the stream.
    """
    square = (i >> 4) ** 2 + (q >> 4) ** 2
    first_end = (BLOCK - 1 - live_offset) % BLOCK
    history = [0] * 11
    high = False
    low_run = 0
    found = []
    for end in range(first_end, len(i), BLOCK):
        history = [int(square[max(0, end - BLOCK + 1):end + 1].sum())] + history[:10]
        power = sum(history)
        if not high:
            low_run = 0
            if power > 88 * power_threshold:
                high = True
                found.append(end)
        elif 2 * power < 88 * power_threshold:
            high = low_run < 10
            low_run = 0 if not high else low_run + 1
        else:
            low_run = 0
    return found


def near(newer, older, lost=None):
    """Peaks within two points, counted circularly. lost names the circular
    term left out: "ahead" (newer at the grid's end, older at its start) or
    "behind" (the mirror)."""
    difference = newer - older
    if -2 <= difference <= 2:
        return True
    if difference >= POINTS - 2:
        return lost != "ahead"
    if difference <= 2 - POINTS:
        return lost != "behind"
    return False


def plateau_peak(magnitude):
    """Middle of the widest run of equal maxima, the earliest of equally
    wide ones. A run that reaches the last point continues with the run
    from point 0, since the correlation repeats every symbol, and starts
    where its part at the end starts."""
    best = max(magnitude)
    runs = []
    for point, value in enumerate(magnitude):
        if value != best:
            continue
        if runs and runs[-1][0] + runs[-1][1] == point:
            runs[-1][1] += 1
        else:
            runs.append([point, 1])
    if len(runs) > 1 and runs[0][0] == 0 and runs[-1][0] + runs[-1][1] == POINTS:
        runs[-1][1] += runs[0][1]
        runs = runs[1:]
    first, width = max(runs, key=lambda run: (run[1], -run[0]))
    return (first + (width - 1) // 2) % POINTS


def symbol_peaks(i, q, crossing, symbols):
    """Peak point of each symbol after the crossing, the middle of its plateau.

    Point 0 is the first even sample after the crossing block, as the
    testbench's valid patterns give it.
    """
    negative_i = (i >> 6) < 0
    negative_q = (q >> 6) < 0
    peaks = []
    strong = []
    for symbol in range(symbols):
        magnitude = []
        for point in range(POINTS):
            newest = crossing + 1 + 2 * (POINTS * symbol + point)
            if newest >= len(i):
                return peaks, strong
            taps = newest - BLOCK * np.arange(11)
            wrong_i = int(np.sum(negative_i[taps] ^ np.array(NEGATIVE, dtype=bool)))
            wrong_q = int(np.sum(negative_q[taps] ^ np.array(NEGATIVE, dtype=bool)))
            magnitude.append(SQUARED.get(wrong_i, 1) + SQUARED.get(wrong_q, 1))
        peaks.append(plateau_peak(magnitude))
        strong.append(max(magnitude))
    return peaks, strong


def detection_symbol(peaks, strong, peak_threshold, lost=None):
    """Symbol at which four consecutive peaks agree, counted from 0.

    lost is a (slot, term) pair that leaves one circular term out of the
    match with one older peak. Slot 0 holds the peak one symbol older than
    the newest, slot 2 the oldest.
    """
    for symbol in range(3, len(peaks)):
        if not all(strong[k] > peak_threshold for k in range(symbol - 3, symbol + 1)):
            continue
        matched = True
        for slot in range(3):
            term = lost[1] if lost is not None and lost[0] == slot else None
            matched = matched and near(peaks[symbol], peaks[symbol - 1 - slot], term)
        if matched:
            return symbol
    return None


def grid(samples, live_offset, power_threshold, peak_threshold, symbols=12):
    """Peaks and detection symbol of every packet, and each circular term
    of each slot without which the detection comes later."""
    i, q = integer_parts(samples)
    out = []
    for crossing in crossings(i, q, live_offset, power_threshold):
        peaks, strong = symbol_peaks(i, q, crossing, symbols)
        detected = detection_symbol(peaks, strong, peak_threshold)
        needed = [(slot, term) for slot in range(3) for term in ("ahead", "behind")
                  if detection_symbol(peaks, strong, peak_threshold, (slot, term)) != detected]
        out.append({"crossing": crossing, "peaks": peaks, "detected": detected, "needed": needed})
    return out


def first_samples(samples, around, power_threshold, peak_threshold, symbols=12, base=0, counts=range(BLOCK)):
    """The analyzer's first sample of the packet that starts near sample
    around, for each given sample count at sample 0 of the stream.

    samples holds the stream from sample base on, and around counts from
    there. The chip phase is the peak point of the detection symbol, and the
    first sample is the first one at or after the crossing less 88 samples
    that lies on it. The stream must be idle for 1,600 samples ahead of
    around.
    """
    begin = max(0, around - 1600)
    i, q = integer_parts(samples[begin:around + 2400])
    out = []
    for live in counts:
        crossing = crossings(i, q, (live + base + begin) % BLOCK, power_threshold)[0]
        peaks, strong = symbol_peaks(i, q, crossing, symbols)
        detected = detection_symbol(peaks, strong, peak_threshold)
        if detected is None:
            out.append(None)
            continue
        newest = crossing + 1 + 2 * (POINTS * detected + peaks[detected])
        look_back = crossing - 88
        out.append(base + begin + look_back + (newest - look_back) % BLOCK)
    return out
