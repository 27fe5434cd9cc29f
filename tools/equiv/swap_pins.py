#!/usr/bin/env python3
"""Copy a netlist with two input pins swapped on the gate that drives one flop's D pin."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")


def fail(message):
    sys.exit(f"swap_pins: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--flop", required=True, help="flop instance, such as u_apb.pready$_DFF_P_")
    parser.add_argument("--pins", nargs=2, required=True, metavar="PIN")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    instances = list(INSTANCE.finditer(text))

    flop = next((m for m in instances if m.group(2).lstrip("\\") == args.flop), None)
    if not flop:
        fail(f"no instance {args.flop}")
    data = dict(PIN.findall(flop.group(3))).get("D")
    if not data:
        fail(f"{args.flop} has no D pin")

    gate = next((m for m in instances if dict(PIN.findall(m.group(3))).get("Y") == data), None)
    if not gate:
        fail(f"no gate drives {data}")
    pins = dict(PIN.findall(gate.group(3)))
    first, second = args.pins
    if first not in pins or second not in pins or pins[first] == pins[second]:
        fail(f"{gate.group(2)} ({gate.group(1)}) has no pins {first} and {second} on two nets")

    body = PIN.sub(lambda m: f".{m.group(1)}({pins[second] if m.group(1) == first else pins[first] if m.group(1) == second else m.group(2)})",
                   gate.group(3))
    text = text[:gate.start(3)] + body + text[gate.end(3):]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"swap_pins: {gate.group(2)} ({gate.group(1)}) before {args.flop} now has "
          f"{first} on {pins[second]} and {second} on {pins[first]}")


if __name__ == "__main__":
    main()
