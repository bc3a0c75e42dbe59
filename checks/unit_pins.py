#!/usr/bin/env python3
"""Unit pins against the committed pin placement."""
import argparse
import re
import sys


def placement(path):
    pins = {}
    pattern = re.compile(r"^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
    for line in open(path):
        line = line.strip()
        if not line.startswith("place_pin"):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"unit pins: FAIL, unread line in {path}: {line}")
        name, layer, x, y, width, height = match.groups()
        pins[name.replace("\\", "")] = (layer, float(x), float(y), float(width), float(height))
    return pins


def layout(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = {}
    for block in text[start:end].split("\n    - ")[1:]:
        if "+ SPECIAL" in block:
            continue
        name = block.split()[0]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not shape or not place:
            sys.exit(f"unit pins: FAIL, pin {name} of {path} has no shape or placement")
        layer, x1, y1, x2, y2 = shape.groups()
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = (layer, (x + (int(x1) + int(x2)) / 2) / units, (y + (int(y1) + int(y2)) / 2) / units,
                      (int(x2) - int(x1)) / units, (int(y2) - int(y1)) / units)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--tolerance-nm", type=float, default=1.0)
    arguments = parser.parse_args()

    wanted = placement(arguments.pins)
    found = layout(arguments.definition)
    print(f"unit pins: {len(wanted)} pins in {arguments.pins}, {len(found)} signal pins in {arguments.definition}")
    problems = []
    for name in sorted(set(wanted) | set(found)):
        if name not in found:
            problems.append(f"{name} is missing from the layout")
        elif name not in wanted:
            problems.append(f"{name} has no committed place")
        else:
            layer, *numbers = wanted[name]
            other_layer, *other_numbers = found[name]
            gap = round(1000 * max(abs(a - b) for a, b in zip(numbers, other_numbers)), 1)
            if layer != other_layer or gap > arguments.tolerance_nm:
                problems.append(f"{name} on {other_layer} at {other_numbers[0]:.4f} {other_numbers[1]:.4f}, "
                                f"placed on {layer} at {numbers[0]:.4f} {numbers[1]:.4f}")
    for problem in problems[:10]:
        print(f"unit pins: {problem}")
    if problems:
        print(f"unit pins: FAIL, {len(problems)} pins differ from the committed placement")
        return 1
    print(f"unit pins: PASS, every pin on its layer within {arguments.tolerance_nm:.0f} nm of its place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
