#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by kind and threshold flavour."""
import argparse
import collections
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(\s*$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    if cell.startswith(("BUF", "HB")):
        return "buffer"
    if cell.startswith("INV"):
        return "inverter"
    if cell.startswith("TIE"):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--macro", action="append", default=[], help="a macro or block name")
    args = parser.parse_args()

    cells = collections.Counter()
    for line in args.netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            cells[match.group(1)] += 1
    if not cells:
        print(f"cell_counts: no instances in {args.netlist}", file=sys.stderr)
        return 1

    macros = {name: count for name, count in cells.items() if name in args.macro}
    standard = {name: count for name, count in cells.items() if name not in args.macro}
    unknown = [name for name in standard if not name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL"))]
    if unknown:
        print(f"cell_counts: not a kit cell nor a named macro: {' '.join(sorted(unknown))}", file=sys.stderr)
        return 1

    kinds = collections.Counter()
    for name, count in standard.items():
        kinds[kind(name)] += count
    total = sum(standard.values())
    slvt = sum(count for name, count in standard.items() if name.endswith("_SL"))

    print(f"netlist          {args.netlist}")
    print(f"cells            {total}")
    for label in ("logic", "register", "clock gate", "buffer", "inverter", "tie"):
        print(f"  {label:<14} {kinds[label]}")
    print(f"SLVT cells       {slvt} ({100.0 * slvt / total:.1f}%)")
    for name in sorted(macros):
        print(f"macro            {name} x {macros[name]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
