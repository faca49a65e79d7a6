#!/usr/bin/env python3
"""Write a stage's key: one hash over its input files' contents and its settings.

The key file is rewritten only when the hash changes, so make redoes a stage
when what it reads changes and not when a file is merely touched.
"""
import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key", type=pathlib.Path)
    parser.add_argument("--file", action="append", default=[], help="an input file")
    parser.add_argument("--text", action="append", default=[], help="a setting")
    args = parser.parse_args()

    digest = hashlib.sha256()
    missing = []
    for name in args.file:
        path = pathlib.Path(name)
        if not path.is_file():
            missing.append(name)
            continue
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    if missing:
        print(f"stamp: {args.key}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    line = digest.hexdigest() + "\n"
    if args.key.is_file() and args.key.read_text() == line:
        return 0
    args.key.parent.mkdir(parents=True, exist_ok=True)
    scratch = args.key.with_name(args.key.name + ".new")
    scratch.write_text(line)
    scratch.replace(args.key)
    print(f"stamp: {args.key} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
