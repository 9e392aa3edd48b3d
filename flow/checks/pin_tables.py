#!/usr/bin/env python3
# =============================================================================
# pin_tables.py  Pin order tables of both levels from routed DEFs
# =============================================================================

import argparse
import os
import re
import sys
import textwrap

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")

# DEF orientations as (x, y) -> (x', y')
TURNS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ORIENTATION_NAMES = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


class Failure(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = []
        self.place = None

    def box(self):
        if self.place is None:
            raise Failure(f"pin {self.name} is not placed")
        if not self.shapes:
            raise Failure(f"pin {self.name} has no shape")
        x, y, orientation = self.place
        turn = TURNS[orientation]
        layers = {layer for layer, _ in self.shapes}
        if len(layers) != 1:
            raise Failure(f"pin {self.name} has shapes on {len(layers)} layers")
        xs, ys = [], []
        for _, (x0, y0, x1, y1) in self.shapes:
            for px, py in ((x0, y0), (x1, y1)):
                tx, ty = turn(px, py)
                xs.append(x + tx)
                ys.append(y + ty)
        return layers.pop(), (min(xs), min(ys), max(xs), max(ys))


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.outline = None
        self.pins = {}
        self.partitions = []


def read_def(path, partition_master=None):
    """Header, outline, pins and the instances of one master from a DEF."""
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"{path}: cannot be read ({error.strerror})")
    with handle:
        section = None
        pin = None
        pins_done = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    design.name = words[1]
                elif head == "UNITS":
                    design.units = int(words[3])
                elif head == "DIEAREA":
                    design.outline = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif head == "COMPONENTS" and partition_master:
                    section = "components"
                elif head == "PINS":
                    section = "pins"
                continue
            if section == "components":
                if head == "END":
                    section = None
                elif len(words) > 2 and words[2] == partition_master:
                    found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if found is None:
                        raise Failure(f"{path}: {words[1]} is not placed")
                    design.partitions.append((words[1], int(found[1]), int(found[2]), found[3]))
                continue
            if section == "pins":
                if head == "END" and words[1:2] == ["PINS"]:
                    pins_done = True
                    break
                if head == "-":
                    pin = Pin(words[1])
                    design.pins[pin.name] = pin
                if pin is None:
                    continue
                if "DIRECTION" in words:
                    pin.direction = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    pin.use = words[words.index("USE") + 1]
                if "LAYER" in words:
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) != 2:
                        raise Failure(f"{path}: pin {pin.name} has a shape that is no rectangle")
                    (x0, y0), (x1, y1) = points
                    pin.shapes.append((words[words.index("LAYER") + 1], (x0, y0, x1, y1)))
                found = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if found:
                    if found[3] not in TURNS:
                        raise Failure(f"{path}: pin {pin.name} has the orientation {found[3]}")
                    pin.place = (int(found[1]), int(found[2]), found[3])
    if design.name is None or design.units is None or not design.outline:
        raise Failure(f"{path}: no DESIGN, UNITS or DIEAREA")
    if not pins_done:
        raise Failure(f"{path}: no complete PINS section")
    if not design.pins:
        raise Failure(f"{path}: no pins")
    if len(design.outline) == 2:
        (x0, y0), (x1, y1) = design.outline
        design.outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design


def microns(design, value):
    return value / design.units


def signal_pins(design):
    return [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]


def supply_straps(design):
    straps = {}
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            layers = {}
            for layer, _ in pin.shapes:
                layers[layer] = layers.get(layer, 0) + 1
            straps[pin.name] = layers
    return straps


# -----------------------------------------------------------------------------
# Tile edges
# -----------------------------------------------------------------------------
def tile_edges(tile):
    xs = [x for x, _ in tile.outline]
    ys = [y for _, y in tile.outline]
    south, east, north = min(ys), max(xs), max(ys)
    notch_east = min(x for x, y in tile.outline if y == south)
    north_west = min(x for x, y in tile.outline if y == north)
    rows = {"north": [], "south": []}
    for pin in signal_pins(tile):
        layer, (x0, y0, x1, y1) = pin.box()
        centre = (x0 + x1) / 2
        if y1 == north and x0 >= north_west and x1 <= east:
            rows["north"].append((centre, layer, pin))
        elif y0 == south and x0 >= notch_east and x1 <= east:
            rows["south"].append((centre, layer, pin))
        else:
            raise Failure(f"{tile.path}: pin {pin.name} at ({microns(tile, centre):.3f}, "
                          f"{microns(tile, (y0 + y1) / 2):.3f}) is on neither the north edge nor "
                          f"the south edge east of the notch")
    for edge in rows:
        rows[edge].sort(key=lambda row: (row[0], row[1]))
    return rows, notch_east, north


# -----------------------------------------------------------------------------
# Partition edge
# -----------------------------------------------------------------------------
def spine_edge(tile):
    """The partition's own edge that faces the spine, the same for every instance."""
    if not tile.partitions:
        raise Failure(f"{tile.path}: no partition instances")
    xs = [x for x, _ in tile.outline]
    middle = (min(xs) + max(xs)) / 2
    edges = set()
    for name, x, _, orientation in tile.partitions:
        if orientation not in ("N", "FN", "S", "FS"):
            raise Failure(f"{tile.path}: {name} is turned ({orientation}), so no edge faces the spine")
        spine_east = x < middle
        mirrored = orientation in ("FN", "S")
        edges.add("east" if spine_east != mirrored else "west")
    if len(edges) != 1:
        raise Failure(f"{tile.path}: the partitions face the spine with different edges")
    return edges.pop()


def partition_edge(part, edge):
    xs = [x for x, _ in part.outline]
    ys = [y for _, y in part.outline]
    west, south, east, north = min(xs), min(ys), max(xs), max(ys)
    rows = []
    for pin in signal_pins(part):
        layer, (x0, y0, x1, y1) = pin.box()
        on_edge = x1 == east if edge == "east" else x0 == west
        if not on_edge or y0 < south or y1 > north:
            raise Failure(f"{part.path}: pin {pin.name} at ({microns(part, (x0 + x1) / 2):.3f}, "
                          f"{microns(part, (y0 + y1) / 2):.3f}) is not on the {edge} edge")
        rows.append(((y0 + y1) / 2, layer, pin))
    rows.sort(key=lambda row: (-row[0], row[1]))
    return rows, east if edge == "east" else west, north


# -----------------------------------------------------------------------------
# Document
# -----------------------------------------------------------------------------
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def pin_rows(design, rows):
    return [(str(number), pin.name, pin.direction.lower(), layer, f"{microns(design, coordinate):.3f}")
            for number, (coordinate, layer, pin) in enumerate(rows, 1)]


def layer_counts(rows):
    counts = {}
    for _, layer, _ in rows:
        counts[layer] = counts.get(layer, 0) + 1
    return " and ".join(f"{count:,} on {layer}" for layer, count in sorted(counts.items()))


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False) + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def document(tile, part, runs, generator):
    edges, notch_east, tile_north = tile_edges(tile)
    edge = spine_edge(tile)
    part_rows, part_edge_x, part_north = partition_edge(part, edge)
    tile_run, part_run = runs
    north, south = edges["north"], edges["south"]
    other_side = "west" if edge == "east" else "east"

    title = "Galeras-PB pin order"
    lines = [
        ".. " + "=" * 77,
        ".. pins.rst  Pin order of the tile and the partition",
        ".. " + "=" * 77,
        f".. Generated by {generator} from the routed DEFs of {tile_run} and {part_run}.",
        ".. Regenerate it with make pin-tables rather than editing it.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
    ]
    lines += paragraph(
        f"The tile ``{tile.name}`` has {len(north) + len(south):,} signal pins, on its north edge and on "
        f"its south edge east of the notch, and the partition ``{part.name}`` has {len(part_rows):,} "
        f"signal pins on the edge that faces the spine. The tables give every signal pin in order "
        f"along its edge, with its port, direction, layer and the centre of its shape, as placed in "
        f"the routed layout of {tile_run} for the tile and of {part_run} for the partition. "
        f"Coordinates are in micrometres from the lower left corner of the level's own outline.")

    straps = supply_straps(tile)
    if straps:
        described = []
        for name in sorted(straps):
            top = max(straps[name], key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
            described.append(f"``{name}`` has {straps[name][top]} straps on {top}")
        lines += paragraph(f"The supply pins are not listed. On the tile's top layer {' and '.join(described)}.")

    lines += heading("1 Tile, north edge", "=")
    lines += paragraph(
        f"The north edge lies at y = {microns(tile, tile_north):.3f} um. Its {len(north):,} pins "
        f"({layer_counts(north)}) are listed from west to east, with x the centre of each pin.")
    lines += table(["No.", "Port", "Direction", "Layer", "x (um)"], pin_rows(tile, north))
    lines.append("")

    lines += heading("2 Tile, south edge east of the notch", "=")
    lines += paragraph(
        f"The south edge lies at y = 0, and the notch ends at x = {microns(tile, notch_east):.3f} um. "
        f"Its {len(south):,} pins ({layer_counts(south)}) are listed from west to east, with x the "
        f"centre of each pin.")
    lines += table(["No.", "Port", "Direction", "Layer", "x (um)"], pin_rows(tile, south))
    lines.append("")

    lines += heading("3 Partition, spine edge", "=")
    lines += paragraph(
        "The tile places its partition instances as below. The origin is the lower left corner of "
        "the instance's outline in the tile, and the pin edge is the x at which its pins lie.")
    instance_rows = []
    width = max(x for x, _ in part.outline) - min(x for x, _ in part.outline)
    for name, x, y, orientation in sorted(tile.partitions, key=lambda item: item[0]):
        mirrored = orientation in ("FN", "S")
        facing_x = x + (width if (edge == "east") != mirrored else 0)
        instance_rows.append((name, ORIENTATION_NAMES.get(orientation, orientation), f"{microns(tile, x):.3f}",
                              f"{microns(tile, y):.3f}", f"{microns(tile, facing_x):.3f}"))
    lines += table(["Instance", "Orientation", "x (um)", "y (um)", "Pin edge x (um)"], instance_rows)
    lines.append("")
    lines += paragraph(
        f"The partition's pins lie on its own {edge} edge, at x = {microns(part, part_edge_x):.3f} um, "
        f"which in R0 is the instance's {edge} side. An instance in MY is the same layout mirrored "
        f"about its vertical axis, so that edge becomes its {other_side} side and still faces the "
        f"spine, while every pin keeps its y and its layer. The table below therefore reads the same "
        f"for every instance: a pin lies at the instance's y plus the y given here, and the order "
        f"from north to south is the same on both sides of the spine.")
    lines += paragraph(
        f"The {len(part_rows):,} pins ({layer_counts(part_rows)}) are listed from north to south, "
        f"with y the centre of each pin. The outline is {microns(part, part_north):.3f} um high.")
    lines += table(["No.", "Port", "Direction", "Layer", "y (um)"], pin_rows(part, part_rows))
    lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin order tables of the tile and the partition")
    parser.add_argument("tile_def")
    parser.add_argument("part_def")
    parser.add_argument("output")
    parser.add_argument("--part-master", default="gpb_part")
    parser.add_argument("--tile-run", default="the tile's last run")
    parser.add_argument("--part-run", default="the partition's last run")
    arguments = parser.parse_args()

    try:
        tile = read_def(arguments.tile_def, arguments.part_master)
        part = read_def(arguments.part_def)
        if part.name != arguments.part_master:
            raise Failure(f"{arguments.part_def}: design {part.name}, not {arguments.part_master}")
        text = document(tile, part, (arguments.tile_run, arguments.part_run), "flow/checks/pin_tables.py")
    except Failure as failure:
        sys.exit(f"pin_tables: FAIL {failure}")

    temporary = arguments.output + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.output)
    print(f"pin_tables: {arguments.output} written, {len(signal_pins(tile))} tile pins and "
          f"{len(signal_pins(part))} partition pins")


if __name__ == "__main__":
    main()
