#!/usr/bin/env python3
# =============================================================================
# tile_blocks.py  Synthesized cells of the top by block
# =============================================================================
import argparse
import re
import sys
from collections import Counter, defaultdict

BLOCKS = [
    ("launch",     "Launch registers of the arrival data", r"g_ingress\[\d\]\.u_ingress\.(arr_data\[|u_launch_gate\.)"),
    ("ingress",    "Ingress buffers",                      r"g_ingress\[\d\]\.u_ingress\."),
    ("controller", "Controller",                           r"u_ctrl\."),
    ("egress",     "Egress foot",                          r"u_egress\."),
    ("lanes",      "Lane merges",                          None),
    ("ring",       "Ring node and tile registers",         r"u_(ring_node|regs)\."),
    ("gates",      "Clock gates",                          None),
    ("partitions", "Partition instances",                  None),
    ("other",      "Other",                                None),
]
RESETS = r"(u_(core|ring)_reset_sync\.|(core|ring)_reset_n\$)"
FLIP_FLOPS = re.compile(r"(DFF|SDF|ASYNC_DFF)")
LATCHES = re.compile(r"(DHL|DLL)")
CLOCK_GATES = re.compile(r"ICG")
TIES = re.compile(r"TIE(HI|LO)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
READ_PINS = re.compile(r"cell_(valid|tag|data|error)$")
STATEMENT = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")


def fail(message):
    print(f"tile_blocks: FAIL, {message}")
    sys.exit(1)


def home(name):
    for key, _, pattern in BLOCKS:
        if pattern and re.match(pattern, name):
            return key
    return "resets" if re.match(RESETS, name) else None


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"{path} cannot be read: {error}")
    header = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    start = text.find(");", header.end()) if header else -1
    end = text.find("\nendmodule", start) if start >= 0 else -1
    if end < 0:
        fail(f"{path} holds no complete module {top}")

    cells = []
    for statement in text[start + 2:end].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("wire", "input", "output"):
            continue
        parsed = STATEMENT.match(statement)
        if parsed is None:
            fail(f"{path} has a statement that is neither a declaration nor a cell: {' '.join(words)[:80]}")
        pins = {}
        for pin, nets in CONNECTION.findall(parsed[3]):
            pins[pin] = [net.strip() for net in nets.strip("{}").split(",") if net.strip()]
        if not pins:
            fail(f"{path}: cell {parsed[2]} has no connections")
        cells.append((parsed[1], parsed[2].lstrip("\\"), pins))
    if not cells:
        fail(f"{path} holds no cells in {top}")
    for kind, name, _ in cells:
        if LATCHES.match(kind):
            fail(f"{name} is a latch ({kind}), which this count does not place")
    return cells


# -----------------------------------------------------------------------------
# Blocks of the logic
# -----------------------------------------------------------------------------
# Logic cells keep no hierarchy in their names, so each is given to the block
# of the registers and clock gates it feeds. The lane merges hold no registers
# and are known as the logic fed by the partitions' read outputs instead. Logic
# that feeds only ports or partition inputs is given to the registers behind it.
# Another level passes its own home, which names the block of a register.
def assign(cells, master, home=home):
    driver = {}
    readers = defaultdict(list)
    for index, (kind, _, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if kind != master and pin in OUTPUT_PINS:
                    driver[net] = index
                else:
                    readers[net].append((index, pin))

    def is_logic(index):
        kind = cells[index][0]
        return kind != master and not (FLIP_FLOPS.match(kind) or CLOCK_GATES.match(kind))

    def driven(index):
        return [net for pin, nets in cells[index][2].items() if pin in OUTPUT_PINS for net in nets]

    lanes = set()
    stack = [index for kind, _, pins in cells if kind == master
             for pin, nets in pins.items() if READ_PINS.match(pin)
             for net in nets for index, _ in readers[net] if is_logic(index)]
    while stack:
        index = stack.pop()
        if index not in lanes:
            lanes.add(index)
            stack += [reader for net in driven(index) for reader, _ in readers[net] if is_logic(reader)]

    fed = {}

    def feeds(index):
        if index not in fed:
            fed[index] = set()
            blocks = set()
            for net in driven(index):
                for reader, _ in readers[net]:
                    if is_logic(reader):
                        blocks |= feeds(reader)
                    elif cells[reader][0] != master:
                        blocks.add(home(cells[reader][1]))
            fed[index] = blocks
        return fed[index]

    def sources(index):
        blocks = set()
        stack = [index]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin, nets in cells[current][2].items():
                if pin in OUTPUT_PINS:
                    continue
                for net in nets:
                    if net not in driver:
                        continue
                    if is_logic(driver[net]):
                        stack.append(driver[net])
                    else:
                        blocks.add(home(cells[driver[net]][1]))
        return blocks

    sys.setrecursionlimit(max(10000, 4 * len(cells)))
    places = {}
    for index, (kind, name, _) in enumerate(cells):
        if kind == master:
            places[index] = ("partitions", "")
        elif CLOCK_GATES.match(kind):
            places[index] = ("gates", "")
        elif FLIP_FLOPS.match(kind):
            block = home(name)
            if block == "resets":
                places[index] = ("other", "reset synchronizers and registers")
            else:
                places[index] = (block, "") if block else ("other", f"register of no block, {name}")
        elif TIES.match(kind):
            places[index] = ("other", "tie cells")
        elif index in lanes:
            places[index] = ("lanes", "")
        else:
            blocks = feeds(index) or sources(index)
            if len(blocks) == 1 and None not in blocks and "resets" not in blocks:
                places[index] = (blocks.pop(), "")
            elif None in blocks:
                places[index] = ("other", "logic that feeds a register of no block")
            elif blocks == {"resets"}:
                places[index] = ("other", "logic of the resets")
            elif not blocks:
                places[index] = ("other", "logic fed by tie cells alone")
            else:
                places[index] = ("other", "logic that feeds " + ", ".join(sorted(blocks)))
    return places


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def report_total(path):
    try:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*(\d+)\s+[\d.]+\s+cells\s*$", line)
                if found:
                    return int(found[1])
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    fail(f"{path} gives no cell count")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist of the tile")
    parser.add_argument("--cells", help="synthesis cell report, whose total must match")
    parser.add_argument("--top", default="gpb_tile")
    parser.add_argument("--part-master", default="gpb_part")
    args = parser.parse_args()

    cells = read_netlist(args.netlist, args.top)
    places = assign(cells, args.part_master)
    counts = Counter(block for block, _ in places.values())
    flops = Counter(places[index][0] for index, (kind, _, _) in enumerate(cells) if FLIP_FLOPS.match(kind))
    others = Counter(reason for block, reason in places.values() if block == "other")

    print(f"{'Block':<40}{'Cells':>8}{'Flip-flops':>12}")
    for key, title, _ in BLOCKS:
        print(f"{title:<40}{counts[key]:>8,}{flops[key]:>12,}")
    print(f"{'Total':<40}{len(cells):>8,}{sum(flops.values()):>12,}")
    for reason, count in sorted(others.items(), key=lambda item: (-item[1], item[0])):
        print(f"other: {count:>6,}  {reason}")

    if args.cells:
        total = report_total(args.cells)
        if total != len(cells):
            fail(f"{args.netlist} holds {len(cells)} cells and {args.cells} counts {total}")
        print(f"tile_blocks: PASS, {len(cells)} cells as {args.cells} counts")


if __name__ == "__main__":
    main()
