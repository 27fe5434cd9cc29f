#!/usr/bin/env python3
"""Count the cells of the synthesized netlist by unit of the RTL."""

import argparse
import collections
import os
import pathlib
import re
import sys

# units in report order; a register belongs to the first whose pattern starts its name
UNITS = [
    ("u_front.u_input", r"u_front\.u_input\."),
    ("u_front.u_locator", r"u_front\.u_locator\."),
    ("u_front.u_queue", r"u_front\.u_queue\."),
    ("u_front.u_header", r"u_front\.u_header\."),
    ("u_front.u_desc", r"u_front\.u_desc\."),
    ("u_front.u_issue", r"u_front\.u_issue\."),
    ("u_front, other", r"u_front\."),
    ("u_back lanes", r"u_back\.g_lane\[\d+\]\."),
    ("u_back.u_dict", r"u_back\.u_dict\."),
    ("u_back.u_format", r"u_back\.u_format\."),
    ("u_back, other", r"u_back\."),
    ("u_regs", r"u_regs\."),
    ("u_apb", r"u_apb\."),
    ("top level", r""),
]
FRONT = [name for name, _ in UNITS if name.startswith("u_front")]
KINDS = ["flops", "clock_gates", "inverters", "buffers", "ties", "logic"]


def kind_of(master):
    for prefix, kind in (("DFF", "flops"), ("SDF", "flops"), ("ICG", "clock_gates"), ("INV", "inverters"),
                         ("CKINV", "inverters"), ("BUF", "buffers"), ("HB", "buffers"), ("TIE", "ties")):
        if master.startswith(prefix):
            return kind
    return "logic"


def read_lef(platform):
    """Output pins, area and class of each cell and macro."""
    lef_dir = pathlib.Path(platform) / "lef"
    paths = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    paths += sorted(lef_dir.glob("fake*.lef"))
    outputs, area, block = {}, {}, set()
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            outputs[name] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            area[name] = float(size.group(1)) * float(size.group(2))
            if re.search(r"CLASS BLOCK", body):
                block.add(name)
    return outputs, area, block


def read_netlist(path):
    """Instances as (master, name, {pin: [nets]}) and the output ports."""
    text = pathlib.Path(path).read_text()
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", text, re.M):
        high, low, name = match.groups()
        if high is None:
            outputs.add(name)
        else:
            outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
    cells = []
    for match in re.finditer(r"^\s+(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^)]*?)\s*\)", body):
            nets = pin.group(2)
            nets = nets[1:-1].split(",") if nets.startswith("{") else [nets]
            pins[pin.group(1)] = [net.strip().lstrip("\\") for net in nets if net.strip()]
        cells.append((master, name.lstrip("\\"), pins))
    return cells, outputs


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    raise ValueError(name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    lef_outputs, lef_area, blocks = read_lef(args.platform)
    cells, output_ports = read_netlist(args.netlist)
    unknown = sorted({master for master, _, _ in cells if master not in lef_outputs})
    if unknown:
        sys.exit(f"cells without LEF: {' '.join(unknown[:5])}")

    driver = {}
    loads = collections.defaultdict(list)
    for index, (master, _, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in lef_outputs[master]:
                    driver[net] = index
                else:
                    loads[net].append(index)

    # Registers, clock gates and macros are named after their place in the RTL. Any other
    # cell belongs to the one unit whose registers and macros it feeds, else to the one unit
    # that feeds it. A cell between several units is counted as shared, and one that only
    # constants feed and only outputs read goes under constants.
    named = {index for index, (master, _, _) in enumerate(cells)
             if kind_of(master) in ("flops", "clock_gates") or master in blocks}
    units = {index: frozenset([unit_of(cells[index][1])]) for index in named}

    def output_nets(index):
        master, _, pins = cells[index]
        return [net for pin, nets in pins.items() if pin in lef_outputs[master] for net in nets]

    def input_nets(index):
        master, _, pins = cells[index]
        return [net for pin, nets in pins.items() if pin not in lef_outputs[master] for net in nets]

    forward = {}
    for start in range(len(cells)):
        if start in named or start in forward:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in forward:
                continue
            readers = [reader for net in output_nets(index) for reader in loads.get(net, [])]
            pending = [reader for reader in readers if reader not in named and reader not in forward]
            if not expanded and pending:
                stack.append((index, True))
                stack.extend((reader, False) for reader in pending)
                continue
            found = set()
            for reader in readers:
                found |= units[reader] if reader in named else forward.get(reader, frozenset())
            forward[index] = frozenset(found)

    backward = {}

    def feeders(index):
        if index in named:
            return units[index]
        if index in backward:
            return backward[index]
        backward[index] = frozenset()
        found = set()
        for net in input_nets(index):
            if net in driver:
                found |= feeders(driver[net])
        backward[index] = frozenset(found)
        return backward[index]

    sys.setrecursionlimit(100000)
    counts = collections.defaultdict(collections.Counter)
    area = collections.Counter()
    macros = collections.Counter()
    for index, (master, name, _) in enumerate(cells):
        if master in blocks:
            macros[unit_of(name)] += 1
            continue
        if index in named:
            owners = units[index]
        elif len(forward[index]) == 1:
            owners = forward[index]
        else:
            owners = feeders(index) if len(feeders(index)) == 1 else forward[index] | feeders(index)
        unit = next(iter(owners)) if len(owners) == 1 else "shared" if owners else "constants"
        counts[unit][kind_of(master)] += 1
        area[unit] += lef_area[master]

    rows = [name for name, _ in UNITS] + ["shared", "constants"]
    lines = [f"{'unit':<20}" + "".join(f"{kind:>12}" for kind in KINDS) + f"{'cells':>9}{'um2':>9}{'macros':>8}"]

    def line(label, names):
        total = collections.Counter()
        for name in names:
            total.update(counts[name])
        return (f"{label:<20}" + "".join(f"{total[kind]:>12}" for kind in KINDS)
                + f"{sum(total.values()):>9}{sum(area[name] for name in names):>9.1f}"
                + f"{sum(macros[name] for name in names):>8}")

    # u_front as a whole, then its units
    for name in rows:
        if name == FRONT[0]:
            lines.append(line("u_front", FRONT))
        if name in FRONT:
            label = "  " + (name[len("u_front."):] if name.startswith("u_front.") else "other")
        else:
            label = name
        lines.append(line(label, [name]))
    lines.append(line("all", rows))
    lanes = len({re.match(r"u_back\.g_lane\[(\d+)\]", name).group(1)
                 for _, name, _ in cells if re.match(r"u_back\.g_lane\[\d+\]", name)})
    lines.append("")
    lines.append(f"u_back lanes holds {lanes} lanes. A cell counts in the unit that it feeds, else in the one "
                 "that feeds it; shared cells lie between units.")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
