#!/usr/bin/env python3
"""A copy of the hand-off folder with one GDS byte and one netlist cell changed."""
import argparse
import pathlib
import re
import sys


def link_level(source, target, keep=()):
    """The level's folder as links to the hand-off files, but for those in keep."""
    target.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        link = target / path.name
        if link.is_symlink() or link.exists():
            link.unlink()
        if path.name not in keep:
            link.symlink_to(path.resolve())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=pathlib.Path, required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--gds-level", required=True)
    parser.add_argument("--netlist-level", required=True)
    parser.add_argument("--master", required=True, help="the first instance of this master is changed")
    parser.add_argument("--new-master", required=True)
    args = parser.parse_args()

    gds = f"{args.gds_level}.gds"
    netlist = f"{args.netlist_level}.v"
    for level in args.levels:
        keep = [name for name in (gds, netlist) if name.startswith(level + ".")]
        link_level(args.handoff / level, args.out / level, keep)
    work = args.out / "work"
    if work.is_symlink():
        work.unlink()
    work.symlink_to((args.handoff / "work").resolve())

    # One bit of a byte halfway into the stream.
    data = bytearray((args.handoff / args.gds_level / gds).read_bytes())
    middle = len(data) // 2
    data[middle] ^= 1
    (args.out / args.gds_level / gds).write_bytes(data)

    text = (args.handoff / args.netlist_level / netlist).read_text()
    cell = re.search(rf"^( +){re.escape(args.master)} (\S+) ", text, re.M)
    if cell is None:
        sys.exit(f"handoff_signed_bad: no instance of {args.master} in {netlist}")
    text = text[:cell.start()] + f"{cell.group(1)}{args.new_master} {cell.group(2)} " + text[cell.end():]
    (args.out / args.netlist_level / netlist).write_text(text)

    print(f"handoff_signed_bad: byte {middle} of {gds} changed, {cell.group(2)} of {netlist} made "
          f"{args.new_master}, in {args.out}")


if __name__ == "__main__":
    sys.exit(main())
