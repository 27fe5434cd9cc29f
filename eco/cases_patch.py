#!/usr/bin/env python3
"""Write a revision's cases patch: the other patches applied to a copy, the cases regenerated, and the difference."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

TREE = ("rtl", "model", "tb", "tests", "design.json", "constraints")


def copy_tree(source, target):
    target.mkdir(parents=True)
    for name in TREE:
        path = source / name
        if path.is_dir():
            shutil.copytree(path, target / name, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(path, target / name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="the tree the revision starts from")
    parser.add_argument("revision", help="the revision's patch folder, such as eco/eco1")
    parser.add_argument("work", help="an empty scratch folder")
    args = parser.parse_args()

    revision = pathlib.Path(args.revision)
    out = revision / "04_cases.patch"
    work = pathlib.Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    old, new = work / "a", work / "b"
    copy_tree(pathlib.Path(args.start), old)
    copy_tree(pathlib.Path(args.start), new)

    # every patch of the revision but the cases
    for patch in sorted(revision.glob("*.patch")):
        if patch == out:
            continue
        with patch.open() as text:
            subprocess.run(["patch", "-p1", "--quiet", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(new)],
                           stdin=text, check=True)
    environment = dict(os.environ, PYTHONDONTWRITEBYTECODE="1")
    subprocess.run([sys.executable, "model/gen_cases.py", "--out", "tests/cases"], cwd=new, env=environment, check=True)

    # README.rst is written by hand and travels in the bench patch
    done = subprocess.run(["diff", "-ruN", "-x", "README.rst", "a/tests/cases", "b/tests/cases"], cwd=work,
                          capture_output=True, text=True)
    if done.returncode > 1:
        sys.exit(done.stderr)
    text = re.sub(r"^(---|\+\+\+) (\S+)\t.*$", r"\1 \2", done.stdout, flags=re.M)
    text = re.sub(r"^diff -ruN -x README.rst a/(\S+) b/\S+$", r"diff -ruN a/\1 b/\1", text, flags=re.M)
    out.write_text(text)
    print(f"{out}: {text.count(chr(10) + '+++ ')} files")


if __name__ == "__main__":
    main()
