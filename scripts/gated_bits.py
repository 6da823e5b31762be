#!/usr/bin/env python3
import collections
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: gated_bits.py REGISTER_RECORD")
path = sys.argv[1]
try:
    lines = open(path).read().splitlines()
except OSError as error:
    fail(f"cannot read {path}: {error.strerror}")

# RECORD
bits_by_gate = collections.Counter()
plain_bits = collections.Counter()
for number, line in enumerate(lines, 1):
    if line.startswith("#"):
        continue
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{path}:{number}: unparsed line '{line}'")
    source, fate, instance, detail = fields[0], fields[1], fields[2], fields[5]
    unit = re.split(r"[./]", source)[0] if re.match(r"u_\w+[./]", source) else "top"
    gate = re.match(r"behind the clock gate (\S+)", detail)
    if gate:
        bits_by_gate[gate.group(1)] += 1
    elif fate == "kept":
        plain_bits[unit] += 1
if not bits_by_gate:
    fail(f"{path} has no register behind a clock gate")

# BY UNIT
gates_by_unit = collections.defaultdict(list)
for gate, bits in bits_by_gate.items():
    gates_by_unit[re.split(r"[./]", gate)[0] if gate.startswith("u_") else "top"].append(bits)
units = sorted(set(gates_by_unit) | set(plain_bits))
rows = [("unit", "gates", "bits behind", "bits per gate", "bits without")]
for unit in units:
    sizes = gates_by_unit.get(unit, [])
    per_gate = f"{min(sizes)} to {max(sizes)}" if sizes else "-"
    rows.append((unit, str(len(sizes)), str(sum(sizes)), per_gate, str(plain_bits.get(unit, 0))))
all_sizes = list(bits_by_gate.values())
rows.append(("total", str(len(all_sizes)), str(sum(all_sizes)),
             f"{min(all_sizes)} to {max(all_sizes)}", str(sum(plain_bits.values()))))
widths = [max(len(row[column]) for row in rows) for column in range(5)]
rule = "  ".join("=" * width for width in widths)
print(rule)
for index, row in enumerate(rows):
    print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                    for column, (cell, width) in enumerate(zip(row, widths))))
    if index == 0 or index == len(rows) - 2:
        print(rule)
print(rule)
