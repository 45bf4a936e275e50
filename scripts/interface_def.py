"""Write the interface of a routed layout as a DEF: outline, rows, pins and
the wiring on some layers.

usage: interface_def.py --def DEF --tech-lef LEF --layers L1 L2 ... --out OUT
                        [--components MASTER ...] [--source TEXT]

The result keeps the DIEAREA, every ROW, the whole PINS section, the
components of the named masters (the macros), and of the special and regular
nets only the wires and vias that lie on the named layers (a via counts when
any of its layers is named), with the via definitions that those use. Other
components, tracks and the rest are left out. The script fails on
any wiring statement that it cannot read, and on one that mixes a named and
an unnamed layer, rather than drop it.
"""

import argparse
import re
import sys

ROUTE_START = re.compile(r'(?:\+\s*(?:ROUTED|FIXED|COVER)|\bNEW)\s')


def fail(message):
    sys.exit('interface_def: FAIL: ' + message)


def sections(text):
    """Top-level statements and sections of a DEF, in order."""
    found = {}
    for name in ('VIAS', 'PINS', 'SPECIALNETS', 'NETS', 'FILLS', 'COMPONENTS'):
        match = re.search(r'^%s\s+\d+\s*;(.*?)^END %s\s*$' % (name, name), text, re.S | re.M)
        found[name] = match.group(1) if match else None
    return found


def tech_vias(path):
    """Layers of each via that the technology LEF defines."""
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0].upper() == 'VIA' and len(words) >= 2:
            name = words[1]
            vias[name] = set()
        elif name and words[0].upper() == 'LAYER' and len(words) >= 2:
            vias[name].add(words[1].rstrip(';'))
        elif name and words[0].upper() == 'END' and len(words) >= 2 and words[1] == name:
            name = None
    return vias


def def_vias(section):
    vias = {}
    for statement in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)$', statement, re.S)
        if not match:
            if statement.strip():
                fail('via definition not read: %s' % statement.strip()[:80])
            continue
        name, body = match.groups()
        layers = set()
        rule = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', body)
        if rule:
            layers.update(rule.groups())
        layers.update(re.findall(r'\+\s*(?:RECT|POLYGON)\s+(\S+)', body))
        if not layers:
            fail('via %s has no layers' % name)
        vias[name] = (layers, statement.strip())
    return vias


def route_segment(segment, via_layers, keep):
    """(kept, via name or None) for one wiring statement."""
    words = segment.replace('(', ' ( ').replace(')', ' ) ').split()
    if len(words) < 2:
        fail('wiring not read: %s' % segment[:80])
    layer = words[1]
    vias = [word for word in words[2:] if word in via_layers]
    others = [word for word in words[2:]
              if word not in via_layers and not re.fullmatch(r'-?\d+|[()*+]|SHAPE|STYLE|MASK|DO|BY|STEP|'
                                                            r'STRIPE|FOLLOWPIN|COREWIRE|BLOCKWIRE|RING|PADRING|'
                                                            r'BLOCKRING|IOWIRE|FILLWIRE|DRCFILL|BLOCKAGEWIRE|'
                                                            r'FILLWIREOPC|TAPER|TAPERRULE|VIRTUAL|RECT', word)]
    if others:
        fail('wiring not read: %s' % segment[:80])
    points = segment.count('(')
    wire = points >= 2 or not vias
    if len(vias) > 1:
        fail('more than one via in one statement: %s' % segment[:80])
    if vias:
        via_kept = bool(via_layers[vias[0]] & keep)
        if wire and via_kept != (layer in keep):
            fail('statement mixes named and other layers: %s' % segment[:80])
        return via_kept, vias[0]
    return layer in keep, None


def filter_nets(section, via_layers, keep, special):
    """Nets with only their wiring on the kept layers, and the vias used."""
    kept_nets = []
    used = set()
    counts = [0, 0]
    for statement in section.split(';'):
        if not statement.strip():
            continue
        match = re.match(r'\s*-\s+(\S+)', statement)
        if not match:
            fail('net statement not read: %s' % statement.strip()[:80])
        starts = [m.start() for m in ROUTE_START.finditer(statement)]
        header = statement[:starts[0]] if starts else statement
        tail = ''
        segments = []
        for index, start in enumerate(starts):
            end = starts[index + 1] if index + 1 < len(starts) else len(statement)
            segment = statement[start:end]
            # properties after the last wire (+ USE, + WEIGHT) belong to the header
            extra = re.search(r'\s\+\s*(?:USE|WEIGHT|SOURCE|ORIGINAL|PATTERN|ESTCAP|PROPERTY|NONDEFAULTRULE)\b', segment)
            if extra:
                tail = segment[extra.start():]
                segment = segment[:extra.start()]
            body = re.sub(r'^(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s+', '', segment.strip())
            kind = re.match(r'^(\+\s*(?:ROUTED|FIXED|COVER)|NEW)', segment.strip()).group(1)
            if kind != 'NEW':
                route_kind = kind.replace(' ', '')
            kept, via = route_segment('x ' + body, via_layers, keep)
            counts[1] += 1
            if kept:
                counts[0] += 1
                segments.append((route_kind, body.strip()))
                if via:
                    used.add(via)
        if not segments and not special:
            continue
        lines = [header.rstrip()]
        for index, (route_kind, body) in enumerate(segments):
            if index == 0 or route_kind != segments[index - 1][0]:
                lines.append('      %s %s' % (route_kind.replace('+', '+ '), body))
            else:
                lines.append('      NEW %s' % body)
        if tail.strip():
            lines.append('      ' + tail.strip())
        kept_nets.append('\n'.join(lines) + ' ;')
    return kept_nets, used, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--layers', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--components', nargs='*', default=[])
    parser.add_argument('--source', default='')
    args = parser.parse_args()
    keep = set(args.layers)
    text = open(args.def_path).read()
    parts = sections(text)
    for name in ('PINS', 'SPECIALNETS'):
        if parts[name] is None:
            fail('%s has no %s section' % (args.def_path, name))
    head = []
    for key in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'UNITS', 'DIEAREA'):
        match = re.search(r'^%s\b.*;\s*$' % key, text, re.M)
        if not match:
            fail('%s has no %s statement' % (args.def_path, key))
        head.append(match.group(0).strip())
    rows = re.findall(r'^ROW\s.*;\s*$', text, re.M)
    if not rows:
        fail('%s has no rows' % args.def_path)
    defined = def_vias(parts['VIAS']) if parts['VIAS'] else {}
    via_layers = tech_vias(args.tech_lef)
    via_layers.update({name: layers for name, (layers, _) in defined.items()})
    special, used_special, special_counts = filter_nets(parts['SPECIALNETS'], via_layers, keep, True)
    regular, used_regular, regular_counts = ([], set(), [0, 0])
    if parts['NETS'] is not None:
        regular, used_regular, regular_counts = filter_nets(parts['NETS'], via_layers, keep, False)
    if parts['FILLS'] is not None and set(re.findall(r'\bLAYER\s+(\S+)', parts['FILLS'])) & keep:
        fail('fill on the named layers is not written')
    used = sorted(name for name in used_special | used_regular if name in defined)
    pin_count = len(re.findall(r'^\s*-\s', parts['PINS'], re.M))
    components = []
    if args.components:
        if parts['COMPONENTS'] is None:
            fail('%s has no COMPONENTS section' % args.def_path)
        for statement in parts['COMPONENTS'].split(';'):
            match = re.match(r'\s*-\s+(\S+)\s+(\S+)', statement)
            if match and match.group(2) in args.components:
                components.append(' '.join(statement.split()) + ' ;')
        missing = set(args.components) - {line.split()[2] for line in components}
        if missing:
            fail('no component of %s' % ', '.join(sorted(missing)))
    with open(args.out, 'w') as out:
        out.write('# Interface of %s: outline, rows, pins and the wiring on %s.\n'
                  % (args.source or args.def_path, ' '.join(args.layers)))
        out.write('# Generated by scripts/interface_def.py; do not edit.\n')
        out.write('\n'.join(head) + '\n')
        out.write('\n'.join(rows) + '\n')
        if used:
            out.write('VIAS %d ;\n' % len(used))
            for name in used:
                out.write('    %s ;\n' % defined[name][1])
            out.write('END VIAS\n')
        if components:
            out.write('COMPONENTS %d ;\n' % len(components))
            for line in components:
                out.write('    ' + line + '\n')
            out.write('END COMPONENTS\n')
        out.write('PINS %d ;%sEND PINS\n' % (pin_count, parts['PINS']))
        out.write('SPECIALNETS %d ;\n' % len(special))
        for net in special:
            out.write('    ' + net.strip() + '\n')
        out.write('END SPECIALNETS\n')
        if regular:
            out.write('NETS %d ;\n' % len(regular))
            for net in regular:
                out.write('    ' + net.strip() + '\n')
            out.write('END NETS\n')
        out.write('END DESIGN\n')
    print('interface_def: %d components, %d pins, %d rows, %d of %d special wiring statements and %d of %d net statements kept, %d vias defined'
          % (len(components), pin_count, len(rows), special_counts[0], special_counts[1], regular_counts[0], regular_counts[1], len(used)))


if __name__ == '__main__':
    main()
