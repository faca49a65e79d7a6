#!/usr/bin/env python3
"""Utilization as the specification defines it: standard-cell area over the core less the macros."""

import argparse
import sys
import tomllib

from layout_files import cell_area, read_def, read_lefs


def utilization(layout, masters):
    cells, blocks = cell_area(layout, masters)
    x1, y1, x2, y2 = layout.core(masters)
    core = (x2 - x1) * (y2 - y1)
    return cells, blocks, core, cells / (core - blocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, help="fail above this share, or below it less --margin")
    parser.add_argument("--margin", type=float, default=0.0)
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    cells, blocks, core, share = utilization(layout, masters)
    print(f"standard cells {cells:.1f} um2, macros {blocks:.1f} um2, core {core:.1f} um2:"
          f" utilization {100 * share:.1f}%")
    if args.target is None:
        return 0
    low = args.target - args.margin
    if not low <= share <= args.target:
        print(f"FAIL utilization {100 * share:.1f}% outside {100 * low:.1f}% to {100 * args.target:.1f}%")
        return 1
    print(f"PASS utilization within {100 * low:.1f}% to {100 * args.target:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
