#!/usr/bin/env python3
"""Synthesized netlist in the updated kit"""

import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^(\s*)(\w+) (\\?\S+) \(\n(.*?)\n\s*\);\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def banned_names():
    names = []
    for line in open("eco/banned_cells.txt"):
        fields = line.split()
        if len(fields) == 2 and not line.lstrip().startswith("#"):
            names.append(fields[1])
    if not names:
        sys.exit("remap: no banned cell in eco/banned_cells.txt")
    return names


def replacements():
    resizes, splits = {}, {}
    for line in open("eco/replacements.txt"):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "resize":
            resizes[fields[1]] = fields[2]
        elif fields[0] == "split":
            family, direct, joined, main, side, main_pins, side_pins = fields[1:8]
            pairs = lambda text: [pair.split("=") for pair in text.split(",")]
            splits.setdefault(family, (main, side, pairs(main_pins), pairs(side_pins)))
        else:
            sys.exit(f"remap: unread line in eco/replacements.txt: {line.strip()}")
    return resizes, splits


def main():
    source, target = sys.argv[1:3]
    banned = set(banned_names())
    resizes, splits = replacements()
    text = open(source).read()
    counts = {"resized": 0, "split": 0}

    # Rewrite each banned instance by the ECO's own rules, the first split of each family.
    def rewrite(match):
        indent, master, name, body = match.groups()
        cell = CELL.match(master)
        if not cell or cell.group(1) not in banned:
            return match.group(0)
        base, flavour = cell.groups()
        suffix = f"_ASAP7_75t_{flavour}"
        if base in resizes:
            counts["resized"] += 1
            return f"{indent}{resizes[base]}{suffix} {name} (\n{body}\n{indent});\n"
        family = re.match(r"^([A-Z0-9]+?)(x|xp)[0-9p]+$", base).group(1)
        if family not in splits:
            sys.exit(f"remap: no rule for {name} of {base}")
        main_cell, side_cell, main_map, side_map = splits[family]
        nets = dict(CONNECTION.findall(body))
        plain = name.lstrip("\\").rstrip()
        side_net = f"\\{plain}_eco_net "
        side_name = f"\\{plain}_eco_side "
        counts["split"] += 1
        side_pins = ",\n".join(f"{indent}  .{new}({nets[old]})" for new, old in side_map)
        main_pins = ",\n".join(f"{indent}  .{new}({side_net if old == 'side' else nets[old]})" for new, old in main_map)
        return (f"{indent}wire {side_net};\n"
                f"{indent}{side_cell}{suffix} {side_name}(\n{side_pins},\n{indent}  .Y({side_net})\n{indent});\n"
                f"{indent}{main_cell}{suffix} {name} (\n{main_pins},\n{indent}  .Y({nets['Y']})\n{indent});\n")

    remapped = INSTANCE.sub(rewrite, text)
    left = [m.group(2) for m in INSTANCE.finditer(remapped) if CELL.match(m.group(2)) and CELL.match(m.group(2)).group(1) in banned]
    if left:
        sys.exit(f"remap: {len(left)} banned instances left, such as {left[0]}")
    open(target, "w").write(remapped)
    print(f"remap: {source}: {counts['resized']} buffers and inverters resized, {counts['split']} gates split, "
          f"written to {target}")


if __name__ == "__main__":
    main()
