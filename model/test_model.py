import random
from pathlib import Path

import pytest

import bpp_model as model
import gen_cases

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def refuted(check, *args, **kwargs):
    with pytest.raises(AssertionError):
        check(*args, **kwargs)


def empty_templates():
    return [[[(0, 0)] * model.TEMPLATE_SYMBOLS for h in range(model.HYPOTHESES)] for q in range(2)]


def empty_window():
    return [[(0, 0)] * model.WINDOW_SYMBOLS for p in range(2)]


def first_maximum(window, templates):
    best = None
    for h, o in model.pass_order():
        c = model.correlations(window, templates, h, o)
        m = model.metric(c)
        if best is None or m > best.m:
            best = model.Peak(h, o, m, c)
    return best


@pytest.fixture(scope="module")
def committed():
    memories = gen_cases.read_hex(CASES / "templates.hex")
    rows = gen_cases.read_hex(CASES / "windows.hex")
    beats = gen_cases.read_hex(CASES / "results.hex")
    lines = [line.split() for line in gen_cases.read_lines(CASES / "cases.txt")]
    return {
        "memories": [memories[:128], memories[128:]],
        "templates": model.unpack_templates([memories[:128], memories[128:]]),
        "windows": [rows[8 * w:8 * w + 8] for w in range(len(rows) // 8)],
        "beats": beats,
        "cases": [(int(i), name, int(h), int(o), int(m)) for i, name, h, o, m in lines],
    }


def case_index(committed, name):
    return [case[1] for case in committed["cases"]].index(name)


# symbols, rows and template memories

def test_symbol_unpacking():
    def check(byte, expected):
        assert model.unpack_symbol(byte) == expected

    check(0x8F, (-1, -8))
    check(0x7A, (-6, 7))
    check(0x00, (0, 0))
    assert all(model.pack_symbol(model.unpack_symbol(b)) == b for b in range(256))
    refuted(check, 0x8F, (-8, -1))


def test_row_unpacking():
    row = 0x12 << 24 | 0xE5 << (128 + 8 * 15)

    def check(row, polarization, symbol, expected):
        x, y = model.unpack_row(row)
        assert (x, y)[polarization][symbol] == expected
        others = [s for p, half in enumerate((x, y)) for n, s in enumerate(half) if (p, n) != (polarization, symbol)]
        assert set(others) <= {(0, 0)}

    check(0x12 << 24, 0, 3, (2, 1))
    check(0xE5 << (128 + 8 * 15), 1, 15, (5, -2))
    window = model.unpack_window([0, 0, row, 0, 0, 0, 0, 0])
    assert window[0][35] == (2, 1) and window[1][47] == (5, -2)
    refuted(check, 0xE5 << (128 + 8 * 15), 0, 15, (5, -2))


def test_template_layout():
    templates = empty_templates()
    templates[1][11][5] = (3, -2)
    templates[0][2][63] = (-8, 7)
    memories = model.pack_templates(templates)

    def check(q, row, value):
        assert memories[q][row] == value
        assert sum(1 for r in memories[0] + memories[1] if r) == 2

    check(1, 69, 0xE3 << 24)
    check(0, 63, 0x78 << 16)
    assert model.unpack_templates(memories) == templates
    refuted(check, 1, 5, 0xE3 << 24)


# correlation and metric

def test_single_product():
    templates = empty_templates()
    templates[0][3][0] = (1, 2)
    window = empty_window()
    window[0][5] = (3, -1)

    # (3 - j) (1 - 2j) = 1 - 7j
    def check(expected_c, expected_peak):
        assert model.correlation(window[0], templates[0][3], 5) == expected_c
        peak = model.search(window, templates)
        assert (peak.h, peak.o, peak.m) == expected_peak

    check((1, -7), (3, 5, 50))
    refuted(check, (-1, 7), (3, 5, 50))


def test_products_fit_nine_bits():
    values = range(-8, 8)
    reals = [model.product((a, b), (c, d)) for a in values for b in values for c in values for d in values]

    def check(low, high):
        assert min(min(p) for p in reals) == low and max(max(p) for p in reals) == high

    check(-120, 128)
    refuted(check, -128, 127)


def test_peak_h7_keeps_its_own_offset():
    templates = empty_templates()
    templates[0][7][0] = (1, 0)
    templates[1][7][0] = (0, 1)
    window = empty_window()
    window[0][10] = (3, 4)
    window[1][10] = (-2, 1)
    window[0][11] = (1, 0)

    # conj(j) = -j, so C(x,1) = (3 + 4j)(-j) = 4 - 3j and C(y,1) = (-2 + j)(-j) = 1 + 2j
    own = (((3, 4), (4, -3)), ((-2, 1), (1, 2)))
    next_offset = (((1, 0), (0, -1)), ((0, 0), (0, 0)))

    def check(expected):
        peak = model.search(window, templates)
        assert (peak.h, peak.o, peak.m) == (7, 10, 60)
        assert peak.c == expected
        assert model.unpack_result(model.pack_result(peak, 3)) == (peak, 3)

    assert model.correlations(window, templates, 7, 11) == next_offset
    check(own)
    refuted(check, next_offset)


def test_peak_h15_keeps_its_own_offset():
    templates = empty_templates()
    templates[1][15][0] = (0, -1)
    window = empty_window()
    window[1][20] = (2, -3)
    window[0][20] = (1, 1)
    window[1][21] = (1, 0)

    # conj(-j) = j: (1 + j) j = -1 + j and (2 - 3j) j = 3 + 2j
    own = (((0, 0), (-1, 1)), ((0, 0), (3, 2)))
    next_offset = (((0, 0), (0, 0)), ((0, 0), (0, 1)))

    def check(expected):
        peak = model.search(window, templates)
        assert (peak.h, peak.o, peak.m) == (15, 20, 15)
        assert peak.c == expected

    assert model.pack_templates(templates)[1][64] == 0xF0 << 56
    assert model.correlations(window, templates, 15, 21) == next_offset
    check(own)
    refuted(check, next_offset)


def test_tie_lower_hypothesis_then_lower_offset():
    templates = empty_templates()
    templates[0][1][5] = (2, 1)
    templates[0][0][0] = (1, 2)
    window = empty_window()
    window[0][5] = (3, 0)

    # |3 (2 - j)|^2 = |3 (1 - 2j)|^2 = 45
    orders = [list(model.pass_order()), list(reversed(list(model.pass_order()))), list(model.pass_order(16))]
    shuffled = list(model.pass_order())
    random.Random(1).shuffle(shuffled)
    orders.append(shuffled)

    def check(window, expected):
        for order in orders:
            peak = model.search(window, templates, order)
            assert (peak.h, peak.o, peak.m) == expected

    assert model.metric(model.correlations(window, templates, 1, 0)) == 45
    check(window, (0, 5, 45))
    assert (first_maximum(window, templates).h, first_maximum(window, templates).o) == (1, 0)
    refuted(check, window, (1, 0, 45))

    templates = empty_templates()
    templates[0][4][0] = (1, 0)
    templates[0][4][10] = (1, 0)
    offsets = empty_window()
    offsets[0][20] = (7, 7)
    check(offsets, (4, 10, 98))
    refuted(check, offsets, (4, 20, 98))


def test_zero_window(committed):
    def check(expected):
        peak = model.search(empty_window(), committed["templates"])
        assert (peak.h, peak.o, peak.m) == expected
        assert peak.c == (((0, 0), (0, 0)), ((0, 0), (0, 0)))

    check((0, 0, 0))
    refuted(check, (15, 31, 0))


def test_full_scale():
    templates = [[[(-8, -8)] * model.TEMPLATE_SYMBOLS for h in range(model.HYPOTHESES)] for q in range(2)]
    window = [[(-8, -8)] * model.WINDOW_SYMBOLS for p in range(2)]

    # (-8 - 8j)(-8 + 8j) = 128, 64 times
    def check(expected_m):
        peak = model.search(window, templates)
        assert (peak.h, peak.o, peak.m) == (0, 0, expected_m)
        assert peak.c == (((8192, 0), (8192, 0)), ((8192, 0), (8192, 0)))
        assert model.pack_result(peak, 0) & 0x7FFF == 0x2000
        beat = model.stream_beat(peak, 0, 0)
        assert beat & 0xFFFF == 0x2000 and beat >> 128 & 0xFFFFFFFF == expected_m

    check(1 << 28)
    refuted(check, 1 << 30)
    with pytest.raises(OverflowError):
        model.field(16384, model.C_BITS)
    with pytest.raises(OverflowError):
        model.field(1 << 30, model.M_BITS, is_signed=False)


def test_symbols_after_94_unused(committed):
    index = case_index(committed, "peak_h7_o31")
    rows = committed["windows"][index]
    expected = model.search_rows(rows, committed["memories"])

    def check(rows):
        assert model.search_rows(rows, committed["memories"]) == expected

    x, y = model.unpack_window(rows)
    for s in range(model.USED_SYMBOLS, model.WINDOW_SYMBOLS):
        x[s] = (-8, 7)
        y[s] = (7, -8)
    check(model.pack_window(x, y))

    x, y = model.unpack_window(rows)
    x[model.USED_SYMBOLS - 1] = (-8, -8) if x[model.USED_SYMBOLS - 1] != (-8, -8) else (7, 7)
    refuted(check, model.pack_window(x, y))


# result entry and stream beat

def test_result_packing():
    c = (((-1, 1), (0, 0)), ((0, -16384), (0, 0)))
    peak = model.Peak(15, 31, 5, c)

    # fields typed from the result and stream tables
    result = 0x7FFF | 1 << 15 | 0x4000 << 75 | 5 << 120 | 31 << 150 | 15 << 155 | 0xFFFF << 159
    beat = 0xFFFF | 0x0001 << 16 | 0xC000 << 80 | 5 << 128 | 31 << 160 | 15 << 168 | 7 << 176 | 0xFFFF << 184

    def check(expected_result, expected_beat):
        assert model.pack_result(peak, 0xFFFF) == expected_result
        assert model.stream_beat(peak, 7, 0xFFFF) == expected_beat
        assert model.stream_from_result(expected_result, 7) == expected_beat
        assert model.unpack_result(expected_result) == (peak, 0xFFFF)

    check(result, beat)
    assert result >> model.RESULT_BITS == 0 and beat >> 200 == 0
    refuted(check, result, 0xFFFF | 0x0001 << 16 | 0xC000 << 80 | 5 << 128 | 15 << 160 | 31 << 168 | 7 << 176
            | 0xFFFF << 184)


# capture, fifo and queue

def starts(flags, reset_at=None):
    capture = model.PortCapture()
    marked = []
    for n, flag in enumerate(flags):
        if n == reset_at:
            capture.reset()
        entry = capture.edge(n, flag)
        if entry is not None and entry[1]:
            marked.append(n)
    return marked


def test_capture_run_counter():
    flags = [1] * 20 + [0] * 2 + [1] * 3

    def check(flags, expected, reset_at=None):
        assert starts(flags, reset_at) == expected

    check(flags, [0, 8, 16, 22])
    check([1] * 12, [0, 3, 11], reset_at=3)
    refuted(check, flags, [0, 8, 16])


def feed(port, flags):
    for n, flag in enumerate(flags):
        port.port_edge(n, flag)
        port.drain()


def test_nine_windows_back_to_back(committed):
    def check(in_search_first, expected):
        port = model.Port()
        feed(port, [1] * 8)
        if in_search_first:
            assert port.queue.slot_start()[0] == 0
        feed(port, [1] * 64)
        assert port.statistics() == expected

    full = {"windows": 9, "short": 0, "full": 1, "overflow": 0, "queue": 8}
    check(False, full)
    check(True, full)
    refuted(check, True, dict(full, full=0, queue=9))

    port = model.Port()
    feed(port, [1] * 72)
    assert port.queue.entries[7] == (7, list(range(56, 64)))
    sequences = []
    for slot in range(8):
        sequences += [sequence for number, sequence, peak in model.run_slot([port], committed["memories"])]
    assert sequences == list(range(8)) and port.queue.count == 0
    feed(port, [1] * 8)
    assert port.queue.entries[port.queue.head] == (9, list(range(8)))
    assert port.statistics() == {"windows": 10, "short": 0, "full": 1, "overflow": 0, "queue": 1}


def test_short_windows():
    port = model.Port()

    def check(expected):
        assert port.statistics() == expected

    feed(port, [1] * 5 + [0] * 3)
    check({"windows": 1, "short": 0, "full": 0, "overflow": 0, "queue": 0})
    feed(port, [1] * 8 + [0])
    check({"windows": 2, "short": 1, "full": 0, "overflow": 0, "queue": 1})
    assert port.queue.entries[0][0] == 1

    feed(port, [1] * 3)
    port.port_reset()
    check({"windows": 3, "short": 2, "full": 0, "overflow": 0, "queue": 1})
    feed(port, [1] * 8 + [0])
    assert port.queue.entries[1][0] == 3

    # a run of nine rows leaves a one-row window that is dropped by the next start
    feed(port, [1] * 9 + [0] + [1] * 8 + [0])
    check({"windows": 7, "short": 3, "full": 0, "overflow": 0, "queue": 4})
    refuted(check, {"windows": 7, "short": 2, "full": 0, "overflow": 0, "queue": 4})

    # rows of a window dropped at a full queue are not counted again
    for _ in range(4):
        feed(port, [1] * 8 + [0])
    feed(port, [1] * 4)
    port.port_reset()
    check({"windows": 12, "short": 3, "full": 1, "overflow": 0, "queue": 8})
    port.clear()
    check({"windows": 0, "short": 0, "full": 0, "overflow": 0, "queue": 8})


def test_fifo_overflow():
    def check(rows, expected_overflow, expected_queue):
        port = model.Port()
        for n in range(rows):
            port.port_edge(n, 1)
        port.drain()
        assert port.statistics()["overflow"] == expected_overflow
        assert port.queue.count == expected_queue

    check(8, 0, 1)
    check(9, 1, 1)
    check(10, 2, 1)
    refuted(check, 9, 0, 1)


def test_sequence_wrap():
    port = model.Port()
    port.queue.sequence = 0xFFFF
    port.queue.windows = 0xFFFF

    def check(expected):
        feed(port, [1] * 16)
        assert [entry[0] for entry in port.queue.entries[:2]] == expected
        assert port.statistics()["windows"] == 1

    check([0xFFFF, 0x0000])
    port = model.Port()
    port.queue.sequence = 0xFFFF
    port.queue.windows = 0xFFFF
    refuted(check, [0xFFFF, 0x10000])


# latency

def test_latency_budget():
    budget = model.check_latency(32)
    assert budget["total"] == 8332 and budget["bound"] == 8400
    assert budget["capture"] <= 22 and budget["result"] <= 4150
    assert model.check_latency(16)["total"] <= 16800
    refuted(model.check_latency, 64)


# committed cases

def check_case(committed, index, beat):
    rows = committed["windows"][index]
    peak = model.search_rows(rows, committed["memories"])
    assert model.stream_beat(peak, 0, 0) == beat
    _, name, h, o, m = committed["cases"][index]
    assert (peak.h, peak.o, peak.m) == (h, o, m)
    return peak


def test_committed_case_files():
    for name, lines, digits in (("templates.hex", 256, 16), ("windows.hex", 512, 64), ("results.hex", 64, 64)):
        text = (CASES / name).read_text().splitlines()
        assert text[0] == gen_cases.HEADER
        assert len(text) == lines + 1
        assert all(len(line) == digits and int(line, 16) >= 0 for line in text[1:])
    text = (CASES / "cases.txt").read_text().splitlines()
    assert text[0] == gen_cases.HEADER and len(text) == 65


def test_committed_results(committed):
    peaks = [check_case(committed, i, beat) for i, beat in enumerate(committed["beats"])]
    refuted(check_case, committed, 0, committed["beats"][0] ^ 1)

    names = [case[1] for case in committed["cases"]]
    found = {name: (peak.h, peak.o) for name, peak in zip(names, peaks)}
    assert found["tie_h1o0_h0o5"] == (0, 5)
    assert found["tie_h8o0_h7o9"] == (7, 9)
    assert found["tie_h3o2_h3o20"] == (3, 2)
    assert found["zero"] == (0, 0) and peaks[names.index("zero")].m == 0
    assert {found[n][0] for n in names if n.startswith("peak_h7")} == {7}
    assert {found[n][0] for n in names if n.startswith("peak_h15")} == {15}


def test_committed_ties(committed):
    def check(name, expected):
        window = model.unpack_window(committed["windows"][case_index(committed, name)])
        grid = model.metric_grid(window, committed["templates"])
        top = max(max(row) for row in grid)
        assert sorted((h, o) for h in range(16) for o in range(32) if grid[h][o] == top) == expected

    check("tie_h1o0_h0o5", [(0, 5), (1, 0)])
    check("tie_h8o0_h7o9", [(7, 9), (8, 0)])
    check("tie_h3o2_h3o20", [(3, 2), (3, 20)])
    refuted(check, "tie_h1o0_h0o5", [(0, 5)])


def test_committed_peaks_h7_h15(committed):
    def check(name, offset_step):
        index = case_index(committed, name)
        window = model.unpack_window(committed["windows"][index])
        beat = committed["beats"][index]
        c = tuple(tuple((model.signed(beat >> (64 * p + 32 * q), 16), model.signed(beat >> (64 * p + 32 * q + 16), 16))
                        for q in range(2)) for p in range(2))
        h, o = beat >> 168 & 0xFF, beat >> 160 & 0xFF
        assert h in (7, 15)
        assert c == model.correlations(window, committed["templates"], h, o + offset_step)

    for name in ("peak_h7_o13", "peak_h15_o27", "peak_h7_o31", "peak_h15_o0"):
        check(name, 0)
    refuted(check, "peak_h7_o13", 1)
    refuted(check, "peak_h15_o0", 1)


def test_pass_order_independence(committed):
    order = list(model.pass_order())
    random.Random(7).shuffle(order)

    def check(index, order):
        rows = committed["windows"][index]
        assert model.search_rows(rows, committed["memories"], order) == model.search_rows(rows, committed["memories"])

    for name in ("tie_h1o0_h0o5", "tie_h8o0_h7o9", "extreme_m8", "random_0"):
        check(case_index(committed, name), order)
    _, _, h, o, _ = committed["cases"][case_index(committed, "random_0")]
    refuted(check, case_index(committed, "random_0"), [p for p in order if p != (h, o)])


def test_generator_reproduces_files():
    generated = gen_cases.build()

    def check(name, lines):
        assert (CASES / name).read_text() == gen_cases.render(lines)

    for name, lines in generated.items():
        check(name, lines)
    refuted(check, "cases.txt", generated["cases.txt"][1:])
