#!/usr/bin/env python3
"""M7 signal wire over the slices"""

import re
import sys


def slice_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r'MACRO rtu_slice\b.*?SIZE ([0-9.]+) BY ([0-9.]+)', text, re.S)
    if not match:
        sys.exit(f'route: no SIZE for rtu_slice in {lef_path}')
    return float(match.group(1)), float(match.group(2))


def main():
    def_path, lef_path = sys.argv[1:3]
    width, height = slice_size(lef_path)
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))

    # slice outlines; the flipped orientations keep the outline in place
    boxes = []
    for x, y, orient in re.findall(r'- \S+ rtu_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)', text):
        x, y = int(x), int(y)
        w, h = (height, width) if orient in ('E', 'W', 'FE', 'FW') else (width, height)
        boxes.append((x, y, x + round(w * units), y + round(h * units)))
    if len(boxes) != 8:
        sys.exit(f'route: {len(boxes)} slices found in {def_path}, 8 expected')

    # walk the regular nets' routes, one layer segment at a time
    nets = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not nets:
        sys.exit(f'route: no NETS section in {def_path}')
    crossing = across = segments = 0
    for part in re.split(r'\+ ROUTED|\bNEW\b', nets.group(1))[1:]:
        tokens = part.split()
        if not tokens or tokens[0] != 'M7':
            continue
        points = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', part.split(';')[0].split('- ')[0])
        previous = None
        for px, py in points:
            if previous is None:
                current = (int(px), int(py))
            else:
                current = (previous[0] if px == '*' else int(px), previous[1] if py == '*' else int(py))
                segments += 1
                x0, x1 = sorted((previous[0], current[0]))
                y0, y1 = sorted((previous[1], current[1]))
                for bx0, by0, bx1, by1 in boxes:
                    if x1 > bx0 and x0 < bx1 and y1 > by0 and y0 < by1:
                        crossing += 1
                        if x1 - x0 > y1 - y0:
                            across += 1
            previous = current
    print(f'route: {segments} M7 wire segments, {crossing} of them over the slices, {across} of those horizontal')


if __name__ == '__main__':
    main()
