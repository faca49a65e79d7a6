"""Readers for the parts of LEF and DEF that the layout checks need."""

import re
import sys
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
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == current.name:
                    current = None
    if not masters:
        fail("no LEF macros read")
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^END\s+\1",
                             text, re.S | re.M):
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
