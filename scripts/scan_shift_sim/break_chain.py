#!/usr/bin/env python3
"""Copy a netlist with one scan flop cut out of its chain: the next flop's SI takes the flop's own SI net."""

import argparse
import re
import sys

from chains import trace
from netlist import Models, Netlist, ParseError, drivers


def net_text(net):
    # an escaped name ends at white space
    return f"{net} " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop to cut out, counted from scan_in")
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        models = Models(args.cells, args.macros)
        flops, _, _ = trace(netlist, drivers(netlist, models), netlist.bus("scan_out")[args.chain],
                            netlist.bus("scan_in"))
    except (OSError, ParseError, ValueError, IndexError) as error:
        sys.exit(f"break_chain: {error}")
    if not 0 <= args.position < len(flops) - 1:
        sys.exit(f"break_chain: chain {args.chain} has {len(flops)} flops, no flop after position {args.position}")
    skipped = netlist.instances[flops[args.position]]
    following = netlist.instances[flops[args.position + 1]]
    old_net = following.pins["SI"]
    new_net = skipped.pins["SI"]

    with open(args.netlist) as source:
        text = source.read()
    statement = re.compile(rf"\\{re.escape(following.name)}\s+\((.*?)\);", re.S)
    match = statement.search(text)
    if not match:
        statement = re.compile(rf"\b{re.escape(following.name)}\s+\((.*?)\);", re.S)
        match = statement.search(text)
    if not match:
        sys.exit(f"break_chain: no statement for {following.name}")
    pin = re.compile(rf"\.SI\(\s*{re.escape(net_text(old_net))}\s*\)")
    body, count = pin.subn(f".SI({net_text(new_net)})", match.group(1))
    if count != 1:
        sys.exit(f"break_chain: {following.name} has no SI pin on {old_net}")
    text = text[:match.start(1)] + body + text[match.end(1):]

    with open(args.output, "w") as target:
        target.write(text)
    print(f"break_chain: chain {args.chain} now skips {skipped.name} (position {args.position}): "
          f"SI of {following.name} moved from {old_net} to {new_net}, "
          f"{len(flops) - 1} flops left of {len(flops)}")


if __name__ == "__main__":
    main()
