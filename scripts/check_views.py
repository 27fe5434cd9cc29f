#!/usr/bin/env python3
"""Hold the hand-off LEF abstract and Liberty models to the die and ports of the routed DEF."""

import argparse
import pathlib
import re
import sys

# Shown for each kind of mismatch before the rest are only counted.
EXAMPLES = 5

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Port:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x0, y0, x1, y1) in database units from the die's corner


def rectangle(layer, x0, y0, x1, y1):
    return (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def read_def(path):
    """Design name, die box and ports; reading stops at the end of PINS."""
    design = None
    units = None
    die = None
    ports = {}
    pins = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if pins is not None:
                if words[:2] == ["END", "PINS"]:
                    break
                pins.append(line)
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "PINS":
                declared = int(words[1])
                pins = []
    if design is None or units is None or die is None:
        sys.exit(f"{path}: no DESIGN, UNITS or DIEAREA before the pins")
    if not pins:
        sys.exit(f"{path}: no PINS section")
    for statement in " ".join(pins).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"{path}: can't read '{statement.strip()[:60]}' among the pins")
        port = read_def_pin(words, path)
        ports[port.name] = port
    if len(ports) != declared:
        sys.exit(f"{path}: {len(ports)} pins read where PINS declares {declared}")
    for port in ports.values():
        port.shapes = [(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                       for layer, x0, y0, x1, y1 in port.shapes]
    return design, units, die, ports


def read_def_pin(words, path):
    port = Port(words[1])
    pending = []  # shapes of the current PORT, placed by its FIXED or PLACED
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1]
        if key == "DIRECTION":
            port.direction = words[index + 2]
            index += 3
        elif key == "USE":
            port.use = words[index + 2]
            index += 3
        elif key == "LAYER":
            layer = words[index + 2]
            index += 3
            if words[index] == "MASK":
                index += 2
            if words[index] == "SPACING" or words[index] == "DESIGNRULEWIDTH":
                index += 2
            values = []
            while len(values) < 4:
                token = words[index].strip("()")
                index += 1
                if token:
                    values.append(float(token))
            pending.append((layer, *values))
        elif key in ("FIXED", "PLACED", "COVER"):
            x = float(words[index + 3])
            y = float(words[index + 4])
            orient = words[index + 6]
            if orient not in ORIENTATIONS:
                sys.exit(f"{path}: pin {port.name} has orientation {orient}")
            turn = ORIENTATIONS[orient]
            for layer, x0, y0, x1, y1 in pending:
                ax, ay = turn(x0, y0)
                bx, by = turn(x1, y1)
                port.shapes.append(rectangle(layer, ax + x, ay + y, bx + x, by + y))
            pending = []
            index += 7
        elif key in ("POLYGON", "VIA"):
            sys.exit(f"{path}: pin {port.name} has a {key} shape, which this check can't read")
        else:
            index += 2
    if pending:
        sys.exit(f"{path}: pin {port.name} has shapes without a place")
    return port


def read_lef(path, units):
    """Macro name, size and pins of the abstract, shapes in database units."""
    words = re.sub(r"#[^\n]*", "", pathlib.Path(path).read_text()).replace(";", " ; ").split()
    macro = None
    size = None
    origin = (0.0, 0.0)
    ports = {}
    index = 0

    def scaled(value):
        return round(float(value) * units)

    while index < len(words):
        word = words[index]
        if word == "MACRO" and macro is None:
            macro = words[index + 1]
            index += 2
        elif macro is None:
            index += 1
        elif word == "SIZE":
            size = (scaled(words[index + 1]), scaled(words[index + 3]))
            index += 4
        elif word == "ORIGIN":
            origin = (scaled(words[index + 1]), scaled(words[index + 2]))
            index += 3
        elif word == "PIN":
            port = Port(words[index + 1])
            index += 2
            layer = None
            while not (words[index] == "END" and words[index + 1] == port.name):
                if words[index] == "DIRECTION":
                    port.direction = words[index + 1]
                elif words[index] == "USE":
                    port.use = words[index + 1]
                elif words[index] == "LAYER":
                    layer = words[index + 1]
                elif words[index] == "RECT":
                    if layer is None:
                        sys.exit(f"{path}: pin {port.name} has a RECT before its LAYER")
                    corner = [scaled(value) for value in words[index + 1:index + 5]]
                    port.shapes.append(rectangle(layer, corner[0] + origin[0], corner[1] + origin[1],
                                                 corner[2] + origin[0], corner[3] + origin[1]))
                elif words[index] in ("POLYGON", "PATH", "VIA"):
                    sys.exit(f"{path}: pin {port.name} has a {words[index]} shape, which this check can't read")
                index += 1
            ports[port.name] = port
            index += 2
        elif word == "END" and words[index + 1] == macro:
            break
        else:
            index += 1
    if macro is None or size is None:
        sys.exit(f"{path}: no MACRO with a SIZE")
    return macro, size, ports


def liberty_groups(text, path):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);'
                       r'|([A-Za-z_][\w.]*)\s*\(((?:"[^"]*"|[^;])*)\)\s*;)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                sys.exit(f"{path}: can't read the Liberty text after line {line}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            if len(stack) == 1:
                sys.exit(f"{path}: a group closes that was never opened")
            stack.pop()
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip().strip('"')
    if len(stack) != 1:
        sys.exit(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def read_liberty(path):
    """Cell name, pins with their directions, and the power and ground pins of a model."""
    root = liberty_groups(pathlib.Path(path).read_text(), path)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        sys.exit(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {group[1]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        sys.exit(f"{path}: {len(cells)} cells, where a model has one")
    cell = cells[0]
    pins = {}
    supplies = set()
    for group in cell[3]:
        kind, name, attributes, children = group
        if kind == "pg_pin":
            supplies.add(name)
        elif kind == "pin":
            pins[name] = attributes.get("direction")
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                sys.exit(f"{path}: bus {name} has no type")
            low, high = sorted((int(bus_type["bit_from"]), int(bus_type["bit_to"])))
            members = {child[1]: child[2].get("direction", attributes.get("direction"))
                       for child in children if child[0] == "pin"}
            for bit in range(low, high + 1):
                member = f"{name}[{bit}]"
                pins[member] = members.get(member, attributes.get("direction"))
            strays = set(members) - {f"{name}[{bit}]" for bit in range(low, high + 1)}
            if strays:
                pins.update({stray: members[stray] for stray in strays})
    return cell[1], pins, supplies


class Findings:
    def __init__(self):
        self.lines = []
        self.failed = False

    def compare(self, label, wrong):
        if not wrong:
            return
        self.failed = True
        shown = ", ".join(wrong[:EXAMPLES])
        more = f" and {len(wrong) - EXAMPLES} more" if len(wrong) > EXAMPLES else ""
        self.lines.append(f"  FAIL {label}: {len(wrong)} ({shown}{more})")

    def fail(self, text):
        self.failed = True
        self.lines.append(f"  FAIL {text}")


def overlaps(shape, others):
    layer, x0, y0, x1, y1 = shape
    return any(other[0] == layer and x0 < other[3] and other[1] < x1 and y0 < other[4] and other[2] < y1
               for other in others)


def check_lef(path, design, units, die, ports):
    findings = Findings()
    macro, size, pins = read_lef(path, units)
    width = round(die[2] - die[0])
    height = round(die[3] - die[1])
    if macro != design:
        findings.fail(f"macro {macro}, design {design}")
    if size != (width, height):
        findings.fail(f"size {size[0] / units:.3f} x {size[1] / units:.3f} um, die {width / units:.3f} x {height / units:.3f} um")
    findings.compare("ports missing from the LEF", sorted(set(ports) - set(pins)))
    findings.compare("LEF pins that are no port", sorted(set(pins) - set(ports)))
    common = sorted(set(ports) & set(pins))
    findings.compare("directions that differ", [f"{name} {pins[name].direction} for {ports[name].direction}"
                                                for name in common if pins[name].direction != ports[name].direction])
    findings.compare("uses that differ", [f"{name} {pins[name].use} for {ports[name].use}"
                                          for name in common if pins[name].use != ports[name].use])
    findings.compare("ports without a shape", sorted(name for name, port in ports.items() if not port.shapes))
    findings.compare("LEF pins without a shape", sorted(name for name, pin in pins.items() if not pin.shapes))
    findings.compare("layers that differ", [
        f"{name} {'+'.join(sorted({s[0] for s in pins[name].shapes}))} for {'+'.join(sorted({s[0] for s in ports[name].shapes}))}"
        for name in common if {s[0] for s in pins[name].shapes} != {s[0] for s in ports[name].shapes}])
    findings.compare("ports whose shapes the LEF pin does not cover",
                     [name for name in common if not all(overlaps(shape, pins[name].shapes) for shape in ports[name].shapes)])
    findings.compare("LEF pins with shapes off their port",
                     [name for name in common if not all(overlaps(shape, ports[name].shapes) for shape in pins[name].shapes)])
    supplies = sorted(name for name, pin in pins.items() if pin.use in ("POWER", "GROUND"))
    layers = sorted({shape[0] for name in supplies for shape in pins[name].shapes})
    summary = (f"{path}: {macro}, {size[0] / units:.3f} x {size[1] / units:.3f} um, {len(pins)} pins, "
               f"supplies {' '.join(supplies) or 'none'} on {' '.join(layers) or 'no layer'}")
    return summary, findings


def check_liberty(path, design, ports):
    findings = Findings()
    cell, pins, supplies = read_liberty(path)
    signals = {name: port for name, port in ports.items() if port.use not in ("POWER", "GROUND")}
    power = {name for name, port in ports.items() if port.use in ("POWER", "GROUND")}
    if cell != design:
        findings.fail(f"cell {cell}, design {design}")
    findings.compare("ports missing from the model", sorted(set(signals) - set(pins)))
    findings.compare("model pins that are no port", sorted(set(pins) - set(signals)))
    findings.compare("directions that differ", [
        f"{name} {pins[name]} for {signals[name].direction.lower()}"
        for name in sorted(set(signals) & set(pins)) if (pins[name] or "").lower() != signals[name].direction.lower()])
    if supplies and supplies != power:
        findings.fail(f"supply pins {' '.join(sorted(supplies))} for {' '.join(sorted(power))}")
    summary = f"{path}: cell {cell}, {len(pins)} pins, supply pins {' '.join(sorted(supplies)) or 'none'}"
    return summary, findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the revision")
    parser.add_argument("--lef", required=True, help="abstract of the revision")
    parser.add_argument("--liberty", nargs="+", required=True, help="timing models of the revision")
    args = parser.parse_args()

    design, units, die, ports = read_def(args.def_path)
    supplies = sorted(name for name, port in ports.items() if port.use in ("POWER", "GROUND"))
    print(f"{args.def_path}: {design}, die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, "
          f"{len(ports) - len(supplies)} signal ports, supplies {' '.join(supplies)}")

    failed = False
    results = [check_lef(args.lef, design, units, die, ports)]
    results += [check_liberty(path, design, ports) for path in args.liberty]
    for summary, findings in results:
        print(summary)
        for line in findings.lines:
            print(line)
        failed |= findings.failed
    print(f"check_views: {'FAILED' if failed else 'passed'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
