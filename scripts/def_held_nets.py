"""Hold a DEF's routed nets as special wiring for an ECO route, and splice back.

usage: def_held_nets.py hold --def DEF --tech-lef LEF --cell-lef LEF --route ROUTE_NETS
                             --edits EDITS --margin NM --out OUT_DEF --routed-list OUT_NETS
       def_held_nets.py splice --def DEF --routed ROUTED_DEF --route ROUTE_NETS --out OUT_DEF

hold moves every routed net of the NETS section into SPECIALNETS, with its
wires as special wires of the layer's default width, half a width of
extension at each end of a segment, and its patches as segments of their
own (an odd side one unit wider); the router then takes those wires as fixed
shapes. Left to route are the nets of ROUTE_NETS (one name a line) and
every net whose Metal1 or Metal2 wires come within MARGIN of a pin that the
ECO connects (the instance and pin columns of EDITS), since those wires
would shut the pin in; OUT_NETS lists them all. splice takes the nets of
ROUTE_NETS, with their new wiring, from ROUTED_DEF into DEF. Both fail on
wiring they cannot read and on a net to route that a DEF lacks.
"""

import re
import sys


def sections(text):
    start = text.index('\nNETS ')
    end = text.index('\nEND NETS') + len('\nEND NETS')
    return text[:start + 1], text[start + 1:end], text[end:]


def net_blocks(section):
    """(name, block) of each net; a block runs from its '- ' line to ';'."""
    body = section[section.index('\n') + 1:section.rindex('\nEND NETS')]
    blocks = re.findall(r'(\s*- (\S+).*?;\n?)', body + '\n', re.S)
    return [(name, block) for block, name in blocks]


def layer_widths(lef):
    widths = {}
    layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['END']:
            layer = None
        elif layer and words[:1] == ['WIDTH'] and len(words) >= 2 and layer not in widths:
            widths[layer] = float(words[1].rstrip(';'))
    return widths


def cell_pins(lef):
    """Size and pin rectangles (layer, box in um) of every cell of a LEF."""
    cells = {}
    macro = pin = layer = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ['MACRO']:
            macro = words[1]
            cells[macro] = {'size': None, 'pins': {}}
        elif words[:1] == ['SIZE'] and macro:
            cells[macro]['size'] = (float(words[1]), float(words[3]))
        elif words[:1] == ['PIN'] and macro:
            pin = words[1]
        elif words[:1] == ['END'] and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[:1] == ['LAYER']:
            layer = words[1]
        elif words[:1] == ['RECT'] and macro and pin:
            cells[macro]['pins'].setdefault(pin, []).append((layer, [float(v) for v in words[1:5]]))
    return cells


def pin_boxes(text, cells, connected, units):
    """Boxes in database units of the pins that the ECO connects."""
    components = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    boxes = []
    pattern = r'\n\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)'
    for match in re.finditer(pattern, components):
        name, master, x, y, orient = match.groups()
        if name not in connected:
            continue
        width, height = cells[master]['size']
        for pin in connected[name]:
            for _, (a, b, c, d) in cells[master]['pins'].get(pin, []):
                corners = []
                for px, py in ((a, b), (c, d)):
                    fx = width - px if orient in ('FN', 'S') else px
                    fy = height - py if orient in ('FS', 'S') else py
                    corners.append((int(x) + int(round(fx * units)), int(y) + int(round(fy * units))))
                boxes.append((min(p[0] for p in corners), min(p[1] for p in corners),
                              max(p[0] for p in corners), max(p[1] for p in corners)))
    return boxes


def covers_pin(block, boxes, margin, half):
    """Whether a net's Metal1 or Metal2 wiring comes within MARGIN of a box."""
    for statement in re.split(r'\n\s*NEW |\+ ROUTED ', block)[1:]:
        words = statement.split()
        if words[0] not in ('Metal1', 'Metal2'):
            continue
        points = []
        for px, py in re.findall(r'\( ([-\d*]+) ([-\d*]+)', statement.split('RECT')[0]):
            x = points[-1][0] if px == '*' else int(px)
            y = points[-1][1] if py == '*' else int(py)
            points.append((x, y))
        x0 = min(p[0] for p in points) - half - margin
        x1 = max(p[0] for p in points) + half + margin
        y0 = min(p[1] for p in points) - half - margin
        y1 = max(p[1] for p in points) + half + margin
        for a, b, c, d in boxes:
            if x0 < c and x1 > a and y0 < d and y1 > b:
                return True
    return False


def special(block, name, widths, units):
    """The net's block as special wiring."""
    head, _, wiring = block.partition('+ ROUTED')
    if not wiring:
        return None
    head = head.rstrip()
    out = []
    for statement in re.split(r'\n\s*NEW ', ' ' + wiring.strip().rstrip(';')):
        words = statement.split()
        layer = words[0]
        rest = ' '.join(words[1:])
        if layer not in widths:
            sys.exit('def_held_nets: FAIL: net %s: no width for layer %s' % (name, layer))
        width = int(round(widths[layer] * units))
        half = width // 2
        points = [tuple(p.split()) for p in re.findall(r'\(([^)]*)\)', rest.split('RECT')[0])]
        tail = re.sub(r'\([^)]*\)', '', rest).split()
        if 'RECT' in rest:
            x, y = (int(v) for v in points[0])
            dx1, dy1, dx2, dy2 = (int(v) for v in re.search(r'RECT \(([^)]*)\)', rest).group(1).split())
            x1, y1, x2, y2 = x + dx1, y + dy1, x + dx2, y + dy2
            # a special wire's width must be even, so an odd side grows by one unit
            if x2 - x1 >= y2 - y1:
                across = y2 - y1 + (y2 - y1) % 2
                out.append('%s %d ( %d %d 0 ) ( %d * 0 )' % (layer, across, x1, y1 + across // 2, x2))
            else:
                across = x2 - x1 + (x2 - x1) % 2
                out.append('%s %d ( %d %d 0 ) ( * %d 0 )' % (layer, across, x1 + across // 2, y1, y2))
            continue
        if tail not in ([], ['RECT']) and len(tail) != 1:
            sys.exit('def_held_nets: FAIL: net %s: wiring not read: %s' % (name, statement))
        if len(points) == 1 and len(tail) == 1:
            out.append('%s 0 ( %s %s ) %s' % (layer, points[0][0], points[0][1], tail[0]))
        elif len(points) == 2 and not tail:
            out.append('%s %d ( %s %s %d ) ( %s %s %d )' % (layer, width, points[0][0], points[0][1], half,
                                                          points[1][0], points[1][1], half))
        else:
            sys.exit('def_held_nets: FAIL: net %s: wiring not read: %s' % (name, statement))
    return head + '\n      + ROUTED ' + '\n      NEW '.join(out) + ' ;\n'


def main():
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['hold', 'splice'])
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--route', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--tech-lef')
    parser.add_argument('--cell-lef')
    parser.add_argument('--edits')
    parser.add_argument('--margin', type=int, default=0)
    parser.add_argument('--routed-list')
    parser.add_argument('--routed')
    args = parser.parse_args()
    routed = set(line.strip() for line in open(args.route) if line.strip())
    text = open(args.def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    before, nets, after = sections(text)
    blocks = net_blocks(nets)
    names = set(name.replace('\\', '') for name, _ in blocks)
    missing = sorted(routed - names)
    if missing:
        sys.exit('def_held_nets: FAIL: %d nets to route are not in %s, first %s' % (len(missing), args.def_path, missing[0]))

    if args.mode == 'hold':
        widths = layer_widths(args.tech_lef)
        connected = {}
        for line in open(args.edits).readlines()[1:]:
            fields = line.rstrip('\n').split('\t')
            if fields[0].startswith('spare_'):
                connected.setdefault(fields[0], set()).add(fields[1])
        boxes = pin_boxes(text, cell_pins(args.cell_lef), connected, units)
        if not boxes:
            sys.exit('def_held_nets: FAIL: no pin of the edits found')
        half = int(round(widths['Metal2'] * units)) // 2
        kept = []
        held = []
        freed = []
        for name, block in blocks:
            plain = name.replace('\\', '')
            converted = None
            if plain not in routed and '+ ROUTED' in block:
                if covers_pin(block, boxes, args.margin, half):
                    freed.append(plain)
                else:
                    converted = special(block, name, widths, units)
            if converted is None:
                kept.append(block)
            else:
                held.append(converted)
        count = int(re.search(r'\nSPECIALNETS (\d+) ;', before).group(1))
        before = before.replace('\nSPECIALNETS %d ;' % count, '\nSPECIALNETS %d ;' % (count + len(held)), 1)
        before = before.replace('\nEND SPECIALNETS', '\n' + ''.join(held).rstrip('\n') + '\nEND SPECIALNETS', 1)
        nets = 'NETS %d ;\n%s\nEND NETS' % (len(kept), ''.join(kept).rstrip('\n'))
        with open(args.routed_list, 'w') as listing:
            for name in sorted(routed) + sorted(freed):
                listing.write(name + '\n')
        print('def_held_nets: %d nets held as special wiring; %d to route and %d over the connected pins freed'
              % (len(held), len(routed), len(freed)))
    else:
        _, routed_nets, _ = sections(open(args.routed).read())
        new = {name.replace('\\', ''): block for name, block in net_blocks(routed_nets)}
        lost = sorted(name for name in routed if name not in new)
        if lost:
            sys.exit('def_held_nets: FAIL: %d routed nets are not in %s, first %s' % (len(lost), args.routed, lost[0]))
        merged = []
        for name, block in blocks:
            plain = name.replace('\\', '')
            merged.append(new[plain] if plain in routed else block)
        nets = 'NETS %d ;\n%s\nEND NETS' % (len(merged), ''.join(merged).rstrip('\n'))
        print('def_held_nets: %d nets spliced from %s' % (len(routed), args.routed))
    open(args.out, 'w').write(before + nets + after)


if __name__ == '__main__':
    main()
