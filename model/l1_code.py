N_LDPC = 16200
K_BCH = 7032
SLOTS = 2808            # L1 part 2 cells per preamble symbol
STORE_CELLS = 4608      # three macros of 512 words, three cells a word
BEATS = N_LDPC // 4
CSI_WEIGHT = (0, 2, 3, 4)


def header_fields(message):
    return message & 0x3FFF, message >> 14


def header_message(info_size, ti_mode):
    return ((ti_mode & 3) << 14) | (info_size & 0x3FFF)


class CodeParameters:
    def __init__(self, info_size):
        self.info_size = info_size
        self.punctured = 6 * (K_BCH - info_size) // 5
        self.transmitted = info_size + 9168 - self.punctured
        self.cells = -(-self.transmitted // 4)
        self.symbols = -(-self.cells // SLOTS)


def header_supported(message):
    info_size, ti_mode = header_fields(message)
    if info_size % 8 or not 64 <= info_size <= K_BCH or ti_mode > 1:
        return False
    code = CodeParameters(info_size)
    if ti_mode == 1 and code.symbols == 2 and code.cells > 3600:
        return False
    return True


def slot_of(u):
    """Frequency interleaving inside groups of eight: the three low bits reversed."""
    low = u & 7
    return (u & ~7) | ((low & 1) << 2) | (low & 2) | (low >> 2)


def cell_location(cell, ti_mode, symbols):
    """(preamble symbol, slot) of L1 part 2 cell c."""
    if ti_mode == 0:
        symbol, u = divmod(cell, SLOTS)
    else:
        u, symbol = divmod(cell, symbols)
    return symbol, slot_of(u)


def store_address(cell, ti_mode, symbols):
    symbol, slot = cell_location(cell, ti_mode, symbols)
    return symbol * SLOTS + slot


# STORE CELL

def _sat4(value):
    return max(-8, min(7, value))


def csi_code(csi):
    if csi < 16:
        return 0
    if csi < 64:
        return 1
    if csi < 128:
        return 2
    return 3


def store_cell(re, im, csi):
    """10-bit store cell {csi2, q4, i4} as a tuple (i4, q4, csi2)."""
    return _sat4(re >> 7), _sat4(im >> 7), csi_code(csi)


# DEMAPPER

def _llr(x, weight):
    magnitude = min(15, (abs(x) * weight) >> 2)
    return magnitude if x > 0 else -magnitude if x < 0 else 0


def demap(cell):
    """LLRs of bits b = 0..3 of a 16-QAM store cell (positive means 0)."""
    i4, q4, csi2 = cell
    weight = CSI_WEIGHT[csi2]
    vi = 2 * i4 + 1
    vq = 2 * q4 + 1
    return (_llr(vi, weight), _llr(vq, weight),
            _llr(9 - abs(vi), weight), _llr(9 - abs(vq), weight))


def llr_stream(message, store):
    """The 16200 codeword LLRs read out of the preamble store."""
    info_size, ti_mode = header_fields(message)
    code = CodeParameters(info_size)
    shortened = K_BCH - info_size
    llrs = []
    cell_cache = {}
    for n in range(N_LDPC):
        if n < info_size:
            t = n
        elif n < K_BCH:
            llrs.append(15)
            continue
        elif n < N_LDPC - code.punctured:
            t = n - shortened
        else:
            llrs.append(0)
            continue
        cell, bit = divmod(t, 4)
        if cell not in cell_cache:
            cell_cache[cell] = demap(store[store_address(cell, ti_mode, code.symbols)])
        llrs.append(cell_cache[cell][bit])
    return llrs


def beats(llrs):
    words = []
    for n in range(0, N_LDPC, 4):
        word = 0
        for b in range(4):
            word |= (llrs[n + b] & 0x1F) << (5 * b)
        words.append(word)
    return words


# TRANSMITTER

def codeword_bits(info_bytes, rng):
    """Info bits followed by the transmitted parity bits (no LDPC here)."""
    bits = []
    for byte in info_bytes:
        bits.extend((byte >> (7 - b)) & 1 for b in range(8))
    code = CodeParameters(len(bits))
    parity = [rng.getrandbits(1) for _ in range(code.transmitted - len(bits))]
    return bits + parity


INNER = 288
OUTER = 864


def qam16_level(sign_bit, amplitude_bit):
    level = OUTER if amplitude_bit else INNER
    return -level if sign_bit else level


def preamble_cells(bits, ti_mode, symbols):
    """{(symbol, slot): (re, im)} for the transmitted bits, padded with zeros."""
    padded = bits + [0] * (-len(bits) % 4)
    placed = {}
    for cell in range(len(padded) // 4):
        b0, b1, b2, b3 = padded[4 * cell:4 * cell + 4]
        placed[cell_location(cell, ti_mode, symbols)] = (qam16_level(b0, b2), qam16_level(b1, b3))
    return placed
