#!/usr/bin/env python3
"""Judge the figures of a flat timing run against the specification's limits."""

import argparse
import re
import sys
from pathlib import Path

# Setup and hold slack at every corner that a flat run times, and the clock
# insertion delay and skew over the registers of both levels
# (*Watzmann-SIC specification*, section "Clocks, resets, scan and idle power")
LIMITS = [
    ("setup_slack_ns", "min", 0.0),
    ("hold_slack_ns", "min", 0.0),
    ("clock_latency_max_ns", "max", 5.1),
    ("clock_skew_ns", "max", 0.8),
]

LINE = re.compile(r"([a-z0-9_]+) (-?[0-9]+(\.[0-9]+)?)\Z")


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read {line!r} as a name and a number")
        if match.group(1) in figures:
            raise ValueError(f"{path}:{number}: {match.group(1)} is given twice")
        figures[match.group(1)] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("figures", nargs="+", help="figures files of flat_timing.tcl, one per corner")
    options = parser.parse_args()

    failures = 0
    for path in options.figures:
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            print(f"flat_figures: FAIL: {error}")
            failures += 1
            continue
        for name, kind, limit in LIMITS:
            if name not in figures:
                print(f"flat_figures: FAIL: {path}: no {name}")
                failures += 1
                continue
            value = figures[name]
            held = value >= limit if kind == "min" else value <= limit
            bound = "at least" if kind == "min" else "at most"
            print(f"flat_figures: {'pass' if held else 'FAIL'}: {path}: {name} {value:.3f}, {bound} {limit:.3f}")
            failures += not held

    print(f"flat_figures: {failures} failures in {len(options.figures)} files")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
