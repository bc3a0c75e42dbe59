#!/usr/bin/env python3
"""Cell power of the unit from sign-off power runs."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

SLICE_COPIES = 8


def fail(text):
    print(f"power figures: FAIL, {text}")
    sys.exit(1)


def read_run(folder):
    """Read a power run's figures and sum its instances by kind."""
    report = Path(folder) / "report.json"
    table = Path(folder) / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            fail(f"cannot read {path}")
    figures = json.loads(report.read_text())["figures"]
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{report} has no {key}")

    # sum clock gates, registers and macros, and the leakage of the standard cells
    sums = {"gates": 0.0, "registers": 0.0, "macros": 0.0, "cell_leakage": 0.0, "macro_leakage": 0.0}
    with table.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            cell = row["cell"]
            total = float(row["total_w"]) * 1e3
            leakage = float(row["leakage_w"]) * 1e3
            if cell.startswith("fakeram") or cell == "rtu_slice":
                sums["macros"] += total
                sums["macro_leakage"] += leakage
                continue
            sums["cell_leakage"] += leakage
            if cell.startswith("ICG"):
                sums["gates"] += total
            elif re.match(r"(DFF|SDF|DHL|DLL)", cell):
                sums["registers"] += total
    figures["cell_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]
    figures["gate_power_mw"] = sums["gates"]
    # The clock group holds the tree and the gates, so the tree is what the gates leave.
    figures["tree_power_mw"] = figures["clock_power_mw"] - sums["gates"]
    figures["cell_leakage_mw"] = sums["cell_leakage"]
    figures["register_sum_mw"] = sums["registers"]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", required=True, help="power run of the slice")
    parser.add_argument("--top", required=True, help="power run of the top")
    parser.add_argument("--name", default="unit")
    arguments = parser.parse_args()

    slice_figures = read_run(arguments.slice)
    top_figures = read_run(arguments.top)

    # The top times each slice by its Liberty view, which holds no power. Where sign-off finds the slice's own
    # run, it counts each copy with that run's power as macro power: take the copies out again, and stop on any
    # other macro power, since the top has no macro of its own.
    copies = SLICE_COPIES * slice_figures["power_mw"]
    if top_figures["macro_power_mw"] > 0.0:
        if abs(top_figures["macro_power_mw"] - copies) > 0.001 * copies:
            fail(f"the top's macro power is {top_figures['macro_power_mw']:.3f} mW, not the {copies:.3f} mW of "
                 f"{SLICE_COPIES} slices")
        print(f"power figures {arguments.name}: the top's run counts {SLICE_COPIES} slices at "
              f"{slice_figures['power_mw']:.3f} mW as macro power; they are taken out of its figures")
        top_figures["power_mw"] -= top_figures["macro_power_mw"]
        top_figures["macro_power_mw"] = 0.0

    keys = ("power_mw", "macro_power_mw", "cell_power_mw", "clock_power_mw", "tree_power_mw", "gate_power_mw",
            "sequential_power_mw", "combinational_power_mw", "leakage_power_mw", "cell_leakage_mw")
    print(f"power figures {arguments.name}: {'figure':24s} {'slice':>9s} {'top':>9s} {'unit':>9s}")
    for key in keys:
        unit = SLICE_COPIES * slice_figures[key] + top_figures[key]
        print(f"power figures {arguments.name}: {key:24s} {slice_figures[key]:9.3f} {top_figures[key]:9.3f} "
              f"{unit:9.3f}")
    for label, figures in (("slice", slice_figures), ("top", top_figures)):
        if abs(figures["register_sum_mw"] - figures["sequential_power_mw"]) > 0.01:
            print(f"power figures {arguments.name}: note, the {label}'s registers sum to "
                  f"{figures['register_sum_mw']:.3f} mW against a sequential figure of "
                  f"{figures['sequential_power_mw']:.3f} mW")
    print(f"power figures {arguments.name}: PASS, unit cell power "
          f"{SLICE_COPIES * slice_figures['cell_power_mw'] + top_figures['cell_power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
