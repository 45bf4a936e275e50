#!/usr/bin/env python3
"""A copy of a DEF without one spare cluster, named on the first output line.

The cluster taken out is the one that the most registers have nearest, by
the mean of its cells' origins, so the registers around it lose their spares.
Its components go, and so do their connections in the NETS section.
"""

import argparse
import fnmatch
import math
import re
import sys

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CLUSTER = re.compile(r"spare_(c\d{2,3})_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.def_path) as handle:
        lines = handle.readlines()

    # Clusters and registers
    origins = {}
    statements = {}
    registers = []
    section = None
    for line in lines:
        if line.startswith(("COMPONENTS ", "END COMPONENTS")):
            section = None if line.startswith("END") else "COMPONENTS"
            continue
        if not section:
            continue
        words = line.split()
        cluster = CLUSTER.match(words[1]) if words[:1] == ["-"] and len(words) > 1 else None
        if cluster:
            statements[cluster.group(1)] = statements.get(cluster.group(1), 0) + 1
        found = COMPONENT.match(line)
        if not found:
            continue
        name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
        cluster = CLUSTER.match(name)
        if cluster:
            origins.setdefault(cluster.group(1), []).append((x, y))
        elif fnmatch.fnmatchcase(master, "sg13g2_*df*"):
            registers.append((x, y))
    if not origins or not registers:
        sys.exit("drop_spare_cluster: no spare cluster or no register in the DEF")

    centres = {cluster: (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
               for cluster, points in origins.items()}
    served = dict.fromkeys(centres, 0)
    for register in registers:
        served[min(sorted(centres), key=lambda cluster: math.dist(register, centres[cluster]))] += 1
    victim = max(sorted(served), key=lambda cluster: served[cluster])
    print(victim)

    # Copy without the cluster
    prefix = f"spare_{victim}_"
    pin = re.compile(r"\(\s*" + re.escape(prefix) + r"\S+\s+\S+\s*\)")
    components = statements[victim]
    pins = 0
    section = None
    with open(options.out, "w") as out:
        for line in lines:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {int(line.split()[1]) - components} ;\n"
            elif line.startswith("END "):
                section = None
            if section == "COMPONENTS" and line.lstrip().startswith("- " + prefix):
                if not line.rstrip().endswith(";"):
                    sys.exit(f"drop_spare_cluster: component over more than one line: {line.strip()}")
                continue
            if section == "NETS" and prefix in line:
                line, count = pin.subn("", line)
                pins += count
                if count and not line.strip():
                    continue
            out.write(line)
    if not components or not pins:
        sys.exit(f"drop_spare_cluster: cluster {victim} had {components} components and {pins} pins")
    print(f"drop_spare_cluster: removed cluster {victim}, {components} components and {pins} pins, "
          f"nearest to {served[victim]} of {len(registers)} registers", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
