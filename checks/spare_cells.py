#!/usr/bin/env python3
# Spare cells against their plan

import argparse
import collections
import math
import re
import sys

from def_components import components

PLAN_COLUMNS = ["level", "region", "kind", "master", "flavour", "clock", "pitch_x_um", "pitch_y_um", "count",
                "max_distance_um"]
REGIONS = {"slice": {"core"}, "top": {"spine", "channel", "margin", "front"}}
SEQUENTIAL = {"dff", "dffr", "icg"}
KIND_FAMILY = {
    "nand2": r"NAND2x", "nor2": r"NOR2x", "and2": r"AND2x", "or2": r"OR2x", "inv": r"INVx", "buf": r"BUFx",
    "ao22": r"AO22x", "xor2": r"XOR2x", "aoi21": r"AOI21x", "oai21": r"OAI21x", "dff": r"SDFHx",
    "dffr": r"DFFASRHQNx", "icg": r"ICGx",
}
FLAVOURS = {"R", "L", "SL"}
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z]+)_(\d+)$")
TIE_NAME = re.compile(r"spare_tie_\S+$")

# kit cell names
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIE)")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Print the first few failures of a rule, and count the rest.
shown = 10
failures = []


def fail(rule, text):
    if failures.count(rule) < shown:
        print(f"FAIL {rule}: {text}", flush=True)
    failures.append(rule)


def say(text):
    print(f"spare cells: {text}", flush=True)


def base_name(master):
    return KIT_SUFFIX.sub("", master)


# plan table
def read_plan(path, level):
    rows = {}
    with open(path) as handle:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(handle, 1)]
    lines = [(number, line) for number, line in lines if line.strip() and not line.lstrip().startswith("#")]
    if not lines or lines[0][1].split("\t") != PLAN_COLUMNS:
        fail("plan", f"{path} does not begin with the header {' '.join(PLAN_COLUMNS)}")
        return rows
    for number, line in lines[1:]:
        fields = line.split("\t")
        where = f"{path}:{number}"
        if len(fields) != len(PLAN_COLUMNS):
            fail("plan", f"{where}: {len(fields)} fields, not {len(PLAN_COLUMNS)}: '{line}'")
            continue
        row = dict(zip(PLAN_COLUMNS, fields))
        try:
            for column in ("pitch_x_um", "pitch_y_um", "max_distance_um"):
                row[column] = float(row[column])
            row["count"] = int(row["count"])
        except ValueError:
            fail("plan", f"{where}: a number does not read: '{line}'")
            continue
        if row["level"] not in REGIONS:
            fail("plan", f"{where}: unknown level {row['level']}")
            continue
        if row["region"] not in REGIONS[row["level"]]:
            fail("plan", f"{where}: unknown {row['level']} region {row['region']}")
            continue
        if row["kind"] not in KIND_FAMILY:
            fail("plan", f"{where}: unknown kind {row['kind']}")
            continue
        if not re.match(KIND_FAMILY[row["kind"]], row["master"]) or KIT_SUFFIX.search(row["master"]):
            fail("plan", f"{where}: {row['master']} is no {row['kind']} base cell")
        if row["flavour"] not in FLAVOURS:
            fail("plan", f"{where}: unknown flavour {row['flavour']}")
        wanted = ("reg_clk" if row["region"] == "front" else "clk") if row["kind"] in SEQUENTIAL else "-"
        if row["clock"] != wanted:
            fail("plan", f"{where}: a {row['kind']} in the {row['region']} region takes clock {wanted}, "
                         f"not {row['clock']}")
        if row["count"] < 1 or row["max_distance_um"] <= 0:
            fail("plan", f"{where}: count and distance must be positive")
        key = (row["region"], row["kind"])
        if row["level"] != level:
            continue
        if key in rows:
            fail("plan", f"{where}: a second row for {row['kind']} in {row['region']}")
        rows[key] = row
    if not rows:
        fail("plan", f"{path} has no rows for the {level}")
    return rows


# banned base names of the late kit update
def read_banned(path):
    banned = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
            banned.add(words[1])
    if not banned:
        raise ValueError(f"{path} lists no cell")
    return banned


# LEF: sizes, classes and pin directions of masters
def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "END" and words[1:2] == [master["name"]]:
                master = None
                pin = None
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif pin is not None and words[0] == "END" and words[1:2] and words[1] in master["pins"]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]


# DEF: port directions, net terminals and scan chain members
def read_connections(path):
    ports = {}
    nets = {}
    scan_members = set()
    declared = {}
    section = None
    statement = []
    options = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:1] in (["PINS"], ["NETS"], ["SCANCHAINS"]) and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    found = 0
                continue
            if words == ["END", section]:
                if statement:
                    raise ValueError(f"{path}:{number}: {section} ends inside '{' '.join(statement)[:200]}'")
                if found != declared[section]:
                    raise ValueError(f"{path} declares {declared[section]} {section} but holds {found}")
                section = None
                continue
            stripped = line.strip()

            # Keep a net's terminals, which stand ahead of its first option, and skip its wiring.
            if not (section == "NETS" and options):
                statement.append(stripped)
                options = section == "NETS" and " + " in f" {stripped} "
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            options = False
            head = re.match(r"-\s+(\S+)(.*)", text)
            if not head:
                raise ValueError(f"{path}:{number}: unread {section} statement '{text[:200]}'")
            found += 1
            name, rest = head.groups()
            if section == "PINS":
                direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
                ports[name] = direction.group(1) if direction else ""
            elif section == "NETS":
                nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split(" + ")[0])
            else:
                scan_members.update(re.findall(r"\(\s*(\S+)", rest))
                scan_members.update(re.findall(r"\+\s+(?:START|STOP)\s+(\S+)", rest))
    if section is not None:
        raise ValueError(f"{path} ends inside its {section} section")
    for needed in ("PINS", "NETS"):
        if needed not in declared:
            raise ValueError(f"{path} has no {needed} section")
    return ports, nets, scan_members, "SCANCHAINS" in declared


# chain records that the stitching and the tree step write
def read_scan_record(path):
    members = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] == ["chain", "length", "parity"]:
            columns = [header.index("first"), header.index("last")]
        elif header == ["chain", "position", "instance"]:
            columns = [2]
        else:
            raise ValueError(f"{path}: unknown header '{' '.join(header)}'")
        rows = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not fields[0].isdigit():
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
            members.update(fields[column] for column in columns)
            rows += 1
    if rows == 0:
        raise ValueError(f"{path} holds no chain")
    return members, rows


# the metal-only patch's record: one row per pin changed
RECORD_COLUMNS = ["instance", "master", "pin", "net_before", "net_after"]


def read_record(path):
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                if fields != RECORD_COLUMNS:
                    raise ValueError(f"{path}:{number}: the header is not {' '.join(RECORD_COLUMNS)}")
                header = fields
                continue
            if len(fields) != len(RECORD_COLUMNS) or not all(fields):
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
            rows.append(dict(zip(RECORD_COLUMNS, fields)))
    if header is None:
        raise ValueError(f"{path} has no header")
    if not rows:
        raise ValueError(f"{path} lists no change")
    return rows


# DEF writers escape brackets and some tools do not, so names are compared without backslashes.
def plain(name):
    return name.replace("\\", "")


def centre(component, masters, scale):
    width, height = masters[component["master"]]["size"]
    if component["orientation"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"] / scale + width / 2, component["y"] / scale + height / 2


# nearest point by Manhattan distance, on a grid of buckets
class Nearest:
    def __init__(self, points, step):
        self.step = step
        self.buckets = collections.defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // step), int(y // step))].append((x, y))
        self.columns = [i for i, _ in self.buckets]
        self.rows = [j for _, j in self.buckets]

    def distance(self, x, y):
        column, row = int(x // self.step), int(y // self.step)
        last = max(abs(column - min(self.columns)), abs(column - max(self.columns)),
                   abs(row - min(self.rows)), abs(row - max(self.rows)))
        best = math.inf
        ring = 0
        while ring <= last:
            for i in range(column - ring, column + ring + 1):
                for j in (row - ring, row + ring) if abs(i - column) != ring else range(row - ring, row + ring + 1):
                    for px, py in self.buckets.get((i, j), ()):
                        best = min(best, abs(px - x) + abs(py - y))

            # Every point beyond this ring is at least ring steps away along one axis.
            if best <= ring * self.step:
                break
            ring += 1
        return best


# top regions by the slices' places: the spine between the rows, the margins outside them, the channel else
def top_regions(placed, masters, scale):
    slices = [component for component in placed if masters[component["master"]]["class"] == "BLOCK"]
    if len(slices) != 8:
        raise ValueError(f"the top holds {len(slices)} placed blocks, not 8 slices")
    height = masters[slices[0]["master"]]["size"][1]
    bottoms = sorted({component["y"] / scale for component in slices})
    if len(bottoms) != 2:
        raise ValueError(f"the slices stand in {len(bottoms)} rows, not 2")
    south_top = bottoms[0] + height
    north_bottom = bottoms[1]

    def region(y):
        if south_top <= y <= north_bottom:
            return "spine"
        if y < bottoms[0] or y > north_bottom + height:
            return "margin"
        return "channel"

    say(f"top regions: spine y {south_top:.3f} to {north_bottom:.3f} um, margins below {bottoms[0]:.3f} "
        f"and above {north_bottom + height:.3f} um, the channel between the rows")
    return region


# registers by the clock port that their clock pin traces back to, through repeaters and clock gates
def trace_clocks(nets, ports, placed_by_name, masters, output_nets):
    found = {}
    gates = {}
    stops = collections.Counter()
    for clock in ("clk", "reg_clk"):
        start = [net for net, terminals in nets.items() if ("PIN", clock) in terminals]
        if len(start) != 1:
            if clock in ports:
                raise ValueError(f"port {clock} is on {len(start)} nets")
            continue
        queue = list(start)
        seen = set(queue)
        while queue:
            net = queue.pop()
            for owner, pin in nets[net]:
                if owner == "PIN" or owner not in placed_by_name:
                    continue
                master = placed_by_name[owner]["master"]
                direction = masters[master]["pins"].get(pin, {}).get("direction")
                if direction == "OUTPUT":
                    continue
                follow = []
                if REGISTER.match(master) and pin == "CLK":
                    if found.get(owner, clock) != clock:
                        raise ValueError(f"{owner} is clocked by both clk and reg_clk")
                    found[owner] = clock
                elif CLOCK_GATE.match(master) and pin == "CLK":
                    gates[owner] = clock
                    follow = output_nets.get(owner, [])
                elif REPEATER.match(master):
                    follow = output_nets.get(owner, [])
                else:
                    stops[f"{base_name(master)}/{pin}"] += 1
                for next_net in follow:
                    if next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
    return found, gates, stops


def check_layout(arguments, plan, masters, banned, record):
    path = arguments.def_file
    say(f"reading {path}")
    scale, placed = components(path)
    placed_by_name = {component["name"]: component for component in placed}
    unknown = sorted({component["master"] for component in placed if component["master"] not in masters})
    if unknown:
        fail("lef", f"{len(unknown)} masters of {path} are in no LEF given, such as {', '.join(unknown[:5])}")
        return None
    ports, nets, scan_members, has_scan_section = read_connections(path)
    say(f"{len(placed)} components, {len(nets)} nets, {len(ports)} pins"
        f"{', a SCANCHAINS section' if has_scan_section else ', no SCANCHAINS section'}")

    # terminals of each instance
    pin_net = {}
    output_nets = collections.defaultdict(list)
    for net, terminals in nets.items():
        for owner, pin in terminals:
            if owner == "PIN":
                continue
            if owner not in placed_by_name:
                fail("def", f"net {net} names {owner}, which is no component")
                continue
            pin_net[(owner, pin)] = net
            if masters[placed_by_name[owner]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                output_nets[owner].append(net)

    # spares by name
    spares = {}
    ties = []
    for component in placed:
        name = component["name"]
        if not name.startswith("spare_"):
            continue
        if TIE_NAME.match(name):
            ties.append(component)
            if not TIE.match(component["master"]):
                fail("name", f"{name} is a {component['master']}, not a tie cell")
            continue
        match = SPARE_NAME.match(name)
        if not match or (match.group(2), match.group(1)) not in plan:
            fail("name", f"{name} ({component['master']}) names no kind and region of the plan")
            continue
        spares[name] = (match.group(2), match.group(1), component)
    say(f"{len(spares)} spares and {len(ties)} spare tie cells")

    # Every pin of the record must stand on its net_after, and every spare that it names is in use.
    used = set()
    listed = set()
    if record is not None:
        by_plain = {plain(name): name for name in placed_by_name}
        plain_pins = {(plain(owner), pin): plain(net) for (owner, pin), net in pin_net.items()}
        for row in record:
            name = by_plain.get(plain(row["instance"]))
            if name is None:
                fail("record", f"{row['instance']} of the record is no component")
                continue
            if name in spares or (name.startswith("spare_") and not TIE_NAME.match(name)):
                used.add(name)
            listed.add((name, row["pin"]))
            if placed_by_name[name]["master"] != row["master"]:
                fail("record", f"{name} is a {placed_by_name[name]['master']}, the record gives {row['master']}")
            wanted = None if row["net_after"] == "-" else plain(row["net_after"])
            found = plain_pins.get((plain(name), row["pin"]))
            if found != wanted:
                fail("record", f"{name}/{row['pin']} is on {found or 'no net'}, the record gives {row['net_after']}")
        say(f"{len(used)} spares in use by the record ({', '.join(sorted(used)) or 'none'}), "
            f"{len(record)} pins changed, {len(spares) - len(used)} spares left")

    # masters, places and counts
    counts = collections.Counter()
    for name, (region, kind, component) in spares.items():
        row = plan[(region, kind)]
        counts[(region, kind)] += 1
        wanted = f"{row['master']}_ASAP7_75t_{row['flavour']}"
        if component["master"] != wanted:
            fail("master", f"{name} is a {component['master']}, the plan gives {wanted}")
        if base_name(component["master"]) in banned:
            fail("banned", f"{name} is a {component['master']}, which the late kit update bans")
        if component["status"] not in ("PLACED", "FIXED"):
            fail("placed", f"{name} is {component['status']}")
    for key, row in sorted(plan.items()):
        if counts[key] != row["count"]:
            fail("count", f"{counts[key]} {row['kind']} spares in the {row['region']} region, the plan gives "
                          f"{row['count']}")

    # inputs tied, outputs open
    tied_inputs = 0
    unlisted = ", and the patch's record does not list it" if record is not None else ""
    for name, (region, kind, component) in sorted(spares.items()):
        for pin, shape in sorted(masters[component["master"]]["pins"].items()):
            if shape["use"] in ("POWER", "GROUND") or (name, pin) in listed:
                continue
            net = pin_net.get((name, pin))
            if shape["direction"] == "OUTPUT":
                others = [terminal for terminal in nets.get(net, []) if terminal != (name, pin)]
                if others:
                    fail("open", f"{name}/{pin} drives {net}, which reaches "
                                 f"{', '.join(' '.join(terminal) for terminal in others[:3])}"
                                 f"{'' if name in used else unlisted}")
                continue
            if net is None:
                fail("tied", f"{name}/{pin} is on no net{'' if name in used else unlisted}")
                continue
            drivers = []
            for owner, other in nets[net]:
                if owner == "PIN":
                    if ports.get(other) != "OUTPUT":
                        drivers.append(f"pin {other}")
                    continue
                if masters[placed_by_name[owner]["master"]]["pins"].get(other, {}).get("direction") == "OUTPUT":
                    drivers.append(f"{owner}/{other}")
            if len(drivers) != 1:
                fail("tied", f"{name}/{pin} is on {net}, driven by {len(drivers)}: {', '.join(drivers[:3]) or 'none'}"
                             f"{'' if name in used else unlisted}")
                continue
            owner = drivers[0].split("/")[0]
            if owner.startswith("pin ") or not TIE.match(placed_by_name[owner]["master"]):
                fail("tied", f"{name}/{pin} is driven by {drivers[0]}, not by a tie cell{'' if name in used else unlisted}")
            elif not TIE_NAME.match(owner):
                fail("tied", f"{name}/{pin} is tied by {owner}, which is no spare tie cell")
            else:
                tied_inputs += 1
    say(f"{tied_inputs} spare inputs tied")

    # scan chains
    records = 0
    for scan_record in arguments.scan_record:
        members, rows = read_scan_record(scan_record)
        records += rows
        for name in sorted(members & (set(spares) - used)):
            fail("scan", f"{name} is in a chain of {scan_record}")
    for name in sorted(scan_members & (set(spares) - used)):
        fail("scan", f"{name} is in the SCANCHAINS section of {path}")
    say(f"{len(arguments.scan_record)} chain records read, {records} rows")

    # cells and registers of each region
    if arguments.level == "top":
        region_of = top_regions(placed, masters, scale)
    clocks, gates, stops = trace_clocks(nets, ports, placed_by_name, masters, output_nets)
    by_clock = collections.Counter(clocks.values())
    say(f"registers by clock: {', '.join(f'{clock} {count}' for clock, count in sorted(by_clock.items()))}; "
        f"clock gates {len(gates)}")
    if stops:
        say(f"clock nets also reach {', '.join(f'{pin} x{count}' for pin, count in stops.most_common(4))}")
    unclocked = sorted(component["name"] for component in placed
                       if REGISTER.match(component["master"])
                       and (component["name"] not in spares or component["name"] in used)
                       and component["name"] not in clocks)
    if unclocked:
        fail("clock", f"{len(unclocked)} registers trace to no clock port, such as {', '.join(unclocked[:3])}")
    cells = collections.defaultdict(list)
    registers = collections.defaultdict(list)
    front = []
    for component in placed:
        name, master = component["name"], component["master"]
        if (name.startswith("spare_") and name not in used) or masters[master]["class"] != "CORE" \
                or PHYSICAL.match(master) or component["x"] is None:
            continue
        point = centre(component, masters, scale)
        region = "core" if arguments.level == "slice" else region_of(point[1])
        cells[region].append(point)
        if name in clocks:
            registers[(region, clocks[name])].append(point)
        if clocks.get(name) == "reg_clk":
            front.append(point)

    # The front end is measured as its reg_clk registers and the cells within their bounding box. Its cells stay in
    # the central channel as well, so that the channel's combinational spares must reach them.
    if arguments.level == "top":
        registers[("front", "reg_clk")] = front
        for region in ("spine", "channel"):
            registers.pop((region, "reg_clk"), None)
        if front:
            low_x, high_x = min(x for x, _ in front), max(x for x, _ in front)
            low_y, high_y = min(y for _, y in front), max(y for _, y in front)
            cells["front"] = [(x, y) for region in ("channel", "spine", "margin") for x, y in cells[region]
                              if low_x <= x <= high_x and low_y <= y <= high_y]
    for region in sorted(cells):
        say(f"{region}: {len(cells[region])} cells")

    # largest distance to the nearest spare of the kind, over every spare of the kind and clock at the level
    summary = []
    for (region, kind), row in sorted(plan.items(), key=lambda item: (item[0][0], list(KIND_FAMILY).index(item[0][1]))):
        points = [centre(component, masters, scale) for spare_region, spare_kind, component in spares.values()
                  if spare_kind == kind and plan[(spare_region, spare_kind)]["clock"] == row["clock"]
                  and component["x"] is not None]
        left = [centre(component, masters, scale) for name, (spare_region, spare_kind, component) in spares.items()
                if spare_kind == kind and plan[(spare_region, spare_kind)]["clock"] == row["clock"]
                and component["x"] is not None and name not in used]
        targets = cells[region] if kind not in SEQUENTIAL else registers[(region, row["clock"])]
        largest = None
        largest_left = None
        if not targets:
            say(f"no {'cells' if kind not in SEQUENTIAL else row['clock'] + ' registers'} in the {region} region, "
                f"so its {kind} spares serve none yet")
        elif not points:
            fail("distance", f"no {kind} spare serves the {region} region")
        else:
            nearest = Nearest(points, max(row["pitch_x_um"], row["pitch_y_um"], 1.0))
            largest = 0.0
            worst = None
            for x, y in targets:
                distance = nearest.distance(x, y)
                if distance > largest:
                    largest, worst = distance, (x, y)
            if largest > row["max_distance_um"]:
                fail("distance", f"a {'cell' if kind not in SEQUENTIAL else 'register'} of the {region} region "
                                 f"at ({worst[0]:.2f} {worst[1]:.2f}) um is {largest:.1f} um from the nearest "
                                 f"{kind} spare, over the plan's {row['max_distance_um']:.1f} um")

            # Measure again without the spares in use. This is reported, not held to the plan.
            if used and left:
                remaining = Nearest(left, max(row["pitch_x_um"], row["pitch_y_um"], 1.0))
                largest_left = max(remaining.distance(x, y) for x, y in targets)
                if largest_left > row["max_distance_um"]:
                    say(f"without the spares in use, the {region} region's "
                        f"{'cells' if kind not in SEQUENTIAL else 'registers'} lie up to {largest_left:.1f} um from "
                        f"the nearest {kind} spare, over the plan's {row['max_distance_um']:.1f} um "
                        f"(reported, not enforced)")
        summary.append((kind, region, row["clock"], counts[(region, kind)], row["count"], largest,
                        row["max_distance_um"], len(targets),
                        sum(1 for name in used if spares[name][:2] == (region, kind)), largest_left))

    # summary table
    unused_columns = f" {'in use':>6} {'unused um':>9}" if used else ""
    print(f"{'kind':<6} {'region':<8} {'clock':<7} {'count':>5} {'planned':>7} {'largest um':>10} {'limit um':>8} "
          f"{'measured from':>13}{unused_columns}")
    for kind, region, clock, count, planned, largest, limit, measured, in_use, largest_left in summary:
        shown = f"{largest:.1f}" if largest is not None else "-"
        extra = ""
        if used:
            shown_left = f"{largest_left:.1f}" if largest_left is not None else "-"
            extra = f" {in_use:>6} {shown_left:>9}"
        print(f"{kind:<6} {region:<8} {clock:<7} {count:>5} {planned:>7} {shown:>10} {limit:>8.1f} {measured:>13}{extra}")
    total = sum(counts.values())
    real = sum(1 for component in placed if masters[component["master"]]["class"] == "CORE"
               and not PHYSICAL.match(component["master"])
               and (not component["name"].startswith("spare_") or component["name"] in used))
    say(f"{total} spares and {len(ties)} tie cells beside {real} placed cells "
        f"({100.0 * total / real if real else 0:.2f}%)")
    return {name: component for name, (_, _, component) in spares.items()}


# The ECO must keep every spare exactly: name, master with its flavour, place and orientation.
def compare_frozen(frozen_path, spares, record):
    say(f"reading the frozen layout {frozen_path}")
    _, placed = components(frozen_path)
    frozen = {component["name"]: component for component in placed
              if SPARE_NAME.match(component["name"]) and not TIE_NAME.match(component["name"])}
    changed = 0
    for name in sorted(set(frozen) | set(spares)):
        if name not in spares:
            fail("eco", f"{name} of the frozen layout is missing")
        elif name not in frozen:
            fail("eco", f"{name} is not in the frozen layout")
        else:
            before, after = frozen[name], spares[name]
            keys = ("master", "x", "y", "orientation")
            if any(before[key] != after[key] for key in keys):
                fail("eco", f"{name} changed from {' '.join(str(before[key]) for key in keys)} "
                            f"to {' '.join(str(after[key]) for key in keys)}")
            else:
                continue
        changed += 1
    say(f"{len(frozen)} spares in the frozen layout, {changed} changed or missing")

    # The record's pins must have stood on its net_before in the layout that the patch started from.
    if record is not None:
        _, nets, _, _ = read_connections(frozen_path)
        before = {(plain(owner), pin): plain(net) for net, terminals in nets.items() for owner, pin in terminals}
        wrong = 0
        for row in record:
            wanted = None if row["net_before"] == "-" else plain(row["net_before"])
            found = before.get((plain(row["instance"]), row["pin"]))
            if found != wanted:
                fail("record", f"{row['instance']}/{row['pin']} was on {found or 'no net'} in {frozen_path}, "
                               f"the record gives {row['net_before']}")
                wrong += 1
        say(f"{len(record) - wrong} of the record's {len(record)} pins stood on their net_before in the frozen layout")


def main():
    parser = argparse.ArgumentParser(description="Hold a level's spare cells to the plan.")
    parser.add_argument("--level", choices=["slice", "top"], required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scan-record", action="append", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--frozen", help="frozen layout whose spares the ECO layout must keep")
    parser.add_argument("--record", help="record of a metal-only patch, whose spares are in use")
    parser.add_argument("--shown", type=int, default=10, help="failures printed for each rule")
    arguments = parser.parse_args()
    global shown
    shown = arguments.shown

    try:
        plan = read_plan(arguments.plan, arguments.level)
        banned = read_banned(arguments.banned)
        for row in plan.values():
            if row["master"] in banned:
                fail("banned", f"the plan's {row['kind']} {row['master']} is banned by the late kit update")
        masters = {}
        for lef in arguments.lef:
            read_lef(lef, masters)
        record = read_record(arguments.record) if arguments.record else None
        spares = check_layout(arguments, plan, masters, banned, record) if plan else None
        if spares is not None and arguments.frozen:
            compare_frozen(arguments.frozen, spares, record)
    except (OSError, ValueError, KeyError) as error:
        fail("input", str(error))

    for rule, count in sorted(collections.Counter(failures).items()):
        if count > shown:
            print(f"FAIL {rule}: {count - shown} more not shown")
    if failures:
        rules = ", ".join(f"{rule} x{count}" for rule, count in sorted(collections.Counter(failures).items()))
        print(f"spare cells: FAIL {arguments.level} {arguments.def_file}: {rules}")
        return 1
    print(f"spare cells: PASS {arguments.level} {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
