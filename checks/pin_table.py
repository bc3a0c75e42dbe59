#!/usr/bin/env python3
# Pin tables from routed DEF

import re
import sys

INTERFACES = {
    "rtu": [
        ("ray input", r"ray_in_"),
        ("node request", r"node_req_"),
        ("node response", r"node_rsp_"),
        ("leaf work", r"leaf_"),
        ("t-max update", r"tmax_"),
        ("register port", r"csr_"),
        ("core clock", r"clk$"),
        ("core reset", r"rst_n$"),
        ("register clock", r"reg_clk$"),
        ("register reset", r"reg_rst_n$"),
        ("scan enable", r"scan_en$"),
        ("scan in", r"scan_in\["),
        ("scan out", r"scan_out\["),
    ],
    "rtu_slice": [
        ("batch load", r"load_"),
        ("node request", r"node_req_|node_ready$"),
        ("node broadcast", r"bcast_"),
        ("configuration and reset", r"cfg_|rst$"),
        ("event pulses", r"stat_"),
        ("scan", r"scan_"),
        ("t-max update", r"tmax_"),
        ("leaf work", r"leaf_"),
        ("core clock", r"clk$"),
    ],
}


def fail(message):
    print(f"pin table: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        fail(f"{path} has no DESIGN, UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]

    # split the section into pins
    pins = []
    for entry in re.split(r"^    - ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        special = "+ SPECIAL" in entry
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not place or not shapes:
            fail(f"{path}: pin {name} has no placement or no shape")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} is turned {place.group(3)}, which this script does not handle")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (origin_x + int(x0)) / scale, (origin_y + int(y0)) / scale,
                  (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale)
                 for layer, x0, y0, x1, y1 in shapes]
        pins.append({"name": name, "special": special, "boxes": boxes})
    if len(pins) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} pins and holds {len(pins)}")

    # hardened blocks placed inside
    blocks = [(name, master, int(x) / scale, int(y) / scale, orient) for name, master, x, y, orient in
              re.findall(r"^    - (\S+) (rtu_slice) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)]
    return design.group(1), outline, pins, blocks


def edge_of(box, outline):
    _, x0, y0, x1, y1 = box
    die_x0, die_y0, die_x1, die_y1 = outline
    gaps = {"west": x0 - die_x0, "east": die_x1 - x1, "south": y0 - die_y0, "north": die_y1 - y1}
    return min(gaps, key=gaps.get)


def signal_rows(design, outline, pins):
    rows = []
    claimed = set()
    for label, pattern in INTERFACES[design]:
        members = [pin for pin in pins
                   if not pin["special"] and pin["name"] not in claimed and re.match(pattern, pin["name"])]
        if not members:
            fail(f"{design}: no pin of the {label} interface")
        claimed.update(pin["name"] for pin in members)
        edges = sorted({edge_of(pin["boxes"][0], outline) for pin in members})
        layers = sorted({box[0] for pin in members for box in pin["boxes"]})
        along = []
        for pin in members:
            _, x0, y0, x1, y1 = pin["boxes"][0]
            edge = edge_of(pin["boxes"][0], outline)
            along.append((x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2)
        rows.append((label, len(members), "/".join(edges), " and ".join(layers), min(along), max(along)))
    left = [pin["name"] for pin in pins if not pin["special"] and pin["name"] not in claimed]
    if left:
        fail(f"{design}: pins in no interface: {' '.join(left[:5])}")
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if not pin["special"]:
            continue
        for layer in sorted({box[0] for box in pin["boxes"]}):
            boxes = [box for box in pin["boxes"] if box[0] == layer]

            # keep the straps
            straps = [box for box in boxes if max(box[3] - box[1], box[4] - box[2]) > 1.0]
            stubs = len(boxes) - len(straps)
            if not straps:
                rows.append((pin["name"], layer, "stubs", stubs, [], [], 0.0, 0.0))
                continue
            vertical = all(box[4] - box[2] > box[3] - box[1] for box in straps)
            if vertical:
                centres = sorted({round((box[1] + box[3]) / 2, 3) for box in straps})
                widths = sorted({round(box[3] - box[1], 3) for box in straps})
            else:
                centres = sorted({round((box[2] + box[4]) / 2, 3) for box in straps})
                widths = sorted({round(box[4] - box[2], 3) for box in straps})
            steps = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
            direction = "vertical" if vertical else "horizontal"
            rows.append((pin["name"], layer, direction, len(centres), widths, steps, centres[0], centres[-1]))
            if stubs:
                rows.append((pin["name"], layer, "stubs", stubs, [], [], 0.0, 0.0))
    return rows


def main():
    if len(sys.argv) < 2:
        fail("name one or more routed DEF files")
    for path in sys.argv[1:]:
        print(f"pin table: reading {path}")
        design, outline, pins, blocks = read_def(path)
        if design not in INTERFACES:
            fail(f"{path} holds {design}, which has no interface list here")
        width, height = outline[2] - outline[0], outline[3] - outline[1]
        print(f"{design}: die {width:.3f} x {height:.3f} um, {width * height:.0f} um2, {len(pins)} pins")
        for name, master, x, y, orient in blocks:
            print(f"{design}: block {name} ({master}) at {x:.3f} {y:.3f}, {orient}")
        print(f"{design}: interface | pins | edge | layers | from um | to um")
        for label, count, edge, layers, low, high in signal_rows(design, outline, pins):
            print(f"{design}: {label} | {count} | {edge} | {layers} | {low:.3f} | {high:.3f}")
        print(f"{design}: supply | layer | direction | straps | widths um | pitches um | first centre um | last centre um")
        supplies = supply_rows(pins)
        if not supplies:
            fail(f"{design} has no supply pin")
        for name, layer, direction, count, widths, steps, first, last in supplies:
            if direction == "stubs":
                print(f"{design}: {name} | {layer} | {count} short shapes at the die edge")
            else:
                print(f"{design}: {name} | {layer} | {direction} | {count} | {widths} | {steps} | {first:.3f} | {last:.3f}")
    print("pin table: done")


main()
