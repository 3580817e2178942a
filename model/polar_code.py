import numpy as np

# CRC24C of TS 38.212 Section 5.1
CRC_POLY = 0x1B2B117
CRC_LENGTH = 24

# TS 38.212 Section 5.3.1.1, Table 5.3.1.1-1 (K_max = 164)
INTERLEAVER_TABLE = (
    0, 2, 4, 7, 9, 14, 19, 20, 24, 25, 26, 28, 31, 34, 42, 45, 49, 50, 51, 53, 54, 56, 58, 59, 61, 62, 65, 66,
    67, 69, 70, 71, 72, 76, 77, 81, 82, 83, 87, 88, 89, 91, 93, 95, 98, 101, 104, 106, 108, 110, 111, 113, 115,
    118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138, 139, 140, 1, 3, 5, 8, 10, 15, 21, 27, 29, 32, 35, 43,
    46, 52, 55, 57, 60, 63, 68, 73, 78, 84, 90, 92, 94, 96, 99, 102, 105, 107, 109, 112, 114, 116, 121, 124, 128,
    130, 133, 135, 141, 6, 11, 16, 22, 30, 33, 36, 44, 47, 64, 74, 79, 85, 97, 100, 103, 117, 125, 131, 136, 142,
    12, 17, 23, 37, 48, 75, 80, 86, 137, 143, 13, 18, 38, 144, 39, 145, 40, 146, 41, 147, 148, 149, 150, 151,
    152, 153, 154, 155, 156, 157, 158, 159, 160, 161, 162, 163,
)
INTERLEAVER_SIZE = 164

MAX_PAYLOAD = 140
PW_BETA = 2.0 ** 0.25


def check_permutation(table, size):
    if len(table) != size or sorted(table) != list(range(size)):
        raise ValueError("interleaver table is not a permutation of 0..%d" % (size - 1))


def check_crc_order(table, size):
    # each CRC bit must come after every payload bit whose weight has a 1 at the CRC bit's exponent
    for k in range(CRC_LENGTH, size + 1):
        a = k - CRC_LENGTH
        offset = size - k
        later = 0
        for entry in reversed(table):
            if entry < offset:
                continue
            exponent = size - 1 - entry
            if entry - offset < a:
                later |= bit_weight(exponent)
            elif (later >> exponent) & 1:
                raise ValueError("K = %d: CRC bit p%d comes before a payload bit with a 1 at x^%d"
                                 % (k, entry - offset - a, exponent))


def interleaver(k):
    offset = INTERLEAVER_SIZE - k
    return [entry - offset for entry in INTERLEAVER_TABLE if entry >= offset]


def polynomial_remainder(bits):
    # bits are msb first: bits[0] has the highest exponent
    remainder = 0
    for bit in bits:
        remainder = (remainder << 1) | int(bit)
        if remainder >> CRC_LENGTH:
            remainder ^= CRC_POLY
    return remainder


def bit_weight(exponent):
    return polynomial_remainder([1] + [0] * exponent)


def crc_bits(bits):
    value = polynomial_remainder(list(bits) + [0] * CRC_LENGTH)
    return [(value >> (CRC_LENGTH - 1 - i)) & 1 for i in range(CRC_LENGTH)]


def rnti_bits(rnti):
    return [(rnti >> (15 - i)) & 1 for i in range(16)]


def attach_crc(payload, dci, rnti):
    payload = [int(bit) for bit in payload]
    if dci:
        parity = crc_bits([1] * CRC_LENGTH + payload)
        mask = rnti_bits(rnti)
        parity = parity[:8] + [parity[8 + i] ^ mask[i] for i in range(16)]
    else:
        parity = crc_bits(payload)
    return payload + parity


def syndrome(sequence, dci, rnti):
    # sequence is c_0 .. c_{K-1}; zero for a valid codeword of this RNTI
    k = len(sequence)
    value = polynomial_remainder(sequence)
    if dci:
        value ^= polynomial_remainder([1] * CRC_LENGTH + [0] * k)
        value ^= polynomial_remainder([int(bit) for bit in rnti_bits(rnti)])
    return value


class ParityPlan:
    def __init__(self, k, dci, rnti):
        a = k - CRC_LENGTH
        offset = INTERLEAVER_SIZE - k
        self.preload = 0
        if dci:
            self.preload = polynomial_remainder([1] * CRC_LENGTH + [0] * k) ^ polynomial_remainder(rnti_bits(rnti))
        self.bits = []
        for entry in INTERLEAVER_TABLE:
            if entry < offset:
                continue
            position = entry - offset
            exponent = INTERLEAVER_SIZE - 1 - entry
            if position < a:
                self.bits.append(("payload", bit_weight(exponent), position))
            else:
                if exponent != CRC_LENGTH - 1 - (position - a):
                    raise AssertionError("CRC bit p%d has the exponent %d" % (position - a, exponent))
                self.bits.append(("crc", exponent, position - a))


def reliability_order(log2n):
    # polarization weight with beta = 2^(1/4); most reliable position last
    n = 1 << log2n
    weights = []
    for position in range(n):
        weight = sum(PW_BETA ** j for j in range(log2n) if (position >> j) & 1)
        weights.append((weight, position))
    weights.sort()
    return [position for _, position in weights]


def frozen_flags(log2n, k):
    n = 1 << log2n
    if not 0 <= k <= n:
        raise ValueError("K = %d does not fit N = %d" % (k, n))
    frozen = np.ones(n, dtype=np.uint8)
    frozen[reliability_order(log2n)[n - k:]] = 0
    return frozen


def polar_transform(u):
    x = np.array(u, dtype=np.uint8).copy()
    n = len(x)
    step = 1
    while step < n:
        view = x.reshape(-1, 2, step)
        view[:, 0, :] ^= view[:, 1, :]
        step *= 2
    return x


def encode(payload, frozen, dci, rnti):
    sequence = attach_crc(payload, dci, rnti)
    k = len(sequence)
    information = np.flatnonzero(frozen == 0)
    if len(information) != k:
        raise ValueError("frozen set has %d information positions for K = %d" % (len(information), k))
    order = interleaver(k)
    u = np.zeros(len(frozen), dtype=np.uint8)
    for index, position in enumerate(information):
        u[position] = sequence[order[index]]
    return polar_transform(u)
