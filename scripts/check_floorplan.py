#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import pathlib
import re
import sys

# targets of the specification
UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
MIN_LAYER = "M2"
MAX_LAYER = "M7"
CORE_CHAINS = 15
APB_CHAINS = 1
RECORD_LAYERS = ("M4", "M6")
RECORD_MIN_TRACKS = 2
CLOCK_CORNER_UM = 10.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SOUTH_PORTS = ("apb_*", "irq_error", "core_rst_n", "apb_rst_n", "clk_apb", "scan_en", "scan_in*", "scan_out*")


class Lef:
    """Cell sizes, classes and pin directions, and the routing pitches."""

    def __init__(self, paths):
        self.size = {}
        self.cls = {}
        self.outputs = {}
        self.pitch = {}
        for path in paths:
            self.read(pathlib.Path(path).read_text())

    def read(self, text):
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            pitch = re.search(r"^\s*PITCH ([\d.]+)", match.group(2), re.M)
            if pitch:
                self.pitch[match.group(1)] = float(pitch.group(1))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            self.size[name] = (float(size.group(1)), float(size.group(2)))
            cls = re.search(r"CLASS ([A-Z ]+?) ;", body)
            self.cls[name] = cls.group(1) if cls else ""
            self.outputs[name] = set(re.findall(r"PIN (\S+)\s+DIRECTION OUTPUT", body))


class Def:
    """Die, rows, components, pins and nets of a DEF file."""

    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", entry)
            self.components[match.group(1)] = {
                "master": match.group(2),
                "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                "orient": place.group(3) if place else None,
                "halo": tuple(int(value) / self.dbu for value in halo.groups()) if halo else None,
            }
        self.pins = {}
        for entry in self.section(text, "PINS"):
            match = re.match(r"-\s+(\S+)", entry)
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
            if match:
                self.pins[match.group(1)] = {
                    "layer": layer.group(1) if layer else None,
                    "at": (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu) if place else None,
                    "supply": "USE POWER" in entry or "USE GROUND" in entry,
                }
        self.nets = {}
        for entry in self.section(text, "NETS"):
            match = re.match(r"-\s+(\S+)", entry)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
        self.special_layers = set()
        for entry in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", entry))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;\s*\n(.*?)^END {name}", text, re.M | re.S)
        return [entry.strip() for entry in match.group(1).split(";")] if match else []

    def core(self):
        ys = sorted({row[1] for row in self.rows})
        height = min(b - a for a, b in zip(ys, ys[1:]))
        return (min(row[0] for row in self.rows), ys[0], max(row[2] for row in self.rows), ys[-1] + height)


def settings(where):
    where = pathlib.Path(where)
    if not where.exists():
        sys.exit(f"no settings at {where}")
    values = {}
    for path in sorted(where.glob("*.tcl")) if where.is_dir() else [where]:
        for match in re.finditer(r"^set (\w+) (\S+)\s*$", path.read_text(), re.M):
            values[match.group(1)] = match.group(2)
    return values


def plain(name):
    return name.replace("\\", "")


class Checks:
    def __init__(self):
        self.misses = []
        self.rows = []

    def check(self, name, ok, detail):
        self.rows.append((name, "pass" if ok else "MISS", detail))
        if not ok:
            self.misses.append(name)


def check_settings(checks, values):
    low, high = values.get("min_routing_layer"), values.get("max_routing_layer")
    checks.check("routing layers", (low, high) == (MIN_LAYER, MAX_LAYER),
                 f"settings give {low}..{high}, target {MIN_LAYER}..{MAX_LAYER}")
    target = float(values.get("core_utilization", "nan")) * 100
    checks.check("utilization setting", abs(target - UTILIZATION) < 1e-6, f"settings give {target:.1f}%")
    chains = (int(values.get("core_chains", -1)), int(values.get("apb_chains", -1)))
    checks.check("chain settings", chains == (CORE_CHAINS, APB_CHAINS), f"settings give {chains[0]} + {chains[1]}")


def check_utilization(checks, start, lef):
    x0, y0, x1, y1 = start.core()
    core_area = (x1 - x0) * (y1 - y0)
    cells = macros = 0.0
    for component in start.components.values():
        width, height = lef.size[component["master"]]
        if lef.cls[component["master"]].startswith("BLOCK"):
            macros += width * height
        else:
            cells += width * height
    utilization = 100 * cells / (core_area - macros)
    checks.check("starting utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% after the scan swap, taps included (target {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f})")


def macros_of(design, lef):
    return {name: c for name, c in design.components.items() if lef.cls[c["master"]].startswith("BLOCK")}


def box_of(component, lef):
    width, height = lef.size[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def check_macros(checks, design, lef, values):
    macros = macros_of(design, lef)
    checks.check("macro count", len(macros) == 22, f"{len(macros)} macros")
    turned = [name for name, c in macros.items() if c["orient"] not in ("N", "FN")]
    checks.check("macro orientation", not turned, f"{len(turned)} not N or FN" + (f", such as {plain(turned[0])}" if turned else ""))
    halo_x, halo_y = float(values.get("halo_x", 0)), float(values.get("halo_y", 0))
    bare = [name for name, c in macros.items()
            if not c["halo"] or min(c["halo"][0], c["halo"][2]) < halo_x - 1e-3 or min(c["halo"][1], c["halo"][3]) < halo_y - 1e-3]
    checks.check("macro halos", not bare and halo_x > 0 and halo_y > 0,
                 f"{len(macros) - len(bare)} of {len(macros)} keep {halo_x} x {halo_y} um clear")
    x0, y0, x1, y1 = design.core()
    outside = [name for name, c in macros.items()
               if not c["at"] or box_of(c, lef)[0] < x0 - 1e-3 or box_of(c, lef)[1] < y0 - 1e-3
               or box_of(c, lef)[2] > x1 + 1e-3 or box_of(c, lef)[3] > y1 + 0.3]
    checks.check("macros in the core", not outside, f"{len(outside)} outside")
    names = sorted(macros)
    overlaps = 0
    for index, first in enumerate(names):
        a = box_of(macros[first], lef)
        for second in names[index + 1:]:
            b = box_of(macros[second], lef)
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps += 1
    checks.check("macro overlap", overlaps == 0, f"{overlaps} overlapping pairs")


def check_pins(checks, design, lef):
    die_x0, die_y0, die_x1, die_y1 = design.die
    pins = {name: pin for name, pin in design.pins.items() if not pin["supply"]}
    unplaced = [name for name, pin in pins.items() if not pin["at"]]
    checks.check("pins placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)}")
    if unplaced:
        return

    def on(edge, pin):
        x, y = pin["at"]
        return {"west": abs(x - die_x0), "east": abs(x - die_x1), "south": abs(y - die_y0), "north": abs(y - die_y1)}[edge] < 0.5

    west = [name for name in pins if name.startswith("s_axis_")]
    wrong = [name for name in west if not on("west", pins[name])]
    checks.check("west pins", west and not wrong, f"{len(west)} window stream pins, {len(wrong)} off the west edge")

    south = [name for name in pins if any(fnmatch.fnmatch(plain(name), pattern) for pattern in SOUTH_PORTS)]
    wrong = [name for name in south if not on("south", pins[name]) or pins[name]["at"][0] > (die_x0 + die_x1) / 2]
    checks.check("south pins", south and not wrong, f"{len(south)} APB, interrupt, reset and scan pins, {len(wrong)} outside the south edge's west half")

    x, y = pins["clk_core"]["at"]
    corner = ((on("south", pins["clk_core"]) and x - die_x0 <= CLOCK_CORNER_UM)
              or (on("west", pins["clk_core"]) and y - die_y0 <= CLOCK_CORNER_UM))
    checks.check("clk_core corner", corner, f"at ({x:.2f}, {y:.2f})")

    record = [name for name in pins if name.startswith("rec_")]
    wrong = [name for name in record if not on("east", pins[name])]
    checks.check("east pins", record and not wrong, f"{len(record)} record pins, {len(wrong)} off the east edge")

    lanes = len([name for name in record if plain(name).startswith("rec_mask[")])
    order = []
    for lane in range(lanes):
        order += [f"rec_data[{bit}]" for bit in range(96 * lane, 96 * (lane + 1))] + [f"rec_mask[{lane}]"]
    ys = [pins[name]["at"][1] for name in order if name in pins]
    checks.check("record lane order", len(ys) == len(order) and all(a < b for a, b in zip(ys, ys[1:])),
                 f"{lanes} lanes from the south, lane 0 first")

    # M6 within reach of a string bank at the east edge, M4 never alongside one
    banks = [box_of(c, lef) for c in design.components.values()
             if c["master"] == "fakeregfile_64x64" and c["at"] and box_of(c, lef)[2] > die_x1 - 30]
    near = lambda y, margin: any(box[1] - margin <= y <= box[3] + margin for box in banks)
    layers = [name for name in record if pins[name]["layer"] not in RECORD_LAYERS]
    misplaced = [name for name in record
                 if (pins[name]["layer"] == "M6" and not near(pins[name]["at"][1], 2.0))
                 or (pins[name]["layer"] == "M4" and near(pins[name]["at"][1], 0.0))]
    checks.check("record layers", not layers and not misplaced,
                 f"{len(layers)} off M4 and M6, {len(misplaced)} on M6 away from the string banks or on M4 beside them")
    close = 0
    for layer in RECORD_LAYERS:
        ys = sorted(pins[name]["at"][1] for name in record if pins[name]["layer"] == layer)
        close += sum(1 for a, b in zip(ys, ys[1:]) if b - a < RECORD_MIN_TRACKS * lef.pitch[layer] - 1e-3)
    checks.check("record spacing", close == 0, f"{close} neighbours closer than {RECORD_MIN_TRACKS} tracks")

    high = sorted({pin["layer"] for pin in design.pins.values() if pin["layer"]} | design.special_layers,
                  key=LAYER_ORDER.index)
    above = [layer for layer in high if LAYER_ORDER.index(layer) > LAYER_ORDER.index(MAX_LAYER)]
    checks.check("nothing above M7", not above, "pins and supply on " + " ".join(high))


def check_chains(checks, design, lef, values):
    loads = {}
    driver = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = design.components[inst]["master"]
            if pin in lef.outputs.get(master, ()):
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terms in design.nets.items():
        for term in terms:
            net_of[term] = net
    ports = {port: net for net, terms in design.nets.items() for inst, port in terms if inst == "PIN"}

    # Repair may put buffers and pairs of inverters between a flop and the next scan input.
    def is_repeater(inst):
        return design.components[inst]["master"].startswith(("BUF", "HB", "INV", "CKINV"))

    def inverts(inst):
        return design.components[inst]["master"].startswith(("INV", "CKINV"))

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            for port, port_net in ports.items():
                if port_net == net and port in ("clk_core", "clk_apb"):
                    return port
            if net not in driver:
                return None
            source, pin = driver[net]
            master = design.components[source]["master"]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    # scan inputs behind a net, each with the parity of the inverters on the way
    def scan_loads(net, seen, inverted=False):
        found = []
        for inst, pin in loads.get(net, []):
            if pin == "SI":
                found.append((inst, inverted))
            elif is_repeater(inst) and inst not in seen:
                seen.add(inst)
                found += scan_loads(net_of.get((inst, "Y")), seen, inverted != inverts(inst))
        return found

    def reaches_port(net, port, seen, inverted=False):
        if ports.get(port) == net:
            return not inverted
        return any(reaches_port(net_of.get((inst, "Y")), port, seen | {inst}, inverted != inverts(inst))
                   for inst, pin in loads.get(net, []) if is_repeater(inst) and inst not in seen)

    flops = {name for name, c in design.components.items() if c["master"].startswith("SDFH")}
    sync_first = values.get("sync_first_stage", "").strip("{}")
    chained = set()
    faults = []
    chains = CORE_CHAINS + APB_CHAINS
    for chain in range(chains):
        port_in, port_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        members = []
        net = ports.get(port_in)
        while True:
            nxt = scan_loads(net, set())
            if len(nxt) != 1:
                if nxt or not members:
                    faults.append(f"chain {chain} forks or stops after {len(members)} flops")
                break
            flop, inverted = nxt[0]
            if inverted:
                faults.append(f"chain {chain} takes the complement into {plain(flop)}")
            if flop in chained:
                faults.append(f"chain {chain} loops at {plain(flop)}")
                break
            members.append(flop)
            chained.add(flop)
            net = net_of.get((flop, "QN"))
        if not members:
            continue
        if not reaches_port(net, port_out, set()):
            faults.append(f"chain {chain} does not end on scan_out[{chain}], or ends on its complement")
        clocks = {clock_of(inst) for inst in members}
        want = "clk_core" if chain < CORE_CHAINS else "clk_apb"
        if clocks != {want}:
            faults.append(f"chain {chain} is clocked by {sorted(str(c) for c in clocks)}, not {want} alone")
        if sync_first and fnmatch.fnmatch(plain(members[-1]), sync_first):
            faults.append(f"chain {chain} ends on the synchronizer stage {plain(members[-1])}")
    loose = flops - chained
    if loose:
        faults.append(f"{len(loose)} scan flops in no chain, such as {plain(sorted(loose)[0])}")
    checks.check("scan chains", not faults,
                 "; ".join(faults[:4]) if faults else f"{chains} chains, {CORE_CHAINS} on clk_core and {APB_CHAINS} on clk_apb, {len(chained)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", "--def", required=True, help="DEF after placement and scan stitching")
    parser.add_argument("--start", help="DEF after the scan swap, for the starting utilization; "
                        "default: scan_swap/ffd_top.def beside the placed DEF's folder")
    parser.add_argument("--settings", default="flow/settings", help="folder of the flow's settings, or one file")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    args = parser.parse_args()

    lef_dir = pathlib.Path(args.platform) / "lef"
    lef = Lef([lef_dir / "asap7_tech_1x_201209.lef"]
              + [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
              + [lef_dir / f"{name}.lef" for name in ("fakeram_256x128", "fakeregfile_128x64", "fakeregfile_64x64")])
    values = settings(args.settings)
    start = Def(args.start or pathlib.Path(args.placed).parent.parent / "scan_swap" / "ffd_top.def")
    placed = Def(args.placed)

    checks = Checks()
    check_settings(checks, values)
    check_utilization(checks, start, lef)
    check_macros(checks, placed, lef, values)
    check_pins(checks, placed, lef)
    check_chains(checks, placed, lef, values)

    width = max(len(name) for name, _, _ in checks.rows)
    for name, verdict, detail in checks.rows:
        print(f"{name:<{width}}  {verdict:<4}  {detail}")
    if checks.misses:
        print(f"{len(checks.misses)} checks missed: {', '.join(checks.misses)}")
        sys.exit(1)
    print(f"all {len(checks.rows)} checks passed")


if __name__ == "__main__":
    main()
