from dataclasses import dataclass

import l1_code
import l1_tables
import orders
import reed_muller

EQ_CELL_CYCLES = 9
READ_MARGIN = 64
CARRIERS = 3408

# write walk
WALK_POSITIONS = 8          # positions of the order tested per cycle
WALK_SAFE_COUNT = 63        # no gap of more than 72 positions from this count up
WALK_MARGIN = 3             # cycles between a placement and the next cell, either way

# CONTROL writes in the middle of a data symbol
RUN_WRITE_MARGIN = 16       # bins after the last slice cell
RUN_WRITE_LATEST = 3343     # bin, so that the write lands before the next symbol

# status bits
L1_FEC_ERROR = 0x01
L1_UNSUPPORTED = 0x02
SLICE_OVERRUN = 0x04
HEADER_ERROR = 0x08
NOISE = 0x10                # ECO revision only
SET_MISSING = 0x20
SET_CHANGED = 0x40
SET_STATUS_BITS = SET_MISSING | SET_CHANGED
CHECKPOINT_CLEAR = L1_FEC_ERROR | L1_UNSUPPORTED
NOISE_LIMIT = 64            # flagged cells a symbol may have without setting NOISE
NOISE_PROBE_BINS = 400      # bins of a probed symbol that pass before its probe ends

BITS_PER_CELL = {0: 4, 1: 6, 2: 8, 3: 10, 4: 12}

SET_QUEUE = 4               # sets the tracker keeps on their way

VERSION = {"base": 0x01, "eco": 0x02}


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def cell_word(re, im, csi):
    return ((csi & 0xFF) << 24) | ((im & 0xFFF) << 12) | (re & 0xFFF)


@dataclass
class EqCell:
    bin: int
    re: int
    im: int
    csi: int
    preamble: int
    symbol_start: int
    noise: int = 0

    def word(self):
        return ((self.noise << 46) | (self.preamble << 45) | (self.symbol_start << 44)
                | (self.bin << 32) | cell_word(self.re, self.im, self.csi))


@dataclass
class TdoCell:
    cell: int
    symbol_start: int = 0
    frame_start: int = 0
    set_start: int = 0
    bad: int = 0
    unknown: int = 0        # the specification leaves the data open, marks are compared

    def word(self):
        return ((self.unknown << 36) | (self.bad << 35) | (self.set_start << 34) | (self.frame_start << 33)
                | (self.symbol_start << 32) | self.cell)


@dataclass
class TdiCell:
    cell: int
    frame_start: int = 0
    set_start: int = 0
    header_last: int = 0
    after_reset: int = 0    # the partner's reset comes first
    lost_marks: int = 0     # set marks lost in that reset

    def word(self):
        return ((self.after_reset << 35) | (self.header_last << 34) | (self.set_start << 33)
                | (self.frame_start << 32) | self.cell)


@dataclass
class DmpCell:
    cell: int
    frame_start: int
    mod: int
    cod: int
    fec_type: int

    def word(self):
        return ((self.fec_type << 39) | (self.cod << 36) | (self.mod << 33)
                | (self.frame_start << 32) | self.cell)


@dataclass
class FecBlock:
    data: bytes
    error: int = 0


@dataclass
class Registers:
    window_start: int = 0
    sel_slice: int = 0
    sel_plp: int = 0
    run: int = 0


@dataclass
class Snapshot:
    """Register view of the L1 side after one returned FEC block."""
    status: int
    l1_valid: int
    l1_valid_known: int
    change_counter: int
    num_slices: int
    num_plps: int
    num_notches: int
    l1_count: int
    entries: dict


def symbols_of(cells):
    symbol = []
    for cell in cells:
        if cell.symbol_start and symbol:
            yield symbol
            symbol = []
        symbol.append(cell)
    if symbol:
        yield symbol


def walk_losses(indices, bins, positions):
    """First write lost by a walk that tests the given number of order positions
    a cycle, the cell for write w arriving at bin bins[w] and wanting position
    indices[w], or None. Also tells whether a placement came within the margin
    of the next cell's arrival before that."""
    placed = 0
    close = False
    for write, index in enumerate(indices):
        previous = indices[write - 1] if write else 0
        placed = max(placed + -(-(index - previous) // positions), bins[write] * EQ_CELL_CYCLES)
        if write + 1 < len(bins):
            following = bins[write + 1] * EQ_CELL_CYCLES
            close = close or abs(following - placed) < WALK_MARGIN
            if following < placed:
                return write, close
    return None, close


class Receiver:
    def __init__(self, registers, superseding=False, revision="base", noise_probes=None, run_writes=None,
                 walk_either=False, reader_held=None, marks_held=0):
        self.registers = registers
        self.superseding = superseding      # sets may be taken before the old symbol is read
        self.eco = revision == "eco"
        self.version = VERSION[revision]
        self.noise_probes = noise_probes or {}  # data symbol number: clear NOISE after the read
        self.run_writes = run_writes or {}      # data symbol number: (bin, CONTROL.RUN written there)
        self.walk_either = walk_either          # the walk's pace decides a loss, and the faster pace is taken
        self.reader_held = reader_held          # (first, last) data symbols of a tdi_out credit hold
        self.held_start = None                  # tdo index of the first symbol finished during the hold
        self.marks_held = marks_held            # set marks that all leave before the first returns
        self.events = []            # ("block", snapshot index), ("probe", symbol, NOISE, clear) and
                                    # ("run", symbol, bin, value) in time order

        # preamble side
        self.store = [None] * l1_code.STORE_CELLS
        self.header_cells = {}
        self.header_message = None
        self.preamble_index = -1
        self.frame_number = -1
        self.streamed = True
        self.llr_streams = []
        self.header_messages = []

        # parser side
        self.tables = None
        self.l1_valid = 0
        self.l1_count = 0
        self.status = 0
        self.offered = None         # (set or None) waiting for the next data symbol
        self.derived = None
        self.snapshots = []

        # mapper and slice buffer
        self.active = None
        self.set_takeovers = []
        self.data_index = -1
        self.data_symbols = 0
        self.parity = 0
        self.first_under_set = False
        self.previous_data = None   # (count, last bin with a slice cell)
        self.tdo = []
        self.symbol_log = []        # (frame, data index, set, parity, output) of every mapped symbol

        # tracker
        self.tracker_set = None
        self.tracker_locked = False
        self.header_count = 0
        self.dmp = []
        self.frame_headers = []
        self.header_ends = []       # tdi_in cell index of every decoded header's last cell

    # EQ STREAM

    def run_eq(self, cells, fec_blocks, register_writes=None):
        self.register_writes = register_writes or {}
        self.fec_blocks = list(fec_blocks)
        self.blocks_used = 0
        previous_preamble = False
        for symbol in symbols_of(cells):
            preamble = symbol[0].preamble
            if preamble:
                self.previous_data = None
                if not previous_preamble:
                    self._preamble_start()
                else:
                    self.preamble_index += 1
                self._preamble_symbol(symbol)
            else:
                self.data_index = 0 if previous_preamble else self.data_index + 1
                self._data_symbol(symbol, previous_preamble)
            previous_preamble = preamble
        if self.blocks_used != len(self.fec_blocks):
            raise ValueError("%d FEC blocks given, %d codewords sent" % (len(self.fec_blocks), self.blocks_used))

    def _carrier(self, bin_index):
        return (self.registers.window_start + bin_index) & 0xFFFF

    # PREAMBLE

    def _preamble_start(self):
        self.frame_number += 1
        self.preamble_index = 0
        self.header_cells = {}
        self.header_message = None
        self.streamed = False

    def _preamble_symbol(self, symbol):
        s = self.preamble_index
        for cell in symbol:
            p = self._carrier(cell.bin) % l1_tables.BLOCK_CARRIERS
            if p % 6 == 0:
                continue
            j = p - p // 6 - 1
            if j < 32:
                if s == 0:
                    self.header_cells[j] = (cell.re, cell.im)
                continue
            address = s * l1_code.SLOTS + j - 32
            if address < l1_code.STORE_CELLS:
                self.store[address] = l1_code.store_cell(cell.re, cell.im, cell.csi)

        if s == 0 and len(self.header_cells) == 32 and self.header_message is None:
            re = [self.header_cells[j][0] for j in range(32)]
            im = [self.header_cells[j][1] for j in range(32)]
            self.header_message = reed_muller.decode_cells(re, im)
            self.header_messages.append(self.header_message)
            if not l1_code.header_supported(self.header_message):
                self.status |= L1_UNSUPPORTED

    def _preamble_done(self):
        if self.streamed or self.header_message is None:
            return
        self.streamed = True
        if not l1_code.header_supported(self.header_message):
            return
        llrs = l1_code.llr_stream(self.header_message, self.store)
        self.llr_streams.append(l1_code.beats(llrs))
        if self.blocks_used >= len(self.fec_blocks):
            raise ValueError("no FEC block for codeword %d" % self.blocks_used)
        block = self.fec_blocks[self.blocks_used]
        self.blocks_used += 1
        self._parse(block)

    # PARSER

    def _parse(self, block):
        if block.error:
            self.status |= L1_FEC_ERROR
        else:
            tables = l1_tables.parse_block(block.data)
            if tables is None:
                self.status |= L1_UNSUPPORTED
                if l1_tables.head_supported(block.data):
                    # records were already written over the single table copy
                    self.tables = l1_tables.Tables(change_counter=self.tables.change_counter if self.tables else 0)
                    self.l1_valid = 0
            else:
                self.tables = tables
                self.l1_valid = 1
                self.l1_count = (self.l1_count + 1) & 0xFF
                derived = l1_tables.derive_set(tables, self.registers.sel_slice, self.registers.sel_plp)
                current = self.offered[0] if self.offered else self.active
                if derived is None:
                    # no offer: the set is only invalidated, from the next data symbol on
                    self.status |= SET_MISSING
                    if current is not None:
                        self.offered = (None,)
                elif derived != current:
                    self.offered = (derived,)
                    self.status |= SET_CHANGED
                self.derived = derived
        self.snapshots.append(self._snapshot(block))
        self.events.append(("block", len(self.snapshots) - 1))
        self.status &= ~CHECKPOINT_CLEAR
        for name, value in self.register_writes.get(len(self.snapshots), {}).items():
            setattr(self.registers, name, value)

    def _snapshot(self, block):
        tables = self.tables or l1_tables.Tables(change_counter=0)
        # A block refused in its head leaves L1_VALID as it was.
        known = block.error or l1_tables.head_supported(block.data)
        return Snapshot(self.status, self.l1_valid, int(bool(known)), tables.change_counter,
                        len(tables.slices), l1_tables.total_plps(tables), len(tables.notches),
                        self.l1_count, l1_tables.table_entries(tables))

    # DATA SYMBOLS

    def _data_symbol(self, symbol, after_preamble):
        self.data_symbols += 1
        if self.data_symbols in self.noise_probes:
            self._probe(symbol)

        if not self.registers.run:
            # RUN at 0 drops every cell. Set take-over and the codeword's start
            # at such a symbol are left out of the cases.
            if self.offered is not None or after_preamble:
                raise ValueError("data symbol %d starts a set or a codeword while RUN is 0" % self.data_symbols)
            self.previous_data = None
            return

        if self._held(self.data_symbols) == "last":
            self._supersede_held()
        elif self.offered is not None:
            self._check_buffer_empty()
        if self.offered is not None:
            self.active = self.offered[0]
            self.offered = None
            self.parity = 0
            self.first_under_set = True
            if self.active is not None:
                self.set_takeovers.append(self.active)

        # The codeword leaves at this symbol start, so its set waits for the next one.
        if after_preamble:
            self._preamble_done()

        active = self.active
        if active is None:
            self.previous_data = None
            self._run_write(None)
            return

        phase = self.data_index % 4
        cells = [cell for cell in symbol if l1_tables.is_slice_cell(self._carrier(cell.bin), active, phase)]
        count = active.counts[phase]
        if len(symbol) < CARRIERS:
            # The last symbol of a case may stop before its slice. It is never
            # complete, so it never leaves.
            if cells or self.data_symbols in self.run_writes:
                raise ValueError("data symbol %d stops inside its slice" % self.data_symbols)
            return
        if len(cells) != count:
            raise ValueError("slice outside the window: %d cells for a count of %d" % (len(cells), count))
        self._run_write(cells[-1].bin)

        size = orders.mode_for(max(active.counts))
        write_order = orders.write_order(size, count, self.parity)
        lost = self._walk(size, count, [cell.bin for cell in cells])
        memory = [None] * count
        written = cells if lost is None else cells[:lost]
        for cell, address in zip(written, write_order):
            csi = 0 if self.eco and cell.noise else cell.csi
            memory[address] = cell_word(cell.re, cell.im, csi)
        flagged = sum(cell.noise for cell in written)
        if lost is not None:
            # A symbol that lost a cell to the write walk leaves marked bad with
            # its full count. From the first lost cell on, the positions of the
            # later cells and the data left at the positions never written
            # depend on the walk's pace, so there only the marks are compared.
            # The checkpoint of a block returned in this symbol could see the
            # overrun or not, so such a symbol never follows a preamble.
            self.status |= SLICE_OVERRUN
            if after_preamble:
                raise ValueError("data symbol %d loses a cell while its block is returned" % self.data_symbols)
        if self.eco and flagged > NOISE_LIMIT:
            self.status |= NOISE

        held = self._held(self.data_symbols)
        if held == "first":
            self.held_start = len(self.tdo)
        elif held == "later":
            # The writer passes the reader, which waits for a credit.
            self.status |= SLICE_OVERRUN
        output = [memory[address] for address in orders.read_order(size, count, self.parity)]
        for index, word in enumerate(output):
            first = index == 0
            self.tdo.append(TdoCell(word or 0, symbol_start=int(first),
                                    frame_start=int(first and self.data_index == 0),
                                    set_start=int(first and self.first_under_set),
                                    bad=int(lost is not None), unknown=int(word is None)))
        if lost is None:
            self.symbol_log.append((self.frame_number, self.data_index, active, self.parity, output))
        self.first_under_set = False
        self.parity ^= 1
        self.previous_data = (count, cells[-1].bin)

    def _walk(self, size, count, bins):
        """First write lost to the walk, or None. The linear order has no gaps.
        The specification counts its gaps in positions of the whole order, but
        with a count of at most half the mode every odd position lies above the
        count, and a walk that steps over those tests 16 positions a cycle. A
        loss is predicted only where both paces give it."""
        if self.parity == 0 or count >= WALK_SAFE_COUNT:
            return None
        order = orders.h_order(size)
        indices = [index for index, address in enumerate(order) if address < count]
        slow, slow_close = walk_losses(indices, bins, WALK_POSITIONS)
        fast_positions = 2 * WALK_POSITIONS if count <= size // 2 else WALK_POSITIONS
        fast, fast_close = walk_losses(indices, bins, fast_positions)
        if fast_close or (not self.walk_either and (slow_close or slow != fast)):
            raise ValueError("data symbol %d: whether the write walk loses a cell depends on its pace"
                             % self.data_symbols)
        return fast

    def _run_write(self, last_slice_bin):
        """A CONTROL write in this symbol, after its last slice cell, takes
        effect from the next symbol on."""
        if self.data_symbols not in self.run_writes:
            return
        bin_index, value = self.run_writes[self.data_symbols]
        earliest = 0 if last_slice_bin is None else last_slice_bin + RUN_WRITE_MARGIN
        if not earliest <= bin_index <= RUN_WRITE_LATEST:
            raise ValueError("CONTROL write at bin %d of data symbol %d" % (bin_index, self.data_symbols))
        self.events.append(("run", self.data_symbols, bin_index, value))
        self.registers.run = value

    def _probe(self, symbol):
        """A STATUS read early in a data symbol, which sees NOISE as the symbols
        before it left it. The symbol's own flagged cells must come later."""
        if not self.snapshots:
            raise ValueError("noise probe at data symbol %d comes before the first block" % self.data_symbols)
        active = self.offered[0] if self.offered else self.active
        early = sum(1 for cell in symbol[:NOISE_PROBE_BINS] if cell.noise and active is not None
                    and l1_tables.is_slice_cell(self._carrier(cell.bin), active, self.data_index % 4))
        if early > NOISE_LIMIT:
            raise ValueError("data symbol %d sets NOISE before its probe" % self.data_symbols)
        clear = self.noise_probes[self.data_symbols]
        self.events.append(("probe", self.data_symbols, int(bool(self.status & NOISE)), clear))
        if clear:
            self.status &= ~NOISE

    def _held(self, number):
        """Where data symbol number lies in the tdi_out credit hold: "first" and
        "later" for the symbols written while no credit is granted, "last" for
        the symbol whose new set supersedes them, None outside the hold."""
        if self.reader_held is None:
            return None
        first, last = self.reader_held
        if number == last:
            return "last"
        if first <= number < last:
            return "first" if number == first else "later"
        return None

    def _supersede_held(self):
        """Every symbol finished during the hold is still unread when the new set
        is taken, so all of its cells leave as zero cells marked bad."""
        first, last = self.reader_held
        if self.offered is None or self.held_start is None or not 3 <= last - first <= 5:
            raise ValueError("the credit hold must end at a new set with two to four symbols waiting")
        for index in range(self.held_start, len(self.tdo)):
            cell = self.tdo[index]
            self.tdo[index] = TdoCell(0, cell.symbol_start, cell.frame_start, cell.set_start, bad=1)

    def _check_buffer_empty(self):
        """A set change drops unread cells of the old set, which depends on timing,
        so every case must leave the reader enough time to finish first."""
        if self.previous_data is None or self.superseding:
            return
        count, last_bin = self.previous_data
        cycles = (l1_tables.BLOCK_CARRIERS - 1 - last_bin) * EQ_CELL_CYCLES
        if cycles < 2 * (count + READ_MARGIN):
            raise ValueError("set change while the previous symbol may still be read out")

    # TRACKER

    def tracker_takes(self):
        """The set that each returning set mark hands the tracker, in order, or
        None where the mark finds no set waiting. Of the marks that are all on
        their way at once, a fifth replaces the newest waiting set, so the
        tracker takes it at the fourth mark and nothing at the fifth."""
        held = self.set_takeovers[:self.marks_held]
        kept = held[:SET_QUEUE - 1] + held[-1:] if len(held) > SET_QUEUE else held
        if len(held) > SET_QUEUE + 1:
            raise ValueError("more than five set marks on their way at once")
        return kept + [None] * (len(held) - len(kept)) + self.set_takeovers[self.marks_held:]

    def _take_set(self, takeovers, position):
        taken = next(takeovers, False)
        if taken is False:
            raise ValueError("tdi_in set mark before cell %d has no set taken by the mapper" % position)
        if taken is not None:
            self.tracker_set = taken

    def run_tdi(self, cells):
        takeovers = iter(self.tracker_takes())
        skip = 0
        header = []
        payload_left = 0
        frame = None
        for position, cell in enumerate(cells):
            if cell.after_reset:
                # The link drop unlocks the tracker, and the sets of the lost marks are taken at once.
                for _ in range(cell.lost_marks):
                    self._take_set(takeovers, position)
                self.tracker_locked = False
            if cell.set_start:
                self._take_set(takeovers, position)
                self.tracker_locked = False
            if not self.tracker_locked:
                if not cell.frame_start or self.tracker_set is None:
                    continue
                self.tracker_locked = True
                skip = self.tracker_set.plp_start
                header = []
                payload_left = 0
            if skip:
                skip -= 1
                continue
            if payload_left:
                if frame["selected"]:
                    self.dmp.append(DmpCell(cell.cell, int(frame["first"]), frame["mod"],
                                            frame["cod"], frame["fec_type"]))
                    frame["first"] = False
                payload_left -= 1
                continue

            header.append(cell.cell)
            if len(header) < 32:
                continue
            re = [signed12(word) for word in header]
            im = [signed12(word >> 12) for word in header]
            header = []
            self.header_ends.append(position)
            message = reed_muller.decode_cells(re, im)
            self.header_count = (self.header_count + 1) & 0xFF
            self.frame_headers.append(message)
            plp_id = message & 0xFF
            fec_type = (message >> 8) & 1
            mod = (message >> 9) & 7
            cod = (message >> 12) & 7
            hem = message >> 15
            if hem or mod not in BITS_PER_CELL:
                self.status |= HEADER_ERROR
                self.tracker_locked = False
                continue
            payload_left = (64800 if fec_type else 16200) // BITS_PER_CELL[mod]
            frame = {"selected": plp_id == self.tracker_set.plp_id, "first": True,
                     "mod": mod, "cod": cod, "fec_type": fec_type}

    # FINAL REGISTER VIEW

    def final_registers(self):
        tables = self.tables
        state = 0x38 | self.l1_valid
        if self.derived is not None:
            state |= 2
        if self.tracker_locked:
            state |= 4
        values = {
            0x00: 0xC2,
            0x01: self.version,
            0x02: self.registers.run,
            0x03: self.registers.window_start & 0xFF,
            0x04: self.registers.window_start >> 8,
            0x05: self.registers.sel_slice,
            0x06: self.registers.sel_plp,
            0x07: self.status,
            0x08: state,
            0x09: tables.change_counter if tables else 0,
            0x0A: len(tables.slices) if tables else 0,
            0x0B: l1_tables.total_plps(tables) if tables else 0,
            0x0C: len(tables.notches) if tables else 0,
            0x0D: self.header_count,
            0x0E: self.l1_count,
        }
        entries = l1_tables.table_entries(tables) if tables else {}
        return values, entries
