#!/usr/bin/env python3
# =============================================================================
# spine_cut.py  Signal nets across the spine below the north pair
# =============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict

GROUPS = [
    ("arrival",  "Arrival data"),
    ("lanes",    "Merged read lanes"),
    ("commands", "Write, read and link-write commands"),
    ("links",    "Links"),
    ("free",     "Free-row pushes and credits"),
    ("ring",     "Ring"),
    ("egress",   "Egress requests, credits, tokens and availability"),
    ("scan",     "Resets and scan"),
    ("local",    "Spine logic on both sides of the cut"),
    ("other",    "Other"),
]

# -----------------------------------------------------------------------------
# Ends
# -----------------------------------------------------------------------------
# A net is named by the signal it carries, from the partition pins, tile
# ports and registers that it reaches through buffers and inverters. The
# layout renames almost every net it buffers, so net names tell nothing.
# The spine's other registers are "near", and a net that reaches only them
# is the spine's own logic.
PARTITION_PINS = [
    ("arrival",  r"arr_data\["),
    ("lanes",    r"cell_(valid|tag|data|error)"),
    ("commands", r"(wr|rd|lw)_"),
    ("links",    r"link_"),
    ("free",     r"fr_"),
    ("ring",     r"ring_(in|out)_"),
    ("scan",     r"(core_reset|ring_reset|scan_)"),
    ("tie",      r"part_id"),
]
TILE_PORTS = [
    ("ring",     r"ring_(in|out)_"),
    ("scan",     r"(scan_|rst_n|ring_rst_n)"),
    ("egress",   r"egr_"),
    ("near",     r"ing_"),
]
REGISTERS = [
    ("arrival",  r"g_ingress\[\d\]\.u_ingress\.arr_data\["),
    ("commands", r"u_ctrl\.(u_commit\.(wr|lw)_|u_reserve\.rd_)"),
    ("links",    r"u_ctrl\.link_in_"),
    ("free",     r"u_ctrl\.(fr_in_|g_cache\[\d+\]\.u_cache\.credit\$)"),
    ("egress",   r"(u_egress\.|u_ctrl\.(avail\[|req_in_|u_reserve\.tok_|g_request\[\d\]\.u_reqq\.credit\$))"),
    ("scan",     r"(u_(core|ring)_reset_sync\.u_sync\.data_out|(core|ring)_reset_n)\$"),
    ("near",     r"(u_ctrl|g_ingress\[\d\]|u_ring_node|u_regs|u_(core|ring)_reset_sync)\."),
]
SEQUENTIAL = re.compile(r"(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
BUFFERS = re.compile(r"(BUF|INV|HB)")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SCAN_PINS = {"SI", "SE"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"spine_cut: FAIL, {message}")
    sys.exit(1)


def label(patterns, name):
    for key, pattern in patterns:
        if re.match(pattern, name):
            return key
    return None


# -----------------------------------------------------------------------------
# Partition abstract
# -----------------------------------------------------------------------------
def read_lef(path, master):
    size = None
    outputs = set()
    pin = None
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:2] == ["MACRO", master]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    size = (float(words[1]), float(words[3]))
                elif inside and words[:1] == ["PIN"]:
                    pin = words[1]
                elif inside and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    outputs.add(pin)
                elif inside and words[:2] == ["END", master]:
                    break
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if size is None:
        fail(f"{path} holds no SIZE of {master}")
    return size, outputs


# -----------------------------------------------------------------------------
# Routed DEF
# -----------------------------------------------------------------------------
def read_def(path, master):
    design = {"units": None, "masters": {}, "partitions": [], "inputs": set(),
              "nets": {}, "segments": {}, "clock_nets": set()}
    sections = {"COMPONENTS": None, "PINS": None, "NETS": None}
    declared = {}
    section = None
    net = None
    connecting = False
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] in sections and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    sections[section] = 0
                continue
            if words[:2] == ["END", section]:
                sections[section] = (sections[section], True)
                section = None
                continue

            if section == "COMPONENTS" and words[0] == "-":
                sections[section] += 1
                if PHYSICAL.match(words[2]):
                    continue
                design["masters"][words[1]] = words[2]
                if words[2] == master:
                    found = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if found is None:
                        fail(f"{words[1]} is not placed")
                    design["partitions"].append((words[1], int(found[1]), int(found[2]), found[3]))

            elif section == "PINS":
                if words[0] == "-":
                    sections[section] += 1
                    pin = words[1]
                if "DIRECTION" in words and words[words.index("DIRECTION") + 1] == "INPUT":
                    design["inputs"].add(pin)

            elif section == "NETS":
                if words[0] == "-":
                    sections[section] += 1
                    net = words[1]
                    design["nets"][net] = []
                    connecting = True
                if connecting:
                    head = line.split("+", 1)[0]
                    design["nets"][net] += [pair for pair in CONNECTION.findall(head) if not pair[0].lstrip("-").isdigit()]
                    if "+" in line or line.rstrip().endswith(";"):
                        connecting = False
                if "USE CLOCK" in line:
                    design["clock_nets"].add(net)
                if "ROUTED" in words or "NEW" in words:
                    start = words.index("ROUTED") if "ROUTED" in words else words.index("NEW")
                    points = []
                    for x, y in POINT.findall(line):
                        previous = points[-1] if points else (None, None)
                        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
                    segments = [(words[start + 1], a, b) for a, b in zip(points, points[1:]) if a[0] == b[0]]
                    if segments:
                        design["segments"].setdefault(net, []).extend(segments)

    for name, state in sections.items():
        if not isinstance(state, tuple):
            fail(f"{path} has no complete {name} section")
        if state[0] != declared[name]:
            fail(f"{path} declares {declared[name]} {name.lower()} and lists {state[0]}")
    if design["units"] is None:
        fail(f"{path} has no UNITS")
    if not design["partitions"]:
        fail(f"{path} places no instance of {master}")
    return design


# -----------------------------------------------------------------------------
# Cut
# -----------------------------------------------------------------------------
def cut_line(design, size, below):
    units = design["units"]
    width, height = (round(value * units) for value in size)
    xs = sorted({x for _, x, _, _ in design["partitions"]})
    ys = sorted({y for _, _, y, _ in design["partitions"]})
    if len(xs) != 2 or len(ys) < 2:
        fail(f"the partitions stand in {len(xs)} columns and {len(ys)} rows, "
             f"where 2 columns and 2 rows or more are needed")
    west = xs[0] + width
    east = xs[1]
    if east <= west:
        fail("the partition columns overlap, so no spine lies between them")
    north = ys[-1]
    cut = (north + ys[-2] + height) / 2 if below is None else north - below * units

    # Half a database unit keeps the cut off every wire end and via.
    return west, east, cut - 0.5 if cut == int(cut) else cut


def crossings(design, west, east, cut):
    found = {}
    for net, segments in design["segments"].items():
        layers = [layer for layer, (x, y0), (_, y1) in segments
                  if west <= x <= east and min(y0, y1) < cut < max(y0, y1)]
        if layers:
            found[net] = layers
    return found


# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------
class Tracer:
    def __init__(self, design, master, part_outputs):
        self.design = design
        self.master = master
        self.part_outputs = part_outputs
        self.pins = defaultdict(list)
        self.driver = {}
        for net, connections in design["nets"].items():
            for instance, pin in connections:
                self.pins[instance].append((pin, net))
                if self.drives(instance, pin):
                    self.driver[net] = (instance, pin)

    def kind(self, instance):
        if instance == "PIN":
            return "port"
        cell = self.design["masters"].get(instance, "")
        if cell == self.master:
            return "partition"
        if SEQUENTIAL.match(cell):
            return "register"
        if BUFFERS.match(cell):
            return "buffer"
        return "logic"

    def drives(self, instance, pin):
        kind = self.kind(instance)
        if kind == "port":
            return pin in self.design["inputs"]
        if kind == "partition":
            return pin in self.part_outputs
        return pin in OUTPUT_PINS

    def ends(self, net):
        """Named ends of a net through buffers and inverters, and whether logic reads it."""
        seen = {net}
        queue = [net]
        named = set()
        logic = False
        for current in queue:
            for instance, pin in self.design["nets"].get(current, []):
                kind = self.kind(instance)
                if kind == "buffer":
                    for _, other in self.pins[instance]:
                        if other not in seen:
                            seen.add(other)
                            queue.append(other)
                elif kind == "logic":
                    logic = logic or pin not in OUTPUT_PINS
                else:
                    named.add((kind, instance, pin))
        return named, logic

    def sources(self, net):
        """Registers, partition pins and ports that the net's logic cone starts from."""
        stack = [net]
        found = set()
        visited = set()
        while stack:
            current = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if current not in self.driver:
                continue
            instance, pin = self.driver[current]
            if self.kind(instance) in ("buffer", "logic"):
                stack += [other for other_pin, other in self.pins[instance] if other_pin not in OUTPUT_PINS]
            else:
                found.add((self.kind(instance), instance, pin))
        return found


def end_label(kind, instance, pin):
    if kind == "partition":
        return label(PARTITION_PINS, pin)
    if kind == "port":
        return label(TILE_PORTS, pin)

    # A register carries its hop on its output only. The logic before it, and
    # the scan chain into it, belong to the spine.
    key = label(REGISTERS, instance.replace("\\", ""))
    if key and pin not in OUTPUT_PINS:
        return "near"
    return key


def classify(tracer, net):
    ends, logic = tracer.ends(net)
    labels = {end_label(*end) for end in ends} - {"tie"}
    far = labels - {"near", None}
    if None in labels or len(far) > 1:
        return "other"
    if far:
        return far.pop()
    readers = [pin for kind, _, pin in ends if kind == "register" and pin not in OUTPUT_PINS]
    if readers and not logic and all(pin in SCAN_PINS for pin in readers):
        return "scan"

    # The lane merges are logic without registers, so a lane is known by its cone.
    cone = tracer.sources(net)
    labels = {end_label(*end) for end in cone} - {"tie"}
    if labels == {"lanes"}:
        return "lanes"
    if labels and None not in labels and all(kind == "register" or end_label(kind, instance, pin) == "near"
                                             for kind, instance, pin in cone):
        return "local"
    return "other"


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="routed DEF of the tile")
    parser.add_argument("--part-lef", required=True, help="abstract of the partition")
    parser.add_argument("--part-master", default="gpb_part")
    parser.add_argument("--below", type=float, help="cut this far below the north pair row, in um, "
                        "rather than midway to the next row")
    args = parser.parse_args()

    size, part_outputs = read_lef(args.part_lef, args.part_master)
    design = read_def(args.def_file, args.part_master)
    west, east, cut = cut_line(design, size, args.below)
    crossing = crossings(design, west, east, cut)
    clocks = sorted(net for net in crossing if net in design["clock_nets"])
    for net in clocks:
        del crossing[net]

    tracer = Tracer(design, args.part_master, part_outputs)
    groups = {net: classify(tracer, net) for net in crossing}
    units = design["units"]
    layers = sorted({layer for found in crossing.values() for layer in found})

    print(f"cut at y = {cut / units:.3f} um, x = {west / units:.3f} to {east / units:.3f} um, "
          f"{len(crossing)} signal nets ({len(clocks)} clock nets left out), wire pieces by layer")
    print(f"{'Group':<52}{'Nets':>7}" + "".join(f"{layer:>7}" for layer in layers))
    totals = Counter()
    for key, title in GROUPS:
        nets = [net for net, group in groups.items() if group == key]
        wires = Counter(layer for net in nets for layer in crossing[net])
        totals.update(wires)
        print(f"{title:<52}{len(nets):>7}" + "".join(f"{wires[layer]:>7}" for layer in layers))
    print(f"{'Total':<52}{len(crossing):>7}" + "".join(f"{totals[layer]:>7}" for layer in layers))

    others = sorted(net for net, group in groups.items() if group == "other")
    for net in others:
        ends = ", ".join(sorted(f"{instance}/{pin}" for _, instance, pin in tracer.ends(net)[0]))
        print(f"other: {net} ({ends or 'logic only'})")


if __name__ == "__main__":
    main()
