#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or netlist, taps, fill and decap aside."""

import argparse
import re
import sys

from layout_files import read_def

CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(L|SL|R|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavours(path):
    if path.endswith(".def"):
        masters = [c.master for c in read_def(path).components.values()]
    else:
        masters = [m for m, _ in CELL.findall(open(path).read())]
    counts = {}
    for master in masters:
        match = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not match or master.startswith(PHYSICAL):
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="a DEF or a gate-level netlist")
    parser.add_argument("--max", type=float, default=0.35)
    args = parser.parse_args()

    counts = flavours(args.layout)
    total = sum(counts.values())
    if not total:
        print(f"FAIL no standard cells found in {args.layout}")
        return 1
    share = counts.get("SL", 0) / total
    listed = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
    verdict = "PASS" if share <= args.max else "FAIL"
    print(f"{verdict} SLVT {100 * share:.1f}% of {total} cells (at most {100 * args.max:.0f}%): {listed}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
