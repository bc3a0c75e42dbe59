#!/usr/bin/env python3
# Placed cells of the unit against the plan

import argparse
import sys
import tomllib

from netlist_cells import first_existing, flavour_counts, spare_count
from spare_cells import read_record

FIRST_ESTIMATE = 223000
SLICE_COPIES = 8

# The specification's corrected plan (section Cell budget): placed logic cells of each level, and the share
# that the ECO onto the late kit update may add to the unit's total.
CORRECTED_PLAN = {"rtu_slice": 50000, "rtu": 51500}
ECO_ALLOWANCE = 0.04


def planned(limits):
    with open(limits, "rb") as handle:
        return tomllib.load(handle)["cells"]


def main():
    parser = argparse.ArgumentParser(description="Count the unit's placed cells against the plan.")
    parser.add_argument("--slice", nargs="+", required=True, help="slice DEFs, latest stage first")
    parser.add_argument("--top", nargs="+", required=True, help="top DEFs, latest stage first")
    parser.add_argument("--slice-limits", required=True)
    parser.add_argument("--top-limits", required=True)
    parser.add_argument("--record", help="record of a metal-only patch of the top, whose spares are in use")
    arguments = parser.parse_args()

    # Spares that a patch of the top took into use count as design cells.
    in_use = {"rtu_slice": set(), "rtu": set()}
    if arguments.record:
        try:
            in_use["rtu"] = {row["instance"].replace("\\", "") for row in read_record(arguments.record)
                             if row["instance"].startswith("spare_") and not row["instance"].startswith("spare_tie_")}
        except (OSError, ValueError) as error:
            print(f"cells: cannot read the patch's record: {error}", flush=True)
            print("cells: FAIL, the total cannot be made", flush=True)
            return 1
        print(f"cells: {len(in_use['rtu'])} spares of the top in use by {arguments.record}", flush=True)

    # Count logic cells alone. Fill, decap, taps, SRAMs and slice instances are left out, and the spare cells
    # with their tie cells are counted beside the total, because the target holds the design's own cells.
    counts = {}
    spares = {}
    for name, candidates, limits in (("rtu_slice", arguments.slice, arguments.slice_limits),
                                     ("rtu", arguments.top, arguments.top_limits)):
        path = first_existing(candidates)
        if path is None:
            print(f"cells: {name}: none of {', '.join(candidates)} exists", flush=True)
            print("cells: FAIL, the total cannot be made", flush=True)
            return 1
        stage = "" if path == candidates[0] else f", {candidates[0]} does not exist yet"
        try:
            cells = sum(flavour_counts(path, spares=False, in_use=in_use[name]).values())
            spares[name] = spare_count(path, in_use[name])
            ceiling = planned(limits)
        except (OSError, ValueError, KeyError) as error:
            print(f"cells: {name}: cannot read {error}", flush=True)
            print("cells: FAIL, the total cannot be made", flush=True)
            return 1
        if cells == 0:
            print(f"cells: {name}: no logic cell in {path}", flush=True)
            print("cells: FAIL, the total cannot be made", flush=True)
            return 1
        counts[name] = cells
        print(f"cells: {name}: {cells} placed cells in {path}{stage}, and {spares[name]} spare and spare tie cells; "
              f"corrected plan {CORRECTED_PLAN[name]} ({100.0 * cells / CORRECTED_PLAN[name]:.0f}%), "
              f"synthesis size setting {ceiling}", flush=True)

    # add up the unit
    total = SLICE_COPIES * counts["rtu_slice"] + counts["rtu"]
    plan = SLICE_COPIES * CORRECTED_PLAN["rtu_slice"] + CORRECTED_PLAN["rtu"]
    limit = round(plan * (1 + ECO_ALLOWANCE))
    print(f"cells: unit {SLICE_COPIES} x {counts['rtu_slice']} + {counts['rtu']} = {total} placed cells; "
          f"first estimate {FIRST_ESTIMATE}, corrected plan {plan}, {100.0 * total / plan:.1f}% of it", flush=True)
    spare_total = SLICE_COPIES * spares["rtu_slice"] + spares["rtu"]
    print(f"cells: unit spares {SLICE_COPIES} x {spares['rtu_slice']} + {spares['rtu']} = {spare_total} "
          f"spare and spare tie cells beside them", flush=True)

    # Hold the total to the corrected plan with the ECO's allowance.
    if total > limit:
        print(f"cells: FAIL, {total} placed cells exceed the corrected plan of {plan} with its "
              f"{100 * ECO_ALLOWANCE:.0f}% allowance ({limit})", flush=True)
        return 1
    print(f"cells: PASS, {total} placed cells within the corrected plan of {plan} with its "
          f"{100 * ECO_ALLOWANCE:.0f}% allowance ({limit})", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
