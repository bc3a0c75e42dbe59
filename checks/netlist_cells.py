# Cell counts of a netlist or placed design

import re

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters(path):
    """Give the master of every instance in a Verilog netlist or a DEF."""
    with open(path) as handle:
        text = handle.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)


def flavour_counts(path):
    """Count the kit's logic cells by threshold flavour, without fill, decap and taps."""
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for master in masters(path):
        match = KIT_CELL.match(master)
        if match and not PHYSICAL.match(master):
            counts[FLAVOURS[match.group(2)]] += 1
    return counts


def first_existing(paths):
    """Give the first path that exists, or None."""
    for path in paths:
        try:
            with open(path):
                return path
        except OSError:
            continue
    return None
