#!/usr/bin/env python3
"""The chip-side trial of the sensor's exit window: the stand-in sensor's LEF, the
trial's unrouted DEF, and a faulty copy of a routed trial DEF.

The trial die holds the top as a macro from its hand-off LEF and the stand-in sensor
in the top's keep-out, and nets from each of the sensor's pins to a pin of its own on
M9 at the die's north edge (Pauraque-IFU integration notes, section Sensor trial).
Lengths are in um unless a name ends in _dbu.
"""
import argparse
import pathlib
import re
import sys
import tomllib

DBU = 1000

# The top stands this far inside the die's edges. Both are multiples of every
# layer's track pitch, and y also of the M2 pattern of 0.27 um, so the top's own
# tracks and the die's lie on one grid.
MARGIN_X = 5.76
MARGIN_Y = 8.64

# first track of M3 and M9, as the kit's platform makes them
TRACK_OFFSET = {"M3": 0.009, "M9": 0.116}

# pins of the stand-in, on M3 across the middle of the window's footprint
PIN_LENGTH = 0.144

# pins of the die, on M9 at its north edge, and their least distance from a strap
IO_LENGTH = 0.4
STRAP_CLEARANCE = 1.0

SENSOR_MACRO = "sensor_standin"
SIGNAL_PIN = "sense[{}]"
# The router routes no supply net, and no signal net to a supply pin, so the
# stand-in declares its supply pair as signal pins and the trial routes them as
# signal nets under a wider rule.
SUPPLY_PINS = (("VDD", "SUPPLY"), ("VSS", "SUPPLY"))


def fail(message):
    sys.exit(f"sensor_trial: {message}")


def layer_rules(tech_lef):
    """WIDTH and first PITCH of each routing layer of the technology LEF."""
    rules, layer, routing = {}, None, False
    for line in pathlib.Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
            rules[layer] = {}
        elif layer and routing and words[0] in ("WIDTH", "PITCH"):
            key = words[0].lower()
            if key not in rules[layer]:
                rules[layer][key] = float(words[1])
    for name in ("M3", "M9"):
        if "width" not in rules.get(name, {}) or "pitch" not in rules.get(name, {}):
            fail(f"{tech_lef} gives no WIDTH or PITCH for {name}")
    return rules


def block_size(block_lef):
    """Name and SIZE of the one macro of a hand-off LEF."""
    text = pathlib.Path(block_lef).read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    sizes = re.findall(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if len(macros) != 1 or len(sizes) != 1:
        fail(f"{block_lef} holds {len(macros)} macros and {len(sizes)} SIZE lines, not one each")
    return macros[0], float(sizes[0][0]), float(sizes[0][1])


def strap_gap(block_lef, window, height):
    """The span between the top's M9 straps, which run the whole height, that holds the window."""
    text = pathlib.Path(block_lef).read_text()
    straps = []
    for pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        if not re.search(r"USE (POWER|GROUND) ;", pin[1]):
            continue
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", pin[1]):
            if layer != "M9":
                continue
            for rect in re.findall(r"RECT ([^;]+);", rects):
                x1, y1, x2, y2 = map(float, rect.split())
                if y2 - y1 > height / 2:
                    straps.append((x1, x2))
    west = max((x2 for x1, x2 in straps if x2 <= window[0]), default=None)
    east = min((x1 for x1, x2 in straps if x1 >= window[2]), default=None)
    if west is None or east is None:
        fail(f"{block_lef} has no M9 strap on each side of the window")
    return west, east


def keepout(plan, width, height):
    """The top's sensor keep-out in the top's coordinates, as its floorplan sets it."""
    top = tomllib.loads(pathlib.Path(plan).read_text())["ifu_top"]
    size = top["sensor_size"]
    cx, cy = top["sensor_x"] * width, top["sensor_y"] * height
    return (cx - size / 2, cy - size / 2, cx + size / 2, cy + size / 2)


def window(settings):
    settings = tomllib.loads(pathlib.Path(settings).read_text())
    box = settings.get("window", {}).get("box")
    sensor = settings.get("sensor", {})
    if not box or len(box) != 4:
        fail(f"{settings} gives no [window] box")
    for key in ("signal_wires", "supply_wires", "supply_width_factor", "entry_layer", "exit_layer"):
        if key not in sensor:
            fail(f"[sensor] gives no {key}")
    if sensor["supply_wires"] != len(SUPPLY_PINS):
        fail(f"the stand-in has {len(SUPPLY_PINS)} supply pins, the settings ask for {sensor['supply_wires']}")
    return tuple(box), sensor


def snap(value):
    return round(value * DBU) / DBU


class Trial:
    """Every figure of the trial's layout, from the top's LEF and the project's settings."""

    def __init__(self, args):
        self.rules = layer_rules(args.tech_lef)
        self.block, self.width, self.height = block_size(args.block_lef)
        self.keepout = keepout(args.plan, self.width, self.height)
        self.window, self.sensor = window(args.window)
        entry, exit_layer = self.sensor["entry_layer"], self.sensor["exit_layer"]
        if entry != "M3" or exit_layer != "M9":
            fail(f"the stand-in has its pins on M3 and the die's on M9, the settings ask for {entry} and {exit_layer}")
        factor = self.sensor["supply_width_factor"] if args.supply_factor is None else args.supply_factor

        # Stand-in outline: the whole keep-out less the M3 spacing, as the chip's sensor
        # fills it. Its obstructions leave M3 open only under the window, so that the
        # router has no way out but up through the window. (The global router does not
        # weigh blocked cuts, and with M3 open north of the window it climbed through the
        # block's M4 to M8 at the keep-out's edge.)
        m3 = self.rules["M3"]
        spacing = m3["pitch"] - m3["width"]
        x1, y1, x2, y2 = self.keepout
        self.sensor_box = (snap(x1 + spacing), snap(y1 + spacing), snap(x2 - spacing), snap(y2 - spacing))

        # pins on M3 tracks under the window, the supply pair first
        pins = [(name, use, factor) for name, use in SUPPLY_PINS]
        pins += [(SIGNAL_PIN.format(index), "SIGNAL", 1) for index in range(self.sensor["signal_wires"])]
        centre = (self.window[0] + self.window[2]) / 2
        # M1 to M3 take rectangles only, so a pin wider than the wires that join it
        # breaks that rule: the pair's pins and wires there keep the least width.
        self.pins = self.place_on_tracks([(name, use, 1) for name, use, _ in pins], m3, TRACK_OFFSET["M3"], centre)
        half = max(wire for _, _, wire, _ in self.pins) / 2
        if self.pins[0][3] - half < self.window[0] or self.pins[-1][3] + half > self.window[2]:
            fail("the stand-in's pins do not fit under the window")

        # The die's pins stand on M9 tracks in the same order, spread evenly over the
        # span between the top's M9 straps that holds the window, as the chip fans
        # the wires out there.
        west, east = strap_gap(args.block_lef, self.window, self.height)
        m9 = self.rules["M9"]
        step = int((east - west - 2 * STRAP_CLEARANCE) / (len(pins) - 1) / m9["pitch"])
        if step < 2:
            fail(f"the M9 span from {west:g} to {east:g} um between the straps is too narrow for {len(pins)} wires")
        self.io_pins = self.place_on_tracks(pins, m9, TRACK_OFFSET["M9"], (west + east) / 2, step)

    @staticmethod
    def place_on_tracks(pins, rule, offset, centre, step=2):
        """Centres on every step-th track around centre, in the top's coordinates."""
        pitch, width = rule["pitch"], rule["width"]
        first = round((centre - (len(pins) - 1) * step * pitch / 2 - offset) / pitch)
        return [(name, use, factor * width, snap(offset + (first + step * index) * pitch))
                for index, (name, use, factor) in enumerate(pins)]

    def die(self):
        return (0.0, 0.0, snap(self.width + 2 * MARGIN_X), snap(self.height + 2 * MARGIN_Y))


def write_standin(trial, out):
    sx1, sy1, sx2, sy2 = trial.sensor_box
    width, height = snap(sx2 - sx1), snap(sy2 - sy1)
    lines = [
        "# Stand-in for the chip's thermal and process sensor in the sensor trial. Generated by",
        "# scripts/sensor_trial.py standin from the top's hand-off LEF, flow/plan.toml and",
        "# flow/sensor_window.toml; do not edit. VDD and VSS are the supply pair, declared as",
        "# signal pins because the router routes no supply net.",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {SENSOR_MACRO}",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:g} BY {height:g} ;",
    ]
    # the window's footprint in the stand-in's coordinates
    wx1, wy1, wx2, wy2 = (snap(trial.window[0] - sx1), snap(trial.window[1] - sy1),
                          snap(trial.window[2] - sx1), snap(trial.window[3] - sy1))
    middle = (wy1 + wy2) / 2
    pin_y1, pin_y2 = snap(middle - PIN_LENGTH / 2), snap(middle + PIN_LENGTH / 2)
    for name, use, wire, x in trial.pins:
        direction = "INOUT" if use == "SUPPLY" else "OUTPUT"
        left, right = snap(x - sx1 - wire / 2), snap(x - sx1 + wire / 2)
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M3 ;", f"        RECT {left:g} {pin_y1:g} {right:g} {pin_y2:g} ;",
                  "    END", f"  END {name}"]
    # M3 is blocked around the window's footprint: south, north, west and east of it
    m3_blocks = [(0, 0, width, wy1), (0, wy2, width, height), (0, wy1, wx1, wy2), (wx2, wy1, width, wy2)]
    lines += ["  OBS", "    LAYER M1 ;", f"      RECT 0 0 {width:g} {height:g} ;",
              "    LAYER M2 ;", f"      RECT 0 0 {width:g} {height:g} ;", "    LAYER M3 ;"]
    lines += [f"      RECT {a:g} {b:g} {c:g} {d:g} ;" for a, b, c, d in m3_blocks]
    lines += ["  END", f"END {SENSOR_MACRO}", "", "END LIBRARY", ""]
    pathlib.Path(out).write_text("\n".join(lines))


def write_design(trial, out, standin_lef):
    """The trial's DEF: die, both macros fixed, the die's pins and the nets, unrouted."""
    text = pathlib.Path(standin_lef).read_text()
    names = re.findall(r"^  PIN (\S+)", text, re.M)
    if names != [name for name, _, _, _ in trial.pins]:
        fail(f"{standin_lef} is not the stand-in of these settings: run make sensor-standin")
    die = trial.die()
    to_dbu = lambda value: round(value * DBU)
    block_at = (to_dbu(MARGIN_X), to_dbu(MARGIN_Y))
    sensor_at = (to_dbu(trial.sensor_box[0] + MARGIN_X), to_dbu(trial.sensor_box[1] + MARGIN_Y))
    lines = [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sensor_trial ;",
        f"UNITS DISTANCE MICRONS {DBU} ;",
        f"DIEAREA ( 0 0 ) ( {to_dbu(die[2])} {to_dbu(die[3])} ) ;",
        "COMPONENTS 2 ;",
        f"- u_block {trial.block} + FIXED ( {block_at[0]} {block_at[1]} ) N ;",
        f"- u_sensor {SENSOR_MACRO} + FIXED ( {sensor_at[0]} {sensor_at[1]} ) N ;",
        "END COMPONENTS",
        f"PINS {len(trial.io_pins)} ;",
    ]
    top = to_dbu(die[3])
    for (name, use, wire, x), (_, _, io_wire, io_x) in zip(trial.pins, trial.io_pins):
        half = to_dbu(io_wire / 2)
        lines.append(f"- {net_name(name)} + NET {net_name(name)} + DIRECTION {'OUTPUT' if use == 'SIGNAL' else 'INOUT'}"
                     f" + USE SIGNAL + LAYER M9 ( {-half} {-to_dbu(IO_LENGTH)} ) ( {half} 0 )"
                     f" + FIXED ( {to_dbu(io_x + MARGIN_X)} {top} ) N ;")
    lines += ["END PINS", f"NETS {len(trial.pins)} ;"]
    for name, use, wire, x in trial.pins:
        lines.append(f"- {net_name(name)} ( PIN {net_name(name)} ) ( u_sensor {name} ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    pathlib.Path(out).write_text("\n".join(lines))


def net_name(pin):
    return "sensor_" + pin.lower()


def plant(trial, routed, out):
    """A copy of a routed trial DEF with one M5 wire of the first signal net run north
    and south through the keep-out outside the window."""
    text = pathlib.Path(routed).read_text()
    net = net_name(SIGNAL_PIN.format(0))
    start = re.search(rf"^\s*- {re.escape(net)} .*?\+ ROUTED ", text, re.M | re.S)
    if not start:
        fail(f"{routed} has no routed net {net}")
    kx1, ky1, kx2, ky2 = trial.keepout
    x = round((kx1 + kx2) / 2 * DBU) + round(MARGIN_X * DBU) + 12
    y1, y2 = round((ky1 + 2) * DBU) + round(MARGIN_Y * DBU), round((ky1 + 8) * DBU) + round(MARGIN_Y * DBU)
    wire = f"M5 ( {x} {y1} ) ( {x} {y2} )\n    NEW "
    pathlib.Path(out).write_text(text[:start.end()] + wire + text[start.end():])
    print(f"sensor_trial: {net} gets an M5 wire at x {x / DBU:g} from y {y1 / DBU:g} to {y2 / DBU:g} um "
          "(die), inside the keep-out and outside the window")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["standin", "design", "plant"])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--block-lef", required=True, help="the top's hand-off LEF")
    parser.add_argument("--plan", required=True, help="flow/plan.toml, for the keep-out")
    parser.add_argument("--window", required=True, help="the window's settings")
    parser.add_argument("--standin", help="the stand-in sensor's LEF (design)")
    parser.add_argument("--routed", help="a routed trial DEF (plant)")
    parser.add_argument("--supply-factor", type=int,
                        help="width of the supply pair's wires and die pins in least M9 widths (design); "
                             "default the settings' factor")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    trial = Trial(args)
    if args.action == "standin":
        write_standin(trial, args.out)
    elif args.action == "design":
        if not args.standin:
            parser.error("design needs --standin")
        write_design(trial, args.out, args.standin)
    else:
        if not args.routed:
            parser.error("plant needs --routed")
        plant(trial, args.routed, args.out)


if __name__ == "__main__":
    main()
