#!/usr/bin/env python3
# Placed cells of the unit against the plan

import argparse
import sys
import tomllib

from netlist_cells import first_existing, flavour_counts

PLANNED_UNIT_CELLS = 223000
SLICE_COPIES = 8


def planned(limits):
    with open(limits, "rb") as handle:
        return tomllib.load(handle)["cells"]


def main():
    parser = argparse.ArgumentParser(description="Count the unit's placed cells against the plan.")
    parser.add_argument("--slice", nargs="+", required=True, help="slice DEFs, latest stage first")
    parser.add_argument("--top", nargs="+", required=True, help="top DEFs, latest stage first")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    arguments = parser.parse_args()

    # Count logic cells alone. Fill, decap, taps, SRAMs and slice instances are left out.
    counts = {}
    ceilings = {}
    for name, candidates, limits in (("rtu_slice", arguments.slice, arguments.slice_limits),
                                     ("rtu", arguments.top, arguments.top_limits)):
        path = first_existing(candidates)
        if path is None:
            print(f"cells: {name}: none of {', '.join(candidates)} exists", flush=True)
            print("cells: FAIL, the total cannot be made", flush=True)
            return 1
        stage = "" if path == candidates[0] else f", {candidates[0]} does not exist yet"
        try:
            cells = sum(flavour_counts(path).values())
            plan = planned(limits)
        except (OSError, ValueError, KeyError) as error:
            print(f"cells: {name}: cannot read {error}", flush=True)
            print("cells: FAIL, the total cannot be made", flush=True)
            return 1
        counts[name] = cells
        ceilings[name] = plan
        print(f"cells: {name}: {cells} placed cells in {path}{stage}; planned size {plan} "
              f"({100.0 * cells / plan:.0f}%)", flush=True)

    # add up the unit
    total = SLICE_COPIES * counts["rtu_slice"] + counts["rtu"]
    ratio = total / PLANNED_UNIT_CELLS
    print(f"cells: unit {SLICE_COPIES} x {counts['rtu_slice']} + {counts['rtu']} = {total} placed cells, "
          f"{ratio:.2f} times the planned {PLANNED_UNIT_CELLS}", flush=True)
    if total > PLANNED_UNIT_CELLS:
        print(f"cells: the unit exceeds the plan by {total - PLANNED_UNIT_CELLS} cells ({100.0 * (ratio - 1):.0f}%)",
              flush=True)

    # Hold the total to the levels' planned ceilings, eight slices and the top.
    ceiling = SLICE_COPIES * ceilings["rtu_slice"] + ceilings["rtu"]
    if total > ceiling:
        print(f"cells: FAIL, {total} placed cells exceed the planned ceilings' sum of {ceiling}", flush=True)
        return 1
    print(f"cells: PASS, {total} placed cells within the planned ceilings' sum of {ceiling}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
