#!/usr/bin/env python3
"""Copy a netlist with one input pin of one instance moved to a net that nothing drives."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = r"\.{pin}\(\s*([^)]*?)\s*\)"


def fail(message):
    sys.exit(f"float_pin: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="such as u_core_reset.u_sync.q$_DFF_P_")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", default="floating_net")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if re.search(rf"\b{re.escape(args.net)}\b", text):
        fail(f"{args.net} is already a name in {args.netlist}")

    instance = next((m for m in INSTANCE.finditer(text) if m.group(2).lstrip("\\") == args.instance), None)
    if not instance:
        fail(f"no instance {args.instance}")
    pin = re.compile(PIN.format(pin=re.escape(args.pin)))
    connection = pin.search(instance.group(3))
    if not connection:
        fail(f"{args.instance} has no pin {args.pin}")
    body = pin.sub(f".{args.pin}({args.net})", instance.group(3))
    text = text[:instance.start(3)] + body + text[instance.end(3):]

    # declared beside the first wire, so that no implicit net is needed
    first_wire = re.search(r"^\s*wire\b", text, re.M)
    if not first_wire:
        fail("no wire declaration")
    text = text[:first_wire.start()] + f" wire {args.net};\n" + text[first_wire.start():]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"float_pin: {args.instance} ({instance.group(1)}) pin {args.pin} moved from "
          f"{connection.group(1)} to the undriven net {args.net}")


if __name__ == "__main__":
    main()
