#!/usr/bin/env python3
"""Copy of a routed netlist with its clock tree folded back to the clocks of synthesis."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import cone_patch  # noqa: E402

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^)]*?)\s*\)")
CLONE = re.compile(r"clone_\d+_(.+)")


def fail(message):
    sys.exit(f"merge_clock_tree: {message}")


def escaped(name):
    """An escaped name ends at white space."""
    return name + " " if name.startswith("\\") else name


def flat_name(name):
    return re.sub(r"[^A-Za-z0-9]", "_", name.lstrip("\\"))


def cone(design, net):
    """The nets of a net's cone, back to registers, ports and macro outputs."""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in design.driver:
            name, _ = design.driver[current]
            master, pins = design.netlist.instances[name]
            cell = design.library.get(master)
            if not cell["leaf"]:
                stack.extend(pins[p] for p in cell["inputs"])
    return seen


def same_function(design, first, second):
    """Whether two nets compute the same function, by a decision diagram. Repair can
    rebuild the enable of a copied clock gate into other gates than its original's. The
    nets that both cones hold are taken as free inputs first, which proves the pair equal
    whenever the rebuilt gates lie above such nets; where that does not settle it, the
    diagram runs over the registers, ports and macro outputs of the cones."""
    shared = cone(design, first) & cone(design, second)
    shared -= {first, second}
    if shared and diagram_equal(design, first, second, shared):
        return True
    return diagram_equal(design, first, second, set())


def diagram_equal(design, first, second, cuts):
    diagrams = cone_patch.Diagrams(cone_patch.DIAGRAM_LIMIT)
    variables = {}
    done = {}

    def function(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            key = design.hasher.keys[design.net_id(current)]
            if key[0] == "const":
                done[current] = cone_patch.Function(diagrams, key[1])
            elif current in cuts or current not in design.driver or design.library.get(
                    design.netlist.instances[design.driver[current][0]][0])["leaf"]:
                index = variables.setdefault(design.net_id(current), len(variables))
                done[current] = cone_patch.Function(diagrams, diagrams.node(index, 0, 1))
            else:
                name, pin = design.driver[current]
                master, pins = design.netlist.instances[name]
                cell = design.library.get(master)
                inputs = [pins[p] for p in cell["inputs"]]
                pending = [i for i in inputs if i not in done]
                if pending:
                    stack.extend(pending)
                    continue
                zero, one = cone_patch.Function(diagrams, 0), cone_patch.Function(diagrams, 1)
                done[current] = eval(cell["functions"][pin], {"ZERO": zero, "ONE": one},
                                     {"v": [done[i] for i in inputs]})
            stack.pop()
        return done[net].node

    try:
        return function(first) == function(second)
    except (cone_patch.DiagramFull, RecursionError):
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--clock", action="append", required=True, metavar="PORT")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--buffer", default=r"(BUF|HB)\w+", help="buffer cells, a regular expression")
    parser.add_argument("--inverter", default=r"INV\w+", help="inverter cells, a regular expression")
    parser.add_argument("--gate", default=r"ICG\w+", help="clock gate cells, a regular expression")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    buffer = re.compile(args.buffer)
    gate = re.compile(args.gate)

    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2)
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match, master, name, pins))
        for pin in ("Y", "GCLK"):
            if pin in pins:
                driver[pins[pin]] = (master, name, pins)

    # A net's source through buffers and inverters, with the parity of the inverters.
    inverter = re.compile(args.inverter)

    def source_of(net):
        seen = set()
        inverted = False
        while net in driver and net not in seen:
            seen.add(net)
            master, _, pins = driver[net]
            if buffer.fullmatch(master):
                net = pins["A"]
            elif inverter.fullmatch(master):
                net = pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    # The clock tree builder copies clock gates and puts buffers between them and the
    # registers. Every buffer on a clock net is taken out, its loads moved to the net that
    # it buffers, and every copied clock gate is replaced by its original, once its enable,
    # test enable and clock are found to be the original's.

    # nets of the clock tree: from each clock port through buffers and clock gates
    by_name = {name: pins for match, master, name, pins in instances}
    loads = {}
    for match, master, name, pins in instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((master, name, pin))
    clock_nets = set(args.clock)
    pending = list(args.clock)
    while pending:
        net = pending.pop()
        for master, name, pin in loads.get(net, []):
            out = None
            if buffer.fullmatch(master) and pin == "A":
                out = by_name[name]["Y"]
            elif gate.fullmatch(master) and pin == "CLK":
                out = by_name[name]["GCLK"]
            if out is not None and out not in clock_nets:
                clock_nets.add(out)
                pending.append(out)

    # The enables of a copy and its original are compared gate for gate, through the
    # buffers, inverter pairs and copied gates that repair left on them, and otherwise
    # by their functions.
    library = cone_patch.CellLibrary(cone_patch.read_liberty(args.liberty))
    design = cone_patch.Design(cone_patch.Netlist(args.netlist), cone_patch.Hasher(library), cone_patch.Patterns())

    def root_clock(net):
        source, inverted = source_of(net)
        return None if inverted else source

    # originals of the copied clock gates, by their flattened names
    gates = {name: pins for match, master, name, pins in instances if gate.fullmatch(master)}
    originals = {flat_name(name): name for name in gates if not CLONE.fullmatch(name)}
    replace = {}
    removed = set()
    for name, pins in gates.items():
        clone = CLONE.fullmatch(name)
        if not clone:
            continue
        original = originals.get(clone.group(1))
        if original is None:
            fail(f"{name} copies no clock gate of the netlist")
        first = gates[original]
        if root_clock(pins["CLK"]) is None or root_clock(pins["CLK"]) != root_clock(first["CLK"]):
            fail(f"{name}/CLK is not on the clock of {original}/CLK")
        for pin in ("ENA", "SE"):
            if design.net_id(pins[pin]) != design.net_id(first[pin]) \
                    and not same_function(design, pins[pin], first[pin]):
                fail(f"{name}/{pin} has other logic than {original}/{pin}")
        replace[pins["GCLK"]] = first["GCLK"]
        removed.add(name)

    # clock buffers go, and each clock net takes the name of its source
    for match, master, name, pins in instances:
        if buffer.fullmatch(master) and pins.get("Y") in clock_nets:
            removed.add(name)

    def root(net):
        while True:
            source, inverted = source_of(net)
            if inverted:
                fail(f"the clock net {net} is inverted")
            if source not in replace:
                return source
            net = replace[source]

    rename = {net: root(net) for net in clock_nets}
    rename = {net: to for net, to in rename.items() if net != to}

    out = []
    position = 0
    for match, master, name, pins in instances:
        out.append(text[position:match.start()])
        position = match.end()
        if name in removed:
            continue
        body = PIN.sub(lambda m: f".{m.group(1)}({escaped(rename[m.group(2)])})" if m.group(2) in rename else m.group(0),
                       match.group(3))
        out.append(text[match.start():match.start(3)] + body + text[match.end(3):match.end()])
    out.append(text[position:])
    with open(args.output, "w") as target:
        target.write("".join(out))
    print(f"merge_clock_tree: {len([n for n in removed if n in gates])} copied clock gates and "
          f"{len(removed) - len([n for n in removed if n in gates])} clock buffers taken out, "
          f"{len(rename)} clock nets renamed")


if __name__ == "__main__":
    main()
