#!/usr/bin/env python3
"""Trace every scan chain of the linked netlists back from its scan_out port."""
import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
TRACED = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = []
        self.drivers = {}

    def bits(self, name, msb=None, lsb=None):
        if msb is None:
            if name not in self.ranges:
                return [name]
            msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def statements(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    statement = []
    for token in tokens:
        token = token[1:] if token.startswith("\\") else token
        if token == "endmodule":
            yield ["endmodule"]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def expression(module, tokens, position):
    """Bits of the expression at tokens[position], most significant first, and where it ends."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width = int(token.split("'")[0])
        return ["constant"] * width, position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
            return module.bits(token, msb, lsb), position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return module.bits(token), position + 1


def parse(path, modules):
    module = None
    for statement in statements(path.read_text()):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
        elif head == "endmodule":
            modules[module.name] = module
            module = None
        elif head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            if rest[0] == "[":
                module_range = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            else:
                module_range = None
            for name in rest[::2]:
                if module_range:
                    module.ranges[name] = module_range
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equals = statement.index("=")
            targets, _ = expression(module, statement, 1)
            sources, _ = expression(module, statement, equals + 1)
            for target, source in zip(targets, sources):
                module.drivers[target] = ("assign", source)
        else:
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                if statement[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                else:
                    pins[pin], position = expression(module, statement, position + 3)
                    position += 1
                if statement[position] == ",":
                    position += 1
            module.cells.append((head, statement[1], pins))


def link(modules):
    for module in modules.values():
        for cell, instance, pins in module.cells:
            child = modules.get(cell)
            for pin, bits in pins.items():
                if child:
                    if child.ports.get(pin) != "output":
                        continue
                    for bit, child_bit in zip(bits, child.bits(pin)):
                        module.drivers[bit] = ("child", instance, child_bit)
                elif pin in CELL_OUTPUTS:
                    for bit in bits:
                        module.drivers[bit] = ("cell", cell, instance, pins)


def kind(cell):
    base = cell.split("_ASAP7_75t_")[0]
    for prefix, name in (("SDFH", "flop"), ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"),
                         ("CKINV", "inverter"), ("DLL", "lockup"), ("DHL", "lockup")):
        if base.startswith(prefix):
            return name
    return "other"


def pin_bit(pins, name):
    bits = pins.get(name) or ["unconnected"]
    return bits[0]


def trace(modules, module_name, bit):
    """Follow a chain from an output bit back to an input port of the module."""
    if (module_name, bit) in TRACED:
        return TRACED[module_name, bit]
    output = bit
    module = modules[module_name]
    flops, inversions, lockups = 0, 0, 0
    seen = set()
    while module.ports.get(bit.split("[")[0]) != "input":
        if bit in seen:
            raise ValueError(f"{module_name}: the chain through {bit} closes on itself")
        seen.add(bit)
        driver = module.drivers.get(bit)
        if driver is None:
            raise ValueError(f"{module_name}: {bit} has no driver")
        if driver[0] == "assign":
            bit = driver[1]
        elif driver[0] == "child":
            _, instance, child_bit = driver
            cell, pins = next((cell, pins) for cell, name, pins in module.cells if name == instance)
            start, child_flops, child_inversions, child_lockups = trace(modules, cell, child_bit)
            flops += child_flops
            inversions += child_inversions
            lockups += child_lockups
            port = start.split("[")[0]
            bit = dict(zip(modules[cell].bits(port), pins[port]))[start]
        else:
            _, cell, instance, pins = driver
            role = kind(cell)
            if role == "flop":
                flops += 1
                inversions += 1
                bit = pin_bit(pins, "SI")
            elif role in ("buffer", "inverter"):
                inversions += role == "inverter"
                bit = pin_bit(pins, "A")
            elif role == "lockup":
                lockups += 1
                bit = pin_bit(pins, "D")
            else:
                raise ValueError(f"{module_name}: {bit} is driven by {instance} ({cell}), not a chain cell")
    TRACED[module_name, output] = (bit, flops, inversions, lockups)
    return TRACED[module_name, output]


def scan_flops(modules, name):
    """Scan flops under a module, and the spare flops apart, which stay off the chains."""
    module = modules[name]
    count = spares = 0
    for cell, instance, _ in module.cells:
        if cell in modules:
            below = scan_flops(modules, cell)
            count += below[0]
            spares += below[1]
        elif kind(cell) == "flop" and instance.lstrip("\\").startswith("spare_"):
            spares += 1
        elif kind(cell) == "flop":
            count += 1
    return count, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    parser.add_argument("--top", default="ifu_top")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--include", type=pathlib.Path, required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        parse(path, modules)
    link(modules)

    lengths, inverts, failures = [], [], 0
    print("chain  flops  inversions  lockups  from")
    for chain in range(args.chains):
        try:
            start, flops, inversions, lockups = trace(modules, args.top, f"scan_out[{chain}]")
        except (ValueError, KeyError, StopIteration) as error:
            print(f"{chain:5}  broken: {error}")
            failures += 1
            lengths.append(0)
            inverts.append(0)
            continue
        if start != f"scan_in[{chain}]":
            print(f"{chain:5}  ends at {start}, not scan_in[{chain}]")
            failures += 1
        print(f"{chain:5}  {flops:5}  {inversions:10}  {lockups:7}  {start}")
        lengths.append(flops)
        inverts.append(inversions % 2)

    total, spares = scan_flops(modules, args.top)
    if not failures and sum(lengths) != total:
        print(f"{total - sum(lengths)} of {total} scan flops are on no chain")
        failures += 1
    elif not failures:
        print(f"all {total} scan flops are on the chains, and {spares} spare flops off them")

    args.include.write_text(
        f"localparam int CHAINS = {args.chains};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n"
        f"localparam int LONGEST_CHAIN = {max(lengths)};\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
