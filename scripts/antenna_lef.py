#!/usr/bin/env python3
"""Antenna values of a block's abstract, summed over each signal pin's routed net."""

import argparse
import re
import sys

MODEL = "OXIDE1"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Failure(Exception):
    pass


# Geometry

def transform(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def place_rect(rect, origin, orient):
    x1, y1 = transform(rect[0], rect[1], orient)
    x2, y2 = transform(rect[2], rect[3], orient)
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def union_area(rects):
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# LEF

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.layers = []
        self.gate = []
        self.diff = []
        self.metal = {}
        self.cut = {}


class Macro:
    def __init__(self, name):
        self.name = name
        self.block = False
        self.pins = {}


class Library:
    def __init__(self):
        self.dbu = 1000
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def routing_layers(self):
        return [name for name, layer in self.layers.items() if layer["type"] == "ROUTING"]

    def cut_layers(self):
        return [name for name, layer in self.layers.items() if layer["type"] == "CUT"]


def lef_tokens(path):
    tokens = []
    with open(path) as handle:
        for line in handle:
            tokens.extend(token for token in re.findall(r'"[^"]*"|#.*|[^\s"#]+', line) if token[0] != "#")
    return tokens


def statements(tokens, position, end):
    """Statements of a block up to its END line, and the position after it."""
    found = []
    current = []
    while position < len(tokens):
        token = tokens[position]
        if not current and token.upper() == "END" and (end is None or tokens[position + 1] == end):
            return found, position + (1 if end is None else 2)
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
        position += 1
    raise Failure(f"unexpected end of LEF in block {end}")


def read_pin(pin, tokens, position):
    oxide = MODEL
    current = []
    while True:
        token = tokens[position]
        keyword = token.upper()
        if not current and keyword == "END" and tokens[position + 1] == pin.name:
            return position + 2
        if not current and keyword == "PORT":
            shapes, position = statements(tokens, position + 1, None)
            pin.layers.extend(shape[1] for shape in shapes if shape[0].upper() == "LAYER")
            continue
        position += 1
        if token != ";":
            current.append(token)
            continue
        keyword = current[0].upper()
        layer = current[current.index("LAYER") + 1] if "LAYER" in current else None
        if keyword == "DIRECTION":
            pin.direction = current[1].upper()
        elif keyword == "USE":
            pin.use = current[1].upper()
        elif keyword == "ANTENNAMODEL":
            oxide = current[1].upper()
        elif keyword == "ANTENNAGATEAREA" and oxide == MODEL:
            pin.gate.append(float(current[1]))
        elif keyword == "ANTENNADIFFAREA":
            pin.diff.append(float(current[1]))
        elif keyword == "ANTENNAPARTIALMETALAREA":
            pin.metal[layer] = pin.metal.get(layer, 0.0) + float(current[1])
        elif keyword == "ANTENNAPARTIALCUTAREA":
            pin.cut[layer] = pin.cut.get(layer, 0.0) + float(current[1])
        current = []


def read_macro(library, name, tokens, position):
    macro = Macro(name)
    current = []
    while True:
        token = tokens[position]
        keyword = token.upper()
        if not current and keyword == "END" and tokens[position + 1] == name:
            if name in library.macros:
                raise Failure(f"macro {name} is given by two LEFs")
            library.macros[name] = macro
            return position + 2
        if not current and keyword == "PIN":
            pin = Pin(tokens[position + 1])
            position = read_pin(pin, tokens, position + 2)
            macro.pins[pin.name] = pin
            continue
        if not current and keyword == "OBS":
            position = statements(tokens, position + 1, None)[1]
            continue
        position += 1
        if token != ";":
            current.append(token)
            continue
        if current[0].upper() == "CLASS" and current[1].upper() == "BLOCK":
            macro.block = True
        current = []


def read_lef(library, path):
    tokens = lef_tokens(path) + ["END", "LIBRARY"]
    position = 0
    while position < len(tokens):
        keyword = tokens[position].upper()
        if keyword == "END" and tokens[position + 1] == "LIBRARY":
            return
        if keyword == "MACRO":
            position = read_macro(library, tokens[position + 1], tokens, position + 2)
        elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "ARRAY"):
            name = tokens[position + 1]
            body, position = statements(tokens, position + 2, name)
            if keyword == "LAYER":
                layer = {"type": None, "width": None}
                for statement in body:
                    if statement[0].upper() == "TYPE":
                        layer["type"] = statement[1].upper()
                    elif statement[0].upper() == "WIDTH" and layer["width"] is None:
                        layer["width"] = round(float(statement[1]) * library.dbu)
                library.layers[name] = layer
            elif keyword == "VIA":
                library.vias[name] = lef_via(library, name, body)
        elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            body, position = statements(tokens, position + 1, keyword)
            for statement in body:
                if keyword == "UNITS" and statement[0].upper() == "DATABASE":
                    library.dbu = int(float(statement[2]))
        else:
            position = tokens.index(";", position) + 1


def lef_via(library, name, body):
    shapes = {}
    layer = None
    for statement in body:
        if statement[0].upper() in ("DEFAULT", "GENERATED"):
            statement = statement[1:]
        keyword = statement[0].upper()
        if keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            values = [round(float(value) * library.dbu) for value in statement[-4:]]
            shapes.setdefault(layer, []).append(tuple(values))
        elif keyword in ("VIARULE", "POLYGON"):
            return {"error": f"via {name} uses {keyword}, which is not read"}
    return {"shapes": shapes}


# DEF

def def_statements(path, sections):
    """Statements of the named DEF sections as (section, tokens)."""
    section = None
    current = []
    inside = False
    keep = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in sections:
                    section = words[0]
                elif words[:2] == ["UNITS", "DISTANCE"]:
                    yield "UNITS", words
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if not inside:
                inside = True
                keep = sections[section](stripped)
            if keep:
                current.extend(re.findall(r"[()]|[^\s()]+", stripped))
            if stripped.endswith(";"):
                if keep:
                    current[-1] = current[-1][:-1]
                    yield section, [token for token in current if token]
                current = []
                inside = False


class Design:
    def __init__(self):
        self.dbu = 1000
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}


def options_of(tokens):
    """Split a statement at its '+' keywords."""
    parts = []
    for token in tokens:
        if token == "+":
            parts.append([])
        elif parts:
            parts[-1].append(token)
    return parts


def points(tokens):
    return [(tokens[index + 1], tokens[index + 2]) for index, token in enumerate(tokens) if token == "("]


def read_def(path, library):
    design = Design()
    port_nets = set()
    wanted = {
        "VIAS": lambda line: True,
        "NONDEFAULTRULES": lambda line: True,
        "COMPONENTS": lambda line: True,
        "PINS": lambda line: True,
        "NETS": lambda line: line.startswith("-") and line.split()[1] in port_nets,
    }
    for section, tokens in def_statements(path, wanted):
        if section == "UNITS":
            design.dbu = int(tokens[3])
        elif section == "VIAS":
            design.vias[tokens[1]] = def_via(tokens)
        elif section == "NONDEFAULTRULES":
            rule = {}
            for part in options_of(tokens):
                if part[0] == "LAYER":
                    settings = dict(zip(part[2::2], part[3::2]))
                    rule[part[1]] = (int(settings["WIDTH"]), int(settings["WIREEXT"]) if "WIREEXT" in settings else None)
            design.rules[tokens[1]] = rule
        elif section == "COMPONENTS":
            design.components[tokens[1]] = tokens[2]
        elif section == "PINS":
            pin = {"net": None, "shapes": []}
            for port in " ".join(tokens[2:]).split("+ PORT"):
                parts = options_of(port.split())
                place = next((part for part in parts if part[0] in ("PLACED", "FIXED", "COVER")), None)
                for part in parts:
                    if part[0] == "NET":
                        pin["net"] = part[1]
                    elif part[0] == "LAYER" and place is None:
                        pin["unread"] = "a shape without a placement"
                    elif part[0] == "LAYER":
                        corners = points(part)
                        rect = tuple(int(value) for corner in corners for value in corner)
                        origin = (int(place[2]), int(place[3]))
                        pin["shapes"].append((part[1], place_rect(rect, origin, place[5])))
                    elif part[0] in ("POLYGON", "VIA"):
                        pin["unread"] = f"a {part[0]}"
            design.pins[tokens[1]] = pin
            if pin["net"] is not None:
                port_nets.add(pin["net"])
        elif section == "NETS":
            design.nets[tokens[1]] = tokens[2:]
    return design


def def_via(tokens):
    parts = {part[0]: part[1:] for part in options_of(tokens)}
    if "VIARULE" not in parts:
        shapes = {}
        for part in options_of(tokens):
            if part[0] == "RECT":
                corners = points(part)
                shapes.setdefault(part[1], []).append(tuple(int(value) for corner in corners for value in corner))
            elif part[0] == "POLYGON":
                return {"error": f"via {tokens[1]} has a POLYGON, which is not read"}
        return {"shapes": shapes}
    if "PATTERN" in parts:
        return {"error": f"via {tokens[1]} has a cut PATTERN, which is not read"}
    cut_x, cut_y = (int(value) for value in parts["CUTSIZE"])
    bottom, cut, top = parts["LAYERS"]
    space_x, space_y = (int(value) for value in parts["CUTSPACING"])
    enclosure = [int(value) for value in parts["ENCLOSURE"]]
    rows, columns = (int(value) for value in parts.get("ROWCOL", ["1", "1"]))
    origin = [int(value) for value in parts.get("ORIGIN", ["0", "0"])]
    offset = [int(value) for value in parts.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    cuts = [(origin[0] - width / 2 + column * (cut_x + space_x), origin[1] - height / 2 + row * (cut_y + space_y))
            for row in range(rows) for column in range(columns)]
    shapes = {cut: [(x, y, x + cut_x, y + cut_y) for x, y in cuts]}
    for layer, (grow_x, grow_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                        (top, enclosure[2:4], offset[2:4])):
        center_x, center_y = origin[0] + shift_x, origin[1] + shift_y
        shapes[layer] = [(center_x - width / 2 - grow_x, center_y - height / 2 - grow_y,
                          center_x + width / 2 + grow_x, center_y + height / 2 + grow_y)]
    return {"shapes": shapes}


# Wiring of one net
#
# A segment is a rectangle of the layer's width, or the width of the net's
# non-default rule unless the path is TAPER, and reaches past each end point
# by half its width or by the point's own extension. RECT patches, the metal
# of every via and the port's own shapes are added, and each layer's area is
# that of the union, so overlaps at corners and vias count once. A cut layer's
# area is the sum of the cuts of every via on the net.

def net_wiring(name, tokens, design, library):
    parts = options_of(tokens)
    rule = None
    for part in parts:
        if part[0] == "NONDEFAULTRULE":
            if part[1] not in design.rules:
                raise Failure(f"net {name} uses rule {part[1]}, which the DEF does not define")
            rule = design.rules[part[1]]
    rects = {}
    cuts = {}
    wires = 0
    for part in parts:
        if part[0] in ("SHIELD", "SUBNET", "VPIN"):
            raise Failure(f"net {name} has a {part[0]} section, which is not read")
        if part[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        path = []
        for token in part[1:] + ["NEW"]:
            if token != "NEW":
                path.append(token)
                continue
            wires += route_path(name, path, rule, design, library, rects, cuts)
            path = []
    return rects, cuts, wires


def route_path(name, tokens, rule, design, library, rects, cuts):
    layer = tokens[0]
    position = 1
    taper = False
    if tokens[position] == "TAPER":
        taper = True
        position += 1
    elif tokens[position] in ("TAPERRULE", "STYLE"):
        raise Failure(f"net {name} has a {tokens[position]} path, which is not read")

    def width_of(metal):
        if metal not in library.layers or library.layers[metal]["width"] is None:
            raise Failure(f"net {name} is routed on {metal}, which no LEF defines as a routing layer")
        if rule is not None and not taper and metal in rule:
            return rule[metal]
        return library.layers[metal]["width"], None

    current = None
    extension = None
    segments = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = current[0] if values[0] == "*" else int(values[0])
            y = current[1] if values[1] == "*" else int(values[1])
            point_extension = int(values[2]) if len(values) > 2 else None
            if current is not None:
                width, default_extension = width_of(layer)
                half = width / 2
                start = half if default_extension is None else default_extension
                start = start if extension is None else extension
                end = half if default_extension is None else default_extension
                end = end if point_extension is None else point_extension
                (x1, y1), (x2, y2) = current, (x, y)
                if y1 == y2:
                    low, high = (start, end) if x1 <= x2 else (end, start)
                    rect = (min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)
                elif x1 == x2:
                    low, high = (start, end) if y1 <= y2 else (end, start)
                    rect = (x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)
                else:
                    raise Failure(f"net {name} has a diagonal segment on {layer}")
                rects.setdefault(layer, []).append(rect)
                segments += 1
            current = (x, y)
            extension = point_extension
            position = close + 1
        elif token == "RECT":
            values = [int(value) for value in tokens[position + 2:position + 6]]
            rects.setdefault(layer, []).append((current[0] + values[0], current[1] + values[1],
                                                current[0] + values[2], current[1] + values[3]))
            segments += 1
            position += 7
        elif token == "VIRTUAL":
            current = (int(tokens[position + 2]), int(tokens[position + 3]))
            extension = None
            position += 5
        elif token == "MASK":
            position += 2
        else:
            via = design.vias.get(token) or library.vias.get(token)
            if via is None:
                raise Failure(f"net {name} uses via {token}, which neither the DEF nor a LEF defines")
            if "error" in via:
                raise Failure(f"net {name}: {via['error']}")
            orient = "N"
            position += 1
            if position < len(tokens) and tokens[position] in ORIENTS:
                orient = tokens[position]
                position += 1
            if position < len(tokens) and tokens[position] == "DO":
                raise Failure(f"net {name} has a via array, which is not read")
            metals = []
            for shape_layer, shapes in via["shapes"].items():
                kind = library.layers.get(shape_layer, {}).get("type")
                for shape in shapes:
                    placed = place_rect(shape, current, orient)
                    if kind == "CUT":
                        cuts[shape_layer] = cuts.get(shape_layer, 0.0) + (placed[2] - placed[0]) * (placed[3] - placed[1])
                    elif kind == "ROUTING":
                        rects.setdefault(shape_layer, []).append(placed)
                if kind == "ROUTING" and shape_layer not in metals:
                    metals.append(shape_layer)
                elif kind is None:
                    raise Failure(f"net {name}: via {token} has a shape on {shape_layer}, which no LEF defines")
            others = [metal for metal in metals if metal != layer]
            if len(others) != 1:
                raise Failure(f"net {name}: via {token} does not join {layer} to one other layer")
            layer = others[0]
            extension = None
            segments += 1
    return segments


# Sums of one pin

def pin_layer(library, layers):
    order = list(library.layers)
    return max(layers, key=lambda layer: order.index(layer) if layer in order else -1)


def largest(values):
    # A pin may give its gate area once per layer, cumulative up the stack
    # (sg13g2_sdfbbp_1 D, the SRAMs' BIST_EN), so the largest value is the total.
    return max(values) if values else None


def pin_values(pin, design, library, unloaded):
    port = design.pins.get(pin.name)
    if port is None:
        raise Failure(f"pin {pin.name}: no such pin in the DEF")
    if "unread" in port:
        raise Failure(f"pin {pin.name}: its DEF port has {port['unread']}, which is not read")
    net = port["net"]
    if net is None or net not in design.nets:
        raise Failure(f"pin {pin.name}: no net in the DEF")
    tokens = design.nets[net]
    connections = []
    position = 0
    while position < len(tokens) and tokens[position] == "(":
        connections.append((tokens[position + 1], tokens[position + 2]))
        position = tokens.index(")", position) + 1

    gate = 0.0
    diff = 0.0
    blocks = []
    ports = []
    metal_inside = {}
    cut_inside = {}
    for instance, terminal in connections:
        if instance == "PIN":
            if terminal != pin.name:
                ports.append(terminal)
            continue
        master_name = design.components.get(instance)
        if master_name is None:
            raise Failure(f"pin {pin.name}: net {net} reaches {instance}, which is not a component of the DEF")
        master = library.macros.get(master_name)
        if master is None:
            raise Failure(f"pin {pin.name}: net {net} reaches {instance}/{terminal}, but no LEF has master {master_name}")
        target = master.pins.get(terminal)
        if target is None:
            raise Failure(f"pin {pin.name}: net {net} reaches {instance}/{terminal}, but {master_name} has no pin {terminal}")
        pin_gate = largest(target.gate)
        pin_diff = largest(target.diff)
        if pin_gate is None and pin_diff is None:
            raise Failure(f"pin {pin.name}: net {net} reaches {instance}/{terminal}, "
                          f"and {master_name} {terminal} has no antenna area in any LEF")
        gate += pin_gate or 0.0
        diff += pin_diff or 0.0
        if master.block:
            blocks.append(f"{instance}/{terminal}")
            for layer, area in target.metal.items():
                metal_inside[layer] = metal_inside.get(layer, 0.0) + area
            for layer, area in target.cut.items():
                cut_inside[layer] = cut_inside.get(layer, 0.0) + area

    rects, cuts, wires = net_wiring(net, tokens[position:], design, library)
    if pin.name in unloaded:
        if len(connections) > 1 or wires:
            raise Failure(f"pin {pin.name} is given as unloaded, but its net {net} reaches "
                          f"{len(connections) - 1} pins and has {wires} wires")
    elif pin.direction == "INPUT" and gate == 0.0 and not blocks and not ports:
        raise Failure(f"pin {pin.name}: input net {net} reaches no gate and no block pin")
    elif pin.direction == "OUTPUT" and diff == 0.0 and not blocks and not ports:
        raise Failure(f"pin {pin.name}: output net {net} reaches no driver")
    elif wires == 0:
        raise Failure(f"pin {pin.name}: net {net} has no routed wire")

    for layer, rect in port["shapes"]:
        rects.setdefault(layer, []).append(rect)
    scale = design.dbu * design.dbu
    metal = {layer: union_area(shapes) / scale for layer, shapes in rects.items()}
    cut = {layer: area / scale for layer, area in cuts.items()}
    for layer, area in metal_inside.items():
        metal[layer] = metal.get(layer, 0.0) + area
    for layer, area in cut_inside.items():
        cut[layer] = cut.get(layer, 0.0) + area
    return {"net": net, "gate": gate, "diff": diff, "metal": metal, "cut": cut,
            "blocks": blocks, "ports": ports, "layer": pin_layer(library, pin.layers or [layer for layer, _ in port["shapes"]])}


# Abstract rewrite

def signal(pin):
    return pin.use not in ("POWER", "GROUND")


def antenna_lines(values, library):
    lines = []
    for layer in library.routing_layers():
        if values["metal"].get(layer):
            lines.append(f"ANTENNAPARTIALMETALAREA {values['metal'][layer]:.6f} LAYER {layer} ;")
    for layer in library.cut_layers():
        if values["cut"].get(layer):
            lines.append(f"ANTENNAPARTIALCUTAREA {values['cut'][layer]:.6f} LAYER {layer} ;")
    lines.append(f"ANTENNADIFFAREA {values['diff']:.6f} LAYER {values['layer']} ;")
    lines.append(f"ANTENNAMODEL {MODEL} ;")
    lines.append(f"ANTENNAGATEAREA {values['gate']:.6f} LAYER {values['layer']} ;")
    return lines


# The MAX*CAR lines are kept. The router's antenna check wrote them from the
# same routed block, and nothing inside the block changes here. The partial
# side areas are dropped, as the kit's LEFs give no side-area ratio.
def rewrite(path, results, library, source):
    output = []
    note = f"# Antenna values of the signal pins summed by scripts/antenna_lef.py over {source}\n"
    current = None
    inserted = False
    kept = []
    written = set()
    with open(path) as handle:
        for number, line in enumerate(handle):
            words = line.split()
            if number == 0:
                output.extend([line, note] if line.startswith("#") else [note, line])
                continue
            if current is None:
                if len(words) == 2 and words[0] == "PIN" and words[1] in results:
                    current = words[1]
                    inserted = False
                    kept = []
                output.append(line)
                continue
            indent = line[:len(line) - len(line.lstrip())]
            if words and words[0].startswith("ANTENNA"):
                if not line.rstrip().endswith(";"):
                    raise Failure(f"pin {current}: antenna line of the abstract runs over more lines: {line.strip()}")
                if re.match(r"ANTENNAMAX(AREA|SIDEAREA|CUT)CAR$", words[0]):
                    kept.append(indent + line.strip())
                continue
            if not inserted and words and words[0] in ("PORT", "END"):
                output.extend(indent + text + "\n" for text in antenna_lines(results[current], library))
                output.extend(text + "\n" for text in kept)
                inserted = True
                written.add(current)
            if words == ["END", current]:
                current = None
            output.append(line)
    missing = [name for name in results if name not in written]
    if missing:
        raise Failure(f"pin {missing[0]}: no place for its antenna lines in the abstract")
    return output


# Table and summary

def table(macro, results, library):
    metals = library.routing_layers()
    rows = ["\t".join(["pin", "direction", "net", "gate_um2", "diff_um2"]
                      + [f"metal_{layer}" for layer in metals] + ["cut_um2", "blocks", "ports",
                      "old_gate_um2", "old_diff_um2"] + [f"old_metal_{layer}" for layer in metals])]
    for name, values in results.items():
        pin = macro.pins[name]
        old_gate = largest(pin.gate)
        old_diff = largest(pin.diff)
        row = [name, pin.direction.lower(), values["net"], f"{values['gate']:.6f}", f"{values['diff']:.6f}"]
        row += [f"{values['metal'].get(layer, 0.0):.6f}" for layer in metals]
        row += [f"{sum(values['cut'].values()):.6f}", ",".join(values["blocks"]) or "-", ",".join(values["ports"]) or "-"]
        row += ["-" if old_gate is None else f"{old_gate:.6f}", "-" if old_diff is None else f"{old_diff:.6f}"]
        row += ["-" if layer not in pin.metal else f"{pin.metal[layer]:.6f}" for layer in metals]
        rows.append("\t".join(row))
    return "\n".join(rows) + "\n"


def summary(macro, results, library):
    pins = [macro.pins[name] for name in results]
    inputs = sum(pin.direction == "INPUT" for pin in pins)
    same_gate = sum(1 for pin in pins if pin.gate and abs(largest(pin.gate) - results[pin.name]["gate"]) < 5e-5)
    with_gate = sum(1 for pin in pins if pin.gate)
    same_diff = sum(1 for pin in pins if pin.diff and abs(largest(pin.diff) - results[pin.name]["diff"]) < 5e-5)
    with_diff = sum(1 for pin in pins if pin.diff)
    blocks = sum(1 for values in results.values() if values["blocks"])
    ranges = []
    for layer in library.routing_layers():
        areas = [values["metal"][layer] for values in results.values() if values["metal"].get(layer)]
        if areas:
            ranges.append(f"{layer} {len(areas)} pins {min(areas):.3f}..{max(areas):.3f}")
    return (f"antenna_lef {macro.name}: {len(results)} signal pins ({inputs} inputs), "
            f"gate as the writer's on {same_gate} of {with_gate}, diffusion on {same_diff} of {with_diff}, "
            f"{blocks} reach a block pin; metal um2 {', '.join(ranges)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--abstract", required=True, help="abstract LEF of the block, as the layout tool wrote it")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same block")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell, macro or block LEF")
    parser.add_argument("--unloaded", action="append", default=[], help="input pin that the block does not read")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    library = Library()
    abstract = Library()
    try:
        for path in options.lef:
            read_lef(library, path)
        read_lef(abstract, options.abstract)
        if len(abstract.macros) != 1:
            raise Failure(f"{options.abstract} holds {len(abstract.macros)} macros, not one")
        macro = next(iter(abstract.macros.values()))
        if macro.name in library.macros:
            raise Failure(f"{macro.name} is also in a LEF given with --lef")
        design = read_def(options.def_file, library)
        unknown = [name for name in options.unloaded if name not in macro.pins]
        if unknown:
            raise Failure(f"unloaded pin {unknown[0]} is not a pin of {macro.name}")
    except (OSError, ValueError, IndexError, KeyError, Failure) as error:
        print(f"antenna_lef: FAIL: {error}", file=sys.stderr)
        return 1

    results = {}
    failures = []
    for name, pin in macro.pins.items():
        if not signal(pin):
            continue
        try:
            results[name] = pin_values(pin, design, library, set(options.unloaded))
        except Failure as error:
            failures.append(str(error))
        except (ValueError, IndexError, KeyError) as error:
            failures.append(f"pin {name}: DEF wiring not read ({error!r})")
    if failures:
        for failure in failures:
            print(f"antenna_lef: FAIL: {failure}", file=sys.stderr)
        print(f"antenna_lef: FAIL: {len(failures)} of {len(failures) + len(results)} signal pins have no value",
              file=sys.stderr)
        return 1

    try:
        lines = rewrite(options.abstract, results, library, options.def_file)
    except Failure as error:
        print(f"antenna_lef: FAIL: {error}", file=sys.stderr)
        return 1
    with open(options.out, "w") as handle:
        handle.writelines(lines)
    with open(options.table, "w") as handle:
        handle.write(table(macro, results, library))
    print(summary(macro, results, library))
    return 0


if __name__ == "__main__":
    sys.exit(main())
