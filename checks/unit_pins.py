#!/usr/bin/env python3
"""Unit pins against the committed pin placement."""
import argparse
import re
import sys


def placement(path):
    """Each pin's layer and exact box in database units, from its lock_pin_shape line."""
    pins = {}
    placed = set()
    place_pattern = re.compile(r"^place_pin -pin_name (\S+) -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
    shape_pattern = re.compile(r"^lock_pin_shape (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$")
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = place_pattern.match(line)
        if match:
            placed.add(match.group(1).replace("\\", ""))
            continue
        match = shape_pattern.match(line)
        if not match:
            sys.exit(f"unit pins: FAIL, unread line in {path}: {line}")
        name, layer, *box = match.groups()
        pins[name.replace("\\", "")] = (layer, *map(int, box))
    if placed != set(pins):
        sys.exit(f"unit pins: FAIL, {len(placed ^ set(pins))} pins of {path} lack a place_pin or a lock_pin_shape line")
    return pins


def layout(path):
    """Each signal pin's layer and box in database units, from a DEF."""
    text = open(path).read()
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    pins = {}
    for block in text[start:end].split("\n    - ")[1:]:
        if "+ SPECIAL" in block:
            continue
        name = block.split()[0]
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            sys.exit(f"unit pins: FAIL, pin {name} of {path} has {len(shapes)} shapes or no placement facing north")
        layer, x1, y1, x2, y2 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        pins[name] = (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--tolerance-nm", type=int, default=0,
                        help="largest difference of any box edge, in database units (1 nm)")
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
            layer, *box = wanted[name]
            other_layer, *other_box = found[name]
            gap = max(abs(a - b) for a, b in zip(box, other_box))
            if layer != other_layer or gap > arguments.tolerance_nm:
                problems.append(f"{name} on {other_layer} at {other_box}, committed on {layer} at {box}")
    for problem in problems[:10]:
        print(f"unit pins: {problem}")
    if problems:
        print(f"unit pins: FAIL, {len(problems)} pins differ from the committed placement")
        return 1
    print(f"unit pins: PASS, every pin's box on its layer within {arguments.tolerance_nm} nm of its committed box")
    return 0


if __name__ == "__main__":
    sys.exit(main())
