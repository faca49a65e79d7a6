"""Open a band along the edges of a partition's abstract, so that its pins can be reached.

The abstract's obstructions cover each occupied layer over the whole die, and
the router of the level above finds no way into a pin that they cover. Within
a band along each edge that has pins on a layer, the obstructions of that layer
are replaced by the partition's real metal, taken from an exact abstract of the
same database. Metal that touches a pin on its layer belongs to the pin's own
net, and is added to the pin rather than to the obstructions. The band's vias
are added as obstructions on their cut layers. Every other edge stays closed,
so that no wire or strap of the level above runs into the partition there.
"""
import argparse
import re
import sys

import klayout.db as db

DBU = 10000


def to_box(words):
    x1, y1, x2, y2 = (round(float(word) * DBU) for word in words)
    return db.Box(x1, y1, x2, y2)


def rect_line(box, indent):
    return "{}RECT  {:g} {:g} {:g} {:g} ;".format(indent, box.left / DBU, box.bottom / DBU,
                                                 box.right / DBU, box.top / DBU)


def rectangles(region):
    for piece in region.merged().decompose_trapezoids(db.Polygon.TD_htrapezoids):
        box = piece.bbox()
        if db.Polygon(box).area() != piece.area():
            sys.exit("abstract: a shape is no union of rectangles")
        yield box


def read_lef(path):
    """Lines, the die, signal pin shapes by pin and layer, obstructions by layer, and the OBS block's lines."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    die = None
    pins = {}
    obstructions = {}
    supplies = set()
    pin = None
    layer = None
    obs = [None, None]
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            die = db.Box(0, 0, round(float(words[1]) * DBU), round(float(words[3]) * DBU))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "OBS":
            obs[0] = index
            pin = None
        elif words[0] == "END" and len(words) == 1 and obs[0] is not None and obs[1] is None:
            obs[1] = index
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if pin is not None:
                pins.setdefault(pin, {}).setdefault(layer, db.Region()).insert(to_box(words[1:5]))
            elif obs[0] is not None and obs[1] is None:
                obstructions.setdefault(layer, db.Region()).insert(to_box(words[1:5]))
    if die is None or None in obs:
        sys.exit(f"abstract: {path} has no size or no obstructions")
    for name in supplies:
        pins.pop(name, None)
    return lines, die, pins, obstructions, obs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract with occupied layers, rewritten in place")
    parser.add_argument("exact", help="abstract of the same database with exact obstructions")
    parser.add_argument("--band", type=float, required=True, help="width of the band in um")
    parser.add_argument("--gds", required=True, help="the partition's GDS, for the vias in the band")
    parser.add_argument("--cut", action="append", default=[], help="a cut layer as LEF=LAYER/DATATYPE")
    args = parser.parse_args()

    lines, die, pins, obstructions, (obs_start, obs_end) = read_lef(args.lef)
    _, _, _, exact, _ = read_lef(args.exact)

    # The band of a layer runs along the edges that have pins on that layer.
    width = round(args.band * DBU)
    strips = {
        "west": db.Box(die.left, die.bottom, die.left + width, die.top),
        "east": db.Box(die.right - width, die.bottom, die.right, die.top),
        "south": db.Box(die.left, die.bottom, die.right, die.bottom + width),
        "north": db.Box(die.left, die.top - width, die.right, die.top),
    }
    bands = {}
    for layers in pins.values():
        for layer, shapes in layers.items():
            box = shapes.bbox()
            edges = {"west": box.left <= die.left, "east": box.right >= die.right,
                     "south": box.bottom <= die.bottom, "north": box.top >= die.top}
            for edge, touches in edges.items():
                if touches:
                    bands.setdefault(layer, db.Region()).insert(strips[edge])
    bands = {layer: region.merged() for layer, region in bands.items()}
    band = db.Region()
    for region in bands.values():
        band += region
    band.merge()

    # The exact abstract has no cuts, so the band's vias come from the GDS.
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = layout.dbu * DBU
    cuts = {}
    for cut in args.cut:
        name, number = cut.split("=")
        layer, datatype = (int(part) for part in number.split("/"))
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index)).transformed(db.ICplxTrans(scale)) & band
        if not region.is_empty():
            cuts[name] = region

    # The pins' own metal in the band, grown from each pin shape through what touches it
    edge_metal = {layer: region & bands[layer] for layer, region in exact.items() if layer in bands}
    added = {}
    owned = {}
    for name, layers in pins.items():
        for layer, shapes in layers.items():
            own = edge_metal.get(layer, db.Region()).interacting(shapes)
            owned.setdefault(layer, db.Region()).insert(own)
            grown = own - shapes
            if not grown.is_empty():
                added.setdefault(name, {})[layer] = grown

    # Pins, with their added shapes
    output = []
    pin = None
    for line in lines[:obs_start]:
        words = line.split()
        if words and words[0] == "PIN":
            pin = words[1]
        if words and words[0] == "END" and len(words) == 2 and words[1] == pin and pin in added:
            output.append("    PORT")
            for layer, region in added[pin].items():
                output.append(f"      LAYER {layer} ;")
                output.extend(rect_line(box, "        ") for box in rectangles(region))
            output.append("    END")
        output.append(line)

    # Obstructions: solid inside the band, the real metal within it
    output.append(lines[obs_start])
    for layer, region in obstructions.items():
        inner = region - bands.get(layer, db.Region())
        edge = edge_metal.get(layer, db.Region()) - owned.get(layer, db.Region())
        output.append(f"    LAYER {layer} ;")
        output.extend(rect_line(box, "     ") for box in rectangles(inner + edge))
    for layer, region in cuts.items():
        output.append(f"    LAYER {layer} ;")
        output.extend(rect_line(box, "     ") for box in rectangles(region))
    output.extend(lines[obs_end:])

    with open(args.lef, "w") as handle:
        handle.write("\n".join(output))
    print(f"abstract: a band of {args.band} um along the edges holds the real metal and "
          f"{sum(region.count() for region in cuts.values())} vias; {len(added)} pins take their own metal in it")


if __name__ == "__main__":
    main()
