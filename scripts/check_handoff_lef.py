#!/usr/bin/env python3
"""Hold a block's LEF abstract to its final DEF: outline, pin names, directions, layers and shapes.

Both come from one database on a 1 nm grid, so shapes are compared exactly,
in whole nanometres. Every DEF pin shape must stand in the LEF pin on its
layer. The abstract may add metal to a signal pin within the band along the
die's edge (flow/abstract_pins.py), but only metal that joins the pin's own
DEF shapes, and never on a layer that the DEF pin lacks.

Where the floorplan has a sensor keep-out, its box is read from the floorplan
and must also be what the DEF blocks on the keep-out's layers. The LEF must
then leave the keep-out free on those layers and on the cut layers between
them, and keep every other part of the die blocked there. Every metal layer
above them, up to the highest one that the LEF obstructs, must cover the
keep-out, and the overlap outline must be the die without it.

Where the level has an exit window over the keep-out, its box and layers are
read from the window's settings. The DEF must block that box, exactly, on the
layers and cuts that the settings name, and the LEF must leave it free on the
layers that the settings open; above the keep-out those layers stay blocked
everywhere else over it. Without the window's settings, a DEF that blocks any
layer but the keep-out's fails.
"""
import argparse
import os
import re
import sys
import tomllib

import klayout.db as db

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def nm(text, scale=1000.0):
    return round(float(text) * scale)


def read_lef(path, macro=None):
    """Outline (width, height) in nm and pins {name: {direction, use, layers: {layer: [box]}}}."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    size = None
    pins = {}
    name = None
    pin = None
    layer = None
    inside = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = macro is None or words[1] == macro
            macro = words[1] if inside else macro
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (nm(words[1]), nm(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "layers": {}})
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = pin = None
        elif words[0] == "OBS":
            name = pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            x1, y1, x2, y2 = (nm(word) for word in words[1:5])
            pin["layers"].setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if size is None:
        sys.exit(f"check_handoff_lef: no macro {macro or ''} in {path}")
    return size, pins


def read_def(path):
    """Die box and pins in nm, each shape placed by its port's location and orientation."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    scale = 1000.0 / units
    die = [round(float(value) * scale) for value in
           re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for statement in section.split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        pin = {"direction": None, "use": "SIGNAL", "layers": {}}
        ports = [[[], None]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                box = [round(float(value) * scale) for value in words[index:index + 4]]
                ports[-1][0].append((layer, box))
                index += 4
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (round(float(words[index + 1]) * scale), round(float(words[index + 2]) * scale),
                                words[index + 3])
            index += 1
        for shapes, place in ports:
            if place is None:
                continue
            x0, y0, orientation = place
            turn = ORIENTATIONS[orientation]
            for layer, (x1, y1, x2, y2) in shapes:
                ax, ay = turn(x1, y1)
                bx, by = turn(x2, y2)
                box = (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))
                pin["layers"].setdefault(layer, []).append(box)
        pins[words[1]] = pin
    return die, pins


def region(boxes):
    shapes = db.Region()
    for box in boxes:
        shapes.insert(db.Box(*box))
    return shapes


def read_obstructions(path, macro=None):
    """Obstruction boxes of the macro by layer, in nm."""
    obstructions = {}
    inside = False
    block = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = macro is None or words[1] == macro
                macro = words[1] if inside else macro
            elif not inside:
                continue
            elif words[0] == "OBS":
                block = True
            elif block and words[0] == "END":
                return obstructions
            elif block and words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif block and words[0] == "RECT":
                x1, y1, x2, y2 = (nm(word) for word in words[1:5])
                obstructions[layer].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif block:
                sys.exit(f"check_handoff_lef: an obstruction of {path} is not read: {line.strip()}")
    return obstructions


def read_floorplan(path):
    """The floorplan's settings, each as a flat list of words."""
    settings = {}
    if not os.path.isfile(path):
        sys.exit(f"check_handoff_lef: no floorplan {path}")
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+\(\w+\)) (.*)$", line.strip())
            if match:
                settings[match.group(1)] = match.group(2).replace("{", " ").replace("}", " ").split()
    if "floorplan(die)" not in settings:
        sys.exit(f"check_handoff_lef: {path} has no die")
    return settings


def read_blockages(path):
    """Routing blockages of the DEF by layer, in nm."""
    with open(path) as handle:
        text = handle.read()
    scale = 1000.0 / float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    blockages = {}
    for statement in section.group(1).split(";") if section else []:
        words = statement.replace("(", " ").replace(")", " ").split()
        if words[:2] != ["-", "LAYER"]:
            continue
        if "POLYGON" in words or words.count("RECT") != 1:
            sys.exit(f"check_handoff_lef: a blockage of {path} is not one rectangle: {' '.join(words)}")
        at = words.index("RECT")
        blockages.setdefault(words[2], []).append(tuple(round(float(word) * scale) for word in words[at + 1:at + 5]))
    return blockages


def read_window(path):
    """The window's box in nm, the layers and cuts that the DEF blocks over it, and the layers that the LEF opens."""
    try:
        with open(path, "rb") as handle:
            window = tomllib.load(handle).get("window", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"check_handoff_lef: the window's settings are not read ({error})")
    for key in ("box", "blocked_layers", "blocked_cuts", "lef_open"):
        if not window.get(key):
            sys.exit(f"check_handoff_lef: {path} gives no [window] {key}")
    box = window["box"]
    if len(box) != 4 or not (box[0] < box[2] and box[1] < box[3]):
        sys.exit(f"check_handoff_lef: the window's box {box} in {path} is not [x1, y1, x2, y2]")
    return [nm(str(value)) for value in box], window["blocked_layers"] + window["blocked_cuts"], window["lef_open"]


def near(shapes):
    box = shapes.bbox()
    return f"near ({box.left / 1000:g}, {box.bottom / 1000:g}) um"


def check_keepout(lef_path, def_path, floorplan_path, macro, window_path=None):
    """Problems of the LEF at the floorplan's sensor keep-out and the window over it, and lines that sum them up."""
    settings = read_floorplan(floorplan_path)
    x0, y0, x1, y1 = (nm(word) for word in settings["floorplan(die)"])
    die = db.Region(db.Box(0, 0, x1 - x0, y1 - y0))
    obstructions = read_obstructions(lef_path, macro)
    outline = region(obstructions.get("OVERLAP", []))
    if "floorplan(sensor)" not in settings:
        if window_path:
            return [f"window: the floorplan has no sensor keep-out for the window of {window_path}"], []
        if "OVERLAP" in obstructions and not (outline ^ die).is_empty():
            return ["OVERLAP: the overlap outline is not the die, and the floorplan has no keep-out"], []
        return [], ["the floorplan has no sensor keep-out"]
    if "plan(sensor_route_layers)" not in settings:
        return [f"keep-out: {floorplan_path} gives no layers for the keep-out"], []

    problems = []
    sx1, sy1, sx2, sy2 = (nm(word) for word in settings["floorplan(sensor)"])
    keepout = db.Region(db.Box(sx1 - x0, sy1 - y0, sx2 - x0, sy2 - y0))
    name = f"({(sx1 - x0) / 1000:g}, {(sy1 - y0) / 1000:g}) ({(sx2 - x0) / 1000:g}, {(sy2 - y0) / 1000:g}) um"
    layers = settings["plan(sensor_route_layers)"]
    numbers = []
    for layer in layers:
        match = re.fullmatch(r"M(\d+)", layer)
        if match is None:
            return [f"keep-out: {layer} is no metal layer"], []
        numbers.append(int(match.group(1)))

    window = db.Region()
    window_name = None
    window_blocked, window_open = [], []
    if window_path:
        (wx1, wy1, wx2, wy2), window_blocked, window_open = read_window(window_path)
        window = db.Region(db.Box(wx1 - x0, wy1 - y0, wx2 - x0, wy2 - y0))
        window_name = (f"({(wx1 - x0) / 1000:g}, {(wy1 - y0) / 1000:g}) ({(wx2 - x0) / 1000:g}, "
                       f"{(wy2 - y0) / 1000:g}) um")
        if not (window - keepout).is_empty():
            problems.append(f"window: the sensor window {window_name} of {window_path} is not inside the "
                            f"sensor keep-out {name}")

    # The layout blocks the same box on the keep-out's layers.
    die_def, _ = read_def(def_path)
    blockages = read_blockages(def_path)
    for layer in layers:
        blocked = region((bx1 - die_def[0], by1 - die_def[1], bx2 - die_def[0], by2 - die_def[1])
                         for bx1, by1, bx2, by2 in blockages.get(layer, []))
        if not (blocked ^ keepout).is_empty():
            problems.append(f"keep-out: the DEF's routing blockage on {layer} is not the floorplan's keep-out {name}")
    for layer in window_blocked:
        blocked = region((bx1 - die_def[0], by1 - die_def[1], bx2 - die_def[0], by2 - die_def[1])
                         for bx1, by1, bx2, by2 in blockages.get(layer, []))
        if not (blocked ^ window).is_empty():
            problems.append(f"window: the DEF's routing blockage on {layer} is not the sensor window {window_name}")
    for layer in sorted(set(blockages) - set(layers) - set(window_blocked)):
        problems.append(f"keep-out: the DEF blocks {layer}, which the keep-out does not name, "
                        f"{'nor the window' if window_path else 'and no window is given'}")

    # Open over the window on the layers that its settings name
    _, pins = read_lef(lef_path, macro)
    for layer in window_open:
        shapes = region(obstructions.get(layer, []))
        for pin in pins.values():
            shapes += region(pin["layers"].get(layer, []))
        inside = shapes & window
        if not inside.is_empty():
            problems.append(f"{layer}: LEF shapes inside the sensor window {window_name}, {near(inside)}")

    # Open on the keep-out's layers and the cuts between them, blocked around it
    cuts = [f"V{number}" for number in numbers if number + 1 in numbers]
    for layer in layers + cuts:
        shapes = region(obstructions.get(layer, []))
        for pin in pins.values():
            shapes += region(pin["layers"].get(layer, []))
        inside = shapes & keepout
        if not inside.is_empty():
            problems.append(f"{layer}: LEF shapes inside the sensor keep-out {name}, {near(inside)}")
    for layer in layers:
        open_area = die - keepout - region(obstructions.get(layer, []))
        if not open_area.is_empty():
            problems.append(f"{layer}: the LEF opens more than the sensor keep-out, {near(open_area)}")

    # Blocked above, up to the highest obstructed metal layer, but for the window
    highest = max((int(layer[1:]) for layer in obstructions if re.fullmatch(r"M\d+", layer)), default=0)
    above = [f"M{number}" for number in range(max(numbers) + 1, highest + 1)]
    for layer in above:
        opened = window if layer in window_open else db.Region()
        uncovered = keepout - opened - region(obstructions.get(layer, []))
        if not uncovered.is_empty():
            problems.append(f"{layer}: the sensor keep-out is not blocked"
                            f"{' outside the sensor window' if layer in window_open else ''}, {near(uncovered)}")
    if not above:
        problems.append("keep-out: no layer above the keep-out's layers is blocked")

    # The placer's outline
    if "OVERLAP" not in obstructions:
        problems.append(f"OVERLAP: no overlap outline, so the chip's placer sees the keep-out {name} as the block")
    elif not (outline ^ (die - keepout)).is_empty():
        problems.append(f"OVERLAP: the overlap outline is not the die without the keep-out, "
                        f"{near(outline ^ (die - keepout))}")
    summary = [f"keep-out {name} open on {' '.join(layers + cuts)}, blocked on {above[0]} to {above[-1]} "
               f"{'outside the window ' if window_path else ''}and left out of the overlap outline"] if above else []
    if window_path:
        summary.append(f"window {window_name} open on {' '.join(window_open)}, "
                       f"as blocked in the DEF on {' '.join(window_blocked)}")
    return problems, summary


def compare(lef_path, def_path, macro, band):
    problems = []
    (width, height), lef_pins = read_lef(lef_path, macro)
    die, def_pins = read_def(def_path)
    origin = (die[0], die[1])
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"outline: LEF {width / 1000:g} x {height / 1000:g} um, DEF "
                        f"{(die[2] - die[0]) / 1000:g} x {(die[3] - die[1]) / 1000:g} um")
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"{name}: in the DEF, not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"{name}: in the LEF, not in the DEF")

    edge = db.Region(db.Box(0, 0, width, height)) - db.Region(
        db.Box(round(band * 1000), round(band * 1000), width - round(band * 1000), height - round(band * 1000)))
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"{name}: direction {lef_pin['direction']} in the LEF, {def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            problems.append(f"{name}: use {lef_pin['use']} in the LEF, {def_pin['use']} in the DEF")
        for layer in sorted(set(lef_pin["layers"]) - set(def_pin["layers"])):
            problems.append(f"{name}: LEF shapes on {layer}, where the DEF pin has none")
        for layer, boxes in sorted(def_pin["layers"].items()):
            placed = {(x1 - origin[0], y1 - origin[1], x2 - origin[0], y2 - origin[1]) for x1, y1, x2, y2 in boxes}
            listed = set(lef_pin["layers"].get(layer, []))
            shapes += len(placed)
            for box in sorted(placed - listed):
                problems.append(f"{name}: DEF shape on {layer} at ({box[0] / 1000:g}, {box[1] / 1000:g}) "
                                f"({box[2] / 1000:g}, {box[3] / 1000:g}) um is not in the LEF")
            extra = listed - placed
            if not extra:
                continue
            # Added metal joins the pin's own shapes and lies in the band.
            added = region(extra)
            outside = added - edge
            if not outside.is_empty():
                box = outside.bbox()
                problems.append(f"{name}: LEF metal on {layer} outside the {band:g} um band, "
                                f"near ({box.left / 1000:g}, {box.bottom / 1000:g}) um")
            whole = (region(placed) + added).merged()
            loose = whole.not_interacting(region(placed))
            if not loose.is_empty():
                box = loose.bbox()
                problems.append(f"{name}: LEF metal on {layer} apart from the DEF pin, "
                                f"near ({box.left / 1000:g}, {box.bottom / 1000:g}) um")
    return problems, len(def_pins), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--macro", help="the macro to check; default the first in the LEF")
    parser.add_argument("--band", type=float, default=1.0, help="width in um of the band along the edges")
    parser.add_argument("--floorplan", required=True, help="the level's floorplan.tcl, for the sensor keep-out")
    parser.add_argument("--window", help="the settings of the level's exit window over the keep-out")
    args = parser.parse_args()

    problems, pins, shapes = compare(args.lef, args.def_file, args.macro, args.band)
    keepout_problems, keepout = check_keepout(args.lef, args.def_file, args.floorplan, args.macro, args.window)
    problems += keepout_problems
    for problem in problems[:50]:
        print(f"FAIL {problem}")
    if len(problems) > 50:
        print(f"FAIL ... and {len(problems) - 50} more")
    if problems:
        print(f"{args.lef}: {len(problems)} differences from {args.def_file}")
        return 1
    for line in keepout:
        print(f"PASS {args.lef}: {line}")
    print(f"PASS {args.lef}: {pins} pins and {shapes} DEF pin shapes match {args.def_file} exactly")
    return 0


if __name__ == "__main__":
    sys.exit(main())
