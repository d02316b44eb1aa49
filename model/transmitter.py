import l1_code
import l1_tables
import orders
import reed_muller
from receiver import BITS_PER_CELL, DmpCell, EqCell, FecBlock, TdiCell, cell_word, signed12

CARRIERS = 3408
HEADER_LEVEL = 1024
TIED_LEVEL = 640
PILOT_LEVEL = 1400


def clip12(value):
    return max(-2048, min(2047, value))


class Frame:
    """One C2 frame as sent: its L1 part 2 block and symbol counts."""

    def __init__(self, tables, data_symbols, ti_mode=0, padding=b"", block=None,
                 header=None, fec_error=False, data_tables=None, header_rival=None, header_halves=None):
        self.tables = tables
        self.data_tables = data_tables or tables
        self.header_rival = header_rival    # sent tied with this message, without noise
        self.header_halves = header_halves  # soft Q of each tied cell
        self.block = block if block is not None else l1_tables.build_block(tables, padding=padding)
        self.header = header if header is not None else l1_code.header_message(8 * len(self.block), ti_mode)
        info_size, self.ti_mode = l1_code.header_fields(self.header)
        self.supported = l1_code.header_supported(self.header)
        code = l1_code.CodeParameters(info_size)
        self.preamble_symbols = code.symbols if self.supported else 1
        self.data_symbols = data_symbols
        self.fec_error = fec_error


class Transmitter:
    def __init__(self, rng, window_start, sel_slice, sel_plp, noise=30.0,
                 csi_profile=None, gain_profile=None, noise_flag_rate=0.0, cycle_data_csi=False,
                 noise_profile=None, last_symbol_cells=None):
        self.rng = rng
        self.window_start = window_start
        self.sel_slice = sel_slice
        self.sel_plp = sel_plp
        self.filled = (sel_slice, sel_plp)     # the slice that carries data, whatever is selected later
        self.noise = noise
        self.csi_profile = csi_profile
        self.noise_flag_rate = noise_flag_rate
        self.noise_profile = noise_profile  # (frame, data index or None, set, phase) -> flagged bins
        self.gain_profile = gain_profile
        self.cycle_data_csi = cycle_data_csi
        self.last_symbol_cells = last_symbol_cells  # the stream stops this far into its last symbol
        self.data_csi = 0
        self.cells = []
        self.fec_blocks = []
        self.sent_symbols = []      # (frame, data index, set, parity, data) of every symbol with slice data

    def _noisy(self, value):
        return clip12(value + round(self.rng.gauss(0.0, self.noise)))

    def _csi(self, bin_index, preamble):
        if self.csi_profile is not None:
            csi = self.csi_profile(bin_index, preamble, self.rng)
            if csi is not None:
                return csi
        return self.rng.randrange(128, 256)

    def _flag(self):
        return int(self.noise_flag_rate > 0 and self.rng.random() < self.noise_flag_rate)

    def _flagged_bins(self, data_index, active, phase):
        if self.noise_profile is None:
            return None
        return self.noise_profile(self.frame_number, data_index, active, phase)

    def _random_qam(self):
        levels = (-l1_code.OUTER, -l1_code.INNER, l1_code.INNER, l1_code.OUTER)
        return self.rng.choice(levels), self.rng.choice(levels)

    # PREAMBLE

    def preamble(self, frame):
        placed = {}
        if frame.supported:
            bits = l1_code.codeword_bits(frame.block, self.rng)
            placed = l1_code.preamble_cells(bits, frame.ti_mode, frame.preamble_symbols)
        if frame.header_rival is None:
            header = reed_muller.header_cells(frame.header, HEADER_LEVEL)
        else:
            header = reed_muller.tied_cells(frame.header, frame.header_rival, TIED_LEVEL, frame.header_halves)
        flagged = self._flagged_bins(None, None, None)
        for s in range(frame.preamble_symbols):
            for bin_index in range(CARRIERS):
                k = (self.window_start + bin_index) & 0xFFFF
                p = k % CARRIERS
                exact = False
                if p % 6 == 0:
                    level = PILOT_LEVEL if (p * 7 + 3) % 5 < 3 else -PILOT_LEVEL
                    re, im = level, 0
                else:
                    j = p - p // 6 - 1
                    if j < 32:
                        re, im = header[j]
                        exact = frame.header_rival is not None
                    else:
                        re, im = placed.get((s, j - 32)) or self._random_qam()
                csi = self._csi(bin_index, True)
                if not exact:
                    if csi < 16:
                        re, im = re // 16, im // 16
                    if self.gain_profile is not None:
                        gain = self.gain_profile(bin_index)
                        re, im = round(re * gain), round(im * gain)
                    re, im = self._noisy(re), self._noisy(im)
                flag = self._flag() if flagged is None else int(bin_index in flagged)
                self.cells.append(EqCell(bin_index, re, im, csi, 1, int(bin_index == 0), flag))

    # DATA SYMBOLS

    def data_symbol(self, tables, data_index, parity, carry_data):
        """One data symbol. Slice cells carry random words interleaved for the given parity."""
        active = l1_tables.derive_set(tables, *self.filled) if tables else None
        phase = data_index % 4
        carriers = None
        if active is not None and carry_data:
            count = active.counts[phase]
            data = [self.rng.getrandbits(32) for _ in range(count)]
            if self.cycle_data_csi:
                for index in range(count):
                    data[index] = (data[index] & 0xFFFFFF) | (self.data_csi << 24)
                    self.data_csi = (self.data_csi + 1) & 0xFF
            carriers = iter(orders.interleave(data, orders.mode_for(max(active.counts)), parity))
            self.sent_symbols.append((self.frame_number, data_index, active, parity, data))
        dx = 12 if tables and tables.guard_interval else 24
        notches = tuple(tables.notches) if tables else ()
        flagged = self._flagged_bins(data_index, active, phase)
        for bin_index in range(CARRIERS):
            k = (self.window_start + bin_index) & 0xFFFF
            noise_flag = self._flag() if flagged is None else int(bin_index in flagged)
            if l1_tables.is_scattered_pilot(k, dx, phase) or l1_tables.is_continual_pilot(k):
                level = PILOT_LEVEL if (k * 5 + 1) % 7 < 4 else -PILOT_LEVEL
                word = cell_word(self._noisy(level), self._noisy(0), self.rng.randrange(128, 256))
            elif l1_tables.is_notched(k, notches):
                word = cell_word(self._noisy(0), self._noisy(0), self.rng.randrange(0, 16))
            elif carriers is not None and active.slice_start <= k < active.slice_end:
                word = next(carriers)
            else:
                re, im = self._random_qam()
                word = cell_word(self._noisy(re), self._noisy(im), self._csi(bin_index, False))
            self.cells.append(EqCell(bin_index, signed12(word), signed12(word >> 12), (word >> 24) & 0xFF,
                                     0, int(bin_index == 0), noise_flag))

    # FRAMES

    def frames(self, frames, register_writes=None):
        """Sends the frames, taking each new set at the data symbol after its block
        returns, as the receiver does, so that slice data lines up with its parity."""
        register_writes = register_writes or {}
        active = None
        pending = None
        parity = 0
        self.frame_number = -1
        for frame in frames:
            self.frame_number += 1
            self.preamble(frame)
            good_block = frame.supported and not frame.fec_error
            if frame.supported and frame.data_symbols:
                self.fec_blocks.append(FecBlock(frame.block, int(frame.fec_error)))
            layout = frame.data_tables
            for data_index in range(frame.data_symbols):
                if pending is not None:
                    active, pending = pending[0], None
                    parity = 0
                    if data_index > 0:
                        # the sender changes layout with the receiver's take-over
                        layout = frame.tables
                if data_index == 0 and frame.supported:
                    if good_block and l1_tables.parse_block(frame.block) is not None:
                        offered = l1_tables.derive_set(frame.tables, self.sel_slice, self.sel_plp)
                        current = pending[0] if pending else active
                        if offered != current and (offered is not None or current is not None):
                            pending = (offered,)
                    for name, value in register_writes.get(len(self.fec_blocks), {}).items():
                        setattr(self, name, value)
                self.data_symbol(layout, data_index, parity, active is not None)
                if active is not None:
                    parity ^= 1
        if self.last_symbol_cells is not None:
            del self.cells[len(self.cells) - CARRIERS + self.last_symbol_cells:]


# TIME DE-INTERLEAVER OUTPUT

def frame_header_message(plp_id, fec_type, mod, cod, hem=0):
    return (hem << 15) | (cod << 12) | (mod << 9) | (fec_type << 8) | plp_id


def frame_cells(fec_type, mod):
    return (64800 if fec_type else 16200) // BITS_PER_CELL[mod]


class TdiBuilder:
    def __init__(self, rng, noise=40.0, level=HEADER_LEVEL):
        self.rng = rng
        self.noise = noise
        self.level = level
        self.cells = []
        self.sent_payload = []      # (plp_id, mod, cod, fec_type, words)
        self._reset = None

    def _next_marks(self):
        marks = self._marks
        self._marks = (0, 0)
        return marks

    def _put(self, word):
        frame_start, set_start = self._next_marks()
        self.cells.append(TdiCell(word, frame_start, set_start))
        if self._reset is not None:
            self.cells[-1].after_reset = 1
            self.cells[-1].lost_marks = self._reset
            self._reset = None

    def partner_reset(self, lost_marks):
        """The partner's reset before the next cell, losing the given number of set marks."""
        self._reset = lost_marks

    def header(self, message):
        for re, im in reed_muller.header_cells(message, self.level):
            re = clip12(re + round(self.rng.gauss(0.0, self.noise)))
            im = clip12(im + round(self.rng.gauss(0.0, self.noise)))
            self._put(cell_word(re, im, self.rng.getrandbits(8)))

    def tied_header(self, message, rival, halves, tweaks):
        for re, im in reed_muller.tied_cells(message, rival, TIED_LEVEL, halves, tweaks):
            self._put(cell_word(re, im, self.rng.getrandbits(8)))

    def segment(self, items, set_start=False):
        """A C2 frame of the slice: frame start on its first cell, then the items."""
        self._marks = (1, int(set_start))
        for item in items:
            kind = item[0]
            if kind in ("frame", "tied_frame"):
                _, plp_id, fec_type, mod, cod = item[:5]
                message = frame_header_message(plp_id, fec_type, mod, cod)
                if kind == "frame":
                    self.header(message)
                else:
                    self.tied_header(message, *item[5:])
                words = [self.rng.getrandbits(32) for _ in range(frame_cells(fec_type, mod))]
                for word in words:
                    self._put(word)
                self.sent_payload.append((plp_id, mod, cod, fec_type, words))
            elif kind == "bad_header":
                _, plp_id, fec_type, mod, cod, hem = item
                self.header(frame_header_message(plp_id, fec_type, mod, cod, hem))
            elif kind == "junk":
                for _ in range(item[1]):
                    self._put(self.rng.getrandbits(32))
            else:
                raise ValueError(kind)


def expected_payload(builder, plp_id):
    cells = []
    for sent_id, mod, cod, fec_type, words in builder.sent_payload:
        if sent_id != plp_id:
            continue
        for index, word in enumerate(words):
            cells.append(DmpCell(word, int(index == 0), mod, cod, fec_type))
    return cells
