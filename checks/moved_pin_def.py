#!/usr/bin/env python3
"""Copy of a DEF with one signal pin moved 2 um along its edge, the failing case of the pin check."""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: moved_pin_def.py DEF COPY")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    section = text[start:end]
    for match in re.finditer(r"\n    - (\S+) \+ NET [^\n]*\n(?:      [^\n]*\n)*?        \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        if "SPECIAL" in match.group(0):
            continue
        name, status, x, y = match.groups()
        moved = match.group(0).replace(f"+ {status} ( {x} {y} )", f"+ {status} ( {x} {int(y) + 2 * units} )")
        section = section[:match.start()] + moved + section[match.end():]
        open(sys.argv[2], "w").write(text[:start] + section + text[end:])
        print(f"moved pin: {name} 2 um from ( {x} {y} ) in {sys.argv[2]}")
        return 0
    sys.exit("moved pin: no signal pin found")


if __name__ == "__main__":
    sys.exit(main())
