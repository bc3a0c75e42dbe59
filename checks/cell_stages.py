#!/usr/bin/env python3
# Cell budget tables

import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys
import time

LEVELS = {
    "slice": {"module": "rtu_slice", "copies": 8, "plan": 26000},
    "top": {"module": "rtu", "copies": 1, "plan": 15000},
}
STAGES = ["floorplan", "scan", "placed", "stitched", "cts", "final"]
STAGE_LOGS = {"placed": "place.log", "stitched": "stitch.log", "cts": "cts.log", "final": "route.log"}

# Instance classes, first match wins. Physical cells, macros and hardened blocks are counted apart.
CLASSES = [
    ("synthesis gates", lambda name, master: re.fullmatch(r"_\d+_", name)),
    ("tie cells", lambda name, master: master.startswith("TIE")),
    ("registers and clock gates", lambda name, master: re.match(r"(DFF|SDF|DHL|DLL|ICG)", master)),
    ("port buffers", lambda name, master: re.fullmatch(r"(input|output|port_buffer)\d+", name)),
    ("electrical repair", lambda name, master: re.fullmatch(r"(load_slew|max_length|wire)\d+", name)),
    ("setup repair", lambda name, master: re.fullmatch(r"(rebuffer|remap|split|clone)\d+", name)),
    ("hold repair", lambda name, master: re.fullmatch(r"hold\d+", name)),
    ("clock tree", lambda name, master: re.match(r"(clkbuf_|clk_|reg_clk_root)", name)),
    ("scan buffers", lambda name, master: re.fullmatch(r"scan_in_buffer\d+", name)),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BLOCK = re.compile(r"^(fakeram|rtu_slice$)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OTHER = "other"
CLASS_NAMES = [name for name, _ in CLASSES] + [OTHER]

# the flow's own marker between repair on global routes and detailed routing
GLOBAL_ROUTE_END = "route: repaired global route"


class Failure(Exception):
    pass


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def source(path, sources):
    """Note a file that a figure comes from."""
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    sources.append((path, stamp, digest(path)[:12]))
    return path


def def_classes(path):
    """Count the logic cells of a DEF by class, and the taps and fillers apart."""
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    counts = dict.fromkeys(CLASS_NAMES, 0)
    physical = {"taps": 0, "fillers": 0}
    others = []
    for raw_name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        name = raw_name.replace("\\", "")
        if BLOCK.match(master):
            continue
        if PHYSICAL.match(master):
            physical["taps" if master.startswith("TAPCELL") else "fillers"] += 1
            continue
        if not KIT_CELL.search(master):
            raise Failure(f"{path}: {name} is of {master}, which is neither a kit cell nor a block")
        for class_name, test in CLASSES:
            if test(name, master):
                counts[class_name] += 1
                break
        else:
            counts[OTHER] += 1
            if "." in name or "[" in name:
                counts[OTHER] -= 1
                counts["synthesis gates"] += 1
            else:
                others.append(name)
    return counts, physical, others


def netlist_cells(path):
    with open(path) as handle:
        masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", handle.read(), re.M)
    return sum(1 for master in masters if KIT_CELL.search(master))


def read_messages(path):
    patterns = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("name\t") or not line.strip():
                continue
            name, pattern = line.rstrip("\n").split("\t", 1)
            patterns[name] = re.compile(pattern)
    for needed in ("repair_buffers", "edge_nets", "narrow_nets", "long_wires", "hold_buffers", "fillers"):
        if needed not in patterns:
            raise Failure(f"{path} has no pattern {needed}")
    return patterns


def log_figures(text, patterns):
    """Sum each message's first number, and the nets of the repair buffers."""
    figures = {}
    for name, pattern in patterns.items():
        matches = pattern.findall(text)
        numbers = [int(match[0] if isinstance(match, tuple) else match) for match in matches]
        figures[name] = sum(numbers)
        if name == "repair_buffers":
            figures["repaired_nets"] = sum(int(match[1]) for match in matches)
    return figures


def matching_commit(stamps):
    """Give the newest and oldest of the recent commits whose files equal every repository input of the stamps."""
    inputs = {}
    for stamp in stamps:
        with open(stamp) as handle:
            for line in handle.read().splitlines()[1:]:
                if line.strip():
                    checksum, path = line.split(None, 1)
                    if not path.startswith("build/"):
                        inputs[path] = checksum
    try:
        commits = subprocess.run(["git", "log", "-100", "--format=%h"], capture_output=True, text=True,
                                 check=True).stdout.split()
    except (OSError, subprocess.CalledProcessError):
        return "no commit, because git failed"
    matches = []
    for commit in commits:
        for path, checksum in inputs.items():
            shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
            if shown.returncode != 0 or hashlib.sha256(shown.stdout).hexdigest() != checksum:
                if matches:
                    return f"commits {matches[-1]} to {matches[0]}" if len(matches) > 1 else f"commit {matches[0]}"
                break
        else:
            matches.append(commit)
    if matches:
        return f"commits {matches[-1]} to {matches[0]}"
    return "no commit, because the run's inputs differ from every recent commit"


def level_stages(build, level, patterns, sources):
    """Count classes at every stage DEF and read the stage logs of a level."""
    folder = os.path.join(build, level)
    stages = {}
    for stage in STAGES:
        path = source(os.path.join(folder, f"{stage}.def"), sources)
        print(f"cells: reading {path}", file=sys.stderr, flush=True)
        stages[stage] = def_classes(path)
    logs = {}
    for stage, name in STAGE_LOGS.items():
        with open(source(os.path.join(folder, name), sources)) as handle:
            text = handle.read()
        if stage == "final":
            # Power recovery and fill run as a stage of their own after routing.
            with open(source(os.path.join(folder, "recover.log"), sources)) as handle:
                text += handle.read()
            if GLOBAL_ROUTE_END not in text:
                raise Failure(f"{folder}/{name} has no line '{GLOBAL_ROUTE_END}'")
            global_part, routed_part = text.split(GLOBAL_ROUTE_END, 1)
            logs["global"] = log_figures(global_part, patterns)
            logs["routed"] = log_figures(routed_part, patterns)
            if logs["routed"]["fillers"] == 0:
                raise Failure(f"{folder}/{name} reports no filler placement")
        else:
            logs[stage] = log_figures(text, patterns)
    delay = re.search(r"^clock: (\d+) delay buffers added", open(os.path.join(folder, "route.log")).read(), re.M)
    logs["delay_buffers"] = int(delay.group(1)) if delay else 0
    stamps = [os.path.join(folder, f"{stage}.sha")
              for stage in ("floorplan", "pdn", "scan", "placed", "stitched", "cts", "route", "recover", "round")]
    stamps = [stamp for stamp in stamps if os.path.exists(stamp)]
    if not stamps:
        raise Failure(f"{folder} has no stage stamps")
    return stages, logs, matching_commit(stamps)


def logic(counts):
    return sum(counts.values())


def difference(later, earlier, names):
    return sum(later[0][name] - earlier[0][name] for name in names)


def steps(synthesized, stages, logs):
    """Give (step, cells added) from synthesis to the routed DEF."""
    everything = CLASS_NAMES
    port = ["port buffers"]
    electrical = ["electrical repair", "tie cells"]
    rows = [("Synthesized netlist", synthesized)]
    rows.append(("Floorplan (taps placed, netlist read)", logic(stages["floorplan"][0]) - synthesized))
    rows.append(("Scan swap", difference(stages["scan"], stages["floorplan"], everything)))

    # placement
    placed, scan = stages["placed"], stages["scan"]
    rows.append(("Placement: port buffers", difference(placed, scan, port)))
    rows.append(("Placement: electrical repair", difference(placed, scan, electrical)))
    rows.append(("Placement: setup repair",
                 difference(placed, scan, [name for name in everything if name not in port + electrical])))
    rows.append(("Scan stitching and its repair", difference(stages["stitched"], placed, everything)))

    # clock tree stage
    cts, stitched = stages["cts"], stages["stitched"]
    rows.append(("Clock tree", difference(cts, stitched, ["clock tree"])))
    rows.append(("Hold repair after the clock tree", difference(cts, stitched, ["hold repair"])))
    rows.append(("Setup and electrical repair after the clock tree",
                 difference(cts, stitched, [name for name in everything if name not in ("clock tree", "hold repair")])))

    # Split the route stage by its log: repair on global routes, then routed repair.
    final = stages["final"]
    route_total = difference(final, cts, everything)
    global_figures = logs["global"]
    edge_nets = global_figures["edge_nets"]
    repair_buffers = global_figures["repair_buffers"]
    crosstalk = repair_buffers if edge_nets else 0
    rows.append(("Repair on global routes: electrical buffers", repair_buffers - crosstalk))
    rows.append(("Repair on global routes: crosstalk buffering", crosstalk))
    rows.append(("Repair on global routes: hold buffers", global_figures["hold_buffers"]))
    rows.append(("Repair on global routes: clock delay buffers", logs["delay_buffers"]))
    logged = repair_buffers + global_figures["hold_buffers"] + logs["delay_buffers"]
    rows.append(("Routed repair and other route-stage changes", route_total - logged))
    rows.append(("Routed design", logic(final[0])))
    if synthesized + sum(value for _, value in rows[1:-1]) != logic(final[0]):
        raise Failure("the steps do not add up to the routed design")
    return rows


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return "\n".join(lines) + "\n"


def figure(value):
    return f"{value:,}" if isinstance(value, int) else value


def signed(value):
    return f"{value:+,}" if value else "0"


def unit_rows(path, level, sources):
    """Read a unit table and give each unit its share of the level's plan by registers."""
    with open(source(path, sources)) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    units = [row for row in rows if row["instance"] != "-"]
    summary = {row["module"]: row for row in rows if row["instance"] == "-"}
    if not units or "sum of units" not in summary or "level netlist" not in summary:
        raise Failure(f"{path} lacks units or its sum and level rows")
    plan = LEVELS[level]["plan"]
    level_registers = int(summary["level netlist"]["flat_registers"])
    table = []
    for row in units:
        share = plan * int(row["flat_registers"]) / level_registers
        cells = int(row["cells"])
        ratio = f"{cells / share:.2f}" if share else "-"
        table.append([f"``{row['instance']}``", f"``{row['module']}``", figure(round(share)), figure(cells),
                      figure(int(row["registers"])), ratio])
    own = int(summary["level registers outside units"]["flat_registers"])
    unit_sum = int(summary["sum of units"]["cells"])
    flat = int(summary["level netlist"]["cells"])
    table.append([f"level's own logic ({own} registers)", "-", figure(round(plan * own / level_registers)), "-",
                  figure(own), "-"])
    table.append(["sum of units", "-", figure(plan), figure(unit_sum), figure(int(summary["sum of units"]["registers"])),
                  f"{unit_sum / plan:.2f}"])
    table.append(["level netlist", "-", figure(plan), figure(flat), figure(level_registers), f"{flat / plan:.2f}"])
    return table, unit_sum, flat


def main():
    parser = argparse.ArgumentParser(description="Print the cell budget tables as reStructuredText.")
    parser.add_argument("--build", default="build", help="folder that holds synth/, slice/ and top/")
    parser.add_argument("--units", default="build/cells", help="folder of units_slice.tsv and units_top.tsv")
    parser.add_argument("--messages", default="tools/stage_messages.tsv")
    arguments = parser.parse_args()

    sources = []
    out = []
    try:
        patterns = read_messages(arguments.messages)
        out.append(".. Generated by checks/cell_stages.py (make cell-tables). Do not edit by hand.\n")

        # units
        for level, settings in LEVELS.items():
            table, unit_sum, flat = unit_rows(os.path.join(arguments.units, f"units_{level}.tsv"), level, sources)
            out.append(list_table(
                f"Synthesized cells by unit, {level} ({settings['module']})",
                ["Instance", "Module", "Plan share", "Cells", "Registers", "Cells / plan"], table,
                [22, 18, 15, 15, 15, 15]))
            out.append(f"The units synthesized alone come to {unit_sum:,} cells, {unit_sum - flat:+,} "
                       f"({100.0 * (unit_sum - flat) / flat:+.1f}%) against the {flat:,} cells of the level's "
                       f"own netlist.\n")

        # stages
        step_tables = {}
        class_tables = {}
        commits = {}
        for level, settings in LEVELS.items():
            netlist = source(os.path.join(arguments.build, "synth", f"{settings['module']}.v"), sources)
            synthesized = netlist_cells(netlist)
            stages, logs, commits[level] = level_stages(arguments.build, level, patterns, sources)
            step_tables[level] = steps(synthesized, stages, logs)
            class_tables[level] = (stages, logs, synthesized)

        rows = []
        for index, (name, _) in enumerate(step_tables["slice"]):
            slice_value = step_tables["slice"][index][1]
            top_value = step_tables["top"][index][1]
            unit_value = 8 * slice_value + top_value
            is_total = index in (0, len(step_tables["slice"]) - 1)
            show = figure if is_total else signed
            rows.append([name, show(slice_value), show(top_value), show(unit_value)])
        out.append(list_table("Cells added by each step", ["Step", "Slice", "Top", "Unit (8 slices and top)"],
                              rows, [46, 18, 18, 18]))

        for level in LEVELS:
            stages, logs, synthesized = class_tables[level]
            rows = []
            for class_name in CLASS_NAMES:
                values = [stages[stage][0][class_name] for stage in STAGES]
                if any(values):
                    rows.append([class_name] + [figure(value) for value in values])
            rows.append(["logic cells"] + [figure(logic(stages[stage][0])) for stage in STAGES])
            rows.append(["taps and end caps"] + [figure(stages[stage][1]["taps"]) for stage in STAGES])
            rows.append(["fillers"] + [figure(stages[stage][1]["fillers"]) for stage in STAGES])
            out.append(list_table(f"Cells by class at each stage, {level}", ["Class"] + STAGES, rows))
            others = sorted({name for stage in STAGES for name in stages[stage][2]})
            if others:
                out.append(f"Cells of the {level} that no class takes: {', '.join(others[:10])}"
                           f"{' and more' if len(others) > 10 else ''}.\n")
            global_figures = logs["global"]
            out.append(
                f"At the {level}'s repair on global routes, the electrical repair found "
                f"{global_figures['edge_nets']:,} nets into or over blocks that need sharper edges, "
                f"{global_figures['narrow_nets']:,} nets near their limits and {global_figures['long_wires']:,} "
                f"long wires, and inserted {global_figures['repair_buffers']:,} buffers in "
                f"{global_figures['repaired_nets']:,} nets, so at least "
                f"{max(0, global_figures['repaired_nets'] - global_figures['narrow_nets'] - global_figures['long_wires']):,} "
                f"of these nets were buffered for the edges alone. During placement and stitching it found "
                f"{logs['placed']['edge_nets'] + logs['stitched']['edge_nets']:,} such edge nets.\n")

        # sources
        rows = [[f"``{path}``", stamp, f"``{checksum}``"] for path, stamp, checksum in sources]
        out.append(list_table("Files read for the tables", ["File", "Written (UTC)", "SHA-256, first 12"], rows,
                              [60, 20, 20]))
        out.append(f"The inputs recorded in the slice's stage stamps match {commits['slice']}, and those of "
                   f"the top match {commits['top']}.\n")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"cells: FAIL, {error}", file=sys.stderr)
        return 1

    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
