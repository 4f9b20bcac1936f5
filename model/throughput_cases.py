"""Workloads of the throughput measurement, built from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases as gc
import rf_model as m

SHORT_CHUNK = 0x61
LONG_CHUNK = 0x62
LONG_PAGES = 164
WINDOW_FIRST = 4
WINDOW_END = 160
GAP_LIMIT = 200


class Workload:
    """Row widths by mini-block within a page, and where offset 0 lies.

    gap is the bits between the header and offset 0, or None for a gap
    drawn from 1 to GAP_LIMIT for every page.
    """

    def __init__(self, name, mix, widths, gap, seed):
        self.name = name
        self.mix = mix
        self.widths = widths
        self.gap = gap
        self.seed = seed


def every(period, phase, long_width):
    return lambda k: long_width if k % period == phase else 12


def long_width(average, period):
    """Width of the long rows in one block of every period that gives the average."""
    return int(12 + (average - 12) * period)


TWELVE = lambda k: 12


def workloads():
    """Twelve-bit rows at several offsets, then mixes of 12-bit blocks with one
    long block in every 4, 8, 16 or 32 of a page that average 15.5 or 16 bits
    a row, the long block late in its group or first."""
    result = []
    seed = 2200
    for gap in (0, 1, 32, 64, 96, 127, 128, 160, 192, 200, None, None):
        seed += 1
        label = 'gap%d' % gap if gap is not None else 'gaps%d' % seed
        result.append(Workload('twelve-' + label, '12', TWELVE, gap, seed))
    for average, name, late in ((15.5, '155', lambda period: period - 1), (16, '16', lambda period: period // 2 - 1)):
        for period in (4, 8, 16, 32):
            width = long_width(average, period)
            for phase, gaps in ((late(period), (0, 150, None)), (0, (None,))):
                mix = '%g, %d at %d mod %d' % (average, width, phase, period)
                for gap in gaps:
                    seed += 1
                    label = 'gap%d' % gap if gap is not None else 'gaps%d' % seed
                    result.append(Workload('mix%s-%d-%d-%s' % (name, period, phase, label), mix,
                                           every(period, phase, width), gap, seed))
    return result


# Pages

def page_widths(widths, gap):
    """Row widths of one data page filled to its bit limit."""
    result = []
    used = 0
    while len(result) < m.MAX_ROWS:
        block = len(result) // m.BLOCK_ROWS
        width = widths(block)
        header = m.BEAT_BITS * (1 + (max(0, block + 1 - 12) + 15) // 16)
        if header + gap + used + width > m.PAGE_BITS:
            break
        result.append(width)
        used += width
    return result


def data_page(rng, chunk, widths, gap, coded, pass_end=False):
    rows = [gc.sized_row(rng, width, coded) for width in page_widths(widths, gap)]
    return m.data_page(chunk, rows, pass_end, gap)


def build(workload, row_width=None):
    """Pages and register set-up of one workload.

    row_width replaces every row's width when given, which makes a workload
    that the shape check must refuse.
    """
    rng = random.Random(workload.seed)
    tables = [gc.make_table(rng, 200, 0xA0) for _ in range(2)]
    bounds = gc.mixed_bounds(rng, tables[0])
    predicates = gc.predicates_all(rng, bounds)
    coded = [gc.encoded_bounds(table, bounds) for table in tables]
    widths = workload.widths if row_width is None else (lambda k: row_width)

    def gap():
        return workload.gap if workload.gap is not None else rng.randint(1, GAP_LIMIT)

    # Short chunk of one page, so that the long chunk's rebuild is hidden
    pages = list(gc.table_beats(tables[0], SHORT_CHUNK))
    pages.append(data_page(rng, SHORT_CHUNK, widths, gap(), coded[0]))
    pages.extend(gc.table_beats(tables[1], LONG_CHUNK))
    for n in range(LONG_PAGES):
        pages.append(data_page(rng, LONG_CHUNK, widths, gap(), coded[1], pass_end=n == LONG_PAGES - 1))
    return predicates, bounds, pages


# Shape check, from the beats alone

def block_rows(page_bits, start, end, count):
    """Width and length prefix of each row of a mini-block, or a reason."""
    rows = []
    pointer = start
    for _ in range(count):
        prefix = m.read_field(page_bits, pointer, 4)
        if prefix < 15:
            width = 4 + prefix + 1
        else:
            width = 12 + m.read_field(page_bits, pointer + 4, 8)
        rows.append((width, prefix))
        pointer += width
    if pointer != end:
        return None, 'rows end at bit %d, the block at %d' % (pointer, end)
    return rows, None


def check_shape(workload, pages):
    """Reasons why the pages are not the workload that the name promises."""
    problems = []
    data = [(n, page) for n, page in enumerate(pages) if page[0] & 3 == 0]
    chunks = [(page[0] >> 8) & 0xFF for _, page in data]
    if chunks != [SHORT_CHUNK] + [LONG_CHUNK] * LONG_PAGES:
        problems.append('data pages are not one page of chunk %02x and %d of chunk %02x'
                        % (SHORT_CHUNK, LONG_PAGES, LONG_CHUNK))
    bits_total = 0
    rows_total = 0
    for ordinal, (number, page) in enumerate(data):
        where = 'data page %d' % ordinal
        page_bits = m.beats_to_bits(page)
        kind, rows, blocks, data_end, offsets, error = m.parse_data_header(page_bits)
        if error:
            problems.append('%s: header in error' % where)
            continue
        header = m.BEAT_BITS * (1 + (max(0, blocks - 12) + 15) // 16)
        gap = offsets[0] - header
        if workload.gap is not None and gap != workload.gap:
            problems.append('%s: offset 0 is %d bits after the header, not %d' % (where, gap, workload.gap))
        if workload.gap is None and not 1 <= gap <= GAP_LIMIT:
            problems.append('%s: offset 0 is %d bits after the header, not 1 to %d' % (where, gap, GAP_LIMIT))
        ends = offsets[1:] + [data_end]
        for k in range(blocks):
            count = m.BLOCK_ROWS if k + 1 < blocks else rows - m.BLOCK_ROWS * (blocks - 1)
            found, reason = block_rows(page_bits, offsets[k], ends[k], count)
            if reason:
                problems.append('%s block %d: %s' % (where, k, reason))
                continue
            width = workload.widths(k)
            for index, (row_bits, prefix) in enumerate(found):
                if row_bits != width:
                    problems.append('%s block %d row %d is %d bits, not %d'
                                    % (where, k, index, row_bits, width))
                    break
                if width == 12 and prefix != 7:
                    problems.append('%s block %d row %d has prefix %d, not 7' % (where, k, index, prefix))
                    break
        next_width = workload.widths(rows // m.BLOCK_ROWS)
        if rows < m.MAX_ROWS and data_end + next_width <= m.PAGE_BITS:
            problems.append('%s: %d bits left after the data, room for another %d-bit row'
                            % (where, m.PAGE_BITS - data_end, next_width))
        if WINDOW_FIRST + 1 <= ordinal < WINDOW_END + 1:
            bits_total += data_end - offsets[0]
            rows_total += rows
    return problems, bits_total / max(rows_total, 1)


# Files for the measurement bench

def write_hex(path, width, values):
    with open(path, 'w') as out:
        for value in values:
            out.write('%0*x\n' % (width // 4, value))


def config_writes(case):
    writes = []
    for line in case.script:
        code = line >> 184
        if code in (gc.OP_WRITE, gc.OP_COMMIT):
            address = gc.ADDR_COMMIT if code == gc.OP_COMMIT else (line >> 128) & 0x1FF
            data = 1 if code == gc.OP_COMMIT else line & ((1 << 64) - 1)
            writes.append(address << 64 | data)
    return writes


def generate(workload, folder, row_width=None, bad_beat=None):
    """Check a workload's shape, run the model over it and write the bench's files.

    Returns the figures of the workload, or raises ValueError with the
    reasons why its shape is not what it promises. bad_beat flips one bit
    of that expected egress beat, which the bench must catch.
    """
    predicates, bounds, pages = build(workload, row_width)
    problems, bits_a_row = check_shape(workload, pages)
    if problems:
        more = ' (and %d more)' % (len(problems) - 5) if len(problems) > 5 else ''
        raise ValueError('%s: %s%s' % (workload.name, '; '.join(problems[:5]), more))

    case = gc.Case(workload.name)
    _, result = case.add_pass(predicates, bounds, pages)
    egress = list(case.egress)
    if bad_beat is not None:
        egress[bad_beat] ^= 1

    # Window: first result beat of long-chunk page WINDOW_FIRST to that of WINDOW_END
    first_beats = []
    beats = 0
    for page_rows in result.page_results:
        first_beats.append(beats)
        beats += (len(page_rows) + m.EGRESS_ROWS - 1) // m.EGRESS_ROWS
    assert beats == len(egress)
    window_first = first_beats[1 + WINDOW_FIRST]
    window_end = first_beats[1 + WINDOW_END]
    window_rows = sum(len(rows) for rows in result.page_results[1 + WINDOW_FIRST:1 + WINDOW_END])

    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, 'ingress.hex'), 256, [beat for beat, _, _ in case.ingress])
    write_hex(os.path.join(folder, 'egress.hex'), 128, egress)
    writes = config_writes(case)
    write_hex(os.path.join(folder, 'config.hex'), 80, writes)
    write_hex(os.path.join(folder, 'counts.hex'), 32,
              [len(case.ingress), len(egress), len(writes), window_first, window_end, window_rows])
    return {
        'rows': sum(len(rows) for rows in result.page_results),
        'window_rows': window_rows,
        'bits_a_row': bits_a_row,
        'matched': sum(1 for rows in result.page_results for r in rows if r & 0xF),
    }
