#!/usr/bin/env python3
"""Stimulus and expected outputs for the forward-pass unit testbench."""

import argparse
import os
import random

# AV1 TX_4X4 .. TX_64X16 and BLOCK_4X4 .. BLOCK_64X16 as log2 of the size in 4-sample units
TX_LOG = [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (0, 1), (1, 0), (1, 2), (2, 1), (2, 3),
          (3, 2), (3, 4), (4, 3), (0, 2), (2, 0), (1, 3), (3, 1), (2, 4), (4, 2)]
BLOCK_LOG = [(0, 0), (0, 1), (1, 0), (1, 1), (1, 2), (2, 1), (2, 2), (2, 3), (3, 2), (3, 3),
             (3, 4), (4, 3), (4, 4), (4, 5), (5, 4), (5, 5), (0, 2), (2, 0), (1, 3), (3, 1),
             (2, 4), (4, 2)]
PLANE_UNIT_BASE = [0, 1024, 1536]
LEFT_ROWS = [16, 8, 8]


def coded_size(tx):
    width_log, height_log = TX_LOG[tx]
    return min(4 << width_log, 32) * min(4 << height_log, 32)


class Contexts:
    def __init__(self):
        self.above = [0] * 2048
        self.left = [[0] * 16, [0] * 8, [0] * 8]

    def header_entry(self, block):
        tx_w, tx_h = TX_LOG[block["tx"]]
        blk_w, blk_h = BLOCK_LOG[block["bsize"]]
        plane = block["plane"]
        above, left = self.window(block, 1 << tx_w, 1 << tx_h)
        if plane:
            context = 7 + any(above) + any(left) + 3 * (blk_w + blk_h > tx_w + tx_h)
        elif (tx_w, tx_h) == (blk_w, blk_h):
            context = 0
        else:
            top = max(unit & 63 for unit in above)
            side = max(unit & 63 for unit in left)
            if top == 0 and side == 0:
                context = 1
            elif top == 0 or side == 0:
                context = 2 + (max(top, side) > 3)
            elif max(top, side) <= 3:
                context = 4
            elif min(top, side) <= 3:
                context = 5
            else:
                context = 6
        total = sum({1: -1, 2: 1}.get(unit >> 6, 0) for unit in above + left)
        dc_context = 1 if total < 0 else 2 if total > 0 else 0
        size_context = min(tx_w, tx_h) + (tx_w != tx_h)
        entry = (1 << 12) | ((block["eob"] == 0) << 11) | (context << 7) | (size_context << 4) \
            | ((plane != 0) << 3) | (block["cls"] << 1)
        return entry, dc_context

    def window(self, block, width, height):
        plane, column, row = block["plane"], block["col"], block["row"]
        if block["top"] and row == 0:
            above = [0] * width
        else:
            above = [self.above[PLANE_UNIT_BASE[plane] + column + i] for i in range(width)]
        if column == 0:
            left = [0] * height
        else:
            left = [self.left[plane][row + i] if row + i < LEFT_ROWS[plane] else 0 for i in range(height)]
        return above, left

    def write(self, block, value):
        plane = block["plane"]
        if block["skip"]:
            width_log, height_log = BLOCK_LOG[block["bsize"]]
            width_log, height_log = min(width_log, 4), min(height_log, 4)
        else:
            width_log, height_log = TX_LOG[block["tx"]]
        for i in range(1 << width_log):
            self.above[PLANE_UNIT_BASE[plane] + block["col"] + i] = value
        for i in range(1 << height_log):
            if block["row"] + i < LEFT_ROWS[plane]:
                self.left[plane][block["row"] + i] = value


def word_entries(levels, first, dc_context):
    entries = []
    signs = []

    def close():
        if signs:
            bits = sum(bit << i for i, bit in enumerate(signs))
            entries.append((7 << 12) | ((len(signs) - 1) << 9) | bits)
            signs.clear()

    for lane, level in enumerate(levels):
        magnitude = abs(level)
        if magnitude == 0:
            continue
        if first and lane == 0:
            entries.append((6 << 12) | (dc_context << 10) | ((level < 0) << 9))
        else:
            signs.append(int(level < 0))
        if magnitude >= 15:
            close()
            entries.append(0x8000 | (magnitude - 14))
    close()
    assert len(entries) <= 16
    return entries


def code_block(block, contexts):
    """Return (record, groups) and update the contexts."""
    if block["skip"]:
        contexts.write(block, 0)
        return (2, 0, block["last_sb"]), []
    entry, dc_context = contexts.header_entry(block)
    levels = block["levels"]
    eob = block["eob"]
    if eob == 0:
        contexts.write(block, 0)
        return (1, entry, block["last_sb"]), []
    groups = []
    words = (eob + 7) // 8
    for word in range(words):
        chunk = levels[8 * word:8 * word + 8]
        groups.append((word == words - 1, word_entries(chunk, word == 0, dc_context)))
    level_sum = min(63, sum(abs(level) for level in levels[:eob]))
    dc_class = 0 if levels[0] == 0 else 1 if levels[0] < 0 else 2
    contexts.write(block, (dc_class << 6) | level_sum)
    return (0, entry, block["last_sb"]), groups


def make_block(tx, bsize, plane, col, row, top, levels=(), skip=False, cls=0, last_sb=False):
    levels = list(levels)
    return dict(tx=tx, cls=cls, plane=plane, bsize=bsize, col=col, row=row, top=int(top),
                skip=int(skip), eob=0 if skip else len(levels), levels=levels, last_sb=int(last_sb))


def directed_areas():
    """Hand-worked blocks with their records and groups written out."""
    first = [
        # 8x8 in a 16x16 coding block: DC sign, a group closed by each remainder
        (make_block(1, 6, 0, 0, 0, 1, [-3, 2, 0, -1, 20, 1, 0, -15, 5, -1]),
         (0, 0x1090), [[0x6200, 0x7402, 0x8006, 0x7202, 0x8001], [0x7202]]),
        # right of it: left context 48 with DC class 1
        (make_block(1, 6, 0, 2, 0, 1, [2]), (0, 0x1190), [[0x6400]]),
        # below the first: all-zero block with above context 48
        (make_block(1, 6, 0, 0, 2, 1, []), (1, 0x1990), []),
        # below the second: above context 2 with DC class 2, left cleared by the all-zero block
        (make_block(1, 6, 0, 2, 2, 1, [0, 16, -1]), (0, 0x1110), [[0x7000, 0x8002, 0x7001]]),
        (make_block(1, 3, 1, 0, 0, 1, [1, -30]), (0, 0x1398), [[0x6000, 0x7001, 0x8010]]),
        (make_block(1, 3, 2, 0, 0, 1, skip=True), (2, 0x0000), []),
        # skipped 16x16 to the right, then a chroma 4x4 with a left neighbour
        (make_block(0, 6, 0, 4, 0, 1, skip=True), (2, 0x0000), []),
        (make_block(0, 3, 1, 2, 0, 1, [-1]), (0, 0x1588), [[0x6A00]]),
        (make_block(0, 3, 2, 2, 0, 1, skip=True), (2, 0x0000), []),
        # left context cleared by the skip record
        (make_block(1, 6, 0, 8, 0, 1, [3], last_sb=True), (0, 0x1090), [[0x6000]]),
    ]
    second = [
        # next superblock row: above units from the line buffer, left from the registers
        (make_block(0, 3, 0, 2, 0, 0, [-1]), (0, 0x1280), [[0x6A00]]),
        # eight signs in one group, then a word of sixteen entries
        (make_block(2, 6, 0, 4, 0, 0, [1, 1, -1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, -1, -1, 1,
                                       15, -16, 17, -18, 19, -20, 21, -32768], last_sb=True),
         (0, 0x1020), [[0x6000, 0x7C1A],
                       [0x7E65],
                       [0x7000, 0x8001, 0x7001, 0x8002, 0x7000, 0x8003, 0x7001, 0x8004,
                        0x7000, 0x8005, 0x7001, 0x8006, 0x7000, 0x8007, 0x7001, 0x8000 | 32754]]),
    ]
    return [first, second]


def random_superblock(rng, sb_col, top):
    """Blocks of one 64x64 superblock in coding order, 4:2:0."""
    blocks = []
    tx_index = {size: index for index, size in enumerate(TX_LOG)}
    block_index = {size: index for index, size in enumerate(BLOCK_LOG)}

    def transform_for(width_log, height_log):
        width_log = min(width_log, 4)
        height_log = min(height_log, 4)
        choices = [(width_log, height_log)]
        if width_log > 0:
            choices.append((width_log - 1, height_log))
        if height_log > 0:
            choices.append((width_log, height_log - 1))
        if width_log > 0 and height_log > 0:
            choices.append((width_log - 1, height_log - 1))
        size = rng.choice(choices)
        while abs(size[0] - size[1]) > 2 or size not in tx_index:
            size = (size[0] - (size[0] > size[1]), size[1] - (size[1] > size[0]))
        return size

    def coding_block(x, y, width_log, height_log):
        skip = rng.random() < 0.15
        planes = [(0, x, y, width_log, height_log)]
        for plane in (1, 2):
            planes.append((plane, x // 2, y // 2, width_log - 1, height_log - 1))
        for plane, px, py, plane_width_log, plane_height_log in planes:
            bsize = block_index[(plane_width_log, plane_height_log)]
            base_col = sb_col * (16 if plane == 0 else 8)
            if skip:
                blocks.append(make_block(0, bsize, plane, base_col + px, py, top, skip=True))
                continue
            tx_width_log, tx_height_log = transform_for(plane_width_log, plane_height_log)
            tx = tx_index[(tx_width_log, tx_height_log)]
            one_dimensional = tx_width_log <= 2 and tx_height_log <= 2
            for ty in range(0, 1 << plane_height_log, 1 << tx_height_log):
                for tx_col in range(0, 1 << plane_width_log, 1 << tx_width_log):
                    cls = rng.choice([0, 0, 1, 2]) if one_dimensional else 0
                    blocks.append(make_block(tx, bsize, plane, base_col + px + tx_col, py + ty, top,
                                             random_levels(rng, tx), cls=cls))

    def partition(x, y, size_log):
        draw = rng.random()
        if size_log > 1 and draw < 0.45:
            half = size_log - 1
            for dy in (0, 1):
                for dx in (0, 1):
                    partition(x + (dx << half), y + (dy << half), half)
        elif size_log > 1 and draw < 0.6:
            coding_block(x, y, size_log, size_log - 1)
            coding_block(x, y + (1 << (size_log - 1)), size_log, size_log - 1)
        elif size_log > 1 and draw < 0.75:
            coding_block(x, y, size_log - 1, size_log)
            coding_block(x + (1 << (size_log - 1)), y, size_log - 1, size_log)
        else:
            coding_block(x, y, size_log, size_log)

    partition(0, 0, 4)
    return blocks


def random_levels(rng, tx):
    size = coded_size(tx)
    mode = rng.random()
    if mode < 0.1:
        return []
    eob = rng.randint(1, size) if rng.random() < 0.5 else rng.randint(1, min(size, 24))
    levels = []
    for _ in range(eob):
        draw = rng.random()
        if mode > 0.9:
            magnitude = rng.randint(15, 300)
        elif draw < 0.2:
            magnitude = 0
        elif draw < 0.5:
            magnitude = 1
        elif draw < 0.7:
            magnitude = 2
        elif draw < 0.97:
            magnitude = rng.randint(3, 14)
        else:
            magnitude = rng.randint(15, 270)
        levels.append(-magnitude if rng.random() < 0.5 else magnitude)
    if levels[-1] == 0:
        levels[-1] = rng.choice([1, -1])
    return levels


def split_areas(blocks):
    areas, current, words = [], [], 0
    for block in blocks:
        size = (block["eob"] + 7) // 8
        if current and (len(current) == 16 or words + size > 512):
            areas.append(current)
            current, words = [], 0
        current.append(block)
        words += size
    areas.append(current)
    return areas


def random_areas(rng, sb_columns, sb_rows):
    areas = []
    for sb_row in range(sb_rows):
        for sb_col in range(sb_columns):
            blocks = random_superblock(rng, sb_col, sb_row == 0)
            blocks[-1]["last_sb"] = 1
            areas.extend(split_areas(blocks))
    return areas


def header_bits(block, word_base, last_area):
    return (block["tx"] | block["cls"] << 5 | block["plane"] << 7 | block["eob"] << 9
            | block["bsize"] << 20 | block["col"] << 25 | block["row"] << 35 | last_area << 39
            | block["last_sb"] << 40 | block["top"] << 41 | block["skip"] << 42 | word_base << 43)


def write_case(folder, areas, checks=None):
    os.makedirs(folder, exist_ok=True)
    contexts = Contexts()
    headers, words, records, groups = [], [], [], []
    block_number = 0
    for area_index, area in enumerate(areas):
        area_headers = [0] * 16
        area_words = [0] * 512
        word_base = 0
        for index, block in enumerate(area):
            area_headers[index] = header_bits(block, word_base, index == len(area) - 1)
            padded = block["levels"] + [0] * (-len(block["levels"]) % 8)
            for word in range(len(padded) // 8):
                area_words[word_base + word] = sum((padded[8 * word + j] & 0xFFFF) << (16 * j) for j in range(8))
            word_base += len(padded) // 8
            assert word_base <= 512
            record, block_groups = code_block(block, contexts)
            if checks is not None:
                want_record, want_groups = checks[area_index][index]
                assert record[:2] == want_record, (area_index, index, record, want_record)
                assert [entries for _, entries in block_groups] == want_groups, (area_index, index, block_groups)
            records.append(record)
            for last, entries in block_groups:
                groups.append((block_number, last, entries))
            block_number += 1
        headers.extend(area_headers)
        words.extend(area_words)

    with open(os.path.join(folder, "headers.hex"), "w") as out:
        out.writelines("%013x\n" % value for value in headers)
    with open(os.path.join(folder, "levels.hex"), "w") as out:
        out.writelines("%032x\n" % value for value in words)
    with open(os.path.join(folder, "records.hex"), "w") as out:
        for kind, entry, last_sb in records:
            out.write("%05x\n" % (last_sb << 18 | kind << 16 | entry))
    with open(os.path.join(folder, "groups.hex"), "w") as out:
        for block_number, last, entries in groups:
            data = sum(entry << (16 * i) for i, entry in enumerate(entries))
            out.write("%070x\n" % (block_number << 262 | last << 261 | len(entries) << 256 | data))
    with open(os.path.join(folder, "counts.hex"), "w") as out:
        out.write("%08x\n%08x\n%08x\n" % (len(areas), len(records), len(groups)))
    print("%s: %d areas, %d blocks, %d words" % (folder, len(areas), len(records), len(groups)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fwd_unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cases = directed_areas()
    areas = [[block for block, _, _ in area] for area in cases]
    checks = [[(record, groups) for _, record, groups in area] for area in cases]
    write_case(os.path.join(args.out, "directed"), areas, checks)

    rng = random.Random(args.seed)
    write_case(os.path.join(args.out, "random"), random_areas(rng, 4, 4))


if __name__ == "__main__":
    main()
