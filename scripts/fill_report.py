#!/usr/bin/env python3
"""Decap, fill and antenna diodes of a routed level.

Counts the decap, plain fill and diode cells in a final DEF, and gives the
decap's area, its share of the filler area and its capacitance at each
corner from the measured table (make decap-cap). Fails on a DEF that it
can't read, a cell missing from the LEF or the table, or a level with no
decap.
"""

import argparse
import csv
import fnmatch
import sys

from layout_files import def_components, lef_areas

DECAP = "sg13g2_decap_*"
FILL = "sg13g2_fill_*"
DIODE = "sg13g2_antennanp"


def fail(message):
    sys.exit(f"fill_report: FAIL: {message}")


def read_masters(def_path):
    counts = {}
    for instance, master in def_components(def_path, "fill_report"):
        counts[master] = counts.get(master, 0) + 1
    return counts


def read_capacitance(table):
    values = {}
    with open(table) as text:
        rows = csv.DictReader((line for line in text if not line.startswith("#")), delimiter="\t")
        for row in rows:
            values[(row["cell"], row["corner"])] = float(row["capacitance_ff"])
    if not values:
        fail(f"{table} holds no capacitance")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--capacitance", required=True, help="TSV of scripts/decap_cap.py")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_areas(args.lef)
    counts = read_masters(args.def_path)
    capacitance = read_capacitance(args.capacitance)
    corners = sorted({corner for cell, corner in capacitance})

    def cells(pattern):
        return {master: count for master, count in counts.items() if fnmatch.fnmatchcase(master, pattern)}

    def area(group):
        for master in group:
            if master not in sizes:
                fail(f"{master} is not in {args.lef}")
        return sum(sizes[master] * count for master, count in group.items())

    decap = cells(DECAP)
    fill = cells(FILL)
    if not decap:
        fail(f"{args.def_path} has no decap cell")
    decap_area = area(decap)
    fill_area = area(fill)
    lines = [f"{args.level}: decap, fill and diodes of {args.def_path}"]
    for master, count in sorted(decap.items()) + sorted(fill.items()):
        lines.append(f"  {master:<18} {count:>8}")
    lines.append(f"  decap area {decap_area:,.0f} um2, fill area {fill_area:,.0f} um2")
    figures = [
        ("decap_cells", sum(decap.values())),
        ("fill_cells", sum(fill.values())),
        ("decap_area_um2", round(decap_area)),
        ("decap_share_pct", round(100.0 * decap_area / (decap_area + fill_area), 1)),
    ]
    for corner in corners:
        total = 0.0
        for master, count in decap.items():
            if (master, corner) not in capacitance:
                fail(f"{args.capacitance} has no value for {master} at {corner}")
            total += capacitance[(master, corner)] * count
        figures.append((f"decap_capacitance_{corner}_nf", round(total / 1e6, 3)))
    figures.append(("diodes", counts.get(DIODE, 0)))
    lines += [f"{name} {value}" for name, value in figures]
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
