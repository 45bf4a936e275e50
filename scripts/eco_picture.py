"""Picture of the top's floorplan with the wires of an ECO's nets drawn over it.

usage: eco_picture.py DEF NETS OUT.png [LEF ...]

Macros (lanes and memories) are drawn as outlines from their LEF sizes, the
standard-cell rows as a grey field, the spare cells the ECO used as dots and
the routed wires of every net named in NETS (one a line) in colours by layer.
Run with the Python that has the klayout module.
"""

import re
import sys

import klayout.db as db
import klayout.lay as lay

WIDTH = 990
LAYER_COLOURS = {'Metal1': 0x4080ff, 'Metal2': 0x00c0ff, 'Metal3': 0x00ff60, 'Metal4': 0xffd000,
                 'Metal5': 0xff7000, 'TopMetal1': 0xff2060}


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                macro = words[1]
            elif words[:1] == ['SIZE'] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path, nets_path, out = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    wanted = set(line.strip() for line in open(nets_path) if line.strip())
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('sic_top')
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    spares = layout.layer(3, 0)
    layers = {name: layout.layer(10 + index, 0) for index, name in enumerate(LAYER_COLOURS)}
    top.shapes(outline).insert(db.Box(*die))

    nets = text[text.index('\nNETS '):text.index('\nEND NETS')]
    drawn = 0
    used = set()
    for block in re.split(r'\n\s*- ', nets)[1:]:
        name = block.split()[0].replace('\\', '')
        if name not in wanted:
            continue
        drawn += 1
        used.update(re.findall(r'\( (spare_\S+) \S+ \)', block))
        for segment in re.finditer(r'(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: [-\d]+)? \))+)', block):
            layer = segment.group(1)
            if layer not in layers:
                continue
            points = []
            for px, py in re.findall(r'\( ([-\d*]+) ([-\d*]+)', segment.group(2)):
                x = points[-1][0] if px == '*' else int(px)
                y = points[-1][1] if py == '*' else int(py)
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                # drawn wider than drawn on silicon, so a wire shows at this scale
                half = 1500
                top.shapes(layers[layer]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                         max(x0, x1) + half, max(y0, y1) + half))
    if drawn != len(wanted):
        sys.exit('eco_picture: FAIL: %d of %d nets found in the DEF' % (drawn, len(wanted)))

    # macros as outlines, and the spare cells on the nets as dots
    components = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    for match in re.finditer(r'\n\s*- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', components):
        name, master, x, y, orient = match.groups()
        x, y = int(x), int(y)
        if master in sizes and not master.startswith('sg13g2_'):
            w, h = (int(v * units) for v in sizes[master])
            if orient in ('E', 'W', 'FE', 'FW'):
                w, h = h, w
            top.shapes(macros).insert(db.Box(x, y, x + w, y + h))
        elif name in used:
            top.shapes(spares).insert(db.Box(x - 5000, y - 5000, x + 5000, y + 5000))

    view = lay.LayoutView()
    view.set_config('background-color', '#000000')
    view.set_config('grid-visible', 'false')
    index = view.show_layout(layout, False)
    for layer_index, colour, fill in [(outline, 0x808080, False), (macros, 0x6070a0, False), (spares, 0xffffff, True)] + \
            [(layers[name], LAYER_COLOURS[name], True) for name in LAYER_COLOURS]:
        props = lay.LayerPropertiesNode()
        props.source = '%d/0@%d' % (layout.get_info(layer_index).layer, index + 1)
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 0 if fill else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    height = int(WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(out, WIDTH, height)
    print('eco_picture: %d nets drawn in %s' % (drawn, out))


if __name__ == '__main__':
    main()
