#!/usr/bin/env python3
"""Plan of the sensor's exit window on a routed or globally routed top.

The window's size follows from the sensor's wires and the kit's widths and pitches
(Pauraque-IFU specification, section Sensor exit window). Each candidate box of that size
inside the keep-out, clear of the straps on the blocked layers and between the straps of
the exit layer, is counted: the block's nets whose wires on M4 to M7 cross it (or, on a
globally routed top, whose route guides on those layers cross it). The plan
writes every candidate with its nets, the nets of all candidates for the timing step, the
window's settings as Tcl for the ECO stage, and the estimate for the chosen box. With
--slack it adds each candidate's worst setup and hold slack through its nets and ranks them.
"""

import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_bus_plan import read_routes  # noqa: E402
from layout_files import read_def  # noqa: E402

COUNTED = ("M4", "M5", "M6", "M7")
EPSILON = 1e-6


def fail(message):
    print(f"window plan: {message}", file=sys.stderr)
    sys.exit(2)


def load_settings(path):
    settings = tomllib.loads(pathlib.Path(path).read_text())
    for section, keys in (("sensor", ("signal_wires", "supply_wires", "supply_width_factor", "exit_layer",
                                      "stack_layer", "entry_layer")),
                          ("window", ("box", "blocked_layers", "blocked_cuts", "clear_layers", "lef_open")),
                          ("search", ("step",))):
        for key in keys:
            if key not in settings.get(section, {}):
                fail(f"{path}: [{section}] has no {key}")
    box = settings["window"]["box"]
    if len(box) != 4 or not (box[0] < box[2] and box[1] < box[3]):
        fail(f"{path}: the window's box {box} is not [x1, y1, x2, y2]")
    return settings


def tech_layers(path):
    """WIDTH, PITCH and DIRECTION of each routing layer of the technology LEF."""
    layers = {}
    layer = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and len(words) > 1 and line.startswith("LAYER"):
            layer = words[1]
            layers[layer] = {}
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[0] in ("WIDTH", "PITCH", "DIRECTION", "AREA") and words[0] not in layers[layer]:
            layers[layer][words[0]] = words[1]
    return layers


def tech_vias(path):
    """Each fixed via's rectangles by layer: {via: {layer: (x1, y1, x2, y2)}}."""
    vias, via, layer = {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1 and line.startswith("VIA "):
            via, layer = words[1], None
            vias[via] = {}
        elif via and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and layer and words[0] == "RECT":
            vias[via][layer] = tuple(float(v) for v in words[1:5])
    return vias


def def_tracks(path, units):
    """X tracks of each layer in the DEF: {layer: (start, step, count)} in um."""
    tracks = {}
    for match in re.finditer(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", open(path).read(), re.M):
        start, count, step, layer = match.groups()
        tracks.setdefault(layer, (int(start) / units, int(step) / units, int(count)))
    return tracks


class Landings:
    """Where the router joins a V7 and a V8 on one landing of the stack layer.

    Where an M9 track stands within half the stack layer's width of an M7 track, the
    router stacks the two cuts on one landing and pads it to the layer's least area,
    eastward from its west end. Such a landing that the window admits must end the
    stack layer's spacing inside the window's east edge, or its pad meets the block.
    """

    def __init__(self, layers, vias, tracks, settings):
        sensor = settings["sensor"]
        self.stack, self.exit = sensor["stack_layer"], sensor["exit_layer"]
        self.below = f"M{int(self.stack[1:]) - 1}"
        lower = [v for v in vias.values() if self.below in v and self.stack in v]
        upper = [v for v in vias.values() if self.stack in v and self.exit in v]
        for name in (self.below, self.exit):
            if name not in tracks:
                fail(f"the DEF has no X tracks on {name}")
        if not lower or not upper:
            fail(f"the technology LEF has no via from {self.below} to {self.stack} or from {self.stack} to {self.exit}")
        self.lower, self.upper = lower[0], upper[0]
        stack = layers[self.stack]
        if "AREA" not in stack:
            fail(f"the technology LEF gives no AREA for {self.stack}")
        self.width = float(stack["WIDTH"])
        self.spacing = float(stack["PITCH"]) - self.width
        self.below_spacing = float(layers[self.below]["PITCH"]) - float(layers[self.below]["WIDTH"])
        self.length = float(stack["AREA"]) / self.width
        self.tracks = tracks

    def positions(self, layer, x1, x2):
        start, step, count = self.tracks[layer]
        first = max(0, int((x1 - start) / step))
        last = min(count - 1, int((x2 - start) / step) + 1)
        return [start + i * step for i in range(first, last + 1) if start + i * step <= x2]

    def admits(self, via, layer, x, box, spacing):
        rect = via[layer]
        return x + rect[0] - spacing >= box[0] - EPSILON and x + rect[2] + spacing <= box[2] + EPSILON

    def faults(self, box):
        """Padded landings that the box admits and whose pad reaches past its east edge."""
        found = []
        for x9 in self.positions(self.exit, box[0], box[2]):
            if not self.admits(self.upper, self.stack, x9, box, self.spacing):
                continue
            for x7 in self.positions(self.below, x9 - self.width, x9 + self.width):
                if abs(x7 - x9) >= self.width / 2 - EPSILON:
                    continue
                if not (self.admits(self.lower, self.below, x7, box, self.below_spacing)
                        and self.admits(self.lower, self.stack, x7, box, self.spacing)):
                    continue
                west = min(x7 + self.lower[self.stack][0], x9 + self.upper[self.stack][0])
                if west + self.length + self.spacing > box[2] + EPSILON:
                    found.append((round(x7, 4), round(x9, 4), round(west + self.length, 4)))
        return found


def derive_size(settings, layers):
    """Width (across the exit layer's wires) and height (across the stack layer's tracks) of the window."""
    sensor = settings["sensor"]
    size = []
    for name in (sensor["exit_layer"], sensor["stack_layer"]):
        layer = layers.get(name)
        if not layer or "WIDTH" not in layer or "PITCH" not in layer:
            fail(f"the technology LEF gives no width or pitch for {name}")
        width = float(layer["WIDTH"])
        spacing = float(layer["PITCH"]) - width
        signals, supplies = sensor["signal_wires"], sensor["supply_wires"]
        wires = signals * width + supplies * sensor["supply_width_factor"] * width
        gaps = (signals + supplies - 1) * spacing
        size.append((round(wires + gaps + 2 * spacing, 4), width, spacing))
    return size


def special_shapes(path, units):
    """Straps of the supply nets: {layer: [(x1, y1, x2, y2)]}."""
    text = open(path).read()
    body = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    shapes = {}
    if not body:
        return shapes
    pattern = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)"
                         r"(?:\s*\(\s*(\S+)\s+(\S+)\s*\))?")
    for match in pattern.finditer(body.group(1)):
        layer, width, x1, y1, x2, y2 = match.groups()
        if x2 is None:
            continue
        half = int(width) / units / 2
        x1, y1 = int(x1) / units, int(y1) / units
        x2 = x1 if x2 == "*" else int(x2) / units
        y2 = y1 if y2 == "*" else int(y2) / units
        shapes.setdefault(layer, []).append((min(x1, x2) - half, min(y1, y2) - half,
                                             max(x1, x2) + half, max(y1, y2) + half))
    return shapes


def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def keepout(layout):
    boxes = [box for kind, layer, box in layout.blockages if kind == "LAYER" and layer == "M1"]
    if len(boxes) != 1:
        fail(f"the DEF holds {len(boxes)} routing blockages on M1, not the keep-out alone")
    return boxes[0]


def read_guides(path):
    """Route guides of each net: {net: [(layer, x1, y1, x2, y2)]} in database units of 1 nm."""
    guides, net, inside = {}, None, False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            if net is None or inside:
                fail(f"{path}:{number}: a guide list opens outside a net")
            inside = True
        elif words == [")"]:
            if not inside:
                fail(f"{path}:{number}: a guide list closes twice")
            inside, net = False, None
        elif inside and len(words) == 5:
            try:
                x1, y1, x2, y2 = (int(v) for v in words[:4])
            except ValueError:
                fail(f"{path}:{number}: unreadable guide {line.strip()}")
            guides[net].append((words[4], x1, y1, x2, y2))
        elif not inside and len(words) == 1:
            net = words[0].replace("\\", "")
            guides.setdefault(net, [])
        else:
            fail(f"{path}:{number}: unreadable line {line.strip()}")
    if inside:
        fail(f"{path}: the last guide list is not closed")
    return guides


def guide_shapes(guides, units, area):
    """Guides on the counted layers near an area: [(net, layer, box)] in um."""
    shapes = []
    for net, boxes in guides.items():
        for layer, x1, y1, x2, y2 in boxes:
            box = (x1 / units, y1 / units, x2 / units, y2 / units)
            if layer in COUNTED and overlaps(box, area):
                shapes.append((net, layer, box))
    return shapes


def wire_shapes(routes, layers, area):
    """Signal wires on the counted layers near an area: [(net, layer, box)], widths from the LEF."""
    shapes = []
    for net, wires in routes.items():
        for layer, x1, y1, x2, y2 in wires:
            if layer not in COUNTED:
                continue
            half = float(layers[layer]["WIDTH"]) / 2
            box = (x1 - half, y1 - half, x2 + half, y2 + half)
            if overlaps(box, area):
                shapes.append((net, layer, box))
    return shapes


def candidates(settings, ko, straps, size, landings):
    width, height = size
    step = settings["search"]["step"]
    blocked = settings["window"]["blocked_layers"]
    exit_layer = settings["sensor"]["exit_layer"]
    # the exit layer's straps over the keep-out bound the window's span across them
    exit_straps = [s for s in straps.get(exit_layer, []) if overlaps(s, ko)]
    found = []
    nx = int((ko[2] - ko[0] - width) / step + EPSILON) + 1
    ny = int((ko[3] - ko[1] - height) / step + EPSILON) + 1
    for i in range(nx):
        for j in range(ny):
            x, y = round(ko[0] + i * step, 4), round(ko[1] + j * step, 4)
            box = (x, y, round(x + width, 4), round(y + height, 4))
            if any(overlaps(box, s) for layer in blocked for s in straps.get(layer, [])):
                continue
            west = [s for s in exit_straps if s[2] <= box[0] + EPSILON]
            east = [s for s in exit_straps if s[0] >= box[2] - EPSILON]
            if not west or not east or any(overlaps((box[0], ko[1], box[2], ko[3]), s) for s in exit_straps):
                continue
            if landings.faults(box):
                continue
            found.append(box)
    return found


class Shapes:
    """The shapes near the keep-out, kept in buckets of one um so that a box meets only its neighbours."""

    def __init__(self, shapes):
        self.buckets = {}
        for shape in shapes:
            box = shape[2]
            for i in range(int(box[0]), int(box[2]) + 1):
                for j in range(int(box[1]), int(box[3]) + 1):
                    self.buckets.setdefault((i, j), []).append(shape)

    def near(self, box):
        seen = {}
        for i in range(int(box[0]), int(box[2]) + 1):
            for j in range(int(box[1]), int(box[3]) + 1):
                for shape in self.buckets.get((i, j), ()):
                    seen[id(shape)] = shape
        return seen.values()


def crossing(box, shapes):
    nets = {}
    for net, layer, shape in shapes.near(box):
        if overlaps(box, shape):
            nets.setdefault(net, set()).add(layer)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed or globally routed top")
    parser.add_argument("--guides", help="route guides of the globally routed top, counted in place of wires")
    parser.add_argument("--require-first", action="store_true",
                        help="fail unless the settings' box is the plan's first candidate")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True, help="folder of the plan's files")
    parser.add_argument("--slack", help="worst setup and hold slack through each net (flow/window_slack.tcl)")
    args = parser.parse_args()

    settings = load_settings(args.settings)
    layers = tech_layers(args.tech_lef)
    (width, w9, s9), (height, w8, s8) = derive_size(settings, layers)
    box = tuple(settings["window"]["box"])
    if abs((box[2] - box[0]) - width) > EPSILON or abs((box[3] - box[1]) - height) > EPSILON:
        fail(f"the window's box {list(box)} is {box[2] - box[0]:.4f} x {box[3] - box[1]:.4f} um, "
             f"and the sensor's wires need {width:.4f} x {height:.4f} um")

    layout = read_def(args.def_path)
    ko = keepout(layout)
    if not (ko[0] <= box[0] and ko[1] <= box[1] and box[2] <= ko[2] and box[3] <= ko[3]):
        fail(f"the window's box {list(box)} is not inside the keep-out {list(ko)}")
    straps = special_shapes(args.def_path, layout.units)
    if args.guides:
        guides = read_guides(args.guides)
        if not guides:
            fail(f"{args.guides} holds no route guides")
        shapes = guide_shapes(guides, layout.units, ko)
    else:
        routes = read_routes(args.def_path)
        if not routes:
            fail(f"{args.def_path} holds no routed wires")
        shapes = wire_shapes(routes, layers, ko)
    shapes = Shapes(shapes)
    landings = Landings(layers, tech_vias(args.tech_lef), def_tracks(args.def_path, layout.units), settings)
    boxes = candidates(settings, ko, straps, (width, height), landings)
    if not boxes:
        fail("no candidate box is clear of the straps and of padded landings at its east edge")
    for x7, x9, end in landings.faults(box):
        print(f"window plan: in the window's box, the landing of the cuts at x {x7:.3f} ({landings.below}) and "
              f"{x9:.3f} ({landings.exit}) is padded to {end:.3f} um, within {landings.spacing:.3f} um of the "
              f"east edge {box[2]:.3f}", file=sys.stderr)
    if not any(all(abs(a - b) < EPSILON for a, b in zip(box, c)) for c in boxes):
        fail(f"the window's box {list(box)} is not among the candidates: it is off the search grid, "
             "over a strap, not between the exit layer's straps or too near a padded landing")

    slack = {}
    if args.slack:
        for line in open(args.slack):
            words = line.split()
            if len(words) != 3 or words[0] == "net":
                continue
            slack[words[0]] = (float(words[1]), float(words[2]))

    rows = []
    for candidate in boxes:
        nets = crossing(candidate, shapes)
        setup = min((slack[n][0] for n in nets if n in slack), default=float("inf"))
        hold = min((slack[n][1] for n in nets if n in slack), default=float("inf"))
        missing = [n for n in nets if slack and n not in slack]
        if missing:
            fail(f"no slack for {len(missing)} nets, {missing[0]} first")
        rows.append((candidate, nets, setup, hold))
    # fewest nets first, then the most setup slack, then the most hold slack
    rows.sort(key=lambda r: (len(r[1]), -r[2], -r[3], r[0]))

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "candidates.tsv", "w") as f:
        f.write("# generated by scripts/window_plan.py\nrank\tx1\ty1\tx2\ty2\tnets\tM4\tM5\tM6\tM7\t"
                "setup_ps\thold_ps\tnet_names\n")
        for rank, (candidate, nets, setup, hold) in enumerate(rows, 1):
            per = [sum(1 for layers_of in nets.values() if layer in layers_of) for layer in COUNTED]
            f.write(f"{rank}\t" + "\t".join(f"{v:.3f}" for v in candidate) + f"\t{len(nets)}\t"
                    + "\t".join(map(str, per)) + f"\t{setup:.1f}\t{hold:.1f}\t" + " ".join(sorted(nets)) + "\n")
    every = sorted(set().union(*(r[1] for r in rows)))
    (out / "nets.txt").write_text("".join(f"{n}\n" for n in every))

    chosen = crossing(box, shapes)
    rank = next(i for i, r in enumerate(rows, 1) if all(abs(a - b) < EPSILON for a, b in zip(r[0], box)))
    window = settings["window"]
    with open(out / "window.tcl", "w") as f:
        f.write(f"# generated by scripts/window_plan.py from {args.settings}\n")
        f.write(f"set window_box {{{' '.join(f'{v:.3f}' for v in box)}}}\n")
        f.write(f"set window_blocked_layers {{{' '.join(window['blocked_layers'])}}}\n")
        f.write(f"set window_blocked_cuts {{{' '.join(window['blocked_cuts'])}}}\n")
        f.write(f"set window_clear_layers {{{' '.join(window['clear_layers'])}}}\n")
        f.write(f"set window_estimate {len(chosen)}\n")
    (out / "window_nets.txt").write_text("".join(f"{n}\n" for n in sorted(chosen)))
    distinct = {}
    for candidate, nets, setup, hold in rows:
        distinct.setdefault(frozenset(nets), (candidate, setup, hold))
    lines = [
        "# generated by scripts/window_plan.py",
        f"top: {args.def_path}" + (f", counted on the route guides {args.guides}" if args.guides else ", counted on its wires"),
        f"keep-out: {ko[0]:.3f} {ko[1]:.3f} {ko[2]:.3f} {ko[3]:.3f} um",
        f"window size: {width:.3f} x {height:.3f} um ({settings['sensor']['signal_wires']} signal wires at "
        f"{w9:.3f} um and {settings['sensor']['supply_wires']} supply wires at "
        f"{settings['sensor']['supply_width_factor'] * w9:.3f} um on {settings['sensor']['exit_layer']}, "
        f"spacing {s9:.3f} um between them and to the block; one {settings['sensor']['stack_layer']} "
        f"track each, width {w8:.3f} um, spacing {s8:.3f} um)",
        f"candidates: {len(rows)} boxes in steps of {settings['search']['step']} um, "
        f"{len(distinct)} distinct sets of crossing nets, {min(len(r[1]) for r in rows)} to "
        f"{max(len(r[1]) for r in rows)} nets",
        f"window: {' '.join(f'{v:.3f}' for v in box)} um, rank {rank} of {len(rows)}",
        f"nets crossing the window: {len(chosen)} "
        + ", ".join(f"{layer} {sum(1 for ls in chosen.values() if layer in ls)}" for layer in COUNTED),
    ]
    if slack:
        lines.append(f"worst slack through them: setup {rows[rank - 1][2]:.1f} ps (slow), "
                     f"hold {rows[rank - 1][3]:.1f} ps (fast)")
    lines += [f"  {n}" for n in sorted(chosen)]
    lines.append("best distinct candidates (nets, setup ps, hold ps, box):")
    for nets, (candidate, setup, hold) in list(distinct.items())[:12]:
        lines.append(f"  {len(nets):3d} {setup:8.1f} {hold:8.1f}  " + " ".join(f"{v:.3f}" for v in candidate))
    (out / "estimate.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))
    if args.require_first and rank != 1:
        first = rows[0]
        fail(f"the window's box {list(box)} is rank {rank}; the plan's first candidate is "
             f"[{', '.join(f'{v:.3f}' for v in first[0])}] with {len(first[1])} nets (setup {first[2]:.1f}, "
             f"hold {first[3]:.1f} ps): set it in {args.settings}")


if __name__ == "__main__":
    main()
