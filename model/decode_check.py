#!/usr/bin/env python3
import os
import sys

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# SIZES
# (width, height) in samples, in AV1 numbering of TX_* and BLOCK_*
TX_SIZES = [
    (4, 4), (8, 8), (16, 16), (32, 32), (64, 64), (4, 8), (8, 4), (8, 16), (16, 8), (16, 32),
    (32, 16), (32, 64), (64, 32), (4, 16), (16, 4), (8, 32), (32, 8), (16, 64), (64, 16),
]
BLOCK_SIZES = [
    (4, 4), (4, 8), (8, 4), (8, 8), (8, 16), (16, 8), (16, 16), (16, 32), (32, 16), (32, 32),
    (32, 64), (64, 32), (64, 64), (64, 128), (128, 64), (128, 128), (4, 16), (16, 4), (8, 32),
    (32, 8), (16, 64), (64, 16),
]
PLANE_COLUMNS = (1024, 512, 512)  # 4-sample units across the tile
PLANE_ROWS = (16, 8, 8)  # 4-sample units down a superblock

CLASS_2D = 0
CLASS_HORIZONTAL = 1
CLASS_VERTICAL = 2

# taps in (row, col) offsets
BASE_TAPS = {
    CLASS_2D: ((0, 1), (1, 0), (1, 1), (0, 2), (2, 0)),
    CLASS_HORIZONTAL: ((0, 1), (1, 0), (0, 2), (0, 3), (0, 4)),
    CLASS_VERTICAL: ((0, 1), (1, 0), (2, 0), (3, 0), (4, 0)),
}
RANGE_TAPS = {
    CLASS_2D: ((0, 1), (1, 0), (1, 1)),
    CLASS_HORIZONTAL: ((0, 1), (1, 0), (0, 2)),
    CLASS_VERTICAL: ((0, 1), (1, 0), (2, 0)),
}

ENTRIES_PER_BEAT = 16
LEVELS_PER_BEAT = 8
REMAINDER_OFFSET = 14  # NUM_BASE_LEVELS + COEFF_BASE_RANGE

META_LINES = [
    "quantizer beats", "coder-link beats", "superblocks", "areas", "blocks", "coded positions",
    "coded positions of areas 2 to N", "beat of the first entry of area 2", "last beat",
    "non-pad entries", "headers out of range",
]


class Mismatch(Exception):
    def __init__(self, block, entry, field, expected, got):
        super().__init__()
        self.block = block
        self.entry = entry
        self.field = field
        self.expected = expected
        self.got = got

    def __str__(self):
        if self.block is None:
            where = "stream"
        else:
            where = "block %d (stim beat %d)" % self.block
        if self.entry is not None:
            where += ", entry %d (beat %d lane %d)" % (self.entry, self.entry // ENTRIES_PER_BEAT,
                                                       self.entry % ENTRIES_PER_BEAT)
        return "%s, %s: expected %s, got %s" % (where, self.field, self.expected, self.got)


class Unreadable(Exception):
    pass


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def log2(value):
    return value.bit_length() - 1


# FILES
def read_hex(folder, name, digits, end=None):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise Unreadable("%s is missing" % name)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise Unreadable("%s does not start with a comment line" % name)

    values = []
    for number, line in enumerate(lines[1:], 2):
        text = line.strip()
        if len(text) != digits:
            raise Unreadable("%s line %d has %d digits, not %d" % (name, number, len(text), digits))
        try:
            values.append(int(text, 16))
        except ValueError:
            raise Unreadable("%s line %d is not hex" % (name, number))

    if end is None:
        return values
    if not values or values[-1] != end:
        raise Unreadable("%s does not end with its end line" % name)
    values.pop()
    for number, value in enumerate(values, 2):
        if value >= end:
            raise Unreadable("%s line %d sets the end bit or an unused bit above it" % (name, number))
    return values


def header_fields(word):
    if word >> 43:
        raise Unreadable("reserved header bits set")
    return {
        "tx_size": bits(word, 4, 0),
        "tx_class": bits(word, 6, 5),
        "plane": bits(word, 8, 7),
        "eob": bits(word, 19, 9),
        "block_size": bits(word, 24, 20),
        "column": bits(word, 34, 25),
        "row": bits(word, 38, 35),
        "last_area": bits(word, 39, 39),
        "last_superblock": bits(word, 40, 40),
        "top_row": bits(word, 41, 41),
        "skip": bits(word, 42, 42),
    }


def levels_of(word):
    levels = []
    for lane in range(LEVELS_PER_BEAT):
        value = bits(word, 16 * lane + 15, 16 * lane)
        levels.append(value - 0x10000 if value & 0x8000 else value)
    return levels


def split_stream(beats):
    blocks = []
    position = 0
    while position < len(beats):
        is_header, word = beats[position]
        if not is_header:
            raise Unreadable("stim beat %d is a level beat where a header is due" % position)
        raw = header_fields(word)
        count = 0 if raw["skip"] else -(-raw["eob"] // LEVELS_PER_BEAT)
        levels = []
        for beat in range(position + 1, position + 1 + count):
            if beat >= len(beats) or beats[beat][0]:
                raise Unreadable("block at stim beat %d is missing level beats" % position)
            levels += levels_of(beats[beat][1])
        blocks.append((position, raw, levels))
        position += 1 + count
    return blocks


# HEADER LEGALISATION
def legalise(raw):
    header = dict(raw)
    error = False
    if header["tx_size"] >= len(TX_SIZES):
        header["tx_size"] = 0
        error = True
    width, height = TX_SIZES[header["tx_size"]]
    if header["tx_class"] == 3 or (header["tx_class"] != CLASS_2D and max(width, height) > 16):
        header["tx_class"] = CLASS_2D
        error = True
    if header["plane"] == 3:
        header["plane"] = 2
        error = True
    if header["block_size"] >= len(BLOCK_SIZES):
        header["block_size"] = 0
        error = True
    coded = min(width, 32) * min(height, 32)
    if header["skip"]:
        header["eob"] = 0
    elif header["eob"] > coded:
        header["eob"] = coded
        error = True
    return header, error


# SCANS
def scan_order(columns, rows, tx_class):
    if tx_class == CLASS_HORIZONTAL:
        return [(row, col) for col in range(columns) for row in range(rows)]
    if tx_class == CLASS_VERTICAL:
        return [(row, col) for row in range(rows) for col in range(columns)]

    order = []
    for diagonal in range(rows + columns - 1):
        cells = [(diagonal - col, col) for col in range(columns) if 0 <= diagonal - col < rows]
        if columns < rows or (columns == rows and diagonal % 2):
            cells.reverse()
        order += cells
    return order


# CONTEXTS
def neighbour_sum(magnitude, row, col, taps, cap):
    rows = len(magnitude)
    columns = len(magnitude[0])
    total = 0
    for row_step, col_step in taps:
        if row + row_step < rows and col + col_step < columns:
            total += min(magnitude[row + row_step][col + col_step], cap)
    return total


def base_eob_context(index, coded):
    if index == 0:
        return 0
    if index <= coded // 8:
        return 1
    if index <= coded // 4:
        return 2
    return 3


def base_context(magnitude, row, col, tx_class, width, height):
    mag = min((neighbour_sum(magnitude, row, col, BASE_TAPS[tx_class], 3) + 1) >> 1, 4)
    if tx_class == CLASS_HORIZONTAL:
        return mag + 26 + 5 * min(col, 2)
    if tx_class == CLASS_VERTICAL:
        return mag + 26 + 5 * min(row, 2)

    if row == 0 and col == 0:
        return 0
    if width > height and col < 2:
        return mag + 16
    if width < height and row < 2:
        return mag + 11
    distance = min(row, 4) + min(col, 4)
    if distance == 1:
        return mag + 1
    if distance <= 3:
        return mag + 6
    return mag + 21


def range_context(magnitude, row, col, tx_class):
    mag = min((neighbour_sum(magnitude, row, col, RANGE_TAPS[tx_class], 15) + 1) >> 1, 6)
    if row == 0 and col == 0:
        return mag
    if tx_class == CLASS_2D:
        near = row < 2 and col < 2
    elif tx_class == CLASS_HORIZONTAL:
        near = col == 0
    else:
        near = row == 0
    return mag + 7 if near else mag + 14


def all_zero_context(header, above, left, width, height):
    if header["plane"] == 0:
        block_width, block_height = BLOCK_SIZES[header["block_size"]]
        if (width, height) == (block_width, block_height):
            return 0
        top = max(level for level, _ in above)
        side = max(level for level, _ in left)
        if top == 0 and side == 0:
            return 1
        if top == 0 or side == 0:
            return 2 + (max(top, side) > 3)
        if max(top, side) <= 3:
            return 4
        if min(top, side) <= 3:
            return 5
        return 6

    block_width, block_height = BLOCK_SIZES[header["block_size"]]
    context = 7 + any(level or sign for level, sign in above) + any(level or sign for level, sign in left)
    if block_width * block_height > width * height:
        context += 3
    return context


def dc_sign_context(above, left):
    total = 0
    for _, sign in above + left:
        if sign == 1:
            total -= 1
        elif sign == 2:
            total += 1
    if total < 0:
        return 1
    if total > 0:
        return 2
    return 0


# ABOVE AND LEFT UNITS
class Units:
    def __init__(self):
        self.above = [[None] * count for count in PLANE_COLUMNS]
        self.left = [[None] * count for count in PLANE_ROWS]

    def span(self, header, width, height, block):
        plane = header["plane"]
        if header["column"] + width // 4 > PLANE_COLUMNS[plane] or header["row"] + height // 4 > PLANE_ROWS[plane]:
            raise Mismatch(block, None, "block extent in plane %d" % plane,
                           "inside %d columns and %d rows" % (PLANE_COLUMNS[plane], PLANE_ROWS[plane]),
                           "%dx%d at column %d row %d" % (width, height, header["column"], header["row"]))
        columns = range(header["column"], header["column"] + width // 4)
        rows = range(header["row"], header["row"] + height // 4)
        return plane, columns, rows

    def read(self, header, width, height, block, entry):
        plane, columns, rows = self.span(header, width, height, block)
        if header["top_row"] and header["row"] == 0:
            above = [(0, 0)] * len(columns)
        else:
            above = [self.above[plane][unit] for unit in columns]
        if header["column"] == 0:
            left = [(0, 0)] * len(rows)
        else:
            left = [self.left[plane][unit] for unit in rows]
        for name, units, start in (("above", above, columns.start), ("left", left, rows.start)):
            if None in units:
                raise Mismatch(block, entry, "%s unit %d of plane %d" % (name, start + units.index(None), plane),
                               "written", "never written since reset")
        return above, left

    def write(self, header, width, height, block, level, sign):
        plane, columns, rows = self.span(header, width, height, block)
        for unit in columns:
            self.above[plane][unit] = (level, sign)
        for unit in rows:
            self.left[plane][unit] = (level, sign)


# ENTRIES
def entry_kind(entry):
    if entry & 0x8000:
        return "remainder"
    code = bits(entry, 14, 12)
    if code == 0:
        return "pad" if entry == 0 else "unknown"
    if code == 2:
        return "end of block second" if entry & 0x800 else "end of block first"
    return {1: "block header", 3: "base at end of block", 4: "base", 5: "base range",
            6: "DC sign", 7: "sign group"}[code]


UNUSED_BITS = {
    "block header": 0x0001,
    "end of block first": 0x0007,
    "end of block second": 0x0300,
    "base at end of block": 0x00FF,
    "base": 0x000F,
    "base range": 0x0007,
    "DC sign": 0x01FF,
    "sign group": 0x0100,
    "remainder": 0x0000,
}


class Reader:
    def __init__(self, entries):
        self.entries = entries
        self.position = 0
        self.block = None

    def take(self, kind):
        if self.position >= len(self.entries):
            raise Mismatch(self.block, self.position, "entry kind", kind, "end of stream")
        entry = self.entries[self.position]
        found = entry_kind(entry)
        if found != kind:
            raise Mismatch(self.block, self.position, "entry kind", kind, "%s (0x%04X)" % (found, entry))
        if entry & UNUSED_BITS[kind]:
            raise Mismatch(self.block, self.position, "%s unused bits" % kind, 0,
                           "0x%04X" % (entry & UNUSED_BITS[kind]))
        self.position += 1
        return entry

    def check(self, field, expected, got):
        if expected != got:
            raise Mismatch(self.block, self.position - 1, field, expected, got)


# BLOCK DECODE
def decode_block(header, reader, units):
    width, height = TX_SIZES[header["tx_size"]]
    columns, rows = min(width, 32), min(height, 32)
    coded = columns * rows
    tx_class = header["tx_class"]
    block = reader.block

    # block header
    above, left = units.read(header, width, height, block, reader.position)
    entry = reader.take("block header")
    all_zero = bits(entry, 11, 11)
    reader.check("all-zero context", all_zero_context(header, above, left, width, height), bits(entry, 10, 7))
    square = log2(min(width, height)) - 2
    square_up = log2(max(width, height)) - 2
    reader.check("transform size context", (square + square_up + 1) >> 1, bits(entry, 6, 4))
    reader.check("plane type", int(header["plane"] > 0), bits(entry, 3, 3))
    reader.check("transform class", tx_class, bits(entry, 2, 1))
    if all_zero:
        units.write(header, width, height, block, 0, 0)
        return 0, [0] * coded, {}

    # end of block
    entry = reader.take("end of block first")
    eob_pt = bits(entry, 10, 7)
    multisize = min(log2(width), 5) + min(log2(height), 5) - 4
    reader.check("eob size class", multisize, bits(entry, 6, 4))
    reader.check("eob context", int(tx_class != CLASS_2D), bits(entry, 3, 3))
    if not 1 <= eob_pt <= multisize + 5:
        reader.check("eob position class", "1 to %d" % (multisize + 5), eob_pt)
    eob = eob_pt if eob_pt < 2 else (1 << (eob_pt - 2)) + 1
    if eob_pt >= 3:
        entry = reader.take("end of block second")
        literal = bits(entry, 7, 0)
        if literal >> (eob_pt - 3):
            reader.check("eob literal bits", "below %d" % (1 << (eob_pt - 3)), literal)
        eob += (bits(entry, 10, 10) << (eob_pt - 3)) + literal
    if eob > coded:
        reader.check("eob", "at most %d" % coded, eob)

    # reverse pass
    scan = scan_order(columns, rows, tx_class)
    magnitude = [[0] * columns for _ in range(rows)]
    source = {}
    for index in range(eob - 1, -1, -1):
        row, col = scan[index]
        if index == eob - 1:
            entry = reader.take("base at end of block")
            reader.check("base at end of block context", base_eob_context(index, coded), bits(entry, 11, 10))
            value = bits(entry, 9, 8)
            if value > 2:
                reader.check("base at end of block value", "at most 2", value)
            level = value + 1
        else:
            entry = reader.take("base")
            reader.check("base context", base_context(magnitude, row, col, tx_class, width, height), bits(entry, 11, 6))
            level = bits(entry, 5, 4)
        if level == 3:
            entry = reader.take("base range")
            reader.check("base range context", range_context(magnitude, row, col, tx_class), bits(entry, 11, 7))
            value = bits(entry, 6, 3)
            if value > 12:
                reader.check("base range value", "at most 12", value)
            level += value
        magnitude[row][col] = level
        source[index] = reader.position - 1

    # forward pass
    signs = [0] * eob
    levels = [magnitude[row][col] for row, col in scan[:eob]]
    dc_class = 0
    for start in range(0, eob, 8):
        group = []
        for index in range(start, min(start + 8, eob)):
            if levels[index] == 0:
                continue
            if index == 0:
                entry = reader.take("DC sign")
                reader.check("DC sign context", dc_sign_context(above, left), bits(entry, 11, 10))
                signs[0] = bits(entry, 9, 9)
                dc_class = 1 if signs[0] else 2
                source[0] = reader.position - 1
            else:
                group.append(index)
            if levels[index] == REMAINDER_OFFSET + 1:
                if group:
                    read_sign_group(reader, group, signs, source)
                    group = []
                entry = reader.take("remainder")
                remainder = bits(entry, 14, 0)
                if remainder == 0:
                    reader.check("remainder", "at least 1", remainder)
                levels[index] = remainder + REMAINDER_OFFSET
                source[index] = reader.position - 1
        if group:
            read_sign_group(reader, group, signs, source)

    cumulative = min(sum(levels), 63)
    units.write(header, width, height, block, cumulative, dc_class)
    rebuilt = [-level if sign else level for level, sign in zip(levels, signs)] + [0] * (coded - eob)
    return eob, rebuilt, source


def read_sign_group(reader, group, signs, source):
    entry = reader.take("sign group")
    reader.check("sign group count", len(group), bits(entry, 11, 9) + 1)
    sign_bits = bits(entry, 7, 0)
    if sign_bits >> len(group):
        reader.check("sign bits beyond the count", 0, sign_bits >> len(group))
    for bit, index in enumerate(group):
        signs[index] = (sign_bits >> bit) & 1
        source[index] = reader.position - 1


# CASE
def check_case(folder):
    stim = read_hex(folder, "stim.hex", 33, 1 << 129)
    expect = read_hex(folder, "expect.hex", 65, 1 << 258)
    counts = read_hex(folder, "counts.hex", 5, 1 << 16)
    meta = read_hex(folder, "meta.hex", 8)
    if len(meta) != len(META_LINES):
        raise Unreadable("meta.hex has %d lines, not %d" % (len(meta), len(META_LINES)))

    entries = []
    for line in expect:
        if bits(line, 257, 257):
            raise Unreadable("expect.hex sets bit 257")
        entries += [bits(line, 16 * lane + 15, 16 * lane) for lane in range(ENTRIES_PER_BEAT)]
    last_flags = [bits(line, 256, 256) for line in expect]

    reader = Reader(entries)
    units = Units()
    sb_counts = []
    sb_start = 0
    area = 0
    area_two_beat = None
    positions = 0
    later_positions = 0
    errors = 0
    blocks = split_stream([(bool(bits(line, 128, 128)), bits(line, 127, 0)) for line in stim])
    if not blocks:
        raise Unreadable("stim.hex holds no block")

    for number, (stim_beat, raw, stim_levels) in enumerate(blocks):
        reader.block = (number, stim_beat)
        header, error = legalise(raw)
        errors += error
        first_entry = reader.position

        if header["skip"]:
            width, height = BLOCK_SIZES[header["block_size"]]
            units.write(header, width, height, reader.block, 0, 0)
        else:
            eob, rebuilt, source = decode_block(header, reader, units)
            if eob != header["eob"]:
                raise Mismatch(reader.block, first_entry, "eob", header["eob"], eob)
            for index, level in enumerate(rebuilt):
                sent = stim_levels[index] if index < len(stim_levels) else 0
                if sent != level:
                    raise Mismatch(reader.block, source.get(index), "level at scan index %d" % index, sent, level)

        positions += header["eob"]
        if area >= 1:
            later_positions += header["eob"]
            if area_two_beat is None and reader.position > first_entry:
                area_two_beat = first_entry // ENTRIES_PER_BEAT
        if header["last_area"]:
            area += 1

        if header["last_superblock"]:
            if not header["last_area"]:
                raise Mismatch(reader.block, None, "last of area with last of superblock", 1, 0)
            close_superblock(reader, entries, last_flags, sb_start, len(sb_counts), counts)
            sb_counts.append(reader.position - sb_start)
            reader.position = sb_end(reader.position, sb_start)
            sb_start = reader.position

    reader.block = None
    if blocks and not blocks[-1][1]["last_superblock"]:
        raise Unreadable("stim.hex ends inside a superblock")
    if reader.position != len(entries):
        raise Mismatch(None, reader.position, "coder-link beats", reader.position // ENTRIES_PER_BEAT, len(expect))
    if len(counts) != len(sb_counts):
        raise Mismatch(None, None, "counts.hex lines", len(sb_counts), len(counts))

    derived = [
        len(stim), len(expect), len(sb_counts), area, len(blocks), positions, later_positions,
        area_two_beat if area_two_beat is not None else 0, len(expect) - 1, sum(sb_counts), errors,
    ]
    for name, value, line in zip(META_LINES, derived, meta):
        if value != line:
            raise Mismatch(None, None, "meta.hex %s" % name, value, line)
    return len(blocks), sum(sb_counts)


def sb_end(position, start):
    if position == start:
        return position + ENTRIES_PER_BEAT
    return -(-position // ENTRIES_PER_BEAT) * ENTRIES_PER_BEAT


def close_superblock(reader, entries, last_flags, start, number, counts):
    end = sb_end(reader.position, start)
    if end > len(entries):
        raise Mismatch(reader.block, reader.position, "superblock end beat", "present", "end of stream")
    for position in range(reader.position, end):
        if entries[position]:
            raise Mismatch(reader.block, position, "pad after the superblock's last entry", 0,
                           "0x%04X" % entries[position])
    for beat in range(start // ENTRIES_PER_BEAT, end // ENTRIES_PER_BEAT):
        expected = int(beat == end // ENTRIES_PER_BEAT - 1)
        if last_flags[beat] != expected:
            raise Mismatch(reader.block, beat * ENTRIES_PER_BEAT, "ac_last of beat %d" % beat, expected,
                           last_flags[beat])
    count = reader.position - start
    if number >= len(counts):
        raise Mismatch(reader.block, None, "counts.hex line for superblock %d" % number, count, "none")
    if counts[number] != count:
        raise Mismatch(reader.block, None, "counts.hex superblock %d" % number, count, counts[number])


def case_folders():
    if not os.path.isdir(CASES):
        return []
    names = sorted(os.listdir(CASES))
    return [os.path.join(CASES, name) for name in names
            if any(os.path.exists(os.path.join(CASES, name, file)) for file in ("stim.hex", "expect.hex"))]


def main(arguments):
    folders = arguments or case_folders()
    if not folders:
        print("FAIL no case folders in %s" % CASES)
        return 1

    passed = 0
    failed = 0
    for folder in folders:
        name = os.path.basename(os.path.normpath(folder))
        try:
            block_count, entry_count = check_case(folder)
        except Mismatch as problem:
            print("FAIL %s: first mismatch at %s" % (name, problem))
            failed += 1
            continue
        except Unreadable as problem:
            print("FAIL %s: unreadable, %s" % (name, problem))
            failed += 1
            continue
        except Exception as problem:  # a crash is a failure, never a pass
            print("FAIL %s: decoder stopped on %s: %s" % (name, type(problem).__name__, problem))
            failed += 1
            continue
        print("PASS %s %d blocks, %d entries" % (name, block_count, entry_count))
        passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
