#!/usr/bin/env python3
# Floorplan faults for the check's own test

import re
import sys

good, kind, bad = sys.argv[1:4]
with open(good) as handle:
    text = handle.read()
die = [int(value) for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]


# mirror one pin's place across the die
def move_pin(text, pin, axis):
    pattern = rf"(- {re.escape(pin)} \+.*?\+ (?:PLACED|FIXED) \(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))"

    def mirror(match):
        x, y = int(match.group(2)), int(match.group(4))
        if axis == "x":
            x = die[2] - x
        else:
            y = die[3] - y
        return f"{match.group(1)}{x}{match.group(3)}{y}{match.group(5)}"

    return re.subn(pattern, mirror, text, count=1, flags=re.S)


# give one macro another orientation
def turn_macro(text, master, old, new):
    pattern = rf"(- \S+ {master} \+ (?:FIXED|PLACED) \(\s*-?\d+\s+-?\d+\s*\)\s*){old}\b"
    return re.subn(pattern, rf"\g<1>{new}", text, count=1)


if kind == "west-pin-east":
    text, count = move_pin(text, "ray_in_valid", "x")
elif kind == "north-pin-south":
    text, count = move_pin(text, "bcast_valid", "y")
elif kind == "turned-slice":
    text, count = turn_macro(text, "rtu_slice", "FS", "N")
elif kind == "turned-sram":
    text, count = turn_macro(text, r"fakeram\w*", "FN", "N")
else:
    sys.exit(f"bad_floorplan: unknown fault {kind}")

if count != 1:
    sys.exit(f"bad_floorplan: no place for the fault {kind} in {good}")
with open(bad, "w") as handle:
    handle.write(text)
print(f"bad_floorplan: wrote {bad} with the fault {kind}")
