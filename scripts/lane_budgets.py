#!/usr/bin/env python3
"""Table of the lane port budgets: first set, revised set and flat timing.

Each row is one lane_inputs or lane_outputs line of the lane's functional
constraints. The late delays that flat timing measured come from the slow
corner and the early ones from the fast corner, each as the worst of the
placed contexts, with the margin left against the revised budget.

Usage: scripts/lane_budgets.py --sdc SDC --late SLOW_TSV --early FAST_TSV [--out FILE]
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

SCRIPT = "scripts/lane_budgets.py"
HEADER = ["lane", "port", "direction", "late_ns", "early_ns"]


class BudgetError(Exception):
    pass


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def tcl_words(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise BudgetError(f"unbalanced braces in {text!r}")
        text = text[1:-1]
    words = text.split()
    if not words:
        raise BudgetError("a budget line names no port")
    return words


def port_pattern(word):
    return re.compile("".join(".*" if char == "*" else re.escape(char) for char in word) + r"\Z")


def read_constraints(path):
    text = Path(path).read_text()

    # The first set is stated in the comment above the revised lines.
    first = re.search(r"first set gave every port ([0-9.]+) ns late", text)
    if not first:
        raise BudgetError(f"{path}: no comment giving the first set's late budget")
    comments = " ".join(line.lstrip("# ").strip() for line in text.splitlines() if line.lstrip().startswith("#"))
    if not re.search(r"early budgets .*? stay as they were", comments):
        raise BudgetError(f"{path}: no comment saying that the early budgets kept the first set's values")

    early = {}
    for name, direction in (("lane_inputs", "input"), ("lane_outputs", "output")):
        body = re.search(r"^proc " + name + r" \{[^}]*\} \{\n(.*?)^\}", text, re.M | re.S)
        if not body:
            raise BudgetError(f"{path}: no proc {name}")
        minimum = re.findall(r"-min\s+(-?[0-9.]+)", body.group(1))
        if len(minimum) != 1:
            raise BudgetError(f"{path}: proc {name} has {len(minimum)} minimum delays, not one")
        early[direction] = float(minimum[0])

    lines = []
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"\s*(lane_inputs|lane_outputs)\s+(\S+)\s+(.+?)\s*$", line)
        if not match:
            continue
        try:
            late = float(match.group(2))
        except ValueError:
            raise BudgetError(f"{path}:{number}: budget {match.group(2)!r} is not a number") from None
        direction = "input" if match.group(1) == "lane_inputs" else "output"
        words = tcl_words(match.group(3))
        lines.append({
            "number": number,
            "direction": direction,
            "words": words,
            "patterns": [port_pattern(word) for word in words],
            "late": late,
            "early": early[direction],
        })
    if not lines:
        raise BudgetError(f"{path}: no lane_inputs or lane_outputs lines")
    return float(first.group(1)), lines


def read_delays(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BudgetError(f"{path}: header {header} is not {HEADER}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or fields[2] not in ("input", "output"):
                raise BudgetError(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                late, early = float(fields[3]), float(fields[4])
            except ValueError:
                raise BudgetError(f"{path}:{number}: delays {fields[3:]} are not numbers") from None
            rows.append({"lane": fields[0], "port": fields[1], "direction": fields[2], "late": late, "early": early})
    if not rows:
        raise BudgetError(f"{path}: no port delays")
    return rows


def assign(lines, rows, path):
    """Give every measured port to exactly one budget line."""
    for line in lines:
        line.setdefault("rows", {})[path] = []
    for row in rows:
        found = [line for line in lines if any(pattern.match(row["port"]) for pattern in line["patterns"])]
        if len(found) != 1:
            raise BudgetError(f"{path}: port {row['port']} of {row['lane']} matches {len(found)} budget lines, not one")
        line = found[0]
        if line["direction"] != row["direction"]:
            raise BudgetError(f"{path}: port {row['port']} is an {row['direction']}, budgeted as an {line['direction']}")
        line["rows"][path].append(row)
    contexts = sorted({row["lane"] for row in rows})
    for line in lines:
        seen = {row["lane"] for row in line["rows"][path]}
        if seen != set(contexts):
            missing = ", ".join(sorted(set(contexts) - seen))
            raise BudgetError(f"{path}: no delay for {' '.join(line['words'])} in {missing}")
    return contexts


def worst(rows, key, latest):
    value = (max if latest else min)(row[key] for row in rows)
    return value, min(row["lane"] for row in rows if row[key] == value)


def count_words(count):
    return {1: "one", 2: "two", 3: "three", 4: "four"}.get(count, str(count))


def rst_table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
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


def build(sdc, late_path, early_path):
    first, lines = read_constraints(sdc)
    contexts = assign(lines, read_delays(late_path), "late")
    early_contexts = assign(lines, read_delays(early_path), "early")
    if contexts != early_contexts:
        raise BudgetError(f"the slow corner has contexts {contexts} and the fast one {early_contexts}")

    body = []
    least_late = least_early = None
    for line in lines:
        late_value, late_lane = worst(line["rows"]["late"], "late", True)
        late_margin = line["late"] - late_value
        if line["direction"] == "input":
            early_value, early_lane = worst(line["rows"]["early"], "early", False)
            early_margin = early_value - line["early"]
        else:
            early_value, early_lane = worst(line["rows"]["early"], "early", True)
            early_margin = line["early"] - early_value
        ports = ", ".join(f"``{word}``" for word in line["words"])
        body.append([
            ports,
            "in" if line["direction"] == "input" else "out",
            fixed(first),
            fixed(line['late']),
            signed(line["late"] - first),
            fixed(late_value),
            late_lane,
            signed(late_margin) + ("" if late_margin >= 0 else " miss"),
            fixed(line['early']),
            fixed(early_value),
            early_lane,
            signed(early_margin) + ("" if early_margin >= 0 else " miss"),
        ])
        name = " ".join(line["words"])
        if least_late is None or late_margin < least_late[0]:
            least_late = (late_margin, name, late_lane)
        if least_early is None or early_margin < least_early[0]:
            least_early = (early_margin, name, early_lane)

    header = ["ports", "dir", "first", "revised", "moved", "flat late", "context", "margin",
              "early", "flat early", "context", "margin"]
    misses = sum(1 for row in body if row[7].endswith("miss") or row[11].endswith("miss"))
    text = [
        f".. Generated by {SCRIPT} from {Path(sdc).name}, {Path(late_path).name} (sha256 {digest(late_path)})",
        f".. and {Path(early_path).name} (sha256 {digest(early_path)}); edit the script or its inputs, not this file.",
        "",
        "Lane port budgets",
        "=================",
        "",
        "Each row is one ``lane_inputs`` or ``lane_outputs`` line of the lane's",
        "functional constraints, in ns from the mean clock arrival at the lane's",
        f"registers. The late budget moved from the first set's {fixed(first)} ns to the",
        "revised one, and the early budget (minimum delay) kept its first value.",
        f"The flat columns give the worst of the {count_words(len(contexts))} placed contexts in flat",
        "timing, late at the slow corner and early at the fast one, and the margin",
        "that the revised budget leaves. For an input the late figure is its",
        "arrival at the lane pin and the early figure its earliest change. For an",
        "output the late figure is the time the top needs after the pin and the",
        "early figure the time until which the top needs it held.",
        "",
    ]
    text += rst_table(header, body)
    text += [
        "",
        f"Least late margin {fixed(least_late[0])} ns ({least_late[1]}, {least_late[2]}). Least early margin "
        f"{fixed(least_early[0])} ns ({least_early[1]}, {least_early[2]}). Lines that miss their budget: {misses}.",
    ]
    return "\n".join(text) + "\n", misses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--late", required=True, help="port delays of the slow corner")
    parser.add_argument("--early", required=True, help="port delays of the fast corner")
    parser.add_argument("--out", help="file to write; standard output if left out")
    options = parser.parse_args()

    try:
        table, misses = build(options.sdc, options.late, options.early)
    except (OSError, BudgetError) as error:
        print(f"lane_budgets: FAIL: {error}", file=sys.stderr)
        return 1

    if options.out:
        Path(options.out).write_text(table)
    else:
        sys.stdout.write(table)
    if options.out:
        print(f"lane_budgets: {options.out}, {misses} budget lines missed in flat timing")
    if misses:
        print(f"lane_budgets: FAIL: {misses} budget lines missed in flat timing", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
