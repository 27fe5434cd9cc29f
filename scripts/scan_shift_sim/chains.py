#!/usr/bin/env python3
"""Trace the scan chains of the netlist, hold them to the stitch record and write the bench's table."""

import argparse
import re
import sys

from netlist import Models, Netlist, ParseError, drivers

BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")


def read_record(path):
    """Rows of chains.txt: index, clock, length, inverted, first and last flop."""
    rows = {}
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in "01":
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            index = int(fields[0])
            if index in rows:
                raise ValueError(f"{path}:{number}: chain {index} listed twice")
            rows[index] = {
                "clock": fields[1],
                "length": int(fields[2]),
                "inverted": int(fields[3]),
                "first": fields[4].replace("\\", ""),
                "last": fields[5].replace("\\", ""),
            }
    return rows


def trace(netlist, driven, out_net, in_nets):
    """Follow a chain back from its scan_out net to a scan_in port.

    Returns the flops from scan_in to scan_out, the number of inversions and the
    scan_in bit reached, or raises ValueError where the path leaves the chain.
    """
    flops = []
    inversions = 0
    seen = set()
    net = out_net
    while net not in in_nets:
        if net in seen:
            raise ValueError(f"loop at net {net}")
        seen.add(net)
        if net not in driven:
            raise ValueError(f"net {net} has no driver, {len(flops)} flops from scan_out")
        instance, pin = driven[net]
        if SCAN_FLOP.match(instance.cell) and pin == "QN":
            flops.append(instance.name)
            inversions += 1
            net = instance.pins.get("SI")
        elif BUFFER.match(instance.cell):
            net = instance.pins.get("A")
        elif INVERTER.match(instance.cell):
            inversions += 1
            net = instance.pins.get("A")
        else:
            raise ValueError(f"net {net} is driven by {instance.name} ({instance.cell}, pin {pin}), "
                             f"{len(flops)} flops from scan_out")
        if net is None or isinstance(net, list):
            raise ValueError(f"{instance.name} has no single net on its chain input")
    flops.reverse()
    return flops, inversions, in_nets.index(net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--record", required=True, help="chains.txt of the stitching step")
    parser.add_argument("--cells", nargs="+", required=True, help="the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="models of the memory macros")
    parser.add_argument("--out", required=True, help="SystemVerilog table for the bench")
    args = parser.parse_args()

    try:
        record = read_record(args.record)
        netlist = Netlist(args.netlist)
        models = Models(args.cells, args.macros)
    except (OSError, ValueError, ParseError) as error:
        sys.exit(f"chains: {error}")
    driven = drivers(netlist, models)
    in_nets = netlist.bus("scan_in")
    out_nets = netlist.bus("scan_out")
    count = len(out_nets)
    faults = []
    if "scan_out" not in netlist.ports or len(in_nets) != count:
        sys.exit(f"chains: {args.netlist} has no scan_in and scan_out of one width")

    # The bench expects what the stitch record says. The trace below makes sure that the
    # netlist still holds exactly those chains after the repairs that followed stitching.
    print(f"{'chain':>5} {'clock':8} {'record':>7} {'netlist':>7} {'inverters':>9}  result")
    expected = []
    for index in range(count):
        row = record.get(index)
        if row is None:
            faults.append(f"chain {index} is missing from {args.record}")
            expected.append(("none", 0, 0))
        else:
            expected.append((row["clock"], row["length"], row["inverted"]))
        try:
            flops, inversions, source = trace(netlist, driven, out_nets[index], in_nets)
        except ValueError as error:
            faults.append(f"chain {index}: {error}")
            print(f"{index:5d} {expected[-1][0]:8} {expected[-1][1]:7d} {'-':>7} {'-':>9}  broken")
            continue
        problems = []
        if source != index:
            problems.append(f"starts at scan_in[{source}]")
        if row is not None:
            if len(flops) != row["length"]:
                problems.append(f"{len(flops)} flops in the netlist, {row['length']} in the record")
            if inversions % 2 != row["inverted"]:
                problems.append(f"inverts {inversions} times, the record says inverted={row['inverted']}")
            if flops and (flops[0] != row["first"] or flops[-1] != row["last"]):
                problems.append(f"ends {flops[0]} and {flops[-1]} differ from the record's")
        faults.extend(f"chain {index}: {problem}" for problem in problems)
        print(f"{index:5d} {expected[-1][0]:8} {expected[-1][1]:7d} {len(flops):7d} "
              f"{inversions - len(flops):9d}  {'differs' if problems else 'ok'}")
    extra = sorted(set(record) - set(range(count)))
    if extra:
        faults.append(f"{args.record} lists chains {extra} that the netlist has no port for")

    # table for the bench
    lines = [
        f"// Written by scripts/scan_shift_sim/chains.py from {args.record}; do not edit",
        f"localparam int CHAINS = {count};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for _, length, _ in expected) + "};",
        "localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(inverted) for _, _, inverted in expected) + "};",
        "localparam string CLOCK [CHAINS] = '{" + ", ".join(f'"{clock}"' for clock, _, _ in expected) + "};",
    ]
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")

    for fault in faults:
        print(f"chains: {fault}")
    if faults:
        sys.exit(f"chains: {len(faults)} faults between the netlist and the stitch record")
    print(f"chains: {count} chains of {sum(length for _, length, _ in expected)} flops match the stitch record")


if __name__ == "__main__":
    main()
