"""Readers for the parts of LEF and DEF that the layout checks need."""

import re
import sys
import tomllib
from dataclasses import dataclass, field

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


@dataclass
class Master:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    uses: dict = field(default_factory=dict)

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        return "SPACER" in self.kind or self.name.startswith(("FILLER", "DECAP"))

    @property
    def is_tap(self):
        return "WELLTAP" in self.kind or self.name.startswith("TAPCELL")


@dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orientation: str
    status: str


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layer: str
    x: float
    y: float


@dataclass
class Layout:
    units: float
    die: tuple
    rows: list
    sites: list
    components: dict
    pins: dict
    blockages: list
    special_layers: dict
    nets: dict

    def core(self, masters):
        """The core is the box around the rows, as the placer takes it."""
        if not self.rows:
            fail("the DEF has no rows")
        boxes = []
        for (x1, y1, x2, _), site in zip(self.rows, self.sites):
            height = masters["SITE:" + site].height
            boxes.append((x1, y1, x2, y1 + height))
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def read_lefs(paths):
    """Cells and blocks by name; sites go in under SITE:name."""
    masters = {}
    for path in paths:
        current = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) > 1 and current is None:
                current = Master(words[1], "SITE")
                masters["SITE:" + current.name] = current
            elif words[0] == "MACRO" and len(words) > 1:
                current = Master(words[1])
                masters[current.name] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                current.width, current.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                current.pins[pin] = ""
            elif words[0] == "DIRECTION" and pin:
                current.pins[pin] = words[1]
            elif words[0] == "USE" and pin:
                current.uses[pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == current.name:
                    current = None
    if not masters:
        fail("no LEF macros read")
    return masters


def sections(text, names="COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS"):
    found = {}
    for match in re.finditer(rf"^({names})\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    for chunk in re.split(r";\s*\n", body):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    text = open(path).read()
    units_match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die_match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units_match or not die_match:
        fail(f"{path} has no units or die area")
    units = float(units_match.group(1))
    die = tuple(int(v) / units for v in die_match.groups())
    parts = sections(text)

    rows, sites = [], []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / units, int(y) / units
        width = int(count_x) * int(step_x) / units
        rows.append((x, y, x + width, y))
        sites.append(site)

    components = {}
    for words in statements(parts.get("COMPONENTS", "")):
        name, master = words[0], words[1]
        x = y = 0.0
        orientation, status = "N", "UNPLACED"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
                orientation = words[index + 5]
        components[name] = Component(name, master, x, y, ORIENTATIONS.get(orientation, orientation), status)

    pins = {}
    for words in statements(parts.get("PINS", "")):
        name = words[0]
        values = {"NET": None, "DIRECTION": None, "USE": None, "LAYER": None}
        x = y = None
        for index, word in enumerate(words[:-1]):
            if word in values and values[word] is None and words[index - 1] == "+":
                values[word] = words[index + 1]
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
        if x is None:
            fail(f"pin {name} is not placed")
        pins[name] = Pin(name, values["NET"] or "", values["DIRECTION"] or "", values["USE"] or "SIGNAL",
                         values["LAYER"] or "", x, y)

    blockages = []
    for words in statements(parts.get("BLOCKAGES", "")):
        kind = words[1] if words[0] == "LAYER" else words[0]
        numbers = [int(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
        if len(numbers) >= 4 and "RECT" in words:
            rect = numbers[-4:]
            blockages.append((words[0], kind, (min(rect[0], rect[2]), min(rect[1], rect[3]),
                                               max(rect[0], rect[2]), max(rect[1], rect[3]))))

    special_layers = {}
    for words in statements(parts.get("SPECIALNETS", "")):
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                layers.add(words[index + 1])
        special_layers[words[0]] = layers

    nets = {}
    for words in statements(parts.get("NETS", "")):
        connections = []
        index = 1
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            else:
                index += 1
        nets[words[0]] = connections
    return Layout(units, die, rows, sites, components, pins, blockages, special_layers, nets)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, masters):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orientation in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def pin_edge(pin, die):
    distances = {"left": pin.x - die[0], "right": die[2] - pin.x, "bottom": pin.y - die[1], "top": die[3] - pin.y}
    return min(distances, key=distances.get)


def cell_area(layout, masters):
    """Standard cells (taps included, fill and decap not) and blocks, in um2."""
    cells = blocks = 0.0
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None:
            fail(f"no LEF for {component.master}")
        area = master.width * master.height
        if master.is_block:
            blocks += area
        elif not master.is_filler:
            cells += area
    return cells, blocks


# wiring and pin shapes inside a box

WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
TURNS = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
         "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x),
         "FE": lambda x, y: (y, x)}
NUMBER = re.compile(r"-?\d+(\.\d*)?")


def read_window(path):
    """The sensor window's box and layers from its settings, or why they cannot be read."""
    try:
        settings = tomllib.load(open(path, "rb"))["window"]
        window = {key: list(settings[key]) for key in ("blocked_layers", "blocked_cuts", "clear_layers")}
        window["box"] = tuple(float(v) for v in settings["box"])
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        return None, f"{path}: {type(error).__name__} {error}"
    box = window["box"]
    if len(box) != 4 or not (box[0] < box[2] and box[1] < box[3]):
        return None, f"{path}: the window's box {list(box)} is not [x1, y1, x2, y2]"
    if not window["blocked_layers"] or not window["clear_layers"]:
        return None, f"{path}: the window blocks or clears no layer"
    return window, None


@dataclass
class Tech:
    """Default widths of the routing layers and the shapes of the LEF's fixed vias, in um."""
    widths: dict
    vias: dict


@dataclass
class Metal:
    """Shapes that overlap a box, as (owner, kind, layer, box in um), and what could not be read."""
    shapes: list
    problems: list
    nets: int = 0
    supplies: int = 0
    pins: int = 0


def read_tech(paths):
    widths, vias = {}, {}
    for path in paths:
        layer = via = shape_layer = None
        kind = ""
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            # Definitions start in the first column; the same words inside them are indented.
            if line.startswith("LAYER ") and len(words) > 1:
                layer, via, kind = words[1], None, ""
            elif line.startswith("VIA ") and len(words) > 1:
                via, layer, shape_layer = words[1], None, None
                vias[via] = []
            elif words[0] == "END" and len(words) > 1 and words[1] in (layer, via):
                layer = via = None
            elif via:
                if words[0] == "LAYER":
                    shape_layer = words[1]
                elif words[0] == "RECT" and shape_layer:
                    numbers = [float(w) for w in words[1:] if NUMBER.fullmatch(w)]
                    vias[via].append((shape_layer, tuple(numbers[-4:])))
            elif layer:
                if words[0] == "TYPE" and not kind:
                    kind = words[1]
                elif words[0] == "WIDTH" and kind == "ROUTING" and layer not in widths:
                    widths[layer] = float(words[1])
    if not widths:
        fail("no routing layers in the LEF")
    return Tech(widths, vias)


def records(body):
    for chunk in re.split(r";\s*\n", body):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].replace("(", " ( ").replace(")", " ) ").split()


def groups(words, start=1):
    """The + KEY ... groups of a record."""
    found = []
    for word in words[start:]:
        if word == "+":
            found.append([])
        elif found:
            found[-1].append(word)
    return found


def points(words):
    """The ( x y ) points among the words, in the units written."""
    found = []
    for index, word in enumerate(words[:-2]):
        if word == "(" and NUMBER.fullmatch(words[index + 1]) and NUMBER.fullmatch(words[index + 2]):
            found.append((float(words[index + 1]), float(words[index + 2])))
    return found


def turned(rect, orientation, x=0.0, y=0.0):
    turn = TURNS.get(orientation, TURNS["N"])
    a, b = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))


class MetalReader:
    """Collects the shapes of one DEF that overlap a box; coordinates in database units until reported."""

    def __init__(self, box, units, tech):
        self.box = tuple(round(v * units) for v in box)
        self.units = units
        self.tech = tech
        self.vias = {name: [(layer, tuple(round(v * units, 3) for v in rect)) for layer, rect in shapes]
                     for name, shapes in tech.vias.items()}
        self.rules = {}
        self.metal = Metal([], [])

    def add(self, owner, kind, layer, rect):
        box = self.box
        if rect[0] < box[2] and box[0] < rect[2] and rect[1] < box[3] and box[1] < rect[3]:
            self.metal.shapes.append((owner, kind, layer, tuple(v / self.units for v in rect)))

    def problem(self, text):
        if len(self.metal.problems) < 20:
            self.metal.problems.append(text)

    def def_vias(self, body):
        for words in records(body):
            name, values, shapes = words[0], {}, []
            for group in groups(words):
                if group and group[0] in ("RECT", "POLYGON") and len(group) > 1:
                    corners = points(group)
                    if len(corners) < 2:
                        self.problem(f"via {name}: a {group[0]} without corners")
                        continue
                    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                    shapes.append((group[1], (min(xs), min(ys), max(xs), max(ys))))
                elif group:
                    values[group[0]] = group[1:]
            if "VIARULE" in values:
                try:
                    width, height = map(float, values["CUTSIZE"])
                    bottom, cut, top = values["LAYERS"]
                    space_x, space_y = map(float, values["CUTSPACING"])
                    bottom_x, bottom_y, top_x, top_y = map(float, values["ENCLOSURE"])
                except (KeyError, ValueError):
                    self.problem(f"via {name}: its rule's parameters are incomplete")
                    continue
                rows, columns = map(int, values.get("ROWCOL", ["1", "1"]))
                origin_x, origin_y = map(float, values.get("ORIGIN", ["0", "0"]))
                offsets = list(map(float, values.get("OFFSET", ["0", "0", "0", "0"])))
                half_x = (columns * width + (columns - 1) * space_x) / 2
                half_y = (rows * height + (rows - 1) * space_y) / 2
                for layer, (ex, ey), (dx, dy) in ((bottom, (bottom_x, bottom_y), offsets[:2]), (cut, (0, 0), (0, 0)),
                                                  (top, (top_x, top_y), offsets[2:])):
                    x, y = origin_x + dx, origin_y + dy
                    shapes.append((layer, (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey)))
            if not shapes:
                self.problem(f"via {name}: no shapes")
            self.vias[name] = shapes

    def read_rules(self, body):
        for words in records(body):
            widths = {}
            for group in groups(words):
                if len(group) >= 4 and group[0] == "LAYER" and group[2] == "WIDTH":
                    widths[group[1]] = float(group[3])
            self.rules[words[0]] = widths

    def width(self, layer, rule):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.tech.widths:
            self.problem(f"no width for layer {layer}")
            return 0.0
        return self.tech.widths[layer] * self.units

    def via(self, owner, kind, name, x, y, orientation="N", array=(1, 1, 0.0, 0.0)):
        shapes = self.vias.get(name)
        if shapes is None:
            self.problem(f"via {name} of {owner} is defined neither in the DEF nor in the LEF")
            return set()
        columns, rows, step_x, step_y = array
        for column in range(columns):
            for row in range(rows):
                for layer, rect in shapes:
                    self.add(owner, kind, layer, turned(rect, orientation, x + column * step_x, y + row * step_y))
        return {layer for layer, _ in shapes if layer in self.tech.widths}

    def segment(self, owner, kind, layer, width, start, end):
        half = width / 2
        (x1, y1, e1), (x2, y2, e2) = start, end
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            (left, el), (right, er) = sorted(((x1, e1), (x2, e2)))
            rect = (left - el, y1 - half, right + er, y1 + half)
        elif x1 == x2:
            (low, el), (high, er) = sorted(((y1, e1), (y2, e2)))
            rect = (x1 - half, low - el, x1 + half, high + er)
        else:
            rect = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
        self.add(owner, kind, layer, rect)

    def path(self, owner, words, index, special, rule):
        """One wiring statement and its NEW parts; returns the index of the + that ends it."""
        kinds = ("supply wire", "supply via", "supply patch") if special else ("wire", "via", "patch")
        count = len(words)
        while index < count:
            layer = words[index]
            index += 1
            if special:
                if index >= count or not NUMBER.fullmatch(words[index]):
                    self.problem(f"{owner}: a special wire on {layer} without a width")
                    return index
                width = float(words[index])
                index += 1
            else:
                width = self.width(layer, rule)
            last = None
            virtual = False
            while index < count:
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    try:
                        x = last[0] if values[0] == "*" else float(values[0])
                        y = last[1] if values[1] == "*" else float(values[1])
                        extension = float(values[2]) if len(values) > 2 else None
                    except (IndexError, TypeError, ValueError):
                        self.problem(f"{owner}: unreadable point {' '.join(values)}")
                        return count
                    point = (x, y, extension)
                    if last is not None and not virtual:
                        self.segment(owner, kinds[0], layer, width, last, point)
                    last, virtual = point, False
                    index = close + 1
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+":
                    if index + 2 < count and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                        index += 3
                        continue
                    return index
                elif word == "RECT":
                    values = words[index + 2:index + 6]
                    if last is None or len(values) < 4:
                        self.problem(f"{owner}: a patch without its point")
                        return count
                    dx1, dy1, dx2, dy2 = map(float, values)
                    self.add(owner, kinds[2], layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                    index += 7
                elif word == "VIRTUAL":
                    virtual = True
                    index += 1
                elif word in ("MASK", "STYLE"):
                    index += 2
                elif word == "TAPER":
                    width = self.width(layer, None)
                    index += 1
                elif word == "TAPERRULE":
                    width = self.width(layer, words[index + 1])
                    index += 2
                else:
                    step = index + 1
                    orientation = "N"
                    if step < count and words[step] in TURNS:
                        orientation = words[step]
                        step += 1
                    array = (1, 1, 0.0, 0.0)
                    if step + 6 < count and words[step] == "DO":
                        array = (int(words[step + 1]), int(words[step + 3]), float(words[step + 5]),
                                 float(words[step + 6]))
                        step += 7
                    if last is None:
                        self.problem(f"{owner}: via {word} without a point")
                        return count
                    layers = self.via(owner, kinds[1], word, last[0], last[1], orientation, array)
                    if layer in layers and len(layers) == 2:
                        layer = (layers - {layer}).pop()
                        width = self.width(layer, rule) if not special else width
                    index = step
        return index

    def net(self, words, special):
        name, rule, index, count = words[0], None, 1, len(words)
        while index < count:
            if words[index] != "+" or index + 1 >= count:
                index += 1
                continue
            key = words[index + 1]
            if key in WIRING:
                index += 3 if key == "SHIELD" else 2
                index = self.path(name, words, index, special, rule)
                continue
            if key == "NONDEFAULTRULE" and index + 2 < count:
                rule = words[index + 2]
                if rule not in self.rules:
                    self.problem(f"{name}: no rule {rule}")
            elif key == "SUBNET":
                self.problem(f"{name}: subnets are not read")
            elif special and key in ("RECT", "POLYGON") and index + 2 < count:
                end = words.index("+", index + 1) if "+" in words[index + 1:] else count
                corners = points(words[index + 3:end])
                if len(corners) >= 2:
                    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                    self.add(name, "supply patch", words[index + 2], (min(xs), min(ys), max(xs), max(ys)))
                else:
                    self.problem(f"{name}: a {key} without corners")
            elif special and key == "VIA" and index + 2 < count:
                end = words.index("+", index + 1) if "+" in words[index + 1:] else count
                orientation = words[index + 3] if words[index + 3] in TURNS else "N"
                for x, y in points(words[index + 3:end]):
                    self.via(name, "supply via", words[index + 2], x, y, orientation)
            index += 2

    def pins(self, body):
        for words in records(body):
            pending = []
            for group in groups(words):
                if not group:
                    continue
                if group[0] in ("LAYER", "POLYGON") and len(group) > 1:
                    corners = points(group)
                    if len(corners) < 2:
                        self.problem(f"pin {words[0]}: a shape without corners")
                        continue
                    xs, ys = [p[0] for p in corners], [p[1] for p in corners]
                    pending.append(("shape", group[1], (min(xs), min(ys), max(xs), max(ys))))
                elif group[0] == "VIA" and len(group) > 1:
                    pending.extend(("via", group[1], corner) for corner in points(group))
                elif group[0] in ("PLACED", "FIXED", "COVER"):
                    corners = points(group)
                    orientation = group[-1] if group[-1] in TURNS else "N"
                    if not corners:
                        self.problem(f"pin {words[0]}: a placement without a point")
                        continue
                    x, y = corners[0]
                    for what, name, shape in pending:
                        if what == "shape":
                            self.add(f"pin {words[0]}", "pin", name, turned(shape, orientation, x, y))
                        else:
                            dx, dy = TURNS[orientation](*shape)
                            self.via(f"pin {words[0]}", "pin", name, x + dx, y + dy, orientation)
                    pending = []
            self.metal.pins += 1


def read_metal(path, box, tech):
    """Wires, vias and patches of the signal and supply nets, and pin shapes, that overlap a box in um."""
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail(f"{path} has no units")
    reader = MetalReader(box, float(units.group(1)), tech)
    parts = sections(text, "VIAS|NONDEFAULTRULES|PINS|SPECIALNETS|NETS")
    del text
    for name in ("PINS", "SPECIALNETS", "NETS"):
        if name not in parts:
            reader.problem(f"no {name} section")
    reader.def_vias(parts.get("VIAS", ""))
    reader.read_rules(parts.get("NONDEFAULTRULES", ""))
    reader.pins(parts.get("PINS", ""))
    for words in records(parts.get("SPECIALNETS", "")):
        reader.net(words, True)
        reader.metal.supplies += 1
    for words in records(parts.get("NETS", "")):
        reader.net(words, False)
        reader.metal.nets += 1
    return reader.metal
