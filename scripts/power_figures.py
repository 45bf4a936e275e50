#!/usr/bin/env python3
"""Power figures of the sign-off power runs, as a short text for the hand-off.

Usage: scripts/power_figures.py LABEL=REPORT.json [LABEL=REPORT.json ...]
"""

import json
import re
import sys
from pathlib import Path

FIGURES = [
    ("power_mw", "total"),
    ("macro_power_mw", "macros"),
    ("clock_power_mw", "clock"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational"),
    ("leakage_power_mw", "leakage"),
]


class PowerError(Exception):
    pass


def read_run(label, path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise PowerError(f"{path}: {error}") from None
    check = report.get("checks", {}).get("power")
    if not check:
        raise PowerError(f"{path}: the run has no power check")
    if check.get("status") != "pass":
        raise PowerError(f"{path}: the power check says {check.get('status')!r}, not pass")
    figures = report.get("figures", {})
    missing = [name for name, _ in FIGURES + [("workload_ns", "")] if name not in figures]
    if missing:
        raise PowerError(f"{path}: no {', '.join(missing)} in the report")
    totals = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    corner = re.search(r"\bcorner (\S+)", totals[0]) if totals else None
    if not corner:
        raise PowerError(f"{path}: the power check's total names no corner")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
    return {
        "label": label,
        "folder": Path(path).parent.name,
        "design": report.get("name", "?"),
        "figures": figures,
        "cells": cells,
        "corner": corner.group(1),
        "notes": check.get("notes", []),
    }


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    runs = []
    try:
        for argument in sys.argv[1:]:
            label, separator, path = argument.partition("=")
            if not separator or not label or not path:
                raise PowerError(f"argument {argument!r} is not LABEL=REPORT.json")
            runs.append(read_run(label, path))
    except PowerError as error:
        print(f"power_figures: FAIL: {error}", file=sys.stderr)
        return 1

    names = ["run", "design", "sign-off folder", "corner", "interval ns"] + [title for _, title in FIGURES] + ["cells"]
    rows = []
    for run in runs:
        figures = run["figures"]
        rows.append([run["label"], run["design"], run["folder"], run["corner"], f"{figures['workload_ns']:.0f}"]
                    + [f"{figures[name]:.3f}" for name, _ in FIGURES] + [f"{run['cells']:.3f}"])
    widths = [max(len(row[column]) for row in [names] + rows) for column in range(len(names))]
    print("Power of the sign-off power runs in mW. Standard-cell power (cells) is the")
    print("total less macros and pads.")
    print()
    for row in [names] + rows:
        print("  ".join(cell.ljust(width) if column < 4 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    for run in runs:
        if run["notes"]:
            print()
            print(f"Notes of {run['label']}:")
            for note in run["notes"]:
                print(f"  {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
