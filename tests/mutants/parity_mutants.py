#!/usr/bin/env python3
"""Run the top-level testbench's parity test on the RTL and on each mutant of
tests/cases/parity_mutants.toml.

The RTL must pass (BENCH PASS) and every mutant must fail (BENCH FAIL). A
mutant whose line is not found exactly once, a run that prints neither
verdict, or a survivor fails the check. The simulator's command comes from
make (--sim, with @FILES@, @TOP@ and @SEED@ to fill in).
"""
import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import tomllib

# The bench ends with "BENCH FAIL <count> failures". Every failure also prints a line of
# its own that starts with BENCH FAIL, and after 30 of them one more line says that the
# rest go unprinted, so only the count line is a verdict.
VERDICT_FAIL = re.compile(r"BENCH FAIL [0-9]+ failures")


def run_bench(sim, files, top, seed, log, plusargs):
    words = [w.replace("@FILES@", str(files)).replace("@TOP@", top).replace("@SEED@", str(seed))
             for w in shlex.split(sim)]
    with open(log, "w") as out:
        status = subprocess.run(words + plusargs, stdout=out, stderr=subprocess.STDOUT).returncode
    verdicts = [line for line in pathlib.Path(log).read_text().splitlines()
                if line == "BENCH PASS" or VERDICT_FAIL.fullmatch(line)]
    if len(verdicts) != 1:
        return "no verdict", status
    return ("pass" if verdicts[0] == "BENCH PASS" else "fail"), status


def file_list(design, rtl_dir, out):
    lines = [str(rtl_dir / pathlib.Path(name).name) for name in design["files"]]
    lines += [macro["model"] for macro in design["macros"] if "model" in macro]
    lines += design["bench"]["files"]
    out.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("designs/ifu_top.json"))
    parser.add_argument("--cases", type=pathlib.Path, default=pathlib.Path("tests/cases/parity_mutants.toml"))
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--test", default="parity")
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    mutants = tomllib.loads(args.cases.read_text()).get("mutant", [])
    if not mutants:
        print(f"parity mutants: no mutant in {args.cases}")
        return 1
    plusargs = [f"+test={args.test}", f"+seed={args.seed}"]
    top = design["bench"]["top"]
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)

    ok = True
    files = args.out / "rtl.f"
    file_list(design, args.rtl, files)
    rtl_verdict, status = run_bench(args.sim, files, top, args.seed, args.out / "rtl.log", plusargs)
    print(f"rtl: {rtl_verdict} (exit {status}), {args.out / 'rtl.log'}")
    if rtl_verdict != "pass":
        ok = False

    killed = 0
    for mutant in mutants:
        name = mutant["name"]
        folder = args.out / name
        shutil.copytree(args.rtl, folder / "rtl")
        target = folder / "rtl" / mutant["file"]
        text = target.read_text()
        found = text.count(mutant["from"])
        if found != 1:
            print(f"{name}: error, its line occurs {found} times in {mutant['file']}")
            ok = False
            continue
        target.write_text(text.replace(mutant["from"], mutant["to"]))
        file_list(design, folder / "rtl", folder / "files.f")
        verdict, status = run_bench(args.sim, folder / "files.f", top, args.seed, folder / "sim.log", plusargs)
        if verdict == "fail":
            killed += 1
            print(f"{name}: killed ({mutant['effect']})")
        elif verdict == "pass":
            print(f"{name}: SURVIVED ({mutant['effect']})")
            ok = False
        else:
            print(f"{name}: error, no verdict (exit {status}), {folder / 'sim.log'}")
            ok = False
    print(f"parity mutants: {killed} of {len(mutants)} killed; the RTL {'passes' if rtl_verdict == 'pass' else 'does not pass'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
