#!/usr/bin/env python3
# Late kit update

import argparse
import collections
import concurrent.futures
import glob
import gzip
import os
import re
import shutil
import sys

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
CORNERS = ("SS", "TT", "FF")

# capacitance factors by routing layer
LAYER_FACTORS = {
    "M1": 1.08, "M2": 1.08, "M3": 1.08, "M4": 1.08,
    "M5": 1.05, "M6": 1.05, "M7": 1.05,
    "M8": 1.00, "M9": 1.00,
}

# The platform's set_wire_rc lines give one signal and one clock value for a mix of layers and name none of
# them. Scale them by the larger factor, that of M1 to M4, so that the estimate before routing stays on the
# pessimistic side.
WIRE_ESTIMATE_FACTOR = 1.08

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_BANNED = os.path.join(REPOSITORY, "eco", "banned_cells.txt")

TOKEN = re.compile(r'"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|[{}]', re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
CELL_HEAD = re.compile(r'(?:^|[;}\s])(?P<keyword>cell)\s*\(\s*"?(?P<name>[^"()\s]+)"?\s*\)\s*$')
DRIVE = re.compile(r"x(?:\d+p\d+|p\d+|\d+)f?$")

# staging folder of this run, removed when the run fails
staging_folders = []


class UpdateError(Exception):
    pass


def say(text):
    print(f"kit update: {text}", flush=True)


def read_banned(path):
    """Give (family, base name) pairs from the banned list."""
    banned = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) != 2:
                    raise UpdateError(f"{path}:{number}: expected a family and a cell name, read '{line.strip()}'")
                banned.append((words[0], words[1]))
    except OSError as error:
        raise UpdateError(f"cannot read the banned list: {error}")
    if not banned:
        raise UpdateError(f"{path} names no cell")
    return banned


def stem(base):
    """Give a cell's name without its drive, which names its family in the kit."""
    return DRIVE.sub("", base)


def base_name(cell, suffix):
    end = f"_ASAP7_75t_{suffix}"
    return cell[:-len(end)] if cell.endswith(end) else None


# Liberty

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rb") as handle:
        return handle.read().decode("latin-1")


def write_text(path, text):
    data = text.encode("latin-1")
    with open(path, "wb") as raw:
        if path.endswith(".gz"):
            # Leave the name and time out of the header, so that equal content gives equal files.
            with gzip.GzipFile(filename="", mode="wb", fileobj=raw, compresslevel=6, mtime=0) as packed:
                packed.write(data)
        else:
            raw.write(data)


def cell_groups(text):
    """Give (name, start, end) of every cell group at the library's top level, found by brace matching."""
    groups = []
    depth = 0
    head_start = 0
    current = None
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "{":
            if depth == 1:
                # Blank out comments at equal length, so that offsets in the head stay those of the text.
                head = COMMENT.sub(lambda found: " " * len(found.group()), text[head_start:match.start()])
                found = CELL_HEAD.search(head)
                current = (found.group("name"), head_start + found.start("keyword")) if found else None
            depth += 1
            if depth == 1:
                head_start = match.end()
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise UpdateError(f"unbalanced '}}' at offset {match.start()}")
            if depth == 1:
                if current:
                    groups.append((current[0], current[1], match.end()))
                current = None
                head_start = match.end()
    if depth != 0:
        raise UpdateError(f"{depth} groups left open at the end")
    return groups


def removal_span(text, start, end):
    """Widen a group's span to whole lines where it stands on lines of its own."""
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip() == "":
        start = line_start
    line_end = text.find("\n", end)
    if line_end >= 0 and text[end:line_end].strip() == "":
        end = line_end + 1
    return start, end


def update_liberty(job):
    """Remove the banned cell groups of one Liberty file and write the rest."""
    source, target, suffix, banned_bases = job
    text = read_text(source)
    groups = cell_groups(text)
    if not groups:
        raise UpdateError(f"{source}: no cell group found")
    cells = [name for name, _, _ in groups]
    banned_cells = {f"{base}_ASAP7_75t_{suffix}" for base in banned_bases}
    removed = []
    pieces = []
    position = 0
    for name, start, end in groups:
        if name in banned_cells:
            start, end = removal_span(text, start, end)
            pieces.append(text[position:start])
            position = end
            removed.append(name)
    pieces.append(text[position:])
    updated = "".join(pieces)

    # Parse the result again and look for any remaining mention of a banned cell.
    left = [name for name, _, _ in cell_groups(updated)]
    if len(left) != len(cells) - len(removed):
        raise UpdateError(f"{source}: {len(cells)} cells less {len(removed)} removed, but {len(left)} left")
    if banned_cells:
        mention = re.search(r"\b(" + "|".join(map(re.escape, sorted(banned_cells))) + r")\b", updated)
        if mention:
            raise UpdateError(f"{source}: {mention.group(1)} is still named after its group was removed")

    write_text(target, updated)
    return {"source": source, "target": target, "cells": cells, "removed": removed}


def find_liberty(kit):
    """Give the one NLDM file that the flow reads for each group, flavour and corner."""
    folder = os.path.join(kit, "lib", "NLDM")
    if not os.path.isdir(folder):
        raise UpdateError(f"{folder} is missing")
    chosen = {}
    aliases = []
    ambiguous = {}
    for group in GROUPS:
        for flavour in FLAVOURS:
            for corner in CORNERS:
                pattern = os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")
                found = sorted(glob.glob(pattern))
                if not found:
                    raise UpdateError(f"no Liberty file {os.path.basename(pattern)} in {folder}")
                if len(found) == 1:
                    chosen[group, flavour, corner] = found[0]
                    continue
                if len({os.path.realpath(path) for path in found}) != 1:
                    raise UpdateError(f"{len(found)} different files match {os.path.basename(pattern)}")
                ambiguous[group, flavour, corner] = found

    # Where the kit links two names to one file, keep the name whose date the group's other files carry,
    # which is the name the flow reads.
    def date(path):
        return re.search(r"_nldm_([^.]+)\.lib", os.path.basename(path)).group(1)

    for key, found in ambiguous.items():
        dates = collections.Counter(date(path) for other, path in chosen.items() if other[0] == key[0])
        keep = max(found, key=lambda path: dates[date(path)])
        chosen[key] = keep
        for path in found:
            if path != keep:
                aliases.append((path, keep))
    return folder, chosen, aliases


def check_presence(banned, results, chosen):
    """Fail where a banned name is missing from a flavour and corner whose kit files hold its family."""
    problems = []
    notes = []
    for flavour, suffix in FLAVOURS.items():
        for corner in CORNERS:
            bases = set()
            for (group, each_flavour, each_corner), path in chosen.items():
                if (each_flavour, each_corner) == (flavour, corner):
                    bases.update(base_name(cell, suffix) for cell in results[path]["cells"])
            bases.discard(None)
            stems = {stem(base) for base in bases}
            for family, base in banned:
                if base in bases:
                    continue
                if stem(base) in stems:
                    problems.append(f"banned cell {base} is in no Liberty file of flavour {flavour} at {corner}, "
                                    f"which has {stem(base)} cells")
                else:
                    notes.append(f"flavour {flavour} at {corner} ships no {stem(base)} cells, so {base} is not "
                                 f"looked for there")
    return problems, notes


# extraction rules

def routing_layers(kit):
    """Give the routing layers bottom-up as the technology LEF lists them."""
    found = sorted(glob.glob(os.path.join(kit, "lef", "asap7_tech_*.lef")))
    if len(found) != 1:
        raise UpdateError(f"expected one technology LEF in {kit}/lef, found {len(found)}")
    layers = []
    with open(found[0]) as handle:
        text = handle.read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append(name)
    if not layers:
        raise UpdateError(f"{found[0]} lists no routing layer")
    return layers


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# Reading of the rules file, as the extractor reads it. Each table is one "DIST count N width W" block under a
# header "Metal K KIND ..." that names the conductor, metal K counted bottom-up over the routing layers. In
# OVER, UNDER, DIAGUNDER and OVERUNDER tables a row is: spacing to the neighbour, coupling capacitance to it,
# fringe capacitance to the planes above and below (area included, as there is no area column), and
# resistance, all per unit length. Coupling and fringe are scaled by the conductor's factor, spacing and
# resistance are kept. RESOVER tables are resistance only (two neighbour spacings, an unused column and the
# resistance) and are kept. The capacitances read as pF/um, since twice the coupling plus the fringe at
# minimum spacing comes to about 0.2 fF/um, the magnitude of the platform's set_layer_rc values.
def update_rules(source, layers):
    try:
        with open(source) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise UpdateError(f"cannot read the extraction rules: {error}")
    if not lines or not lines[0].startswith("Extraction Rules"):
        raise UpdateError(f"{source} does not begin as an extraction rules file")

    scaled = collections.Counter()
    kept = collections.Counter()
    unit = {}
    model = None
    header = None
    output = []
    index = 0
    while index < len(lines):
        line = lines[index]
        words = line.split()
        output.append(line)
        index += 1
        if words[:1] == ["DensityModel"]:
            model = words[1]
        elif words[:1] == ["Metal"]:
            if len(words) < 3 or not words[1].isdigit():
                raise UpdateError(f"{source}:{index}: unread table header '{line}'")
            header = words
        elif words[:2] == ["DIST", "count"]:
            if header is None or model is None:
                raise UpdateError(f"{source}:{index}: a table outside a model or without a header")
            count = int(words[2])
            metal = int(header[1])
            if metal < 1 or metal > len(layers):
                raise UpdateError(f"{source}:{index}: metal {metal} is not a routing layer")
            layer = layers[metal - 1]
            capacitance = header[2] != "RESOVER"
            factor = LAYER_FACTORS.get(layer, 1.0) if capacitance else 1.0
            rows = []
            for _ in range(count):
                if index >= len(lines):
                    raise UpdateError(f"{source}: the file ends inside a table of {' '.join(header)}")
                values = lines[index].split()
                if len(values) != 4 or any(number(value) is None for value in values):
                    raise UpdateError(f"{source}:{index + 1}: unread table row '{lines[index]}'")
                rows.append([float(value) for value in values])
                if capacitance and factor != 1.0:
                    values[1] = f"{float(values[1]) * factor:g}"
                    values[2] = f"{float(values[2]) * factor:g}"
                output.append(" ".join(values))
                index += 1
            if index >= len(lines) or lines[index].split()[:2] != ["END", "DIST"]:
                raise UpdateError(f"{source}:{index + 1}: expected END DIST after {count} rows")
            if capacitance and count:
                if factor != 1.0:
                    scaled[layer] += 1
                else:
                    kept[layer] += 1
                # minimum width, minimum spacing, over the layer just below
                if header[2] == "OVER" and len(header) == 4 and int(header[3]) == metal - 1:
                    first = rows[0]
                    unit[model, layer] = (float(words[4]), first[0], 2 * first[1] + first[2], factor)

    for layer in LAYER_FACTORS:
        if scaled[layer] + kept[layer] == 0:
            raise UpdateError(f"no capacitance table for {layer} in {source}")
    models = sorted({key[0] for key in unit})
    if not models:
        raise UpdateError(f"{source} holds no density model")
    return "\n".join(output), scaled, kept, unit, models


# per-layer RC of the flow

def update_set_rc(source):
    try:
        with open(source) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise UpdateError(f"cannot read the platform's RC file: {error}")
    found = {}
    estimates = []
    output = [f"# Late kit update of {source}, written by eco/kit_update.py"]
    for line in lines:
        words = line.split()
        if words[:1] == ["set_layer_rc"] and "-layer" in words and "-capacitance" in words:
            layer = words[words.index("-layer") + 1]
            factor = LAYER_FACTORS.get(layer, 1.0)
            position = words.index("-capacitance") + 1
            before = float(words[position])
            words[position] = f"{before * factor:.5E}"
            found[layer] = (before, before * factor, factor)
            line = " ".join(words)
        elif words[:1] == ["set_wire_rc"] and "-capacitance" in words:
            kind = " ".join(word for word in words if word in ("-signal", "-clock")) or "(no kind)"
            if "-layer" in words:
                raise UpdateError(f"{source}: '{line}' names a layer and a value at once")
            position = words.index("-capacitance") + 1
            before = float(words[position])
            words[position] = f"{before * WIRE_ESTIMATE_FACTOR:.5E}"
            estimates.append((kind, before, before * WIRE_ESTIMATE_FACTOR))
            line = " ".join(words)
        output.append(line)
    for layer, factor in LAYER_FACTORS.items():
        if factor != 1.0 and layer not in found:
            raise UpdateError(f"{source} sets no capacitance for {layer}")
    return "\n".join(output), found, estimates


# output folder

def prepare(output, kit):
    output = os.path.abspath(output)
    real = os.path.realpath(output)
    kit_real = os.path.realpath(kit)
    if real == kit_real or real.startswith(kit_real + os.sep):
        raise UpdateError(f"{output} lies inside the installed kit")
    # The build folder is the only place inside the repository that may take the views. It is a link to a
    # cache folder on a work machine and a plain folder on a clean clone.
    repository_real = os.path.realpath(REPOSITORY)
    build_real = os.path.realpath(os.path.join(REPOSITORY, "build"))
    inside_build = (real + os.sep).startswith(build_real + os.sep) and real != build_real
    if (real + os.sep).startswith(repository_real + os.sep) and not inside_build:
        raise UpdateError(f"{output} lies inside the repository's own files, outside its build folder")
    os.makedirs(output, exist_ok=True)

    # Remove the previous views first, so that a failed run leaves none behind.
    for name in ("lib", "rcx_patterns.rules", "setRC.tcl", ".staging"):
        path = os.path.join(output, name)
        if os.path.isdir(path):
            shutil.rmtree(path)
        elif os.path.exists(path):
            os.remove(path)
    staging = os.path.join(output, ".staging")
    staging_folders.append(staging)
    os.makedirs(os.path.join(staging, "lib", "NLDM"))
    return output, staging


def main():
    parser = argparse.ArgumentParser(description="Write the late kit update's Liberty, extraction rules and RC.")
    parser.add_argument("output", help="folder for the updated views")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="installed platform folder, read only")
    parser.add_argument("--banned", default=DEFAULT_BANNED, help="banned cell list")
    parser.add_argument("--banned-extra", action="append", default=[], metavar="NAME",
                        help="a further banned base name, for a test of the script")
    parser.add_argument("--rules", help="extraction rules in place of the platform's")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes, at most 4")
    arguments = parser.parse_args()

    kit = arguments.kit
    rules = arguments.rules or os.path.join(kit, "rcx_patterns.rules")
    set_rc = os.path.join(kit, "setRC.tcl")
    for path in (kit, rules, set_rc):
        if not os.path.exists(path):
            raise UpdateError(f"{path} is missing")

    banned = read_banned(arguments.banned)
    banned += [(stem(name), name) for name in arguments.banned_extra]
    banned_bases = [base for _, base in banned]
    say(f"{len(banned)} banned cells from {arguments.banned}"
        + (f" and --banned-extra {', '.join(arguments.banned_extra)}" if arguments.banned_extra else ""))

    # layers first, as they are quick to check
    layers = routing_layers(kit)
    say(f"routing layers bottom-up: {' '.join(layers)}")
    rules_text, scaled, kept, unit, models = update_rules(rules, layers)
    set_rc_text, layer_rc, estimates = update_set_rc(set_rc)

    folder, chosen, aliases = find_liberty(kit)
    output, staging = prepare(arguments.output, kit)
    target_folder = os.path.join(staging, "lib", "NLDM")

    # Liberty of every group, flavour and corner
    jobs = []
    for (group, flavour, corner), path in sorted(chosen.items()):
        jobs.append((path, os.path.join(target_folder, os.path.basename(path)), FLAVOURS[flavour], banned_bases))
    workers = max(1, min(arguments.jobs, 4))
    say(f"reading {len(jobs)} Liberty files with {workers} workers")
    results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=workers) as pool:
        for result in pool.map(update_liberty, jobs):
            results[result["source"]] = result

    for path, keep in aliases:
        say(f"{os.path.basename(path)} is the same file as {os.path.basename(keep)}, written once under the "
            f"second name, which the flow reads")
    by_name = collections.Counter()
    by_kind = collections.Counter()
    for (group, flavour, corner), path in sorted(chosen.items()):
        result = results[path]
        for cell in result["removed"]:
            by_name[base_name(cell, FLAVOURS[flavour])] += 1
        by_kind[group] += len(result["removed"])
        removed = ", ".join(base_name(cell, FLAVOURS[flavour]) for cell in result["removed"]) or "none"
        say(f"{os.path.basename(path)}: {len(result['cells'])} cells, {len(result['removed'])} removed ({removed})")

    problems, notes = check_presence(banned, results, chosen)
    for note in notes:
        say(f"note: {note}")
    if not notes:
        say(f"every flavour ({', '.join(FLAVOURS)}) ships every banned family at every corner, so each banned "
            f"name is looked for in each")
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        raise UpdateError(f"{len(problems)} banned names missing from the kit")

    # other views of the folder, copied unchanged
    written = {os.path.basename(path) for path in chosen.values()}
    skipped = {os.path.basename(path) for path, _ in aliases}
    rams = sorted(glob.glob(os.path.join(folder, "fakeram*.lib")))
    if not rams:
        raise UpdateError(f"no SRAM view (fakeram*.lib) in {folder}")
    others = sorted(path for path in glob.glob(os.path.join(folder, "*.lib*"))
                    if os.path.basename(path) not in written | skipped)
    pattern = re.compile(r"\b(" + "|".join(re.escape(base) for base in banned_bases) + r")_ASAP7_75t_")
    for path in others:
        mention = pattern.search(read_text(path))
        if mention:
            raise UpdateError(f"{path} holds {mention.group(0)}, which this script does not update")
        shutil.copyfile(path, os.path.join(target_folder, os.path.basename(path)))
    say(f"copied unchanged: {len(rams)} SRAM views (fakeram*.lib) and {len(others) - len(rams)} other "
        f"Liberty files, none of which names a banned cell")

    # summary of the cells
    say("cells removed by file kind:")
    for group in GROUPS:
        say(f"  {group:8s} {by_kind[group]:4d} in {len(FLAVOURS) * len(CORNERS)} files")
    say("cells removed by banned name (files over flavours and corners):")
    for family, base in banned:
        say(f"  {family:8s} {base:12s} {by_name[base]:3d}")
    say(f"  total {sum(by_name.values())} cell groups removed")

    # summary of the wires
    say("extraction rules, capacitance tables by layer:")
    for layer, factor in LAYER_FACTORS.items():
        say(f"  {layer} factor {factor:.2f}: {scaled[layer]} tables scaled, {kept[layer]} kept")
    for layer in [each for each in layers if each not in LAYER_FACTORS]:
        say(f"  {layer} is not in the update: {kept[layer]} tables kept")
    say("platform RC, set_layer_rc capacitance by layer:")
    for layer, factor in LAYER_FACTORS.items():
        if layer in layer_rc:
            before, after, _ = layer_rc[layer]
            say(f"  {layer} factor {factor:.2f}: 1 line, {before:.5E} to {after:.5E}")
        else:
            say(f"  {layer} factor {factor:.2f}: no line in the platform's file, nothing to scale")
    for kind, before, after in estimates:
        say(f"  set_wire_rc {kind} names no layer, factor {WIRE_ESTIMATE_FACTOR:.2f}: {before:.5E} to {after:.5E}")

    # unit capacitance before and after
    for model in models:
        say(f"unit capacitance, density model {model} of the rules, which the kit applies at SS, TT and FF alike:")
        say("  minimum width and spacing, over the layer below, twice the coupling plus the fringe, fF/um")
        say(f"  {'layer':5s} {'width':>7s} {'space':>7s} {'before':>8s} {'after':>8s} {'factor':>6s}"
            f" {'RC before':>10s} {'RC after':>9s}")
        for layer in LAYER_FACTORS:
            if (model, layer) not in unit:
                raise UpdateError(f"no table of {layer} over the layer below in density model {model}")
            width, space, before, factor = unit[model, layer]
            rc_before, rc_after = layer_rc.get(layer, (None, None, None))[:2]
            rc_text = f"{rc_before:10.4g} {rc_after:9.4g}" if rc_before is not None else f"{'none':>10s} {'none':>9s}"
            say(f"  {layer:5s} {width:7.3f} {space:7.3f} {1000 * before:8.4f} {1000 * before * factor:8.4f}"
                f" {factor:6.2f} {rc_text}")

    # move the views into place
    with open(os.path.join(staging, "rcx_patterns.rules"), "w") as handle:
        handle.write(rules_text)
    with open(os.path.join(staging, "setRC.tcl"), "w") as handle:
        handle.write(set_rc_text)
    for name in ("lib", "rcx_patterns.rules", "setRC.tcl"):
        os.rename(os.path.join(staging, name), os.path.join(output, name))
    os.rmdir(staging)
    say(f"wrote {len(jobs) + len(others)} Liberty files to {output}/lib/NLDM, and rcx_patterns.rules and "
        f"setRC.tcl to {output}")
    say("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except UpdateError as error:
        for folder in staging_folders:
            shutil.rmtree(folder, ignore_errors=True)
        say(f"FAIL {error}")
        sys.exit(1)
