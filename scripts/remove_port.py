#!/usr/bin/env python3
"""Print a flat gate netlist with one output port turned into an inner wire.

Scan outputs are added or rewired after synthesis, so an equivalence check in
functional mode compares the netlist without them.
"""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("port")
    args = parser.parse_args()

    text = args.netlist.read_text()
    name = re.escape(args.port)

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"remove_port: no module header in {args.netlist}", file=sys.stderr)
        return 1
    ports = [port.strip() for port in header.group(1).split(",")]
    if args.port not in ports:
        print(f"remove_port: {args.port} is not a port of {args.netlist}", file=sys.stderr)
        return 1
    kept = ", ".join(port for port in ports if port != args.port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Some writers declare the port's wire as well; then only the output line goes.
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){name}\s*;\n", re.M)
    wire = re.compile(rf"^\s*wire\s+(?:\[[^\]]*\]\s*)?{name}\s*;", re.M)
    replacement = "" if wire.search(text) else rf"\1wire\2{args.port};\n"
    text, count = declaration.subn(replacement, text, count=1)
    if count != 1:
        print(f"remove_port: no output declaration of {args.port}", file=sys.stderr)
        return 1

    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
