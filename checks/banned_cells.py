#!/usr/bin/env python3
# Banned cells in netlists and placed designs

import argparse
import collections
import os
import re
import sys

from def_components import components

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_BANNED = os.path.join(REPOSITORY, "eco", "banned_cells.txt")
SUFFIXES = ("R", "L", "SL", "SRAM")

TOKEN = re.compile(r'\\\S+|//[^\n]*|/\*.*?\*/|"[^"\n]*"|[A-Za-z_][\w$]*|\S', re.S)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*$")
NOT_INSTANCES = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "integer", "real", "time", "genvar", "specparam",
}


def say(text):
    print(f"banned: {text}", flush=True)


def read_banned(path):
    """Give the base names of the banned list, in its order."""
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: expected a family and a cell name, read '{line.strip()}'")
            names.append(words[1])
    if not names:
        raise ValueError(f"{path} names no cell")
    return names


def statement_instances(tokens):
    """Give the master and the number of instances of one module statement, or None for other statements."""
    if not tokens or not NAME.match(tokens[0]) or tokens[0] in NOT_INSTANCES:
        return None
    master = tokens[0]
    position = 1

    # skip a parameter list
    if position < len(tokens) and tokens[position] == "#":
        depth = 0
        position += 1
        while position < len(tokens):
            depth += tokens[position] == "("
            depth -= tokens[position] == ")"
            position += 1
            if depth == 0:
                break

    # one instance for each name at depth 0 that a port list follows
    count = 0
    depth = 0
    for index in range(position, len(tokens)):
        token = tokens[index]
        if token in "([{":
            if depth == 0 and token == "(" and index > position and NAME.match(tokens[index - 1]):
                count += 1
            depth += 1
        elif token in ")]}":
            depth -= 1
    if count == 0:
        raise ValueError(f"unread statement beginning '{' '.join(tokens[:6])}'")
    return master, count


def netlist_masters(path):
    """Count the leaf instances by master in a Verilog netlist, through its hierarchy."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    current = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == "module" and current is None:
            current = ""
            statement = []
            continue
        if current is None:
            raise ValueError(f"{path}: '{token}' outside a module")
        if token == "endmodule":
            current = None
            continue
        if current == "":
            current = token
            modules[current] = collections.Counter()
            statement = ["module"]
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement[:1] != ["module"]:
            found = statement_instances(statement)
            if found:
                modules[current][found[0]] += found[1]
        statement = []
    if current is not None:
        raise ValueError(f"{path} ends inside module {current or '(unnamed)'}")
    if not modules:
        raise ValueError(f"{path} defines no module")

    # Expand the hierarchy from the modules that nothing instantiates.
    used = {master for counts in modules.values() for master in counts if master in modules}
    tops = [name for name in modules if name not in used]
    if not tops:
        raise ValueError(f"{path}: every module is instantiated by another")
    leaves = {}

    def expand(name, trail):
        if name in trail:
            raise ValueError(f"{path}: module {name} instantiates itself")
        if name not in leaves:
            total = collections.Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, inner in expand(master, trail + (name,)).items():
                        total[leaf] += count * inner
                else:
                    total[master] += count
            leaves[name] = total
        return leaves[name]

    masters = collections.Counter()
    for top in tops:
        masters.update(expand(top, ()))
    return tops, masters


def def_masters(path):
    _, found = components(path)
    return collections.Counter(component["master"] for component in found)


def main():
    parser = argparse.ArgumentParser(description="Count banned cell instances and fail on any.")
    parser.add_argument("files", nargs="+", help="Verilog netlists, or DEFs (.def) whose COMPONENTS are counted")
    parser.add_argument("--banned", default=DEFAULT_BANNED, help="banned cell list")
    arguments = parser.parse_args()

    try:
        bases = read_banned(arguments.banned)
    except (OSError, ValueError) as error:
        say(f"FAIL, cannot read the banned list: {error}")
        return 1
    banned = {f"{base}_ASAP7_75t_{suffix}": base for base in bases for suffix in SUFFIXES}
    say(f"{len(bases)} banned cells from {os.path.relpath(arguments.banned)}, each in flavours {', '.join(SUFFIXES)}")

    failures = []
    unread = []
    overall = collections.Counter()
    for path in arguments.files:
        try:
            if path.endswith(".def"):
                masters = def_masters(path)
                scope = "COMPONENTS"
            else:
                tops, masters = netlist_masters(path)
                scope = f"module {', '.join(tops)}"
        except (OSError, ValueError) as error:
            say(f"{path}: cannot read: {error}")
            unread.append(path)
            continue
        instances = sum(masters.values())
        if instances == 0:
            say(f"{path}: no instance found")
            unread.append(path)
            continue
        found = {master: count for master, count in masters.items() if master in banned}
        total = sum(found.values())
        say(f"{path}: {scope}, {instances} instances, {total} banned")
        for master in sorted(found, key=lambda name: (bases.index(banned[name]), name)):
            say(f"  {master:28s} {found[master]:6d}")
            overall[banned[master]] += found[master]
        say(f"{path}: total {total}")
        if total:
            failures.append(path)

    # by banned name over every file
    if overall:
        say("by banned name over every file:")
        for base in bases:
            if overall[base]:
                say(f"  {base:28s} {overall[base]:6d}")
        say(f"  {'total':28s} {sum(overall.values()):6d}")
    if unread:
        say(f"FAIL, {len(unread)} files could not be counted ({', '.join(unread)})")
        return 1
    if failures:
        say(f"FAIL, {sum(overall.values())} banned instances in {len(failures)} of {len(arguments.files)} files")
        return 1
    say(f"PASS, no banned instance in {len(arguments.files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
