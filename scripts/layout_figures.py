#!/usr/bin/env python3
"""Placed cells, hold buffers, SLVT share and utilization of a layout, from its DEF, LEF and Liberty."""

import argparse
import gzip
import pathlib
import re
import sys

# limits of the specification, and the project's own SLVT budget (doc/plan.rst, Sizes)
PLANNED_CELLS = 104000
SLVT_SHARE_LIMIT = 35.0
SLVT_BUDGET = 10.0
DIE_AREA_GOAL = 43500.0

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")
HOLD_PREFIX = "hold"
# clock tree buffers, clock gates and the macros' clock buffers
CLOCK_CELL = re.compile(r"^(clkbuf_|clone_|macro_clock_|ready_clock_)|u_icg$")
THRESHOLDS = ("SLVT", "LVT", "RVT")


class FigureError(Exception):
    pass


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise FigureError(f"{path} is missing")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as file:
            return file.read()
    return path.read_text()


def read_lef(paths):
    """Class and area of each master, and the height of each site."""
    masters = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^SITE (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", match.group(2), re.M)
            if size:
                sites[match.group(1)] = float(size.group(2))
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", match.group(2), re.M)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)\s*;", match.group(2), re.M)
            if not kind or not size:
                raise FigureError(f"{path}: {match.group(1)} has no class or size")
            masters[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    if not masters:
        raise FigureError("the LEF files hold no cells")
    return masters, sites


def read_liberty(paths):
    """Area and threshold of each cell; the threshold is named in the library's file name."""
    cells = {}
    for path in paths:
        found = re.search(r"_(SLVT|LVT|RVT)_", pathlib.Path(path).name)
        threshold = found.group(1) if found else None
        matches = re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)", read_text(path))
        if not matches:
            raise FigureError(f"{path}: no cell with an area")
        for name, area in matches:
            cells[name] = (threshold, float(area))
    return cells


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise FigureError(f"{path}: no UNITS line")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
    if not die:
        raise FigureError(f"{path}: no rectangular DIEAREA line")
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise FigureError(f"{path}: no rows, so no core")
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise FigureError(f"{path}: no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise FigureError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    dbu = float(units.group(1))
    x0, y0, x1, y1 = map(int, die.groups())
    return dbu, (x1 - x0) * (y1 - y0) / dbu / dbu, rows, components


def core_area(dbu, rows, sites):
    """Area of the bounding box of the rows, in um2."""
    x0 = y0 = float("inf")
    x1 = y1 = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise FigureError(f"row site {site} is in no LEF")
        x, y, across, up, step_x, step_y = map(int, (x, y, across, up, step_x, step_y))
        x0, y0 = min(x0, x), min(y0, y)
        x1 = max(x1, x + across * step_x)
        y1 = max(y1, y + (up - 1) * step_y + sites[site] * dbu)
    return (x1 - x0) * (y1 - y0) / dbu / dbu


def figures(args):
    masters, sites = read_lef(args.lef)
    libraries = read_liberty(args.liberty)
    dbu, die, rows, components = read_def(args.def_file)

    count = dict.fromkeys(("cells", "hold", "physical", "macros", "unplaced", "clock_slvt") + THRESHOLDS, 0)
    area = dict.fromkeys(("cells", "physical", "macros"), 0.0)
    for name, master, rest in components:
        if master not in masters:
            raise FigureError(f"{name}: {master} is in no LEF")
        kind, lef_area = masters[master]
        if not re.search(r"\+\s*(PLACED|FIXED)", rest):
            count["unplaced"] += 1
        if kind.startswith("BLOCK"):
            count["macros"] += 1
            area["macros"] += lef_area
        elif kind in PHYSICAL_CLASSES:
            count["physical"] += 1
            area["physical"] += lef_area
        else:
            if master not in libraries or libraries[master][0] is None:
                raise FigureError(f"{name}: {master} is in no Liberty file of a known threshold")
            threshold, lib_area = libraries[master]
            count["cells"] += 1
            count[threshold] += 1
            if threshold == "SLVT" and CLOCK_CELL.search(name.replace("\\", "")):
                count["clock_slvt"] += 1
            area["cells"] += lib_area
            if name.startswith(HOLD_PREFIX):
                count["hold"] += 1
    if count["unplaced"]:
        raise FigureError(f"{count['unplaced']} components are not placed")
    if not count["cells"]:
        raise FigureError("no standard cell is placed")
    return count, area, core_area(dbu, rows, sites), die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--liberty", nargs="+", required=True, help="one corner's Liberty of every cell")
    args = parser.parse_args()
    try:
        count, area, core, die = figures(args)
    except FigureError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    slvt = 100.0 * count["SLVT"] / count["cells"]
    free = core - area["macros"]
    lines = [
        ("placed cells", f"{count['cells']}", f"planned {PLANNED_CELLS}", count["cells"] > PLANNED_CELLS),
        ("  hold buffers", f"{count['hold']}", None, False),
        ("  other cells", f"{count['cells'] - count['hold']}", None, False),
        ("SLVT share", f"{slvt:.1f}% ({count['SLVT']} SLVT, {count['LVT']} LVT, {count['RVT']} RVT)",
         f"limit {SLVT_SHARE_LIMIT:.0f}%, budget {SLVT_BUDGET:.0f}%", slvt > SLVT_BUDGET),
        ("  clock tree and gates", f"{count['clock_slvt']} SLVT", None, False),
        ("  logic", f"{count['SLVT'] - count['clock_slvt']} SLVT", None, False),
        ("die", f"{die:.1f} um2", f"goal {DIE_AREA_GOAL:.0f} um2", die > DIE_AREA_GOAL),
        ("cell area", f"{area['cells']:.1f} um2", None, False),
        ("taps, fill and decap", f"{count['physical']} cells, {area['physical']:.1f} um2", None, False),
        ("macros", f"{count['macros']}, {area['macros']:.1f} um2", None, False),
        ("core", f"{core:.1f} um2", None, False),
        ("utilization", f"{100.0 * (area['cells'] + area['macros']) / core:.1f}% of the core, macros included", None, False),
        ("cell utilization", f"{100.0 * area['cells'] / free:.1f}% of the core less the macros", None, False),
    ]
    print(f"layout figures of {args.def_file}")
    for label, value, limit, over in lines:
        note = "" if limit is None else f"{limit}" + (", over it" if over else "")
        print(f"{label:22s} {value:50s} {note}".rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
