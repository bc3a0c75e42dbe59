#!/usr/bin/env python3
# Spare cell faults for the spare check's own test

import re
import shutil
import sys

fault, good, order, folder = sys.argv[1:5]
with open(good) as handle:
    text = handle.read()
bad_def = f"{folder}/{fault}.def"
bad_order = f"{folder}/{fault}.scan_order.tsv"
shutil.copyfile(order, bad_order)


def first_spare(kind):
    match = re.search(rf"^\s*- (spare_{kind}_\w+) (\S+) ", text, re.M)
    if not match:
        sys.exit(f"spare fault: no {kind} spare in {good}")
    return match.group(1), match.group(2)


# Delete a spare buffer with its terminals, as the clock tree stage deletes a buffer that drives nothing.
if fault == "lost-buffer":
    name, _ = first_spare("buf")
    text, removed = re.subn(rf"^\s*- {name} .*?;\n", "", text, count=1, flags=re.M | re.S)
    declared = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {declared - 1} ;", text, count=1, flags=re.M)
    text, terminals = re.subn(rf"\( {name} \w+ \) ?", "", text)
    print(f"spare fault: removed {name} and {terminals} of its terminals")

# Take one spare input off its tie net.
elif fault == "floating-input":
    match = re.search(r"\( (spare_(?!tie_)\w+) (A|A1|D|ENA) \) ?", text)
    if not match:
        sys.exit(f"spare fault: no tied spare input in {good}")
    text = text[:match.start()] + text[match.end():]
    print(f"spare fault: left {match.group(1)}/{match.group(2)} floating")

# Move one spare by a site, as a change to the ECO's copy of the base layers would.
elif fault == "moved-spare":
    name, _ = first_spare("nand2")
    pattern = rf"(^\s*- {name} .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}", text,
                          count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"spare fault: {name} has no place in {good}")
    print(f"spare fault: moved {name} by one site (0.054 um)")

# Put one spare flop at the end of the first chain's order record.
elif fault == "chained-spare":
    name, _ = first_spare("dff")
    with open(bad_order) as handle:
        rows = handle.read().splitlines()
    last = max((row.split("\t") for row in rows[1:] if row.startswith("0\t")), key=lambda fields: int(fields[1]))
    with open(bad_order, "a") as handle:
        handle.write(f"0\t{int(last[1]) + 1}\t{name}\n")
    print(f"spare fault: {name} added to chain 0 of {bad_order}")

else:
    sys.exit(f"spare fault: unknown fault {fault}")

with open(bad_def, "w") as handle:
    handle.write(text)
print(f"spare fault: wrote {bad_def}")
