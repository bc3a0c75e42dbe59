#!/usr/bin/env python3
"""Flow's slack against sign-off's on the same routed databases."""

import argparse
import json
import re
import sys
from pathlib import Path

# flow log and sign-off configuration of each level and kit
LEVELS = (
    ("slice", "frozen", "slice.log", "rtu_slice"),
    ("top", "frozen", "top.log", "rtu"),
    ("slice", "ECO", "eco_slice.log", "rtu_slice_eco"),
    ("top", "ECO", "eco_top.log", "rtu_eco"),
)


def fail(text):
    print(f"slack difference: FAIL, {text}")
    sys.exit(1)


def flow_figures(path):
    """Setup at SS and hold at FF from a flow slack log."""
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    found = {}
    for corner in ("SS", "FF"):
        match = re.search(rf"^flow slack \w+: {corner} setup ([-0-9.]+) ps, hold ([-0-9.]+) ps$", text, re.M)
        if not match:
            fail(f"{path} has no {corner} line")
        found[corner] = (float(match.group(1)), float(match.group(2)))
    return found["SS"][0], found["FF"][1]


def signoff_figures(path):
    """Functional setup at SS and hold at FF from a sign-off report, and the worst over the modes."""
    if not path.is_file():
        fail(f"cannot read {path}")
    figures = json.loads(path.read_text())["figures"]
    try:
        setup = {mode: figures[f"setup_slack_{mode}_SS_ns"] * 1e3 for mode in ("func", "shift")}
        hold = {mode: figures[f"hold_slack_{mode}_FF_ns"] * 1e3 for mode in ("func", "shift")}
    except KeyError as missing:
        fail(f"{path} has no {missing.args[0]}")
    return setup, hold


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, help="folder of the flow slack logs")
    parser.add_argument("--runs", required=True, help="folder of the sign-off runs with slack")
    arguments = parser.parse_args()

    print("slack difference: level  kit     setup SS: flow  sign-off  flow-sign-off   hold FF: flow  sign-off  "
          "flow-sign-off")
    for level, kit, log, name in LEVELS:
        flow_setup, flow_hold = flow_figures(Path(arguments.flow) / log)
        setup, hold = signoff_figures(Path(arguments.runs) / name / "report.json")
        print(f"slack difference: {level:6s} {kit:7s} {flow_setup:14.1f} {setup['func']:9.1f} "
              f"{flow_setup - setup['func']:+14.1f} {flow_hold:14.1f} {hold['func']:9.1f} {flow_hold - hold['func']:+14.1f}"
              f"   (sign-off shift mode: setup {setup['shift']:.1f} ps, hold {hold['shift']:.1f} ps)")
    print("slack difference: PASS, sign-off's figures are its functional mode")


if __name__ == "__main__":
    main()
