#!/usr/bin/env python3
"""Cells of two DEF files of one level, by kind, side by side.

Used by make compare-layouts to say what changed between two builds:
spares, decap, fill, diodes, ties, buffers and inverters, registers, other
logic and macros. Fails on a DEF whose component count does not match its
COMPONENTS header.
"""

import fnmatch
import sys

from layout_files import def_components

KINDS = (
    ("spares", lambda name, master: name.startswith("spare_")),
    ("decap", lambda name, master: fnmatch.fnmatchcase(master, "sg13g2_decap_*")),
    ("fill", lambda name, master: fnmatch.fnmatchcase(master, "sg13g2_fill_*")),
    ("diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("ties", lambda name, master: fnmatch.fnmatchcase(master, "sg13g2_tie*")),
    ("buffers and inverters", lambda name, master: fnmatch.fnmatchcase(master, "sg13g2_buf_*")
        or fnmatch.fnmatchcase(master, "sg13g2_inv_*") or fnmatch.fnmatchcase(master, "sg13g2_dlygate*")),
    ("registers", lambda name, master: fnmatch.fnmatchcase(master, "sg13g2_*df*")),
    ("other cells", lambda name, master: master.startswith("sg13g2_")),
    ("macros", lambda name, master: True),
)


def count(path):
    counts = {name: 0 for name, test in KINDS}
    for instance, master in def_components(path, "def_mix"):
        for name, test in KINDS:
            if test(instance, master):
                counts[name] += 1
                break
    return counts


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: def_mix.py LEVEL REFERENCE.def BUILD.def")
    level, reference, build = sys.argv[1:]
    before = count(reference)
    after = count(build)
    print(f"def_mix {level}: cells by kind, reference build against this build")
    for name, test in KINDS:
        change = after[name] - before[name]
        print(f"  {name:<22} {before[name]:>8} {after[name]:>8} {change:>+8}")


if __name__ == "__main__":
    main()
