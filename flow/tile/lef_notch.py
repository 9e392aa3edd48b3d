#!/usr/bin/env python3
# =============================================================================
# lef_notch.py  Free the south-west notch in the tile's abstract
# =============================================================================
# The abstract writer covers each occupied layer with one obstruction over the
# die's bounding box, which would also block the notch that the neighbouring
# block uses. This script reads the notch from the routed DEF's DIEAREA
# polygon and replaces every such obstruction by the two rectangles of the
# L-shaped outline, each grown into the notch by the writer's own margin.
#
# It fails unless the outline is the bounding box less one notch at the
# south-west corner, at least one obstruction covers the box, and no pin
# shape lies inside the notch.
#
# Usage: lef_notch.py DEF LEF_IN LEF_OUT

import re
import sys


def fail(message):
    sys.exit(f"lef_notch: FAIL {message}")


def die_polygon(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None:
                    fail(f"{def_path}: DIEAREA ahead of UNITS")
                return [(x / units, y / units) for x, y in points]
    fail(f"{def_path}: no DIEAREA")


def notch_of(points):
    if len(points) != 6:
        fail(f"die outline has {len(points)} points, not the 6 of a notched rectangle")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3 or xs[0] != 0 or ys[0] != 0:
        fail(f"die outline {points} is not a rectangle at the origin less one corner")
    width, height = xs[2], ys[2]
    notch_w, notch_h = xs[1], ys[1]
    expected = {(notch_w, 0), (notch_w, notch_h), (0, notch_h), (0, height), (width, height), (width, 0)}
    if set(points) != expected:
        fail(f"die outline {points} has its notch elsewhere than the south-west corner")
    return width, height, notch_w, notch_h


def main():
    if len(sys.argv) != 4:
        fail("usage: lef_notch.py DEF LEF_IN LEF_OUT")
    def_path, lef_in, lef_out = sys.argv[1:]
    width, height, notch_w, notch_h = notch_of(die_polygon(def_path))

    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    out = []
    section = None
    replaced = 0
    pins_in_notch = []
    pin = None
    with open(lef_in) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["PIN"]:
                section, pin = "pin", words[1]
            elif words[:1] == ["OBS"]:
                section = "obs"
            elif words[:1] == ["END"] and section == "obs":
                section = None
            elif words[:2] == ["END", pin]:
                section = None
            match = rect.match(line)
            if match:
                x0, y0, x1, y1 = (float(v) for v in match.groups()[1:])
                if section == "pin" and x0 < notch_w and y0 < notch_h and x1 > 0 and y1 > 0:
                    pins_in_notch.append(pin)
                if section == "obs" and x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                    margin = max(-x0, -y0, 0.0)
                    indent = match.group(1)
                    out.append(f"{indent}RECT  {notch_w - margin:g} {y0:g} {x1:g} {y1:g} ;\n")
                    out.append(f"{indent}RECT  {x0:g} {notch_h - margin:g} {notch_w - margin:g} {y1:g} ;\n")
                    replaced += 1
                    continue
            out.append(line)

    if replaced == 0:
        fail(f"{lef_in}: no obstruction covers the die's bounding box")
    if pins_in_notch:
        fail(f"pins inside the notch: {', '.join(sorted(set(pins_in_notch))[:10])}")
    with open(lef_out, "w") as handle:
        handle.writelines(out)
    print(f"lef_notch: {replaced} obstructions cut to the outline, notch {notch_w:g} x {notch_h:g} um free")


if __name__ == "__main__":
    main()
