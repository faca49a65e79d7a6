#!/usr/bin/env python3
"""Write a copy of a layout's DEF with one spare input left open and one spare output joined to a signal net."""

import argparse
import re
import sys

from check_spares import read_record
from layout_files import read_lefs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="the faulty DEF")
    parser.add_argument("--expect", required=True, help="the faults that the check must report, one a line")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    gates = sorted(row["name"] for row in read_record(args.record)
                   if row["kind"] not in ("tie", "TIEHI", "TIELO") and not row["kind"].startswith("SDF"))
    if len(gates) < 2:
        sys.exit("spare faults: the record holds fewer than two spare gates")
    kinds = {row["name"]: row["master"] for row in read_record(args.record)}
    opened, joined = gates[0], gates[1]
    text = open(args.def_file).read()
    nets = re.search(r"^NETS\s+\d+\s*;\n(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        sys.exit(f"spare faults: {args.def_file} has no NETS section")
    body = nets.group(1)

    # the first input of one gate comes off its tie net
    inputs = [pin for pin, direction in masters[kinds[opened]].pins.items() if direction == "INPUT"]
    pattern = re.compile(rf"\( {re.escape(opened)} ({'|'.join(map(re.escape, inputs))}) \)")
    found = pattern.search(body)
    if not found:
        sys.exit(f"spare faults: no input of {opened} on a net")
    pin = found.group(1)
    body = body[:found.start()] + body[found.end():]

    # the output of another joins the first signal net that is no spare's
    output = next(pin for pin, direction in masters[kinds[joined]].pins.items() if direction == "OUTPUT")
    signal = re.search(r"^    - (\S+) (\( .*?)\+ USE SIGNAL", body, re.M | re.S)
    while signal and signal.group(1).startswith("spare_"):
        signal = re.compile(r"^    - (\S+) (\( .*?)\+ USE SIGNAL", re.M | re.S).search(body, signal.end())
    if not signal:
        sys.exit("spare faults: no signal net to join")
    at = signal.start(2)
    body = body[:at] + f"( {joined} {output} ) " + body[at:]

    with open(args.out, "w") as out:
        out.write(text[:nets.start(1)] + body + text[nets.end(1):])
    with open(args.expect, "w") as out:
        out.write(f"{opened}/{pin} input on no net\n{joined}/{output} output on net {signal.group(1)}\n")
    print(f"spare faults: {opened}/{pin} left open, {joined}/{output} joined to {signal.group(1)}, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
