#!/usr/bin/env python3
"""Find a simulation model for every cell of the netlist and write the file list."""

import argparse
import collections
import pathlib
import sys

from netlist import Models, Netlist, ParseError


def wrapper(cell, base, directions):
    ports = list(directions)
    lines = [f"module {cell} ({', '.join(ports)});"]
    for direction in ("output", "input"):
        names = [port for port in ports if directions[port] == direction]
        if names:
            lines.append(f"  {direction} {', '.join(names)};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {base} rvt ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="models of the memory macros")
    parser.add_argument("--out", required=True, help="folder for the wrappers and models.f")
    args = parser.parse_args()

    for path in args.cells + args.macros:
        if not pathlib.Path(path).is_file():
            sys.exit(f"cell_models: no model file {path}")
    try:
        netlist = Netlist(args.netlist)
        models = Models(args.cells, args.macros)
    except (OSError, ParseError) as error:
        sys.exit(f"cell_models: {error}")

    # every cell type needs a model, and every pin a port of it
    counts = collections.Counter(instance.cell for instance in netlist.instances.values())
    missing = sorted(cell for cell in counts if models.base(cell) is None)
    if missing:
        sys.exit(f"cell_models: no model for {len(missing)} cell types: {' '.join(missing)}")
    for instance in netlist.instances.values():
        unknown = set(instance.pins) - set(models.directions[models.base(instance.cell)])
        if unknown:
            sys.exit(f"cell_models: {instance.name} ({instance.cell}) has pins {sorted(unknown)} "
                     f"that its model lacks")

    # The kit has models of the RVT cells only. The LVT and SLVT cells have the same
    # function, so each gets a wrapper around its RVT twin.
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    wrappers = []
    for cell in sorted(counts):
        base = models.base(cell)
        if base != cell:
            wrappers.append(wrapper(cell, base, models.directions[base]))
    header = f"// Written by scripts/scan_shift_sim/cell_models.py for {netlist.module}; do not edit\n"
    (out / "vt_cells.v").write_text(header + "`timescale 1ns/10ps\n\n" + "\n\n".join(wrappers) + "\n")
    files = [str(pathlib.Path(path).resolve()) for path in args.cells + args.macros]
    files.append(str((out / "vt_cells.v").resolve()))
    (out / "models.f").write_text("\n".join(files) + "\n")

    # which file covers how much of the netlist
    cover = collections.Counter()
    for cell, count in counts.items():
        base = models.base(cell)
        source = models.files[base].name
        cover[source if base == cell else f"{source} (through vt_cells.v)"] += count
    print(f"cell_models: {sum(counts.values())} instances of {len(counts)} cell types, "
          f"{len(wrappers)} of them through wrappers")
    for source, count in sorted(cover.items()):
        print(f"  {count:7d}  {source}")


if __name__ == "__main__":
    main()
