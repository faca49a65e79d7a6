#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib

from layout_files import component_box, overlaps, pin_edge, read_def, read_lefs, read_metal, read_tech, read_window
from utilization import utilization

LAYER_ORDER = [f"M{n}" for n in range(1, 10)]
PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(CK)?INV")


class Checks:
    """Results by name; a miss whose key stands in the pending list is printed but not counted."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failed = 0
        self.used = set()

    def key(self, name):
        return f"floorplan-{self.level}-{name.replace(' ', '_')}"

    def report(self, ok, name, detail):
        key = self.key(name)
        if ok:
            verdict = "PASS"
        elif key in self.pending:
            verdict = "MISS"
            self.used.add(key)
        else:
            verdict = "FAIL"
            self.failed += 1
        print(f"{verdict} {name}: {detail}" + (f" (pending: {self.pending[key]})" if verdict == "MISS" else ""))

    def stale(self):
        """Pending rows of this level under which nothing fails must go."""
        for key in sorted(self.pending):
            if key.startswith(f"floorplan-{self.level}-") and key not in self.used:
                print(f"FAIL pending row {key}: nothing fails under it")
                self.failed += 1


def read_pending(path):
    rows = {}
    if path:
        try:
            lines = open(path).read().splitlines()
        except FileNotFoundError:
            lines = []
        for line in lines:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def expand(spec, names):
    """Ports that a target names: a glob, or a bus with a bit range."""
    ranged = re.fullmatch(r"([^\[]+)\[(\d+):(\d+)\]", spec)
    if ranged:
        bus, first, last = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
        return [f"{bus}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
    return [name for name in names if fnmatch.fnmatchcase(name, spec.replace("[", "[[]"))]


class Netlist:
    """Connections of a DEF, to follow scan chains through buffers."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, connections in layout.nets.items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net

    def master(self, instance):
        return self.layout.components[instance].master

    def sinks(self, net):
        found = []
        for owner, pin in self.layout.nets.get(net, []):
            if owner == "PIN":
                continue
            direction = self.masters[self.master(owner)].pins.get(pin, "")
            if direction == "INPUT":
                found.append((owner, pin))
        return found

    def forward(self, net, wanted):
        """Follow a net through buffers to the sinks for which wanted() holds."""
        found = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for owner, pin in self.sinks(current):
                master = self.master(owner)
                if wanted(owner, pin):
                    found.append((owner, pin, inversions))
                elif PASS_THROUGH.match(master) or INVERTING.match(master):
                    output = self.net_of.get((owner, "Y"))
                    if output:
                        pending.append((output, inversions + bool(INVERTING.match(master))))
        return found

    def backward(self, instance, pin):
        """The driver of a pin, found through buffers: a port name or (instance, pin)."""
        net = self.net_of.get((instance, pin))
        for _ in range(64):
            if net is None:
                return None
            for owner, owner_pin in self.layout.nets.get(net, []):
                if owner == "PIN":
                    port = self.layout.pins.get(owner_pin)
                    if port and port.direction == "INPUT":
                        return owner_pin
                    continue
                master = self.master(owner)
                if self.masters[master].pins.get(owner_pin) != "OUTPUT":
                    continue
                if PASS_THROUGH.match(master) or INVERTING.match(master):
                    net = self.net_of.get((owner, "A"))
                    break
                return (owner, owner_pin)
            else:
                return None
        return None

    def output_port(self, net):
        """The output port that a net reaches, through buffers and inverters."""
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.layout.nets.get(current, []):
                port = self.layout.pins.get(pin) if owner == "PIN" else None
                if port and port.direction == "OUTPUT":
                    return pin
            for owner, pin in self.sinks(current):
                master = self.master(owner)
                if PASS_THROUGH.match(master) or INVERTING.match(master):
                    output = self.net_of.get((owner, "Y"))
                    if output:
                        pending.append(output)
        return None


def check_layers(checks, layout, level, targets, plan):
    top = targets[level]["top_layer"]
    planned = plan[level]["signal_layers"].split("-")[1]
    checks.report(layer_index(planned) <= layer_index(top), "signal layers",
                  f"the flow routes up to {planned}, the limit is {top}")
    signal = [p for p in layout.pins.values() if p.use == "SIGNAL"]
    high = [p.name for p in signal if layer_index(p.layer) > layer_index(top)]
    checks.report(not high, "pin layers", f"{len(signal)} signal pins, {len(high)} above {top}"
                  + (f", first {high[:5]}" if high else ""))
    if "strap_layer" in targets[level]:
        strap = targets[level]["strap_layer"]
        supplies = [p for p in layout.pins.values() if p.use in ("POWER", "GROUND")]
        layers = sorted({p.layer for p in supplies})
        checks.report(len(supplies) >= 2 and layers == [strap], "supply straps",
                      f"supply pins on {layers or 'nothing'}, expected {strap}")
    if "mesh_layers" in targets[level]:
        for net in ("VDD", "VSS"):
            layers = layout.special_layers.get(net, set())
            missing = [m for m in targets[level]["mesh_layers"] if m not in layers]
            checks.report(not missing, f"{net} mesh", f"on {sorted(layers)}, missing {missing or 'none'}")


def check_pins(checks, layout, level, targets, edge_span=None):
    names = [p.name for p in layout.pins.values() if p.use == "SIGNAL"]
    wrong = []
    counted = 0
    for spec, edge in targets[level]["pin_edges"].items():
        ports = expand(spec, names)
        if not ports:
            checks.report(False, f"pins {spec}", "no such port")
            continue
        for port in ports:
            pin = layout.pins.get(port)
            if pin is None:
                wrong.append(f"{port} missing")
                continue
            counted += 1
            side = pin_edge(pin, layout.die)
            if side != edge:
                wrong.append(f"{port} on {side}")
            elif edge_span and not edge_span[0] <= (pin.y if edge in ("left", "right") else pin.x) <= edge_span[1]:
                wrong.append(f"{port} outside {edge_span}")
    checks.report(not wrong, "pin sides", f"{counted} pins checked, {len(wrong)} misplaced"
                  + (f", first {wrong[:5]}" if wrong else ""))


def check_utilization(checks, layout, masters, level, targets, routed):
    target = targets[level]["utilization"]
    low = target if routed else target - targets["placed_margin"]
    high = target + targets["routed_margin"]
    cells, blocks, core, share = utilization(layout, masters)
    checks.report(low <= share <= high, "utilization",
                  f"{100 * share:.1f}% ({cells:.0f} um2 of cells in {core - blocks:.0f} um2),"
                  f" {'routed' if routed else 'placed'} target {100 * low:.1f}% to {100 * high:.1f}%")


def check_chains(checks, layout, masters, level, targets):
    netlist = Netlist(layout, masters)
    plain = [c.name for c in layout.components.values() if c.master.startswith(("DFFHQN", "DFFHQx"))]
    checks.report(not plain, "scan flops", f"{len(plain)} flops without scan" + (f", first {plain[:3]}" if plain else ""))

    # Spare flops stay out of the chains until an ECO puts them to use.
    spares = {c.name for c in layout.components.values() if c.master.startswith("SDFH") and c.name.startswith("spare_")}
    flops = {c.name for c in layout.components.values() if c.master.startswith("SDFH")} - spares
    seen = set()
    lengths = []
    for chain in range(targets[level]["chains"]):
        start = f"scan_in[{chain}]"
        if start not in layout.pins:
            checks.report(False, f"chain {chain}", f"no port {start}")
            continue
        net = layout.pins[start].net
        length = 0
        end = None
        while True:
            stage = netlist.forward(net, lambda owner, pin: pin == "SI" and owner in flops)
            if len(stage) != 1:
                end = netlist.output_port(net)
                if len(stage) > 1:
                    end = f"{len(stage)} scan inputs on one net"
                break
            flop = stage[0][0]
            if flop in seen:
                end = f"a loop at {flop}"
                break
            seen.add(flop)
            length += 1
            net = netlist.net_of.get((flop, "QN"))
        lengths.append(length)
        expected = f"scan_out[{chain}]"
        checks.report(end == expected and length > 0, f"chain {chain}",
                      f"{length} flops from {start} to {end}")
    missing = len(flops - seen)
    checks.report(not missing and flops, "chains cover the flops",
                  f"{len(seen)} of {len(flops)} scan flops in {len(lengths)} chains {lengths},"
                  f" {len(spares)} spare flops outside")

    enable = layout.pins.get("scan_en")
    if enable:
        reached = netlist.forward(enable.net, lambda owner, pin: pin == "SE")
        inverted = [owner for owner, _, count in reached if count % 2]
        direct = [owner for owner, pin in netlist.sinks(enable.net) if pin == "SE"]
        checks.report(not inverted and len({o for o, _, _ in reached} & flops) == len(flops) and len(direct) < 64,
                      "scan enable", f"reaches {len(reached)} enables through buffers,"
                      f" {len(direct)} straight from the port, {len(inverted)} inverted")
    return netlist


def check_slice_macros(checks, layout, masters, targets, core):
    macros = [c for c in layout.components.values() if masters[c.master].is_block]
    checks.report(len(macros) == targets["ifu_slice"]["macros"], "macro count", f"{len(macros)} macros")
    if not macros:
        return None
    boxes = sorted(((component_box(c, masters), c) for c in macros), key=lambda item: item[0][0])
    tops = {round(box[3], 3) for box, _ in boxes}
    bottoms = {round(box[1], 3) for box, _ in boxes}
    checks.report(len(tops) == 1 and len(bottoms) == 1, "macro row", f"tops {sorted(tops)}, bottoms {sorted(bottoms)}")
    checks.report(abs(max(tops) - core[3]) < 0.3, "macro row edge",
                  f"row top {max(tops):.3f} against the north core edge {core[3]:.3f}")
    orientations = [c.orientation for _, c in boxes]
    paired = orientations == ["MY", "R0"] * (len(boxes) // 2)
    checks.report(paired, "macro orientation", " ".join(orientations))
    channels = [boxes[i + 1][0][0] - boxes[i][0][2] for i in range(0, len(boxes) - 1, 2)]
    least = targets["ifu_slice"]["pin_channel_min"]
    checks.report(all(c >= least for c in channels), "pin channels",
                  f"{', '.join(f'{c:.2f}' for c in channels)} um between facing pairs, at least {least}")
    return min(bottoms)


def contains(outer, inner):
    return outer[0] - 1e-3 <= inner[0] and outer[1] - 1e-3 <= inner[1] and inner[2] <= outer[2] + 1e-3 \
        and inner[3] <= outer[3] + 1e-3


def layout_row_height(layout):
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(layout.rows, layout.rows[1:]) if b[1] > a[1]})
    return heights[0] if heights else 0.27


def check_top(checks, layout, masters, targets, plan, outline):
    target = targets["ifu_top"]
    x1, y1, x2, y2 = layout.die
    width, height = x2 - x1, y2 - y1
    checks.report(abs(width / height - target["aspect"]) < 0.005, "aspect",
                  f"die {width:.3f} x {height:.3f} um, {width / height:.4f}")

    blocks = {c.name: (component_box(c, masters), c) for c in layout.components.values()
              if masters[c.master].is_block}
    slices = {n: b for n, b in blocks.items() if b[1].master == "ifu_slice"}
    dispatch = [b for b in blocks.values() if b[1].master == "ifu_dispatch"]
    tags = [b for b in blocks.values() if b[1].master.startswith("fakeram")]
    corners = {}
    for name, (box, component) in slices.items():
        ns = "north" if abs(box[3] - y2) < 0.01 else "south" if abs(box[1] - y1) < 0.01 else "?"
        ew = "west" if abs(box[0] - x1) < 0.01 else "east" if abs(box[2] - x2) < 0.01 else "?"
        corners[ns + ew] = (name, box, component.orientation)
    wrong = [f"{c} {corners.get(c, ('missing',))[0]} {corners.get(c, (0, 0, '-'))[2]}"
             for c, orientation in target["corners"].items()
             if c not in corners or corners[c][2] != orientation]
    checks.report(len(slices) == 4 and not wrong, "slices at the corners",
                  ", ".join(f"{c} {v[0]} {v[2]}" for c, v in sorted(corners.items())))

    if len(corners) == 4 and len(dispatch) == 1:
        west = corners["southwest"][1][2]
        east = corners["southeast"][1][0]
        box = dispatch[0][0]
        gaps = {
            "dispatch to west slices": box[0] - west,
            "dispatch to east slices": east - box[2],
        }
        limit = targets["channel_max"]
        checks.report(all(0 <= g <= limit for g in gaps.values()), "channels",
                      ", ".join(f"{k} {v:.2f}" for k, v in gaps.items()) + f" um, at most {limit}")

        # A gap between the northern and southern slices wider than a plain
        # channel must be top placement area: rows over its whole width, and
        # top cells in it once the level is placed.
        # The band runs from the die edge to the spine, the channel included, and
        # its rows stop at the slices' halos.
        halo_y = plan["ifu_top"]["row_halo"][1]
        for side in ("west", "east"):
            north, south = corners["north" + side][1], corners["south" + side][1]
            depth = north[1] - south[3]
            if depth <= limit:
                checks.report(depth >= 0, f"{side} channel", f"{depth:.2f} um between the slices, at most {limit}")
                continue
            band = tuple(outline.get("bands", {}).get(side, (0, 0, 0, 0)))
            rows = {round(r[1], 3) for r in layout.rows if band[1] - 1e-3 <= r[1] < band[3] - 1e-3
                    and r[0] < band[2] and r[2] > band[0]}
            full = int(round((band[3] - band[1] - 2 * halo_y) / layout_row_height(layout))) if layout.rows else 0
            logic = [c for c in layout.components.values() if not masters[c.master].is_block
                     and not c.master.startswith(("TAPCELL", "FILLER", "DECAP"))]
            cells = [c.name for c in logic if c.status != "UNPLACED" and overlaps(component_box(c, masters), band)]
            placed = any(c.status != "UNPLACED" for c in logic)
            checks.report(full > 0 and len(rows) >= full and (cells or not placed), f"{side} band",
                          f"{depth:.2f} um between the slices, {len(rows)} rows, at least {full} needed clear of the slices' halos,"
                          f" {len(cells)} top cells placed in it")

            # The units that the plan holds in this band keep every register in it.
            for region in plan["ifu_top"].get("regions", []):
                if region["band"] != side or not placed:
                    continue
                registers = [c for c in logic if c.name.split(".")[0] in region["units"]
                             and re.match(r"(SDFH|DFF|ICG)", c.master)]
                inside = [c for c in registers if contains(band, component_box(c, masters))]
                checks.report(registers and len(inside) == len(registers), f"{region['name']} region",
                              f"{len(inside)} of {len(registers)} registers and clock gates of"
                              f" {', '.join(region['units'])} in the {side} band")
        checks.report(box[1] > y1, "port strip", f"dispatch at {box[1]:.2f} um above the south edge")

    size, halo = target["sensor_size"], target["sensor_halo"]
    cx, cy = x1 + target["sensor_x"] * width, y1 + target["sensor_y"] * height
    sensor = (cx - size / 2, cy - size / 2, cx + size / 2, cy + size / 2)
    guarded = (sensor[0] - halo, sensor[1] - halo, sensor[2] + halo, sensor[3] + halo)
    placement = [b for kind, _, b in layout.blockages if kind == "PLACEMENT"]
    covered = any(b[0] <= guarded[0] + 1e-3 and b[1] <= guarded[1] + 1e-3 and b[2] >= guarded[2] - 1e-3
                  and b[3] >= guarded[3] - 1e-3 for b in placement)
    checks.report(covered, "sensor placement blockage",
                  f"keep-out {tuple(round(v, 3) for v in sensor)} with {halo} um halo")
    for layer in target["sensor_route_layers"]:
        blocked = any(kind == "LAYER" and name == layer and b[0] <= sensor[0] + 1e-3 and b[1] <= sensor[1] + 1e-3
                      and b[2] >= sensor[2] - 1e-3 and b[3] >= sensor[3] - 1e-3
                      for kind, name, b in layout.blockages)
        checks.report(blocked, f"sensor routing blockage {layer}", "over the keep-out" if blocked else "missing")
    inside = [c.name for c in layout.components.values() if overlaps(component_box(c, masters), guarded)]
    checks.report(not inside, "sensor keep-out empty",
                  f"{len(inside)} instances inside" + (f", first {inside[:5]}" if inside else ""))

    if len(dispatch) == 1 and len(corners) == 4:
        spine = (corners["southwest"][1][2], corners["southeast"][1][0])
        outside = [c.name for box, c in tags if box[0] < spine[0] or box[2] > spine[1]]
        checks.report(len(tags) == target["macros"] and not outside, "tags in the spine",
                      f"{len(tags)} tag macros, {len(outside)} outside")
        dispatch_box = dispatch[0][0]
        checks.report(dispatch_box[3] <= guarded[1] and spine[0] <= dispatch_box[0] and dispatch_box[2] <= spine[1],
                      "dispatch in the spine", f"top edge {dispatch_box[3]:.2f} um, sensor halo from {guarded[1]:.2f} um")


def check_top_chains(checks, netlist, targets):
    target = targets["ifu_top"]
    routes = {name: first for name, first in target["slice_chains"].items()}
    dispatch = [c.name for c in netlist.layout.components.values() if c.master == "ifu_dispatch"]
    if dispatch:
        routes[dispatch[0]] = target["dispatch_chains"]
    wrong = []
    for instance, first in routes.items():
        if instance not in netlist.layout.components:
            wrong.append(f"{instance} missing")
            continue
        for local in range(2):
            port = netlist.backward(instance, f"scan_in[{local}]")
            if port != f"scan_in[{first + local}]":
                wrong.append(f"{instance}/scan_in[{local}] from {port}")
            net = netlist.net_of.get((instance, f"scan_out[{local}]"))
            out = netlist.output_port(net) if net else None
            if out != f"scan_out[{first + local}]":
                wrong.append(f"{instance}/scan_out[{local}] to {out}")
    checks.report(not wrong, "partition chains", f"{2 * len(routes)} chains numbered by instance"
                  + (f", wrong {wrong[:4]}" if wrong else ""))


def check_window(checks, layout, masters, def_path, settings, lefs):
    window, error = read_window(settings)
    if window is None:
        checks.report(False, "window settings", error)
        return
    box = window["box"]
    grid = tuple(round(v * layout.units) for v in box)
    label = f"({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f})"
    checks.report(True, "window settings", f"{settings}: window {label}")

    # blockages over the window
    for name in window["blocked_layers"] + window["blocked_cuts"]:
        found = [b for kind, layer, b in layout.blockages if kind == "LAYER" and layer == name]
        exact = [b for b in found if tuple(round(v * layout.units) for v in b) == grid]
        others = ", ".join(f"({b[0]:.3f}, {b[1]:.3f})-({b[2]:.3f}, {b[3]:.3f})" for b in found if b not in exact)
        if len(found) == 1 and exact:
            detail = f"one over the window {label}"
        elif not found:
            detail = f"none, the window {label} needs one"
        else:
            detail = f"{len(found)} blockages, {len(exact)} over the window {label}" \
                + (f", others {others}" if others else "")
        checks.report(len(found) == 1 and len(exact) == 1, f"window blockage {name}", detail)

    # metal inside the window
    metal = read_metal(def_path, box, read_tech(lefs))
    checks.report(not metal.problems, "window shapes read",
                  f"{metal.nets} nets, {metal.supplies} supply nets and {metal.pins} pins"
                  + (f", unreadable: {'; '.join(metal.problems[:3])}" if metal.problems else ""))
    for layer in window["clear_layers"]:
        inside = {}
        for owner, kind, shape_layer, _ in metal.shapes:
            if shape_layer == layer:
                inside.setdefault(owner, set()).add(kind)
        owners = [f"{owner} ({', '.join(sorted(kinds))})" for owner, kinds in sorted(inside.items())]
        checks.report(not inside, f"window clear {layer}", "no wire, via, strap or pin inside" if not inside
                      else f"{len(owners)} inside: {', '.join(owners[:6])}"
                      + (f" and {len(owners) - 6} more" if len(owners) > 6 else ""))
    cells = sorted(c.name for c in layout.components.values() if overlaps(component_box(c, masters), box))
    checks.report(not cells, "window clear of cells", "no cell or block inside" if not cells
                  else f"{len(cells)} inside, first {cells[:5]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ifu_slice", "ifu_dispatch", "ifu_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--floorplan", required=True, help="the outline that the flow derived")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pending", help="the list of open misses; rows without a colon are the project's")
    parser.add_argument("--routed", action="store_true", help="the level is routed, so utilization is final")
    parser.add_argument("--window", help="settings of the sensor's exit window, which the level must hold")
    args = parser.parse_args()

    targets = tomllib.load(open(args.targets, "rb"))
    plan = tomllib.load(open(args.plan, "rb"))
    outline = json.load(open(args.floorplan))[args.level]
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    level = args.level
    checks = Checks(args.level, read_pending(args.pending))
    print(f"{level}: {args.def_file}")

    die = tuple(round(v, 3) for v in layout.die)
    checks.report(die == tuple(outline["die"]), "outline", f"die {die}, derived {tuple(outline['die'])}")
    core = layout.core(masters)
    if level in ("ifu_slice", "ifu_dispatch"):
        check_utilization(checks, layout, masters, level, targets, args.routed)
        checks.report(plan[level]["utilization"] == targets[level]["utilization"], "planned utilization",
                      f"{plan[level]['utilization']}, target {targets[level]['utilization']}")
    check_layers(checks, layout, level, targets, plan)
    checks.report(plan[level]["chains"] == targets[level]["chains"], "planned chains",
                  f"{plan[level]['chains']}, target {targets[level]['chains']}")

    if level == "ifu_slice":
        macro_bottom = check_slice_macros(checks, layout, masters, targets, core)
        span = (layout.die[1], macro_bottom) if macro_bottom else None
        check_pins(checks, layout, level, targets, span)
    elif level == "ifu_dispatch":
        macros = [c.name for c in layout.components.values() if masters[c.master].is_block]
        checks.report(not macros, "macro count", f"{len(macros)} macros")
        check_pins(checks, layout, level, targets)
    else:
        check_top(checks, layout, masters, targets, plan, outline)
        check_pins(checks, layout, level, targets)
    if args.window:
        check_window(checks, layout, masters, args.def_file, args.window, args.lef)

    netlist = check_chains(checks, layout, masters, level, targets)
    if level == "ifu_top":
        check_top_chains(checks, netlist, targets)

    checks.stale()
    missed = len(checks.used)
    print(f"{level}: {checks.failed} checks failed, {missed} pending misses" if checks.failed or missed
          else f"{level}: all checks passed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
