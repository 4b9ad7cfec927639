# -----------------------------------------------------------------------------
# bad_layout.py  layout copies that the ECO layout checks must reject
# -----------------------------------------------------------------------------

import argparse
import re
import sys

SEGMENT = re.compile(r'(?:\+ ROUTED|NEW) (Metal\d) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*;?\s*$')
CONNECTION = re.compile(r'\( (\S+) (\S+) \)')
LOGIC = re.compile(r'sg13g2_(inv|buf|nand|nor|and|or|a2|o2|mux|xor|xnor)')
PHYSICAL = re.compile(r'sg13g2_fill_')


class Statements:
    """Line ranges of the statements of one DEF section"""

    def __init__(self, lines, section):
        self.items = []
        inside, start = False, None
        for index, line in enumerate(lines):
            if re.match(rf'{section} \d+ ;', line):
                inside = True
                continue
            if line.startswith(f'END {section}'):
                break
            if not inside:
                continue
            if start is None and line.lstrip().startswith('- '):
                start = index
            if start is not None and line.rstrip().endswith(';'):
                self.items.append((lines[start].split()[1], start, index))
                start = None


def wired(lines, start, end):
    return any(re.match(r'\s*\+ ROUTED', lines[index]) for index in range(start, end + 1))


def first_segment(lines, start, end):
    for index in range(start, end + 1):
        match = SEGMENT.search(lines[index].strip())
        if match:
            return match
    return None


def end_statement(lines, index, text):
    """Appends wiring text to the last line of a statement"""
    lines[index] = lines[index].rstrip().rstrip(';').rstrip() + '\n      ' + text + ' ;\n'


def segment_text(match, layer=None):
    x2 = match.group(4) if match.group(4) != '*' else match.group(2)
    y2 = match.group(5) if match.group(5) != '*' else match.group(3)
    return f'NEW {layer or match.group(1)} ( {match.group(2)} {match.group(3)} ) ( {x2} {y2} )'


def short_open_antenna(lines, changed):
    """A held wire copied into a changed net, a changed net's segment taken out, and
    long Metal2 wires hung on the changed nets"""
    nets = Statements(lines, 'NETS').items
    donor = next(((name, first_segment(lines, start, end)) for name, start, end in nets
                  if name not in changed and wired(lines, start, end) and first_segment(lines, start, end)), None)
    targets = [(name, start, end) for name, start, end in nets if name in changed and wired(lines, start, end)]
    if donor is None or len(targets) < 2:
        sys.exit('bad_layout: no held wire or two routed changed nets')

    # Short and open
    name, start, end = targets[0]
    end_statement(lines, end, segment_text(donor[1]))
    print(f'EDIT wire of held net {donor[0]} copied into changed net {name}')
    name, start, end = targets[1]
    segment = next((index for index in range(start, end + 1)
                    if lines[index].lstrip().startswith('NEW ') and SEGMENT.search(lines[index].strip())), None)
    if segment is None:
        sys.exit(f'bad_layout: changed net {name} has no segment to take out')
    if lines[segment].rstrip().endswith(';'):
        lines[segment - 1] = lines[segment - 1].rstrip() + ' ;\n'
    lines[segment] = ''
    print(f'EDIT segment of changed net {name} taken out')

    # Antennas
    # An 800 um Metal2 wire from the start of every Metal2 segment, towards
    # the die's middle, breaks the ratio of each gate that Metal2 reaches
    # before the driver does.
    hung = 0
    for name, start, end in targets:
        for index in range(start, end + 1):
            match = SEGMENT.search(lines[index].strip())
            if match and match.group(1) == 'Metal2' and '\n' not in lines[index].rstrip():
                x, y = int(match.group(2)), int(match.group(3))
                far = y - 800000 if y > 800000 else y + 800000
                closing = lines[index].rstrip().endswith(';')
                lines[index] = (lines[index].rstrip().rstrip(';').rstrip() + f'\n      NEW Metal2 ( {x} {y} ) '
                                f'( {x} {far} )' + (' ;\n' if closing else '\n'))
                hung += 1
    print(f'EDIT {hung} Metal2 wires of 800 um hung on the changed nets')
    return []


def final_edits(lines, changed):
    """One edit for each figure of the layout check, and the lines it must print"""
    expected = []
    components = Statements(lines, 'COMPONENTS').items
    logic = [(name, start) for name, start, end in components
             if LOGIC.match(lines[start].split()[2]) and not name.startswith('spare_')]
    fillers = [(name, start) for name, start, end in components if PHYSICAL.match(lines[start].split()[2])]
    if len(logic) < 2 or not fillers:
        sys.exit('bad_layout: no logic cells or fillers')

    # Cells
    name, index = logic[0]
    match = re.search(r'PLACED \( (-?\d+) ', lines[index])
    lines[index] = lines[index][:match.start(1)] + str(int(match.group(1)) + 480) + lines[index][match.end(1):]
    print(f'EDIT cell {name} moved by one site')
    expected.append('FAIL  cells_moved 1:')
    name, index = logic[1]
    master = lines[index].split()[2]
    other = re.sub(r'_(\d+)$', lambda drive: '_2' if drive.group(1) != '2' else '_4', master)
    lines[index] = lines[index].replace(f' {master} ', f' {other} ', 1)
    print(f'EDIT cell {name} resized from {master} to {other}')
    expected.append('FAIL  cells_resized 1:')
    name, index = fillers[0]
    added = lines[index].replace(f'- {name} ', '- eco_bad_added ', 1)
    lines[index] = added
    print(f'EDIT filler {name} removed and eco_bad_added put in its place')
    expected += ['FAIL  cells_added 1:', 'FAIL  cells_removed 1:']

    # Nets
    nets = Statements(lines, 'NETS').items
    held = [(name, start, end) for name, start, end in nets
            if name not in changed and wired(lines, start, end) and first_segment(lines, start, end)]
    routed = [(name, start, end) for name, start, end in nets if name in changed and wired(lines, start, end)]
    if len(held) < 3 or len(routed) < 2:
        sys.exit('bad_layout: too few held or routed changed nets')
    name, start, end = held[0]
    donor = first_segment(lines, start, end)
    target, start, end = held[1]
    end_statement(lines, end, segment_text(donor))
    print(f'EDIT wire of held net {name} copied into held net {target}')
    expected.append('FAIL  nets_rewired_not_changed 1:')
    for name, start, end in held[2:]:
        pins = CONNECTION.findall(lines[start])
        if len(pins) >= 3:
            gone = f'( {pins[-1][0]} {pins[-1][1]} )'
            lines[start] = lines[start].replace(' ' + gone, '', 1)
            print(f'EDIT pin {pins[-1][0]}/{pins[-1][1]} taken off held net {name}')
            expected.append('FAIL  nets_with_other_pins 1:')
            break
    name, start, end = routed[0]
    for index in range(start, end + 1):
        if re.match(r'\s*(\+ ROUTED|NEW) ', lines[index]):
            lines[index] = ''
    lines[start] = lines[start].rstrip().rstrip(';').rstrip() + ' ;\n'
    print(f'EDIT wiring of changed net {name} taken out')
    expected.append('FAIL  changed_nets_unrouted 1:')
    name, start, end = routed[1]
    segment = first_segment(lines, start, end)
    end_statement(lines, end, segment_text(segment, 'TopMetal1'))
    print(f'EDIT TopMetal1 wire added to changed net {name}')
    expected.append('FAIL  new_wiring_layers_outside_metal1_to_metal5 1:')

    # Supply grid
    specials = Statements(lines, 'SPECIALNETS').items
    for name, start, end in specials:
        for index in range(start, end + 1):
            match = re.search(r'TopMetal1 (\d+) .*?\( (-?\d+) ', lines[index])
            if match:
                lines[index] = lines[index][:match.start(2)] + str(int(match.group(2)) + 100) + lines[index][match.end(2):]
                print(f'EDIT TopMetal1 wire of {name} moved by 0.1 um')
                expected.append('FAIL  SPECIALNETS changed')
                return expected
    sys.exit('bad_layout: no TopMetal1 wire in SPECIALNETS')


def gds_edit(source, out):
    """One signal via taken out of the top cell of a GDS, and a Metal1 square put in"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    via = next((inst for inst in top.each_inst() if not inst.is_regular_array()
                and layout.cell(inst.cell_index).name.startswith('VIA_Via2')), None)
    if via is not None:
        name = layout.cell(via.cell_index).name
        print(f'EDIT one {name} taken out at {via.dcplx_trans.disp}')
        via.delete()

        # Off the die, so that no Metal1 of a cell covers it
        metal1 = layout.find_layer(8, 0)
        top.shapes(metal1).insert(db.Box(-1000, -1000, -800, -800))
        print('EDIT a Metal1 square of 0.2 um put next to the die corner')
        layout.write(out)
        return [f'FAIL  gds_vias_not_as_def 1: {name[4:]} ', 'FAIL  held_masks_changed 1: Metal1']
    sys.exit('bad_layout: no Via2 instance in the top cell')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mode', choices=('short', 'final', 'gds'), required=True,
                        help='short: a spliced DEF with a short, an open and antennas; final: a final DEF with one edit '
                             'for each layout figure; gds: a final GDS with one signal via out and one Metal1 square in')
    parser.add_argument('--input', required=True, help='DEF, or GDS for the gds mode')
    parser.add_argument('--changed', help='file of the changed nets')
    parser.add_argument('--out', required=True)
    parser.add_argument('--expected', help='file for the lines that the check must print')
    args = parser.parse_args()

    if args.mode == 'gds':
        expected = gds_edit(args.input, args.out)
    else:
        with open(args.changed) as handle:
            changed = {line.strip() for line in handle if line.strip()}
        with open(args.input) as handle:
            lines = handle.readlines()
        expected = short_open_antenna(lines, changed) if args.mode == 'short' else final_edits(lines, changed)
        with open(args.out, 'w') as handle:
            handle.writelines(lines)
    if args.expected:
        with open(args.expected, 'w') as handle:
            handle.writelines(f'{line}\n' for line in expected)


if __name__ == '__main__':
    main()
