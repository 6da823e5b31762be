"""Reference model of the Towanda-LMC level-map encoder."""

from collections import namedtuple

# TRANSFORM SIZES
TxSize = namedtuple("TxSize", "name width height sqr sqr_up")

TX_SIZES = [
    TxSize("TX_4X4", 4, 4, 0, 0),
    TxSize("TX_8X8", 8, 8, 1, 1),
    TxSize("TX_16X16", 16, 16, 2, 2),
    TxSize("TX_32X32", 32, 32, 3, 3),
    TxSize("TX_64X64", 64, 64, 4, 4),
    TxSize("TX_4X8", 4, 8, 0, 1),
    TxSize("TX_8X4", 8, 4, 0, 1),
    TxSize("TX_8X16", 8, 16, 1, 2),
    TxSize("TX_16X8", 16, 8, 1, 2),
    TxSize("TX_16X32", 16, 32, 2, 3),
    TxSize("TX_32X16", 32, 16, 2, 3),
    TxSize("TX_32X64", 32, 64, 3, 4),
    TxSize("TX_64X32", 64, 32, 3, 4),
    TxSize("TX_4X16", 4, 16, 0, 2),
    TxSize("TX_16X4", 16, 4, 0, 2),
    TxSize("TX_8X32", 8, 32, 1, 3),
    TxSize("TX_32X8", 32, 8, 1, 3),
    TxSize("TX_16X64", 16, 64, 2, 4),
    TxSize("TX_64X16", 64, 16, 2, 4),
]
TX_BY_NAME = {tx.name: index for index, tx in enumerate(TX_SIZES)}

# BLOCK SIZES
BlockSize = namedtuple("BlockSize", "name width height")

BLOCK_SIZES = [
    BlockSize("BLOCK_4X4", 4, 4),
    BlockSize("BLOCK_4X8", 4, 8),
    BlockSize("BLOCK_8X4", 8, 4),
    BlockSize("BLOCK_8X8", 8, 8),
    BlockSize("BLOCK_8X16", 8, 16),
    BlockSize("BLOCK_16X8", 16, 8),
    BlockSize("BLOCK_16X16", 16, 16),
    BlockSize("BLOCK_16X32", 16, 32),
    BlockSize("BLOCK_32X16", 32, 16),
    BlockSize("BLOCK_32X32", 32, 32),
    BlockSize("BLOCK_32X64", 32, 64),
    BlockSize("BLOCK_64X32", 64, 32),
    BlockSize("BLOCK_64X64", 64, 64),
    BlockSize("BLOCK_64X128", 64, 128),
    BlockSize("BLOCK_128X64", 128, 64),
    BlockSize("BLOCK_128X128", 128, 128),
    BlockSize("BLOCK_4X16", 4, 16),
    BlockSize("BLOCK_16X4", 16, 4),
    BlockSize("BLOCK_8X32", 8, 32),
    BlockSize("BLOCK_32X8", 32, 8),
    BlockSize("BLOCK_16X64", 16, 64),
    BlockSize("BLOCK_64X16", 64, 16),
]
BLOCK_BY_NAME = {block.name: index for index, block in enumerate(BLOCK_SIZES)}

CLASS_2D = 0
CLASS_HORIZONTAL = 1
CLASS_VERTICAL = 2

# ENTRY KINDS
KIND_HEADER = 1
KIND_EOB = 2
KIND_BASE_EOB = 3
KIND_BASE = 4
KIND_BASE_RANGE = 5
KIND_DC_SIGN = 6
KIND_SIGN_GROUP = 7
PAD = 0x0000

ENTRIES_PER_BEAT = 16
LEVELS_PER_BEAT = 8

# HEADER FIELDS
# (name, low bit, width)
HEADER_FIELDS = [
    ("tx_size", 0, 5),
    ("tx_class", 5, 2),
    ("plane", 7, 2),
    ("eob", 9, 11),
    ("block_size", 20, 5),
    ("column", 25, 10),
    ("row", 35, 4),
    ("last_area", 39, 1),
    ("last_superblock", 40, 1),
    ("top_row", 41, 1),
    ("skip", 42, 1),
]

# CONTEXT STORAGE
ABOVE_UNITS = 2048
ABOVE_BASE = (0, 1024, 1536)
PLANE_COLUMNS = (1024, 512, 512)
LEFT_UNITS = (16, 8, 8)
CUL_LEVEL_MAX = 63

# the 15-bit Golomb field holds magnitudes up to 32,768
GOLOMB_OFFSET = 14


class StreamError(Exception):
    """The quantizer stream breaks a rule of the interface."""


def pack_header(**fields):
    word = 0
    for name, low, width in HEADER_FIELDS:
        value = int(fields.pop(name, 0))
        if value < 0 or value >= (1 << width):
            raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
        word |= value << low
    if fields:
        raise ValueError("unknown header fields %s" % sorted(fields))
    return word


def unpack_header(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in HEADER_FIELDS}


def pack_levels(levels):
    """Level beats of a block: eight 16-bit two's complement levels a beat."""
    beats = []
    for start in range(0, len(levels), LEVELS_PER_BEAT):
        word = 0
        for lane, level in enumerate(levels[start:start + LEVELS_PER_BEAT]):
            if level < -32768 or level > 32767:
                raise ValueError("level %d does not fit 16 bits" % level)
            word |= (level & 0xFFFF) << (16 * lane)
        beats.append(word)
    return beats


def unpack_levels(word):
    levels = []
    for lane in range(LEVELS_PER_BEAT):
        value = (word >> (16 * lane)) & 0xFFFF
        levels.append(value - 0x10000 if value & 0x8000 else value)
    return levels


# SIZES
def log2(value):
    return value.bit_length() - 1


def coded_size(tx_size):
    tx = TX_SIZES[tx_size]
    return min(tx.width, 32), min(tx.height, 32)


def tx_size_context(tx_size):
    tx = TX_SIZES[tx_size]
    return (tx.sqr + tx.sqr_up + 1) >> 1


def eob_multisize(tx_size):
    tx = TX_SIZES[tx_size]
    return min(log2(tx.width), 5) + min(log2(tx.height), 5) - 4


def legalise(fields):
    """Returns the header as coded and whether any field was out of range."""
    fields = dict(fields)
    error = False

    if fields["tx_size"] >= len(TX_SIZES):
        fields["tx_size"] = TX_BY_NAME["TX_4X4"]
        error = True

    tx = TX_SIZES[fields["tx_size"]]
    if fields["tx_class"] == 3:
        fields["tx_class"] = CLASS_2D
        error = True
    elif fields["tx_class"] != CLASS_2D and (tx.width > 16 or tx.height > 16):
        fields["tx_class"] = CLASS_2D
        error = True

    if fields["block_size"] >= len(BLOCK_SIZES):
        fields["block_size"] = BLOCK_BY_NAME["BLOCK_4X4"]
        error = True

    if fields["plane"] == 3:
        fields["plane"] = 2
        error = True

    width, height = coded_size(fields["tx_size"])
    if fields["eob"] > width * height:
        fields["eob"] = width * height
        error = True

    return fields, error


# SCANS
_scan_cache = {}


def scan_order(width, height, tx_class):
    """(row, col) of every scan index over a coded part of width x height."""
    key = (width, height, tx_class)
    if key in _scan_cache:
        return _scan_cache[key]

    if tx_class == CLASS_HORIZONTAL:
        order = [(row, col) for col in range(width) for row in range(height)]
    elif tx_class == CLASS_VERTICAL:
        order = [(row, col) for row in range(height) for col in range(width)]
    else:
        order = []
        for diagonal in range(width + height - 1):
            columns = range(max(0, diagonal - height + 1), min(diagonal, width - 1) + 1)
            if height > width or (height == width and diagonal % 2 == 1):
                columns = reversed(columns)
            order.extend((diagonal - col, col) for col in columns)

    _scan_cache[key] = tuple(order)
    return _scan_cache[key]


# LEVEL CONTEXTS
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


def tap_sum(magnitude, row, col, taps, cap):
    height = len(magnitude)
    width = len(magnitude[0])
    total = 0
    for row_offset, col_offset in taps:
        tap_row = row + row_offset
        tap_col = col + col_offset
        if tap_row < height and tap_col < width:
            total += min(magnitude[tap_row][tap_col], cap)
    return total


def base_offset(row, col, width, height):
    row = min(row, 4)
    col = min(col, 4)
    if width > height and col < 2:
        return 16
    if height > width and row < 2:
        return 11
    if row + col == 1:
        return 1
    if row + col <= 3:
        return 6
    return 21


def base_context(magnitude, row, col, tx_class, tx):
    mag = min((tap_sum(magnitude, row, col, BASE_TAPS[tx_class], 3) + 1) >> 1, 4)
    if tx_class == CLASS_2D:
        if row == 0 and col == 0:
            return 0
        return mag + base_offset(row, col, tx.width, tx.height)
    if tx_class == CLASS_HORIZONTAL:
        return mag + 26 + 5 * min(col, 2)
    return mag + 26 + 5 * min(row, 2)


def base_eob_context(index, width, height):
    if index == 0:
        return 0
    if index <= width * height // 8:
        return 1
    if index <= width * height // 4:
        return 2
    return 3


def range_context(magnitude, row, col, tx_class):
    mag = min((tap_sum(magnitude, row, col, RANGE_TAPS[tx_class], 15) + 1) >> 1, 6)
    if row == 0 and col == 0:
        return mag
    if tx_class == CLASS_2D:
        near = row < 2 and col < 2
    elif tx_class == CLASS_HORIZONTAL:
        near = col == 0
    else:
        near = row == 0
    return mag + (7 if near else 14)


# END OF BLOCK
def eob_position_class(eob):
    if eob <= 2:
        return eob
    return 2 + log2(eob - 1)


def eob_entries(eob, tx_size, tx_class):
    position_class = eob_position_class(eob)
    first = (KIND_EOB << 12) | (position_class << 7) | (eob_multisize(tx_size) << 4)
    first |= int(tx_class != CLASS_2D) << 3
    entries = [first]
    if position_class >= 3:
        shift = position_class - 3
        rest = eob - (1 << (position_class - 2)) - 1
        extra = (rest >> shift) & 1
        literal = rest & ((1 << shift) - 1)
        entries.append((KIND_EOB << 12) | (1 << 11) | (extra << 10) | literal)
    return entries


# ABOVE AND LEFT CONTEXTS
class Contexts:
    """Line buffer and left context registers, one unit per 4 samples."""

    def __init__(self):
        self.above = [0] * ABOVE_UNITS
        self.left = [[0] * units for units in LEFT_UNITS]
        # a read of a unit that nothing has written would see undefined SRAM
        self.above_written = [False] * ABOVE_UNITS
        self.left_written = [[False] * units for units in LEFT_UNITS]

    def _columns(self, plane, column, units):
        if column + units > PLANE_COLUMNS[plane]:
            raise StreamError("plane %d columns %d..%d leave the tile" % (plane, column, column + units - 1))
        return [ABOVE_BASE[plane] + column + k for k in range(units)]

    def _rows(self, plane, row, units):
        if row + units > LEFT_UNITS[plane]:
            raise StreamError("plane %d rows %d..%d leave the superblock" % (plane, row, row + units - 1))
        return [row + k for k in range(units)]

    def read(self, header, width_units, height_units):
        """Above and left units as (cumulative level, DC sign class) pairs."""
        plane = header["plane"]
        above = []
        if not (header["top_row"] and header["row"] == 0):
            for unit in self._columns(plane, header["column"], width_units):
                if not self.above_written[unit]:
                    raise StreamError("above unit %d read before it was written" % unit)
                above.append(self.above[unit])
        left = []
        if header["column"] != 0:
            for unit in self._rows(plane, header["row"], height_units):
                if not self.left_written[plane][unit]:
                    raise StreamError("plane %d left unit %d read before it was written" % (plane, unit))
                left.append(self.left[plane][unit])
        return above, left

    def write(self, header, width_units, height_units, cul_level, dc_class):
        plane = header["plane"]
        for unit in self._columns(plane, header["column"], width_units):
            self.above[unit] = (cul_level, dc_class)
            self.above_written[unit] = True
        for unit in self._rows(plane, header["row"], height_units):
            self.left[plane][unit] = (cul_level, dc_class)
            self.left_written[plane][unit] = True


def all_zero_context(header, above, left):
    tx = TX_SIZES[header["tx_size"]]
    block = BLOCK_SIZES[header["block_size"]]
    if header["plane"] == 0:
        if tx.width == block.width and tx.height == block.height:
            return 0
        top = max([unit[0] for unit in above], default=0)
        side = max([unit[0] for unit in left], default=0)
        if top == 0 and side == 0:
            return 1
        if top == 0 or side == 0:
            return 2 + int(max(top, side) > 3)
        if max(top, side) <= 3:
            return 4
        if min(top, side) <= 3:
            return 5
        return 6
    above_nonzero = any(unit != (0, 0) for unit in above)
    left_nonzero = any(unit != (0, 0) for unit in left)
    context = 7 + int(above_nonzero) + int(left_nonzero)
    if block.width * block.height > tx.width * tx.height:
        context += 3
    return context


def dc_sign_context(above, left):
    total = 0
    for unit in above + left:
        if unit[1] == 1:
            total -= 1
        elif unit[1] == 2:
            total += 1
    if total < 0:
        return 1
    if total > 0:
        return 2
    return 0


# BLOCK CODING
def code_block(header, levels, contexts):
    """Entries of one legalised block in bitstream order, and updates the contexts."""
    plane = header["plane"]

    if header["skip"]:
        block = BLOCK_SIZES[header["block_size"]]
        contexts.write(header, block.width // 4, block.height // 4, 0, 0)
        return []

    tx_size = header["tx_size"]
    tx_class = header["tx_class"]
    eob = header["eob"]
    tx = TX_SIZES[tx_size]
    width_units = tx.width // 4
    height_units = tx.height // 4
    width, height = coded_size(tx_size)

    above, left = contexts.read(header, width_units, height_units)
    header_entry = (KIND_HEADER << 12) | (int(eob == 0) << 11)
    header_entry |= all_zero_context(header, above, left) << 7
    header_entry |= tx_size_context(tx_size) << 4
    header_entry |= int(plane != 0) << 3
    header_entry |= tx_class << 1
    entries = [header_entry]

    if eob == 0:
        contexts.write(header, width_units, height_units, 0, 0)
        return entries

    scan = scan_order(width, height, tx_class)
    levels = levels[:eob]
    if levels[eob - 1] == 0:
        raise StreamError("level at eob - 1 is zero")
    magnitude = [[0] * width for _ in range(height)]
    for index, level in enumerate(levels):
        row, col = scan[index]
        magnitude[row][col] = abs(level)

    entries += eob_entries(eob, tx_size, tx_class)

    # reverse pass
    for index in range(eob - 1, -1, -1):
        row, col = scan[index]
        level = magnitude[row][col]
        if index == eob - 1:
            context = base_eob_context(index, width, height)
            entries.append((KIND_BASE_EOB << 12) | (context << 10) | ((min(level, 3) - 1) << 8))
        else:
            context = base_context(magnitude, row, col, tx_class, tx)
            entries.append((KIND_BASE << 12) | (context << 6) | (min(level, 3) << 4))
        if level >= 3:
            context = range_context(magnitude, row, col, tx_class)
            entries.append((KIND_BASE_RANGE << 12) | (context << 7) | (min(level - 3, 12) << 3))

    # forward pass
    signs = []

    def close_group():
        if signs:
            bits = sum(sign << k for k, sign in enumerate(signs))
            entries.append((KIND_SIGN_GROUP << 12) | ((len(signs) - 1) << 9) | bits)
            signs.clear()

    for index, level in enumerate(levels):
        negative = int(level < 0)
        if level != 0:
            if index == 0:
                entries.append((KIND_DC_SIGN << 12) | (dc_sign_context(above, left) << 10) | (negative << 9))
            else:
                signs.append(negative)
        if abs(level) >= 15:
            close_group()
            entries.append(0x8000 | (abs(level) - GOLOMB_OFFSET))
        if index % LEVELS_PER_BEAT == LEVELS_PER_BEAT - 1:
            close_group()
    close_group()

    # context update
    cul_level = min(sum(abs(level) for level in levels), CUL_LEVEL_MAX)
    dc_class = 0 if levels[0] == 0 else (1 if levels[0] < 0 else 2)
    contexts.write(header, width_units, height_units, cul_level, dc_class)
    return entries


# STREAM
BlockRecord = namedtuple(
    "BlockRecord",
    "header raw_header header_error entries offset superblock area stim_beat level_beats",
)


class Result:
    """Output of one run: coder-link beats, superblock counts and block records."""

    def __init__(self):
        self.beats = []  # (entries, last)
        self.superblock_counts = []
        self.blocks = []
        self.areas = 0


def split_blocks(beats):
    """Groups (is_header, data) quantizer beats into (header word, level words)."""
    blocks = []
    position = 0
    while position < len(beats):
        is_header, word = beats[position]
        if not is_header:
            raise StreamError("beat %d is a level beat where a header is due" % position)
        fields = unpack_header(word)
        count = 0 if fields["skip"] else -(-fields["eob"] // LEVELS_PER_BEAT)
        level_words = []
        for k in range(count):
            index = position + 1 + k
            if index >= len(beats) or beats[index][0]:
                raise StreamError("block at beat %d is missing level beats" % position)
            level_words.append(beats[index][1])
        blocks.append((position, word, level_words))
        position += 1 + count
    return blocks


def run(beats):
    """Codes a quantizer stream that starts after a core reset."""
    result = Result()
    contexts = Contexts()
    pending = []
    area_blocks = 0
    area_words = 0
    offset = 0

    for stim_beat, word, level_words in split_blocks(beats):
        raw = unpack_header(word)
        header, error = legalise(raw)
        levels = []
        for level_word in level_words:
            levels += unpack_levels(level_word)
        if any(levels[raw["eob"]:]):
            raise StreamError("nonzero level at or beyond eob in the block at beat %d" % stim_beat)

        entries = code_block(header, levels, contexts)
        result.blocks.append(BlockRecord(
            header, raw, error, entries, offset + len(pending),
            len(result.superblock_counts), result.areas, stim_beat, len(level_words),
        ))
        pending += entries

        # area rules of the quantizer
        area_blocks += 1
        area_words += len(level_words)
        if area_words > 512:
            raise StreamError("area passes 512 words at beat %d" % stim_beat)
        if (area_blocks == 16 or area_words == 512) and not header["last_area"]:
            raise StreamError("area not closed at its limit at beat %d" % stim_beat)
        if header["last_superblock"] and not header["last_area"]:
            raise StreamError("last of superblock without last of area at beat %d" % stim_beat)
        if header["last_area"]:
            result.areas += 1
            area_blocks = 0
            area_words = 0

        if header["last_superblock"]:
            result.superblock_counts.append(len(pending))
            if not pending:
                pending = [PAD]
            while len(pending) % ENTRIES_PER_BEAT:
                pending.append(PAD)
            for start in range(0, len(pending), ENTRIES_PER_BEAT):
                last = start + ENTRIES_PER_BEAT == len(pending)
                result.beats.append((pending[start:start + ENTRIES_PER_BEAT], last))
            offset += len(pending)
            pending = []

    if pending or (result.blocks and not result.blocks[-1].header["last_superblock"]):
        raise StreamError("stream ends inside a superblock")
    return result


# BLOCK DESCRIPTIONS
def block_beats(levels=(), **fields):
    """Quantizer beats of one block from its header fields and its levels in scan order."""
    levels = list(levels)
    count = 0 if fields.get("skip") else -(-fields.get("eob", 0) // LEVELS_PER_BEAT)
    levels += [0] * (count * LEVELS_PER_BEAT - len(levels))
    if len(levels) > count * LEVELS_PER_BEAT:
        raise ValueError("more levels than level beats")
    return [(True, pack_header(**fields))] + [(False, word) for word in pack_levels(levels)]
