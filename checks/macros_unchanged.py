#!/usr/bin/env python3
# Macros of an ECO against the frozen design

import argparse
import fnmatch
import sys

from def_components import components

DEFAULT_MASTERS = ["fakeram*", "rtu_slice"]
FIELDS = ("master", "status", "x", "y", "orientation")


def say(text):
    print(f"macros: {text}", flush=True)


def macros(path, masters):
    units, found = components(path)
    chosen = {}
    for component in found:
        if any(fnmatch.fnmatchcase(component["master"], pattern) for pattern in masters):
            if component["name"] in chosen:
                raise ValueError(f"{path} places {component['name']} twice")
            chosen[component["name"]] = component
    return units, chosen


def describe(component):
    return (f"{component['master']} {component['status']} ({component['x']} {component['y']}) "
            f"{component['orientation']}")


def main():
    parser = argparse.ArgumentParser(description="Fail on any macro that differs between two DEFs.")
    parser.add_argument("frozen", help="routed DEF of the frozen design")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("--masters", nargs="+", default=DEFAULT_MASTERS,
                        help="masters, as patterns, that count as macros")
    arguments = parser.parse_args()

    sides = {}
    for side, path in (("frozen", arguments.frozen), ("eco", arguments.eco)):
        try:
            sides[side] = macros(path, arguments.masters)
        except (OSError, ValueError) as error:
            say(f"{side}: cannot read {path}: {error}")
            say("FAIL")
            return 1
        say(f"{side}: {path}: {len(sides[side][1])} macros of masters {' '.join(arguments.masters)}")

    (frozen_units, frozen), (eco_units, eco) = sides["frozen"], sides["eco"]
    if frozen_units != eco_units:
        say(f"FAIL, the DEFs have {frozen_units} and {eco_units} database units a micron, so their locations "
            f"cannot be compared")
        return 1
    if not frozen or not eco:
        say("FAIL, no macro found on " + " and ".join(side for side in ("frozen", "eco") if not sides[side][1]))
        return 1

    # compare each macro by instance name
    problems = []
    for name in sorted(frozen.keys() - eco.keys()):
        problems.append(f"{name} is in the frozen design only ({describe(frozen[name])})")
    for name in sorted(eco.keys() - frozen.keys()):
        problems.append(f"{name} is in the ECO only ({describe(eco[name])})")
    for name in sorted(frozen.keys() & eco.keys()):
        changed = [field for field in FIELDS if frozen[name][field] != eco[name][field]]
        if changed:
            problems.append(f"{name} differs in {', '.join(changed)}: frozen {describe(frozen[name])}, "
                            f"ECO {describe(eco[name])}")

    for problem in problems:
        say(f"  {problem}")
    if problems:
        say(f"FAIL, {len(problems)} macros differ")
        return 1
    say(f"PASS, {len(frozen)} macros alike in name, master, status, location and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
