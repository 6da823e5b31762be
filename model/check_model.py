#!/usr/bin/env python3
"""Hand-computed checks of the reference model."""

import os
import sys
import traceback

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lmc_model as model  # noqa: E402

TX = model.TX_BY_NAME
BLOCK = model.BLOCK_BY_NAME


def stream(*blocks):
    beats = []
    for levels, fields in blocks:
        beats += model.block_beats(levels, **fields)
    return model.run(beats)


def only_superblock(*blocks):
    """Non-pad entries of a one-superblock stream, after checking the padding."""
    result = stream(*blocks)
    assert len(result.superblock_counts) == 1
    count = result.superblock_counts[0]
    entries = [entry for beat, _ in result.beats for entry in beat]
    assert all(entry == model.PAD for entry in entries[count:]), "pads inside the superblock"
    assert [last for _, last in result.beats] == [False] * (len(result.beats) - 1) + [True]
    return entries[:count]


def luma_4x4(levels, **extra):
    fields = dict(tx_size=TX["TX_4X4"], eob=len(levels), block_size=BLOCK["BLOCK_4X4"], top_row=1,
                  last_area=1, last_superblock=1)
    fields.update(extra)
    return levels, fields


# CASES
def check_eob_one():
    assert only_superblock(luma_4x4([3])) == [0x1000, 0x2080, 0x3200, 0x5000, 0x6000]


def check_golomb():
    assert only_superblock(luma_4x4([-20])) == [0x1000, 0x2080, 0x3200, 0x5060, 0x6200, 0x8006]


def check_sign_group_closed_by_remainder():
    entries = only_superblock(luma_4x4([1, -1, 16, 1]))
    assert entries == [0x1000, 0x2180, 0x2C00, 0x3800, 0x40B0, 0x5460, 0x4050, 0x4010,
                       0x6000, 0x7201, 0x8002, 0x7000], [hex(entry) for entry in entries]


def check_sign_group_per_word():
    # ten signs after the DC sign: seven close with word 0, three with word 1
    levels = [1] + [-1] * 9 + [2]
    entries = only_superblock(luma_4x4(levels, tx_size=TX["TX_8X8"], block_size=BLOCK["BLOCK_8X8"]))
    assert entries[-3:] == [0x6000, 0x7C7F, 0x7403], [hex(entry) for entry in entries[-3:]]


def check_eob_classes():
    # (eob, eobPt, eob_extra, literal bits) for a TX_32X32 two-dimensional block
    table = [
        (1, 1, None, None), (2, 2, None, None), (3, 3, 0, 0), (4, 3, 1, 0),
        (5, 4, 0, 0), (6, 4, 0, 1), (8, 4, 1, 1), (9, 5, 0, 0), (16, 5, 1, 3),
        (17, 6, 0, 0), (32, 6, 1, 7), (33, 7, 0, 0), (64, 7, 1, 15), (65, 8, 0, 0),
        (128, 8, 1, 31), (129, 9, 0, 0), (256, 9, 1, 63), (257, 10, 0, 0),
        (512, 10, 1, 127), (513, 11, 0, 0), (700, 11, 0, 0xBB), (1024, 11, 1, 255),
    ]
    for eob, position_class, extra, literal in table:
        expected = [0x2000 | (position_class << 7) | (6 << 4)]
        if extra is not None:
            expected.append(0x2800 | (extra << 10) | literal)
        got = model.eob_entries(eob, TX["TX_32X32"], model.CLASS_2D)
        assert got == expected, (eob, [hex(entry) for entry in got])


def check_all_zero_chroma():
    levels, fields = luma_4x4([], tx_size=TX["TX_8X8"], plane=1, block_size=BLOCK["BLOCK_16X16"])
    assert only_superblock((levels, fields)) == [0x1D18]


def check_neighbour_contexts():
    common = dict(tx_size=TX["TX_8X8"], block_size=BLOCK["BLOCK_16X16"], top_row=1)
    result = stream(
        ([5, -1], dict(common, eob=2, column=0, row=0)),
        ([], dict(common, eob=0, column=2, row=0)),
        ([-2], dict(common, eob=1, column=0, row=2)),
        ([3], dict(common, eob=1, column=2, row=2, last_area=1, last_superblock=1)),
    )
    blocks = [block.entries for block in result.blocks]
    assert blocks[0] == [0x1090, 0x2120, 0x3400, 0x4030, 0x5090, 0x6000, 0x7001], [hex(e) for e in blocks[0]]
    assert blocks[1] == [0x1990], [hex(e) for e in blocks[1]]
    assert blocks[2] == [0x1190, 0x20A0, 0x3100, 0x6A00], [hex(e) for e in blocks[2]]
    assert blocks[3] == [0x1110, 0x20A0, 0x3200, 0x5000, 0x6400], [hex(e) for e in blocks[3]]
    assert result.superblock_counts == [17]
    assert len(result.beats) == 2
    assert result.beats[1][0] == [0x6400] + [model.PAD] * 15
    assert [last for _, last in result.beats] == [False, True]


def check_horizontal_class():
    levels, fields = luma_4x4([0, 0, 4], tx_size=TX["TX_8X8"], block_size=BLOCK["BLOCK_8X8"],
                              tx_class=model.CLASS_HORIZONTAL)
    entries = only_superblock((levels, fields))
    assert entries == [0x1012, 0x21A8, 0x2800, 0x3600, 0x5388, 0x4700, 0x4680, 0x7000], [hex(e) for e in entries]


def check_all_skip_superblock():
    skip = dict(skip=1, block_size=BLOCK["BLOCK_64X64"], top_row=1)
    chroma = dict(skip, block_size=BLOCK["BLOCK_32X32"])
    after = dict(tx_size=TX["TX_4X4"], block_size=BLOCK["BLOCK_8X8"], column=16, top_row=1,
                 last_area=1, last_superblock=1)
    result = stream(
        ([], dict(skip, plane=0)),
        ([], dict(chroma, plane=1)),
        ([], dict(chroma, plane=2, last_area=1, last_superblock=1)),
        ([], after),
    )
    assert result.superblock_counts == [0, 1]
    assert result.beats[0] == ([model.PAD] * 16, True)
    assert result.beats[1] == ([0x1880] + [model.PAD] * 15, True)


def check_legalised_header():
    raw = dict(tx_size=25, tx_class=3, plane=3, eob=20, block_size=BLOCK["BLOCK_4X4"], top_row=1)
    wide = dict(tx_size=TX["TX_32X16"], tx_class=1, block_size=BLOCK["BLOCK_32X16"], top_row=1,
                last_area=1, last_superblock=1)
    result = stream(([1] * 16 + [0] * 4, raw), ([], wide))
    first, second = result.blocks
    assert first.header_error and second.header_error
    assert first.level_beats == 3
    assert first.entries[:3] == [0x1388, 0x2280, 0x2C03], [hex(e) for e in first.entries[:3]]
    assert second.entries == [0x1830], [hex(e) for e in second.entries]


def check_bad_streams():
    for blocks in (
        [luma_4x4([2, 0])],
        [luma_4x4([1], last_superblock=0)],
    ):
        try:
            stream(*blocks)
        except model.StreamError:
            continue
        raise AssertionError("stream accepted")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def check_case_files():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    names = sorted(name for name in os.listdir(root) if os.path.isfile(os.path.join(root, name, "stim.hex")))
    assert names, "no case files"
    for name in names:
        stim = read_hex(os.path.join(root, name, "stim.hex"))
        expect = read_hex(os.path.join(root, name, "expect.hex"))
        counts = read_hex(os.path.join(root, name, "counts.hex"))
        assert stim[-1] == 1 << 129 and expect[-1] == 1 << 258 and counts[-1] == 1 << 16, name
        beats = [(bool((line >> 128) & 1), line & ((1 << 128) - 1)) for line in stim[:-1]]
        result = model.run(beats)
        lines = []
        for entries, last in result.beats:
            lines.append((int(last) << 256) | sum(entry << (16 * lane) for lane, entry in enumerate(entries)))
        assert lines == expect[:-1], "%s: expect.hex differs from the model" % name
        assert result.superblock_counts == counts[:-1], "%s: counts.hex differs from the model" % name


CHECKS = [
    check_eob_one,
    check_golomb,
    check_sign_group_closed_by_remainder,
    check_sign_group_per_word,
    check_eob_classes,
    check_all_zero_chroma,
    check_neighbour_contexts,
    check_horizontal_class,
    check_all_skip_superblock,
    check_legalised_header,
    check_bad_streams,
    check_case_files,
]


def main():
    passed = 0
    failed = 0
    for check in CHECKS:
        try:
            check()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL %s" % check.__name__)
            traceback.print_exc(limit=1)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
