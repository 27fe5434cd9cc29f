#!/usr/bin/env python3
"""Write the design.json of a patched copy of the tree, with its paths pointing into the copy."""

import argparse
import json
import os
import pathlib


def inside(tree, names):
    """Paths of the copy as absolute paths, so that the file reads the same from any folder."""
    if names is None:
        return None
    if isinstance(names, str):
        return str(tree / names)
    return [str(tree / name) for name in names]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the patched copy, holding its own design.json")
    parser.add_argument("out", help="the design.json to write")
    args = parser.parse_args()

    tree = pathlib.Path(os.path.abspath(args.tree))
    design = json.loads((tree / "design.json").read_text())

    # The specification and the flow's own files are not part of the copy, so
    # those paths stay relative to the repository root.
    design["files"] = inside(tree, design["files"])
    design["inc"] = inside(tree, design.get("inc"))
    design["model"] = inside(tree, design.get("model"))
    design["flow"]["sdc"] = inside(tree, design["flow"].get("sdc"))

    bench = design["bench"]
    bench["files"] = inside(tree, bench["files"])
    bench["inc"] = inside(tree, bench.get("inc"))
    bench["data"] = inside(tree, bench.get("data"))
    cases = tree / "tests" / "cases"
    bench["plusargs"] = [f"{words} +cases={cases}" for words in bench["plusargs"]]

    for name in design["files"] + bench["files"]:
        if not pathlib.Path(name).is_file():
            raise SystemExit(f"design_json.py: {name} is missing from the copy")
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
