#!/usr/bin/env python3
"""Cells of a level by kind, synthesized against routed, with the logic split into units."""

import argparse
import collections
import gzip
import pathlib
import re
import sys

from layout_files import read_def

# The layout flow names the cells it adds by the step that added them.
FLOW_NAMES = [
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^(rebuffer|remap)\d+$"), "setup repair"),
    (re.compile(r"^(load_slew|max_length|wire)\d+$"), "design repair"),
    (re.compile(r"^hold\d+$"), "hold repair"),
    (re.compile(r"^clkbuf_\w+$"), "clock tree"),
]
SYNTHESIZED_LOGIC = re.compile(r"^_\d+_$")
BUFFER_MASTERS = ("BUF", "HB", "INV", "CKINV")
FLOW_KINDS = ["port buffers", "setup repair", "design repair", "hold repair", "clock tree"]
KINDS = ["flops", "clock gates", "decoders", "buffer write and read logic", "other logic", "tie cells"] + FLOW_KINDS \
    + ["spare cells"]

# Units of the synthesized logic, found from the registers, ports and macro
# pins that each cell's cone reaches. The first rule that fits a cell takes
# it: every label that the cell drives must fit "sinks", every label that
# drives it must fit "sources" where given, and at least one label it drives
# must fit "reaches" where given.
SLICE_DATA_SOURCES = ["u_bank*.slot_word", "u_bank*.slot_row", "u_bank*.slot_empty", "u_bank*.slot_fault",
                      "port:slice_id"]
SLICE_SINKS = ["u_column*", "u_bank*", "buf_free", "read_valid", "read_offset", "select_valid", "select_offset",
               "port:*"]
DISPATCH_SINKS = ["u_window.*", "u_select.*", "u_route.*", "port:*"]
TOP_SINKS = ["u_fetch_ctrl.*", "u_tag_array.*", "u_miss_ctrl.*", "u_refill.*", "u_counters.*", "u_axi_regs.*",
             "u_axi_clock.*", "u_slice*/*", "u_dispatch/*", "port:*"]
RULES = {
    "ifu_slice": [
        ("decoder", "decoders", dict(sinks=["u_column*.col_op", "u_column*.g_row[*].row_op"],
                                     sources=SLICE_DATA_SOURCES)),
        ("column head to port", "buffer write and read logic", dict(sinks=["port:col_op"],
                                                                   sources=["u_column*.col_op"])),
        ("column read mux", "buffer write and read logic", dict(sinks=["u_column*.col_op"])),
        ("column write enables and control", "buffer write and read logic",
         dict(sinks=["u_column*", "port:col_valid"])),
        ("bank", "other logic", dict(sinks=["u_bank*", "port:perr"])),
        ("slice control", "other logic", dict(sinks=["buf_free", "read_valid", "read_offset", "select_valid",
                                                     "select_offset", "port:buf_free", "port:scan_out"])),
        ("shared by units", "other logic", dict(sinks=SLICE_SINKS)),
    ],
    "ifu_dispatch": [
        ("window read mux", "buffer write and read logic",
         dict(sinks=["u_route.disp_*_op"], sources=["u_window.g_column[*].g_entry[*].op",
                                                    "u_window.g_column[*].read_ptr"])),
        ("window write and control", "buffer write and read logic", dict(sinks=["u_window.*"])),
        ("route", "other logic", dict(sinks=["u_route.*", "port:disp_*"],
                                      sources=["u_route.*", "u_select.*", "u_window.*"])),
        ("select", "other logic", dict(sinks=DISPATCH_SINKS, reaches=["u_select.*", "port:col_pop"])),
        ("shared by units", "other logic", dict(sinks=DISPATCH_SINKS)),
    ],
    "ifu_top": [
        ("tag compare and hit broadcast", "other logic",
         dict(sinks=TOP_SINKS, reaches=["u_slice*/hit_*"])),
        ("fetch control", "other logic", dict(sinks=["u_fetch_ctrl.*"])),
        ("tag array", "other logic", dict(sinks=["u_tag_array.*"])),
        ("miss control", "other logic", dict(sinks=["u_miss_ctrl.*", "port:miss_*"])),
        ("refill and predecode", "other logic", dict(sinks=["u_refill.*", "u_slice*/rf_*", "port:refill_*"])),
        ("counters", "other logic", dict(sinks=["u_counters.*"])),
        ("AXI registers", "other logic", dict(sinks=["u_axi_regs.*", "port:s_axi_*"])),
        ("shared by units", "other logic", dict(sinks=TOP_SINKS)),
    ],
}


def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def fits(labels, patterns):
    return all(any(p.match(label) for p in patterns) for label in labels)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


LIBERTY = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)")


def pin_directions(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        for match in LIBERTY.finditer(read_text(path)):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell, pin = name, None
                cells.setdefault(cell, {})
            elif kind:
                pin = re.sub(r"\[.*", "", name)
            elif cell and pin:
                cells[cell].setdefault(pin, direction)
    return cells


DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def net_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression[1:-1].split(",") for bit in net_bits(part, widths)]
    if not expression or re.match(r"^\d+'[bh]", expression):
        return []
    name = expression.lstrip("\\").strip()
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path):
    """Ports and instances of the first module of a flat gate netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    body = text.split("endmodule")[0].split(";", 1)[1]
    ports, widths, instances = {}, {}, {}
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in (word.strip().lstrip("\\").strip() for word in names.split(",")):
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind != "wire":
                    ports[name] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ValueError(f"{path}: a statement that is no instance: {statement.strip()[:100]}")
        master, name, pins = instance.groups()
        connections = {pin: net_bits(expression, widths) for pin, expression in CONNECTION.findall(pins)}
        instances[name.lstrip("\\")] = (master.lstrip("\\"), connections)
    port_bits = {bit: kind for name, kind in ports.items() for bit in net_bits(name, widths)}
    return port_bits, instances


def register_label(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


class Netlist:
    def __init__(self, path, directions, macros):
        self.path = path
        ports, self.instances = read_netlist(path)
        self.kind = {}
        self.unknown = []
        for name, (master, _) in self.instances.items():
            self.kind[name] = self.cell_kind(name, master, macros)
            if master not in directions:
                self.unknown.append(f"{name} ({master}): no Liberty cell")
        self.directions = directions
        self.drivers, self.loads = {}, collections.defaultdict(list)
        for bit, kind in ports.items():
            if kind == "input":
                self.drivers[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for name, (master, connections) in self.instances.items():
            pins = directions.get(master, {})
            for pin, nets in connections.items():
                if pins and pin not in pins:
                    self.unknown.append(f"{name} ({master}): no pin {pin} in Liberty")
                for net in nets:
                    if pins.get(pin) == "output":
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        self.sink_memo, self.source_memo = {}, {}

    @staticmethod
    def cell_kind(name, master, macros):
        if master in macros:
            return "macro"
        if not re.search(r"_ASAP7_75t_(L|SL)$", master):
            return None
        # spare gates, flops and their ties, by the layout's names
        if name.startswith("spare_"):
            return "spare cells"
        if master.startswith(("DFF", "SDF")):
            return "flops"
        if master.startswith("ICG"):
            return "clock gates"
        if master.startswith("TIE"):
            return "tie cells"
        for expression, kind in FLOW_NAMES:
            if expression.match(name):
                if kind in ("port buffers", "hold repair", "design repair", "clock tree") and \
                        not master.startswith(BUFFER_MASTERS):
                    return None
                return kind
        if SYNTHESIZED_LOGIC.match(name):
            return "logic"
        return None

    def passes(self, name):
        return name != "port" and self.kind[name] in ["logic", "tie cells"] + FLOW_KINDS

    def label(self, name, pin):
        if name == "port":
            return "port:" + re.sub(r"\[\d+\]$", "", pin)
        if pin in ("SE", "SI"):
            return "scan"
        if self.kind[name] == "flops":
            return register_label(name)
        return register_label(name) + "/" + pin

    def ends(self, name, forward):
        """Pins at the far side of a cell's outputs (forward) or inputs."""
        master, connections = self.instances[name]
        for pin, nets in connections.items():
            if (self.directions[master].get(pin) == "output") != forward:
                continue
            for net in nets:
                if forward:
                    yield from self.loads.get(net, [])
                elif net in self.drivers:
                    yield self.drivers[net]

    def cone(self, start, memo, forward):
        """Labels at the end of the logic cone of a cell, through logic and buffers."""
        stack, open_cells = [(start, False)], set()
        while stack:
            name, expanded = stack.pop()
            if expanded:
                labels = set()
                for other, pin in self.ends(name, forward):
                    if self.passes(other):
                        labels |= memo[other]
                    else:
                        labels.add(self.label(other, pin))
                memo[name] = frozenset(labels)
                continue
            if name in memo or name in open_cells:
                continue
            open_cells.add(name)
            stack.append((name, True))
            stack.extend((other, False) for other, _ in self.ends(name, forward)
                         if self.passes(other) and other not in memo)
        return memo[start]

    def sinks(self, name):
        return self.cone(name, self.sink_memo, True)

    def sources(self, name):
        return self.cone(name, self.source_memo, False)


def classify(netlist, rules):
    """Kind and unit of every standard cell; unclassified cells are listed by name."""
    rules = [("scan links alone", "other logic", dict(sinks=["scan"]))] + rules
    compiled = [(unit, kind, {key: [pattern(p) for p in value] for key, value in conditions.items()})
                for unit, kind, conditions in rules]
    kinds, units, unclassified = collections.Counter(), collections.Counter(), list(netlist.unknown)
    for name, (master, _) in netlist.instances.items():
        kind = netlist.kind[name]
        if kind is None:
            unclassified.append(f"{name} ({master}): no kind for this name and cell")
            continue
        if kind == "macro":
            continue
        if kind in ("flops", "clock gates"):
            module = name.split(".")[0] if name.startswith("u_") else "level"
            units[f"{kind} in {module}"] += 1
        if kind != "logic":
            kinds[kind] += 1
            continue
        # A scan link may start from a net that logic makes anyway, so it
        # counts only where the cell drives nothing else.
        sinks, sources = netlist.sinks(name), netlist.sources(name)
        sinks = sinks - {"scan"} or sinks
        for unit, unit_kind, conditions in compiled:
            if not sinks or not fits(sinks, conditions["sinks"]):
                continue
            if "sources" in conditions and not fits(sources, conditions["sources"]):
                continue
            if "reaches" in conditions and not any(any(p.match(s) for p in conditions["reaches"]) for s in sinks):
                continue
            kinds[unit_kind] += 1
            units[unit] += 1
            break
        else:
            reach = ", ".join(sorted(sinks)[:4]) or "nothing"
            unclassified.append(f"{name} ({master}): logic that fits no unit, drives {reach}")
    return kinds, units, unclassified


def layout_check(path, netlist):
    """Taps from the DEF, and its SOURCE marks against the kinds from the names."""
    text = read_text(path)
    marks = dict(re.findall(r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+SOURCE\s+(\w+)", text, re.M))
    layout = read_def(path)
    taps = sum(1 for c in layout.components.values() if c.master.startswith("TAPCELL"))
    wrong = []
    placed = set()
    for component in layout.components.values():
        if component.master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = component.name.replace("\\", "")
        placed.add(name)
        kind = netlist.kind.get(name, "missing")
        source = marks.get(component.name, "NETLIST")
        if kind == "missing":
            wrong.append(f"{name}: in the DEF, not in the netlist")
        elif kind in FLOW_KINDS and source != "TIMING":
            wrong.append(f"{name}: named as {kind} but not made by the flow (SOURCE {source})")
        elif kind in ("flops", "clock gates", "logic", "macro") and source == "TIMING":
            wrong.append(f"{name}: counted as synthesized {kind} but made by the flow")
    wrong += [f"{name}: in the netlist, not in the DEF" for name in netlist.instances if name not in placed]
    return taps, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(RULES))
    parser.add_argument("--routed", type=pathlib.Path, required=True, help="the routed netlist")
    parser.add_argument("--synth", type=pathlib.Path, help="the synthesized netlist")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, help="the routed DEF, for taps")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of every cell, macro and block")
    parser.add_argument("--macro", action="append", default=[], help="a macro or block name")
    args = parser.parse_args()

    for path in [args.routed, args.synth, args.def_file, *args.lib]:
        if path is not None and not pathlib.Path(path).is_file():
            print(f"cell_kinds: no file {path}", file=sys.stderr)
            return 2
    directions = pin_directions(args.lib)

    columns, failures = {}, []
    netlists = {"routed": Netlist(args.routed, directions, set(args.macro))}
    if args.synth:
        netlists["synthesized"] = Netlist(args.synth, directions, set(args.macro))
    for stage, netlist in netlists.items():
        kinds, units, unclassified = classify(netlist, RULES[args.level])
        columns[stage] = (kinds, units)
        failures += [f"{stage} {line}" for line in unclassified]
    # The flow makes no cell under the synthesis's own names and removes no
    # flop, so a routed netlist from another synthesis shows up here.
    if args.synth:
        synthesized, routed = netlists["synthesized"], netlists["routed"]
        failures += [f"routed {name}: synthesized logic that the synthesized netlist lacks"
                     for name, kind in routed.kind.items() if kind == "logic" and name not in synthesized.kind]
        failures += [f"synthesized {name}: a flop that the routed netlist lacks"
                     for name, kind in synthesized.kind.items() if kind == "flops" and name not in routed.kind]
    taps = None
    if args.def_file:
        taps, wrong = layout_check(args.def_file, netlists["routed"])
        failures += [f"routed {line}" for line in wrong]
    if failures:
        for line in failures[:40]:
            print(f"cell_kinds: {line}", file=sys.stderr)
        print(f"cell_kinds: {len(failures)} cells not classified or not matched in {args.level}", file=sys.stderr)
        return 1

    stages = [stage for stage in ("synthesized", "routed") if stage in columns]
    print(f"level {args.level}: " + ", ".join(f"{stage} {netlists[stage].path}" for stage in stages))
    print(f"{'kind':<34}" + "".join(f"{stage:>13}" for stage in stages))
    for kind in KINDS:
        print(f"{kind:<34}" + "".join(f"{columns[stage][0][kind]:>13,}" for stage in stages))
    print(f"{'cells':<34}" + "".join(f"{sum(columns[stage][0].values()):>13,}" for stage in stages))
    print(f"{'taps, beside the cells':<34}" + "".join(f"{'':>13}" for stage in stages[:-1])
          + (f"{taps:>13,}" if taps is not None else f"{'-':>13}"))
    print()
    print(f"{'logic by unit':<34}" + "".join(f"{stage:>13}" for stage in stages))
    for unit in ["scan links alone"] + [unit for unit, _, _ in RULES[args.level]]:
        print(f"{unit:<34}" + "".join(f"{columns[stage][1][unit]:>13,}" for stage in stages))
    print()
    print(f"{'registers by module':<34}" + "".join(f"{stage:>13}" for stage in stages))
    for unit in sorted(key for key in columns[stages[-1]][1] if key.startswith(("flops", "clock gates"))):
        print(f"{unit:<34}" + "".join(f"{columns[stage][1][unit]:>13,}" for stage in stages))

    if args.synth:
        synthesized, routed = netlists["synthesized"].instances, netlists["routed"].instances
        kept = [name for name in synthesized if name in routed]
        resized = sum(1 for name in kept if synthesized[name][0] != routed[name][0]
                      and not (synthesized[name][0].startswith("DFF") and routed[name][0].startswith("SDF")))
        print()
        print(f"synthesized cells removed by the flow {len(synthesized) - len(kept):,}, "
              f"resized or swapped to another threshold {resized:,} (flops swapped for scan flops not counted)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
