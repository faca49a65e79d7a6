#!/usr/bin/env python3
"""Hold a block's timing view to flat timing of the same ports at the same corner.

Every port is timed against clk, the view's only clock pin. For each input
the flat figures are the setup and hold requirement at the port against the
edge of clk there: the latest (earliest) delay from the port to the capturing
register's data pin, plus its setup (less its hold) time, less that
register's clock arrival, which counts from its own edge. So the figures do not
depend on which edges the flat run paired, and a register on axi_clk, which
captures at every second edge of clk, is read like any other. For each output
they are the latest and earliest arrival at the port after the clock edge,
from a register. Each edge at the port is compared on its own.

The view's figures are its setup_rising, hold_rising and rising_edge tables
read at the flat run's clock slew, data slew and load. An output's load is the
SDC's load plus the pin's own capacitance, which the view gives as the block's
wire to the pin and which a timer adds to the net. Early delays stand in
the groups that have an sdf_cond. The view's checks hold the block's on-chip
variation derates, but its delays leave them to the user, as any cell's do,
so the delays are compared with the SDC's cell derates applied.
"""
import argparse
import bisect
import json
import pathlib
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!\[\]\']+|[(){};:,]')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def parse_liberty(text):
    """Groups, simple attributes (name : value) and complex ones (name (values))."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif tokens[index + 1] == ":":
            stack[-1].attributes[token] = tokens[index + 2].strip('"')
            index += 3
        elif tokens[index + 1] == "(":
            end = tokens.index(")", index)
            values = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, values)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(values)
                index = end + 1
        else:
            index += 1
    return root.groups[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def lookup(library, table, point):
    """Bilinear lookup at point, a dict of the template's variables."""
    template = library.find("lu_table_template", table.names[0])
    template = template[0] if template else None
    variables, axes = [], []
    for number in ("1", "2"):
        variable = template.attributes.get(f"variable_{number}") if template else None
        if variable is None:
            break
        index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
        variables.append(variable)
        axes.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table.attributes["values"][0]]
    if len(axes) == 1:
        rows = [rows[0]]
        axes = [[0.0]] + axes
        variables = [None] + variables
    coordinates = [point.get(variable, 0.0) for variable in variables]

    def weights(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    i0, i1, u = weights(axes[0], coordinates[0])
    j0, j1, v = weights(axes[1], coordinates[1])
    low = rows[i0][j0] * (1 - v) + rows[i0][j1] * v
    high = rows[i1][j0] * (1 - v) + rows[i1][j1] * v
    return low * (1 - u) + high * u


def view_figures(library, pin, clock, clock_slew, data_slew, load, derates):
    """{(check, edge): ps} of one pin of the view, the delays with the block's derates."""
    found = {}
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock:
            continue
        kind = timing.attributes.get("timing_type")
        if kind in ("setup_rising", "hold_rising"):
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
            for edge in ("rise", "fall"):
                for table in timing.find(f"{edge}_constraint"):
                    found[(kind.split("_")[0], edge)] = lookup(library, table, point)
        elif kind == "rising_edge":
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            side = "min" if "sdf_cond" in timing.attributes else "max"
            for edge in ("rise", "fall"):
                for table in timing.find(f"cell_{edge}"):
                    found[(side, edge)] = lookup(library, table, point) * derates[side]
    return found


def find_pin(cell, name):
    pins = cell.find("pin", name)
    for bus in cell.find("bus"):
        pins += bus.find("pin", name)
    if not pins:
        sys.exit(f"check_handoff_liberty: the view has no pin {name}")
    return pins[0]


def path_figure(path_data, check, source):
    """Requirement at an input, or arrival at an output, in ps of one path.

    The input's delay counts from its arrival at the port, and the capturing
    register's clock arrival from its own edge, so neither needs the edges. A
    path with clock reconvergence pessimism has a launch clock path in common
    with its capture, which the view cannot hold, so it fails the check.
    """
    data = path_data["source_path"]
    if check in ("max", "min"):
        launch = path_data["source_clock_path"][0]["arrival"] * 1e12
        return path_data["data_arrival_time"] * 1e12 - launch
    if path_data["crpr"]:
        sys.exit(f"check_handoff_liberty: {source} has clock reconvergence pessimism, so its launch is not at the port")
    delay = (data[-1]["arrival"] - data[0]["arrival"]) * 1e12
    capture = path_data["target_clock_path"][-1]["arrival"] * 1e12
    margin = path_data["margin"] * 1e12
    if check == "setup":
        return delay + margin - capture
    return capture - margin - delay


def flat_figure(path, check):
    """The bounding figure of a port over its flat paths, and that path's endpoint.

    The flat run reports the worst path of each path group, so a port that
    reaches registers on clk and on axi_clk has one of each. The view's arc is
    the bound over all of them: the largest requirement, the latest arrival for
    max and the earliest for min.
    """
    checks = json.loads(path.read_text()).get("checks", [])
    if not checks:
        return None
    figures = [(path_figure(path_data, check, path), path_data["endpoint"]) for path_data in checks]
    return min(figures) if check == "min" else max(figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib")
    parser.add_argument("flat", type=pathlib.Path, help="folder of the flat run's JSON paths")
    parser.add_argument("--inputs", nargs="+", default=[])
    parser.add_argument("--outputs", nargs="+", default=[])
    parser.add_argument("--clock", default="clk", help="the view's clock pin")
    parser.add_argument("--slew", type=float, required=True, help="clock and data slew of the flat run, ps")
    parser.add_argument("--load", type=float, required=True, help="output load of the flat run, fF")
    parser.add_argument("--sdc", required=True, help="the flat run's SDC, for its cell derates")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--share", type=float, required=True, help="share of the figure also allowed")
    args = parser.parse_args()

    library = parse_liberty(pathlib.Path(args.lib).read_text())
    cell = library.find("cell")[0]
    derates = {"max": 1.0, "min": 1.0}
    for line in pathlib.Path(args.sdc).read_text().split("\n"):
        found = re.fullmatch(r"set_timing_derate -(early|late) -cell_delay ([0-9.]+)", line.strip())
        if found:
            derates["max" if found.group(1) == "late" else "min"] = float(found.group(2))
    rows = []
    for port, checks in [(port, ("setup", "hold")) for port in args.inputs] + \
            [(port, ("max", "min")) for port in args.outputs]:
        pin = find_pin(cell, port)
        load = args.load + (float(pin.attributes.get("capacitance", 0.0)) if checks == ("max", "min") else 0.0)
        view = view_figures(library, pin, args.clock, args.slew, args.slew, load, derates)
        for check in checks:
            for edge in ("rise", "fall"):
                path = args.flat / f"{port}.{check}.{edge}.json"
                flat = flat_figure(path, check) if path.is_file() else None
                rows.append((port, f"{check} {edge}", view.get((check, edge)), flat))

    failed = 0
    print(f"{'port':<18} {'check':<10} {'view':>9} {'flat':>9} {'diff':>7}  flat endpoint")
    for port, check, view, flat in rows:
        if view is None or flat is None:
            failed += 1
            print(f"{port:<18} {check:<10} {'-' if view is None else f'{view:9.1f}':>9} "
                  f"{'-' if flat is None else f'{flat[0]:9.1f}':>9}  FAIL: "
                  f"{'no arc in the view' if view is None else 'no flat path'}")
            continue
        difference = view - flat[0]
        limit = args.tolerance + args.share * abs(flat[0])
        verdict = "" if abs(difference) <= limit else f"  FAIL: over {limit:.1f}"
        failed += bool(verdict)
        print(f"{port:<18} {check:<10} {view:9.1f} {flat[0]:9.1f} {difference:7.1f}  {flat[1]}{verdict}")
    if failed:
        print(f"{args.lib}: {failed} of {len(rows)} figures differ from flat timing")
        return 1
    print(f"PASS {args.lib}: {len(rows)} figures within {args.tolerance:g} ps and {args.share:.0%} of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
