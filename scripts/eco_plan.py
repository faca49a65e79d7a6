#!/usr/bin/env python3
"""Plan a functional ECO: the cells that turn a routed netlist into a new synthesis of changed RTL.

Registers keep their names from synthesis to layout, so both netlists are cut at register outputs,
ports, macro and partition pins. Every net then gets a signature, its value over random patterns of
those cut points. A register, macro pin or output port whose input has another signature in the
new netlist is changed. Its new input cone is copied from the new netlist down to the first nets
whose signatures the routed netlist already has, and the cells that no longer drive anything are
swept. The plan is written as JSON for the layout stage, with an estimate of the change.
"""
import argparse
import collections
import gzip
import json
import random
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01]+|\d+|\S", re.S)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BUFFER_FUNCTIONS = {"A"}


class Library:
    """Pin directions and output functions of the standard cells, and the outputs of blocks."""

    def __init__(self, paths, lefs):
        self.cells = {}
        self.block_outputs = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self.read(handle.read())
        for path in lefs:
            self.read_lef(open(path).read())

    def read_lef(self, text):
        macro = pin = None
        for line in text.splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                self.block_outputs[macro] = set()
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                self.block_outputs[macro].add(pin)
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None

    def read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("\n    pin")[0])
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            self.cells[name] = cell


def compile_function(text, inputs):
    """A Python expression over the input signatures and the pattern mask."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    for word in re.findall(r"[A-Za-z_]\w*", expression):
        if word not in inputs and word != "MASK":
            raise ValueError(f"function {text!r} names {word}, not an input")
    return compile(f"({expression}) & MASK", text, "eval")


class Netlist:
    """One flat module: ports, and cells with named pin connections."""

    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.cells = {}
        tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(open(path).read())
                  if not t.startswith(("//", "/*"))]
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            return
        if head in ("input", "output", "wire", "inout"):
            rest = tokens[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                names = [t for t in rest[5:] if t != ","]
                for name in names:
                    self.ranges[name] = (msb, lsb)
            else:
                names = [t for t in rest if t != ","]
            if head == "input":
                for name in names:
                    self.inputs += self.bits(name)
            elif head == "output":
                for name in names:
                    self.outputs += self.bits(name)
            elif head == "inout":
                raise SystemExit(f"{self.path}: inout ports are not handled")
            return
        if head == "assign":
            raise SystemExit(f"{self.path}: assign statements are not handled")
        master, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            bits, position = self.expression(tokens, position + 3)
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        self.cells[name] = (master, pins)

    def expression(self, tokens, position):
        """Bits of the connection at tokens[position], most significant first, and where it ends."""
        token = tokens[position]
        if token == ")":
            return [None], position
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                part, position = self.expression(tokens, position)
                bits += part
                if tokens[position] == ",":
                    position += 1
            return bits, position + 1
        if re.fullmatch(r"\d+'[bB][01]+", token):
            return ["const" + bit for bit in token.split("'")[1][1:]], position + 1
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            if tokens[position + 3] == ":":
                msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)], position + 6
            return [f"{token}[{tokens[position + 2]}]"], position + 4
        return self.bits(token), position + 1


def leaning_pattern(width):
    """Random bits in eight blocks, which lean to 0 or to 1 by ANDs and ORs of draws, so that
    rare values of wide cones show too."""
    block = width // 8
    pattern = 0
    for index, lean in enumerate((0, 1, 2, 3, -1, -2, -3, 0)):
        word = random.getrandbits(block)
        for _ in range(abs(lean)):
            word = word & random.getrandbits(block) if lean > 0 else word | random.getrandbits(block)
        pattern |= word << (index * block)
    return pattern


class Design:
    """A netlist cut into cones, with a signature for every net."""

    def __init__(self, netlist, library, leaves, width):
        self.netlist = netlist
        self.library = library
        self.leaves = leaves
        self.mask = (1 << width) - 1
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.registers = {}
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.cells.items():
            cell = library.cells.get(master)
            # Spare flops serve no function, so they are no register to compare. They stay
            # in the netlist, so that the clock buffers and ties that feed them stay live.
            if cell and cell["sequential"] and not master.startswith("ICG") and not name.startswith("spare_"):
                base = REGISTER_SUFFIX.sub("", name)
                if base in self.registers:
                    raise SystemExit(f"{netlist.path}: two registers named {base}")
                self.registers[base] = name
            for pin, net in pins.items():
                if net is None:
                    continue
                if cell and pin in cell["outputs"]:
                    self.driver[net] = ("cell", name, pin)
                elif cell:
                    self.loads[net].append((name, pin))
        # pins of macros and partitions, by their abstracts
        for name, (master, pins) in netlist.cells.items():
            if master in library.cells:
                continue
            if master not in library.block_outputs:
                raise SystemExit(f"{netlist.path}: no abstract of {master} ({name})")
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in library.block_outputs[master]:
                    if net in self.driver:
                        raise SystemExit(f"{netlist.path}: net {net} has two drivers")
                    self.driver[net] = ("block", name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.outputs:
            self.loads[port].append(("port", port))
        self.compiled = {}
        self.signatures = {}

    def leaf_key(self, name, pin):
        cell = self.library.cells.get(self.netlist.cells[name][0])
        if cell and cell["sequential"] and not self.netlist.cells[name][0].startswith("ICG"):
            return ("register", REGISTER_SUFFIX.sub("", name), pin)
        return ("instance", name, pin)

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = leaning_pattern(self.mask.bit_length())
        return self.leaves[key]

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        if net in ("const0", "const1"):
            return 0 if net == "const0" else self.mask
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.signatures[top] = self.leaf(("undriven", top))
                stack.pop()
                continue
            if source[0] == "port":
                self.signatures[top] = self.leaf(("port", top))
                stack.pop()
                continue
            if source[0] == "block":
                self.signatures[top] = self.leaf(("instance", source[1], source[2]))
                stack.pop()
                continue
            name, pin = source[1], source[2]
            master, pins = self.netlist.cells[name]
            cell = self.library.cells[master]
            function = cell["outputs"][pin]
            if cell["sequential"] or function is None:
                self.signatures[top] = self.leaf(self.leaf_key(name, pin))
                stack.pop()
                continue
            pending = [pins[i] for i in cell["inputs"] if pins.get(i) not in self.signatures
                       and pins.get(i) not in (None, "const0", "const1")]
            if pending:
                stack.extend(pending)
                continue
            values = {"MASK": self.mask}
            for i in cell["inputs"]:
                values[i] = self.signature(pins[i]) if pins.get(i) else 0
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(function, cell["inputs"])
            self.signatures[top] = eval(self.compiled[key], {}, values)
            stack.pop()
        return self.signatures[net]

    def leaf_at(self, net):
        """The cut point that drives a net, or None where a gate drives it."""
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        if source[0] == "port":
            return ("port", net)
        if source[0] == "block":
            return ("instance", source[1], source[2])
        master = self.netlist.cells[source[1]][0]
        cell = self.library.cells[master]
        if cell["sequential"] or cell["outputs"][source[2]] is None:
            return self.leaf_key(source[1], source[2])
        return None

    def support(self, net, limit, found=None):
        """The cut points under a net, or None if there are more than limit."""
        found = set() if found is None else found
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen or top in (None, "const0", "const1"):
                continue
            seen.add(top)
            leaf = self.leaf_at(top)
            if leaf is not None:
                found.add(leaf)
                if len(found) > limit:
                    return None
                continue
            name = self.driver[top][1]
            master, pins = self.netlist.cells[name]
            stack.extend(pins.get(i) for i in self.library.cells[master]["inputs"])
        return found

    def value(self, net, leaves, mask, memo):
        """A net's value over the patterns that leaves gives its cut points."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in memo:
                stack.pop()
                continue
            if top in (None, "const0"):
                memo[top] = 0
                stack.pop()
                continue
            if top == "const1":
                memo[top] = mask
                stack.pop()
                continue
            leaf = self.leaf_at(top)
            if leaf is not None:
                memo[top] = leaves[leaf]
                stack.pop()
                continue
            name, pin = self.driver[top][1], self.driver[top][2]
            master, pins = self.netlist.cells[name]
            cell = self.library.cells[master]
            pending = [pins.get(i) for i in cell["inputs"] if pins.get(i) not in memo]
            if pending:
                stack.extend(pending)
                continue
            values = {"MASK": mask}
            for i in cell["inputs"]:
                values[i] = memo[pins.get(i)]
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(cell["outputs"][pin], cell["inputs"])
            memo[top] = eval(self.compiled[key], {}, values)
            stack.pop()
        return memo[net]

    def is_buffer(self, name):
        master = self.netlist.cells[name][0]
        cell = self.library.cells.get(master)
        return bool(cell) and not cell["sequential"] and list(cell["outputs"].values()) == ["A"]


def placements(path):
    """Cell origins in database units from a DEF's COMPONENTS."""
    where = {}
    if not path:
        return where
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                where[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return where


def tcl(value):
    """A Tcl word or list for strings, lists and dicts of them."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(k)} {tcl(v)}" for k, v in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(v) for v in value) + "}"
    text = str(value)
    if any(c in text for c in "{}\\ \n\""):
        raise SystemExit(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def unit_of(name):
    return name.split(".")[0] if "." in name else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="routed netlist")
    parser.add_argument("--patched", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--def", dest="def_file", help="routed DEF, for distances")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="abstracts of macros and partitions")
    parser.add_argument("--ignore-port", action="append", default=[], help="outputs that layout rewires (scan)")
    parser.add_argument("--scan-twin", default="SDFHx1_ASAP7_75t_L", help="scan flop for a new register")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--exhaustive", type=int, default=18, help="most cut points of a cone tried in full")
    parser.add_argument("--balance", type=int, default=64, help="fewest of each value in a random signature")
    parser.add_argument("--biased-patterns", type=int, default=1 << 17)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", help="the plan again, as Tcl variables for the layout stage")
    args = parser.parse_args()

    random.seed(args.seed)
    library = Library(args.lib, args.lef)
    leaves = {}
    released = Design(Netlist(args.released), library, leaves, args.patterns)
    patched = Design(Netlist(args.patched), library, leaves, args.patterns)
    where = placements(args.def_file)

    # sinks: register data inputs, macro and partition inputs, output ports
    def sinks(design):
        found = {}
        for base, name in design.registers.items():
            found[("register", base, "D")] = design.netlist.cells[name][1].get("D")
        for name, (master, pins) in design.netlist.cells.items():
            if master in library.cells:
                continue
            for pin, net in pins.items():
                if net is not None and pin not in library.block_outputs[master]:
                    found[("instance", name, pin)] = net
        for port in design.netlist.outputs:
            if not any(re.fullmatch(p.replace("*", ".*"), port) for p in args.ignore_port):
                found[("port", port, "")] = port
        return found

    released_sinks = sinks(released)
    patched_sinks = sinks(patched)
    missing = sorted(k for k in released_sinks if k not in patched_sinks and k[0] != "register")
    if missing:
        raise SystemExit(f"pins of the routed netlist that the new synthesis lacks: {missing[:10]}")
    removed_registers = sorted(k[1] for k in released_sinks if k not in patched_sinks)
    if removed_registers:
        raise SystemExit(f"registers that the change removes are not handled: {removed_registers}")
    new_registers = sorted(k[1] for k in patched_sinks if k not in released_sinks and k[0] == "register")
    extra = sorted(k for k in patched_sinks if k not in released_sinks and k[0] != "register")
    if extra:
        raise SystemExit(f"new macro pins or ports are not handled: {extra[:10]}")

    # Two nets are equal if they agree on every pattern of their cut points, where those are few,
    # and else on the random patterns with enough of each value that a match is not by chance.
    counts = collections.Counter()

    def equal(new_net, old_net, reuse=False):
        leaves = patched.support(new_net, args.exhaustive)
        if leaves is not None:
            leaves = released.support(old_net, args.exhaustive, set(leaves))
        if leaves is None:
            a = patched.signature(new_net) if new_net else 0
            b = released.signature(old_net) if old_net else 0
            ones = bin(a).count("1")
            balanced = args.balance <= ones <= args.patterns - args.balance
            if not reuse:
                counts["on random patterns" if balanced else "on random patterns with a rare value"] += 1
            if a != b or balanced or not reuse:
                return a == b and (balanced or not reuse)
            return biased_equal(new_net, old_net)
        if not reuse:
            counts["in full"] += 1
        width = 1 << len(leaves)
        mask = (1 << width) - 1
        patterns = {}
        for index, leaf in enumerate(sorted(leaves, key=str)):
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            length = 1 << (index + 1)
            while length < width:
                pattern |= pattern << length
                length *= 2
            patterns[leaf] = pattern & mask
        return patched.value(new_net, patterns, mask, {}) == released.value(old_net, patterns, mask, {})

    # A rare value (a parity error that takes a miss entry, say) shows in few random patterns,
    # so a net that would be reused for it is tried again on many patterns, in blocks whose
    # cut points lean to 0 or to 1.
    def biased_equal(new_net, old_net):
        leaves = patched.support(new_net, 100000)
        leaves = released.support(old_net, 100000, set(leaves))
        width = args.biased_patterns
        mask = (1 << width) - 1
        patterns = {leaf: leaning_pattern(width) for leaf in sorted(leaves, key=str)}
        a = patched.value(new_net, patterns, mask, {})
        b = released.value(old_net, patterns, mask, {})
        ones = bin(a).count("1")
        counts["reused after biased patterns"] += a == b and args.balance <= ones <= width - args.balance
        return a == b and args.balance <= ones <= width - args.balance

    changed = []
    for key, net in sorted(patched_sinks.items()):
        if key[1] in new_registers:
            changed.append(key)
            continue
        if not equal(net, released_sinks[key]):
            changed.append(key)
    sink_counts = dict(counts)

    # nets of the routed netlist by signature, nearest driver first
    by_signature = collections.defaultdict(list)
    for net, source in released.driver.items():
        if source[0] == "cell" and released.netlist.cells[source[1]][0].startswith(("TIEHI", "TIELO")):
            continue
        by_signature[released.signature(net)].append(net)

    def driver_place(design, net):
        source = design.driver.get(net)
        if source and source[0] in ("cell", "block") and source[1] in where:
            return where[source[1]]
        return None

    def distance(a, b):
        if a is None or b is None:
            return 10 ** 12
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    plan_cells = []
    plan_flops = []
    new_nets = []
    made = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        name = f"eco_net_{counter[0]}"
        new_nets.append(name)
        return name

    def register_net(base, pin):
        """The routed netlist's net on a register's output, or that of a new register."""
        if base in released.registers:
            return released.netlist.cells[released.registers[base]][1].get(pin)
        key = ("flop", base, pin)
        if key not in made:
            made[key] = new_net()
        return made[key]

    def resolve(net, near, unit):
        """A routed net with the patched net's value, copying cells where none has it."""
        if net in ("const0", "const1"):
            return net
        if net in made:
            return made[net]
        source = patched.driver.get(net)
        if source and source[0] == "cell":
            master = patched.netlist.cells[source[1]][0]
            cell = library.cells[master]
            if cell["sequential"] and not master.startswith("ICG"):
                return register_net(REGISTER_SUFFIX.sub("", source[1]), source[2])
        value = patched.signature(net)
        candidates = sorted(by_signature.get(value, []), key=lambda n: (
            released.driver[n][0] == "port", distance(driver_place(released, n), near), len(released.loads[n]), n))
        for best in candidates[:8]:
            if equal(net, best, reuse=True):
                made[net] = best
                return best
        if not source or source[0] != "cell":
            raise SystemExit(f"net {net} of the new synthesis has no counterpart and no cell to copy")
        name, pin = source[1], source[2]
        master, pins = patched.netlist.cells[name]
        cell = library.cells[master]
        output = new_net()
        made[net] = output
        connections = {pin: output}
        for other in cell["outputs"]:
            if other != pin and pins.get(other):
                connections[other] = None
        for i in cell["inputs"]:
            connections[i] = resolve(pins[i], near, unit) if pins.get(i) else None
        plan_cells.append({"name": f"eco_{len(plan_cells) + 1}", "master": master, "unit": unit,
                           "from": name, "pins": {p: n for p, n in connections.items() if n is not None}})
        return output

    reconnects = []
    old_loads_dropped = []
    for key in changed:
        kind, base, pin = key
        if kind == "register":
            unit = unit_of(base)
            if base in new_registers:
                name = patched.registers[base]
                master, pins = patched.netlist.cells[name]
                near = None
                data = resolve(pins["D"], near, unit)
                clock_net = pins.get("CLK")
                peers = sorted(b for b, n in patched.registers.items() if b in released.registers
                               and patched.netlist.cells[n][1].get("CLK") == clock_net)
                if not peers:
                    raise SystemExit(f"new register {base} shares its clock with no routed register")
                plan_flops.append({"name": name, "base": base, "master": args.scan_twin, "unit": unit,
                                   "pins": {"D": data, "QN": register_net(base, "QN")},
                                   "clock_peers": peers[:64]})
                continue
            instance = released.registers[base]
            near = where.get(instance)
            target = (instance, "D")
            # A chain of buffers that feeds only this pin is kept, with its hold delay.
            net = released.netlist.cells[instance][1]["D"]
            while True:
                source = released.driver.get(net)
                if not (source and source[0] == "cell" and released.is_buffer(source[1])
                        and len(released.loads[net]) == 1):
                    break
                target = (source[1], "A")
                net = released.netlist.cells[source[1]][1]["A"]
            data = resolve(patched.netlist.cells[patched.registers[base]][1]["D"], near, unit)
            reconnects.append({"inst": target[0], "pin": target[1], "net": data, "old": net})
            old_loads_dropped.append((net, target))
        else:
            raise SystemExit(f"changed {kind} {base} {pin}: only register inputs are handled")

    # cells of the routed netlist that drive nothing once the inputs are moved
    loads = {net: list(items) for net, items in released.loads.items()}
    for net, target in old_loads_dropped:
        loads[net] = [item for item in loads[net] if item != target]
    reused = set(made.values())
    removed = []
    changed_nets = True
    dead = set()
    while changed_nets:
        changed_nets = False
        for name, (master, pins) in released.netlist.cells.items():
            if name in dead:
                continue
            cell = library.cells.get(master)
            if not cell or cell["sequential"]:
                continue
            outputs = [pins.get(p) for p in cell["outputs"] if pins.get(p)]
            if not outputs or any(loads.get(n) or n in reused for n in outputs):
                continue
            dead.add(name)
            removed.append(name)
            changed_nets = True
            for i in cell["inputs"]:
                net = pins.get(i)
                if net in loads:
                    loads[net] = [item for item in loads[net] if item[0] != name]

    # nets whose pins change, and so their routes
    touched = set(new_nets)
    for item in reconnects:
        touched.add(item["net"])
        touched.add(item["old"])
    for cell in plan_cells:
        touched.update(cell["pins"].values())
    for flop in plan_flops:
        touched.update(flop["pins"].values())
    for name in removed:
        for pin, net in released.netlist.cells[name][1].items():
            if net and net not in ("const0", "const1"):
                touched.add(net)
    touched.discard("const0")
    touched.discard("const1")
    gone = {net for net in touched if net in released.driver and released.driver[net][0] == "cell"
            and released.driver[net][1] in dead}

    plan = {"cells": plan_cells, "flops": plan_flops, "nets": new_nets, "reconnect": reconnects,
            "remove": removed, "touched": sorted(touched - gone), "changed": [list(k) for k in changed]}
    with open(args.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)

    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"# ECO plan written by scripts/eco_plan.py from {args.patched} and {args.released}\n")
            handle.write(f"set eco_nets {tcl(new_nets)}\n")
            handle.write(f"set eco_remove {tcl(removed)}\n")
            handle.write("set eco_cells {" + " ".join(tcl([c['name'], c['master'], c['unit'], c['pins']])
                                                      for c in plan_cells) + "}\n")
            handle.write("set eco_flops {" + " ".join(tcl([f['name'], f['master'], f['unit'], f['pins'],
                                                           f['clock_peers']]) for f in plan_flops) + "}\n")
            handle.write("set eco_reconnect {" + " ".join(tcl([r['inst'], r['pin'], r['net'], r['old']])
                                                          for r in reconnects) + "}\n")
            handle.write(f"set eco_touched {tcl(sorted(touched - gone))}\n")

    kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", c["master"]) for c in plan_cells)
    flop_kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", f["master"]) for f in plan_flops)
    removed_kinds = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", released.netlist.cells[n][0]) for n in removed)
    lines = [f"ECO estimate: {args.patched} against {args.released}, {args.patterns} random patterns",
             f"registers changed: {len([k for k in changed if k[1] not in new_registers])}, new: {len(new_registers)}",
             f"changed registers: {' '.join(k[1] for k in changed if k[1] not in new_registers) or 'none'}",
             f"new registers: {' '.join(new_registers) or 'none'}",
             f"cells added: {len(plan_cells) + len(plan_flops)} ({len(plan_cells)} logic, {len(plan_flops)} flops)",
             "cells added by kind: " + (", ".join(f"{k} {v}" for k, v in sorted((kinds + flop_kinds).items())) or "none"),
             f"cells removed: {len(removed)}" + (" (" + ", ".join(f"{k} {v}" for k, v in sorted(removed_kinds.items())) + ")"
                                                  if removed else ""),
             f"inputs reconnected: {len(reconnects)}",
             "inputs compared: " + ", ".join(f"{v} {k}" for k, v in sorted(sink_counts.items())),
             f"nets rerouted: {len(touched - gone)} ({len(new_nets)} new)"]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
