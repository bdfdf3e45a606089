# ======================================================================
# dsss.py   802.11b HR/DSSS transmitter, chip level
# ======================================================================

import math

import numpy as np

BARKER = np.array([1, -1, 1, 1, -1, 1, 1, 1, -1, -1, -1])

# rates are Mb/s times 10
SIGNAL = {10: 0x0A, 20: 0x14, 55: 0x37, 110: 0x6E}
CHIPS_PER_BYTE = {10: 88, 20: 44, 55: 16, 110: 8}

LONG_SEED = "1101100"
SHORT_SEED = "0011011"
LONG_SFD = 0xF3A0
SHORT_SFD = 0x05CF

# DQPSK phase change in quarter turns for dibit (d0, d1)
DQPSK = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}
# CCK phases phi2..phi4 at 11 Mb/s
QPSK = {(0, 0): 0, (0, 1): 1, (1, 0): 2, (1, 1): 3}


# ----------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------

def lsb_first(value, width):
    return [(value >> i) & 1 for i in range(width)]


def bytes_to_bits(data):
    bits = []
    for byte in data:
        bits += lsb_first(int(byte), 8)
    return bits


def crc16(bits):
    register = 0xFFFF
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ bit
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    register ^= 0xFFFF
    return [(register >> (15 - i)) & 1 for i in range(16)]


def length_field(rate, psdu_bytes):
    bits = 8 * psdu_bytes
    extension = 0
    if rate == 10:
        length = bits
    elif rate == 20:
        length = bits // 2
    elif rate == 55:
        length = math.ceil(bits * 2 / 11)
    else:
        length = math.ceil(bits / 11)
        if 11 * length - bits >= 8:
            extension = 1
    return length, extension


def header_bits(rate, psdu_bytes, extension=None):
    length, own_extension = length_field(rate, psdu_bytes)
    if extension is None:
        extension = own_extension
    service = extension << 7
    fields = lsb_first(SIGNAL[rate], 8) + lsb_first(service, 8) + lsb_first(length, 16)
    return fields + crc16(fields)


def psdu_chips(rate, length, extension):
    """Chips of the whole PSDU symbols that a header announces (specification, section 8.3).

    A header with no whole PSDU symbol, such as LENGTH 0 with the length
    extension bit at 11 Mb/s, announces none, so the packet ends on the
    header's last chip.
    """
    if rate in (10, 20):
        return 11 * length
    if rate == 55:
        return 16 * (11 * length // 16)
    return 8 * max(0, 11 * length // 8 - extension)


def scramble(bits, seed):
    state = [int(ch) for ch in seed]
    out = []
    for bit in bits:
        s = bit ^ state[3] ^ state[6]
        out.append(s)
        state = [s] + state[:6]
    return out


def descramble(bits):
    state = [0] * 7
    out = []
    for s in bits:
        out.append(s ^ state[3] ^ state[6])
        state = [s] + state[:6]
    return out


# ----------------------------------------------------------------------
# Modulation
# ----------------------------------------------------------------------

def cck_chips(phases):
    p1, p2, p3, p4 = phases
    quarter = [p1 + p2 + p3 + p4, p1 + p3 + p4, p1 + p2 + p4, p1 + p4 + 2,
               p1 + p2 + p3, p1 + p3, p1 + p2 + 2, p1]
    return [1j ** (q % 4) for q in quarter]


class Ppdu:
    """One PPDU: bits, symbol phases and chips on the axes {1, j, -1, -j}."""

    def __init__(self, rate, short, psdu, corrupt_crc=False, extension=None):
        self.rate = rate
        self.short = short
        self.psdu = np.asarray(psdu, dtype=np.uint8)
        self.header = header_bits(rate, len(self.psdu), extension)
        if corrupt_crc:
            self.header[40] ^= 1
        self.length, self.extension = length_field(rate, len(self.psdu))
        if extension is not None:
            self.extension = extension

        if short:
            preamble = [0] * 56 + lsb_first(SHORT_SFD, 16)
            seed = SHORT_SEED
        else:
            preamble = [1] * 128 + lsb_first(LONG_SFD, 16)
            seed = LONG_SEED
        plain = preamble + self.header + bytes_to_bits(self.psdu)
        self.bits = scramble(plain, seed)
        self.preamble_bits = len(preamble)
        self.header_chips = 1056 if short else 2112
        self.sync_symbols = 56 if short else 128

        chips = []
        phase = 0

        # preamble at 1 Mb/s, header at 1 or 2 Mb/s
        position = 0
        head_end = len(preamble) + 48
        while position < head_end:
            if short and position >= len(preamble):
                phase += DQPSK[tuple(self.bits[position:position + 2])]
                position += 2
            else:
                phase += 2 * self.bits[position]
                position += 1
            chips += list(BARKER * 1j ** (phase % 4))
        assert len(chips) == self.header_chips

        # PSDU
        data = self.bits[head_end:]
        if rate in (10, 20):
            step = 1 if rate == 10 else 2
            for i in range(0, len(data), step):
                if rate == 10:
                    phase += 2 * data[i]
                else:
                    phase += DQPSK[tuple(data[i:i + 2])]
                chips += list(BARKER * 1j ** (phase % 4))
        else:
            step = 4 if rate == 55 else 8
            for symbol, i in enumerate(range(0, len(data), step)):
                d = data[i:i + step]
                phase += DQPSK[(d[0], d[1])] + 2 * (symbol % 2)
                if rate == 55:
                    phases = (phase, 2 * d[2] + 1, 0, 2 * d[3])
                else:
                    phases = (phase, QPSK[(d[2], d[3])], QPSK[(d[4], d[5])], QPSK[(d[6], d[7])])
                chips += cck_chips(phases)

        self.chips = np.round(np.array(chips, dtype=complex))
        assert len(self.chips) == self.header_chips + CHIPS_PER_BYTE[rate] * len(self.psdu)
        assert len(self.chips) == self.header_chips + psdu_chips(rate, self.length, self.extension)

    @property
    def psdu_first_chip(self):
        return self.header_chips


def cck_psdu(short, codewords):
    """PSDU bytes whose 11 Mb/s symbols carry the given CCK phases.

    Each codeword is (p1, p2, p3, p4) in quarter turns, with p1 absolute
    rather than a change. The wanted scrambled bits are mapped back through
    the scrambler, which continues from the header.
    """
    probe = Ppdu(110, short, np.zeros(len(codewords), dtype=np.uint8))
    head_end = probe.preamble_bits + 48
    history = list(probe.bits[:head_end])
    phase = int(np.round(np.angle(probe.chips[probe.header_chips - 11]) / (np.pi / 2)))
    step_bits = {v: k for k, v in DQPSK.items()}
    phase_bits = {v: k for k, v in QPSK.items()}

    wanted = []
    for symbol, (p1, p2, p3, p4) in enumerate(codewords):
        step = (p1 - phase - 2 * (symbol % 2)) % 4
        phase = p1
        for bits in (step_bits[step], phase_bits[p2 % 4], phase_bits[p3 % 4], phase_bits[p4 % 4]):
            wanted += list(bits)

    plain = []
    for bit in wanted:
        plain.append(bit ^ history[-4] ^ history[-7])
        history.append(bit)
    return np.array([sum(plain[8 * m + i] << i for i in range(8)) for m in range(len(codewords))],
                    dtype=np.uint8)


# ----------------------------------------------------------------------
# Header decoding from despread Barker symbols
# ----------------------------------------------------------------------

def barker_symbols(chips, count, first=0):
    blocks = np.asarray(chips[first:first + 11 * count]).reshape(count, 11)
    return blocks @ BARKER


def decode_header(chips, short):
    """Despread, demodulate and descramble the preamble and header.

    Returns a dict with the SFD, the header fields and the CRC verdict.
    """
    preamble_symbols = 72 if short else 144
    header_symbols = 24 if short else 48
    symbols = barker_symbols(chips, preamble_symbols + header_symbols)
    angles = np.round(np.angle(symbols) / (np.pi / 2)).astype(int) % 4
    changes = (angles[1:] - angles[:-1]) % 4

    raw = [0]
    raw += [int(q == 2) for q in changes[:preamble_symbols - 1]]
    if short:
        dibit = {v: k for k, v in DQPSK.items()}
        for q in changes[preamble_symbols - 1:]:
            raw += list(dibit[int(q)])
    else:
        raw += [int(q == 2) for q in changes[preamble_symbols - 1:]]

    plain = descramble(raw)
    sfd_bits = plain[preamble_symbols - 16:preamble_symbols]
    header = plain[preamble_symbols:preamble_symbols + 48]

    def value(bits):
        return sum(b << i for i, b in enumerate(bits))

    return {
        "sfd": value(sfd_bits),
        "signal": value(header[0:8]),
        "service": value(header[8:16]),
        "length": value(header[16:32]),
        "crc_ok": crc16(header[:32]) == header[32:48],
    }
