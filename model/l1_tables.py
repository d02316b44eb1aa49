from dataclasses import dataclass, field

CONTINUAL_PILOTS = frozenset((96, 216, 306, 390, 450, 486, 780, 804, 924, 1026, 1224, 1422))
BLOCK_CARRIERS = 3408

MAX_SLICES = 8
MAX_NOTCHES = 16
MAX_PLPS = 32


@dataclass
class Plp:
    plp_id: int
    start: int
    fec_type: int = 0
    mod: int = 4
    cod: int = 0
    plp_type: int = 0


@dataclass
class Slice:
    slice_id: int
    start: int
    end: int
    plps: list = field(default_factory=list)


@dataclass
class Tables:
    network_id: int = 0x3A51
    system_id: int = 0x0C20
    guard_interval: int = 0
    frame_length: int = 448
    change_counter: int = 0
    slices: list = field(default_factory=list)
    notches: list = field(default_factory=list)     # (start, width)


# BLOCK LAYOUT

class _BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        self.bits.extend((value >> (width - 1 - b)) & 1 for b in range(width))

    def to_bytes(self):
        assert len(self.bits) % 8 == 0
        return bytes(int("".join(map(str, self.bits[i:i + 8])), 2) for i in range(0, len(self.bits), 8))


class _BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def remaining(self):
        return len(self.data) * 8 - self.position

    def get(self, width):
        value = 0
        for _ in range(width):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value


def build_block(tables, num_slices=None, num_notches=None, padding=b""):
    """Bytes of an L1 part 2 block. The counts can be forced to build bad blocks."""
    writer = _BitWriter()
    writer.put(tables.network_id, 16)
    writer.put(tables.system_id, 16)
    writer.put(tables.guard_interval, 2)
    writer.put(tables.frame_length, 10)
    writer.put(tables.change_counter, 8)
    writer.put(len(tables.slices) if num_slices is None else num_slices, 4)
    writer.put(len(tables.notches) if num_notches is None else num_notches, 5)
    writer.put(0, 3)
    for data_slice in tables.slices:
        writer.put(data_slice.slice_id, 8)
        writer.put(data_slice.start, 16)
        writer.put(data_slice.end, 16)
        writer.put(len(data_slice.plps), 8)
        for plp in data_slice.plps:
            writer.put(plp.plp_id, 8)
            writer.put(plp.start, 14)
            writer.put(plp.fec_type, 1)
            writer.put(plp.mod, 3)
            writer.put(plp.cod, 3)
            writer.put(plp.plp_type, 2)
            writer.put(0, 1)
    for start, width in tables.notches:
        writer.put(start, 16)
        writer.put(width, 12)
        writer.put(0, 4)
    return writer.to_bytes() + bytes(padding)


def _head(reader):
    tables = Tables()
    tables.network_id = reader.get(16)
    tables.system_id = reader.get(16)
    tables.guard_interval = reader.get(2)
    tables.frame_length = reader.get(10)
    tables.change_counter = reader.get(8)
    num_slices = reader.get(4)
    num_notches = reader.get(5)
    reader.get(3)
    return tables, num_slices, num_notches


def head_supported(data):
    """The head alone is valid, so a failure can only come from the records."""
    if len(data) < 8:
        return False
    tables, num_slices, num_notches = _head(_BitReader(data))
    return 0 < num_slices <= MAX_SLICES and num_notches <= MAX_NOTCHES and tables.guard_interval <= 1


def parse_block(data):
    """Tables of a block, or None when the block is not supported."""
    if not head_supported(data):
        return None
    reader = _BitReader(data)
    tables, num_slices, num_notches = _head(reader)

    total_plps = 0
    for _ in range(num_slices):
        if reader.remaining() < 48:
            return None
        data_slice = Slice(reader.get(8), reader.get(16), reader.get(16))
        count = reader.get(8)
        total_plps += count
        if total_plps > MAX_PLPS:
            return None
        for _ in range(count):
            if reader.remaining() < 32:
                return None
            plp = Plp(reader.get(8), reader.get(14), reader.get(1), reader.get(3), reader.get(3), reader.get(2))
            reader.get(1)
            data_slice.plps.append(plp)
        tables.slices.append(data_slice)

    for _ in range(num_notches):
        if reader.remaining() < 32:
            return None
        start = reader.get(16)
        width = reader.get(12)
        reader.get(4)
        tables.notches.append((start, width))
    return tables


# TABLE VIEW

def table_entries(tables):
    """{(table, entry): 56-bit TABLE_DATA value} of committed tables."""
    entries = {}
    plp_index = 0
    for index, data_slice in enumerate(tables.slices):
        entries[(0, index)] = ((len(data_slice.plps) << 40) | (data_slice.end << 24)
                               | (data_slice.start << 8) | data_slice.slice_id)
        for plp in data_slice.plps:
            entries[(1, plp_index)] = ((index << 37) | (plp.plp_type << 29) | (plp.cod << 26)
                                       | (plp.mod << 23) | (plp.fec_type << 22)
                                       | (plp.start << 8) | plp.plp_id)
            plp_index += 1
    for index, (start, width) in enumerate(tables.notches):
        entries[(2, index)] = (width << 16) | start
    return entries


def total_plps(tables):
    return sum(len(data_slice.plps) for data_slice in tables.slices)


# ACTIVE SET

@dataclass(frozen=True)
class ActiveSet:
    slice_start: int
    slice_end: int
    dx_flag: int
    counts: tuple
    notches: tuple
    plp_id: int
    plp_start: int
    frame_length: int

    @property
    def dx(self):
        return 12 if self.dx_flag else 24


def is_scattered_pilot(k, dx, phase):
    return k % (4 * dx) == dx * phase


def is_continual_pilot(k):
    return k % BLOCK_CARRIERS in CONTINUAL_PILOTS


def is_notched(k, notches):
    return any(start <= k < start + width for start, width in notches)


def is_slice_cell(k, active, phase):
    return (active.slice_start <= k < active.slice_end
            and not is_scattered_pilot(k, active.dx, phase)
            and not is_continual_pilot(k)
            and not is_notched(k, active.notches))


def derive_set(tables, sel_slice, sel_plp):
    """Active set for the selected slice and PLP, or None when either is missing."""
    chosen = next((s for s in tables.slices if s.slice_id == sel_slice), None)
    if chosen is None or chosen.end <= chosen.start or chosen.end - chosen.start > BLOCK_CARRIERS:
        return None
    plp = next((p for p in chosen.plps if p.plp_id == sel_plp), None)
    if plp is None:
        return None
    dx = 12 if tables.guard_interval else 24
    notches = tuple(tables.notches)
    counts = []
    for phase in range(4):
        count = 0
        for k in range(chosen.start, chosen.end):
            if (not is_scattered_pilot(k, dx, phase) and not is_continual_pilot(k)
                    and not is_notched(k, notches)):
                count += 1
        counts.append(count)
    return ActiveSet(chosen.start, chosen.end, tables.guard_interval, tuple(counts), notches,
                     plp.plp_id, plp.start, tables.frame_length)
