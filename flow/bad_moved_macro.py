#!/usr/bin/env python3
# Copy of a DEF with one SRAM moved

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()

    # one site, the step of the first row
    row = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\w+\s+DO\s+\d+\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    if not row:
        print(f"bad macro: {source} has no row to take the site width from", flush=True)
        return 1
    site = int(row.group(1))

    # move the first SRAM east by a site
    sram = re.compile(r"^(\s*-\s+(\S+)\s+fakeram\S*\s+.*?\+\s*(?:FIXED|PLACED)\s*\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
    found = sram.search(text)
    if not found:
        print(f"bad macro: {source} places no SRAM", flush=True)
        return 1
    moved = int(found.group(3)) + site
    text = text[:found.start(3)] + str(moved) + text[found.end(3):]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"bad macro: {found.group(2)} moved from x {found.group(3)} to {moved} in {target}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
