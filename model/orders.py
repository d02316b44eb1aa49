TAPS = {9: (0, 4), 10: (0, 3), 11: (0, 2)}
BIT_PERMUTATION = {
    9: (8, 4, 5, 1, 7, 0, 2, 6, 3),
    10: (7, 9, 4, 8, 0, 3, 1, 6, 2, 5),
    11: (7, 10, 5, 8, 1, 2, 4, 9, 0, 3, 6),
}

_cache = {}


def mode_for(count_max):
    if count_max <= 1024:
        return 1024
    if count_max <= 2048:
        return 2048
    return 4096


def h_order(size):
    """Unfiltered interleaved order H(0..size-1)."""
    if size in _cache:
        return _cache[size]
    width = size.bit_length() - 2
    tap_a, tap_b = TAPS[width]
    permutation = BIT_PERMUTATION[width]
    order = []
    state = 0
    for i in range(size):
        if i < 2:
            state = 0
        elif i == 2:
            state = 1
        else:
            feedback = ((state >> tap_a) ^ (state >> tap_b)) & 1
            state = (state >> 1) | (feedback << (width - 1))
        value = 0
        for n in range(width):
            value |= ((state >> permutation[n]) & 1) << n
        order.append(((i & 1) << width) | value)
    _cache[size] = order
    return order


def filtered(order, count):
    return [address for address in order if address < count]


def read_order(size, count, parity):
    """Addresses read for a symbol of the given parity, in read order.

    Even symbols are written linearly and read in H order, odd symbols the
    other way round, so the read order of symbol l is the write order of l+1.
    """
    if parity == 0:
        return filtered(h_order(size), count)
    return list(range(count))


def write_order(size, count, parity):
    if parity == 0:
        return list(range(count))
    return filtered(h_order(size), count)


def deinterleave(cells, size, parity):
    """Cells in carrier order to the order they leave the slice buffer."""
    count = len(cells)
    memory = [None] * count
    for cell, address in zip(cells, write_order(size, count, parity)):
        memory[address] = cell
    return [memory[address] for address in read_order(size, count, parity)]


def interleave(data, size, parity):
    """Transmitter side: the carrier order that deinterleave() undoes."""
    count = len(data)
    memory = [None] * count
    for value, address in zip(data, read_order(size, count, parity)):
        memory[address] = value
    return [memory[address] for address in write_order(size, count, parity)]
