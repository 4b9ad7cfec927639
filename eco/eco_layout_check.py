# -----------------------------------------------------------------------------
# eco_layout_check.py  metal-only ECO layout against its start
# -----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
CUT = re.compile(r'^(Cont|Via\d|TopVia\d)$')
ALLOWED = {'Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'Via1', 'Via2', 'Via3', 'Via4'}
SECTIONS = ('DIEAREA', 'ROW', 'TRACKS', 'GCELLGRID', 'VIAS', 'NONDEFAULTRULES', 'PINS', 'BLOCKAGES',
            'SPECIALNETS')


def read_def(path):
    """Sections, cells, net pins, net wiring and units of a DEF"""
    sections = collections.defaultdict(hashlib.sha256)
    cells, pins, wiring = {}, {}, {}
    units = 1000
    block, statement = None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            word = line.split(' ', 1)[0].strip()
            if block is None and word in ('COMPONENTS', 'NETS', 'VIAS', 'NONDEFAULTRULES', 'PINS',
                                          'BLOCKAGES', 'SPECIALNETS'):
                block = word
                continue
            if block is not None and line.startswith('END ' + block):
                block = None
                continue
            if block is None:
                if word == 'UNITS':
                    units = int(line.split()[3])
                if word in SECTIONS:
                    sections[word].update(line.encode())
                continue
            if block not in ('COMPONENTS', 'NETS'):
                text = line
                if block == 'PINS':
                    # Supply pins come back from a DEF with the SPECIAL flag.
                    text = text.replace(' + SPECIAL', '')
                sections[block].update(text.encode())
                continue
            statement.append(line)
            if not line.rstrip().endswith(';'):
                continue
            text = ''.join(statement)
            statement = []
            name = text.split()[1]
            if block == 'COMPONENTS':
                cells[name] = ' '.join(text.split()[2:])
            else:
                start = re.search(r'\s\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', text)
                head = (text[:start.start()] if start else text).strip()[1:].strip()
                pins[name] = frozenset(CONNECTION.findall(head.split(' + ')[0][len(name):]))
                wiring[name] = text[start.start():] if start else ''
    return {key: value.hexdigest() for key, value in sections.items()}, cells, pins, wiring, units


def read_cuts(lef_paths, def_path):
    """Cut layer of every via, from the tech LEF and the DEF's own vias"""
    cuts, via = {}, None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) >= 2 and fields[0].upper() == 'VIA':
                    via = fields[1]
                elif via and fields[:1] == ['LAYER'] and CUT.match(fields[1].rstrip(';')):
                    cuts[via] = fields[1].rstrip(';')
                elif via and fields[:2] == ['END', via]:
                    via = None
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith('VIAS '):
                inside = True
            elif line.startswith('END VIAS'):
                break
            elif inside:
                match = re.match(r'\s*- (\S+)', line)
                if match:
                    via = match.group(1)
                for layer in re.findall(r'\+ RECT (\S+)', line):
                    if CUT.match(layer):
                        cuts[via] = layer
    return cuts


def wiring_use(text, cuts):
    """Shapes and length in database units by metal layer, and count by via, of one net's wiring"""
    shapes, lengths, vias = collections.Counter(), collections.Counter(), collections.Counter()
    for part in re.split(r'\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b', text):
        fields = part.replace(';', ' ').split()
        if not fields:
            continue
        layer = fields[0]
        points = POINT.findall(part)
        if len(points) >= 2:
            shapes[layer] += 1
            lengths[layer] += 0
            x, y = points[0]
            for px, py in points[1:]:
                px, py = (x if px == '*' else px), (y if py == '*' else py)
                lengths[layer] += abs(int(px) - int(x)) + abs(int(py) - int(y))
                x, y = px, py
        elif 'RECT' in fields:
            shapes[layer] += 1
            lengths[layer] += 0
        for word in fields:
            if word in cuts:
                vias[word] += 1
    return shapes, lengths, vias


# The kit's metal stack by GDS layer and datatype
STACK = (('Metal1', 8), ('Via1', 19), ('Metal2', 10), ('Via2', 29), ('Metal3', 30), ('Via3', 49),
         ('Metal4', 50), ('Via4', 66), ('Metal5', 67), ('TopVia1', 125), ('TopMetal1', 126),
         ('TopVia2', 133), ('TopMetal2', 134))


def read_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return layout


def gds_vias(layout):
    """Via instances in the top cell of a GDS, by via name"""
    counts = collections.Counter()
    for inst in layout.top_cell().each_inst():
        name = layout.cell(inst.cell_index).name
        if name.startswith('VIA_'):
            counts[name[4:]] += inst.size() if inst.is_regular_array() else 1
    return counts


def mask_difference(start, final, names):
    """Polygons and area (um2) of the merged XOR of the named layers of the metal stack"""
    import klayout.db as db
    store = db.DeepShapeStore()
    store.threads = 4
    differences = {}
    for name, number in STACK:
        if name not in names:
            continue
        regions = []
        for layout in (start, final):
            index = layout.find_layer(number, 0)
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store) if index is not None
                           else db.Region())
        xor = regions[0] ^ regions[1]
        differences[name] = (xor.count(), xor.area() * start.dbu * start.dbu)
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='DEF of the start layout')
    parser.add_argument('--final', required=True, help='DEF of the ECO layout')
    parser.add_argument('--moves', required=True, help='pin moves as applied: instance, pin, old net, new net')
    parser.add_argument('--changed', required=True)
    parser.add_argument('--released', nargs='*', default=[], help='files of the held nets that the route may move')
    parser.add_argument('--lef', nargs='+', required=True, help='tech LEF, for the via cut layers')
    parser.add_argument('--summary', nargs='*', default=[], help='router figures, name and count a line')
    parser.add_argument('--start-gds')
    parser.add_argument('--final-gds')
    parser.add_argument('--mask-layers', nargs='*', default=[],
                        help='layers of the metal stack whose masks the ECO may change')
    parser.add_argument('--list', help='file for the names behind each figure')
    args = parser.parse_args()

    start_sections, start_cells, start_pins, start_wiring, units = read_def(args.start)
    final_sections, final_cells, final_pins, final_wiring, units = read_def(args.final)
    if not start_cells or not final_cells or not start_pins or not final_pins:
        sys.exit('eco_layout_check: a DEF without cells or nets')
    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    released = set()
    for path in args.released:
        with open(path) as handle:
            released |= {line.strip() for line in handle if line.strip()}
    with open(args.moves) as handle:
        moves = [line.rstrip('\n').split('\t') for line in handle if line.strip()]
    cuts = read_cuts(args.lef, args.final)

    failures, figures = [], []

    def figure(name, items, limit=None):
        items = sorted(items)
        figures.append((name, items))
        print(f'FIGURE {name} {len(items)}')
        if limit is not None and len(items) > limit:
            failures.append(f'{name} {len(items)}: {" ".join(items[:8])}')

    # Cells
    kept = start_cells.keys() & final_cells.keys()
    figure('cells_added', final_cells.keys() - start_cells.keys(), 0)
    figure('cells_removed', start_cells.keys() - final_cells.keys(), 0)
    figure('cells_resized', [name for name in kept
                             if start_cells[name].split()[0] != final_cells[name].split()[0]], 0)
    figure('cells_moved', [name for name in kept
                           if start_cells[name].split()[0] == final_cells[name].split()[0]
                           and start_cells[name] != final_cells[name]], 0)

    # Connections against the patch
    expected = {name: set(pins) for name, pins in start_pins.items()}
    for instance, pin, old, new in moves:
        if old != '-':
            expected.setdefault(old, set()).discard((instance, pin))
        expected.setdefault(new, set()).add((instance, pin))
    figure('nets_added', final_pins.keys() - start_pins.keys())
    figure('nets_removed', start_pins.keys() - final_pins.keys(), 0)
    figure('nets_with_other_pins', [name for name in expected.keys() | final_pins.keys()
                                    if expected.get(name, set()) != final_pins.get(name, frozenset())], 0)
    figure('pins_moved', [f'{instance}/{pin}' for instance, pin, old, new in moves])

    # Wiring
    differs = {name for name in final_wiring
               if name not in start_wiring or final_wiring[name] != start_wiring[name]}
    figure('nets_rewired', differs)
    figure('nets_released', released)
    figure('nets_rewired_not_changed', differs - changed - released, 0)
    figure('changed_nets_as_before', changed - differs)
    figure('changed_nets_unrouted', [name for name in changed
                                     if len(final_pins.get(name, ())) > 1 and not final_wiring.get(name)], 0)

    # Sections other than cells and nets
    for section in SECTIONS:
        same = start_sections.get(section) == final_sections.get(section)
        print(f'{"PASS" if same else "FAIL"}  {section} {"unchanged" if same else "changed"}')
        if not same:
            failures.append(f'{section} changed')

    # Layers of the old and new wiring of the changed and released nets
    table = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    for name in changed | released:
        for column, wiring in ((0, start_wiring), (2, final_wiring)):
            net_shapes, net_lengths, net_vias = wiring_use(wiring.get(name, ''), cuts)
            for layer, count in net_shapes.items():
                table[layer][column] += count
            for via, count in net_vias.items():
                table[cuts[via]][column] += count
            if column == 2:
                for layer, length in net_lengths.items():
                    table[layer][4] += length
    print('\nLayer      Shapes before   Shapes after   Wire after (um)')
    for layer in sorted(table, key=lambda name: (name[-1], name)):
        before, _, after, _, length = table[layer]
        print(f'{layer:<10} {before:13d} {after:14d} {length / units:17.2f}')
    print()
    figure('new_wiring_layers_outside_metal1_to_metal5',
           [layer for layer, row in table.items() if row[2] and layer not in ALLOWED], 0)

    # Router figures
    for path in args.summary:
        with open(path) as handle:
            for line in handle:
                name, value = line.split('\t')
                if name.endswith('_nets') and name not in ('unrouted_nets', 'unwired_held_nets'):
                    print(f'FIGURE {name} {value.strip()}')
                    continue
                print(f'FIGURE {name} {value.strip()} ({path.rsplit("/", 1)[-1]})')
                if int(value) != 0:
                    failures.append(f'{name} {value.strip()} in {path}')

    # Signal vias of the GDS against the DEF
    if args.start_gds and args.final_gds:
        def_change = collections.Counter()
        for name in start_wiring.keys() | final_wiring.keys():
            if start_wiring.get(name) != final_wiring.get(name):
                def_change.update(wiring_use(final_wiring.get(name, ''), cuts)[2])
                def_change.subtract(wiring_use(start_wiring.get(name, ''), cuts)[2])
        start_gds, final_gds = read_gds(args.start_gds), read_gds(args.final_gds)
        start_vias, final_vias = gds_vias(start_gds), gds_vias(final_gds)
        signal = sum(count for via, count in final_vias.items() if re.match(r'Via\d', via))
        print(f'FIGURE gds_signal_vias {signal}')
        wrong = [f'{via} {final_vias[via] - start_vias[via]:+d} for {def_change[via]:+d}'
                 for via in set(start_vias) | set(final_vias) | set(def_change)
                 if final_vias[via] - start_vias[via] != def_change[via]]
        figure('gds_vias_not_as_def', wrong, 0)
        if signal == 0:
            failures.append('the GDS has no signal vias')

        # Held masks of the metal stack, merged, against the start. The masks
        # that the ECO may change are left to the layer counts above, since
        # their XOR takes minutes each.
        held = [name for name, number in STACK if name not in args.mask_layers]
        differences = mask_difference(start_gds, final_gds, held)
        print('\nHeld mask  XOR polygons   XOR area (um2)')
        for name, (count, area) in differences.items():
            print(f'{name:<10} {count:12d} {area:16.3f}')
        print()
        figure('held_masks_changed', [name for name, (count, area) in differences.items() if count], 0)

    if args.list:
        with open(args.list, 'w') as handle:
            for name, items in figures:
                handle.writelines(f'{name}\t{item}\n' for item in items)

    for failure in failures:
        print(f'FAIL  {failure}')
    if failures:
        print(f'VERDICT FAIL {len(failures)} checks')
        sys.exit(1)
    print('VERDICT PASS')


if __name__ == '__main__':
    main()
