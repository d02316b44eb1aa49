import random

import l1_code
import l1_tables
from l1_tables import Plp, Slice, Tables
from transmitter import Frame, TdiBuilder, Transmitter


class Case:
    def __init__(self, name, seed, window_start, sel_slice, sel_plp):
        self.name = name
        self.rng = random.Random(seed)
        self.window_start = window_start
        self.sel_slice = sel_slice
        self.sel_plp = sel_plp
        self.frames = []
        self.tdi = TdiBuilder(self.rng)
        self.checkpoint_entries = {}     # block number: [(table, entry)] or "all"
        self.final_entries = "all"
        self.register_writes = {}        # block number: {register name: value}
        self.transmitter_options = {}
        self.checks = []
        self.payload_sent_whole = True   # every selected frame reaches dmp
        self.superseding = False         # a set may find the last symbol unread
        self.noise_probes = {}           # data symbol number: clear STATUS.NOISE after reading it
        self.run_writes = {}             # data symbol number: (bin, CONTROL.RUN written there)
        self.walk_either = False         # the faster pace of the write walk decides a loss
        self.reader_held = None          # (first, last) data symbol of a tdi_out credit hold
        self.marks_held = 0              # set marks that all leave on tdi_out before the first returns
        self.revisions = ("base", "eco")

    def transmitter(self):
        return Transmitter(self.rng, self.window_start, self.sel_slice, self.sel_plp,
                           **self.transmitter_options)

    def padding(self, tables, info_bytes):
        """Random filler after the records, up to a block of info_bytes."""
        return bytes(self.rng.getrandbits(8) for _ in range(info_bytes - len(l1_tables.build_block(tables))))


def changed(tables, **fields):
    return Tables(**{**tables.__dict__, **fields})


def tied_halves(seed, pinned):
    """Soft Q values of a tied header, small enough to leave room for the I parts."""
    rng = random.Random(seed)
    halves = [rng.randrange(-40, 41) for _ in range(32)]
    for cell, value in pinned.items():
        halves[cell] = value
    return halves


# BASE

def base():
    case = Case("base", 11, 18000, 5, 9)
    tables = Tables(guard_interval=0, frame_length=80, change_counter=0x21)
    tables.slices = [
        Slice(4, 16440, 18240, [Plp(12, 0, 0, 4, 1, 0)]),
        Slice(5, 18240, 19800, [Plp(8, 0, 0, 2, 2, 0), Plp(9, 2057, 0, 4, 5, 1)]),
    ]
    tables.notches = [(25000, 24)]
    padding = case.padding(tables, 96)
    case.frames = [Frame(tables, 2, padding=padding), Frame(tables, 1, padding=padding)]
    case.transmitter_options = {"cycle_data_csi": True}

    other = ("frame", 8, 0, 2, 2)
    wanted = ("frame", 9, 0, 4, 5)
    case.tdi.segment([other, wanted, wanted, other, wanted], set_start=True)
    case.tdi.segment([other, wanted, wanted])
    return case


# WORKLOAD

FRAME_TIE = (0xCA34, tied_halves(7, {23: -112}), {27: -1})     # rival, Q halves, tweaks


def workload():
    case = Case("workload", 101, 11112, 1, 20)
    tables = Tables(guard_interval=0, frame_length=448, change_counter=5)
    tables.slices = [
        Slice(1, 11112, 14520, [Plp(10, 0, 0, 3, 2, 1), Plp(20, 1652, 0, 4, 5, 0)]),
        Slice(2, 14520, 17928, [Plp(30, 0, 1, 2, 3, 0)]),
    ]
    tables.notches = [(21000, 48)]
    case.frames = [Frame(tables, 10, padding=case.padding(tables, 300))]
    case.transmitter_options = {"noise_flag_rate": 0.03}

    # Three headers for every data symbol, 13 of the 30 frames selected to
    # keep the dmp stream short. The first frame sits before PLP_START.
    other = ("frame", 10, 0, 4, 2)
    wanted = ("frame", 20, 0, 4, 5)
    items = [("frame", 10, 0, 3, 2)]
    for group in range(10):
        items += [wanted, wanted, other] if group in (0, 3, 6) else [wanted, other, other]

    # The wanted header of the second group ties with 0xCA34 (lane 26, later in
    # the decoder's order, PLP_MOD 5). Both codewords disagree on values 25 and
    # 30, and value 27 is odd. A Q half of cell 23 at -112 makes any wrong first
    # half of value 25 favour the rival. Value 27 one lower in lanes 0 to 15, or
    # value 30 one higher in lanes 16 to 31, is enough to lose the tie.
    items[4] = ("tied_frame", 20, 0, 4, 5) + FRAME_TIE
    case.tdi.segment(items, set_start=True)
    return case


# SHORT TDI RESETS BETWEEN FRAMES

def tdi_drops():
    case = Case("tdi_drops", 102, 11112, 1, 20)
    tables = Tables(guard_interval=0, frame_length=448, change_counter=6)
    tables.slices = [
        Slice(1, 11112, 14520, [Plp(10, 0, 0, 3, 2, 1), Plp(20, 1652, 0, 4, 5, 0)]),
        Slice(2, 14520, 17928, [Plp(30, 0, 1, 2, 3, 0)]),
    ]
    case.frames = [Frame(tables, 10, padding=case.padding(tables, 300))]

    # The workload's slice, with a C2 frame on tdi_in before and after each of
    # the six short resets that the bench makes during tdi_out readouts. Each
    # carries one FEC frame of the selected PLP 20 after PLP_START.
    frame = [("frame", 10, 0, 3, 2), ("frame", 20, 0, 4, 5), ("frame", 10, 0, 4, 2)]
    case.tdi.segment(frame, set_start=True)
    for _ in range(6):
        case.tdi.partner_reset(0)
        case.tdi.segment(frame)
    return case


# SLICE ONE DX NARROWER THAN THE WINDOW

def slice_narrow():
    case = Case("slice_narrow", 202, 24000, 7, 3)
    tables = Tables(guard_interval=0, frame_length=120, change_counter=9)
    tables.slices = [
        Slice(7, 24024, 24024 + 141 * 24, [Plp(3, 0, 1, 4, 3, 0), Plp(4, 5432, 0, 1, 1, 2)]),
        Slice(8, 27408, 30000, [Plp(5, 0, 0, 0, 0, 0)]),
    ]
    padding = case.padding(tables, 100)
    # The second header ties with a rival codeword in lane 30 that comes later
    # in the decoder's order, so the decision rests on the tie rule and on
    # every correlation being exact.
    case.frames = [Frame(tables, 4, padding=padding), Frame(tables, 4, padding=padding, header_rival=0x04BC)]

    case.tdi.segment([("frame", 3, 1, 4, 3), ("frame", 4, 0, 1, 1)], set_start=True)
    case.tdi.segment([("frame", 3, 0, 2, 6)])
    return case


# SLICE WITH NOTCHES

def slice_notch():
    case = Case("slice_notch", 303, 36000, 0x21, 0x36)
    tables = Tables(guard_interval=1, frame_length=200, change_counter=0x80)
    tables.slices = [
        Slice(0x21, 36012, 36012 + 283 * 12, [Plp(5, 0, 0, 2, 1, 0), Plp(0x36, 2057, 0, 0, 4, 3)]),
        Slice(0x22, 39408, 42000, [Plp(7, 100, 1, 3, 7, 0)]),
    ]
    tables.notches = [(37000, 60), (50000, 200), (38500, 13)]
    padding = case.padding(tables, 160)
    # The second block announces sixteen notches and ends after three, so it
    # is refused after its head. Every count reads zero from then on, and the
    # slice goes on under the set in use.
    short = l1_tables.build_block(tables, num_notches=16)
    case.frames = [Frame(tables, 4, padding=padding), Frame(tables, 4, block=short)]
    case.transmitter_options = {"noise_flag_rate": 0.05}

    # The wanted PLP sits in lane 27 of the decoder, and its headers come at
    # 7/8 of the usual level, so that their peaks stay below 4096.
    case.tdi.level = 896
    wanted = ("frame", 0x36, 0, 0, 4)
    case.tdi.segment([("frame", 5, 0, 2, 1), wanted, wanted], set_start=True)
    return case


# LARGEST TABLES

# The second block selects a five-carrier slice near the top of the window.
# Its second symbol is written in H order, where the fourth cell's position
# lies 502 positions past the third's, so the fifth cell arrives before the
# walk has placed the fourth, at either pace. A symbol of fewer than 63 cells
# cannot reach 65 flagged cells, so the ECO revision's rule for cells lost to
# the walk has no effect at the ports.
NARROW_SLICE = (0x18, 51001, 51006)
NARROW_FLAGS = {3001, 3003, 3004}           # bins of the first, third and lost fourth cell


def _narrow_noise(frame, data_index, active, phase):
    return NARROW_FLAGS if frame == 1 and data_index in (1, 2) else set()


def tables_max():
    case = Case("tables_max", 404, 48000, 0x13, 0x99)
    bounds = [45600, 46560, 48480, 49440, 51408, 52800, 54000, 60000, 65520]
    tables = Tables(network_id=0xFFFF, system_id=0x8001, guard_interval=0, frame_length=1023,
                    change_counter=0xFE)
    for index in range(8):
        plps = []
        for j in range(4):
            plp_id = (index * 37 + j * 11 + 1) & 0xFF
            start = ((index * 4 + j) * 509) % 16384
            plps.append(Plp(plp_id, start, (index + j) % 2, (index + j) % 5, (index * 3 + j) % 8,
                            (index + 2 * j) % 4))
        tables.slices.append(Slice(0x11 + index, bounds[index], bounds[index + 1], plps))
    tables.slices[2].plps[1] = Plp(0x99, 0x3FFF, 1, 4, 7, 3)
    tables.notches = [(48700, 24), (49400, 100), (20000, 0xFFF), (65300, 400)]
    tables.notches += [(1000 * t + 100, 12 * t + 1) for t in range(12)]

    narrow_id, narrow_start, narrow_end = NARROW_SLICE
    slices = list(tables.slices)
    slices[3] = Slice(slices[3].slice_id, slices[3].start, narrow_start, slices[3].plps)
    slices[7] = Slice(narrow_id, narrow_start, narrow_end, slices[7].plps)
    second = changed(tables, change_counter=0xFF, slices=slices)

    # The first block gives the set of data symbol 0 of the second frame, and
    # the second block, after the selection moves to the narrow slice, that
    # of data symbol 1. The stream stops early in data symbol 3, whose start
    # ends data symbol 2.
    case.frames = [Frame(tables, 1, ti_mode=1, padding=case.padding(tables, 560)),
                   Frame(second, 4, ti_mode=0, padding=case.padding(second, 700))]
    case.register_writes = {1: {"sel_slice": narrow_id, "sel_plp": slices[7].plps[0].plp_id}}
    case.transmitter_options = {"noise_profile": _narrow_noise, "last_symbol_cells": 40}
    case.checkpoint_entries = {1: "all"}
    case.final_entries = [(0, 0), (0, 7), (1, 0), (1, 9), (1, 31), (2, 0), (2, 15)]
    return case


# L1 CHANGES

def l1_change():
    case = Case("l1_change", 505, 12000, 3, 2)
    first = Tables(guard_interval=0, frame_length=64, change_counter=0)
    first.slices = [
        Slice(3, 12240, 14160, [Plp(1, 0, 0, 4, 2, 0), Plp(2, 1382, 0, 3, 3, 1)]),
        Slice(4, 14160, 15408, [Plp(9, 0, 0, 1, 0, 0)]),
    ]
    first.notches = [(30000, 36)]
    moved = changed(first, change_counter=1, slices=[
        Slice(3, 13488, 15408, first.slices[0].plps), Slice(4, 12240, 13488, first.slices[1].plps)])

    # Seven cells at the top of the window, between two single-carrier
    # notches. The interleaved write walk falls behind the fifth and the
    # seventh cell, and the symbol after it starts while the seventh waits.
    # Nine adjacent cells would leave the walk a whole cell behind, which the
    # slice buffer reports as an overrun, so the notches space them out.
    narrow = changed(moved, change_counter=2, notches=[(30000, 36), (15403, 1), (15406, 1)], slices=[
        Slice(3, 15399, 15408, first.slices[0].plps), Slice(4, 12240, 15399, first.slices[1].plps)])
    lost = changed(first, change_counter=3)

    # Up to the third frame every new set is taken at data symbol 0 of the
    # next frame, and each frame is sent with the layout of the block before
    # it. The third frame's own block is taken at its data symbol 1. With
    # symbols at the shortest gap that take-over comes right behind the last
    # cell of data symbol 0, which slice 3 has on the top carrier. The last
    # block fails and its frame keeps the narrow set.
    case.frames = [Frame(first, 1, padding=case.padding(first, 120)),
                   Frame(moved, 1, padding=case.padding(moved, 120), data_tables=first),
                   Frame(narrow, 2, padding=case.padding(narrow, 120), data_tables=moved),
                   Frame(lost, 1, padding=case.padding(lost, 120), fec_error=True, data_tables=narrow)]

    # The fifth block puts a notch on bins 600 to 647 of slice 3. The sixth
    # moves it to bins 800 to 847 and reaches the parser while data symbol 0
    # is mapped near bin 700 (the bench delays every block to place it so),
    # which must still be mapped with the notch at bin 600. The seventh block
    # announces three notches, holds two and is refused after writing them,
    # so both of its data symbols keep the notch at bin 800.
    notched = changed(first, change_counter=4, notches=[(12600, 48)])
    notch_moved = changed(notched, change_counter=5, notches=[(12800, 48)])
    refused = changed(notch_moved, change_counter=6, notches=[(12600, 48), (13000, 48)])
    case.frames += [Frame(notched, 1, padding=case.padding(notched, 120), data_tables=narrow),
                    Frame(notch_moved, 2, padding=case.padding(notch_moved, 120), data_tables=notched),
                    Frame(refused, 2, block=l1_tables.build_block(refused, num_notches=3),
                          data_tables=notch_moved)]
    case.checkpoint_entries = {2: [(0, 0), (0, 1)], 3: [(0, 0), (2, 1), (2, 2)], 4: [(2, 2)], 6: [(2, 0)],
                             7: [(0, 0), (2, 0), (2, 1)]}
    case.checks = [_notch_move_check]
    case.superseding = True
    # The seven cells keep up with the walk only if its eight positions a cycle
    # step over the odd positions of the H order, which all lie above the
    # count. Counted over every position, as the gap figures of the
    # specification are, the walk would lose the fifth cell.
    case.walk_either = True

    other = ("frame", 1, 0, 4, 2)
    wanted = ("frame", 2, 0, 3, 3)
    case.tdi.segment([other, wanted, wanted], set_start=True)
    case.tdi.segment([other, wanted], set_start=True)
    case.tdi.segment([other, wanted, ("frame", 2, 0, 3, 5)], set_start=True)
    return case


def _notch_move_check(receiver):
    """The moved notch must change the cells of the symbol it arrives in, and
    the refused block must leave its notch records behind it."""
    window = receiver.registers.window_start
    mapped = {(frame, index): active for frame, index, active, _, _ in receiver.symbol_log}
    old_notch = [(window + 600, 48)]
    new_notch = [(window + 800, 48)]
    wanted = {(5, 0): old_notch, (5, 1): new_notch, (6, 0): new_notch, (6, 1): new_notch}
    for symbol, notches in wanted.items():
        if symbol not in mapped or list(mapped[symbol].notches) != notches:
            raise ValueError("l1_change: frame %d data symbol %d is mapped with the wrong notch" % symbol)
    block = receiver.fec_blocks[6].data
    if l1_tables.parse_block(block) is not None or not l1_tables.head_supported(block):
        raise ValueError("l1_change: the seventh block is not refused after its head")
    kept = sum(1 for k in range(window + 800, window + 848) if l1_tables.is_slice_cell(k, mapped[(5, 0)], 0))
    if kept == 0:
        raise ValueError("l1_change: the moved notch covers no cell of the slice")


# CSI CODES

BOUNDARY_CSI = (0, 15, 16, 63, 64, 127, 128, 255)


# Bin 816 holds block position 0 at this window start, and the L1 part 2
# cells of both symbols end near position 2000, so every region lies in it.

def _csi_profile(bin_index, preamble, rng):
    if not preamble:
        return None
    if 916 <= bin_index < 1116:
        return BOUNDARY_CSI[bin_index % len(BOUNDARY_CSI)]
    if 1116 <= bin_index < 1276:
        return rng.randrange(0, 16)
    if 1400 <= bin_index < 1800:
        return rng.randrange(16, 64)
    if 1800 <= bin_index < 2200:
        return rng.randrange(64, 128)
    return None


def _gain_profile(bin_index):
    return 3.0 if 2300 <= bin_index < 2500 else 1.0


def _unweighted_check(receiver):
    """Outer levels with low CSI and inner levels with high CSI must give
    amplitude bits of opposite sign, and every CSI code and both saturation
    limits must reach the stream."""
    message = receiver.header_messages[0]
    info_size, ti_mode = l1_code.header_fields(message)
    code = l1_code.CodeParameters(info_size)
    kinds = set()
    codes = set()
    for cell in range(code.cells):
        stored = receiver.store[l1_code.store_address(cell, ti_mode, code.symbols)]
        i4, q4, csi2 = stored
        codes.add(csi2)
        amplitude_llr = l1_code.demap(stored)[2]
        if abs(2 * i4 + 1) == 13 and csi2 == 1 and amplitude_llr < 0:
            kinds.add("outer_low")
        if abs(2 * i4 + 1) == 5 and csi2 == 3 and amplitude_llr > 0:
            kinds.add("inner_high")
        if 7 in (i4, q4):
            kinds.add("top")
        if -8 in (i4, q4):
            kinds.add("bottom")
    if kinds != {"outer_low", "inner_high", "top", "bottom"} or codes != {0, 1, 2, 3} or code.symbols != 2:
        raise ValueError("csi case misses a CSI code or a saturation limit")


def csi():
    case = Case("csi", 606, 6000, 9, 0x31)
    tables = Tables(guard_interval=1, frame_length=32, change_counter=3)
    tables.slices = [Slice(9, 8400, 9240, [Plp(0x31, 0, 0, 0, 0, 0)])]
    tables.notches = [(6400, 160)]
    # The data symbol only ends the preamble, and no set is in use, so the
    # stream stops 40 cells into it.
    case.frames = [Frame(tables, 1, ti_mode=1, padding=case.padding(tables, 700))]
    case.transmitter_options = {"csi_profile": _csi_profile, "gain_profile": _gain_profile,
                                "last_symbol_cells": 40}
    case.checks = [_unweighted_check]
    return case


# ERRORS

L1_TIE = (0x100, tied_halves(9, {7: 20, 8: -112, 9: 30}))      # rival, Q halves


def errors():
    case = Case("errors", 707, 30000, 0x40, 41)
    tables = Tables(guard_interval=0, frame_length=300, change_counter=0x10)
    tables.slices = [Slice(0x40, 30240, 32160, [Plp(40, 0, 0, 1, 0, 0), Plp(41, 2732, 0, 4, 5, 0),
                                                Plp(42, 4114, 1, 4, 1, 0)])]
    good = l1_tables.build_block(tables, padding=case.rng.randbytes(40))
    no_slices = l1_tables.build_block(changed(tables, change_counter=0x11, slices=[]), padding=case.rng.randbytes(40))

    # The unsupported first header ties with the supported 0x100, which comes
    # later in the decoder's order. They disagree on values 9 and 10. Value 9
    # takes the Q half of cell 7, which has bit 2 set, and the Q half of cell 8
    # is the lowest of the header, so any other Q in value 10 favours the rival.
    # The set of the second frame is taken at data symbol 0 of the third. The
    # fourth frame's block then finds the selected slice missing, so its
    # second data symbol is dropped.
    case.frames = [
        Frame(tables, 1, block=good, header=l1_code.header_message(100, 0), header_rival=L1_TIE[0],
              header_halves=L1_TIE[1]),
        Frame(tables, 1, block=good),
        Frame(tables, 1, block=no_slices),
        Frame(tables, 2, block=good),
    ]
    case.register_writes = {1: {"sel_slice": 0x77}}
    case.payload_sent_whole = False

    other = ("frame", 40, 0, 1, 0)
    wanted = ("frame", 41, 0, 4, 5)
    case.tdi.segment([other, wanted, other, ("bad_header", 41, 0, 6, 5, 0), ("junk", 500)], set_start=True)
    case.tdi.segment([other, wanted, wanted, ("bad_header", 41, 0, 4, 5, 1), ("junk", 300)])
    case.tdi.segment([other, ("frame", 42, 1, 4, 1), wanted])
    return case


# INGRESS-NOISE FLAG
# The ECO revision zeroes the CSI of flagged slice cells and sets
# STATUS.NOISE for a data symbol with more than 64 of them, which the probes
# read early in the following symbol. The case is written for that revision
# only, since the base revision's bench draws the flag at random in
# fec_stalls.

NOISE_WINDOW = 20000
NOISE_NOTCHES = ((21000, 60), (21500, 60))


def _noise_robust(bin_index):
    """A slice cell under both sets of the case in every pilot phase."""
    k = NOISE_WINDOW + bin_index
    return (20400 <= k < 22800 and k % 24 and not l1_tables.is_continual_pilot(k)
            and not l1_tables.is_notched(k, NOISE_NOTCHES))


def _noise_profile(frame, data_index, active, phase):
    every = set(range(3408))
    if data_index is None:
        return every
    if frame == 0:
        return set(range(400, 2800))
    slice_bins = [b for b in range(3408) if l1_tables.is_slice_cell(NOISE_WINDOW + b, active, phase)]
    robust = [b for b in range(3408) if _noise_robust(b)]
    step = len(slice_bins) // 65
    flagged = {
        (1, 0): set(slice_bins[-64:]) | (every - set(slice_bins)),
        (1, 1): set(slice_bins[:32] + slice_bins[-32:]),
        (1, 2): set(slice_bins[::step][:65]),
        (2, 0): set(robust[:65]),
        (2, 1): set(robust[:65]),
        (2, 2): set(robust[:65]),
    }
    return flagged[(frame, data_index)]


def noise():
    case = Case("noise", 808, NOISE_WINDOW, 6, 7)
    tables = Tables(guard_interval=0, frame_length=100, change_counter=0x40)
    tables.slices = [Slice(6, 20400, 22800, [Plp(7, 0, 0, 2, 1, 0)]),
                     Slice(7, 22800, 23400, [Plp(8, 0, 0, 2, 1, 0)])]
    tables.notches = [NOISE_NOTCHES[0]]
    moved = changed(tables, change_counter=0x41, notches=[NOISE_NOTCHES[1]])

    # Data symbols in order, each with its flagged cells:
    #   1  no active set yet, 2,400 flagged carriers of the slice's span
    #   2  the last 64 slice cells, every pilot, notched and outside carrier
    #   3  the first 32 and the last 32 slice cells
    #   4  65 slice cells spread over the symbol
    #   5  65 slice cells, superseded by the set that the third block brings
    #   6  65 slice cells, first symbol under that set
    #   7  65 slice cells while RUN is 0, written to 0 at bin 3000 of symbol 6
    # Every preamble cell is flagged.
    case.frames = [Frame(tables, 1, padding=case.padding(tables, 120)),
                   Frame(tables, 3, padding=case.padding(tables, 120)),
                   Frame(moved, 3, padding=case.padding(moved, 120), data_tables=tables)]
    case.transmitter_options = {"noise_profile": _noise_profile}
    case.noise_probes = {2: False, 3: False, 4: False, 5: True, 6: True, 7: True}
    case.run_writes = {6: (3000, 0)}
    case.revisions = ("eco",)
    case.superseding = True
    return case


# SET CHANGES WITHIN THE DE-INTERLEAVER'S DELAY

# Three PLPs of one slice, each FEC frame 1,382 cells with its header.
SET_PLPS = [Plp(21, 0, 0, 4, 2, 0), Plp(22, 1382, 0, 4, 3, 0), Plp(23, 2764, 0, 4, 4, 0)]


def _set_frames(plps):
    return [("frame", plp.plp_id, plp.fec_type, plp.mod, plp.cod) for plp in plps]


def set_changes():
    case = Case("set_changes", 909, 12000, 3, 22)
    tables = Tables(guard_interval=0, frame_length=64, change_counter=0x30)
    tables.slices = [Slice(3, 12240, 14160, SET_PLPS)]
    padding = case.padding(tables, 120)

    # SEL_PLP moves after every block, so the sets of PLPs 22, 23, 21 and 22
    # are taken at data symbols 2 to 5, one a C2 frame. The bench returns each
    # set mark 100,000 to 140,000 cycles after it left, by which time up to
    # three sets wait for their marks. The fifth block's set is never taken.
    case.frames = [Frame(tables, 1, padding=padding) for _ in range(5)]
    case.register_writes = {1: {"sel_plp": 23}, 2: {"sel_plp": 21}, 3: {"sel_plp": 22}, 4: {"sel_plp": 23}}
    case.payload_sent_whole = False
    for _ in range(4):
        case.tdi.segment(_set_frames(SET_PLPS), set_start=True)
    return case


# A SET MARK LOST IN THE PARTNER'S RESET

def set_mark_lost():
    case = Case("set_mark_lost", 910, 12000, 3, 21)
    tables = Tables(guard_interval=0, frame_length=64, change_counter=0x31)
    plps = SET_PLPS[:2]
    tables.slices = [Slice(3, 12240, 14160, plps)]
    padding = case.padding(tables, 120)

    # PLP 21's set is taken at data symbol 1 of the first frame and PLP 22's at
    # data symbol 1 of the second. The first frame's four data symbols let the
    # first set mark return before the second set is offered. The bench resets
    # the tdi partner after the second set mark has left, so it never returns,
    # and PLP 22's frames follow on tdi_in without one.
    case.frames = [Frame(tables, 4, padding=padding), Frame(tables, 2, padding=padding),
                   Frame(tables, 1, padding=padding)]
    case.register_writes = {1: {"sel_plp": 22}}
    case.payload_sent_whole = False
    case.tdi.segment(_set_frames(plps) * 2, set_start=True)
    case.tdi.partner_reset(1)
    case.tdi.segment(_set_frames(plps) * 2)
    case.tdi.segment(_set_frames(plps) * 2)
    return case


def set_mark_ahead():
    case = Case("set_mark_ahead", 911, 12000, 3, 22)
    tables = Tables(guard_interval=0, frame_length=64, change_counter=0x32)
    tables.slices = [Slice(3, 12240, 14160, SET_PLPS)]
    padding = case.padding(tables, 120)

    # As in set_changes, the sets of PLPs 22, 23, 21 and 22 are taken at data
    # symbols 2 to 5. The bench resets the tdi partner while data symbol 3, the
    # first under PLP 23's set, is written. PLP 22's set mark is lost in the
    # partner, and PLP 23's leaves after the reset, so its set waits on.
    case.frames = [Frame(tables, 1, padding=padding) for _ in range(5)]
    case.register_writes = {1: {"sel_plp": 23}, 2: {"sel_plp": 21}, 3: {"sel_plp": 22}, 4: {"sel_plp": 23}}
    case.payload_sent_whole = False
    case.tdi.partner_reset(1)
    for _ in range(3):
        case.tdi.segment(_set_frames(SET_PLPS), set_start=True)
    return case


# A SET TAKEN WHILE TWO SYMBOLS WAIT

def set_behind_waiting():
    case = Case("set_behind_waiting", 912, 12000, 3, 21)
    tables = Tables(guard_interval=0, frame_length=64, change_counter=0x33)
    tables.slices = [Slice(3, 12240, 14160, SET_PLPS)]
    padding = case.padding(tables, 120)

    # PLP 21's set is taken at data symbol 2 and PLP 22's at data symbol 5,
    # data symbol 1 of the second frame. The bench grants no tdi_out credit
    # until data symbol 5 is written, so symbol 2 stays with the reader and
    # symbols 3 and 4 wait behind it when PLP 22's set is taken. All three
    # leave as zero cells marked bad, and PLP 22's first symbol, the third
    # one waiting, follows them whole.
    case.frames = [Frame(tables, 3, padding=padding), Frame(tables, 2, padding=padding)]
    case.register_writes = {1: {"sel_plp": 22}}
    case.reader_held = (2, 5)
    case.payload_sent_whole = False
    case.tdi.segment(_set_frames(SET_PLPS), set_start=True)
    case.tdi.segment(_set_frames(SET_PLPS), set_start=True)
    return case


# THREE SET MARKS LOST AT ONCE

def set_marks_dropped():
    case = Case("set_marks_dropped", 915, 12000, 3, 22)
    tables = Tables(guard_interval=0, frame_length=64, change_counter=0x36)
    tables.slices = [Slice(3, 12240, 14160, SET_PLPS)]
    padding = case.padding(tables, 120)

    # As in set_changes, the sets of PLPs 22, 23, 21 and 22 are taken at data
    # symbols 2 to 5. No set mark returns before the bench resets the tdi
    # partner, while data symbol 5 is written, so the first three are lost and
    # taken at once. The tracker follows PLP 21 until the fourth mark returns.
    case.frames = [Frame(tables, 1, padding=padding) for _ in range(5)]
    case.register_writes = {1: {"sel_plp": 23}, 2: {"sel_plp": 21}, 3: {"sel_plp": 22}, 4: {"sel_plp": 23}}
    case.payload_sent_whole = False
    case.tdi.partner_reset(3)
    case.tdi.segment(_set_frames(SET_PLPS))
    case.tdi.segment(_set_frames(SET_PLPS), set_start=True)
    return case


# A SET MARK IN THE SLICE BUFFER'S TOKEN REGISTER

def set_mark_token():
    case = Case("set_mark_token", 914, 12000, 3, 21)
    tables = Tables(guard_interval=0, frame_length=64, change_counter=0x35)
    tables.slices = [Slice(3, 12240, 14160, SET_PLPS)]
    padding = case.padding(tables, 120)

    # PLP 21's set is taken at data symbol 2 and PLP 22's at data symbol 4.
    # The bench resets the tdi partner from late in data symbol 3 until after
    # data symbol 4 has started, so PLP 22's set mark enters the slice buffer
    # while the link is down. It leaves after the reset, and the frames before
    # it on tdi_in are still tracked under PLP 21's set.
    case.frames = [Frame(tables, 2, padding=padding), Frame(tables, 2, padding=padding)]
    case.register_writes = {1: {"sel_plp": 22}}
    case.payload_sent_whole = False
    case.tdi.segment(_set_frames(SET_PLPS), set_start=True)
    case.tdi.partner_reset(0)
    case.tdi.segment(_set_frames(SET_PLPS))
    case.tdi.segment(_set_frames(SET_PLPS), set_start=True)
    return case


# A FIFTH SET WHILE FOUR WAIT

def fifth_set():
    case = Case("fifth_set", 913, 12000, 3, 22)
    tables = Tables(guard_interval=0, frame_length=64, change_counter=0x34)
    tables.slices = [Slice(3, 12240, 14160, SET_PLPS)]
    padding = case.padding(tables, 120)

    # The sets of PLPs 22, 23, 21, 22 and 23 are taken at data symbols 2 to 6,
    # one a C2 frame, and the bench holds the first set mark on tdi_in until
    # all five have left on tdi_out. PLP 23's second set replaces PLP 22's
    # second, so the fourth mark brings PLP 23 and the fifth finds no set.
    case.frames = [Frame(tables, 1, padding=padding) for _ in range(6)]
    case.register_writes = {1: {"sel_plp": 23}, 2: {"sel_plp": 21}, 3: {"sel_plp": 22}, 4: {"sel_plp": 23}}
    case.marks_held = 5
    case.payload_sent_whole = False
    for _ in range(5):
        case.tdi.segment(_set_frames(SET_PLPS), set_start=True)
    return case


ALL = [base, workload, tdi_drops, slice_narrow, slice_notch, tables_max, l1_change, csi, errors, noise, set_changes,
       set_mark_lost, set_mark_ahead, set_behind_waiting, fifth_set,
       set_mark_token, set_marks_dropped]
