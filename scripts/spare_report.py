#!/usr/bin/env python3
"""Spare-cell clusters of a routed level against the placement plan of its spares."""

import argparse
import fnmatch
import math
import os
import re
import sys

# Cluster mix: kind, cell and count
SPARE_MIX = (
    ("inv", "sg13g2_inv_2", 2),
    ("buf", "sg13g2_buf_2", 1),
    ("nand2", "sg13g2_nand2_1", 2),
    ("nor2", "sg13g2_nor2_1", 2),
    ("a21oi", "sg13g2_a21oi_1", 1),
    ("o21ai", "sg13g2_o21ai_1", 1),
    ("mux2", "sg13g2_mux2_1", 1),
    ("xnor2", "sg13g2_xnor2_1", 1),
    ("dfrbp", "sg13g2_dfrbp_1", 2),
)
TIE_CELL = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 7
REACH_UM = 150.0

REGISTER = "sg13g2_*df*"
NOT_LOGIC = ("sg13g2_fill_*", "sg13g2_decap_*", "sg13g2_antennanp")
MACROS = ("RM_IHPSG13_*", "sic_lane")
SPARE_NAME = re.compile(r"spare_(c\d{2,3})_(\S+)$")
LISTED = 20

KIND_OF = {cell: kind for kind, cell, count in SPARE_MIX}


class Failure(Exception):
    pass


def matches(master, patterns):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)


# Cell LEF: sizes and signal pins

def read_lef(path):
    cells = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = {"size": None, "pins": {}}
                cells[words[1]] = macro
            elif macro is None:
                continue
            elif keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] in cells:
                    macro = None
    if not cells:
        raise Failure(f"{path}: no MACRO in the LEF")
    return cells


def signal_pins(cell):
    return {name: pin for name, pin in cell["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# DEF: units, components and the connections of nets that touch a spare

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")


def read_def(path):
    design = None
    units = None
    components = {}
    declared = {}
    nets = {}
    net_count = 0
    section = None
    statement = []
    net = None
    connections = None
    in_connections = False

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN" and design is None:
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if line.startswith("END "):
                if line.split()[1] != section or statement or net is not None:
                    raise Failure(f"{path}:{number}: unexpected {line.strip()}")
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                words = text.split()
                if len(words) < 3 or words[0] != "-":
                    raise Failure(f"{path}:{number}: component not understood: {text.strip()}")
                place = PLACEMENT.search(text)
                location = None
                if place and place.group(1) != "UNPLACED":
                    if place.group(2) is None:
                        raise Failure(f"{path}:{number}: placement not understood: {text.strip()}")
                    location = (int(place.group(2)), int(place.group(3)), place.group(4))
                components[words[1]] = (words[2], location)
                continue

            # NETS: only the connections ahead of the first option are read
            stripped = line.strip()
            if net is None:
                if not stripped:
                    continue
                if not stripped.startswith("- "):
                    raise Failure(f"{path}:{number}: net not understood: {stripped}")
                net = stripped.split()[1]
                connections = []
                in_connections = True
                net_count += 1
                stripped = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            if in_connections:
                connections.extend(CONNECTION.findall(stripped))
                rest = CONNECTION.sub(" ", stripped)
                if "+" in rest or ";" in rest:
                    in_connections = False
                elif rest.strip():
                    raise Failure(f"{path}:{number}: connection not understood: {stripped}")
            if stripped.endswith(";"):
                if any(instance.startswith("spare_") for instance, pin in connections):
                    nets[net] = connections
                net = None

    if design is None or units is None:
        raise Failure(f"{path}: no DESIGN or UNITS DISTANCE MICRONS")
    for section_name, found in (("COMPONENTS", len(components)), ("NETS", net_count)):
        if section_name not in declared:
            raise Failure(f"{path}: no {section_name} section")
        if declared[section_name] != found:
            raise Failure(f"{path}: {section_name} declares {declared[section_name]} and holds {found}")
    if section is not None:
        raise Failure(f"{path}: {section} section has no END")
    return design, units, components, nets


# Plan: a header, then cluster, x_um, y_um and the comma-separated cells

def read_plan(path):
    plan = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:4] != ["cluster", "x_um", "y_um", "cells"]:
        raise Failure(f"{path}: header is not 'cluster x_um y_um cells'")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split()
        try:
            if len(fields) != 4:
                raise ValueError
            location = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise Failure(f"{path}:{number}: line not understood: {line}")
        if fields[0] in plan:
            raise Failure(f"{path}:{number}: cluster {fields[0]} is planned twice")
        plan[fields[0]] = {"location": location, "cells": fields[3].split(",")}
    if not plan:
        raise Failure(f"{path}: no cluster planned")
    return plan


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def centre(cell, location, units):
    x, y, orient = location
    width, height = cell["size"]
    if orient.lstrip("F") in ("E", "W"):
        width, height = height, width
    return (x / units + width / 2, y / units + height / 2)


def check(def_path, plan_path, lef_path):
    cells = read_lef(lef_path)
    design, units, components, nets = read_def(def_path)
    plan = read_plan(plan_path)
    faults = []

    # Spares, ties and logic cells
    spares = {}
    ties = {}
    clusters = {}
    logic = 0
    macros = 0
    registers = []
    for name, (master, location) in components.items():
        if name.startswith("spare_"):
            found = SPARE_NAME.match(name)
            if not found:
                faults.append(f"{name} is not named spare_cNN_KIND")
                continue
            cluster, rest = found.groups()
            if master == TIE_CELL:
                ties[name] = cluster
                if not re.fullmatch(r"tie_?\d+", rest):
                    faults.append(f"{name} is a {master} and not named as a tie")
            elif master in KIND_OF:
                spares[name] = cluster
                if not re.fullmatch(re.escape(KIND_OF[master]) + r"_?\d+", rest):
                    faults.append(f"{name} is a {master} and not named as kind {KIND_OF[master]}")
            else:
                faults.append(f"{name} is a {master}, which is no spare kind")
                continue
            clusters.setdefault(cluster, []).append(name)
            continue
        if location is None:
            if master in cells and matches(master, (REGISTER,)):
                faults.append(f"register {name} is not placed")
            continue
        if matches(master, MACROS):
            macros += 1
        elif master not in cells:
            faults.append(f"{name} is a {master}, which is neither in the cell LEF nor a known macro")
        elif not matches(master, NOT_LOGIC):
            logic += 1
            if matches(master, (REGISTER,)):
                registers.append(name)

    # Ties and free outputs, net by net
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                pin_net[(instance, pin)] = net

    bad_nets = {}
    for net, connections in nets.items():
        drivers = [(instance, pin) for instance, pin in connections if instance in ties and pin == TIE_PIN]
        if len(drivers) != 1:
            bad_nets[net] = f"has {len(drivers)} spare tie drivers"
            continue
        cluster = ties[drivers[0][0]]
        loads = [connection for connection in connections if connection != drivers[0]]
        strangers = [f"{instance}/{pin}" for instance, pin in loads
                     if spares.get(instance) != cluster
                     or signal_pins(cells[components[instance][0]]).get(pin, {}).get("direction") != "INPUT"]
        if strangers:
            bad_nets[net] = "also connects " + ", ".join(strangers[:4]) + (" ..." if len(strangers) > 4 else "")
        elif len(loads) > TIE_FANOUT:
            bad_nets[net] = f"drives {len(loads)} pins, more than {TIE_FANOUT}"

    full = {}
    for cluster, names in sorted(clusters.items()):
        problems = []
        for kind, cell, count in SPARE_MIX:
            have = sum(1 for name in names if name in spares and components[name][0] == cell)
            if have != count:
                problems.append(f"{have} of {count} {cell}")
        for name in names:
            if components[name][1] is None:
                problems.append(f"{name} unplaced")
            if name not in spares:
                continue
            for pin, info in sorted(signal_pins(cells[components[name][0]]).items()):
                net = pin_net.get((name, pin))
                if info["direction"] == "INPUT":
                    if net is None:
                        problems.append(f"{name}/{pin} on no net")
                    elif net in bad_nets and f"net {net} {bad_nets[net]}" not in problems:
                        problems.append(f"net {net} {bad_nets[net]}")
                elif net is not None:
                    problems.append(f"output {name}/{pin} on net {net}")
        if problems:
            shown = "; ".join(problems[:6]) + (f"; and {len(problems) - 6} more" if len(problems) > 6 else "")
            faults.append(f"cluster {cluster} is incomplete: {shown}")
        else:
            full[cluster] = [centre(cells[components[name][0]], components[name][1], units)
                             for name in names if name in spares]
    for (instance, pin), net in sorted(pin_net.items()):
        if instance not in components:
            faults.append(f"net {net} connects {instance}/{pin}, which is no component")
        elif components[instance][0] in cells and pin not in cells[components[instance][0]]["pins"]:
            faults.append(f"net {net} connects {instance}/{pin}, which its cell does not have")

    # Plan against the DEF
    planned_cells = {}
    for cluster, entry in sorted(plan.items()):
        if cluster not in clusters:
            faults.append(f"cluster {cluster} of the plan is missing from the DEF")
            continue
        missing = [name for name in entry["cells"] if name not in components]
        if missing:
            faults.append(f"cluster {cluster} of the plan lacks {plural(len(missing), 'cell')}: {', '.join(missing[:6])}")
        for name in entry["cells"]:
            planned_cells[name] = cluster
            if not name.startswith(f"spare_{cluster}_"):
                faults.append(f"plan lists {name} in cluster {cluster}")
    for cluster, names in sorted(clusters.items()):
        strays = [name for name in sorted(names) if name not in planned_cells]
        if cluster not in plan:
            faults.append(f"cluster {cluster} of the DEF is not in the plan")
        elif strays:
            faults.append(f"cluster {cluster} holds {plural(len(strays), 'cell')} not in the plan: {', '.join(strays[:6])}")

    # Distance from each register to its nearest full cluster
    distances = []
    for name in registers:
        master, location = components[name]
        if cells[master]["size"] is None:
            raise Failure(f"{master} has no SIZE in the LEF")
        x, y = centre(cells[master], location, units)
        nearest = math.inf
        for points in full.values():
            reach = 0.0
            for px, py in points:
                reach = max(reach, math.hypot(px - x, py - y))
                if reach >= nearest:
                    break
            nearest = min(nearest, reach)
        distances.append((nearest, name, x, y))
    if not registers:
        faults.append("no register found")
    if not full:
        faults.append("no full cluster, so no distance")
    far = sorted((entry for entry in distances if entry[0] > REACH_UM), reverse=True)
    if far and full:
        faults.append(f"{plural(len(far), 'register')} farther than {REACH_UM:g} um from a full cluster")

    spare_count = len(spares)
    tie_count = len(ties)
    figures = {
        "spare_cells": spare_count,
        "spare_ties": tie_count,
        "logic_cells": logic,
        "spare_share_pct": 100.0 * spare_count / logic if logic else math.nan,
        "spare_share_with_ties_pct": 100.0 * (spare_count + tie_count) / logic if logic else math.nan,
        "spare_distance_max_um": max(distances)[0] if distances and full else math.nan,
        "spare_distance_mean_um": sum(entry[0] for entry in distances) / len(distances) if distances and full else math.nan,
        "clusters": len(full),
        "clusters_planned": len(plan),
    }

    # Report
    lines = [f"Spare cells of {design}", "", f"DEF   {def_path}", f"plan  {plan_path}", ""]
    lines.append("Spare cells by kind")
    for kind, cell, count in SPARE_MIX:
        have = sum(1 for name in spares if components[name][0] == cell)
        lines.append(f"  {kind:6} {cell:16} {have:6}  ({count} per cluster)")
    lines.append(f"  {'tie':6} {TIE_CELL:16} {tie_count:6}  (at most {TIE_FANOUT} pins each)")
    lines.append("")
    lines.append("Logic cells are the placed cells of the kit's standard-cell LEF other than spares,")
    lines.append(f"fill, decap and antenna diodes ({', '.join(NOT_LOGIC)}). The {macros} macros")
    lines.append(f"({', '.join(MACROS)}) are not counted.")
    lines.append(f"  logic cells             {logic}")
    lines.append(f"  spares, ties apart      {figures['spare_share_pct']:.2f} %")
    lines.append(f"  spares with their ties  {figures['spare_share_with_ties_pct']:.2f} %")
    lines.append("")
    lines.append("The distance from a register to a cluster is the largest distance between their")
    lines.append("cell centres, ties apart. Each register is measured to its nearest full cluster.")
    lines.append(f"  registers               {len(registers)}")
    lines.append(f"  full clusters           {len(full)} of {len(clusters)} in the DEF, {len(plan)} planned")
    if distances and full:
        worst = max(distances)
        lines.append(f"  largest                 {worst[0]:.1f} um, {worst[1]} at ({worst[2]:.1f}, {worst[3]:.1f})")
        lines.append(f"  mean                    {figures['spare_distance_mean_um']:.1f} um")
        lines.append(f"  farther than {REACH_UM:g} um     {len(far)}")
        for distance, name, x, y in far[:LISTED]:
            lines.append(f"    {name}  ({x:.1f}, {y:.1f})  {distance:.1f} um")
        if len(far) > LISTED:
            lines.append(f"    and {len(far) - LISTED} more")
    lines.append("")
    if faults:
        lines.append("Faults")
        lines.extend(f"  {fault}" for fault in faults[:50])
        if len(faults) > 50:
            lines.append(f"  and {len(faults) - 50} more")
        lines.append("")
    for name, value in figures.items():
        lines.append(f"{name} {value:.2f}" if isinstance(value, float) else f"{name} {value}")
    lines.append(f"spare_report {design}: " + (f"FAIL, {plural(len(faults), 'fault')}" if faults else "PASS"))
    return lines, not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--plan", required=True, help="spares.tsv written at placement")
    parser.add_argument("--lef", required=True, help="the kit's standard-cell LEF")
    parser.add_argument("--out", required=True, help="report to write")
    options = parser.parse_args()

    try:
        lines, passed = check(options.def_path, options.plan, options.lef)
    except (OSError, ValueError, Failure) as error:
        lines, passed = [f"spare_report: FAIL: {error}"], False
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
