#!/usr/bin/env python3
"""Open an abstract where the chip's own shapes go: a supply layer, and a keep-out on the lower layers.

The abstract blocks each used layer over the whole die. On a layer that holds
nothing but the supply straps, which are pins, that block is replaced by the
metal of the exact abstract that lies outside the supply pins, which is
normally none. The chip can then join the straps and route beside them.

A keep-out is the area that the final DEF's routing blockages cover on the
keep-out layers, the same on each. It is cut from their obstructions, and the
macro's outline for overlap checks (OBS on the OVERLAP layer) becomes the die
without it, so that the chip can place into it and route on those layers
there. The layers above stay blocked.

An exit window over the keep-out is a box of the window's settings, which the
final DEF must block, exactly, on the layers and cuts that the settings name.
It is cut from the obstructions of the layers that the settings open in the
LEF, so that the chip's wires can climb from the keep-out through the block.
"""
import argparse
import re
import sys
import tomllib

import klayout.db as db

DBU = 10000


def to_box(words):
    x1, y1, x2, y2 = (round(float(word) * DBU) for word in words)
    return db.Box(x1, y1, x2, y2)


def rectangles(region):
    for piece in region.decompose_trapezoids(db.Polygon.TD_htrapezoids):
        box = piece.bbox()
        if db.Polygon(box).area() != piece.area():
            sys.exit("handoff_lef: a shape is no union of rectangles")
        yield box


def rect_lines(region):
    return ["     RECT  {:g} {:g} {:g} {:g} ;".format(box.left / DBU, box.bottom / DBU, box.right / DBU, box.top / DBU)
            for box in rectangles(region)]


def um(value):
    return f"{value / DBU:g}"


def read_lef(path):
    """Lines, the OBS block's first and last line, the die, supply pin shapes, pin shapes and obstructions."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    die = None
    supplies = {}
    pin_shapes = {}
    obstructions = {}
    boxes = {}
    pin = None
    use = None
    layer = None
    shapes = []
    obs = [None, None]
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            die = db.Box(0, 0, round(float(words[1]) * DBU), round(float(words[3]) * DBU))
        elif words[0] == "PIN":
            pin, use, shapes = words[1], None, []
        elif words[0] == "USE" and pin is not None:
            use = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == pin:
            for name, box in shapes:
                pin_shapes.setdefault(name, db.Region()).insert(box)
                if use in ("POWER", "GROUND"):
                    supplies.setdefault(name, db.Region()).insert(box)
            pin = None
        elif words[0] == "OBS":
            obs[0] = index
        elif words[0] == "END" and len(words) == 1 and obs[0] is not None and obs[1] is None:
            obs[1] = index
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if pin is not None:
                shapes.append((layer, to_box(words[1:5])))
            elif obs[0] is not None and obs[1] is None:
                box = to_box(words[1:5])
                obstructions.setdefault(layer, db.Region()).insert(box)
                boxes.setdefault(layer, []).append(box)
    if die is None or None in obs:
        sys.exit(f"handoff_lef: {path} has no size or no obstructions")
    return lines, obs, die, supplies, pin_shapes, obstructions, boxes


def read_blockages(path):
    """Routing blockages of a DEF by layer, as boxes from the die's origin, and that origin, in the LEF's units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if units is None or die is None:
        sys.exit(f"handoff_lef: {path} has no units or die area")
    scale = DBU / int(units.group(1))
    x0, y0 = int(die.group(1)), int(die.group(2))
    origin = (round(x0 * scale), round(y0 * scale))
    if section is None:
        return {}, origin
    blockages = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[:2] == ["-", "PLACEMENT"]:
            continue
        if words[:2] != ["-", "LAYER"] or "RECT" not in words:
            sys.exit(f"handoff_lef: a blockage of {path} is not read: {' '.join(words)}")
        if "POLYGON" in words or words.count("RECT") != 1:
            sys.exit(f"handoff_lef: a blockage of {path} is not one rectangle: {' '.join(words)}")
        at = words.index("RECT")
        x1, y1, x2, y2 = (int(word) for word in words[at + 1:at + 5])
        box = db.Box(round((x1 - x0) * scale), round((y1 - y0) * scale),
                     round((x2 - x0) * scale), round((y2 - y0) * scale))
        blockages.setdefault(words[2], []).append(box)
    return blockages, origin


def keepout_region(def_path, layers, exact_boxes, exact_pins):
    """The keep-out that the DEF blocks on every given layer, once the exact abstract shows no metal in it."""
    blockages, _ = read_blockages(def_path)
    regions = {}
    for layer in layers:
        if layer not in blockages:
            sys.exit(f"handoff_lef: {def_path} has no routing blockage on {layer}")
        regions[layer] = db.Region(blockages[layer]).merged()
    keepout = regions[layers[0]]
    for layer in layers[1:]:
        if not (regions[layer] ^ keepout).is_empty():
            sys.exit(f"handoff_lef: the routing blockages on {layer} and {layers[0]} differ")

    # The exact abstract repeats the blockages as obstructions. What else lies
    # inside the keep-out is metal of the block.
    for layer in layers:
        metal = db.Region([box for box in exact_boxes.get(layer, []) if box not in blockages[layer]])
        metal += exact_pins.get(layer, db.Region())
        inside = metal & keepout
        if not inside.is_empty():
            box = inside.bbox()
            sys.exit(f"handoff_lef: metal of the block on {layer} inside the keep-out, "
                     f"near ({um(box.left)}, {um(box.bottom)}) um")
    return keepout


def read_window(path):
    """The window's box in the LEF's units, the layers and cuts that the DEF blocks, and the layers to open."""
    try:
        with open(path, "rb") as handle:
            window = tomllib.load(handle).get("window", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"handoff_lef: the window's settings are not read ({error})")
    for key in ("box", "blocked_layers", "blocked_cuts", "lef_open"):
        if not window.get(key):
            sys.exit(f"handoff_lef: {path} gives no [window] {key}")
    box = window["box"]
    if len(box) != 4 or not (box[0] < box[2] and box[1] < box[3]):
        sys.exit(f"handoff_lef: the window's box {box} in {path} is not [x1, y1, x2, y2]")
    return to_box(box), window["blocked_layers"] + window["blocked_cuts"], window["lef_open"]


def window_region(path, def_path, keepout, keepout_layers, exact_boxes, exact_pins):
    """The window of the settings, once the DEF blocks it and the exact abstract shows no metal in it."""
    box, blocked, opened = read_window(path)
    blockages, (x0, y0) = read_blockages(def_path)
    box = box.moved(-x0, -y0)
    window = db.Region(box)
    if not (window - keepout).is_empty():
        sys.exit(f"handoff_lef: the window ({um(box.left)}, {um(box.bottom)}) ({um(box.right)}, {um(box.top)}) um "
                 f"is not inside the keep-out")
    for layer in blocked:
        if not (db.Region(blockages.get(layer, [])).merged() ^ window).is_empty():
            sys.exit(f"handoff_lef: the routing blockage of {def_path} on {layer} is not the window of {path}")

    # The exact abstract has no cuts. A via needs metal on the layers on both
    # sides, so a cut is clear where one of them is.
    metals = [layer for layer in opened if re.fullmatch(r"M\d+", layer)]
    clear = set(metals) | set(keepout_layers)
    for layer in opened:
        cut = re.fullmatch(r"V(\d+)", layer)
        if cut is None and layer not in metals:
            sys.exit(f"handoff_lef: {layer} of the window's lef_open is no metal or cut layer")
        if cut and not {f"M{cut.group(1)}", f"M{int(cut.group(1)) + 1}"} & clear:
            sys.exit(f"handoff_lef: no metal layer beside {layer} is checked for the window")
    for layer in metals:
        metal = db.Region([shape for shape in exact_boxes.get(layer, []) if shape not in blockages.get(layer, [])])
        metal += exact_pins.get(layer, db.Region())
        inside = metal & window
        if not inside.is_empty():
            near = inside.bbox()
            sys.exit(f"handoff_lef: metal of the block on {layer} inside the window, "
                     f"near ({um(near.left)}, {um(near.bottom)}) um")
    return window, blocked, opened


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract with occupied layers, rewritten in place")
    parser.add_argument("exact", help="exact abstract of the same database")
    parser.add_argument("--open", action="append", default=[], help="a supply layer to open")
    parser.add_argument("--keepout", action="append", default=[], help="a layer to open over the keep-out")
    parser.add_argument("--def", dest="def_file", help="final DEF whose routing blockages give the keep-out")
    parser.add_argument("--window", help="the exit window's settings, a box over the keep-out and its layers")
    args = parser.parse_args()
    if not args.open and not args.keepout:
        parser.error("nothing to open")
    if args.keepout and not args.def_file:
        parser.error("--keepout needs --def")
    if args.window and not args.keepout:
        parser.error("--window needs --keepout")

    lines, (start, end), die, supplies, _, obstructions, _ = read_lef(args.lef)
    _, _, _, _, exact_pins, exact, exact_boxes = read_lef(args.exact)
    if "OVERLAP" in obstructions:
        sys.exit(f"handoff_lef: {args.lef} already has an overlap outline")

    replaced = {}
    for layer in args.open:
        if layer not in supplies:
            sys.exit(f"handoff_lef: no supply pin on {layer}")
        replaced[layer] = (exact.get(layer, db.Region()) - supplies[layer]).merged()

    keepout = None
    if args.keepout:
        keepout = keepout_region(args.def_file, args.keepout, exact_boxes, exact_pins)
        if not (keepout - db.Region(die)).is_empty():
            sys.exit("handoff_lef: the keep-out reaches outside the die")
        for layer in args.keepout:
            if layer in replaced or layer not in obstructions:
                sys.exit(f"handoff_lef: {layer} is opened twice or has no obstruction")
            replaced[layer] = (obstructions[layer] - keepout).merged()

    # Cut layers are obstructed only at the band's vias, and may have none.
    window = None
    if args.window:
        window, blocked, opened = window_region(args.window, args.def_file, keepout, args.keepout,
                                                exact_boxes, exact_pins)
        for layer in opened:
            if layer in replaced:
                sys.exit(f"handoff_lef: {layer} is opened twice")
            if layer.startswith("M") and layer not in obstructions:
                sys.exit(f"handoff_lef: {layer} has no obstruction")
            replaced[layer] = (obstructions.get(layer, db.Region()) - window).merged()

    # Obstructions, each replaced layer by its new shapes
    output = lines[:start + 1]
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words and words[0] == "LAYER":
            layer = words[1]
            if layer in replaced:
                if not replaced[layer].is_empty():
                    output.append(line)
                    output.extend(rect_lines(replaced[layer]))
                continue
        if layer in replaced:
            continue
        output.append(line)
    if keepout is not None:
        output.append("    LAYER OVERLAP ;")
        output.extend(rect_lines((db.Region(die) - keepout).merged()))
    output.extend(lines[end:])

    with open(args.lef, "w") as handle:
        handle.write("\n".join(output))
    for name in args.open:
        straps = supplies[name].merged().count()
        print(f"handoff_lef: {name} open over {straps} supply shapes, {replaced[name].count()} other shapes kept")
    if keepout is not None:
        box = keepout.bbox()
        print(f"handoff_lef: keep-out ({um(box.left)}, {um(box.bottom)}) ({um(box.right)}, {um(box.top)}) um "
              f"open on {' '.join(args.keepout)}, no metal of the block in it; the overlap outline leaves it out")
    if window is not None:
        box = window.bbox()
        print(f"handoff_lef: window ({um(box.left)}, {um(box.bottom)}) ({um(box.right)}, {um(box.top)}) um "
              f"open on {' '.join(opened)}, blocked in the DEF on {' '.join(blocked)}, no metal of the block in it")


if __name__ == "__main__":
    main()
