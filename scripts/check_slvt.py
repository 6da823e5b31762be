#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PERCENT = 35.0

# Tap, fill and decap cells are physical only and are left out of the count,
# as are the SRAM macros, whose masters carry no flavour suffix.
PHYSICAL_ONLY = re.compile(r'^(TAPCELL|FILLER|DECAP)')
FLAVOUR = re.compile(r'_ASAP7_75t_(R|L|SL)$')


def masters_from_verilog(text):
    instance = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(', re.M)
    for match in instance.finditer(text):
        if match.group(1) not in ('module', 'input', 'output', 'wire', 'inout', 'assign'):
            yield match.group(1)


def masters_from_def(text):
    start = text.find('\nCOMPONENTS ')
    end = text.find('\nEND COMPONENTS', start)
    if start < 0 or end < 0:
        return
    for match in re.finditer(r'^\s*-\s+\S+\s+(\S+)', text[start:end], re.M):
        yield match.group(1)


parser = argparse.ArgumentParser()
parser.add_argument('design', help='flat Verilog netlist or DEF')
parser.add_argument('--limit', type=float, default=LIMIT_PERCENT, help='largest SLVT share in percent')
arguments = parser.parse_args()

try:
    with open(arguments.design) as handle:
        text = handle.read()
except OSError as error:
    print(f'FAIL not run: {error}')
    sys.exit(1)

reader = masters_from_def if arguments.design.endswith('.def') else masters_from_verilog
flavours = Counter()
left_out = Counter()
for master in reader(text):
    match = FLAVOUR.search(master)
    if match is None:
        left_out['macro or other'] += 1
    elif PHYSICAL_ONLY.match(master):
        left_out['tap, fill or decap'] += 1
    else:
        flavours[match.group(1)] += 1

total = sum(flavours.values())
if total == 0:
    print(f'FAIL not run: no standard cells found in {arguments.design}')
    sys.exit(1)

share = 100.0 * flavours['SL'] / total
print(f'{"flavour":8} {"cells":>8} {"share":>7}')
for flavour, name in (('R', 'RVT'), ('L', 'LVT'), ('SL', 'SLVT')):
    print(f'{name:8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / total:6.1f}%')
print(f'{"all":8} {total:8d}')
for kind, count in sorted(left_out.items()):
    print(f'not counted: {count} {kind}')

if share > arguments.limit:
    print(f'FAIL SLVT share {share:.1f}% is above {arguments.limit:g}%')
    sys.exit(1)
print(f'PASS SLVT share {share:.1f}%, limit {arguments.limit:g}%')
