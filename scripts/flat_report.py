#!/usr/bin/env python3
"""Setup and hold of the flat runs, overall and across each partition edge; fails on any negative slack."""

import argparse
import pathlib
import re
import sys

from flat_paths import INTERFACES, fail, instances, read_checks, read_summary


def annotation(path):
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    counts = [re.search(rf"Found (\d+) {kind} drivers", text) for kind in ("unannotated", "partially unannotated")]
    if not all(counts):
        fail(f"can't read {path}")
    return [int(count.group(1)) for count in counts]


def worst_by_copy(checks):
    worst = {}
    for check in checks:
        slack = check["slack"] * 1e12
        for instance in instances(check):
            worst[instance] = min(slack, worst.get(instance, slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="the runs' folders, CORNER.MODE")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    lines = ["Flat timing of ifu_top", ""]
    failures = []
    table = []
    edges = []
    references = []
    for run in args.runs:
        summary = read_summary(run / "summary.txt")
        unannotated, partial = annotation(run / "annotation.txt")
        name = f"{summary['corner']} {summary['mode']}"
        lines.append(f"{name}: clocks {summary['clocks']}, {unannotated} drivers without parasitics, {partial} in part")
        lines += [f"  {data}" for data in summary["data"]]
        table.append(f"{summary['corner']:6} {summary['mode']:6} {summary['setup_wns']:10.1f} "
                     f"{summary['setup_tns']:11.1f} {summary['hold_wns']:9.1f} {summary['hold_tns']:10.1f}")
        for clock, (pin, times) in summary["references"].items():
            arrival = "ideal clock" if times is None else " ".join(f"{time:6.1f}" for time in times)
            references.append(f"{summary['corner']:6} {summary['mode']:6} {clock:8} {arrival:20}  {pin}")
        for side in ("setup", "hold"):
            if summary[f"{side}_wns"] < 0:
                failures.append(f"{name} {side}: worst slack {summary[f'{side}_wns']:.1f} ps, "
                                f"total {summary[f'{side}_tns']:.1f} ps (see {run / (side + '.rpt')})")
        for interface in INTERFACES:
            row = [f"{summary['corner']:6} {summary['mode']:6} {interface:14}"]
            for side in ("setup", "hold"):
                checks = read_checks(run / f"{interface}.{side}.json")
                if not checks:
                    fail(f"no {side} path through {interface} in {run}")
                slack = checks[0]["slack"] * 1e12
                copies = worst_by_copy(checks)
                row.append(f"{slack:8.1f}")
                row.append(" ".join(f"{copy.removeprefix('u_')} {value:.0f}" for copy, value in sorted(copies.items())))
                if slack < 0:
                    failures.append(f"{name} {side} across {interface}: {slack:.1f} ps, "
                                    f"{checks[0]['startpoint']} -> {checks[0]['endpoint']}")
            edges.append(f"{row[0]} {row[1]} {row[3]}   by copy: setup {row[2]}; hold {row[4]}")

    header = f"{'corner':6} {'mode':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}   (ps)"
    lines += ["", header, "-" * len(header)] + table
    header = f"{'corner':6} {'mode':6} {'clock':8} {'early':>6} {'late':>6} {'offset':>6}  register"
    lines += ["", "Budget registers: clock arrival, and midway point from the clock's mean (ps)", "", header,
              "-" * len(header)] + references
    header = f"{'corner':6} {'mode':6} {'interface':14} {'setup':>8} {'hold':>8}"
    lines += ["", "Worst slack across each partition edge (ps)", "", header, "-" * len(header)] + edges
    lines += [""] + (["FAIL " + failure for failure in failures] if failures else ["PASS every slack is positive"])
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
