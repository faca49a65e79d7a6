#!/usr/bin/env python3
"""Hold each level's hand-off GDS and netlist to the files that its whole sign-off run read.

Sign-off reads the synthesized netlist and the final DEF, and no routed
netlist. The hand-off netlist passes when the DEF of the database that wrote it
is the signed-off DEF, byte for byte, and when it equals sign-off's own netlist
of that DEF in every module, port, wire, assignment, instance, master and pin
connection. The DEF's instances that neither netlist holds must all be tap and
fill cells.
"""
import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys
import tomllib

SHOWN = 5

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]|\S")


class Failure(Exception):
    pass


def sha256(path):
    try:
        return hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()
    except OSError:
        return None


def read_report(path, name):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except OSError:
        raise Failure(f"no sign-off report {path}")
    except ValueError as error:
        raise Failure(f"{path} is not JSON ({error})")
    for key in ("version", "name", "verdict", "not_run", "inputs"):
        if key not in report:
            raise Failure(f"{path} has no \"{key}\"")
    if report["name"] != name:
        raise Failure(f"{path} is the report of {report['name']}, not of {name}")
    return report


def signed_hash(report, name):
    digest = report["inputs"].get(name)
    if not digest:
        raise Failure(f"the sign-off run did not read {name}")
    return digest


# netlists as the router writes them
def parse_netlist(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError:
        raise Failure(f"no netlist {path}")
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path} ends inside a statement")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: '{expected}' expected, '{token}' found (token {position})")
        position += 1
        return token

    def until(*ends):
        """The tokens up to the first end at depth 0, as one string."""
        depth = 0
        words = []
        while True:
            token = take()
            if depth == 0 and token in ends:
                return " ".join(words), token
            if token in ("(", "{", "["):
                depth += 1
            elif token in (")", "}", "]"):
                depth -= 1
            words.append(token)

    modules = {}
    while position < len(tokens):
        take("module")
        name = take()
        if name in modules:
            raise Failure(f"{path} holds module {name} twice")
        take("(")
        ports, _ = until(")")
        take(";")
        module = modules[name] = {
            "ports": set(ports.replace(",", " ").split()),
            "declared": {},
            "assigns": collections.Counter(),
            "instances": {},
        }
        while True:
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                names, _ = until(";")
                width = ""
                if names.startswith("["):
                    width, names = names[:names.index("]") + 1], names[names.index("]") + 1:]
                for net in names.replace(",", " ").split():
                    if (word, net) in module["declared"]:
                        raise Failure(f"{path}: {word} {net} declared twice in {name}")
                    module["declared"][(word, net)] = width
            elif word == "assign":
                left, _ = until("=")
                right, _ = until(";")
                module["assigns"][(left, right)] += 1
            else:
                instance = take()
                if instance in module["instances"]:
                    raise Failure(f"{path}: instance {instance} twice in {name}")
                take("(")
                pins = {}
                end = ","
                while end == ",":
                    take(".")
                    pin = take()
                    take("(")
                    net, _ = until(")")
                    if pin in pins:
                        raise Failure(f"{path}: pin {pin} of {instance} connected twice")
                    pins[pin] = net
                    end = take()
                if end != ")":
                    raise Failure(f"{path}: ')' expected after the pins of {instance}, '{end}' found")
                take(";")
                module["instances"][instance] = (word, pins)
    return modules


def compare(modules, others, label):
    """Differences between two parsed netlists, the first few of each kind."""
    found = []

    def differ(kind, ours, theirs):
        keys = sorted(set(ours) | set(theirs), key=str)
        bad = [key for key in keys if ours.get(key) != theirs.get(key)]
        if bad:
            shown = ", ".join(describe(key, ours.get(key), theirs.get(key)) for key in bad[:SHOWN])
            found.append(f"{kind} unlike {label}: {len(bad)} ({shown})")

    def describe(key, ours, theirs):
        name = " ".join(key) if isinstance(key, tuple) else str(key)
        if ours is None or theirs is None:
            return f"{name} only in {'sign-off' if ours is None else 'ours'}"
        if isinstance(ours, tuple) and ours[0] != theirs[0]:
            return f"{name} {ours[0]} against {theirs[0]}"
        if isinstance(ours, tuple):
            pins = sorted(pin for pin in set(ours[1]) | set(theirs[1]) if ours[1].get(pin) != theirs[1].get(pin))
            return f"{name} pins {' '.join(pins)}"
        return name

    differ("modules", {name: True for name in modules}, {name: True for name in others})
    for name in sorted(set(modules) & set(others)):
        ours, theirs = modules[name], others[name]
        differ(f"ports of {name}", dict.fromkeys(ours["ports"], True), dict.fromkeys(theirs["ports"], True))
        differ(f"declarations of {name}", ours["declared"], theirs["declared"])
        differ(f"assignments of {name}", ours["assigns"], theirs["assigns"])
        differ(f"instances of {name}", ours["instances"], theirs["instances"])
    return found


def def_components(path):
    """{instance: master} from the DEF's COMPONENTS, names unescaped."""
    components = {}
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared, inside = int(words[1]), True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components[re.sub(r"\\(.)", r"\1", words[1])] = words[2]
    if declared is None or len(components) != declared:
        raise Failure(f"{path}: {len(components)} components read, {declared} declared")
    return components


def check_netlist(level, netlist, database_def, signed_def, signoff_netlist, tap, fills):
    delivered = sha256(netlist)
    if delivered is None:
        raise Failure(f"no netlist {netlist}")
    database = sha256(database_def)
    hashes = f"delivered {delivered} signed DEF {signed_def}"
    if database != signed_def:
        raise Failure(f"{hashes}: the hand-off database's DEF {database_def} is "
                      f"{database or 'missing'}, not the signed-off DEF")

    ours = parse_netlist(netlist)
    theirs = parse_netlist(signoff_netlist)
    differences = compare(ours, theirs, f"sign-off's netlist {signoff_netlist}")
    if differences:
        raise Failure(f"{hashes}: " + "; ".join(differences))
    if list(ours) != [level]:
        raise Failure(f"{hashes}: the netlist holds the modules {' '.join(ours)}, and only {level} is expected")

    # every cell of the DEF in the netlist, or a tap or fill cell
    removed = {tap, *fills}
    instances = ours[level]["instances"]
    components = def_components(database_def)
    unknown = sorted(name for name in instances if name not in components)
    other = sorted(name for name in instances if name in components and components[name] != instances[name][0])
    physical = sorted(name for name in instances if instances[name][0] in removed)
    dropped = sorted(name for name in components if name not in instances and components[name] not in removed)
    for count, text in ((unknown, "instances that the DEF lacks"), (other, "instances of another master than the DEF's"),
                        (physical, "tap or fill cells kept"), (dropped, "cells of the DEF left out")):
        if count:
            raise Failure(f"{hashes}: {len(count)} {text} ({', '.join(count[:SHOWN])})")

    left_out = [components[name] for name in components if name not in instances]
    taps = left_out.count(tap)
    masters = {master for master, _ in instances.values()}
    pins = sum(1 for _, connections in instances.values() for net in connections.values() if net)
    return (f"{hashes}; equal to sign-off's netlist of that DEF ({sha256(signoff_netlist)}): "
            f"{len(instances)} instances of {len(masters)} masters, {pins} connected pins; "
            f"{taps} tap and {len(left_out) - taps} fill cells of the DEF left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--runs", required=True, help="the folder of the whole sign-off runs")
    parser.add_argument("--configs", default="signoff", help="the folder of the sign-off configurations")
    parser.add_argument("--plan", default="flow/plan.toml")
    args = parser.parse_args()

    handoff = pathlib.Path(args.handoff)
    runs = pathlib.Path(args.runs)
    lines = []

    def record(level, view, check):
        try:
            lines.append(f"PASS {level} {view}: {check()}")
        except Failure as error:
            lines.append(f"FAIL {level} {view}: {error}")
        except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
            lines.append(f"FAIL {level} {view}: the check stopped ({type(error).__name__}: {error})")
        print(lines[-1], flush=True)

    def physical_cells():
        plan = tomllib.loads(pathlib.Path(args.plan).read_text())
        return plan["grid"]["tap_cell"], plan["fill"]["fill_cells"]

    # A level's run is named after its configuration, which may be another level's (the
    # ECO'd top's for the top): the configuration's own name, else its file's.
    def run_name(level):
        path = pathlib.Path(args.configs, f"{level}.toml")
        return tomllib.loads(path.read_text()).get("name") or path.resolve().stem

    reports = {}
    unusable = {}
    for level in args.levels:
        def report_check(level=level):
            path = runs / level / "report.json"
            unusable[level] = "its sign-off report fails"
            report = read_report(path, run_name(level))
            if report["verdict"] != "PASS":
                raise Failure(f"sign-off {report['version']} says {report['verdict']} in {path}")
            if report["not_run"]:
                raise Failure(f"{path} is not of a whole run: {' '.join(map(str, report['not_run']))} not run")
            reports[level] = report
            return f"sign-off {report['version']} PASS, every check run, {path} {sha256(path)}"

        record(level, "report", report_check)

        def files():
            if level not in reports:
                raise Failure(f"nothing signed off to compare with, since {unusable[level]}")
            config = tomllib.loads(pathlib.Path(args.configs, f"{level}.toml").read_text())
            return reports[level], config

        def gds_check(level=level):
            report, config = files()
            delivered = sha256(handoff / level / f"{level}.gds")
            signed = signed_hash(report, config["files"]["gds"])
            if delivered != signed:
                raise Failure(f"delivered {delivered or 'missing'} signed {signed} ({config['files']['gds']})")
            return f"delivered {delivered} signed {signed}"

        record(level, "gds", gds_check)

        def netlist_check(level=level):
            report, config = files()
            signed_def = signed_hash(report, config["files"]["def"])
            return check_netlist(level, handoff / level / f"{level}.v", handoff / "work" / level / "final.def",
                                 signed_def, runs / level / "layout" / "final.v", *physical_cells())

        record(level, "netlist", netlist_check)

        # The run of a level with hardened blocks read their GDS and reports,
        # which must be the delivered GDS and the reports checked here.
        try:
            config = tomllib.loads(pathlib.Path(args.configs, f"{level}.toml").read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            lines.append(f"FAIL {level} blocks: the check stopped ({error})")
            print(lines[-1])
            continue
        for block in config.get("macro", []):
            if "report" not in block:
                continue
            name = block["name"]

            def block_gds(name=name, block=block, level=level):
                report, _ = files()
                delivered = sha256(handoff / name / f"{name}.gds")
                signed = signed_hash(report, block["gds"])
                if delivered != signed:
                    raise Failure(f"delivered {delivered or 'missing'} signed {signed} ({block['gds']})")
                return f"delivered {delivered} signed {signed}"

            def block_report(name=name, block=block, level=level):
                report, _ = files()
                ours = sha256(runs / name / "report.json")
                read = signed_hash(report, block["report"])
                if ours != read:
                    raise Failure(f"{level}'s run read the report {read}, and {runs / name / 'report.json'} "
                                  f"is {ours or 'missing'}")
                return f"{level}'s run read {runs / name / 'report.json'} {read}"

            record(level, f"gds {name}", block_gds)
            record(level, f"report {name}", block_report)

    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"{len(lines) - failed} of {len(lines)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
