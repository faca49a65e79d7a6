#!/usr/bin/env python3
"""Hold a level's spare cells to the plan and to their record from global placement."""

import argparse
import json
import os
import re
import sys
import tomllib

from layout_files import ORIENTATIONS, fail, read_def, read_lefs, statements
from utilization import utilization

RECORD_FIELDS = ["name", "master", "group", "kind", "x", "y", "orientation"]


def plain(name):
    return name.replace("\\", "")


def read_record(path):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    header = False
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != RECORD_FIELDS:
                fail(f"{path}:{number}: header {fields}, expected {RECORD_FIELDS}")
            header = True
            continue
        if len(fields) != len(RECORD_FIELDS):
            fail(f"{path}:{number}: {len(fields)} fields in '{line}'")
        row = dict(zip(RECORD_FIELDS, fields))
        try:
            row["x"], row["y"] = float(row["x"]), float(row["y"])
        except ValueError:
            fail(f"{path}:{number}: location '{row['x']} {row['y']}' is not a number")
        rows.append(row)
    if not header:
        fail(f"{path}: no header line")
    return rows


def read_fences(path, units):
    """Fence boxes and group members from the DEF's REGIONS and GROUPS."""
    text = open(path).read()
    fences, members = {}, {}
    for match in re.finditer(r"^(REGIONS|GROUPS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        for words in statements(match.group(2)):
            if match.group(1) == "REGIONS":
                numbers = [int(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4:
                    fail(f"region {words[0]} is not one box: {' '.join(words)}")
                fences[words[0]] = tuple(numbers)
            else:
                end = words.index("+") if "+" in words else len(words)
                members[words[0]] = {plain(name) for name in words[1:end]}
    return fences, members


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"fault: {text}")


def inside(x, y, box):
    return box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3


def reach(box, step, points):
    """The largest Manhattan distance from a point of the box to the nearest of the points."""
    if not points:
        return None
    worst = 0.0
    x1, y1, x2, y2 = box
    columns = max(1, round((x2 - x1) / step))
    tiers = max(1, round((y2 - y1) / step))
    for i in range(columns + 1):
        x = x1 + (x2 - x1) * i / columns
        for j in range(tiers + 1):
            y = y1 + (y2 - y1) * j / tiers
            worst = max(worst, min(abs(x - px) + abs(y - py) for px, py in points))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ifu_slice", "ifu_dispatch", "ifu_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--record", required=True, help="the spare record of global placement")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan", required=True, help="the outline that the flow derived")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--step", type=float, default=1.0, help="grid of the reach figures, in um")
    parser.add_argument("--used", help="spares that a metal-only change put to use, one name a line")
    args = parser.parse_args()

    for path in [args.def_file, args.record, args.plan, args.floorplan, *args.lef]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    try:
        plan = tomllib.load(open(args.plan, "rb"))
        outline = json.load(open(args.floorplan))[args.level]
    except (OSError, tomllib.TOMLDecodeError, json.JSONDecodeError, KeyError) as error:
        fail(f"{type(error).__name__} {error}")
    areas = plan[args.level].get("spares", [])
    suffix = plan["grid"]["spare_suffix"]
    tie_master = plan["grid"]["spare_tie"]
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    if "NETS" not in open(args.def_file).read():
        fail(f"{args.def_file} has no NETS section")
    record = read_record(args.record)
    used = set()
    if args.used:
        try:
            used = {plain(line.strip()) for line in open(args.used) if line.strip() and not line.startswith("#")}
        except OSError as error:
            fail(f"{args.used}: {error}")
    fences, members = read_fences(args.def_file, layout.units)
    faults = Faults()
    print(f"{args.level}: {args.def_file} against {args.record}")

    die = tuple(round(v, 3) for v in layout.die)
    if die != tuple(outline["die"]):
        faults.add(f"die {die} differs from the derived outline {tuple(outline['die'])}")

    # places, turns and sizes against the record
    components = {plain(name): component for name, component in layout.components.items()}
    recorded = {plain(row["name"]): {**row, "name": plain(row["name"])} for row in record}
    for name, row in recorded.items():
        component = components.get(name)
        if component is None:
            faults.add(f"{name} of the record is not in the DEF")
            continue
        if component.master != row["master"]:
            faults.add(f"{name} is {component.master}, recorded as {row['master']}")
        if abs(component.x - row["x"]) > 1e-3 or abs(component.y - row["y"]) > 1e-3:
            faults.add(f"{name} moved from ({row['x']:.3f}, {row['y']:.3f}) to ({component.x:.3f}, {component.y:.3f})")
        if component.orientation != ORIENTATIONS.get(row["orientation"], row["orientation"]) \
                and component.orientation != row["orientation"]:
            faults.add(f"{name} turned from {row['orientation']} to {component.orientation}")
        if component.status != "FIXED":
            faults.add(f"{name} is {component.status}, not fixed")
    strays = sorted(name for name in components if name.startswith("spare_") and name not in recorded)
    for name in strays:
        faults.add(f"{name} is a spare that the record lacks")

    # counts by area and kind
    spares = [row for row in recorded.values() if row["group"] != "revision" and row["kind"] != "tie"]
    ties = {row["group"]: row["name"] for row in recorded.values() if row["kind"] == "tie"}
    print(f"{'area':8} {'groups':>6} {'cells':>6}  kinds")
    for area in areas:
        name = area["area"]
        mine = [row for row in spares if row["group"].startswith(name + "_")]
        groups = {row["group"] for row in mine}
        for kind, count in area["pool"].items():
            found = [row for row in mine if row["kind"] == kind]
            wrong = [row["name"] for row in found if row["master"] != kind + suffix]
            if len(found) != count:
                faults.add(f"{name} holds {len(found)} {kind}, the plan {count}")
            if wrong:
                faults.add(f"{name}: {', '.join(wrong[:3])} not {kind + suffix}")
        extra = {row["kind"] for row in mine} - set(area["pool"])
        for kind in sorted(extra):
            faults.add(f"{name} holds {kind}, which its pool lacks")
        for group in sorted(groups):
            if group not in ties or recorded[ties[group]]["master"] != tie_master:
                faults.add(f"group {group} has no {tie_master}")
        if name in fences:
            for row in mine + [recorded[ties[g]] for g in groups if g in ties]:
                if row["name"] not in members.get(name, set()):
                    faults.add(f"{row['name']} is not in the group of fence {name}")
        print(f"{name:8} {len(groups):6d} {len(mine):6d}  "
              + ", ".join(f"{kind} {count}" for kind, count in area["pool"].items()))
    planned = {area["area"] for area in areas}
    for row in spares:
        if row["group"].rsplit("_", 2)[0] not in planned:
            faults.add(f"{row['name']} lies in group {row['group']} of no planned area")

    # connections
    net_of = {}
    drivers = {}
    loads = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            owner = plain(owner)
            net_of[(owner, pin)] = net
            if owner == "PIN":
                port = layout.pins.get(pin)
                if port is not None and port.direction == "INPUT":
                    drivers.setdefault(net, []).append(("PIN", pin))
                continue
            component = components.get(owner)
            master = masters.get(component.master) if component else None
            if master is None:
                fail(f"net {net} joins {owner}, which has no component or LEF")
            direction = master.pins.get(pin)
            if direction is None:
                fail(f"net {net} joins {owner}/{pin}, which {component.master} lacks")
            if direction == "OUTPUT":
                drivers.setdefault(net, []).append((owner, pin))
            elif direction == "INPUT":
                loads.setdefault(net, []).append((owner, pin))

    # A used spare is off its tie and drives a net; its place and size are held as before.
    for name in sorted(used - {row["name"] for row in spares}):
        faults.add(f"{name} is listed as used but is no spare of the record")
    tied = 0
    for row in spares:
        name = row["name"]
        master = masters.get(row["master"])
        if master is None:
            fail(f"no LEF for {row['master']}")
        if name in used:
            outputs = [pin for pin, direction in master.pins.items() if direction == "OUTPUT"]
            if not any(net_of.get((name, pin)) in loads for pin in outputs):
                faults.add(f"{name} is listed as used, but its output drives nothing")
            continue
        for pin, direction in master.pins.items():
            use = master.uses.get(pin, "SIGNAL")
            if use in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if direction == "OUTPUT":
                if net is not None:
                    faults.add(f"{name}/{pin} output on net {net}")
                continue
            if net is None:
                faults.add(f"{name}/{pin} input on no net")
                continue
            driven = drivers.get(net, [])
            if use == "CLOCK":
                if len(driven) != 1 or driven[0][0] in components and components[driven[0][0]].master.startswith("TIE"):
                    faults.add(f"{name}/{pin} clock on net {net}, driven by {driven}")
                continue
            own_tie = ties.get(row["group"])
            if driven != [(own_tie, "L")]:
                faults.add(f"{name}/{pin} on net {net}, driven by {driven or 'nothing'}, not by its group's tie")
            else:
                tied += 1
    for group, tie in sorted(ties.items()):
        net = net_of.get((tie, "L"))
        strangers = [f"{owner}/{pin}" for owner, pin in loads.get(net, []) if not owner.startswith("spare_")]
        if net is None:
            faults.add(f"{tie} drives no net")
        elif strangers:
            faults.add(f"{tie} drives {len(strangers)} inputs that are no spare's, first {strangers[:3]}")
    print(f"connections: {tied} spare inputs on their group's tie, {len(ties)} ties"
          + (f", {len(used)} spares used" if used else ""))

    # revision tie pairs
    revision = [row for row in recorded.values() if row["group"] == "revision"]
    pairs = {}
    for row in revision:
        pairs.setdefault(row["name"].rsplit(".", 1)[0], []).append(row)
    for parent, cells in sorted(pairs.items()):
        cells.sort(key=lambda row: row["x"])
        kinds = sorted(row["kind"] for row in cells)
        if kinds != ["TIEHI", "TIELO"]:
            faults.add(f"revision pair {parent} holds {kinds}")
            continue
        left, right = cells
        width = masters[left["master"]].width
        if abs(left["y"] - right["y"]) > 1e-3 or abs(left["x"] + width - right["x"]) > 1e-3:
            faults.add(f"revision pair {parent} does not abut")
        for row in cells:
            component = components.get(row["name"])
            if component and not any(row["name"] in names and
                                     inside(component.x, component.y, fences.get(fence, (0, 0, 0, 0)))
                                     for fence, names in members.items()):
                faults.add(f"{row['name']} is not in a fence's group")
    if args.level == "ifu_top" or pairs:
        print(f"revision ties: {len(pairs)} pairs")

    # reach of each kind over the fences of the top and the core of a partition
    units = dict(fences) if args.level == "ifu_top" else {"core": tuple(outline["core"])}
    kinds = sorted({row["kind"] for row in spares})
    centers = {}
    for row in spares:
        master = masters[row["master"]]
        centers.setdefault(row["kind"], []).append((row["x"] + master.width / 2, row["y"] + master.height / 2))
    print(f"reach (um, Manhattan, every {args.step} um): largest distance to the nearest spare of each kind")
    print(f"{'kind':10} {'count':>5} " + " ".join(f"{unit:>8}" for unit in units))
    for kind in kinds:
        print(f"{kind:10} {len(centers[kind]):5d} "
              + " ".join(f"{reach(box, args.step, centers[kind]):8.1f}" for box in units.values()))

    # utilization with and without the spares
    cells, blocks, core, share = utilization(layout, masters)
    spare_area = sum(masters[components[row["name"]].master].width * masters[components[row["name"]].master].height
                     for row in recorded.values() if row["group"] != "revision" and row["name"] in components)
    without = (cells - spare_area) / (core - blocks)
    print(f"utilization: {100 * share:.2f}% with spares, {100 * without:.2f}% without"
          f" ({spare_area:.2f} um2 of spares and ties, {cells:.1f} um2 of cells in {core - blocks:.1f} um2)")

    if faults.lines:
        print(f"FAIL {args.level} spares: {len(faults.lines)} faults")
        return 1
    print(f"PASS {args.level} spares: {len(spares)} spares and {len(ties)} ties as planned and recorded"
          + (f", {len(used)} of the spares used" if used else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
