#!/usr/bin/env python3
"""SLVT share of the standard cells of each level."""

import argparse
import os
import re
import sys
import time
from collections import Counter

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def masters_of_verilog(path, top):
    masters = Counter()
    in_top = False
    found = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                found = found or in_top
            elif in_top:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    masters[match.group(1)] += 1
    if not found:
        raise ValueError(f"{path} has no module {top}")
    return masters


def masters_of_def(path, top):
    masters = Counter()
    in_components = False
    design = None
    with open(path) as layout:
        for line in layout:
            text = line.strip()
            if text.startswith("DESIGN "):
                design = text.split()[1]
            elif text.startswith("COMPONENTS "):
                in_components = True
            elif text.startswith("END COMPONENTS"):
                break
            elif in_components and text.startswith("- "):
                masters[text.split()[2]] += 1
    if design != top:
        raise ValueError(f"{path} holds {design}, not {top}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="TOP=FILE[,FILE...]",
                        help="netlists or DEFs of a level, latest stage first; the first that exists counts")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    failures = []
    print(f"{'level':<10} {'cells':>7} {'SLVT':>6} {'LVT':>6} {'RVT':>6} {'SLVT share':>10}  file")
    for entry in args.level:
        top, _, files = entry.partition("=")
        chosen = next((path for path in files.split(",") if os.path.exists(path)), None)
        if chosen is None:
            failures.append(f"{top}: none of {files} exists")
            continue
        try:
            reader = masters_of_def if chosen.endswith(".def") else masters_of_verilog
            masters = reader(chosen, top)
        except (OSError, ValueError) as error:
            failures.append(f"{top}: {error}")
            continue
        flavours = Counter()
        for master, count in masters.items():
            flavour = STANDARD.search(master)
            if flavour and not PHYSICAL.match(master):
                flavours[flavour.group(1)] += count
        cells = sum(flavours.values())
        if cells == 0:
            failures.append(f"{top}: no standard cells in {chosen}")
            continue
        share = 100.0 * flavours["SL"] / cells
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(chosen)))
        print(f"{top:<10} {cells:7d} {flavours['SL']:6d} {flavours['L']:6d} {flavours['R']:6d} {share:9.1f}%  "
              f"{chosen} ({stamp})")
        if share > args.limit_pct:
            failures.append(f"{top}: SLVT is {share:.1f}% of its cells, over {args.limit_pct:g}%")

    for failure in failures:
        print(f"vt_share: {failure}")
    print(f"vt_share: {'PASS' if not failures else 'FAIL'} (at most {args.limit_pct:g}% SLVT at each level; "
          f"taps, fill and macros left out)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
