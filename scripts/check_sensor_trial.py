"""Check of a routed sensor trial, run in OpenROAD's Python (openroad -python).

Passes when every net of the stand-in sensor joins its sensor pin to its die pin by
metal, the router's report lists no violation, and every wire of those nets on the
blocked layers that lies over the top's keep-out lies inside the exit window.
"""
import argparse
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from sensor_trial import block_size, keepout, net_name, window  # noqa: E402

WINDOW_LAYERS = ("M4", "M5", "M6", "M7", "M8")
REPORT_LINES = (re.compile(r"violation type: .+"), re.compile(r"\s+srcs: .*"),
                re.compile(r"\s+bbox = \(.*\) - \(.*\) on Layer \S+"))


class Report:
    def __init__(self):
        self.lines, self.failed = [], False

    def check(self, ok, name, detail):
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed |= not ok

    def note(self, line):
        self.lines.append(line)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def net_shapes(net):
    """Metal and cut rectangles of a net's wire: [(layer, box, group)], one group for each via."""
    shapes, lengths, vias = [], {}, {}
    wire = net.getWire()
    if wire is None:
        return shapes, lengths, vias
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    group = 0
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            group += 1
            if item.isVia():
                via = item.getTechVia()
                if via is None:
                    sys.exit(f"check_sensor_trial: {net.getName()} has a via that is not a technology via")
                frame = via.getBBox()
                dx, dy = item.xMin() - frame.xMin(), item.yMin() - frame.yMin()
                for box in via.getBoxes():
                    shapes.append((box.getTechLayer().getName(),
                                   (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy), group))
                cut = next(b.getTechLayer().getName() for b in via.getBoxes()
                           if b.getTechLayer().getType() == "CUT")
                vias[cut] = vias.get(cut, 0) + 1
            else:
                layer = item.getTechLayer().getName()
                box = (item.xMin(), item.yMin(), item.xMax(), item.yMax())
                shapes.append((layer, box, group))
                long_side, short_side = sorted((box[2] - box[0], box[3] - box[1]), reverse=True)
                lengths[layer] = lengths.get(layer, 0) + long_side - short_side
    return shapes, lengths, vias


def joined(shapes, ends):
    """Whether the shapes join every end (layer, box) into one piece of metal."""
    items = [(layer, box, group) for layer, box, group in shapes]
    items += [(layer, box, -1 - index) for index, (layer, box) in enumerate(ends)]
    parent = list(range(len(items)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, (layer_a, box_a, group_a) in enumerate(items):
        for j in range(i + 1, len(items)):
            layer_b, box_b, group_b = items[j]
            if (group_a == group_b and group_a > 0) or (layer_a == layer_b and touches(box_a, box_b)):
                parent[find(i)] = find(j)
    return len({find(len(shapes) + k) for k in range(len(ends))}) == 1


def read_report(path, report):
    """Violations in the router's report; every line must be one of its three kinds."""
    file = pathlib.Path(path)
    if not file.is_file():
        report.check(False, "router report", f"{path} is missing")
        return None
    count = 0
    for number, line in enumerate(file.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if not any(pattern.fullmatch(line) for pattern in REPORT_LINES):
            report.check(False, "router report", f"line {number} of {path} is not read: {line.strip()}")
            return None
        count += line.startswith("violation type:")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--standin", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed trial")
    parser.add_argument("--drc", required=True, help="the router's report of violations")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--window", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in (args.tech_lef, args.block_lef, args.standin):
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    report = Report()

    # keep-out and window in the die's coordinates
    name, width, height = block_size(args.block_lef)
    top = next((inst for inst in block.getInsts() if inst.getMaster().getName() == name), None)
    sensor = next((inst for inst in block.getInsts() if inst.getMaster().getName() != name), None)
    if top is None or sensor is None:
        sys.exit(f"check_sensor_trial: {args.def_file} does not hold the top {name} and a sensor")
    if top.getOrient() != "R0":
        sys.exit(f"check_sensor_trial: the top stands in {top.getOrient()}; the check reads it unturned")
    x0, y0 = top.getLocation()
    to_die = lambda box: tuple(round(v * units) + (x0 if i % 2 == 0 else y0) for i, v in enumerate(box))
    keep = to_die(keepout(args.plan, width, height))
    box, _ = window(args.window)
    exit_window = to_die(box)

    # nets of the sensor's pins
    lengths, vias, strays = {}, {}, []
    pins = list(sensor.getITerms())
    for iterm in pins:
        pin = iterm.getMTerm().getName()
        net = block.findNet(net_name(pin))
        if net is None or iterm.getNet() is None or iterm.getNet().getName() != net.getName():
            report.check(False, f"net of {pin}", f"no net {net_name(pin)} on the sensor's pin")
            continue
        shapes, net_lengths, net_vias = net_shapes(net)
        layers = {geometry.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for geometry in mpin.getGeometry()}
        if len(layers) != 1:
            sys.exit(f"check_sensor_trial: the sensor's pin {pin} is not on one layer")
        bbox = iterm.getBBox()
        ends = [(layers.pop(), (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))]
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for pin_box in bpin.getBoxes():
                    ends.append((pin_box.getTechLayer().getName(),
                                 (pin_box.xMin(), pin_box.yMin(), pin_box.xMax(), pin_box.yMax())))
        routed = bool(shapes) and len(ends) >= 2 and joined(shapes, ends)
        report.check(routed, f"routed {net.getName()}",
                     f"{len(shapes)} shapes join {len(ends)} pins" if routed else
                     f"{len(shapes)} shapes, {len(ends)} pins, not joined")
        for layer, length in net_lengths.items():
            lengths[layer] = lengths.get(layer, 0) + length
        for cut, count in net_vias.items():
            vias[cut] = vias.get(cut, 0) + count
        strays += [(net.getName(), layer, shape) for layer, shape, _ in shapes
                   if layer in WINDOW_LAYERS and overlaps(shape, keep) and not inside(shape, exit_window)]
    report.check(len(pins) > 0, "sensor pins", f"{len(pins)} nets")

    um = lambda box: "(" + ", ".join(f"{v / units:.3f}" for v in box) + ")"
    report.check(not strays, "window", f"every wire on {' '.join(WINDOW_LAYERS)} over the keep-out {um(keep)} lies "
                 f"inside the window {um(exit_window)}" if not strays else
                 f"{len(strays)} wires over the keep-out outside the window")
    for net, layer, shape in strays[:20]:
        report.note(f"  {net} {layer} {um(shape)}")

    violations = read_report(args.drc, report)
    if violations is not None:
        report.check(violations == 0, "router violations", f"{violations} in {args.drc}")

    report.note("wire length by layer (um): " + ", ".join(f"{layer} {lengths[layer] / units:.1f}"
                                                         for layer in sorted(lengths, key=lambda n: int(n[1:]))))
    report.note("vias by cut layer: " + ", ".join(f"{cut} {vias[cut]}" for cut in sorted(vias)))
    report.note(f"sensor trial: {'PASS' if not report.failed else 'FAIL'}")
    pathlib.Path(args.out).write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
