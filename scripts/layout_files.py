"""Reading the parts of DEF and LEF files that the run-record scripts need."""

import sys


def def_components(path, tool):
    """(instance, master) of every component of a DEF; exits when the count misses the header."""
    found = []
    expected = None
    with open(path) as text:
        inside = False
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                expected = int(words[1])
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "-":
                found.append((words[1], words[2]))
    if expected is None or len(found) != expected:
        sys.exit(f"{tool}: FAIL: {path}: read {len(found)} components, header says {expected}")
    return found


def lef_areas(path):
    """Area in um2 of every macro of a LEF."""
    areas = {}
    macro = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                areas[macro] = float(words[1]) * float(words[3])
    return areas
