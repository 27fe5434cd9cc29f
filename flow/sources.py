#!/usr/bin/env python3
"""Write the RTL file list for synthesis: design.json's files, else rtl/ with packages first."""

import json
import pathlib
import sys


def from_design(design):
    spec = json.loads(design.read_text())
    files = [pathlib.Path(name) for name in spec["files"]]
    includes = [pathlib.Path(name) for name in spec.get("inc") or []]
    return files, includes


def from_tree(root):
    models = root / "mem" / "model"
    sources = [path for path in sorted(root.rglob("*.sv")) if models not in path.parents]
    # rtl/ffd_pkg.sv first, then the other packages, then the modules
    first = [root / "ffd_pkg.sv"]
    packages = [path for path in sources if path.name.endswith("_pkg.sv") and path not in first]
    modules = [path for path in sources if not path.name.endswith("_pkg.sv")]
    return first + packages + modules, []


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: sources.py OUT.f")
    design = pathlib.Path("design.json")
    files, includes = from_design(design) if design.exists() else from_tree(pathlib.Path("rtl"))
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit("missing sources: " + " ".join(missing))
    lines = [f"+incdir+{path}" for path in includes] + [str(path) for path in files]
    pathlib.Path(sys.argv[1]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
