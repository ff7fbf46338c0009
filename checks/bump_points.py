#!/usr/bin/env python3
# Bump points for the static drop
import re
import sys

PITCH = 50.0
PAD = 16.0


def stripes(def_text, net, layer):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS") + 1]
    match = re.search(r"\n\s*- " + net + r" .*?;\n", special, re.S)
    if not match:
        sys.exit(f"bump_points: no special net {net}")
    block = match.group(0)
    found = set()
    for x0, y0, x1, y1 in re.findall(layer + r" \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
        x1 = x0 if x1 == "*" else x1
        if x0 == x1:
            found.add(int(x0) / units)
    return sorted(found)


def main():
    def_text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    width, height = die[2], die[3]

    # Place each net's bumps on its own 50 um lattice, the two lattices half a pitch apart
    for net, offset in (("VDD", 0.5), ("VSS", 1.0)):
        columns = stripes(def_text, net, "M9")
        if not columns:
            sys.exit(f"bump_points: no M9 stripes of {net}")
        points = []
        y = offset * PITCH
        while y < height:
            x = offset * PITCH
            while x < width:
                # Feed every strap of the net under the pad, along the pad's height
                under = [column for column in columns if abs(column - x) <= PAD / 2]
                if not under:
                    under = [min(columns, key=lambda column: abs(column - x))]
                for column in under:
                    step = -PAD / 2
                    while step <= PAD / 2:
                        points.append(f'["M9", {column:.3f}, {y + step:.3f}]')
                        step += 2.0
                x += PITCH
            y += PITCH
        print(f"sources.{net} = [{', '.join(points)}]")


main()
