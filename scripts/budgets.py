#!/usr/bin/env python3
"""Partition budgets rebuilt from one flat timing run, next to the split in the constraints."""

import argparse
import fnmatch
import math
import pathlib
import re
import sys

from flat_paths import breakdown, read_checks, read_summary

PARTITIONS = {"ifu_slice": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"], "ifu_dispatch": ["u_dispatch"]}

# Each path across a partition edge: the flat run's interface, the constraints
# that hold its split, and the words that open the split's comment there.
PATHS = [
    ("fetch address", "fetch_address", "ifu_slice", "fetch address"),
    ("hit-way broadcast", "hit_way", "ifu_slice", "hit-way broadcast"),
    ("refill bus", "refill_bus", "ifu_slice", "refill bus"),
    ("column bus", "column_bus", "ifu_slice", "column bus"),
    ("col_pop", "col_pop", "ifu_slice", "col_pop"),
    ("perr to grp_drop", "perr_grp_drop", "ifu_slice", "perr out and grp_drop"),
    ("buf_free", "buf_free", "ifu_slice", "buf_free"),
    ("flush", "flush", "ifu_slice", "flush"),
    ("disp_count", "disp_count", "ifu_dispatch", "disp_count"),
]

# A move smaller than this is left alone.
TOLERANCE_PS = 20.0


def fail(message):
    print(f"budgets: {message}", file=sys.stderr)
    sys.exit(1)


def read_constraints(path):
    """Budget lines with the comment above them: [(kind, delay, ports, comment)]."""
    found = []
    comment = []
    for line in path.read_text().splitlines():
        stripped = line.strip()
        if stripped.startswith("#"):
            comment.append(stripped.lstrip("#").strip())
            continue
        match = re.fullmatch(r"(input|output)_budget\s+(\S+)\s+\{(.*)\}", stripped)
        if match:
            kind, delay, ports = match.groups()
            found.append((kind, delay, ports.split(), " ".join(comment)))
            continue
        if not stripped.startswith(("input_budget", "output_budget")):
            comment = []
            continue
        fail(f"{path}: can't read the budget line '{stripped}'")
    return found


def split_of(budgets, label, period):
    """The shares of one split comment, as (who, ps), checked against its budget lines."""
    lines = [entry for entry in budgets if entry[3].startswith(label)]
    if not lines:
        fail(f"no split opens with '{label}' in the constraints")
    text = re.sub(r"\([^)]*\)", "", lines[0][3].split(":", 1)[1])
    shares = []
    for part in text.split(","):
        match = re.fullmatch(r"\s*([\w ]+?)\s+(\d+)\s*", part)
        if not match:
            fail(f"can't read the share '{part.strip()}' of the split '{label}'")
        shares.append((match.group(1), float(match.group(2))))
    if abs(sum(ps for _, ps in shares) - period) > 0.5:
        fail(f"the split '{label}' adds up to {sum(ps for _, ps in shares):.0f} ps, not {period:.0f}")
    return shares, lines


def read_pins(path):
    pins = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("pin\tdirection"):
        fail(f"{path} has no header")
    for line in lines[1:]:
        words = line.split("\t")
        if len(words) != 6:
            fail(f"{path}: can't read '{line}'")
        # A pin held constant by case analysis has no times at all.
        values = []
        for index, word in enumerate(words[2:]):
            if not word:
                word = "-INF" if index < 2 else "INF"
            try:
                values.append(float(word))
            except ValueError:
                fail(f"{path}: '{word}' is no time")
        pins[words[0]] = (words[1], values)
    return pins


def flat_equivalent(kind, ports, instances, pins, summary, uncertainty):
    """The delay that the flat run gives these ports, worst over every copy, with its pin."""
    worst = None
    for instance in instances:
        mean = summary["clock_mean"].get(instance)
        if mean is None:
            fail(f"the run gives no clock arrival for {instance}")
        for name, (direction, (arrival_rise, arrival_fall, required_rise, required_fall)) in pins.items():
            owner, _, port = name.partition("/")
            if owner != instance or not any(fnmatch.fnmatchcase(port, p.replace("[", "[[]")) for p in ports):
                continue
            if kind == "input":
                arrival = max(arrival_rise, arrival_fall)
                if math.isinf(arrival):
                    continue
                value = arrival - mean
            else:
                required = min(required_rise, required_fall)
                if math.isinf(required):
                    continue
                value = summary["period"] + mean - uncertainty - required
            if worst is None or value > worst[0]:
                worst = (value, name)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", type=pathlib.Path, required=True, help="a flat run's folder (slow corner, func)")
    parser.add_argument("--constraints", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--margin", type=float, default=40.0,
                        help="ps kept over the flat figure, for the top's clock skew and routing")
    args = parser.parse_args()

    summary = read_summary(args.run / "summary.txt")
    if summary["mode"] != "func":
        fail(f"{args.run} is a {summary['mode']} run; budgets are set in func")
    period = summary["period"]
    pins = read_pins(args.run / "pins.tsv")

    constraints = {}
    uncertainty = {}
    for level in PARTITIONS:
        path = args.constraints / f"{level}.sdc"
        if not path.is_file():
            fail(f"missing {path}")
        constraints[level] = read_constraints(path)
        match = re.search(r"set_clock_uncertainty\s+-setup\s+(\d+(?:\.\d+)?)", path.read_text())
        if not match:
            fail(f"{path} sets no setup uncertainty")
        uncertainty[level] = float(match.group(1))

    lines = ["Partition budgets from flat timing", ""]
    lines += [f"run: {args.run}, corner {summary['corner']}, mode {summary['mode']}, clocks {summary['clocks']}"]
    lines += [f"  {data}" for data in summary["data"]]
    lines += ["", "Paths across partition edges, worst setup path of each (ps). Shares count from the launching",
              "register's clock, and the receiver's share holds its setup time, the clock uncertainty and",
              "the skew between the two registers.", ""]
    header = f"{'path':22} {'split in the constraints':38} {'sender':>7} {'wire':>7} {'receiver':>8} {'slack':>7}"
    lines += [header, "-" * len(header)]
    for title, interface, level, label in PATHS:
        shares, _ = split_of(constraints[level], label, period)
        checks = read_checks(args.run / f"{interface}.setup.json")
        if not checks:
            fail(f"no setup path through {interface}")
        parts = breakdown(checks[0], period)
        split = ", ".join(f"{who} {ps:.0f}" for who, ps in shares)
        lines.append(f"{title:22} {split:38} {parts['sender']:7.1f} {parts['wire']:7.1f} "
                     f"{parts['receiver']:8.1f} {parts['slack']:7.1f}")
        lines.append(f"{'':22}   {parts['start']} -> {parts['end']}")

    lines += ["", "Port budgets of the partitions against the flat run, worst copy (ps). An input's flat figure",
              "is its latest arrival, an output's the time that its latest required time leaves after it,",
              "both from the mean clock arrival at the partition's registers. The proposal adds "
              f"{args.margin:.0f} ps to the",
              f"flat figure and rounds it up to 10 ps. A move under {TOLERANCE_PS:.0f} ps is left alone.", ""]
    header = (f"{'partition':13} {'ports':44} {'kind':6} {'budget':>7} {'flat':>7} {'proposal':>8} {'move':>6}"
              "  worst pin")
    lines += [header, "-" * len(header)]
    moves = []
    for level, instances in PARTITIONS.items():
        for kind, delay, ports, _ in constraints[level]:
            if delay.startswith("$"):
                continue
            budget = float(delay)
            worst = flat_equivalent(kind, ports, instances, pins, summary, uncertainty[level])
            name = " ".join(ports)
            if len(name) > 44:
                name = name[:41] + "..."
            if worst is None:
                lines.append(f"{level:13} {name:44} {kind:6} {budget:7.0f} {'untimed':>7}")
                continue
            value, pin = worst
            proposal = 10 * math.ceil((value + args.margin) / 10)
            move = proposal - budget
            shown = f"{move:+6.0f}" if abs(move) >= TOLERANCE_PS else ""
            if shown:
                moves.append((level, " ".join(ports), kind, budget, proposal))
            lines.append(f"{level:13} {name:44} {kind:6} {budget:7.0f} {value:7.1f} {proposal:8.0f} {shown:>6}"
                         f"  {pin}")

    lines += ["", "Budgets that should move:" if moves else "No budget should move."]
    for level, ports, kind, budget, proposal in moves:
        direction = "raise" if proposal > budget else "lower"
        lines.append(f"  {level} {kind} {ports}: {direction} {budget:.0f} ps to {proposal:.0f} ps")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
