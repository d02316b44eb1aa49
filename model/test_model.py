import os
import random
import sys
import unittest
from concurrent.futures import ProcessPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import l1_code  # noqa: E402
import l1_tables  # noqa: E402
import l1d_model  # noqa: E402
import orders  # noqa: E402
import reed_muller  # noqa: E402
import receiver  # noqa: E402

WORKERS = 4


def _decode_range(first, last):
    wrong = []
    for message in range(first, last):
        cells = reed_muller.header_cells(message, 1024)
        decoded = reed_muller.decode_cells([c[0] for c in cells], [c[1] for c in cells])
        if decoded != message:
            wrong.append(message)
    return wrong


def _differences(first, second):
    """Mismatching positions, counted so that a failure prints no long diff."""
    return abs(len(first) - len(second)) + sum(a != b for a, b in zip(first, second))


def _brute_force(combined):
    best = None
    for q in range(1024):
        for l in range(32):
            code = reed_muller.encode((q << 6) | (l << 1))
            w = sum(y if bit == 0 else -y for y, bit in zip(combined, code))
            if best is None or abs(w) > abs(best[2]):
                best = (q, l, w)
    q, l, w = best
    return (q << 6) | (l << 1) | (1 if w < 0 else 0)


class AddressOrders(unittest.TestCase):
    def test_h_is_a_permutation(self):
        for size in (1024, 2048, 4096):
            self.assertEqual(_differences(sorted(orders.h_order(size)), list(range(size))), 0)

    def test_filtered_orders_are_permutations(self):
        for size, counts in ((1024, (1, 700, 1023, 1024)), (2048, (1025, 1859, 2048)),
                             (4096, (2049, 3255, 3361, 4096))):
            for count in counts:
                for parity in (0, 1):
                    for order in (orders.read_order, orders.write_order):
                        self.assertEqual(_differences(sorted(order(size, count, parity)), list(range(count))), 0)

    def test_read_order_is_next_write_order(self):
        for parity in (0, 1):
            self.assertEqual(_differences(orders.read_order(2048, 1500, parity),
                                          orders.write_order(2048, 1500, 1 - parity)), 0)

    def test_deinterleaver_returns_transmitter_order(self):
        rng = random.Random(1)
        for size, count in ((1024, 880), (2048, 1895), (4096, 3361)):
            for parity in (0, 1):
                data = [rng.getrandbits(32) for _ in range(count)]
                carriers = orders.interleave(data, size, parity)
                self.assertNotEqual(carriers, data)
                self.assertEqual(_differences(orders.deinterleave(carriers, size, parity), data), 0)


class ReedMuller(unittest.TestCase):
    def test_every_message_without_noise(self):
        step = 65536 // (4 * WORKERS)
        with ProcessPoolExecutor(max_workers=WORKERS) as pool:
            results = pool.map(_decode_range, range(0, 65536, step), range(step, 65536 + step, step))
            wrong = [message for chunk in results for message in chunk]
        self.assertEqual(wrong, [])

    def test_packed_decoder_matches_plain_one(self):
        rng = random.Random(2)
        inputs = [[0] * 32, [1] + [0] * 31, [-256] * 32, [254] * 32]
        inputs += [[rng.randint(-256, 254) for _ in range(32)] for _ in range(20)]
        inputs += [[rng.choice((0, 0, 0, 1, -1, 2)) for _ in range(32)] for _ in range(20)]
        for combined in inputs:
            self.assertEqual(reed_muller.decode(combined), reed_muller.decode_reference(combined))

    def test_tie_rule_against_definition(self):
        for combined in ([0] * 32, [0] * 5 + [3] + [0] * 26, [2, -2] + [0] * 30):
            self.assertEqual(reed_muller.decode(combined), _brute_force(combined))
        self.assertEqual(reed_muller.decode([0] * 32), 0)

    def test_tied_header_goes_to_the_earlier_word(self):
        first, later = 0x0320, 0x04BC
        cells = reed_muller.tied_cells(first, later, 640)
        self.assertEqual(cells, reed_muller.tied_cells(later, first, 640))
        combined = reed_muller.combine([c[0] for c in cells], [c[1] for c in cells])
        self.assertEqual(reed_muller.decode(combined), first)
        self.assertEqual(_brute_force(combined), first)

    def test_scrambled_copy_combines(self):
        cells = reed_muller.header_cells(0xA5C3, 1024)
        combined = reed_muller.combine([c[0] for c in cells], [c[1] for c in cells])
        code = reed_muller.encode(0xA5C3)
        self.assertEqual(combined, [-128 if bit else 128 for bit in code])


def _decode_by_unit(low_lanes, high_lanes):
    """Decision when lanes 0 to 15 and lanes 16 to 31 see different values."""
    best = -1
    message = None
    for q in range(1024):
        row = reed_muller.correlations(low_lanes, q)[:16] + reed_muller.correlations(high_lanes, q)[16:]
        for l, w in enumerate(row):
            if abs(w) > best:
                best = abs(w)
                message = (q << 6) | (l << 1) | (1 if w < 0 else 0)
    return message


def _tied_parts(message, rival, halves, tweaks=None):
    cells = reed_muller.tied_cells(message, rival, 640, halves, tweaks)
    re = [c[0] for c in cells]
    im = [c[1] for c in cells]
    return reed_muller.combine(re, im), [x >> 4 for x in re], [x >> 4 for x in im]


class NearTies(unittest.TestCase):
    def test_frame_header_tie(self):
        message = 0x5814
        values, re, im = _tied_parts(message, *cases.FRAME_TIE)
        self.assertEqual(reed_muller.decode(values), message)
        self.assertEqual(_decode_by_unit(values, values), message)

        self.assertEqual(values[27] & 1, 1)
        self.assertEqual(values[30] & 1, 0)
        lower = list(values)
        lower[27] -= 1
        self.assertNotEqual(_decode_by_unit(lower, values), message)
        higher = list(values)
        higher[30] += 1
        self.assertNotEqual(_decode_by_unit(values, higher), message)
        for wrong_half in range(-100, 101, 10):
            changed = list(values)
            changed[25] = re[25] + wrong_half
            self.assertNotEqual(reed_muller.decode(changed), message)

    def test_l1_header_tie(self):
        message = l1_code.header_message(100, 0)
        values, re, im = _tied_parts(message, *cases.L1_TIE)
        self.assertEqual(reed_muller.decode(values), message)
        self.assertEqual(im[7] & 4, 4)

        changed = list(values)
        changed[9] = re[9] + (im[7] & ~4)
        self.assertNotEqual(reed_muller.decode(changed), message)
        changed = list(values)
        changed[10] = re[10] + im[9]
        self.assertNotEqual(reed_muller.decode(changed), message)
        self.assertTrue(l1_code.header_supported(cases.L1_TIE[0]))
        self.assertFalse(l1_code.header_supported(message))


class LlrStream(unittest.TestCase):
    def _stream(self, info_bytes, ti_mode):
        rng = random.Random(3)
        bits = l1_code.codeword_bits(info_bytes, rng)
        code = l1_code.CodeParameters(8 * len(info_bytes))
        placed = l1_code.preamble_cells(bits, ti_mode, code.symbols)
        store = [None] * l1_code.STORE_CELLS
        for (symbol, slot), (re, im) in placed.items():
            address = symbol * l1_code.SLOTS + slot
            if address < l1_code.STORE_CELLS:
                store[address] = l1_code.store_cell(re, im, 200)
        message = l1_code.header_message(8 * len(info_bytes), ti_mode)
        self.assertTrue(l1_code.header_supported(message))
        return bits, code, l1_code.llr_stream(message, store)

    def _check(self, info_bytes, ti_mode):
        bits, code, llrs = self._stream(info_bytes, ti_mode)
        info_size = code.info_size
        self.assertEqual(len(llrs), l1_code.N_LDPC)
        hard = [0 if llr > 0 else 1 for llr in llrs[:info_size]]
        self.assertEqual(_differences(hard, bits[:info_size]), 0)
        self.assertEqual(set(llrs[info_size:l1_code.K_BCH]), {15} if info_size < l1_code.K_BCH else set())
        parity_end = l1_code.N_LDPC - code.punctured
        hard = [0 if llr > 0 else 1 for llr in llrs[l1_code.K_BCH:parity_end]]
        self.assertEqual(_differences(hard, bits[info_size:]), 0)
        self.assertEqual(set(llrs[parity_end:]), {0} if code.punctured else set())
        self.assertTrue(all(llr != 0 for llr in llrs[:parity_end] if llr not in (15,)))
        return code

    def test_one_symbol(self):
        rng = random.Random(4)
        code = self._check(bytes(rng.getrandbits(8) for _ in range(100)), 0)
        self.assertEqual(code.symbols, 1)

    def test_two_symbols_both_modes(self):
        rng = random.Random(5)
        info = bytes(rng.getrandbits(8) for _ in range(700))
        for ti_mode in (0, 1):
            self.assertEqual(self._check(info, ti_mode).symbols, 2)

    def test_longest_block(self):
        rng = random.Random(6)
        code = self._check(bytes(rng.getrandbits(8) for _ in range(879)), 0)
        self.assertEqual(code.cells, 4050)

    def test_header_limits(self):
        supported = l1_code.header_supported
        self.assertFalse(supported(l1_code.header_message(100, 0)))
        self.assertFalse(supported(l1_code.header_message(56, 0)))
        self.assertFalse(supported(l1_code.header_message(7040, 0)))
        self.assertFalse(supported(l1_code.header_message(800, 2)))
        self.assertFalse(supported(l1_code.header_message(6400, 1)))
        self.assertTrue(supported(l1_code.header_message(6400, 0)))
        self.assertTrue(supported(l1_code.header_message(64, 1)))

    def test_demapper_ignores_weight_sign(self):
        outer_faded = l1_code.demap(l1_code.store_cell(864, 288, 40))
        inner_strong = l1_code.demap(l1_code.store_cell(288, 288, 255))
        self.assertLess(outer_faded[2], 0)
        self.assertGreater(inner_strong[2], 0)
        self.assertEqual(l1_code.demap(l1_code.store_cell(864, -864, 3)), (0, 0, 0, 0))


class Parser(unittest.TestCase):
    def _tables(self):
        tables = l1_tables.Tables(guard_interval=1, change_counter=7)
        tables.slices = [l1_tables.Slice(2, 1000, 2000, [l1_tables.Plp(5, 0x3FFF, 1, 4, 7, 3)])]
        tables.notches = [(1500, 0xFFF)]
        return tables

    def test_round_trip(self):
        tables = self._tables()
        self.assertEqual(l1_tables.parse_block(l1_tables.build_block(tables, padding=b"\xff" * 5)), tables)

    def test_unsupported_blocks(self):
        tables = self._tables()
        block = l1_tables.build_block
        self.assertIsNone(l1_tables.parse_block(block(tables, num_slices=0)))
        self.assertIsNone(l1_tables.parse_block(block(tables, num_slices=9)))
        self.assertIsNone(l1_tables.parse_block(block(tables, num_notches=17)))
        self.assertIsNone(l1_tables.parse_block(block(tables)[:-1]))
        wide = l1_tables.Tables(**{**tables.__dict__, "guard_interval": 2})
        self.assertIsNone(l1_tables.parse_block(block(wide)))
        crowded = l1_tables.Tables(**{**tables.__dict__})
        crowded.slices = [l1_tables.Slice(n, 0, 10, [l1_tables.Plp(p, 0) for p in range(5)]) for n in range(7)]
        self.assertIsNone(l1_tables.parse_block(block(crowded)))

        # refused in the head, or only once records were written
        for data in (block(tables, num_slices=0), block(tables, num_notches=17), block(wide)):
            self.assertFalse(l1_tables.head_supported(data))
        for data in (block(tables)[:-1], block(crowded)):
            self.assertTrue(l1_tables.head_supported(data))

    def test_counts(self):
        active = l1_tables.derive_set(self._tables(), 2, 5)
        for phase in range(4):
            expected = sum(1 for k in range(1000, 1500)
                           if k % 48 != 12 * phase and k % 3408 not in l1_tables.CONTINUAL_PILOTS)
            self.assertEqual(active.counts[phase], expected)
        self.assertIsNone(l1_tables.derive_set(self._tables(), 3, 5))


class Cases(unittest.TestCase):
    def test_base_case_end_to_end(self):
        case = cases.base()
        streams, model = l1d_model.run_case(case)
        self.assertEqual(streams["counts"]["llr"], 2)
        self.assertEqual(len(model.set_takeovers), 1)
        self.assertEqual(len(model.dmp), 5 * 1350)
        self.assertEqual(model.frame_headers[0] & 0xFF, 9)
        self.assertTrue(all(cell.bad == 0 for cell in model.tdo))

    def test_header_error_unlocks_tracker(self):
        model = receiver.Receiver(receiver.Registers())
        model.set_takeovers = [l1_tables.ActiveSet(0, 1, 0, (1, 1, 1, 1), (), 3, 0, 0)]
        cells = []
        for message in (0x8803, 0x0a03):
            for re, im in reed_muller.header_cells(message, 1024):
                cells.append(receiver.TdiCell(receiver.cell_word(re, im, 0)))
        cells[0].frame_start = cells[0].set_start = 1
        model.run_tdi(cells)
        self.assertEqual(model.status, receiver.HEADER_ERROR)
        self.assertEqual(model.header_count, 1)
        self.assertFalse(model.tracker_locked)

    def test_set_changes_take_each_set_at_its_own_mark(self):
        case = cases.set_changes()
        _, model = l1d_model.run_case(case)
        self.assertEqual([active.plp_id for active in model.set_takeovers], [22, 23, 21, 22])
        self.assertEqual([cell.cod for cell in model.dmp if cell.frame_start], [3, 4, 2, 3])

    def test_partner_reset_takes_the_set_of_the_lost_mark(self):
        case = cases.set_mark_lost()
        _, model = l1d_model.run_case(case)
        self.assertEqual([cell.cod for cell in model.dmp if cell.frame_start], [2, 2, 3, 3, 3, 3])
        lost = next(cell for cell in case.tdi.cells if cell.after_reset)
        lost.lost_marks = 2
        with self.assertRaises(ValueError):
            model.run_tdi(case.tdi.cells)

    def test_set_mark_ahead_of_a_partner_reset_returns(self):
        case = cases.set_mark_ahead()
        _, model = l1d_model.run_case(case)
        self.assertEqual([cell.cod for cell in model.dmp if cell.frame_start], [4, 2, 3])

    def test_fifth_set_replaces_the_newest_waiting(self):
        case = cases.fifth_set()
        _, model = l1d_model.run_case(case)
        self.assertEqual([active.plp_id for active in model.set_takeovers], [22, 23, 21, 22, 23])
        self.assertEqual([cell.cod for cell in model.dmp if cell.frame_start], [3, 4, 2, 4, 4])
        model.marks_held = 4
        self.assertEqual([active.plp_id for active in model.tracker_takes()], [22, 23, 21, 22, 23])

    def test_held_reader_leaves_superseded_symbols(self):
        case = cases.set_behind_waiting()
        _, model = l1d_model.run_case(case)
        starts = [index for index, cell in enumerate(model.tdo) if cell.symbol_start]
        self.assertEqual(len(starts), 4)
        self.assertTrue(all(cell.bad and cell.cell == 0 for cell in model.tdo[:starts[3]]))
        self.assertTrue(model.tdo[starts[3]].set_start and not any(cell.bad for cell in model.tdo[starts[3]:]))
        self.assertTrue(model.status & receiver.SLICE_OVERRUN)
        case = cases.set_behind_waiting()
        case.reader_held = (2, 4)
        with self.assertRaises(ValueError):
            l1d_model.run_case(case)

    def test_notch_move_check_fails_on_a_mapping_with_the_new_notch(self):
        case = cases.l1_change()
        _, model = l1d_model.run_case(case)
        moved = next(entry for entry in model.symbol_log if entry[:2] == (5, 1))[2]
        model.symbol_log = [(frame, index, moved if (frame, index) == (5, 0) else active, parity, output)
                            for frame, index, active, parity, output in model.symbol_log]
        with self.assertRaises(ValueError):
            cases._notch_move_check(model)

    def test_noise_flag_by_revision(self):
        probes = {}
        zero_csi = {}
        for revision in ("base", "eco"):
            streams, model = l1d_model.run_case(cases.noise(), revision)
            probes[revision] = [event[2] for event in model.events if event[0] == "probe"]
            zero_csi[revision] = sum(1 for cell in model.tdo if cell.cell >> 24 == 0)
            self.assertFalse(model.status & receiver.NOISE)
            self.assertEqual(model.registers.run, 0)
        self.assertEqual(probes["base"], [0, 0, 0, 0, 0, 0])
        self.assertEqual(probes["eco"], [0, 0, 0, 1, 1, 1])
        self.assertGreater(zero_csi["eco"] - zero_csi["base"], 300)

    def test_version_by_revision(self):
        for revision, version in (("base", 0x01), ("eco", 0x02)):
            streams, _ = l1d_model.run_case(cases.base(), revision)
            reads = [word & 0xFFFFFF for word in streams["ring"]
                     if (word >> 16) & 0xFF == 0x01 and (word >> 24) & 0xF == l1d_model.READ]
            self.assertEqual(reads, [(0x01 << 16) | (version << 8) | 0xFF] * 2)

    def test_flagged_cells_with_run_set_would_count(self):
        case = cases.noise()
        case.run_writes = {}
        _, model = l1d_model.run_case(case, "eco")
        self.assertTrue(model.status & receiver.NOISE)

    def test_cell_lost_to_the_write_walk(self):
        for revision in ("base", "eco"):
            _, model = l1d_model.run_case(cases.tables_max(), revision)
            lost = model.tdo[-5:]
            self.assertTrue(all(cell.bad for cell in lost))
            self.assertEqual([cell.unknown for cell in lost], [0, 1, 1, 0, 0])
            self.assertEqual(lost[0].symbol_start, 1)
            self.assertTrue(model.status & receiver.SLICE_OVERRUN)
            zero_csi = [cell.cell >> 24 == 0 for cell in lost if not cell.unknown]
            self.assertEqual(zero_csi, [revision == "eco", revision == "eco", False])
            self.assertTrue(all(not cell.bad for cell in model.tdo[:-5]))

    def test_walk_pace(self):
        order = orders.h_order(1024)
        seven = [index for index, address in enumerate(order) if address < 7]
        bins = [0, 1, 2, 3, 5, 6, 8]
        self.assertEqual(receiver.walk_losses(seven, bins, 8), (4, False))
        self.assertEqual(receiver.walk_losses(seven, bins, 16), (None, False))
        case = cases.l1_change()
        case.walk_either = False
        with self.assertRaises(ValueError):
            l1d_model.run_case(case)


if __name__ == "__main__":
    unittest.main()
