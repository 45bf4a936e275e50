#!/usr/bin/env python3
"""Worst paths of timing reports, cut out for the run record."""

import argparse
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths_of(name):
    """Every path of a report as (slack, lines)."""
    found = []
    block = None
    with open(name) as report:
        for line in report:
            line = line.rstrip("\n")
            if line.startswith("Startpoint:"):
                if block is not None:
                    sys.exit(f"path_excerpts: {name}: a path has no slack line before '{line}'")
                block = [line]
                continue
            if block is None:
                continue
            block.append(line)
            match = SLACK.match(line)
            if match:
                found.append((float(match.group(1)), block))
                block = None
            elif "slack" in line:
                sys.exit(f"path_excerpts: {name}: slack line not understood: {line.strip()}")
    if block is not None:
        sys.exit(f"path_excerpts: {name}: the last path has no slack line")
    if not found:
        sys.exit(f"path_excerpts: {name}: no path found")
    return found


def field(lines, key):
    for line in lines:
        if line.startswith(key):
            return line[len(key):].strip()
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--excerpt", nargs=4, action="append", required=True,
                        metavar=("TITLE", "REPORT", "TYPE", "SKIP"),
                        help="a title, a report, the path type (max or min) and a regular expression"
                             " of start points to pass over ('-' for none)")
    parser.add_argument("--source", required=True, help="what made the reports, for the header")
    args = parser.parse_args()

    print(f"Worst paths from {args.source}")
    print("Written by scripts/path_excerpts.py; each excerpt is the path with the least slack in its report,")
    print("as the report prints it.")
    for title, name, kind, skip in args.excerpt:
        if kind not in ("max", "min"):
            sys.exit(f"path_excerpts: path type {kind} is neither max nor min")
        paths = [(slack, lines) for slack, lines in paths_of(name) if field(lines, "Path Type:") == kind]
        if not paths:
            sys.exit(f"path_excerpts: {name}: no path of type {kind}")
        kept = [(slack, lines) for slack, lines in paths
                if skip == "-" or not re.search(skip, field(lines, "Startpoint:"))]
        if not kept:
            sys.exit(f"path_excerpts: {name}: every {kind} path starts at {skip}")
        slack, lines = min(kept, key=lambda path: path[0])
        print()
        print(f"== {title}")
        print(f"   {name}, {len(paths)} {kind} paths in the report, worst of {len(kept)}"
              + ("" if skip == "-" else f" not starting at /{skip}/"))
        print(f"   from {field(lines, 'Startpoint:')} to {field(lines, 'Endpoint:')}, slack {slack:.4f} ns")
        print()
        for line in lines:
            print(line)


if __name__ == "__main__":
    main()
