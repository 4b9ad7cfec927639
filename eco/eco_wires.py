# -----------------------------------------------------------------------------
# eco_wires.py  drawing of the ECO's rewired nets by layer
# -----------------------------------------------------------------------------

import argparse
import re

COLOURS = {'Metal1': '#1f77b4', 'Metal2': '#d62728', 'Metal3': '#2ca02c',
           'Metal4': '#ff7f0e', 'Metal5': '#9467bd'}
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


def read_def(path, names):
    """Die, macro boxes, spare places and the wire segments of the named nets"""
    die, units, macros, cells, segments = None, 1000, [], {}, []
    section, net, text = None, None, ''
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS':
                units = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(w) for w in words if w.lstrip('-').isdigit()]
                die = numbers
            elif words[0] in ('COMPONENTS', 'NETS') and section is None:
                section = words[0]
            elif words[0] == 'END' and len(words) > 1 and words[1] == section:
                section = None
            elif section == 'COMPONENTS' and words[0] == '-':
                place = re.search(r'(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)', line)
                if place and words[2].startswith('RM_IHPSG13'):
                    macros.append((int(place.group(1)), int(place.group(2))))
                if place:
                    cells[words[1]] = (int(place.group(1)), int(place.group(2)))
            elif section == 'NETS':
                if words[0] == '-':
                    net, text = words[1], ''
                if net in names:
                    text += line
                if line.rstrip().endswith(';') and net in names:
                    segments += wire_segments(text)
                    net = None
    return die, units, macros, cells, segments


def wire_segments(text):
    """Paths of one net as (layer, x1, y1, x2, y2)"""
    found = []
    for part in re.split(r'\b(?:ROUTED|NEW)\b', text)[1:]:
        words = part.split()
        if not words or words[0] not in COLOURS:
            continue
        body = part.split('RECT')[0].split('VIA')[0]
        last = None
        for x, y in POINT.findall(body):
            x = last[0] if x == '*' else int(x)
            y = last[1] if y == '*' else int(y)
            if last is not None:
                found.append((words[0], last[0], last[1], x, y))
            last = (x, y)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--nets', nargs='+', required=True, help='files of net names')
    parser.add_argument('--used', help='list of used spares, to mark their places')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    names = set()
    for path in args.nets:
        with open(path) as handle:
            names.update(line.strip() for line in handle if line.strip())
    die, units, macros, cells, segments = read_def(args.def_file, names)
    spares = []
    if args.used:
        with open(args.used) as handle:
            spares = [line.split(',')[0] for line in handle.readlines()[1:] if line.strip()]

    # SRAM size from the kit's abstract, 784.48 x 191.34 um
    macro_w, macro_h = 784.48 * units, 191.34 * units
    width, height = die[2] - die[0], die[3] - die[1]
    scale = 1600.0 / width

    def x_of(value):
        return (value - die[0]) * scale

    def y_of(value):
        return (die[3] - value) * scale

    # ImageMagick draw primitives, drawn in order
    out = [f'viewbox 0 0 {width * scale:.0f} {height * scale + 40:.0f}',
           f'fill "#f4f4f4" stroke black stroke-width 1 rectangle 0,0 {width * scale:.1f},{height * scale:.1f}']
    for x, y in macros:
        out.append(f'fill "#d8d8d8" stroke "#999999" rectangle {x_of(x):.1f},{y_of(y + macro_h):.1f} '
                   f'{x_of(x) + macro_w * scale:.1f},{y_of(y):.1f}')
    for layer, x1, y1, x2, y2 in segments:
        out.append(f'fill none stroke "{COLOURS[layer]}" stroke-width 3 line {x_of(x1):.1f},{y_of(y1):.1f} '
                   f'{x_of(x2):.1f},{y_of(y2):.1f}')
    for name in spares:
        if name in cells:
            x, y = cells[name]
            out.append(f'fill none stroke black stroke-width 2 circle {x_of(x):.1f},{y_of(y):.1f} '
                       f'{x_of(x) + 7:.1f},{y_of(y):.1f}')
    legend = height * scale + 26
    for index, (layer, colour) in enumerate(COLOURS.items()):
        out.append(f'fill none stroke "{colour}" stroke-width 5 line {20 + index * 150},{legend - 5} '
                   f'{60 + index * 150},{legend - 5}')
        out.append(f'fill black stroke none font-size 16 text {66 + index * 150},{legend} "{layer}"')
    out.append(f'fill none stroke black stroke-width 2 circle 800,{legend - 5} 807,{legend - 5}')
    out.append(f'fill black stroke none font-size 16 text 814,{legend} "spare cell in use"')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(out) + '\n')
    print(f'eco_wires: {len(names)} nets, {len(segments)} wire segments, {len(spares)} spares, wrote {args.out}')


if __name__ == '__main__':
    main()
