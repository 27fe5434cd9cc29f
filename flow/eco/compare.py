#!/usr/bin/env python3
"""Cells added, removed, moved and resized, and nets routed anew, between two DEFs of a block."""

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def statements(path, section):
    """Statements of a DEF section, each from its '-' to its ';'."""
    inside = False
    current = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            if stripped.startswith("-") and current:
                yield " ".join(current)
                current = []
            if stripped:
                current.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(current)
                current = []
    sys.exit(f"compare: {path} has no complete {section} section")


def components(path):
    found = {}
    for text in statements(path, "COMPONENTS"):
        match = COMPONENT.match(text)
        if not match:
            sys.exit(f"compare: cannot read the component '{text[:80]}'")
        name, master, x, y, orient = match.groups()
        found[name] = (master, int(x), int(y), orient)
    return found


def nets(path, section):
    """Digests of each net's pins and of its wires."""
    found = {}
    for text in statements(path, section):
        name = text.split()[1]
        pins, _, wires = text.partition(" + ")
        found[name] = (hashlib.sha256(pins.encode()).digest(), hashlib.sha256(wires.encode()).digest())
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF the revision starts from")
    parser.add_argument("final", help="DEF of the revision")
    parser.add_argument("--physical", default="FILLER*,TAPCELL*",
                        help="masters without logic, counted apart, as patterns with commas")
    parser.add_argument("--list", help="file for the names behind each count")
    args = parser.parse_args()

    physical = [re.compile(pattern.replace("*", ".*")) for pattern in args.physical.split(",")]

    def is_physical(master):
        return any(pattern.fullmatch(master) for pattern in physical)

    start = components(args.start)
    final = components(args.final)
    cells = {kind: [] for kind in ("added", "removed", "moved", "resized", "fill changed")}
    for name, (master, x, y, orient) in final.items():
        if name not in start:
            cells["fill changed" if is_physical(master) else "added"].append(name)
            continue
        old_master, old_x, old_y, old_orient = start[name]
        if is_physical(master) or is_physical(old_master):
            if (master, x, y, orient) != start[name]:
                cells["fill changed"].append(name)
            continue
        if (x, y, orient) != (old_x, old_y, old_orient):
            cells["moved"].append(name)
        if master != old_master:
            cells["resized"].append(name)
    for name, (master, *_) in start.items():
        if name not in final:
            cells["fill changed" if is_physical(master) else "removed"].append(name)

    changes = {kind: [] for kind in ("new", "removed", "rewired", "routed anew")}
    for section in ("NETS", "SPECIALNETS"):
        before = nets(args.start, section)
        after = nets(args.final, section)
        for name in sorted(set(before) | set(after)):
            if name not in before:
                changes["new"].append(name)
            elif name not in after:
                changes["removed"].append(name)
            elif before[name][0] != after[name][0]:
                changes["rewired"].append(name)
            elif before[name][1] != after[name][1]:
                changes["routed anew"].append(name)

    print(f"start {args.start}")
    print(f"final {args.final}")
    for kind, names in cells.items():
        print(f"cells {kind:14s} {len(names)}")
    for kind, names in changes.items():
        print(f"nets {kind:15s} {len(names)}")
    print(f"cells added or moved {len(cells['added']) + len(cells['moved'])}")
    if args.list:
        with open(args.list, "w") as out:
            for kind, names in cells.items():
                for name in sorted(names):
                    out.write(f"{kind}: {name}\n")
            for kind, names in changes.items():
                for name in names:
                    out.write(f"net {kind}: {name}\n")


if __name__ == "__main__":
    main()
