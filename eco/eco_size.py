# -----------------------------------------------------------------------------
# eco_size.py  cells and wires that an ECO changed between two DEFs
# -----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys

FILL = re.compile(r'sg13g2_(fill|decap)_')


def read_def(path):
    """Cells as name -> (master, place) and nets as name -> digest of wiring"""
    cells, nets = {}, {}
    section = None
    net, wiring = None, None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith('COMPONENTS '):
                section = 'cells'
                continue
            if text.startswith('NETS '):
                section = 'nets'
                continue
            if text.startswith('END '):
                if section == 'nets' and net is not None:
                    nets[net] = wiring.hexdigest()
                section, net = None, None
                continue
            if section == 'cells' and text.startswith('- '):
                fields = text.split()
                match = re.search(r'\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)', text)
                cells[fields[1]] = (fields[2], match.groups()[1:] if match else None)
            elif section == 'nets':
                if text.startswith('- '):
                    if net is not None:
                        nets[net] = wiring.hexdigest()
                    net, wiring = text.split()[1], hashlib.sha1()
                    routed = False
                elif net is not None:
                    if text.startswith(('+ ROUTED', '+ FIXED', '+ COVER')):
                        routed = True
                    if routed:
                        wiring.update(text.encode())
    return cells, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--list', help='file for the names behind each figure')
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    if not start_cells or not final_cells:
        sys.exit('eco_size: a DEF without cells')

    def split(names, cells):
        logic = sorted(n for n in names if not FILL.match(cells[n][0]))
        return logic, sorted(set(names) - set(logic))

    added, added_fill = split(final_cells.keys() - start_cells.keys(), final_cells)
    removed, removed_fill = split(start_cells.keys() - final_cells.keys(), start_cells)
    kept = start_cells.keys() & final_cells.keys()
    moved = sorted(n for n in kept if start_cells[n] != final_cells[n] and not FILL.match(start_cells[n][0]))
    moved_fill = sorted(n for n in kept if start_cells[n] != final_cells[n] and FILL.match(start_cells[n][0]))
    new_nets = sorted(final_nets.keys() - start_nets.keys())
    gone_nets = sorted(start_nets.keys() - final_nets.keys())
    rerouted = sorted(n for n in start_nets.keys() & final_nets.keys() if start_nets[n] != final_nets[n])

    figures = [('cells_added', added), ('cells_removed', removed), ('cells_moved', moved),
               ('fill_added', added_fill), ('fill_removed', removed_fill), ('fill_moved', moved_fill),
               ('nets_added', new_nets), ('nets_removed', gone_nets), ('nets_rerouted', rerouted)]
    for name, items in figures:
        print(f'FIGURE {name} {len(items)}')
    if args.list:
        with open(args.list, 'w') as handle:
            for name, items in figures:
                for item in items:
                    handle.write(f'{name}\t{item}\n')


if __name__ == '__main__':
    main()
