#!/usr/bin/env python3
"""Copy a flat netlist without some output ports and without cells that have no pins."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"strip_netlist: {message}")


def remove_ports(text, ports):
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail("no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        fail(f"module {header.group(1)} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # The port becomes a plain wire, so its drivers stay and nothing reads them.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            fail(f"port {port} is not declared once as an output")
    return text


def drop_empty_cells(text, cells):
    dropped = 0
    for cell in cells:
        instance = re.compile(r"^\s*" + re.escape(cell) + r"\s+\S+\s*\(\s*\)\s*;\n", re.M)
        text, count = instance.subn("", text)
        dropped += count
        if re.search(r"^\s*" + re.escape(cell) + r"\s", text, re.M):
            fail(f"an instance of {cell} has pins")
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-cell", action="append", default=[], metavar="CELL")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if len(re.findall(r"^module\s", text, re.M)) != 1:
        fail(f"{args.netlist} is not a flat netlist of one module")

    text = remove_ports(text, args.remove_port)
    text, dropped = drop_empty_cells(text, args.drop_cell)

    with open(args.output, "w") as target:
        target.write(text)
    print(f"strip_netlist: removed ports {' '.join(args.remove_port) or 'none'}, dropped {dropped} cells without pins")


if __name__ == "__main__":
    main()
