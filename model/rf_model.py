"""Reference model of niteroi-rf, written from the Interface specification."""

PAGE_BEATS = 128
BEAT_BITS = 256
PAGE_BITS = PAGE_BEATS * BEAT_BITS
MAX_ROWS = 4064
BLOCK_ROWS = 64
EGRESS_ROWS = 24
KEY_BYTES = 12
BOUND_BYTES = 24
SLICES = 4
GROUPS = 4

LESS = 0
EQUAL = 1
GREATER = 2
UNKNOWN = 3

ERROR_HEADER = 1
ERROR_TABLE = 2
ERROR_OVERRUN = 4


# Stream-order bit fields

class BitStream:
    """Bits in stream order, most significant bit of a field first."""

    def __init__(self):
        self.value = 0
        self.length = 0

    def append(self, field, width):
        assert 0 <= field < (1 << width) or width == 0
        self.value = (self.value << width) | field
        self.length += width

    def extend(self, other):
        self.append(other.value, other.length)


def read_field(page_bits, start, width):
    """Field of a page's stream bits, first bit most significant."""
    value = 0
    for position in range(start, start + width):
        value = (value << 1) | ((page_bits >> position) & 1)
    return value


def beats_to_bits(beats):
    value = 0
    for index, beat in enumerate(beats):
        value |= beat << (BEAT_BITS * index)
    return value


def stream_to_page_bits(stream, start):
    """Place a stream-order bit string at stream bit start of a page."""
    value = 0
    for offset in range(stream.length):
        bit = (stream.value >> (stream.length - 1 - offset)) & 1
        value |= bit << (start + offset)
    return value


# Rows

def row_bits(code, length, long_form=False):
    """Length prefix and code of one row."""
    row = BitStream()
    if 1 <= length <= 15 and not long_form:
        row.append(length - 1, 4)
    else:
        assert 0 <= length <= 255
        row.append(15, 4)
        row.append(length, 8)
    row.append(code, length)
    return row


def code_prefix(code, length):
    """First 64 code bits, left-aligned and zero-padded."""
    if length >= 64:
        return code >> (length - 64)
    return code << (64 - length)


# Code tables

class Entry:
    def __init__(self, key, code, length, consumed):
        self.key = key
        self.code = code
        self.length = length
        self.consumed = consumed

    def word(self):
        aligned = self.code << (16 - self.length) if 1 <= self.length <= 16 else self.code
        return (self.key
                | (aligned & 0xFFFF) << 96
                | (self.length & 0x1F) << 112
                | (self.consumed & 0xF) << 120)

    @staticmethod
    def from_word(word):
        key = word & ((1 << 96) - 1)
        length = (word >> 112) & 0x1F
        consumed = (word >> 120) & 0xF
        aligned = (word >> 96) & 0xFFFF
        code = aligned >> (16 - length) if 1 <= length <= 16 else 0
        return Entry(key, code, length, consumed)

    def is_error(self):
        return self.consumed == 0 or self.length == 0 or self.length > 16


def table_pages(entries, chunk, split=None):
    """Code-table pages for a table, each up to 255 entries."""
    count = len(entries)
    if split is None:
        split = []
        first = 0
        while first < count:
            split.append(min(255, count - first))
            first += split[-1]
    pages = []
    first = 0
    for size in split:
        beats = [0] * PAGE_BEATS
        beats[0] = (1 | chunk << 8 | size << 16 | first << 32 | count << 48)
        for index in range(size):
            position = index + 1
            beat = position // 2
            half = position % 2
            beats[beat] |= entries[first + index].word() << (128 * half)
        pages.append(beats)
        first += size
    return pages


def search(table, count, window):
    """Greatest index below count whose boundary key is at most window."""
    low = 0
    high = count - 1
    while low < high:
        middle = (low + high + 1) // 2
        if table[middle].key <= window:
            low = middle
        else:
            high = middle - 1
    return low


def window_of(data, position):
    chunk = bytes(data[position:position + KEY_BYTES])
    chunk = chunk + bytes(KEY_BYTES - len(chunk))
    return int.from_bytes(chunk, 'big')


def rebuild_bound(table, count, data):
    """Encode one plain-text bound. Returns (B64, Lb, cut, searches, error)."""
    code = 0
    length = 0
    position = 0
    searches = 0
    cut = False
    while position < len(data) and length < 64:
        entry = table[search(table, count, window_of(data, position))]
        searches += 1
        if entry.is_error():
            return code_prefix(code, length), length, False, searches, True
        if length + entry.length > 64:
            room = 64 - length
            code = (code << room) | (entry.code >> (entry.length - room))
            length = 64
            cut = True
            break
        code = (code << entry.length) | entry.code
        length += entry.length
        position += entry.consumed
    if length == 64 and position < len(data):
        cut = True
    return code_prefix(code, length), length, cut, searches, False


def encode_string(table, data):
    """Full code of a string, as rows are encoded. Returns (code, length)."""
    code = 0
    length = 0
    position = 0
    while position < len(data):
        entry = table[search(table, len(table), window_of(data, position))]
        assert not entry.is_error()
        code = (code << entry.length) | entry.code
        length += entry.length
        position += entry.consumed
    return code, length


def compare(row64, row_length, bound64, bound_length, cut):
    if row64 < bound64:
        return LESS
    if row64 > bound64:
        return GREATER
    if row_length > 64:
        return UNKNOWN
    if cut:
        return LESS
    if row_length < bound_length:
        return LESS
    if row_length == bound_length:
        return EQUAL
    return GREATER


# Configuration

class Predicate:
    def __init__(self, enable=False, group=0, low_length=1, high_length=1):
        self.enable = enable
        self.group = group
        self.low_length = low_length
        self.high_length = high_length

    def register(self):
        return (int(self.enable) | self.group << 4
                | self.low_length << 8 | self.high_length << 16)


def bound_words(bounds):
    """Bound memory words (128) for a list of 24-byte bound strings."""
    words = [0] * 128
    for index, data in enumerate(bounds):
        padded = bytes(data) + bytes(BOUND_BYTES - len(data))
        for word in range(3):
            if 3 * index + word < 128:
                words[3 * index + word] = int.from_bytes(padded[8 * word:8 * word + 8], 'big')
    return words


def bound_bytes(words, index, length):
    data = b''
    for word in range(3):
        data += words[3 * index + word].to_bytes(8, 'big')
    return data[:length]


# Pass model

class Chunk:
    def __init__(self, number):
        self.number = number
        self.bounds = {}
        self.bad = False
        self.searches = [0] * SLICES


class PassResult:
    def __init__(self):
        self.beats = []
        self.errors = 0
        self.rebuilds = []
        self.pages = []
        self.rows = []
        self.page_results = []
        self.taken = 0


def rebuild_chunk(number, table, count, predicates, words):
    chunk = Chunk(number)
    for p, predicate in enumerate(predicates):
        if not predicate.enable:
            continue
        for side, length in ((0, predicate.low_length), (1, predicate.high_length)):
            index = 2 * p + side
            data = bound_bytes(words, index, length)
            bound64, bound_length, cut, searches, error = rebuild_bound(table, count, data)
            chunk.bounds[index] = (bound64, bound_length, cut)
            chunk.searches[index % SLICES] += searches
            if error:
                chunk.bad = True
    return chunk


def row_result(chunk, predicates, row64, row_length):
    match = 0
    recheck = 0
    if chunk is None or chunk.bad:
        return 0x10
    for group in range(GROUPS):
        sure = False
        possible = False
        for p, predicate in enumerate(predicates):
            if not predicate.enable or predicate.group != group:
                continue
            low = compare(row64, row_length, *chunk.bounds[2 * p])
            high = compare(row64, row_length, *chunk.bounds[2 * p + 1])
            if low in (GREATER, EQUAL) and high in (LESS, EQUAL):
                sure = True
            elif low != LESS and high != GREATER:
                possible = True
        if sure:
            match |= 1 << group
        elif possible:
            recheck = 1
    return match | recheck << 4


def parse_data_header(page_bits):
    """Header fields and whether the header is in error."""
    kind = page_bits & 3
    rows = (page_bits >> 16) & 0xFFF
    blocks = (page_bits >> 32) & 0x7F
    data_end = (page_bits >> 48) & 0xFFFF
    header_beats = 1 + (max(0, blocks - 12) + 15) // 16
    offsets = []
    for k in range(blocks):
        if k < 12:
            offsets.append((page_bits >> (64 + 16 * k)) & 0xFFFF)
        else:
            j, i = divmod(k - 12, 16)
            offsets.append((page_bits >> (BEAT_BITS * (1 + j) + 16 * i)) & 0xFFFF)
    error = kind >= 2
    error = error or rows == 0 or rows > MAX_ROWS
    error = error or blocks != (rows + BLOCK_ROWS - 1) // BLOCK_ROWS
    if not error:
        error = any(offsets[k + 1] <= offsets[k] for k in range(blocks - 1))
        error = error or offsets[0] < BEAT_BITS * header_beats
        error = error or data_end > PAGE_BITS or data_end <= offsets[-1]
    return kind, rows, blocks, data_end, offsets, error


def decode_block(page_bits, start, end, rows):
    """Rows of one mini-block as (code, length) or None where undecodable."""
    decoded = []
    pointer = start
    overrun = False
    for _ in range(rows):
        if overrun:
            decoded.append(None)
            continue
        if pointer + 4 > end:
            overrun = True
            decoded.append(None)
            continue
        prefix = read_field(page_bits, pointer, 4)
        if prefix < 15:
            length = prefix + 1
            code_start = pointer + 4
        else:
            if pointer + 12 > end:
                overrun = True
                decoded.append(None)
                continue
            length = read_field(page_bits, pointer + 4, 8)
            code_start = pointer + 12
        if code_start + length > end:
            overrun = True
            decoded.append(None)
            continue
        decoded.append((read_field(page_bits, code_start, length), length))
        pointer = code_start + length
    return decoded, overrun


def pack_beats(results, pass_end):
    if not results:
        return [1 << 125 | 1 << 126] if pass_end else []
    beats = []
    for first in range(0, len(results), EGRESS_ROWS):
        group = results[first:first + EGRESS_ROWS]
        beat = 0
        for i, result in enumerate(group):
            beat |= result << (5 * i)
        beat |= len(group) << 120
        if first + EGRESS_ROWS >= len(results):
            beat |= 1 << 125
            if pass_end:
                beat |= 1 << 126
        beats.append(beat)
    return beats


def run_pass(predicates, words, beats):
    """Model one pass over its ingress beats (whole pages).

    The pass takes every beat of its pass-end page, those after the page's
    data too, and none after it: taken counts them. A later beat waits for
    the next commit and belongs to the next pass.
    """
    result = PassResult()
    tables = {}
    complete = {}
    current = None
    current_number = None
    table_number = None
    table_open = False
    assert len(beats) % PAGE_BEATS == 0
    for first in range(0, len(beats), PAGE_BEATS):
        page = beats[first:first + PAGE_BEATS]
        page_bits = beats_to_bits(page)
        kind = page_bits & 3
        number = (page_bits >> 8) & 0xFF
        if kind == 1:
            if number != table_number:
                # The last table's chunk, if no page has opened it, becomes
                # the current chunk here.
                if table_number is not None and not table_open:
                    current_number = table_number
                    current = complete.get(table_number)
                table_number = number
                table_open = False
            size = (page_bits >> 16) & 0xFF
            start = (page_bits >> 32) & 0x1FF
            count = (page_bits >> 48) & 0x3FF
            table = tables.setdefault(number, {})
            for index in range(size):
                position = index + 1
                word = (page[position // 2] >> (128 * (position % 2))) & ((1 << 128) - 1)
                table[start + index] = Entry.from_word(word)
            if all(i in table for i in range(count)):
                entries = [table[i] for i in range(count)]
                chunk = rebuild_chunk(number, entries, count, predicates, words)
                complete[number] = chunk
                result.rebuilds.append(chunk)
                if chunk.bad:
                    result.errors |= ERROR_TABLE
                del tables[number]
            result.pages.append(('table', number, 0))
            continue
        kind, rows, blocks, data_end, offsets, error = parse_data_header(page_bits)
        pass_end = bool((page_bits >> 2) & 1)
        # A page with a header error opens a chunk only under the number of
        # the last table header of the pass, or as the pass-end page while
        # no page has opened the last table's chunk; otherwise it stays in
        # the current chunk.
        chunk_number = number
        if error and pass_end and table_number is not None and not table_open:
            chunk_number = table_number
        counts = not error or chunk_number == table_number
        if counts and chunk_number == table_number:
            table_open = True
        if counts and chunk_number != current_number:
            current_number = chunk_number
            current = complete.get(chunk_number)
            assert current is not None, 'data page before its table'
        page_results = []
        page_rows = []
        if error:
            result.errors |= ERROR_HEADER
            if kind < 2:
                page_results = [0x10] * min(rows, MAX_ROWS)
                page_rows = [None] * len(page_results)
        else:
            for k in range(blocks):
                end = offsets[k + 1] if k + 1 < blocks else data_end
                count = BLOCK_ROWS if k + 1 < blocks else rows - BLOCK_ROWS * (blocks - 1)
                decoded, overrun = decode_block(page_bits, offsets[k], end, count)
                if overrun:
                    result.errors |= ERROR_OVERRUN
                for row in decoded:
                    page_rows.append(row)
                    if row is None:
                        page_results.append(0x10)
                    else:
                        row64 = code_prefix(*row)
                        page_results.append(row_result(current, predicates, row64, row[1]))
        result.pages.append(('data', number, len(page_results)))
        result.rows.append(page_rows)
        result.page_results.append(page_results)
        result.beats.extend(pack_beats(page_results, pass_end))
        result.taken = first + PAGE_BEATS
        if pass_end:
            break
    return result


# Plain-text second opinion on the code compare

def string_check(predicates, bound_strings, rows, results):
    """Every result without recheck must give the string-order match bits."""
    for data, value in zip(rows, results):
        if data is None or value & 0x10:
            continue
        expected = 0
        for p, predicate in enumerate(predicates):
            if predicate.enable:
                low = bound_strings[2 * p][:predicate.low_length]
                high = bound_strings[2 * p + 1][:predicate.high_length]
                if low <= data <= high:
                    expected |= 1 << predicate.group
        assert expected == value & 0xF, (data, value, expected)


# Data pages

def data_page(chunk, rows, pass_end=False, start_gap=0):
    """Data page beats from rows given as BitStreams, 64 to a mini-block."""
    count = len(rows)
    blocks = (count + BLOCK_ROWS - 1) // BLOCK_ROWS
    header_beats = 1 + (max(0, blocks - 12) + 15) // 16
    position = BEAT_BITS * header_beats + start_gap
    offsets = []
    body = BitStream()
    for k in range(blocks):
        offsets.append(position + body.length)
        for row in rows[BLOCK_ROWS * k:BLOCK_ROWS * (k + 1)]:
            body.extend(row)
    data_end = position + body.length
    assert data_end <= PAGE_BITS, 'rows do not fit the page'
    header = header_fields(chunk, count, blocks, data_end, offsets, pass_end)
    bits = header | stream_to_page_bits(body, position)
    return bits_to_beats(bits)


def header_fields(chunk, rows, blocks, data_end, offsets, pass_end=False, kind=0):
    bits = kind | int(pass_end) << 2 | chunk << 8 | rows << 16 | blocks << 32 | data_end << 48
    for k, offset in enumerate(offsets):
        if k < 12:
            bits |= offset << (64 + 16 * k)
        else:
            j, i = divmod(k - 12, 16)
            bits |= offset << (BEAT_BITS * (1 + j) + 16 * i)
    return bits


def bits_to_beats(bits):
    mask = (1 << BEAT_BITS) - 1
    return [(bits >> (BEAT_BITS * i)) & mask for i in range(PAGE_BEATS)]


def page_capacity(row_lengths):
    """How many of the given row lengths fit one page, header included."""
    count = 0
    used = 0
    for length in row_lengths:
        blocks = (count + 1 + BLOCK_ROWS - 1) // BLOCK_ROWS
        header = BEAT_BITS * (1 + (max(0, blocks - 12) + 15) // 16)
        if count + 1 > MAX_ROWS or header + used + length > PAGE_BITS:
            break
        count += 1
        used += length
    return count


def egress_rows(beat):
    return (beat >> 120) & 0x1F
