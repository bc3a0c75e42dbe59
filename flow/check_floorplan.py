#!/usr/bin/env python3
# Floorplan and scan rules

import argparse
import fnmatch
import math
import re
import sys

# targets
CHAIN_LIMIT = 350

SLICE_UTILIZATION = 56.0
SLICE_UTILIZATION_TOLERANCE = 2.0
SLICE_ASPECT = (0.9, 1.1)
TOP_ASPECT = (1.6, 2.0)
TOP_CHANNEL_MAX = 10.0
# The spine holds the west edge's ports on every second M4 and M6 track (45.1 um) and is planned at 50.22 um.
TOP_SPINE = (45.1, 52.0)

TOP_LAYER = {"slice": 6, "top": 7}
TOP_SUPPLY_LAYER = {"slice": 6, "top": 9}

SLICE_PIN_LAYERS = {"M3", "M5"}
TOP_PIN_SIDES = [
    ("west", ["ray_in_*", "node_req_*", "node_rsp_*"], {"M4", "M6"}),
    ("east", ["leaf_*", "tmax_*"], {"M4", "M6"}),
    ("south", ["csr_*", "reg_clk", "reg_rst_n"], {"M5", "M7"}),
    ("north", ["clk", "rst_n", "scan_*"], {"M5", "M7"}),
]

# kit cell names
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|INV|HB)")
FILL = re.compile(r"^(FILLER|DECAP)")

failures = []


def report(passed, name, text):
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)
    if not passed:
        failures.append(name)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


# LEF: sizes, classes and pins of masters
def read_lef(path, masters):
    with open(path) as handle:
        lines = handle.read().splitlines()
    master = None
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"name": words[1], "class": "", "size": (0.0, 0.0), "pins": {}}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
            master = None
            pin = None
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": "", "use": "SIGNAL", "rects": []}
            master["pins"][words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in master["pins"]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *map(float, words[1:5])))


# DEF: die, rows, components, pins, nets, blockages
def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "special_layers": set(),
              "wire_layers": set()}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1))
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, count_y))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient, status)
        else:
            design["components"][name] = (master, None, None, None, "UNPLACED")

    for statement in section("PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\S+)", rest)
        net = re.search(r"\+\s+NET\s+(\S+)", rest)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
        shapes = []
        if place:
            origin_x, origin_y, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            for layer, x1, y1, x2, y2 in layers:
                corners = [rotate(int(x), int(y), orient) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin_x + corner[0] for corner in corners]
                ys = [origin_y + corner[1] for corner in corners]
                shapes.append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        design["pins"][name] = {
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else name,
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        }

    for statement in section("NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))

    design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", section("SPECIALNETS")))
    return design


def rotate(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def component_box(component, masters):
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def grow(box, margin):
    return (box[0] - margin[0], box[1] - margin[1], box[2] + margin[0], box[3] + margin[1])


def pin_side(shapes, die):
    sides = set()
    for _, x1, y1, x2, y2 in shapes:
        if abs(x1 - die[0]) < 1e-3:
            sides.add("west")
        if abs(x2 - die[2]) < 1e-3:
            sides.add("east")
        if abs(y1 - die[1]) < 1e-3:
            sides.add("south")
        if abs(y2 - die[3]) < 1e-3:
            sides.add("north")
    return sides


# The edge of a master that holds most of its signal pins, after orientation.
def facing_edge(master, orient):
    width, height = master["size"]
    votes = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
            votes[min(gaps, key=gaps.get)] += 1
    edge = max(votes, key=votes.get)
    flips = {
        "N": {}, "FN": {"west": "east", "east": "west"},
        "FS": {"south": "north", "north": "south"},
        "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
    }
    return flips.get(orient, {}).get(edge, edge)


def settings_halo(texts):
    for text in texts:
        both = re.search(r"\bslice_halo\s+([\d.]+)", text)
        if both:
            return float(both.group(1)), float(both.group(1))
        x = re.search(r"\bmacro_halo_x\s+([\d.]+)", text)
        y = re.search(r"\bmacro_halo_y\s+([\d.]+)", text)
        if x and y:
            return float(x.group(1)), float(y.group(1))
    raise ValueError("no macro halo found in the settings")


def settings_layers(text):
    patterns = [
        r"signal_layers\s+\{?(M\d+)-(M\d+)",
        r"set_routing_layers\s+[^\n]*-signal\s+\{?(M\d+)-(M\d+)",
        r"MAX_ROUTING_LAYER\s*\??:?=\s*(M\d+)",
    ]
    tops = []
    for pattern in patterns:
        for match in re.finditer(pattern, text):
            tops.append(match.groups()[-1])
    return tops


# area of the synthesized netlist's cells and macros, by their LEF outlines
def netlist_area(path, masters):
    area = 0.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+)\s+\\?\S+\s*\(", line)
            if match and match.group(1) in masters:
                width, height = masters[match.group(1)]["size"]
                area += width * height
    return area


def package_chains(path, level):
    with open(path) as handle:
        text = handle.read()
    name = "SLICE_SCAN_CHAINS" if level == "slice" else "TOP_SCAN_CHAINS"
    match = re.search(rf"\b{name}\s*=\s*(\d+)", text)
    if not match:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


def trace_chains(design, masters):
    drivers = {}
    sinks = {}
    for net, terminals in design["nets"].items():
        for owner, pin in terminals:
            if owner == "PIN":
                port = design["pins"].get(pin, {})
                if port.get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    sinks.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters[design["components"][owner][0]]
            direction = master["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                sinks.setdefault(net, []).append((owner, pin))
    output_net = {}
    for net, (owner, pin) in drivers.items():
        if owner != "PIN":
            output_net.setdefault(owner, []).append(net)

    def next_flops(net, seen):
        found = []
        for owner, pin in sinks.get(net, []):
            if owner == "PIN" or owner in seen:
                continue
            master = design["components"][owner][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(owner)
            elif BUFFER.match(master):
                seen.add(owner)
                for out in output_net.get(owner, []):
                    found += next_flops(out, seen)
        return found

    chains = []
    for port in sorted(design["pins"]):
        if not fnmatch.fnmatch(port, "scan_in*"):
            continue
        net = design["pins"][port]["net"]
        seen = set()
        length = 0
        frontier = next_flops(net, seen)
        while len(frontier) == 1:
            flop = frontier[0]
            seen.add(flop)
            length += 1
            frontier = []
            for out in output_net.get(flop, []):
                frontier += next_flops(out, seen)
        if length:
            chains.append((port, length))
    return chains


# spares named in a metal-only patch's record (instance, master, pin, net_before, net_after)
def spares_in_use(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip() and not line.lstrip().startswith("#")]
    if not lines or lines[0].split("\t") != ["instance", "master", "pin", "net_before", "net_after"]:
        raise ValueError(f"{path} does not begin with the record's header")
    if len(lines) < 2:
        raise ValueError(f"{path} lists no change")
    names = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}: unread line '{line}'")
        name = fields[0].replace("\\", "")
        if name.startswith("spare_") and not name.startswith("spare_tie_"):
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan rules.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--package", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, which sets the slice's outline")
    parser.add_argument("--record", help="record of a metal-only patch, whose spares are in use")
    arguments = parser.parse_args()
    level = arguments.level
    print(f"check_floorplan: {level} level, {arguments.def_file}", flush=True)

    # Spares that a metal-only patch took into use count as design cells.
    in_use = set()
    if arguments.record:
        try:
            in_use = spares_in_use(arguments.record)
        except (OSError, ValueError) as error:
            report(False, "read", str(error))
            return 1
        print(f"check_floorplan: note record: {len(in_use)} spares in use by {arguments.record}", flush=True)

    def spare(name):
        return name.lstrip("\\").startswith("spare_") and name.lstrip("\\") not in in_use

    # read the views
    masters = {}
    try:
        for path in arguments.lef:
            read_lef(path, masters)
        design = read_def(arguments.def_file)
        declared_chains = package_chains(arguments.package, level)
        texts = []
        for path in arguments.settings:
            with open(path) as handle:
                texts.append(handle.read())
        layer_settings = [layer for text in texts for layer in settings_layers(text)]
        halo = settings_halo(texts)
        synthesized = netlist_area(arguments.netlist, masters) if arguments.netlist else None
    except (OSError, ValueError, AttributeError) as error:
        report(False, "read", str(error))
        return 1
    missing = sorted({component[0] for component in design["components"].values()} - set(masters))
    report(not missing, "read", f"{len(design['components'])} components, {len(design['pins'])} pins"
           + (f", no LEF for {', '.join(missing[:5])}" if missing else ""))
    if missing:
        return 1

    die = design["die"]
    components = design["components"]
    unplaced = [name for name, component in components.items() if component[1] is None]
    report(not unplaced, "placed", f"{len(unplaced)} unplaced components"
           + (f", first {unplaced[0]}" if unplaced else ""))
    if unplaced:
        return 1
    blocks = {name: component for name, component in components.items()
              if masters[component[0]]["class"].startswith("BLOCK")}
    cells = {name: component for name, component in components.items() if name not in blocks}

    # Count cells, taps and macros, but no fill, over a core that spans the
    # rows and the macros, since rows stop at the macros' halos.
    boxes = [(x1, y1, x2, y1 + 0.27 * count) for x1, y1, x2, count in design["rows"]]
    boxes += [component_box(component, masters) for component in blocks.values()]
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(masters[component[0]]["size"][0] * masters[component[0]]["size"][1]
               for component in components.values() if not FILL.match(component[0]))
    utilization = 100.0 * used / core_area

    # The placed figure counts the spare cells and their tie cells (spare_*), as the rows hold them. It is also
    # given without them, beside it.
    spare_area = sum(masters[component[0]]["size"][0] * masters[component[0]]["size"][1]
                     for name, component in components.items() if spare(name))
    spare_count = sum(1 for name in components if spare(name))
    without_spares = 100.0 * (used - spare_area) / core_area
    print(f"check_floorplan: note spares: {spare_count} spare and spare tie cells, {spare_area:.1f} um2; placed "
          f"utilization {utilization:.2f}% with them, {without_spares:.2f}% without", flush=True)
    if level == "slice":
        # The outline is sized from the synthesized netlist, before scan
        # flops, taps and repairs, which the placed figure counts too.
        if synthesized is None:
            report(False, "utilization", "no synthesized netlist given")
        else:
            outline = 100.0 * synthesized / core_area
            report(abs(outline - SLICE_UTILIZATION) <= SLICE_UTILIZATION_TOLERANCE, "utilization",
                   f"synthesized cells and macros {outline:.1f}% of the core (target {SLICE_UTILIZATION:.0f} "
                   f"+- {SLICE_UTILIZATION_TOLERANCE:.0f}), placed {utilization:.1f}%")
    else:
        print(f"check_floorplan: note utilization: {utilization:.1f}% of the core, no target", flush=True)

    # aspect
    width, height = die[2] - die[0], die[3] - die[1]
    low, high = SLICE_ASPECT if level == "slice" else TOP_ASPECT
    report(low <= width / height <= high, "aspect",
           f"{width:.2f} x {height:.2f} um, {width / height:.2f} (target {low} to {high})")

    # macros inside the die
    outside = [name for name, component in blocks.items()
               if not (component_box(component, masters)[0] >= die[0] - 1e-6
                       and component_box(component, masters)[1] >= die[1] - 1e-6
                       and component_box(component, masters)[2] <= die[2] + 1e-6
                       and component_box(component, masters)[3] <= die[3] + 1e-6)]
    report(not outside, "macro fit", f"{len(blocks)} macros, {len(outside)} outside the die"
           + (f", first {outside[0]}" if outside else ""))

    # keep-outs
    keepouts = [(name, grow(component_box(component, masters), halo)) for name, component in blocks.items()]
    if level == "slice":
        columns = []
        for name, component in sorted(blocks.items(), key=lambda item: item[1][1]):
            box = component_box(component, masters)
            for column in columns:
                if box[0] < column[2] and column[0] < box[2]:
                    column[:] = [min(column[0], box[0]), min(column[1], box[1]),
                                 max(column[2], box[2]), max(column[3], box[3])]
                    break
            else:
                columns.append(list(box))
        keepouts += [(f"macro column {index}", grow(tuple(column), halo))
                     for index, column in enumerate(columns)]
    else:
        for gap, box in top_channels(blocks, masters)[1]:
            if gap != "central":
                keepouts.append((f"channel {gap}", box))
    intruders = []
    for name, component in cells.items():
        box = component_box(component, masters)
        for keepout, area in keepouts:
            if overlap(box, area):
                intruders.append((name, keepout))
                break
    report(not intruders, "keep-outs", f"{len(keepouts)} keep-out areas (halo {halo[0]} x {halo[1]} um), "
           f"{len(intruders)} cells inside" + (f", first {intruders[0][0]} in {intruders[0][1]}" if intruders else ""))

    # pin sides and layers
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = []
    for name, pin in sorted(signal_pins.items()):
        sides = pin_side(pin["shapes"], die)
        layers = {shape[0] for shape in pin["shapes"]}
        if level == "slice":
            side, allowed = "north", SLICE_PIN_LAYERS
        else:
            rules = [(side, allowed) for side, patterns, allowed in TOP_PIN_SIDES
                     if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
            if not rules:
                wrong.append(f"{name} has no side")
                continue
            side, allowed = rules[0]
        if sides != {side}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, not {side}")
        elif not layers or not layers <= allowed:
            wrong.append(f"{name} on {'/'.join(sorted(layers)) or 'no layer'}, not {'/'.join(sorted(allowed))}")
    report(not wrong, "pin sides", f"{len(signal_pins)} signal pins, {len(wrong)} misplaced"
           + (f", first {wrong[0]}" if wrong else ""))

    # macro orientation
    wrong = []
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    for name, component in sorted(blocks.items()):
        master, x, y, orient, _ = component
        box = component_box(component, masters)
        edge = facing_edge(masters[master], orient)
        if level == "slice":
            wanted = "east" if (box[0] + box[2]) / 2 < centre_x else "west"
            if edge != wanted:
                wrong.append(f"{name} {orient} faces {edge}, not {wanted}")
        else:
            north = (box[1] + box[3]) / 2 > centre_y
            wanted_orient = "FS" if north else "N"
            if orient != wanted_orient or edge != ("south" if north else "north"):
                wrong.append(f"{name} {orient} faces {edge}, not {wanted_orient} facing the spine")
    report(not wrong, "orientation", f"{len(blocks)} macros, {len(wrong)} turned wrong"
           + (f", first {wrong[0]}" if wrong else ""))

    # channels and spine
    if level == "top":
        gaps, _, spine = top_channels(blocks, masters)
        report(gaps and max(gaps) <= TOP_CHANNEL_MAX + 1e-6, "channels",
               f"{len(gaps)} channels, widest {max(gaps, default=0):.3f} um (at most {TOP_CHANNEL_MAX:.0f})")
        report(spine is not None and TOP_SPINE[0] <= spine <= TOP_SPINE[1], "spine",
               f"{spine or 0:.3f} um between the rows (target {TOP_SPINE[0]:.0f} to {TOP_SPINE[1]:.0f})")

    # scan chains
    # Spare flops (spare_*) stay off the chains by design, with their scan pins tied, so they are not counted.
    flops = [name for name, component in cells.items() if FLOP.match(component[0]) and not spare(name)]
    chains = trace_chains(design, masters)
    if chains:
        longest = max(chains, key=lambda chain: chain[1])
        on_chains = sum(length for _, length in chains)
        report(longest[1] <= CHAIN_LIMIT and len(chains) <= declared_chains, "chains",
               f"{len(chains)} chains (declared {declared_chains}), longest {longest[1]} flops from {longest[0]} "
               f"(at most {CHAIN_LIMIT}), {on_chains} of {len(flops)} flops on chains")
    else:
        need = math.ceil(len(flops) / CHAIN_LIMIT)
        report(need <= declared_chains, "chains",
               f"not stitched: {len(flops)} flops need {need} chains of at most {CHAIN_LIMIT}, "
               f"{declared_chains} declared")

    # routing layers
    limit = TOP_LAYER[level]
    too_high = [layer for layer in layer_settings if layer_number(layer) > limit]
    report(bool(layer_settings) and not too_high, "layer settings",
           f"top signal layer {', '.join(sorted(set(layer_settings))) or 'not set'} (at most M{limit})")
    used_layers = set(design["wire_layers"])
    for pin in signal_pins.values():
        used_layers.update(shape[0] for shape in pin["shapes"])
    too_high = sorted(layer for layer in used_layers if layer_number(layer) > limit)
    supply_high = sorted(layer for layer in design["special_layers"]
                         if layer_number(layer) > TOP_SUPPLY_LAYER[level])
    report(not too_high and not supply_high, "routing layers",
           f"signals on {', '.join(sorted(used_layers, key=layer_number)) or 'no wires yet'} (at most M{limit}), "
           f"supplies up to M{max((layer_number(layer) for layer in design['special_layers']), default=0)} "
           f"(at most M{TOP_SUPPLY_LAYER[level]})")

    print(f"check_floorplan: {level} level {'FAILED: ' + ', '.join(failures) if failures else 'passed'}", flush=True)
    return 1 if failures else 0


# Gaps between neighbouring slices of a row, the channel boxes, and the spine.
def top_channels(blocks, masters):
    boxes = sorted((component_box(component, masters) for component in blocks.values()), key=lambda box: box[0])
    if not boxes:
        return [], [], None
    middle = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    south = [box for box in boxes if (box[1] + box[3]) / 2 < middle]
    north = [box for box in boxes if (box[1] + box[3]) / 2 >= middle]
    gaps = []
    channels = []
    for row in (south, north):
        for left, right in zip(row, row[1:]):
            gaps.append(right[0] - left[2])
    if south and north and len(south) == len(north):
        for index, (left, right) in enumerate(zip(south, south[1:])):
            name = "central" if index == len(south) // 2 - 1 else str(index)
            channels.append((name, (left[2], min(box[1] for box in south), right[0], max(box[3] for box in south))))
            channels.append((name, (left[2], min(box[1] for box in north), right[0], max(box[3] for box in north))))
        spine = min(box[1] for box in north) - max(box[3] for box in south)
    else:
        spine = None
    return gaps, channels, spine


if __name__ == "__main__":
    sys.exit(main())
