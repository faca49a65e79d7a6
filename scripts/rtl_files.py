#!/usr/bin/env python3
"""List the RTL files under a top module, packages first.

Each module lives in rtl/NAME.sv, so the tree is found by following every
word of a file that names another file of rtl/. Modules given with --stop
are listed (their ports are needed) but not followed.
"""
import argparse
import pathlib
import re
import sys

WORD = re.compile(r"\b[A-Za-z_]\w*\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--stop", action="append", default=[])
    parser.add_argument("--dir", type=pathlib.Path, default=pathlib.Path("rtl"))
    args = parser.parse_args()

    known = {path.stem: path for path in sorted(args.dir.glob("*.sv"))}
    if args.top not in known:
        print(f"rtl_files: no {args.dir}/{args.top}.sv", file=sys.stderr)
        return 1

    order = []
    pending = [args.top]
    while pending:
        name = pending.pop(0)
        if name in order:
            continue
        order.append(name)
        if name in args.stop and name != args.top:
            continue
        text = COMMENT.sub(" ", known[name].read_text())
        for word in WORD.findall(text):
            if word in known and word not in order and word not in pending:
                pending.append(word)

    packages = [name for name in order if re.search(r"^\s*package\b", known[name].read_text(), re.M)]
    modules = [name for name in order if name not in packages]
    print(" ".join(str(known[name]) for name in packages + modules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
