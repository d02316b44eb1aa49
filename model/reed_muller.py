PN = 0xB31C8E57
PAIRS = ((0, 1), (0, 2), (0, 3), (0, 4), (1, 2), (1, 3), (1, 4), (2, 3), (2, 4), (3, 4))


def pn_bit(j):
    return (PN >> (j % 32)) & 1


def _second_order(q, i):
    bit = 0
    for p, (a, b) in enumerate(PAIRS):
        if (q >> p) & 1 and (i >> a) & 1 and (i >> b) & 1:
            bit ^= 1
    return bit


# GENERATOR ROWS

def _row(message_bit):
    word = 0
    for i in range(32):
        if message_bit == 0:
            bit = 1
        elif message_bit <= 5:
            bit = (i >> (message_bit - 1)) & 1
        else:
            a, b = PAIRS[message_bit - 6]
            bit = (i >> a) & 1 & (i >> b)
        word |= bit << i
    return word


ROWS = [_row(b) for b in range(16)]


def encode_word(message):
    """Codeword as a 32-bit integer, bit i = c_i."""
    word = 0
    for b in range(16):
        if (message >> b) & 1:
            word ^= ROWS[b]
    return word


def encode(message):
    word = encode_word(message)
    return [(word >> i) & 1 for i in range(32)]


def header_cells(message, amplitude):
    """(I, Q) levels of the 32 QPSK header cells, bit 0 positive."""
    word = encode_word(message)
    cells = []
    for j in range(32):
        bit_i = (word >> j) & 1
        bit_q = ((word >> ((j + 2) % 32)) & 1) ^ pn_bit(j)
        cells.append((-amplitude if bit_i else amplitude, -amplitude if bit_q else amplitude))
    return cells


def tied_cells(message, rival, amplitude, halves=None, tweaks=None):
    """Header cells on which the message and a rival codeword correlate equally.

    The combined values carry the sum of both codewords, so both reach the same
    |W| and, where no third word does better, the decoder's (q, l) order
    decides. Without halves the I components carry the sums and the Q
    components are zero. With halves (soft Q of every cell) the I components
    make up the rest of each value. Tweaks add to chosen values and keep the
    tie where both codewords agree. The amplitude is a multiple of 16 so that
    every soft value is exact.
    """
    ours = encode_word(message)
    theirs = encode_word(rival)
    half = amplitude // 16
    values = []
    for i in range(32):
        value = (-half if (ours >> i) & 1 else half) + (-half if (theirs >> i) & 1 else half)
        values.append(value + (tweaks or {}).get(i, 0))
    q = halves if halves is not None else [0] * 32
    cells = []
    for j in range(32):
        sign = -1 if pn_bit((j - 2) % 32) else 1
        i_soft = values[j] - sign * q[(j - 2) % 32]
        if not (-128 <= i_soft <= 127 and -128 <= q[j] <= 127):
            raise ValueError("tied header value out of the soft range at cell %d" % j)
        cells.append((16 * i_soft, 16 * q[j]))
    return cells


def soft(x):
    return max(-128, min(127, x >> 4))


def combine(re, im):
    """Combined 9-bit values Y_0..Y_31 from the received I and Q components."""
    values = []
    for i in range(32):
        j = (i - 2) % 32
        sign = -1 if pn_bit(j) else 1
        values.append(soft(re[i]) + sign * soft(im[j]))
    return values


# PLAIN DECODER

_COSET_SIGNS = [[-1 if _second_order(q, i) else 1 for i in range(32)] for q in range(1024)]


def _hadamard(values):
    h = 1
    while h < 32:
        for start in range(0, 32, 2 * h):
            for j in range(start, start + h):
                x = values[j]
                y = values[j + h]
                values[j] = x + y
                values[j + h] = x - y
        h *= 2
    return values


def correlations(combined, q):
    """W(q, l) for l = 0..31."""
    signs = _COSET_SIGNS[q]
    return _hadamard([y * s for y, s in zip(combined, signs)])


def decode_reference(combined):
    """Message of the largest |W|, first in (q, l) order on a tie."""
    best = -1
    best_q = best_l = 0
    best_w = 0
    for q in range(1024):
        row = correlations(combined, q)
        for l in range(32):
            magnitude = abs(row[l])
            if magnitude > best:
                best = magnitude
                best_q, best_l, best_w = q, l, row[l]
    return (best_q << 6) | (best_l << 1) | (1 if best_w < 0 else 0)


# PACKED DECODER
# The 1024 cosets sit in 16-bit lanes of one integer, so the transform over
# l runs once for all q. |W| <= 8192, so a lane never carries into the next.

LANE = 16
HALF = 1 << 15


def _packed(value, count):
    return int.from_bytes(value.to_bytes(2, "little") * count, "little")


_HIGH = _packed(HALF, 1024)
_ONE = _packed(1, 1024)
_ALL = _packed(0xFFFF, 1024)
_HIGH_BY_COUNT = {1 << k: _packed(HALF, 1 << k) for k in range(11)}


def _sign_lanes(i):
    plus = bytearray()
    minus = bytearray()
    for q in range(1024):
        positive = _COSET_SIGNS[q][i] > 0
        plus += b"\x01\x00" if positive else b"\x00\x00"
        minus += b"\x00\x00" if positive else b"\x01\x00"
    return int.from_bytes(plus, "little") - int.from_bytes(minus, "little")


_SIGNS = [_sign_lanes(i) for i in range(32)]


def _lane_max(a, b, high):
    difference = (a | high) - b
    a_wins = ((difference & high) >> 15) * 0xFFFF
    return b ^ ((a ^ b) & a_wins)


def decode(combined):
    """Same result as decode_reference, about thirty times faster."""
    rows = [y * s for y, s in zip(combined, _SIGNS)]
    _hadamard(rows)

    magnitudes = []
    for row in rows:
        biased = row + _HIGH
        positive = ((biased & _HIGH) >> 15) * 0xFFFF
        negative = _ALL ^ positive
        magnitudes.append(((biased & positive) - (_HIGH & positive))
                          + ((_HIGH & negative) - (biased & negative)))

    # largest magnitude over all lanes
    peak = magnitudes[0]
    for row in magnitudes[1:]:
        peak = _lane_max(row, peak, _HIGH)
    count = 1024
    while count > 1:
        count //= 2
        peak = _lane_max(peak >> (LANE * count), peak & ((1 << (LANE * count)) - 1),
                         _HIGH_BY_COUNT[count])

    # first (q, l) holding it
    target = _packed(peak, 1024)
    best = None
    for l, row in enumerate(magnitudes):
        difference = row ^ target
        zero = _HIGH ^ (((difference | _HIGH) - _ONE) & _HIGH)
        if zero:
            q = ((zero & -zero).bit_length() - 1) // LANE
            if best is None or q < best[0]:
                best = (q, l)
    q, l = best
    w = (((rows[l] + _HIGH) >> (LANE * q)) & 0xFFFF) - HALF
    return (q << 6) | (l << 1) | (1 if w < 0 else 0)


def decode_cells(re, im):
    return decode(combine(re, im))
