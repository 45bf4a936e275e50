#!/usr/bin/env python3
"""Table of the lane port budgets of one mode: release 1.4's set, the revised set and flat timing."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SCRIPT = "scripts/lane_budgets.py"
HEADER = ["lane", "port", "direction", "late_ns", "early_ns"]
CONTEXTS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PREVIOUS_RELEASE = "1.4"
GRADES = "constraints/grades.tcl"

COMMANDS = {"lane_inputs": "input", "lane_outputs": "output"}
SCAN_COMMANDS = {"lane_scan_inputs": "input", "lane_scan_outputs": "output"}
SCAN_MAXIMUM = "[expr {$scan_port_budget + $share}]"
HALF_PERIOD = "[expr {$core_period / 2.0}]"
NUMBER = re.compile(r"-?[0-9]+(\.[0-9]+)?\Z")
PORT = re.compile(r"[A-Za-z_][A-Za-z0-9_]*(\[(\*|[0-9]+)\])?\Z")
TCL_LINE = re.compile(r"(\s*(\{[^{}]*\}|[^\s{}\\;$\"]+))*\s*\Z")
TCL_WORD = re.compile(r"\{[^{}]*\}|[^\s{}]+")


class BudgetError(Exception):
    pass


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def port_pattern(word):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in word) + r"\Z")


# Budget procs
#
# Release 1.4's procs take a late delay and hold one fixed minimum delay per
# direction. The revised procs take both delays from each line, or in shift
# one fixed late delay per direction and the early one from each line. The
# scan procs add a line's share to the top's scan port budget.

def grade_period(grade):
    match = re.search(r"set sic_grade_periods \{([^}]*)\}", Path(GRADES).read_text())
    if not match:
        raise BudgetError(f"{GRADES}: no grade table")
    words = match.group(1).split()
    periods = dict(zip(words[0::2], words[1::2]))
    if grade not in periods or len(words) % 2:
        raise BudgetError(f"{GRADES}: no period for grade {grade}")
    return float(periods[grade])


def proc_body(path, text, name, arguments):
    bodies = re.findall(r"^proc " + name + r" \{([^}]*)\} \{\n(.*?)^\}", text, re.M | re.S)
    if len(bodies) != 1:
        raise BudgetError(f"{path}: {len(bodies)} definitions of proc {name}, not one")
    found, body = bodies[0]
    if found.split() != arguments.split():
        raise BudgetError(f"{path}: proc {name} takes {{{found}}}, not {{{arguments}}}")
    return body


def read_procs(path, text, previous, grade):
    procs = {"early": {}, "late": {}, "scan": None}
    arguments = "late ports" if previous else "late early ports"
    for name, direction in COMMANDS.items():
        body = proc_body(path, text, name, arguments)
        maximum = re.findall(r"-max\s+(\S+)", body)
        if previous and maximum != ["$late"]:
            raise BudgetError(f"{path}: proc {name} has maximum delays {maximum}, not $late alone")
        if not previous:
            if len(maximum) != 1 or not (maximum[0] == "$late" or NUMBER.match(maximum[0])):
                raise BudgetError(f"{path}: proc {name} has maximum delays {maximum}, not $late or one number")
            if maximum[0] != "$late":
                procs["late"][direction] = float(maximum[0])

        minimum = re.findall(r"-min\s+(\S+)", body)
        if previous:
            if len(minimum) != 1 or not NUMBER.match(minimum[0]):
                raise BudgetError(f"{path}: proc {name} has minimum delays {minimum}, not one number")
            procs["early"][direction] = float(minimum[0])
        elif minimum != ["$early"]:
            raise BudgetError(f"{path}: proc {name} has minimum delays {minimum}, not $early alone")
    if previous:
        return procs

    for name in SCAN_COMMANDS:
        body = proc_body(path, text, name, "share early ports")
        if re.findall(r"-max\s+(\[[^]]*\]|\S+)", body) != [SCAN_MAXIMUM]:
            raise BudgetError(f"{path}: proc {name} does not take {SCAN_MAXIMUM} as its maximum delay")
        if re.findall(r"-min\s+(\S+)", body) != ["$early"]:
            raise BudgetError(f"{path}: proc {name} has no minimum delay of $early alone")
    budgets = re.findall(r"^set scan_port_budget (.*\S)\s*$", text, re.M)
    if len(budgets) != 1:
        raise BudgetError(f"{path}: {len(budgets)} settings of scan_port_budget, not one")
    if NUMBER.match(budgets[0]):
        procs["scan"] = float(budgets[0])
    elif budgets[0] == HALF_PERIOD:
        if grade is None:
            raise BudgetError(f"{path}: its scan port budget is half the period, and no grade was given")
        procs["scan"] = grade_period(grade) / 2.0
    else:
        raise BudgetError(f"{path}: cannot read the scan port budget {budgets[0]!r}")
    return procs


# Budget lines

def read_line(path, number, line, previous, procs):
    form = "LATE PORTS" if previous else "SHARE EARLY PORTS" if line.split()[0] in SCAN_COMMANDS else "LATE EARLY PORTS"
    command = line.split()[0]
    problem = f"{path}:{number}: cannot read {line.strip()!r} as '{command} {form}'"
    if not TCL_LINE.match(line):
        raise BudgetError(problem)
    words = TCL_WORD.findall(line)
    if len(words) != (3 if previous else 4):
        raise BudgetError(problem)

    delays = words[1:-1]
    for word in delays:
        if not NUMBER.match(word):
            raise BudgetError(f"{problem}: {word} is not a delay in ns")
    ports = words[-1][1:-1].split() if words[-1].startswith("{") else [words[-1]]
    if not ports or not all(PORT.match(port) for port in ports):
        raise BudgetError(f"{problem}: {words[-1]} is not a list of ports")

    if command in SCAN_COMMANDS:
        direction = SCAN_COMMANDS[command]
        late = procs["scan"] + float(delays[0])
    else:
        direction = COMMANDS[command]
        late = procs["late"].get(direction, float(delays[0]))
    return {
        "file": path,
        "number": number,
        "direction": direction,
        "words": ports,
        "patterns": [port_pattern(port) for port in ports],
        "late": late,
        "early": procs["early"][direction] if previous else float(delays[1]),
    }


def budget_sources(path, text):
    """The constraint file and the project files that it sources, in order, as (path, text)."""
    sources = [(path, text)]
    for name in re.findall(r"^source\s+(\S+)\s*$", text, re.M):
        try:
            sources.append((name, Path(name).read_text()))
        except OSError as error:
            raise BudgetError(f"{path}: cannot read {name}, which it sources: {error.strerror}")
    return sources


def read_constraints(path, previous, grade=None):
    text = Path(path).read_text()
    procs = read_procs(path, text, previous, grade)
    commands = COMMANDS if previous else {**COMMANDS, **SCAN_COMMANDS}

    lines = []
    for source, source_text in budget_sources(path, text):
        for number, line in enumerate(source_text.splitlines(), 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#") or stripped.startswith("proc "):
                continue
            if stripped.split()[0] in commands:
                lines.append(read_line(source, number, line, previous, procs))
            elif re.search(r"lane_(scan_)?(inputs|outputs)", stripped):
                raise BudgetError(f"{source}:{number}: cannot read {stripped!r}, which uses a budget proc")
    if not lines:
        raise BudgetError(f"{path}: no lane_inputs or lane_outputs lines")

    seen = {}
    for line in lines:
        key = (line["direction"], tuple(line["words"]))
        if key in seen:
            raise BudgetError(f"{line['file']}:{line['number']}: {' '.join(line['words'])} is budgeted again, after line {seen[key]}")
        seen[key] = line["number"]
    return lines


def pair(lines, path, previous_lines, previous_path):
    """Give every revised line the release 1.4 line with the same ports, where there is a previous set."""
    if previous_lines is None:
        for line in lines:
            line["previous"] = None
        return
    previous = {(line["direction"], tuple(line["words"])): line for line in previous_lines}
    for line in lines:
        key = (line["direction"], tuple(line["words"]))
        # the scan ports had no budget line in release 1.4
        if key not in previous and all(word.startswith("scan_") for word in line["words"]):
            line["previous"] = None
            continue
        if key not in previous:
            raise BudgetError(f"{previous_path}: no {line['direction']} line for {' '.join(line['words'])}, "
                              f"which {line['file']}:{line['number']} budgets")
        line["previous"] = previous.pop(key)
    for line in previous.values():
        raise BudgetError(f"{previous_path}:{line['number']}: {' '.join(line['words'])} has no line in {path} or the files it sources")


# Flat port delays

def read_delays(path):
    rows = []
    seen = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BudgetError(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or fields[2] not in ("input", "output"):
                raise BudgetError(f"{path}:{number}: cannot read {line.strip()!r}")
            if not all(NUMBER.match(field) for field in fields[3:]):
                raise BudgetError(f"{path}:{number}: delays {fields[3:]} are not numbers")
            if (fields[0], fields[1]) in seen:
                raise BudgetError(f"{path}:{number}: second row for {fields[1]} of {fields[0]}")
            seen.add((fields[0], fields[1]))
            rows.append({"lane": fields[0], "port": fields[1], "direction": fields[2],
                         "late": float(fields[3]), "early": float(fields[4])})
    if not rows:
        raise BudgetError(f"{path}: no port delays")
    contexts = sorted({row["lane"] for row in rows})
    if contexts != CONTEXTS:
        raise BudgetError(f"{path}: contexts {', '.join(contexts)}, not {', '.join(CONTEXTS)}")
    return rows


def assign(lines, rows, path, corner, constant):
    """Give every measured port to exactly one budget line."""
    for line in lines:
        line.setdefault("rows", {})[corner] = []
    for row in rows:
        found = [line for line in lines if any(pattern.match(row["port"]) for pattern in line["patterns"])]
        if len(found) != 1:
            raise BudgetError(f"{path}: port {row['port']} of {row['lane']} matches {len(found)} budget lines, not one")
        line = found[0]
        if line["direction"] != row["direction"]:
            raise BudgetError(f"{path}: port {row['port']} is an {row['direction']}, budgeted as an {line['direction']}")
        line["rows"][corner].append(row)

    # every context must report the same ports of a line, and none of a line
    # whose ports the top holds constant in this mode
    for line in lines:
        name = " ".join(line["words"])
        held = all(word in constant for word in line["words"])
        if any(word in constant for word in line["words"]) and not held:
            raise BudgetError(f"{name} is one line, and only some of its ports are named constant")
        if held:
            if line["rows"][corner]:
                raise BudgetError(f"{path}: {name} is named constant but has delays")
            line.setdefault("ports", {})[corner] = set()
            continue
        ports = {lane: {row["port"] for row in line["rows"][corner] if row["lane"] == lane} for lane in CONTEXTS}
        missing = [lane for lane in CONTEXTS if not ports[lane]]
        if missing:
            raise BudgetError(f"{path}: no delay for {name} in {', '.join(missing)}")
        every = set.union(*ports.values())
        for lane in CONTEXTS:
            if ports[lane] != every:
                absent = sorted(every - ports[lane])
                raise BudgetError(f"{path}: no delay for {', '.join(absent)} in {lane}")
        line.setdefault("ports", {})[corner] = every


def worst(rows, key, latest):
    value = (max if latest else min)(row[key] for row in rows)
    return value, min(row["lane"] for row in rows if row[key] == value)


# Table

def rst_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    text.append(rule)
    return text


def fixed(value):
    # round first, so that -0.003 does not print as -0.00
    return f"{round(value, 2) + 0.0:.2f}"


def signed(value):
    return f"{round(value, 2) + 0.0:+.2f}"


def measured(value):
    return f"{round(value, 3) + 0.0:.3f}"


def margin_text(margin):
    # a miss keeps its sign even where it rounds to zero
    if margin < 0:
        return f"{margin:.3f}"
    return measured(margin)


def margin_cell(margin):
    return f"{margin:+.3f} miss" if margin < 0 else "+" + measured(margin)


def moves(lines, key):
    lines = [line for line in lines if line["previous"] is not None]
    moved = [line for line in lines if line["moves"][key] != 0]
    if not moved:
        return f"No {key} budget moved."
    largest = max(moved, key=lambda line: abs(line["moves"][key]))
    change = largest["moves"][key]
    return (f"The {key} budget moved on {len(moved)} of {len(lines)} lines, at most by {fixed(abs(change))} ns "
            f"({largest['name']}, {'up' if change > 0 else 'down'} from {fixed(largest['previous'][key])} "
            f"to {fixed(largest[key])} ns).")


def build(sdc, previous_sdc, late_path, early_path, grade, mode, constant):
    lines = read_constraints(sdc, previous=False, grade=grade)
    pair(lines, sdc, read_constraints(previous_sdc, previous=True) if previous_sdc else None, previous_sdc)
    assign(lines, read_delays(late_path), late_path, "late", constant)
    assign(lines, read_delays(early_path), early_path, "early", constant)
    held = [line for line in lines if not line["ports"]["late"]]
    lines = [line for line in lines if line["ports"]["late"]]
    for line in lines:
        if line["ports"]["late"] != line["ports"]["early"]:
            raise BudgetError(f"{late_path} and {early_path} report different ports of {' '.join(line['words'])}")

    body = []
    least = {}
    for line in lines:
        line["name"] = ", ".join(f"``{word}``" for word in line["words"])
        if line["previous"] is not None:
            line["moves"] = {key: round(line[key] - line["previous"][key], 6) for key in ("late", "early")}

        late_value, late_lane = worst(line["rows"]["late"], "late", True)
        late_margin = round(line["late"] - late_value, 6)
        if line["direction"] == "input":
            early_value, early_lane = worst(line["rows"]["early"], "early", False)
            early_margin = round(early_value - line["early"], 6)
        else:
            early_value, early_lane = worst(line["rows"]["early"], "early", True)
            early_margin = round(line["early"] - early_value, 6)
        line["misses"] = late_margin < 0 or early_margin < 0

        body.append([
            line["name"],
            "in" if line["direction"] == "input" else "out",
            fixed(line["previous"]["late"]) if line["previous"] else "none",
            fixed(line["late"]),
            signed(line["moves"]["late"]) if line["previous"] else "new",
            fixed(line["previous"]["early"]) if line["previous"] else "none",
            fixed(line["early"]),
            signed(line["moves"]["early"]) if line["previous"] else "new",
            measured(late_value),
            late_lane,
            margin_cell(late_margin),
            measured(early_value),
            early_lane,
            margin_cell(early_margin),
        ])
        for key, margin, lane in (("late", late_margin, late_lane), ("early", early_margin, early_lane)):
            if key not in least or margin < least[key][0]:
                least[key] = (margin, line["name"], lane)

    if previous_sdc:
        header = ["ports", "dir", f"{PREVIOUS_RELEASE} late", "late", "moved",
                  f"{PREVIOUS_RELEASE} early", "early", "moved"]
    else:
        header = ["ports", "dir", "late", "early"]
        body = [row[:2] + [row[3], row[6]] + row[8:] for row in body]
    header += ["flat late", "context", "margin", "flat early", "context", "margin"]
    misses = sum(1 for line in lines if line["misses"])
    inputs = [f"{Path(name).name}" for name in sorted({line['file'] for line in lines})]
    if previous_sdc:
        inputs.append(f"release {PREVIOUS_RELEASE}'s set in {Path(previous_sdc).name}")
    text = [
        f".. Generated by {SCRIPT} from {', '.join(inputs)},",
        f"   {Path(late_path).name} (sha256 {digest(late_path)}) and",
        f"   {Path(early_path).name} (sha256 {digest(early_path)}). Edit the script or its inputs, not this file.",
        "",
    ]
    if mode == "func":
        text += [
            "Lane port budgets",
            "=================",
            "",
            "Each row is one budget line of the lane's functional constraints. The",
            f"budget columns give release {PREVIOUS_RELEASE}'s set and the revised set, with the late",
            "and early delay of each line and how far each moved. Times are in ns",
            "from the mean clock arrival at the lane's registers. One set serves both",
            "speed grades. The scan lines give the top's share of a scan path beyond",
            "its scan port budget, which is half the period, so their late delays",
            f"follow the clock. This table is at {grade_period(grade):g} ns. The scan ports had no",
            f"budget line in release {PREVIOUS_RELEASE} and show none there.",
            "",
        ]
    else:
        text += [
            "Lane port budgets in scan shift",
            "===============================",
            "",
            "Each row is one budget line of the lane's scan shift constraints. The",
            "late delay is 10 ns on the functional ports and reset, and on the scan",
            "data ports the top's scan port budget of 10 ns and the top's share of",
            "the path beyond it. The early delays are the functional ones. Times are",
            "in ns from the mean clock arrival at the lane's registers.",
            "",
        ]
    text += [
        "The flat columns give the worst of the four placed contexts in flat",
        "timing, late at the slow corner and early at the fast one, and the margin",
        "that the budget leaves. A negative margin is a miss. For an input the",
        "late figure is its arrival at the lane pin and the early figure its",
        "earliest change. For an output the late figure is the time the top needs",
        "after the pin and the early figure the time until which the top needs it",
        "held. A line whose ports the top holds constant has no flat figure and no",
        "row.",
        "",
    ]
    text += rst_table(header, body)
    text += [
        "",
        f"Least late margin {margin_text(least['late'][0])} ns ({least['late'][1]}, {least['late'][2]}). "
        f"Least early margin {margin_text(least['early'][0])} ns ({least['early'][1]}, {least['early'][2]}). "
        f"Lines that miss their budget: {misses}.",
    ]
    if held:
        text += ["", "Held constant by the top in this mode, so not timed: "
                 + ", ".join(f"``{' '.join(line['words'])}``" for line in held) + "."]
    if previous_sdc:
        text += ["", moves(lines, "late"), moves(lines, "early")]
    return "\n".join(text) + "\n", misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True, help="the lane's constraints of one mode")
    parser.add_argument("--mode", required=True, choices=["func", "shift"], help="the mode of those constraints")
    parser.add_argument("--grade", help=f"speed grade in {GRADES}, for the functional scan port budget")
    parser.add_argument("--previous", help=f"release {PREVIOUS_RELEASE}'s functional constraints, to compare with")
    parser.add_argument("--constant", nargs="*", default=[], help="lane ports that the top holds constant in this mode")
    parser.add_argument("--late", required=True, help="port delays of the slow corner")
    parser.add_argument("--early", required=True, help="port delays of the fast corner")
    parser.add_argument("--out", help="file to write; standard output if left out")
    options = parser.parse_args()

    try:
        table, misses = build(options.sdc, options.previous, options.late, options.early, options.grade, options.mode, set(options.constant))
    except (OSError, BudgetError) as error:
        print(f"lane_budgets: FAIL: {error}", file=sys.stderr)
        return 1

    if options.out:
        Path(options.out).write_text(table)
        print(f"lane_budgets: {options.out}, {misses} budget lines missed in flat timing")
    else:
        sys.stdout.write(table)
    if misses:
        print(f"lane_budgets: FAIL: {misses} budget lines missed in flat timing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
