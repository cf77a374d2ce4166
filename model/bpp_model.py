from collections import namedtuple
from math import ceil

LANES = 32
HYPOTHESES = 16
OFFSETS = 32
TEMPLATE_SYMBOLS = 64
ROW_SYMBOLS = 16
WINDOW_ROWS = 8
WINDOW_SYMBOLS = WINDOW_ROWS * ROW_SYMBOLS
USED_SYMBOLS = OFFSETS - 1 + TEMPLATE_SYMBOLS
TEMPLATE_ROWS = 128
TEMPLATE_ROW_HYPOTHESES = 8
QUEUE_DEPTH = 8
FIFO_DEPTH = 8
PORTS = 8

SYMBOL_BITS = 4
PRODUCT_BITS = 9
C_BITS = 15
M_BITS = 30
SEQUENCE_BITS = 16
RESULT_BITS = 175

Peak = namedtuple("Peak", "h o m c")


def check_lanes(lanes):
    if lanes not in (16, 32):
        raise ValueError(f"LANES = {lanes} is not a legal value (16 or 32)")


def hypotheses_per_group(lanes=LANES):
    return lanes // 4


def groups(lanes=LANES):
    return HYPOTHESES // hypotheses_per_group(lanes)


def slot_cycles(lanes=LANES):
    return 4160 * 32 // lanes


def squarers(lanes=LANES):
    return lanes // 16


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(value, bits, is_signed=True):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if is_signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise OverflowError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


# symbols and rows

def unpack_symbol(byte):
    return signed(byte, SYMBOL_BITS), signed(byte >> SYMBOL_BITS, SYMBOL_BITS)


def pack_symbol(symbol):
    in_phase, quadrature = symbol
    return field(in_phase, SYMBOL_BITS) | field(quadrature, SYMBOL_BITS) << SYMBOL_BITS


def unpack_row(row):
    x = [unpack_symbol(row >> (8 * s)) for s in range(ROW_SYMBOLS)]
    y = [unpack_symbol(row >> (128 + 8 * s)) for s in range(ROW_SYMBOLS)]
    return x, y


def pack_row(x, y):
    row = 0
    for s in range(ROW_SYMBOLS):
        row |= pack_symbol(x[s]) << (8 * s)
        row |= pack_symbol(y[s]) << (128 + 8 * s)
    return row


def unpack_window(rows):
    if len(rows) != WINDOW_ROWS:
        raise ValueError("a window is 8 rows")
    x, y = [], []
    for row in rows:
        row_x, row_y = unpack_row(row)
        x += row_x
        y += row_y
    return x, y


def pack_window(x, y):
    return [pack_row(x[16 * r:16 * r + 16], y[16 * r:16 * r + 16]) for r in range(WINDOW_ROWS)]


# template memories

def template_address(h, k):
    return (h // TEMPLATE_ROW_HYPOTHESES) * TEMPLATE_SYMBOLS + k


def unpack_templates(memories):
    templates = [[[None] * TEMPLATE_SYMBOLS for h in range(HYPOTHESES)] for q in range(2)]
    for q in range(2):
        for h in range(HYPOTHESES):
            for k in range(TEMPLATE_SYMBOLS):
                row = memories[q][template_address(h, k)]
                templates[q][h][k] = unpack_symbol(row >> (8 * (h % TEMPLATE_ROW_HYPOTHESES)))
    return templates


def pack_templates(templates):
    memories = [[0] * TEMPLATE_ROWS for q in range(2)]
    for q in range(2):
        for h in range(HYPOTHESES):
            for k in range(TEMPLATE_SYMBOLS):
                shift = 8 * (h % TEMPLATE_ROW_HYPOTHESES)
                memories[q][template_address(h, k)] |= pack_symbol(templates[q][h][k]) << shift
    return memories


# correlation and metric

def product(received, template):
    real = received[0] * template[0] + received[1] * template[1]
    imag = received[1] * template[0] - received[0] * template[1]
    field(real, PRODUCT_BITS)
    field(imag, PRODUCT_BITS)
    return real, imag


def correlation(received, template, offset):
    real = 0
    imag = 0
    for k in range(TEMPLATE_SYMBOLS):
        term_real, term_imag = product(received[offset + k], template[k])
        real += term_real
        imag += term_imag
    field(real, C_BITS)
    field(imag, C_BITS)
    return real, imag


def correlations(window, templates, h, o):
    return tuple(tuple(correlation(window[p], templates[q][h], o) for q in range(2)) for p in range(2))


def metric(c):
    m = sum(real * real + imag * imag for pair in c for real, imag in pair)
    field(m, M_BITS, is_signed=False)
    return m


def metric_grid(window, templates):
    return [[metric(correlations(window, templates, h, o)) for o in range(OFFSETS)] for h in range(HYPOTHESES)]


# peak search

def pass_order(lanes=LANES):
    check_lanes(lanes)
    width = hypotheses_per_group(lanes)
    for g in range(groups(lanes)):
        for o in range(OFFSETS):
            for j in range(width):
                yield g * width + j, o


def better(m, h, o, best):
    if best is None or m > best.m:
        return True
    return m == best.m and (h, o) < (best.h, best.o)


def search(window, templates, order=None):
    if order is None:
        order = pass_order()
    best = None
    for h, o in order:
        c = correlations(window, templates, h, o)
        m = metric(c)
        if better(m, h, o, best):
            best = Peak(h, o, m, c)
    return best


def search_rows(rows, memories, order=None):
    return search(unpack_window(rows), unpack_templates(memories), order)


# result entry and stream beat

def pack_result(peak, sequence):
    value = 0
    position = 0
    for p in range(2):
        for q in range(2):
            for part in peak.c[p][q]:
                value |= field(part, C_BITS) << position
                position += C_BITS
    value |= field(peak.m, M_BITS, is_signed=False) << 120
    value |= field(peak.o, 5, is_signed=False) << 150
    value |= field(peak.h, 4, is_signed=False) << 155
    value |= field(sequence, SEQUENCE_BITS, is_signed=False) << 159
    return value


def unpack_result(value):
    parts = [signed(value >> (C_BITS * i), C_BITS) for i in range(8)]
    c = (((parts[0], parts[1]), (parts[2], parts[3])), ((parts[4], parts[5]), (parts[6], parts[7])))
    m = value >> 120 & (1 << M_BITS) - 1
    o = value >> 150 & 0x1F
    h = value >> 155 & 0xF
    sequence = value >> 159 & 0xFFFF
    return Peak(h, o, m, c), sequence


def stream_beat(peak, port, sequence):
    value = 0
    position = 0
    for p in range(2):
        for q in range(2):
            for part in peak.c[p][q]:
                field(part, C_BITS)
                value |= field(part, 16) << position
                position += 16
    value |= field(peak.m, 32, is_signed=False) << 128
    value |= field(peak.o, 8, is_signed=False) << 160
    value |= field(peak.h, 8, is_signed=False) << 168
    value |= field(port, 8, is_signed=False) << 176
    value |= field(sequence, SEQUENCE_BITS, is_signed=False) << 184
    return value


def stream_from_result(result, port):
    peak, sequence = unpack_result(result)
    return stream_beat(peak, port, sequence)


# port capture, fifo and window queue

class PortCapture:

    def __init__(self):
        self.reset()

    def reset(self):
        self.run = 0

    def edge(self, data, flag):
        if not flag:
            self.run = 0
            return None
        start = self.run % WINDOW_ROWS == 0
        self.run += 1
        return data, start


class PortFifo:

    def __init__(self):
        self.entries = []
        self.overflow = 0

    def reset(self):
        self.entries = []

    def write(self, entry):
        if len(self.entries) == FIFO_DEPTH:
            self.overflow = (self.overflow + 1) & 0xFFFF
            return False
        self.entries.append(entry)
        return True

    def read(self):
        return self.entries.pop(0) if self.entries else None


class WindowQueue:

    def __init__(self):
        self.sequence = 0
        self.entries = [None] * QUEUE_DEPTH
        self.head = 0
        self.tail = 0
        self.count = 0
        self.writing = None
        self.in_search = None
        self.clear()

    def clear(self):
        self.windows = 0
        self.short = 0
        self.full = 0

    def row(self, data, start):
        if start:
            if self.writing is not None:
                self.short = (self.short + 1) & 0xFFFF
                self.writing = None
            number = self.sequence
            self.sequence = (self.sequence + 1) & 0xFFFF
            self.windows = (self.windows + 1) & 0xFFFF
            if self.count == QUEUE_DEPTH:
                self.full = (self.full + 1) & 0xFFFF
                return
            self.writing = (number, [])

        # rows of a dropped window, or rows without a start, are discarded
        if self.writing is None:
            return
        number, rows = self.writing
        rows.append(data)
        if len(rows) == WINDOW_ROWS:
            self.entries[self.tail] = (number, rows)
            self.tail = (self.tail + 1) % QUEUE_DEPTH
            self.count += 1
            self.writing = None

    def port_reset(self):
        if self.writing is not None:
            self.short = (self.short + 1) & 0xFFFF
            self.writing = None

    def slot_start(self):
        if self.count > 0:
            self.in_search = self.entries[self.head]
        return self.in_search

    def slot_end(self):
        released = self.in_search
        if released is not None:
            self.entries[self.head] = None
            self.head = (self.head + 1) % QUEUE_DEPTH
            self.count -= 1
            self.in_search = None
        return released

    def statistics(self, overflow=0):
        return {"windows": self.windows, "short": self.short, "full": self.full,
                "overflow": overflow, "queue": self.count}


class Port:

    def __init__(self):
        self.capture = PortCapture()
        self.fifo = PortFifo()
        self.queue = WindowQueue()

    def port_edge(self, data, flag):
        entry = self.capture.edge(data, flag)
        if entry is not None:
            self.fifo.write(entry)

    def core_edge(self):
        entry = self.fifo.read()
        if entry is not None:
            self.queue.row(*entry)

    def drain(self):
        while self.fifo.entries:
            self.core_edge()

    def port_reset(self):
        self.capture.reset()
        self.fifo.reset()
        self.queue.port_reset()

    def clear(self):
        self.queue.clear()
        self.fifo.overflow = 0

    def statistics(self):
        return self.queue.statistics(self.fifo.overflow)


def run_slot(ports, memories):
    taken = [port.queue.slot_start() for port in ports]
    results = []
    for number, port in enumerate(ports):
        if taken[number] is not None:
            sequence, rows = taken[number]
            results.append((number, sequence, search_rows(rows, memories)))
        port.queue.slot_end()
    return results


# latency bound

CORE_PERIOD_PS = 960
PORT_PERIOD_PS = 1280
SYNCHRONIZER_CYCLES = 3
WRITE_CYCLES = 4
PIPELINE_CYCLES = 6
ENTRY_CYCLES = 1
TRANSPORT_CYCLES = 2
SLICE_CYCLES = 1


def latency_budget(lanes=LANES):
    width = hypotheses_per_group(lanes)
    slot = slot_cycles(lanes)
    bound = 8400 * 32 // lanes
    lead = 8

    # row 7 is captured 7 port edges after the flag and written to the fifo on the next
    fifo_written = ceil((WINDOW_ROWS * PORT_PERIOD_PS) / CORE_PERIOD_PS)
    capture = fifo_written + SYNCHRONIZER_CYCLES + WRITE_CYCLES

    last_symbol = lead + groups(lanes) * OFFSETS * TEMPLATE_SYMBOLS - 1
    reduction = width * 8 // squarers(lanes)
    result = last_symbol + PIPELINE_CYCLES + reduction + ENTRY_CYCLES

    delivery = ENTRY_CYCLES + TRANSPORT_CYCLES + PORTS + SLICE_CYCLES
    total = capture + slot + result + delivery
    return {"lanes": lanes, "capture": capture, "wait": slot, "result": result, "delivery": delivery,
            "total": total, "bound": bound, "slot": slot, "seq_end": slot - 1, "reduction": reduction}


def check_latency(lanes=LANES):
    budget = latency_budget(lanes)
    assert budget["result"] < budget["seq_end"], f"result at cycle {budget['result']} after seq_end"
    assert budget["total"] <= budget["bound"], f"latency {budget['total']} over {budget['bound']}"
    return budget
