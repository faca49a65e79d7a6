#!/usr/bin/env python3
"""Hold the top's placed or routed layout, and the partitions' own, to the bus plan."""

import argparse
import fnmatch
import pathlib
import re
import statistics
import sys
import tomllib

from layout_files import read_def, read_lefs, read_metal, read_tech, read_window

PARTITIONS = ("ifu_slice", "ifu_dispatch")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
CONSTANT = re.compile(r"^TIE")
LAYERS = [f"M{n}" for n in range(1, 10)]


def fail(message):
    print(f"bus plan: {message}", file=sys.stderr)
    sys.exit(2)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def read_pin_shapes(paths):
    """Pin centres of the partitions' abstracts, in um from their origin: {master: {pin: (x, y, layer)}}."""
    shapes = {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                shapes[master] = {}
            elif words[0] == "PIN" and master:
                pin, layer = words[1], None
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and pin not in shapes[master]:
                x1, y1, x2, y2 = map(float, words[1:5])
                shapes[master][pin] = ((x1 + x2) / 2, (y1 + y2) / 2, layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return shapes


def read_routes(path):
    """Routed wires of each net: {net: [(layer, x1, y1, x2, y2)]} in um; empty when nothing is routed."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    routes = {}
    if not body:
        return routes
    for chunk in re.split(r";\s*\n", body.group(1)):
        words = chunk.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        wires = []
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer = words[index + 1]
                index += 2
                last = None
                while index < len(words) and words[index] == "(":
                    end = words.index(")", index)
                    coordinates = words[index + 1:end]
                    x = last[0] if coordinates[0] == "*" else int(coordinates[0]) / units
                    y = last[1] if coordinates[1] == "*" else int(coordinates[1]) / units
                    if last is not None:
                        wires.append((layer, min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
                    elif words[end + 1:end + 2] != ["("]:
                        wires.append((layer, x, y, x, y))
                    last = (x, y)
                    index = end + 1
                continue
            index += 1
        if wires:
            routes[name] = wires
    return routes


class Design:
    """Connections of one level's DEF, with each pin's direction and each cell's kind."""

    def __init__(self, path, masters, shapes):
        self.path = path
        self.layout = read_def(path)
        self.masters = masters
        self.shapes = shapes
        self.components = {name.replace("\\", ""): c for name, c in self.layout.components.items()}
        self.ports = {name.replace("\\", ""): pin for name, pin in self.layout.pins.items()}
        self.nets = {}
        self.net_of = {}
        for net, connections in self.layout.nets.items():
            net = net.replace("\\", "")
            cleaned = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]
            self.nets[net] = cleaned
            for terminal in cleaned:
                self.net_of[terminal] = net
        for component in self.components.values():
            if component.master not in masters:
                fail(f"{path}: no LEF for {component.master}")

    def master(self, instance):
        return self.masters[self.components[instance].master]

    def direction(self, terminal):
        owner, pin = terminal
        if owner == "PIN":
            port = self.ports.get(pin)
            if port is None:
                fail(f"{self.path}: net pin {pin} is no port")
            # A top input port drives its net, an output port loads it.
            return "OUTPUT" if port.direction == "INPUT" else "INPUT"
        return self.master(owner).pins.get(pin, "")

    def kind(self, terminal):
        owner, _ = terminal
        if owner == "PIN":
            return "port"
        master = self.master(owner)
        if master.is_block:
            return "block" if master.name in PARTITIONS else "macro"
        if "CLK" in master.pins:
            return "sequential"
        if CONSTANT.match(master.name):
            return "constant"
        if REPEATER.match(master.name):
            return "repeater"
        return "logic"

    def name(self, terminal):
        owner, pin = terminal
        return pin if owner == "PIN" else f"{owner}/{pin}"

    def terminals(self, patterns):
        """Port and block pins in the nets that the patterns name, as INSTANCE/PIN or PORT."""
        found = []
        for terminal in self.net_of:
            if self.kind(terminal) in ("port", "block") and matches(self.name(terminal), patterns):
                found.append(terminal)
        return sorted(found, key=self.name)

    def driver(self, net):
        for terminal in self.nets.get(net, []):
            if self.direction(terminal) == "OUTPUT":
                return terminal
        return None

    def loads(self, net):
        return [t for t in self.nets.get(net, []) if self.direction(t) == "INPUT"]

    def output_net(self, instance):
        for pin, direction in self.master(instance).pins.items():
            if direction == "OUTPUT" and (instance, pin) in self.net_of:
                return self.net_of[(instance, pin)]
        return None

    def input_nets(self, instance):
        nets = []
        for pin, direction in self.master(instance).pins.items():
            if direction == "INPUT" and (instance, pin) in self.net_of:
                nets.append(self.net_of[(instance, pin)])
        return nets

    def driver_through_repeaters(self, net):
        driver = self.driver(net)
        while driver is not None and self.kind(driver) == "repeater":
            inputs = self.input_nets(driver[0])
            driver = self.driver(inputs[0]) if inputs else None
        return driver

    def forward_through_repeaters(self, net):
        """The loads of a net that are no repeaters, and the tree of repeaters and nets that reaches them."""
        sinks, repeaters, nets, edges = [], [], [], []
        pending = [net]
        while pending:
            current = pending.pop()
            nets.append(current)
            driver = self.driver(current)
            for load in self.loads(current):
                if driver is not None:
                    edges.append((driver, load))
                if self.kind(load) == "repeater":
                    repeaters.append(load[0])
                    following = self.output_net(load[0])
                    if following:
                        pending.append(following)
                else:
                    sinks.append(load)
        return sinks, repeaters, nets, edges

    def cone(self, start_nets, forward, limit=200000):
        """Registers, macros, blocks and ports reached through logic of any kind."""
        found = set()
        seen = set()
        pending = list(start_nets)
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if len(seen) > limit:
                fail(f"{self.path}: a cone passes {limit} nets")
            terminals = self.loads(net) if forward else [t for t in [self.driver(net)] if t]
            for terminal in terminals:
                kind = self.kind(terminal)
                if kind in ("logic", "repeater"):
                    following = [self.output_net(terminal[0])] if forward else self.input_nets(terminal[0])
                    pending.extend(n for n in following if n)
                elif kind != "constant":
                    found.add(terminal)
        return found

    def location(self, terminal):
        """A terminal's place in um: a port's pin, a block pin's shape, a cell's centre."""
        owner, pin = terminal
        if owner == "PIN":
            port = self.ports[pin]
            return port.x, port.y
        component = self.components[owner]
        master = self.master(owner)
        if master.is_block and pin in self.shapes.get(master.name, {}):
            x, y, _ = self.shapes[master.name][pin]
            if component.orientation == "MY":
                x = master.width - x
            elif component.orientation != "R0":
                fail(f"{self.path}: block {owner} is placed {component.orientation}")
            return component.x + x, component.y + y
        return component.x + master.width / 2, component.y + master.height / 2

    def box(self, instance):
        component = self.components[instance]
        master = self.master(instance)
        return component.x, component.y, component.x + master.width, component.y + master.height


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, ok, subject, detail):
        if not ok:
            self.failures += 1
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {subject}: {detail}")

    def note(self, text):
        self.lines.append(text)


def short(names, count=4):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (f" and {len(names) - count} more" if len(names) > count else "")


def check_station(report, design, bus, station, starts):
    """Registers at one end of a bus: reached straight through repeaters, or through logic, and only those planned."""
    side = station["side"]
    patterns = station["registers"]
    forward = side == "capture"
    reached = set()
    wrong = set()
    missing = set()
    constants = set()
    for start in starts:
        found = False
        if forward and station["direct"]:
            ends = design.forward_through_repeaters(start)[0]
        elif forward:
            ends = design.cone([start], True)
        else:
            driver = design.driver_through_repeaters(start)
            if driver is None:
                wrong.add(f"{start} (undriven)")
                continue
            if station["direct"] or design.kind(driver) in ("sequential", "macro", "constant"):
                ends = [driver]
            else:
                ends = design.cone([start], False)
        for end in ends:
            kind = design.kind(end)
            if kind == "constant":
                constants.add(start)
                found = True
                continue
            if kind in ("sequential", "macro") and matches(end[0], patterns):
                reached.add(end[0])
                found = True
            elif kind in ("sequential", "macro") or station["direct"]:
                wrong.add(f"{design.name(end)} ({kind})")
        labels = [pin for owner, pin in design.nets.get(start, []) if owner == "PIN"] or [start]
        if not found and not any(matches(label, station.get("unloaded", [])) for label in labels):
            missing.add(start)
    subject = f"{bus['name']} {side} station in {station['level']}"
    planned = ", ".join(patterns)
    report.check(bool(reached) and not wrong and not missing, subject,
                 f"{len(reached)} registers of {planned}" + (f", {len(constants)} constant" if constants else "")
                 + (f", others: {short(wrong)}" if wrong else "")
                 + (f", no station behind {short(missing)}" if missing else ""))


def partition_starts(design, station):
    """Nets behind the partition's own ports that a station names."""
    nets = []
    for name, port in design.ports.items():
        if port.use == "SIGNAL" and matches(name, station["ports"]):
            if not port.net:
                fail(f"{design.path}: port {name} has no net")
            nets.append(port.net.replace("\\", ""))
    if not nets:
        fail(f"{design.path}: no port matches {station['ports']}")
    return nets


def check_bus(report, top, partitions, bus, keepout, routes):
    name = bus["name"]
    sources = top.terminals(bus["from"]) if "from" in bus else []
    sinks = top.terminals(bus["to"]) if "to" in bus else []
    if "from" in bus and not sources:
        fail(f"{name}: nothing in the top matches {bus['from']}")
    if "to" in bus and not sinks:
        fail(f"{name}: nothing in the top matches {bus['to']}")

    repeaters, nets, edges, drivers = set(), set(), [], set()
    tied = 0
    strays = set()
    for sink in sinks:
        driver = top.driver_through_repeaters(top.net_of[sink])
        if driver is None:
            strays.add(f"{top.name(sink)} (undriven)")
        elif top.kind(driver) == "constant" and not sources:
            # Each tied end is a bit of its own, though one tie cell may serve several.
            tied += 1
        else:
            drivers.add(driver)
            if sources and driver not in sources:
                strays.add(f"{top.name(sink)} from {top.name(driver)} ({top.kind(driver)})")
    starts = set(sources) if sources else drivers
    for start in starts:
        net = top.net_of.get(start)
        if net is None:
            continue
        ends, on_way, way_nets, way_edges = top.forward_through_repeaters(net)
        repeaters.update(on_way)
        nets.update(way_nets)
        edges.extend(way_edges)
        if sources and sinks:
            strays.update(f"{top.name(start)} reaches {top.name(end)} ({top.kind(end)})"
                          for end in ends if end not in sinks)
    bits = len(starts) + (0 if sources else tied)

    report.check(bits == bus["width"], f"{name} width", f"{bits} bits, planned {bus['width']}")
    report.check(not strays, f"{name} path", "repeaters only between its ends" if not strays
                 else f"{len(strays)} ends off the plan, such as {short(strays, 3)}")

    # stations at the top and inside the partitions
    for station in bus.get("station", []):
        if station["level"] == "ifu_top":
            ends = sinks if station["side"] == "launch" else sources
            if not ends:
                fail(f"{name}: a {station['side']} station at the top needs the bus's "
                     f"{'to' if station['side'] == 'launch' else 'from'} ends")
            check_station(report, top, bus, station, sorted({top.net_of[e] for e in ends}))
        else:
            design = partitions.get(station["level"])
            if design is None:
                fail(f"{name}: no layout of {station['level']} was given")
            check_station(report, design, bus, station, partition_starts(design, station))

    # keep-out, spacing and layers of the top's part
    box = keepout["box"]
    inside = [r for r in repeaters if overlaps(top.box(r), box)]
    report.check(not inside, f"{name} keep-out", f"{len(repeaters)} repeaters, none in the sensor keep-out"
                 if not inside else f"repeaters in the sensor keep-out: {short(inside)}")
    lengths = []
    for driver, load in edges:
        x1, y1 = top.location(driver)
        x2, y2 = top.location(load)
        lengths.append(abs(x1 - x2) + abs(y1 - y2))
    longest = max(lengths) if lengths else 0.0
    mean = statistics.mean(lengths) if lengths else 0.0
    report.check(longest <= bus["max_segment_um"], f"{name} repeater spacing",
                 f"{len(repeaters) / max(bits, 1):.1f} repeaters a bit, segments {mean:.1f} um on average, "
                 f"longest {longest:.1f} um, planned at most {bus['max_segment_um']:.0f} um")
    if routes:
        # Vias alone, where a wire drops to a cell's pin, count for the keep-out but not as a layer used.
        length = {}
        low = []
        for net in nets:
            for layer, x1, y1, x2, y2 in routes.get(net, []):
                if x2 - x1 + y2 - y1 > 0:
                    length[layer] = length.get(layer, 0.0) + x2 - x1 + y2 - y1
                if LAYERS.index(layer) < LAYERS.index(keepout["lowest_layer"]) and \
                        overlaps((x1, y1, x2, y2), box, touching=True):
                    low.append(net)
        outside = sorted(set(length) - set(bus["layers"]))
        total = sum(length.values()) or 1.0
        shares = ", ".join(f"{layer} {100 * length[layer] / total:.0f}%" for layer in sorted(length, key=LAYERS.index))
        report.check(bool(length) and not outside, f"{name} layers",
                     (f"wire length by layer: {shares}" if length else "no routed wire on the bus")
                     + (f", outside the plan: {', '.join(outside)}" if outside else ""))
        report.check(not low, f"{name} keep-out routing",
                     f"nothing below {keepout['lowest_layer']} in the keep-out" if not low
                     else f"low wires in the keep-out: {short(set(low))}")
    else:
        layers = set()
        for terminal in sources + sinks:
            if terminal[0] == "PIN":
                layers.add(top.ports[terminal[1]].layer)
            else:
                shape = top.shapes.get(top.master(terminal[0]).name, {}).get(terminal[1])
                if not shape:
                    fail(f"no pin shape for {top.name(terminal)} in the partitions' LEF")
                layers.add(shape[2])
        outside = sorted(layers - set(bus["layers"]))
        report.check(not outside, f"{name} pin layers", f"pins on {', '.join(sorted(layers, key=LAYERS.index))}"
                     + (f", outside the plan: {', '.join(outside)}" if outside else "")
                     + "; the wires' layers wait for the routed top")
    return {"name": name, "bits": bits, "repeaters": len(repeaters), "longest": longest, "mean": mean, "bus": bus,
            "nets": nets}


def overlaps(a, b, touching=False):
    if touching:
        return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_feedthroughs(report, top, partitions, levels):
    """No path of repeaters joins two ports of a partition, seen from inside it or from the top."""
    for level in levels:
        design = partitions.get(level)
        if design is None:
            fail(f"no layout of {level} was given for the feedthrough check")
        joined = []
        for name, port in design.ports.items():
            if port.direction != "INPUT" or port.use != "SIGNAL" or not port.net:
                continue
            ends = design.forward_through_repeaters(port.net.replace("\\", ""))[0]
            joined += [f"{name} -> {design.name(end)}" for end in ends if end[0] == "PIN"]
        report.check(not joined, f"feedthroughs in {level}", "none" if not joined else short(joined))
        copies = [name for name, c in top.components.items() if c.master == level]
        looped = []
        for copy in copies:
            for pin, direction in top.masters[level].pins.items():
                if direction != "OUTPUT" or (copy, pin) not in top.net_of:
                    continue
                ends = top.forward_through_repeaters(top.net_of[(copy, pin)])[0]
                looped += [f"{copy}/{pin} -> {top.name(end)}" for end in ends if end[0] in copies]
        report.check(not looped, f"{level} pins joined at the top", "none" if not looped else short(looped))


def read_wiring(path):
    """Each net's routing as written, to tell the nets that were routed again."""
    text = open(path).read()
    body = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", text, re.S | re.M)
    if not body:
        fail(f"{path} has no NETS section")
    wiring = {}
    for chunk in re.split(r";\s*\n", body.group(1)):
        words = chunk.split()
        if len(words) < 2 or words[0] != "-":
            continue
        routed = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b.*", chunk, re.S)
        wiring[words[1].replace("\\", "")] = " ".join(routed.group(0).split()) if routed else ""
    return wiring


def wire_length(wires):
    return sum(x2 - x1 + y2 - y1 for _, x1, y1, x2, y2 in wires)


def plan_window(plan, args):
    """The window's settings, which must be the ones that the plan names."""
    planned = plan.get("window", {}).get("settings")
    if not planned:
        fail(f"{args.plan} names no window settings, and the check was given {args.window}")
    if pathlib.Path(planned).resolve() != args.window.resolve():
        fail(f"{args.plan} holds the window of {planned}, and the check was given {args.window}")
    window, error = read_window(args.window)
    if window is None:
        fail(error)
    return window


def check_window(report, figures, window, args, routes):
    """Buses around the sensor's exit window: none inside it, and each rerouted bus on its planned detour."""
    box, blocked = window["box"], window["blocked_layers"]
    if args.before:
        before = read_routes(args.before)
        if not before:
            fail(f"{args.before} holds no routed wires")
        old, new = read_wiring(args.before), read_wiring(args.top)
        rerouted = {net for net in old.keys() | new.keys() if old.get(net) != new.get(net)}

    metal = read_metal(args.top, box, read_tech(args.lef))
    if metal.problems:
        fail(f"{args.top}: the window's shapes cannot be read: {'; '.join(metal.problems[:3])}")
    inside = {}
    for owner, _, layer, _ in metal.shapes:
        if layer in blocked:
            inside.setdefault(owner.replace("\\", ""), set()).add(layer)
    span = f"{blocked[0]} to {blocked[-1]}" if len(blocked) > 1 else blocked[0]
    if not args.before:
        # The window is part of the floorplan, so there is no route without it to hold the
        # buses' detours to: only the window's metal is checked.
        report.note(f"window {args.window}: part of the top's floorplan; no earlier route, so no detour is compared")
        for figure in figures:
            hits = sorted(f"{net} ({', '.join(sorted(inside[net], key=LAYERS.index))})"
                          for net in figure["nets"] if net in inside)
            report.check(not hits, f"{figure['name']} window", f"no wire in the window on {span}" if not hits
                         else f"wires in the window: {short(hits)}")
        return []
    stray = sorted(rerouted - set().union(*(figure["nets"] for figure in figures)))
    report.note(f"window {args.window}: {len(rerouted)} nets rerouted against {args.before}"
                + (f", {len(stray)} on no bus ({short(stray, 8)})" if stray else ""))

    rows = []
    for figure in figures:
        name, bus, nets = figure["name"], figure["bus"], figure["nets"]
        hits = sorted(f"{net} ({', '.join(sorted(inside[net], key=LAYERS.index))})" for net in nets if net in inside)
        report.check(not hits, f"{name} window", f"no wire in the window on {span}" if not hits
                     else f"wires in the window: {short(hits)}")

        moved = sorted(nets & rerouted)
        layers = set()
        added = 0.0
        for net in moved:
            after, earlier = routes.get(net, []), before.get(net, [])
            layers.update(w[0] for w in set(after) - set(earlier) if w[3] - w[1] + w[4] - w[2] > 0)
            added += wire_length(after) - wire_length(earlier)
        layers = sorted(layers, key=LAYERS.index)
        found = (f"{len(moved)} {'net' if len(moved) == 1 else 'nets'} rerouted ({short(moved)}), new wires on "
                 f"{', '.join(layers) or 'no layer'}, {added:.2f} um added")
        detour = bus.get("detour")
        if detour is None:
            report.check(not moved, f"{name} detour", "unchanged" if not moved else f"{found}; the plan has no detour")
        else:
            try:
                allowed, limit = list(detour["layers"]), float(detour["added_um"])
            except (KeyError, TypeError, ValueError):
                fail(f"{args.plan}: the detour of {name} needs layers and added_um")
            outside = [layer for layer in layers if layer not in allowed]
            report.check(bool(moved) and not outside and added <= limit, f"{name} detour",
                         (found if moved else "no net rerouted, though the plan gives a detour")
                         + f"; planned {', '.join(allowed)}, at most {limit:.2f} um"
                         + (f", outside the plan: {', '.join(outside)}" if outside else ""))
        rows.append((name, len(moved), layers, added, detour))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", type=pathlib.Path, required=True)
    parser.add_argument("--top", type=pathlib.Path, required=True, help="the top's placed or routed DEF")
    parser.add_argument("--partition", action="append", default=[], help="LEVEL=DEF of a partition")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--window", type=pathlib.Path, help="settings of the sensor's exit window")
    parser.add_argument("--before", type=pathlib.Path,
                        help="the top's routed DEF before a window made by a metal-only ECO, to hold each bus's detour to")
    args = parser.parse_args()

    if args.before and not args.window:
        fail("--before needs --window")
    window_files = [p for p in (args.window, args.before) if p]
    for path in [args.plan, args.top] + [pathlib.Path(p) for p in args.lef] + window_files:
        if not path.is_file():
            fail(f"missing {path}")
    plan = tomllib.loads(args.plan.read_text())
    window = plan_window(plan, args) if args.window else None
    masters = read_lefs(args.lef)
    shapes = read_pin_shapes(args.lef)
    top = Design(args.top, masters, shapes)
    partitions = {}
    for entry in args.partition:
        level, _, path = entry.partition("=")
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
        partitions[level] = Design(path, masters, shapes)
    routes = read_routes(args.top)

    report = Report()
    state = "routed" if routes else "placed, not routed"
    report.note(f"top {args.top} ({state}); partitions " + ", ".join(f"{k} {v.path}" for k, v in partitions.items()))
    figures = []
    for bus in plan["bus"]:
        figures.append(check_bus(report, top, partitions, bus, plan["keepout"], routes))
    check_feedthroughs(report, top, partitions, plan["feedthroughs"]["none_in"])
    detours = check_window(report, figures, window, args, routes) if window else []

    report.note("")
    report.note(f"{'bus':28} {'bits':>5} {'repeaters':>9} {'mean segment':>12} {'longest':>8}  (um)")
    for figure in figures:
        report.note(f"{figure['name']:28} {figure['bits']:5d} {figure['repeaters']:9d} {figure['mean']:12.1f} "
                    f"{figure['longest']:8.1f}")
    if detours:
        report.note("")
        report.note(f"{'detour':28} {'nets':>5} {'new wires on':>16} {'added':>8} {'planned':>8}  (um)")
        for name, moved, layers, added, detour in detours:
            report.note(f"{name:28} {moved:5d} {' '.join(layers) or '-':>16} {added:8.2f} "
                        f"{detour['added_um'] if detour else '-':>8}")
    report.note("")
    report.note(f"{report.failures} checks failed" if report.failures else "the layout matches the bus plan")
    text = "\n".join(report.lines) + "\n"
    print(text, end="")
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
