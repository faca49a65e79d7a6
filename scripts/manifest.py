#!/usr/bin/env python3
"""Write the hand-off manifest: every view with the database, stage and commit it comes from.

The flow stamps each stage with one hash of its inputs (scripts/stamp.py). A
level's layout comes from the commits whose files, with the build's own files
as they are now, give every one of its stage keys from synthesis to the final
stage. The keys' inputs are read from a dry run of the flow, which prints each
stamp command. The manifest lists those commits, and the commit and changed
files of the hand-off scripts themselves.

The target fails, after writing the manifest, where the views are not of one
current build: a copy of a database that the flow has since replaced, stage
keys that no commit gives, or a top whose layout read other partition views
than the hand-off's. Beside each GDS and netlist it records what the level's
whole sign-off run read, which make handoff-checks holds the views to.
"""
import argparse
import datetime
import hashlib
import json
import pathlib
import shlex
import subprocess
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_handoff_lef import read_lef  # noqa: E402

COMMITS_SEARCHED = 200

SCRIPTS = {
    "gds": ["flow/gds.py"],
    "lef": ["flow/handoff.tcl", "flow/abstract_pins.py", "scripts/handoff_lef.py"],
    "netlist": ["flow/handoff.tcl"],
    "spef": ["flow/handoff.tcl"],
    "liberty": ["flow/handoff_liberty.tcl", "flow/handoff_reference.tcl", "scripts/budget_registers.tcl",
                "constraints/budget_registers.txt", "scripts/handoff_sdc.tcl"],
    "sdc": ["scripts/handoff_sdc.tcl", "flow/handoff_reference.tcl", "scripts/budget_registers.tcl",
            "constraints/budget_registers.txt"],
}

NOTES = {
    "gds": "The final DEF over the kit's cell layouts. make handoff-checks holds it, byte for byte, to the "
           "GDS that the level's whole sign-off run read. The SRAMs (fakeram*) are empty cells, since the kit "
           "has no layout for them. The chip puts in its own SRAM layouts under the same cell names, with the "
           "outlines and pins of the SRAM LEF.",
    "lef": "Abstract with every used layer blocked, opened along the pins' edges to the real metal "
           "of a 1.0 um band; supply pins as in the final DEF.",
    "netlist": "Routed netlist without tap and fill cells, written from the hand-off copy of the final "
               "database. Sign-off reads no routed netlist, only the synthesized one and the final DEF, so "
               "the database's DEF must be the DEF that sign-off read, and make handoff-checks holds the "
               "netlist equal to sign-off's own netlist of that DEF in every instance, master and connection. "
               "The top's holds the partitions as cells.",
    "spef": "The kit's one extraction rule set (rcx_patterns.rules) has a single corner, so the "
            "three files hold the same parasitics, and the corners differ by the cells' Liberty alone.",
    "liberty": "Functional mode, from the SDC without drivers, one corner loaded. The SRAMs have "
               "typical Liberty only, used at every corner.",
    "sdc": "Standalone: clocks, generated axi_clk, case analysis, margins, derates, drivers, loads "
           "and port budgets as numbers, counted from the named register's clock arrival.",
}

SHIFT_NOTE = ("Shift mode, from its SDC without drivers, one corner loaded, with scan_en and test_mode free of "
              "their case analysis so that the view holds their arcs.")

TOP_NOTES = {
    "gds": " The partitions are merged in from their hand-off GDS, which the top's sign-off run read too.",
    "liberty": " The partitions enter as their hand-off Liberty at the same corner.",
    "lef": " M9 holds only the VDD and VSS straps, as pins, and is otherwise open for the chip.",
}


class Hashes:
    """sha256 of files on disk and of blobs in git, each read once."""

    def __init__(self):
        self.files = {}
        self.blobs = {}

    def file(self, path):
        path = str(path)
        if path not in self.files:
            try:
                self.files[path] = hashlib.sha256(pathlib.Path(path).read_bytes()).digest()
            except OSError:
                self.files[path] = None
        return self.files[path]

    def blob(self, blob):
        if blob not in self.blobs:
            content = subprocess.run(["git", "cat-file", "blob", blob], capture_output=True, check=True).stdout
            self.blobs[blob] = hashlib.sha256(content).digest()
        return self.blobs[blob]


def pins_of(path):
    size, pins = read_lef(str(path))
    return size, {name: (pin["direction"], pin["use"], {layer: sorted(boxes) for layer, boxes in pin["layers"].items()})
                  for name, pin in pins.items()}


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def read_stages(path, stamp_command, folders):
    """{level: [(key, files, texts)]} from the stamp commands of a dry run of the flow, for the keys
    in each level's folder."""
    levels_of = {pathlib.PurePosixPath(folder): level for level, folder in folders.items()}
    levels = {}
    head = shlex.split(stamp_command)
    for line in pathlib.Path(path).read_text().split("\n"):
        words = shlex.split(line) if line.startswith(stamp_command) else []
        if len(words) <= len(head):
            continue
        key = pathlib.PurePosixPath(words[len(head)])
        if key.parent not in levels_of or key.name == "final.gds.key":
            continue
        files, texts = [], []
        for option, value in zip(words[len(head) + 1::2], words[len(head) + 2::2]):
            (files if option == "--file" else texts).append(value)
        levels.setdefault(levels_of[key.parent], []).append((str(key), files, texts))
    return levels


def stamp(files, texts, content):
    """The key that scripts/stamp.py writes, or None where a file is missing."""
    digest = hashlib.sha256()
    for name in files:
        hashed = content(name)
        if hashed is None:
            return None
        digest.update(name.encode() + b"\0")
        digest.update(hashed)
    for text in texts:
        digest.update(b"text\0" + text.encode() + b"\0")
    return digest.hexdigest() + "\n"


def provenance(keys, build, hashes, commits):
    """Commits, and the working tree, that give every key; keys that the working tree misses."""
    tracked = sorted({name for _, files, _ in keys for name in files
                      if not name.startswith("/") and not name.startswith(build + "/")})

    def written(key):
        try:
            return pathlib.Path(key).read_text()
        except OSError:
            return None

    def matches(content):
        return [key for key, files, texts in keys if stamp(files, texts, content) != written(key)]

    missed = matches(hashes.file)
    found = []
    for commit in commits:
        listing = git("ls-tree", "-r", commit, "--", *tracked)
        blobs = {}
        for line in listing.splitlines():
            meta, name = line.split("\t", 1)
            blobs[name] = meta.split()[2]

        def content(name):
            if name in blobs:
                return hashes.blob(blobs[name])
            if name in tracked:
                return None
            return hashes.file(name)

        if not matches(content):
            found.append(commit)
    return found, missed


def uncommitted(keys, build, hashes, commit):
    """The tracked inputs of the keys that differ from the commit."""
    names = sorted({name for _, files, _ in keys for name in files
                    if not name.startswith("/") and not name.startswith(build + "/")})
    blobs = {}
    for line in git("ls-tree", "-r", commit, "--", *names).splitlines():
        meta, name = line.split("\t", 1)
        blobs[name] = meta.split()[2]
    return [name for name in names if name not in blobs or hashes.blob(blobs[name]) != hashes.file(name)]


def signed_off(level, runs, configs, hashes):
    """The level's whole sign-off run: its verdict and the files that it read, by sign-off's names."""
    path = pathlib.Path(runs) / level / "report.json"
    record = {"report": str(path), "sha256": None, "version": None, "verdict": None, "release": None,
              "whole_run": None, "read": {}}
    try:
        report = json.loads(path.read_text())
        config = tomllib.loads((pathlib.Path(configs) / f"{level}.toml").read_text())
    except (OSError, ValueError) as error:
        record["error"] = str(error)
        return record
    record.update(sha256=hashes.file(path).hex(), version=report.get("version"), verdict=report.get("verdict"),
                  release=report.get("release"), whole_run=report.get("not_run") == [])
    names = {kind: config.get("files", {}).get(kind) for kind in ("synth", "def", "gds")}
    names.update({f"{block['name']} gds": block.get("gds") for block in config.get("macro", []) if "report" in block})
    names.update({f"{block['name']} report": block["report"] for block in config.get("macro", []) if "report" in block})
    inputs = report.get("inputs", {})
    record["read"] = {kind: {"file": name, "sha256": inputs.get(name)} for kind, name in names.items() if name}
    return record


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--final-stage", required=True)
    parser.add_argument("--source", action="append", default=[],
                        help="LEVEL=FOLDER:STAGE for a level whose final database is not the flow's own")
    parser.add_argument("--stages", required=True, help="a dry run of the flow up to each level's final stage")
    parser.add_argument("--stamp", required=True, help="the stamp command as the flow runs it")
    parser.add_argument("--router", required=True, help="the router's version")
    parser.add_argument("--runs", required=True, help="the folder of the whole sign-off runs")
    parser.add_argument("--configs", default="signoff", help="the folder of the sign-off configurations")
    parser.add_argument("--shift-corners", nargs="*", default=[], help="corners of the shift-mode Liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    handoff = pathlib.Path(args.handoff)
    work = handoff / "work"
    hashes = Hashes()
    problems = []
    head = git("rev-parse", "--short=12", "HEAD").strip()
    commits = git("rev-list", f"--max-count={COMMITS_SEARCHED}", "HEAD").split()
    short = {commit: commit[:12] for commit in commits}
    folders = {level: f"{args.build}/{level}" for level in args.levels}
    stages = {level: args.final_stage for level in args.levels}
    for item in args.source:
        level, place = item.split("=", 1)
        folders[level], stages[level] = place.rsplit(":", 1)
    keys = read_stages(args.stages, args.stamp, folders)
    scripts = sorted({script for names in SCRIPTS.values() for script in names} |
                     {"flow/common.tcl", "scripts/handoff.mk", "scripts/manifest.py", "scripts/check_handoff_lef.py",
                      "scripts/check_handoff_signed.py"})
    changed = [line[3:] for line in git("status", "--porcelain", "--", *scripts).splitlines()]

    layouts = {}
    for level in args.levels:
        database = work / level / "final.odb"
        final = pathlib.Path(folders[level]) / f"{stages[level]}.odb"
        current = hashes.file(database) is not None and hashes.file(database) == hashes.file(final)
        if not current:
            problems.append(f"{level}: {final} has changed since the hand-off copy was taken")
        found, missed = provenance(keys.get(level, []), args.build, hashes, commits)
        if not keys.get(level):
            problems.append(f"{level}: the dry run of the flow printed no stage keys")
        elif not found and missed:
            problems.append(f"{level}: no commit of the last {COMMITS_SEARCHED} and not the working tree gives "
                            f"the stage keys {' '.join(pathlib.Path(key).stem for key in missed)}")
        elif not found:
            problems.append(f"{level}: built from uncommitted files, which the working tree holds and no commit "
                            f"does ({' '.join(uncommitted(keys.get(level, []), args.build, hashes, head)) or '?'})")
        layouts[level] = {
            "database": str(database),
            "copy_of": f"{folders[level]}/final.odb ({stages[level]})",
            "sha256": hashes.file(database).hex() if hashes.file(database) else None,
            "current": current,
            "commits": [short[commit] for commit in found],
            "working_tree": not missed,
            "stage_keys_missed_by_working_tree": [pathlib.Path(key).stem for key in missed],
        }

    # The top's layout read the partitions' flow views; their pins must be the hand-off LEF's.
    for partition in args.partitions:
        used = pathlib.Path(args.build) / partition / "abstract" / f"{partition}.lef"
        made = handoff / partition / f"{partition}.lef"
        if not used.is_file() or not made.is_file():
            problems.append(f"{partition}: {used if not used.is_file() else made} is missing")
            continue
        if pins_of(used) != pins_of(made):
            problems.append(f"ifu_top: its layout read {used}, whose outline or pins differ from {made}")

    views = []

    def add(level, kind, name, **extra):
        path = handoff / level / name
        digest = hashes.file(path)
        if digest is None:
            problems.append(f"{path} is missing")
        views.append({
            "level": level, "view": kind, "file": str(path), **extra,
            "bytes": path.stat().st_size if path.is_file() else None,
            "sha256": digest.hex() if digest else None,
            "database": layouts[level]["database"], "stage": stages[level],
            "layout_commits": layouts[level]["commits"],
            "made_by": SCRIPTS[kind], "note": NOTES[kind] + (TOP_NOTES.get(kind, "")
                                                            if level not in args.partitions else ""),
        })

    # what each whole sign-off run read, beside the delivered GDS and netlist
    runs = {level: signed_off(level, args.runs, args.configs, hashes) for level in args.levels}
    unsigned = []

    def hex_of(path):
        digest = hashes.file(path)
        return digest.hex() if digest else None

    def read(level, kind):
        entry = runs[level]["read"].get(kind, {})
        return {"file": entry.get("file"), "sha256": entry.get("sha256")}

    def same(signed, path):
        return signed is not None and path is not None and signed == hex_of(path)

    for level in args.levels:
        run = runs[level]
        if run["verdict"] != "PASS" or not run["whole_run"]:
            reason = run.get("error") or (run["verdict"] if run["verdict"] != "PASS" else "checks not run")
            unsigned.append(f"{level}: {run['report']} is not of a whole run that passed ({reason})")

        gds = {**read(level, "gds"), "blocks": {}}
        gds["equal"] = same(gds["sha256"], handoff / level / f"{level}.gds")
        if not gds["equal"]:
            unsigned.append(f"{level}: the hand-off GDS is not the GDS that sign-off read")
        for block in [kind.split()[0] for kind in run["read"] if kind.endswith(" gds")]:
            entry = {**read(level, f"{block} gds"), "report": read(level, f"{block} report")}
            entry["equal"] = same(entry["sha256"], handoff / block / f"{block}.gds")
            entry["report_is_the_block_run"] = same(entry["report"]["sha256"], pathlib.Path(runs[block]["report"])
                                                    if block in runs else None)
            gds["blocks"][block] = entry
            if not entry["equal"] or not entry["report_is_the_block_run"]:
                unsigned.append(f"{level}: its run read another {block} GDS or report than the hand-off's")
        add(level, "gds", f"{level}.gds", signed_off=gds)

        add(level, "lef", f"{level}.lef")

        database_def = work / level / "final.def"
        signoff_netlist = pathlib.Path(args.runs) / level / "layout" / "final.v"
        netlist = {
            "def": read(level, "def"),
            "database_def": {"file": str(database_def), "sha256": hex_of(database_def)},
            "signoff_netlist": {"file": str(signoff_netlist), "sha256": hex_of(signoff_netlist)},
            "synth": read(level, "synth"),
        }
        netlist["def_equal"] = same(netlist["def"]["sha256"], database_def)
        if not netlist["def_equal"]:
            unsigned.append(f"{level}: the hand-off database's DEF is not the DEF that sign-off read")
        add(level, "netlist", f"{level}.v", signed_off=netlist)

        for corner in args.corners:
            add(level, "liberty", f"{level}.{corner}.lib", corner=corner)
        for corner in args.shift_corners:
            add(level, "liberty", f"{level}.shift.{corner}.lib", corner=corner, mode="shift")
            views[-1]["note"] = SHIFT_NOTE + views[-1]["note"][len(NOTES["liberty"]):]
        for corner in args.corners:
            add(level, "spef", f"{level}.{corner}.spef", corner=corner)
        for mode in args.modes:
            add(level, "sdc", f"{level}.{mode}.sdc", mode=mode)

    manifest = {
        "generated_by": "scripts/manifest.py",
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "handoff_scripts": {"commit": head, "changed_since_commit": changed},
        "router": args.router,
        "layouts": layouts,
        "signoff_runs": runs,
        "views": views,
        "consistent": not problems,
        "problems": problems,
        "signed_off": not unsigned,
        "not_signed_off": unsigned,
    }
    pathlib.Path(args.out).write_text(json.dumps(manifest, indent=1) + "\n")

    for level, layout in layouts.items():
        commits_text = " ".join(layout["commits"][:6]) + (" ..." if len(layout["commits"]) > 6 else "")
        print(f"{level:<13} {stages[level]} {layout['sha256'][:12] if layout['sha256'] else '-'}  "
              f"commits {commits_text or 'none'}{'; working tree too' if layout['working_tree'] else ''}")
    print(f"{len(views)} views in {args.out}; hand-off scripts at {head}"
          f"{', changed: ' + ' '.join(changed) if changed else ''}")
    for level, run in runs.items():
        print(f"{level:<13} sign-off {run['version'] or '-'} {run['verdict'] or 'no report'}"
              f"{'' if run['whole_run'] else ', not a whole run'}")
    for text in unsigned:
        print(f"not signed off: {text}")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
