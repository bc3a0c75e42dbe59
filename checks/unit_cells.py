#!/usr/bin/env python3
# Cells by unit

import argparse
import csv
import os
import re
import sys

from netlist_cells import masters

KIT_CELL = re.compile(r"^\w+?_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((.*?)\))?\s*(u_\w+)\s*\(", re.M | re.S)
PARAMETER = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
GENERATE = re.compile(r"begin\s*:\s*(\w+)")
LOCAL = re.compile(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);")
LITERAL = re.compile(r"^(\d+|\d*'[dhb][0-9a-fA-F_]+|\"[^\"]*\")$")


def resolve(value, constants):
    """Give a parameter value as a literal, through the level's and the package's local parameters."""
    seen = set()
    while not LITERAL.match(value):
        if value not in constants or value in seen:
            raise ValueError(f"cannot resolve the parameter value {value}")
        seen.add(value)
        value = constants[value].strip()
    return value


def instances(level_rtl, skipped):
    """Give (instance path, module, parameters) for every unit instance in a level's RTL."""
    with open(level_rtl) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    constants = {}
    package = os.path.join(os.path.dirname(level_rtl), "rtu_pkg.sv")
    if os.path.exists(package):
        with open(package) as handle:
            constants.update(LOCAL.findall(re.sub(r"//[^\n]*", "", handle.read())))
    constants.update(LOCAL.findall(text))
    found = []
    for match in INSTANCE.finditer(text):
        module, parameter_text, name = match.groups()
        if module in skipped or module == "module":
            continue

        # Name a unit inside a generate loop by its first pass, as synthesis does.
        before = text[:match.start()]
        loops = GENERATE.findall(before)
        ends = len(re.findall(r"\bend\b", before))
        opens = len(re.findall(r"\bbegin\b", before))
        path = name
        if loops and opens > ends:
            path = f"{loops[-1]}[0].{name}"
        parameters = [f"{key}={resolve(value, constants)}" for key, value in PARAMETER.findall(parameter_text or "")]
        found.append((path, module, parameters))
    if not found:
        raise ValueError(f"{level_rtl} instantiates no unit")
    return found


def counts(netlist):
    """Count kit cells, registers and macros in a netlist."""
    cells = registers = macros = 0
    for master in masters(netlist):
        if MACRO.match(master):
            macros += 1
        elif KIT_CELL.match(master):
            cells += 1
            if REGISTER.match(master):
                registers += 1
    return cells, registers, macros


def flat_registers(record, paths):
    """Count the kept registers of each unit in the level's register record, and those of none."""
    by_unit = {path: 0 for path in paths}
    level_own = 0
    with open(record) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("source\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3:
                raise ValueError(f"{record}: cannot read the line {line.strip()}")
            if fields[1] != "kept":
                continue
            owner = next((path for path in paths if fields[2].startswith(path + ".")), None)
            if owner is None:
                level_own += 1
            else:
                by_unit[owner] += 1
    return by_unit, level_own


def list_units(arguments):
    for path, module, parameters in instances(arguments.rtl, set(arguments.skip)):
        print(" ".join([path.replace("[", "_").replace("]", "").replace(".", "_"), module] + parameters))
    return 0


def write_table(arguments):
    units = instances(arguments.rtl, set(arguments.skip))
    paths = [path for path, _, _ in units]
    flat_cells, flat_register_count, _ = counts(arguments.flat)
    register_split, level_own = flat_registers(arguments.registers, paths)

    # one row a unit instance
    rows = []
    for path, module, parameters in units:
        stem = path.replace("[", "_").replace("]", "").replace(".", "_")
        netlist = os.path.join(arguments.units, f"{stem}.v")
        if not os.path.exists(netlist):
            raise FileNotFoundError(f"{netlist} is missing; run the unit synthesis first")
        cells, registers, macros = counts(netlist)
        rows.append([arguments.level, path, module, " ".join(parameters) or "-", cells, registers, macros,
                     register_split[path]])
        print(f"units: {arguments.level} {path} ({module}) {cells} cells, {registers} registers", file=sys.stderr)

    # the level's own logic and the sums
    unit_cells = sum(row[4] for row in rows)
    unit_registers = sum(row[5] for row in rows)
    writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
    writer.writerow(["level", "instance", "module", "parameters", "cells", "registers", "macros", "flat_registers"])
    writer.writerows(rows)
    writer.writerow([arguments.level, "-", "sum of units", "-", unit_cells, unit_registers,
                     sum(row[6] for row in rows), sum(row[7] for row in rows)])
    writer.writerow([arguments.level, "-", "level netlist", "-", flat_cells, flat_register_count, "-",
                     flat_register_count])
    writer.writerow([arguments.level, "-", "level registers outside units", "-", "-", "-", "-", level_own])
    print(f"units: {arguments.level} units {unit_cells} cells against {flat_cells} in the level netlist "
          f"({unit_cells - flat_cells:+d})", file=sys.stderr)
    return 0


def main():
    parser = argparse.ArgumentParser(description="List a level's units, or table their synthesized cells.")
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list", help="print one line a unit: name, module, parameters")
    listing.add_argument("rtl")
    listing.add_argument("--skip", nargs="*", default=[])
    table = commands.add_parser("table", help="write the unit table as TSV on standard output")
    table.add_argument("rtl")
    table.add_argument("--skip", nargs="*", default=[])
    table.add_argument("--level", required=True)
    table.add_argument("--flat", required=True, help="the level's synthesized netlist")
    table.add_argument("--registers", required=True, help="the level's register record")
    table.add_argument("--units", required=True, help="folder of the unit netlists")
    arguments = parser.parse_args()
    try:
        return list_units(arguments) if arguments.command == "list" else write_table(arguments)
    except (OSError, ValueError) as error:
        print(f"units: FAIL, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
