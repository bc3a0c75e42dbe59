# Cell counts of a netlist or placed design

import re

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


SPARE = re.compile(r"^\\?spare_")


def named_masters(path):
    """Give the name and master of every instance in a Verilog netlist or a DEF."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        return [(name, master) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]
    return [(name, master) for master, name in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", text, re.M)]


def masters(path):
    """Give the master of every instance in a Verilog netlist or a DEF."""
    return [master for _, master in named_masters(path)]


def is_spare(name, in_use=()):
    """Tell a spare cell or spare tie cell (spare_*) that no metal-only patch has taken into use."""
    return bool(SPARE.match(name)) and name.lstrip("\\") not in in_use


def flavour_counts(path, spares=True, in_use=()):
    """Count the kit's logic cells by threshold flavour, without fill, decap and taps, and with or without the
    spare cells and their tie cells (spare_*). Spares in use count as design cells."""
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for name, master in named_masters(path):
        match = KIT_CELL.match(master)
        if match and not PHYSICAL.match(master) and (spares or not is_spare(name, in_use)):
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def spare_count(path, in_use=()):
    """Count the spare cells and their tie cells (spare_*) that are not in use."""
    return sum(1 for name, _ in named_masters(path) if is_spare(name, in_use))


def first_existing(paths):
    """Give the first path that exists, or None."""
    for path in paths:
        try:
            with open(path):
                return path
        except OSError:
            continue
    return None
