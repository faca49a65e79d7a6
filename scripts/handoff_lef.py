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
"""
import argparse
import re
import sys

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
    """Routing blockages of a DEF by layer, as boxes from the die's origin, in the LEF's units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if units is None or die is None:
        sys.exit(f"handoff_lef: {path} has no units or die area")
    if section is None:
        return {}
    scale = DBU / int(units.group(1))
    x0, y0 = int(die.group(1)), int(die.group(2))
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
    return blockages


def keepout_region(def_path, layers, exact_boxes, exact_pins):
    """The keep-out that the DEF blocks on every given layer, once the exact abstract shows no metal in it."""
    blockages = read_blockages(def_path)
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract with occupied layers, rewritten in place")
    parser.add_argument("exact", help="exact abstract of the same database")
    parser.add_argument("--open", action="append", default=[], help="a supply layer to open")
    parser.add_argument("--keepout", action="append", default=[], help="a layer to open over the keep-out")
    parser.add_argument("--def", dest="def_file", help="final DEF whose routing blockages give the keep-out")
    args = parser.parse_args()
    if not args.open and not args.keepout:
        parser.error("nothing to open")
    if args.keepout and not args.def_file:
        parser.error("--keepout needs --def")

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


if __name__ == "__main__":
    main()
