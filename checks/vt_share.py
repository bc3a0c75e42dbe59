#!/usr/bin/env python3
# SLVT share at each level

import argparse
import sys

from netlist_cells import first_existing, flavour_counts

SLVT_LIMIT_PCT = 25.0
SLICE_COPIES = 8


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of each level to the specification's limit.")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "FILE"),
                        help="a level and its netlists or DEFs, latest stage first; the first that exists is counted")
    arguments = parser.parse_args()

    failures = []
    totals = {}
    for name, *candidates in arguments.level:
        path = first_existing(candidates)
        if path is None:
            print(f"slvt: {name}: none of {', '.join(candidates)} exists", flush=True)
            failures.append(name)
            continue
        if path != candidates[0]:
            print(f"slvt: {name}: {candidates[0]} does not exist yet, counting the latest stage", flush=True)
        try:
            counts = flavour_counts(path)
        except (OSError, ValueError) as error:
            print(f"slvt: {name}: cannot read {path}: {error}", flush=True)
            failures.append(name)
            continue
        cells = sum(counts.values())
        if cells == 0:
            print(f"slvt: {name}: {path} holds no kit cells", flush=True)
            failures.append(name)
            continue
        share = 100.0 * counts["SLVT"] / cells
        totals[name] = counts
        passed = share <= SLVT_LIMIT_PCT
        print(f"slvt: {name}: {path}: {cells} cells, RVT {counts['RVT']}, LVT {counts['LVT']}, "
              f"SLVT {counts['SLVT']} ({share:.1f}%, at most {SLVT_LIMIT_PCT:.0f}%) "
              f"{'pass' if passed else 'FAIL'}", flush=True)
        if not passed:
            failures.append(name)

    # whole unit, for information
    if "rtu_slice" in totals and "rtu" in totals:
        slvt = SLICE_COPIES * totals["rtu_slice"]["SLVT"] + totals["rtu"]["SLVT"]
        cells = SLICE_COPIES * sum(totals["rtu_slice"].values()) + sum(totals["rtu"].values())
        print(f"slvt: unit with {SLICE_COPIES} slices: {cells} cells, SLVT {slvt} ({100.0 * slvt / cells:.1f}%)",
              flush=True)

    if failures:
        print(f"slvt: FAIL ({', '.join(failures)})", flush=True)
        return 1
    print("slvt: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
