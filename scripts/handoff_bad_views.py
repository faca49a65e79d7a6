#!/usr/bin/env python3
"""Copies of the top's LEF and Liberty with known faults, on which the view checks must fail.

LEF: one pin moved by two tracks along its edge, and another pin put on the
wrong layer. A second LEF has the sensor keep-out closed again on its layers
and no overlap outline, as the abstract was before it was opened, and a third
has the opening grown on every side and carried up one layer. A fourth has
the exit window closed again, as the LEF of release 1.1 had it, with the
keep-out open on its own layers only. An exact abstract with a wire inside the
keep-out must stop the keep-out's opening, and one with a wire inside the
window the window's. Liberty: one input's setup requirement raised by a few
ps, more than the check's tolerance allows.
"""
import argparse
import pathlib
import re
import sys
import tomllib

import klayout.db as db

DBU = 10000


def move_pin(text, pin, step):
    """The pin's first shape, moved up by step um."""
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if block is None:
        sys.exit(f"handoff_bad_views: no pin {pin} in the LEF")
    rect = re.search(r"RECT +(\S+) +(\S+) +(\S+) +(\S+) ;", block.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = f"RECT  {x1:g} {y1 + step:g} {x2:g} {y2 + step:g} ;"
    start = block.start() + rect.start()
    return text[:start] + moved + text[block.start() + rect.end():]


def relayer_pin(text, pin, layer):
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if block is None:
        sys.exit(f"handoff_bad_views: no pin {pin} in the LEF")
    changed = re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", block.group(0))
    return text[:block.start()] + changed + text[block.end():]


def close_keepout(text, layers):
    """Each layer's obstructions made the whole die again, and the overlap outline taken out."""
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if size is None or obs is None:
        sys.exit("handoff_bad_views: the LEF has no size or no obstructions")
    blocks = re.split(r"(?m)^(?=    LAYER )", obs.group(1))
    found = set()
    kept = []
    for block in blocks:
        layer = re.match(r"    LAYER (\S+) ;", block)
        name = layer.group(1) if layer else None
        if name == "OVERLAP":
            found.add(name)
            continue
        if name in layers:
            found.add(name)
            block = f"    LAYER {name} ;\n     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
        kept.append(block)
    missing = (set(layers) | {"OVERLAP"}) - found
    if missing:
        sys.exit(f"handoff_bad_views: the LEF has no obstruction on {' '.join(sorted(missing))}")
    return text[:obs.start(1)] + "".join(kept) + text[obs.end(1):]


def widen_keepout(text, grow, layer):
    """The hole of the overlap outline grown by grow um, on every layer that is open there, and cut from layer too."""
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if size is None or obs is None:
        sys.exit("handoff_bad_views: the LEF has no size or no obstructions")
    die = db.Region(db.Box(0, 0, round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU)))
    blocks = []
    shapes = {}
    for block in re.split(r"(?m)^(?=    LAYER )", obs.group(1)):
        name = re.match(r"    LAYER (\S+) ;", block)
        name = name.group(1) if name else None
        blocks.append((name, block))
        for rect in re.findall(r"RECT +(\S+) +(\S+) +(\S+) +(\S+) ;", block):
            shapes.setdefault(name, db.Region()).insert(db.Box(*(round(float(value) * DBU) for value in rect)))
    if "OVERLAP" not in shapes or layer not in shapes:
        sys.exit(f"handoff_bad_views: the LEF has no overlap outline or no obstruction on {layer}")

    # A layer is open at the hole where it covers the ring around it but not the hole.
    hole = (die - shapes["OVERLAP"]).merged()
    wide = hole.sized(round(grow * DBU))
    ring = wide - hole
    kept = []
    for name, block in blocks:
        region = shapes.get(name)
        if region is not None and (name == layer or ((ring - region).is_empty() and (region & hole).is_empty())):
            pieces = (region - wide).merged().decompose_trapezoids(db.Polygon.TD_htrapezoids)
            block = f"    LAYER {name} ;\n" + "".join("     RECT  {:g} {:g} {:g} {:g} ;\n".format(
                piece.bbox().left / DBU, piece.bbox().bottom / DBU, piece.bbox().right / DBU, piece.bbox().top / DBU)
                for piece in pieces)
        kept.append(block)
    return text[:obs.start(1)] + "".join(kept) + text[obs.end(1):]


def close_window(text, settings, def_text, grow):
    """The window's box given back to every layer that is blocked in a ring of grow um around it; the layers."""
    window = tomllib.loads(pathlib.Path(settings).read_text()).get("window", {}).get("box")
    if not window or len(window) != 4:
        sys.exit(f"handoff_bad_views: {settings} gives no [window] box")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    x0, y0 = (int(value) / units for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \)", def_text, re.M).groups())
    hole = db.Region(db.Box(round((window[0] - x0) * DBU), round((window[1] - y0) * DBU),
                            round((window[2] - x0) * DBU), round((window[3] - y0) * DBU)))
    ring = hole.sized(round(grow * DBU)) - hole
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if obs is None:
        sys.exit("handoff_bad_views: the LEF has no obstructions")

    kept = []
    closed = []
    for block in re.split(r"(?m)^(?=    LAYER )", obs.group(1)):
        name = re.match(r"    LAYER (\S+) ;", block)
        region = db.Region([db.Box(*(round(float(value) * DBU) for value in rect))
                            for rect in re.findall(r"RECT +(\S+) +(\S+) +(\S+) +(\S+) ;", block)])
        if name and name.group(1) != "OVERLAP" and (ring - region).is_empty() and not (hole - region).is_empty():
            closed.append(name.group(1))
            block = f"    LAYER {name.group(1)} ;\n" + "".join("     RECT  {:g} {:g} {:g} {:g} ;\n".format(
                piece.bbox().left / DBU, piece.bbox().bottom / DBU, piece.bbox().right / DBU, piece.bbox().top / DBU)
                for piece in (region + hole).merged().decompose_trapezoids(db.Polygon.TD_htrapezoids))
        kept.append(block)
    if not closed:
        sys.exit("handoff_bad_views: no layer of the LEF is open at the window")
    return text[:obs.start(1)] + "".join(kept) + text[obs.end(1):], closed


def stray_wire(text, def_text, layer):
    """A short wire on the layer at the centre of the DEF's routing blockage on it."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    blockage = re.search(rf"^ *- LAYER {re.escape(layer)} RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                         def_text, re.M)
    if blockage is None:
        sys.exit(f"handoff_bad_views: the DEF has no routing blockage on {layer}")
    x1, y1, x2, y2 = (int(value) / units for value in blockage.groups())
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    obs = re.search(rf"^  OBS\n(?:.*\n)*?^    LAYER {re.escape(layer)} ;\n", text, re.M)
    if obs is None:
        sys.exit(f"handoff_bad_views: the exact LEF has no obstruction on {layer}")
    wire = f"     RECT  {x - 0.5:g} {y - 0.009:g} {x + 0.5:g} {y + 0.009:g} ;\n"
    return text[:obs.end()] + wire + text[obs.end():], (x, y)


def raise_setup(text, pin, delta):
    """The pin's setup rise_constraint table, every value raised by delta ps."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"handoff_bad_views: no pin {pin} in the Liberty")
    setup = text.find("timing_type : setup_rising", start)
    table = text.find("rise_constraint", setup)
    values = text.find("values(", table)
    end = text.find(");", values)
    raised = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:g}", text[values:end])
    return text[:values] + raised + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--moved-pin", required=True)
    parser.add_argument("--step", type=float, default=0.096, help="um")
    parser.add_argument("--relayered-pin", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--setup-pin", required=True)
    parser.add_argument("--delta", type=float, default=10.0, help="ps")
    parser.add_argument("--closed", action="append", default=[], help="a keep-out layer to close again")
    parser.add_argument("--grow", type=float, default=0.1, help="um that the widened opening grows by")
    parser.add_argument("--opened-above", help="a layer above the keep-out opened in the widened copy")
    parser.add_argument("--exact", help="exact abstract to copy with a wire in the keep-out")
    parser.add_argument("--def", dest="def_file", help="final DEF with the keep-out's routing blockages")
    parser.add_argument("--stray-layer", help="layer of the wire in the keep-out")
    parser.add_argument("--window", help="the exit window's settings, for a copy with the window closed")
    parser.add_argument("--window-layer", help="layer of the wire in the window")
    args = parser.parse_args()
    if bool(args.exact) != bool(args.def_file and args.stray_layer):
        parser.error("--exact, --def and --stray-layer go together")
    if args.window and not args.def_file or args.window_layer and not (args.window and args.exact):
        parser.error("--window needs --def, and --window-layer needs --window and --exact")

    args.out.mkdir(parents=True, exist_ok=True)
    lef = pathlib.Path(args.lef).read_text()
    lef = relayer_pin(move_pin(lef, args.moved_pin, args.step), args.relayered_pin, args.layer)
    (args.out / pathlib.Path(args.lef).name).write_text(lef)
    lib = raise_setup(pathlib.Path(args.lib).read_text(), args.setup_pin, args.delta)
    (args.out / pathlib.Path(args.lib).name).write_text(lib)
    print(f"handoff_bad_views: {args.moved_pin} moved by {args.step:g} um, {args.relayered_pin} on {args.layer}, "
          f"setup of {args.setup_pin} raised by {args.delta:g} ps, in {args.out}")

    if args.closed:
        closed = close_keepout(pathlib.Path(args.lef).read_text(), args.closed)
        (args.out / pathlib.Path(args.lef).name.replace(".lef", ".closed.lef")).write_text(closed)
        print(f"handoff_bad_views: keep-out closed on {' '.join(args.closed)} and no overlap outline")
    if args.opened_above:
        wide = widen_keepout(pathlib.Path(args.lef).read_text(), args.grow, args.opened_above)
        (args.out / pathlib.Path(args.lef).name.replace(".lef", ".wide.lef")).write_text(wide)
        print(f"handoff_bad_views: keep-out opening grown by {args.grow:g} um and opened on {args.opened_above}")
    if args.exact:
        exact, (x, y) = stray_wire(pathlib.Path(args.exact).read_text(), pathlib.Path(args.def_file).read_text(),
                                   args.stray_layer)
        (args.out / pathlib.Path(args.exact).name).write_text(exact)
        print(f"handoff_bad_views: a wire on {args.stray_layer} at ({x:g}, {y:g}) um in the exact abstract")
    if args.window:
        shut, layers = close_window(pathlib.Path(args.lef).read_text(), args.window,
                                    pathlib.Path(args.def_file).read_text(), args.grow)
        (args.out / pathlib.Path(args.lef).name.replace(".lef", ".window.lef")).write_text(shut)
        (args.out / "window.layers").write_text(" ".join(layers) + "\n")
        print(f"handoff_bad_views: window closed again on {' '.join(layers)}, as in release 1.1")
    if args.window_layer:
        exact, (x, y) = stray_wire(pathlib.Path(args.exact).read_text(), pathlib.Path(args.def_file).read_text(),
                                   args.window_layer)
        (args.out / pathlib.Path(args.exact).name.replace(".lef", ".window.lef")).write_text(exact)
        print(f"handoff_bad_views: a wire on {args.window_layer} at ({x:g}, {y:g}) um, in the window, "
              f"in a second exact abstract")


if __name__ == "__main__":
    sys.exit(main())
