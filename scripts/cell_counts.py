#!/usr/bin/env python3
"""Cell counts of a flat gate netlist: total, flops, clock gates, buffers, thresholds."""
import re
import sys
from collections import Counter

netlist, top = sys.argv[1], sys.argv[2]
instance = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg'}

masters = Counter()
in_top = False
with open(netlist) as text:
    for line in text:
        if line.startswith('module '):
            in_top = line.split()[1].split('(')[0] == top
            continue
        if not in_top:
            continue
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            masters[match.group(1)] += 1

if not masters:
    sys.exit(f'cell_counts: no cells of {top} in {netlist}')


def count(pattern):
    return sum(n for name, n in masters.items() if re.match(pattern, name))


cells = sum(masters.values())
standard = count(r'.*_ASAP7_75t_')
slvt = count(r'.*_ASAP7_75t_SL$')
print(f'{top}: cells {cells}, flops {count(r"(DFF|SDF)")}, clock gates {count(r"ICG")}, '
      f'buffers {count(r"(BUF|HB)")}, inverters {count(r"INV")}, macros {cells - standard}, '
      f'SLVT {100.0 * slvt / standard:.1f}% of standard cells')
