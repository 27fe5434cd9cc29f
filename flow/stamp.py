#!/usr/bin/env python3
"""Write the SHA-256 of a step's inputs to a stamp file, and touch it only when they change."""

import argparse
import hashlib
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", help="stamp file, one line for each input")
    parser.add_argument("--text", action="append", default=[], help="a command line or version that the step uses")
    parser.add_argument("inputs", nargs="*", help="input files")
    args = parser.parse_intermixed_args()

    lines = []
    for text in args.text:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  text: {text}")
    missing = []
    for name in args.inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            missing.append(name)
            continue
        digest = hashlib.sha256()
        with path.open("rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}")
    if missing:
        sys.exit(f"{args.stamp}: missing inputs: {' '.join(missing)}")

    stamp = pathlib.Path(args.stamp)
    content = "\n".join(lines) + "\n"
    if stamp.is_file() and stamp.read_text() == content:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_suffix(".tmp")
    temporary.write_text(content)
    temporary.replace(stamp)


if __name__ == "__main__":
    main()
