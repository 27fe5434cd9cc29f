#!/usr/bin/env python3
"""Run every bench run of design.json with the index bound checkers of tb/ffd_bounds.sv."""

import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the simulator's settings as sign-off builds the bench
VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "bounds"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="runs to make, by their test= name")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    models = sorted(os.path.join("rtl", "mem", "model", name)
                    for name in os.listdir(os.path.join(ROOT, "rtl", "mem", "model")))
    sources = ["tb/icg_model.sv"] + models + design["files"] + bench["files"] + ["tb/ffd_bounds.sv"]
    period = design["clocks"][0]["period_ns"]

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    build = ["verilator"] + VERILATOR_FLAGS + ["-j", str(args.jobs), "--Mdir", os.path.join(out, "obj"),
                                               "--top-module", bench["top"], "-o", "bench"]
    build += ["-I" + os.path.join(ROOT, folder) for folder in ("tb", "rtl", "rtl/front", "rtl/back", "rtl/lib")]
    build += sources
    with open(os.path.join(out, "build.log"), "w") as log:
        status = subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"bounds: the build failed (exit {status}), see {out}/build.log")
        return 1

    failed = 0
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        name = ",".join(word.lstrip("+") for word in words)
        if args.only and words[0].split("=", 1)[1] not in args.only:
            continue
        command = [os.path.join(out, "obj", "bench"), "+verilator+seed+1"] + words + [f"+period_ns={period:g}"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=bench["seconds"] * 10)
        text = result.stdout + result.stderr
        with open(os.path.join(out, f"run.{name}.log"), "w") as log:
            log.write(text)
        errors = [line for line in text.splitlines() if line.startswith("%Error") or "BENCH FAIL" in line]
        passed = result.returncode == 0 and "BENCH PASS" in text and not errors
        print(f"bounds: {name}: {'pass' if passed else 'FAIL'}" + ("" if passed else f" ({(errors or ['no BENCH PASS'])[0]})"))
        failed += not passed
    print(f"bounds: {'all runs passed' if failed == 0 else f'{failed} runs failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
