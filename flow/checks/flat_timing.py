#!/usr/bin/env python3
# =============================================================================
# flat_timing.py  Judge of the flat timing sessions
# =============================================================================

import argparse
import re
import sys
import tomllib
from pathlib import Path

LIMIT_FILES = ["signoff/gpb_tile.limits.toml", "signoff/gpb_part.limits.toml"]

# Clock at the port registers of each boundary (Galeras-PB specification,
# section 13.8), in ps. The insertion delay is judged only at the corners
# named here, and the skew in every session.
SKEW_LIMIT       = 50.0
INSERTION_LIMITS = {"slow": 700.0}

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
# Fields of each kind of line, the last of which may take the rest of the line.
KINDS = {
    "session":       ("corner", "mode"),
    "instances":     ("count", "*names"),
    "input":         ("*words",),
    "annotation":    ("scope", "count", "*names"),
    "slack":         ("check", "worst", "total"),
    "mean":          ("scope", "clock", "count", "early", "late"),
    "budget_source": ("direction", "side", "clock", "value", "*ports"),
    "unbudgeted":    ("instance", "count", "unexplained", "*names"),
    "budget":        ("instance", "direction", "side", "clock", "budget", "seen", "pins", "untimed",
                      "constant", "unloaded", "open", "worst_pin", "first_untimed", "*ports"),
    "boundary":      ("instance", "direction", "check", "slack", "start", "end"),
    "port_paths":    ("instance", "direction", "check", "count"),
    "inside":        ("instance", "check", "slack", "endpoint"),
    "port_side":     ("instance", "direction", "clock", "ports", "registers"),
    "insertion":     ("instance", "side", "clock", "count", "early", "late", "least", "most"),
    "skew":          ("instance", "direction", "clock", "pairs", "least", "most", "mean", "setup", "hold",
                      "launch", "capture"),
    "end":           (),
}


class Session:
    def __init__(self, path):
        self.path = Path(path)
        self.name = self.path.name.removesuffix(".record")
        self.lines = {kind: [] for kind in KINDS}
        self.failures = {}
        self.parse()

    def fail(self, key, message):
        self.failures.setdefault(key, message)

    def parse(self):
        if not self.path.exists():
            self.fail("record", f"{self.path} does not exist")
            return
        for number, text in enumerate(self.path.read_text().splitlines(), 1):
            words = text.split()
            if not words:
                continue
            kind, values = words[0], words[1:]
            fields = KINDS.get(kind)
            if fields is None:
                self.fail(f"unparsed {number}", f"{self.path}:{number}: unparsed line '{text}'")
                continue
            fixed = [name for name in fields if not name.startswith("*")]
            rest = [name[1:] for name in fields if name.startswith("*")]
            if len(values) < len(fixed) or (not rest and len(values) != len(fixed)):
                self.fail(f"unparsed {number}", f"{self.path}:{number}: unparsed line '{text}'")
                continue
            entry = dict(zip(fixed, values))
            if rest:
                entry[rest[0]] = " ".join(values[len(fixed):])
            self.lines[kind].append(entry)


def number(text):
    return None if text in ("-", "none") else float(text)


# -----------------------------------------------------------------------------
# Judgement
# -----------------------------------------------------------------------------
def judge(session, partitions):
    lines = session.lines
    if not lines["end"]:
        session.fail("incomplete", f"{session.path} ends before its last section")
    if not lines["session"]:
        session.fail("incomplete", f"{session.path} names no corner and mode")
        return

    instances = lines["instances"][0]["names"].split() if lines["instances"] else []
    if len(instances) != partitions:
        session.fail("instances", f"{len(instances)} partition instances linked, not {partitions}")

    spefs = {line["words"].split()[1] for line in lines["input"] if line["words"].startswith("part_spef ")}
    for instance in instances:
        if instance not in spefs:
            session.fail(f"annotation {instance}", f"{instance}: no SPEF read")

    # Parasitics
    scopes = {line["scope"]: line for line in lines["annotation"]}
    for scope in ["top"] + instances:
        line = scopes.get(scope)
        if line is None:
            session.fail(f"annotation {scope}", f"{scope}: no annotation count")
        elif int(line["count"]) > 0:
            session.fail(f"annotation {scope}",
                         f"{scope}: {line['count']} drivers without parasitics ({line['names']} ...)")

    # Slack of the whole design
    checks = {line["check"]: line for line in lines["slack"]}
    for check in ("setup", "hold"):
        line = checks.get(check)
        if line is None:
            session.fail(f"slack {check}", f"no {check} slack")
        elif float(line["worst"]) < 0:
            session.fail(f"slack {check}",
                         f"{check}: worst slack {line['worst']} ps, total negative slack {line['total']} ps")

    # Paths across each boundary
    for instance in instances:
        for direction in ("in", "out"):
            for check in ("setup", "hold"):
                found = [line for line in lines["boundary"]
                         if (line["instance"], line["direction"], line["check"]) == (instance, direction, check)]
                if not found:
                    session.fail(f"boundary {instance} {direction} {check}",
                                 f"{instance} {direction}: no {check} paths across the boundary")
                    continue
                slack = number(found[0]["slack"])
                if slack is None:
                    session.fail(f"boundary {instance} {direction} {check}",
                                 f"{instance} {direction}: no {check} path across the boundary")
                elif slack < 0:
                    session.fail(f"boundary {instance} {direction} {check}",
                                 f"{instance} {direction}: {check} slack {slack:.1f} ps from "
                                 f"{found[0]['start']} to {found[0]['end']}")

    # Paths inside each instance
    for instance in instances:
        for check in ("setup", "hold"):
            found = [line for line in lines["inside"] if (line["instance"], line["check"]) == (instance, check)]
            slack = number(found[0]["slack"]) if found else None
            if slack is None:
                session.fail(f"inside {instance} {check}", f"{instance}: no {check} check inside the partition")
            elif slack < 0:
                session.fail(f"inside {instance} {check}",
                             f"{instance}: {check} slack {slack:.1f} ps inside the partition, at {found[0]['endpoint']}")

    # Budgets
    groups = None
    for instance in instances:
        rows = [line for line in lines["budget"] if line["instance"] == instance]
        keys = sorted((row["direction"], row["side"], row["clock"], row["budget"], row["ports"]) for row in rows)
        if not rows:
            session.fail(f"budget {instance}", f"{instance}: no budget rows")
            continue
        if groups is None:
            groups = keys
        elif keys != groups:
            session.fail(f"budget {instance} groups", f"{instance}: budget groups differ from {instances[0]}")
        for row in rows:
            key = f"budget {instance} {row['direction']} {row['side']} {row['ports']}"
            seen, budget = number(row["seen"]), float(row["budget"])
            if int(row["untimed"]) > 0:
                session.fail(key + " untimed", f"{instance} {row['ports']}: {row['untimed']} pins have no "
                             f"{row['side']} timing and are not constant, {row['first_untimed']} the first")
            if int(row["open"]) > 0:
                session.fail(key + " open", f"{instance} {row['ports']}: {row['open']} pins reach nothing "
                             "inside the partition")
            if seen is None:
                continue
            missed = seen > budget if row["side"] == "max" else seen < budget
            if missed:
                session.fail(key, f"{instance} {row['direction']} {row['ports']}: {row['side']} {seen:.1f} ps "
                             f"against the budget of {budget:.0f} ps, at {row['worst_pin']}")
    for line in lines["unbudgeted"]:
        if int(line["unexplained"]) > 0:
            session.fail(f"budget {line['instance']} unbudgeted",
                         f"{line['instance']}: pins with neither budget, clock nor constant: {line['names']}")

    # Port registers and their skew
    corner = lines["session"][0]["corner"]
    insertion_limit = INSERTION_LIMITS.get(corner)
    for instance in instances:
        for side in ("outside", "inside"):
            if not any(line["instance"] == instance and line["side"] == side for line in lines["insertion"]):
                session.fail(f"insertion {instance} {side}", f"{instance}: no {side} port registers found")
        for row in lines["insertion"]:
            if row["instance"] != instance or insertion_limit is None:
                continue
            if float(row["most"]) > insertion_limit:
                session.fail(f"insertion {instance} {row['side']} {row['clock']}",
                             f"{instance} {row['side']} {row['clock']}: clock arrives at up to {row['most']} ps at "
                             f"the port registers, against {insertion_limit:.0f} ps")
        for clock, sides in clock_sides(session, instance).items():
            skew = side_skew(sides)
            apart = [line for line in lines["port_side"] if (line["instance"], line["clock"]) == (instance, clock)]
            if skew is None and not apart:
                session.fail(f"skew {instance} {clock} sides",
                             f"{instance} {clock}: port registers on one side only, and no tile port on the other")
            elif skew is not None and abs(skew) > SKEW_LIMIT:
                session.fail(f"skew {instance} {clock} means",
                             f"{instance} {clock}: mean late arrival inside less outside is {skew:.1f} ps, "
                             f"against {SKEW_LIMIT:.0f} ps")
        for direction in ("in", "out"):
            rows = [line for line in lines["skew"] if (line["instance"], line["direction"]) == (instance, direction)]
            if not rows:
                session.fail(f"skew {instance} {direction}", f"{instance} {direction}: no register pairs found")
            for row in rows:
                for check in ("setup", "hold"):
                    slack = number(row[check])
                    if slack is not None and slack < 0:
                        session.fail(f"skew {instance} {direction} {row['clock']} {check}",
                                     f"{instance} {direction} {row['clock']}: skew {row['least']} to "
                                     f"{row['most']} ps leaves {check} slack {slack:.1f} ps")
                widest = pair_skew(row)
                if ">" not in row["clock"] and abs(widest) > SKEW_LIMIT:
                    session.fail(f"skew {instance} {direction} {row['clock']} pairs",
                                 f"{instance} {direction} {row['clock']}: pair skew {widest:.1f} ps from "
                                 f"{row['launch']} to {row['capture']}, against {SKEW_LIMIT:.0f} ps")


def clock_sides(session, instance):
    """Insertion rows of an instance by clock and side."""
    found = {}
    for row in session.lines["insertion"]:
        if row["instance"] == instance:
            found.setdefault(row["clock"], {})[row["side"]] = row
    return found


def side_skew(sides):
    if "inside" not in sides or "outside" not in sides:
        return None
    return float(sides["inside"]["late"]) - float(sides["outside"]["late"])


def pair_skew(row):
    least, most = float(row["least"]), float(row["most"])
    return least if abs(least) > abs(most) else most


def limit_keys(value, path=""):
    if isinstance(value, dict):
        for key, item in value.items():
            yield from limit_keys(item, f"{path}.{key}" if path else key)
    elif isinstance(value, list):
        for index, item in enumerate(value):
            yield from limit_keys(item, f"{path}[{index}]")
    else:
        yield path, value


def skew_limits(files):
    """Clock skew and latency limits that bind port registers, if any stand."""
    found, problems = [], []
    for name in files:
        path = Path(name)
        if not path.exists():
            problems.append(f"{name} does not exist")
            continue
        data = tomllib.loads(path.read_text())
        for key, value in limit_keys(data):
            if re.search(r"skew|insertion|clock_latency", f"{key} {value}"):
                found.append(f"{name}: {key} = {value}")
    return found, problems


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
def table(head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    line = "  ".join("-" * width for width in widths)
    text = [line, "  ".join(str(cell).ljust(width) for cell, width in zip(head, widths)), line]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    text.append(line)
    return text


def budget_rows(session, instance):
    rows = {}
    for row in session.lines["budget"]:
        if row["instance"] != instance:
            continue
        group = rows.setdefault((row["direction"], row["clock"], row["ports"]), {})
        group[row["side"]] = row
    result = []
    for (direction, clock, ports), sides in sorted(rows.items()):
        cells = [ports, direction, clock]
        verdicts = []
        for side in ("max", "min"):
            row = sides.get(side)
            if row is None:
                cells += ["-", "-"]
                continue
            seen = number(row["seen"])
            cells += [row["budget"], row["seen"]]
            if int(row["untimed"]) > 0:
                verdicts.append("untimed")
            elif seen is None:
                verdicts.append("constant" if int(row["constant"]) == int(row["pins"]) else "no path")
            elif (seen > float(row["budget"])) if side == "max" else (seen < float(row["budget"])):
                verdicts.append("missed")
            else:
                verdicts.append("met")
        pins = max(int(row["pins"]) for row in sides.values())
        aside = []
        for kind in ("constant", "unloaded", "untimed", "open"):
            count = max(int(row[kind]) for row in sides.values())
            if count:
                aside.append(f"{count} {kind}")
        verdict = next((word for word in ("untimed", "missed", "met", "constant", "no path") if word in verdicts), "-")
        result.append(cells + [pins, ", ".join(aside) or "-", verdict])
    return result


def clock_faults(session):
    return sum(1 for key in session.failures if key.split()[0] in ("insertion", "skew"))


def clock_rows(session, instance, insertion_limit):
    """Arrival rows of one instance, with the insertion verdict of each."""
    rows = []
    for clock, sides in sorted(clock_sides(session, instance).items()):
        for side in ("inside", "outside"):
            row = sides.get(side)
            if row is None:
                continue
            if insertion_limit is None:
                verdict = "-"
            else:
                verdict = "missed" if float(row["most"]) > insertion_limit else "met"
            rows.append([instance, clock, side, row["count"], row["early"], row["least"], row["late"], row["most"],
                         verdict])
    return rows


def skew_rows(session, instance):
    """Skew of the two sides of one instance, by clock."""
    lines = session.lines
    rows = []
    for clock, sides in sorted(clock_sides(session, instance).items()):
        skew = side_skew(sides)
        cells = [instance, clock, "-" if skew is None else f"{skew:.1f}"]
        widest = []
        for direction in ("in", "out"):
            found = [row for row in lines["skew"] if (row["instance"], row["direction"], row["clock"])
                     == (instance, direction, clock)]
            widest += [pair_skew(row) for row in found]
            cells.append(f"{pair_skew(found[0]):.1f}" if found else "-")
        for direction in ("in", "out"):
            found = [row for row in lines["port_side"] if (row["instance"], row["direction"], row["clock"])
                     == (instance, direction, clock)]
            cells.append(found[0]["ports"] if found else "0")
        judged = ([] if skew is None else [skew]) + widest
        if not judged:
            verdict = "apart" if any(cell != "0" for cell in cells[-2:]) else "one side"
        else:
            verdict = "missed" if max(abs(value) for value in judged) > SKEW_LIMIT else "met"
        rows.append(cells + [verdict])
    return rows


def report(sessions, limits, limit_problems):
    text = ["Flat timing of gpb_tile across its partition instances", ""]
    text.append("1 Sessions")
    text.append("")
    text.append("Each session times one corner and mode with every partition instance read from its netlist and")
    text.append("parasitics. Slacks are in ps.")
    rows = []
    for session in sessions:
        checks = {line["check"]: line for line in session.lines["slack"]}
        missed = sum(1 for key in session.failures if key.startswith("budget "))
        rows.append([session.name,
                     checks.get("setup", {}).get("worst", "-"), checks.get("setup", {}).get("total", "-"),
                     checks.get("hold", {}).get("worst", "-"), checks.get("hold", {}).get("total", "-"),
                     missed, clock_faults(session), "FAIL" if session.failures else "PASS"])
    text += table(["Session", "Setup WNS", "Setup TNS", "Hold WNS", "Hold TNS", "Budget faults", "Clock faults",
                   "Result"], rows)
    text.append("")
    if limits:
        text.append("Skew or latency limits stand in the sign-off limits, which this check does not apply:")
        text += [f"  {item}" for item in limits]
    text += [f"  {problem}" for problem in limit_problems]

    text += ["", "2 Clock at the port registers", ""]
    text.append("The port registers of a partition instance are those that its inputs reach and those that drive")
    text.append("its outputs, on register-to-register paths. Their far side holds the registers of the top or of")
    text.append("another instance. The skew of the means is the mean late arrival inside less that outside, and the")
    text.append("pair skew the widest of the hop's register pairs, capture less launch, each midway between its")
    text.append("early and late arrival. Both are held to the skew limit in every session, and the latest arrival")
    text.append("on either side to the insertion limit of the corner. Pins whose far side is a tile port are")
    text.append("counted apart and not judged. The worst figures of each session are given below (ps).")
    rows = []
    for session in sessions:
        corner = session.lines["session"][0]["corner"] if session.lines["session"] else "-"
        insertion_limit = INSERTION_LIMITS.get(corner)
        instances = session.lines["instances"][0]["names"].split() if session.lines["instances"] else []
        means, pairs, late = (None, "-"), (None, "-"), (None, "-")
        for instance in instances:
            for clock, sides in clock_sides(session, instance).items():
                skew = side_skew(sides)
                if skew is not None and (means[0] is None or abs(skew) > abs(means[0])):
                    means = (skew, f"{instance} {clock}")
                for side, row in sides.items():
                    if late[0] is None or float(row["most"]) > late[0]:
                        late = (float(row["most"]), f"{instance} {side} {clock}")
            for row in session.lines["skew"]:
                if row["instance"] == instance and ">" not in row["clock"]:
                    widest = pair_skew(row)
                    if pairs[0] is None or abs(widest) > abs(pairs[0]):
                        pairs = (widest, f"{instance} {row['direction']} {row['clock']}")
        apart = sum(int(row["ports"]) for row in session.lines["port_side"])
        rows.append([session.name,
                     "-" if means[0] is None else f"{means[0]:.1f}", means[1],
                     "-" if pairs[0] is None else f"{pairs[0]:.1f}", pairs[1],
                     "-" if late[0] is None else f"{late[0]:.1f}", late[1],
                     "-" if insertion_limit is None else f"{insertion_limit:.0f}",
                     apart, clock_faults(session)])
    text += table(["Session", "Skew of means", "At", "Pair skew", "At", "Latest arrival", "At", "Insertion limit",
                   "Tile ports", "Faults"], rows)
    text.append(f"The skew limit is {SKEW_LIMIT:.0f} ps. Sessions without an insertion limit report the arrivals only.")

    for index, session in enumerate(sessions, 3):
        text += ["", f"{index} {session.name}", ""]
        for line in session.lines["input"]:
            text.append(f"  {line['words']}")
        text.append("")

        text.append("Drivers without parasitics, by scope:")
        text += table(["Scope", "Drivers", "First of them"],
                      [[line["scope"], line["count"], line["names"] or "-"] for line in session.lines["annotation"]])
        text.append("")

        text.append("Mean clock arrival at the registers (ps), against which each partition's budgets count:")
        text += table(["Scope", "Clock", "Registers", "Early", "Late"],
                      [[line["scope"], line["clock"], line["count"], line["early"], line["late"]]
                       for line in session.lines["mean"]])
        text.append("")

        text.append("Worst paths across each partition boundary (ps), with the count of paths that start or end at")
        text.append("a port of the tile and so have no register on the far side:")
        ports = {(line["instance"], line["direction"], line["check"]): line["count"] for line in session.lines["port_paths"]}
        text += table(["Instance", "Pins", "Check", "Slack", "Startpoint", "Endpoint", "Port paths"],
                      [[line["instance"], line["direction"], line["check"], line["slack"], line["start"], line["end"],
                        ports.get((line["instance"], line["direction"], line["check"]), "-")]
                       for line in session.lines["boundary"]])
        text.append("")

        text.append("Worst slack inside each instance (ps), at endpoints that no partition input reaches straight:")
        text += table(["Instance", "Check", "Slack", "Endpoint"],
                      [[line["instance"], line["check"], line["slack"], line["endpoint"]]
                       for line in session.lines["inside"]])
        text.append("")

        instances = session.lines["instances"][0]["names"].split() if session.lines["instances"] else []
        for instance in instances:
            text.append(f"Budgets of {instance} (ps), the external delay of each port group in the partition's")
            text.append("constraints against the delay that the flat design leaves it:")
            text += table(["Port group", "Pins", "Clock", "Budget max", "Seen max", "Budget min", "Seen min",
                           "Count", "Not timed", "Result"], budget_rows(session, instance))
            text.append("")

        corner = session.lines["session"][0]["corner"] if session.lines["session"] else "-"
        insertion_limit = INSERTION_LIMITS.get(corner)
        text.append("Clock arrival at the port registers of each instance (ps), inside the partition and on the far")
        text.append("side, early and late:")
        text += table(["Instance", "Clock", "Side", "Registers", "Early mean", "Earliest", "Late mean", "Latest",
                       "Insertion"],
                      [row for instance in instances for row in clock_rows(session, instance, insertion_limit)])
        text.append("")

        text.append("Skew between the two sides of each instance (ps), of the means and of the widest pair of each")
        text.append("direction, with the pins whose far side is a tile port:")
        text += table(["Instance", "Clock", "Skew of means", "Pair skew in", "Pair skew out", "Tile ports in",
                       "Tile ports out", "Skew"],
                      [row for instance in instances for row in skew_rows(session, instance)])
        text.append("")

        text.append("Skew of each hop's register pairs (ps), capture less launch, each midway between its early and")
        text.append("late arrival, with the worst slack of the pairs and the pair of the widest skew:")
        text += table(["Instance", "Pins", "Clock", "Pairs", "Least", "Most", "Mean", "Setup", "Hold",
                       "Widest launch", "Widest capture"],
                      [[line["instance"], line["direction"], line["clock"], line["pairs"], line["least"],
                        line["most"], line["mean"], line["setup"], line["hold"], line["launch"], line["capture"]]
                       for line in session.lines["skew"]])

    failures = [(session.name, message) for session in sessions for message in session.failures.values()]
    text.append("")
    text += [f"FAIL {name}: {message}" for name, message in failures]
    text.append("flat timing: " + ("FAIL" if failures or limits or limit_problems else "PASS"))
    return text


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Judge flat timing records")
    parser.add_argument("records", nargs="+")
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--report")
    parser.add_argument("--refusal", help="a failure to expect, as a word of its key")
    parser.add_argument("--baseline", help="the record of the same session on the true inputs")
    args = parser.parse_args()

    sessions = [Session(path) for path in args.records]
    for session in sessions:
        judge(session, args.partitions)

    if args.refusal:
        if not args.baseline or len(sessions) != 1:
            parser.error("--refusal takes --baseline and one record")
        baseline = Session(args.baseline)
        judge(baseline, args.partitions)
        bad = sessions[0]
        wanted = set(args.refusal.split())
        new = [key for key in bad.failures if wanted <= set(key.split()) and key not in baseline.failures]
        for key in new:
            print(f"FAIL {bad.name}: {bad.failures[key]}")
        if not new:
            print(f"flat timing: {bad.path} shows no failure of '{args.refusal}' beyond those of {baseline.path}")
            return 1
        print(f"flat timing refused {bad.path} on {len(new)} new faults of '{args.refusal}', as it must")
        return 0

    limits, limit_problems = skew_limits(LIMIT_FILES)
    text = report(sessions, limits, limit_problems)
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if text[-1].endswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
