#!/usr/bin/env python3
"""Writes the input and expected files of the reverse-pass unit testbench."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
import lmc_model as model  # noqa: E402
import make_cases  # noqa: E402


def forward_groups(levels):
    """Forward entries of each level word, as the forward pass sends them."""
    groups = []
    signs = []
    current = []

    def close_group():
        if signs:
            bits = sum(sign << k for k, sign in enumerate(signs))
            current.append((model.KIND_SIGN_GROUP << 12) | ((len(signs) - 1) << 9) | bits)
            signs.clear()

    for index, level in enumerate(levels):
        negative = int(level < 0)
        if level != 0:
            if index == 0:
                current.append(None)          # DC sign, filled in from the model
            else:
                signs.append(negative)
        if abs(level) >= 15:
            close_group()
            current.append(0x8000 | (abs(level) - model.GOLOMB_OFFSET))
        if index % 8 == 7 or index == len(levels) - 1:
            close_group()
            groups.append(current)
            current = []
    return groups


def dense_case(seed):
    """One superblock of 32x32 blocks at eob 1,024, every level at 3 or more."""
    rng = random.Random(seed)
    layout = [(0, 0, 64, 64, "32X32", "32X32", "32X32")]

    def fill(block):
        block["tx_class"] = 0
        block["eob"] = 1024
        block["levels"] = [rng.choice((-1, 1)) * rng.randint(3, 14) for _ in range(1024)]

    superblocks = [make_cases.build_superblock(layout, column, True, fill) for column in range(2)]
    make_cases.close_areas(superblocks)
    return superblocks


def hand_case():
    """A few small blocks that can be followed by hand."""
    blocks = [
        dict(tx_size=0, tx_class=0, eob=5, levels=[3, 0, -1, 2, 1]),
        dict(tx_size=0, tx_class=1, eob=16, levels=[1, 2, 0, 4, 0, 0, 1, 0, 5, 0, 0, 0, 2, 0, 0, 1]),
        dict(tx_size=0, tx_class=0, eob=0, levels=[]),
        dict(tx_size=0, tx_class=2, eob=9, levels=[0, 0, 20, 0, 1, 0, 0, 0, -3]),
        dict(skip=1, eob=0, levels=[]),
        dict(tx_size=6, tx_class=0, eob=32, levels=[(k % 5) - 2 or 1 for k in range(32)]),
        dict(tx_size=5, tx_class=0, eob=30, levels=[((k * 7) % 9) - 4 or 2 for k in range(30)]),
    ]
    for block in blocks:
        block.update(plane=0, block_size=0, column=0, row=0, top_row=1)
        if not block.get("skip"):
            tx = model.TX_SIZES[block["tx_size"]]
            block["block_size"] = model.BLOCK_BY_NAME["BLOCK_%dX%d" % (tx.width, tx.height)]
    superblocks = [blocks[:3], blocks[3:5], [dict(skip=1, eob=0, levels=[], plane=0, block_size=0)],
                   blocks[5:]]
    make_cases.close_areas(superblocks)
    return superblocks


CASES = dict(make_cases.CASES)
CASES["hand"] = hand_case
CASES["dense"] = lambda: dense_case(77)


def hex_line(value, bits):
    return "%0*x" % ((bits + 3) // 4, value)


def write(directory, superblocks):
    beats = make_cases.stream_beats(superblocks)
    result = model.run(beats)
    os.makedirs(directory, exist_ok=True)

    words = []
    block_lines = []
    group_lines = []
    area_lines = []
    area_words = 0
    area_first_block = 0
    area_first_word = 0
    positions = 0

    for number, record in enumerate(result.blocks):
        header = record.header
        first_word = len(words)
        for k in range(record.level_beats):
            words.append(beats[record.stim_beat + 1 + k][1])

        if header["skip"]:
            kind, entry = 2, 0
        elif header["eob"] == 0:
            kind, entry = 1, record.entries[0]
        else:
            kind, entry = 0, record.entries[0]
            positions += header["eob"]
            levels = []
            for k in range(record.level_beats):
                levels += model.unpack_levels(words[first_word + k])
            levels = levels[:header["eob"]]
            groups = forward_groups(levels)
            flat = [e for group in groups for e in group]
            tail = record.entries[len(record.entries) - len(flat):]
            for group in groups:
                for k, value in enumerate(group):
                    if value is None:
                        group[k] = tail[0]
            flat = [e for group in groups for e in group]
            assert flat == tail, "forward entries disagree with the model in block %d" % number
            for k, group in enumerate(groups):
                data = sum(value << (16 * n) for n, value in enumerate(group))
                last = int(k == len(groups) - 1)
                group_lines.append(hex_line((last << 261) | (len(group) << 256) | data, 264))

        fields = dict(header)
        hdr = model.pack_header(**{name: fields[name] for name, _, _ in model.HEADER_FIELDS})
        hdr |= area_words << 43
        line = hdr | (kind << 52) | (entry << 54) | (record.level_beats << 72)
        block_lines.append(hex_line(line, 96))
        area_words += record.level_beats

        if header["last_area"]:
            count = number + 1 - area_first_block
            area_lines.append(hex_line((area_first_block << 40) | (area_first_word << 16) | count, 64))
            area_first_block = number + 1
            area_first_word = len(words)
            area_words = 0

    expect = []
    for entries, last in result.beats:
        value = sum(entry << (16 * lane) for lane, entry in enumerate(entries))
        expect.append(hex_line((int(last) << 256) | value, 260))

    files = {
        "words.hex": [hex_line(w, 128) for w in words] or ["0"],
        "blocks.hex": block_lines,
        "groups.hex": group_lines or ["0"],
        "areas.hex": area_lines,
        "expect.hex": expect,
        "counts.hex": ["%04x" % c for c in result.superblock_counts],
        "meta.hex": ["%08x" % v for v in (len(block_lines), len(area_lines), len(words), len(group_lines),
                                          len(expect), len(result.superblock_counts), positions)],
    }
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("%-10s %4d blocks %3d areas %5d words %5d groups %5d beats %6d positions"
          % (os.path.basename(directory), len(block_lines), len(area_lines), len(words),
             len(group_lines), len(expect), positions))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    args = parser.parse_args()
    for name in args.cases:
        write(os.path.join(args.out, name), CASES[name]())


if __name__ == "__main__":
    main()
