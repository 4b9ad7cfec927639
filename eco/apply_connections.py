# -----------------------------------------------------------------------------
# apply_connections.py  connection patch applied to a routed DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
WIRING = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')


def plain(name):
    """Name without DEF or Verilog escapes, for matching"""
    return name.strip().lstrip('\\').replace('\\', '')


def read_pins(lef_paths):
    """Signal pins by master, from the cell LEFs"""
    pins, master, pin, use = {}, None, None, None
    for path in lef_paths:
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == 'MACRO':
                    master = fields[1]
                    pins[master] = set()
                elif fields[0] == 'PIN' and master:
                    pin, use = fields[1], 'SIGNAL'
                elif fields[0] == 'USE' and pin:
                    use = fields[1].rstrip(';')
                elif fields[0] == 'END' and pin and len(fields) > 1 and fields[1] == pin:
                    if use not in ('POWER', 'GROUND'):
                        pins[master].add(pin)
                    pin = None
    return pins


def read_patch(path):
    """New nets and pin moves of a connections.tsv"""
    new_nets, moves, errors = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip('\n')
            if not text.strip() or text.lstrip().startswith('#'):
                continue
            fields = [field.strip() for field in text.split('\t')]
            if fields[0] == 'net' and len(fields) == 2:
                new_nets.append(fields[1])
            elif fields[0] == 'connect' and len(fields) == 4:
                moves.append((number, fields[1], fields[2], fields[3]))
            else:
                errors.append(f'line {number}: not a net or connect line: {text!r}')
    return new_nets, moves, errors


def net_statements(lines, first, last):
    """(start, end) line indices of every net statement in a NETS section"""
    start = None
    for index in range(first, last):
        text = lines[index].lstrip()
        if start is None and text.startswith('- '):
            start = index
        if start is not None and text.rstrip().endswith(';'):
            yield start, index
            start = None


def split_net(text):
    """Name, connections and the other attributes of one net statement"""
    body = text.strip().rstrip(';').strip()
    parts = re.split(r'\s\+\s', ' ' + body[1:].strip())
    head = parts[0].strip()
    name = head.split()[0]
    connections = CONNECTION.findall(head[len(name):])
    attributes = [part.strip() for part in parts[1:] if part.split()[0] not in WIRING]
    wired = len(attributes) < len(parts) - 1
    return name, connections, attributes, wired


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--connections', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--changed', required=True, help='file for the names of the changed nets')
    parser.add_argument('--moves', required=True, help='file for the pin moves as applied')
    parser.add_argument('--release', nargs='*', default=[],
                        help='held nets whose wiring is removed too, to make way for the patch')
    parser.add_argument('--released', help='file for the names of the released nets')
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    new_nets, moves, errors = read_patch(args.connections)
    if not moves:
        errors.append('no connect line')
    pins = read_pins(args.lef)

    # Sections
    bounds = {}
    for index, line in enumerate(lines):
        match = re.match(r'(COMPONENTS|NETS|SPECIALNETS) (\d+) ;', line)
        if match:
            bounds[match.group(1)] = [index]
        match = re.match(r'END (COMPONENTS|NETS|SPECIALNETS)\b', line)
        if match and match.group(1) in bounds:
            bounds[match.group(1)].append(index)
    for section in ('COMPONENTS', 'NETS', 'SPECIALNETS'):
        if len(bounds.get(section, [])) != 2:
            sys.exit(f'apply_connections: no {section} section in {args.def_file}')

    masters = {}
    for line in lines[bounds['COMPONENTS'][0] + 1:bounds['COMPONENTS'][1]]:
        fields = line.split()
        if len(fields) > 2 and fields[0] == '-':
            masters[plain(fields[1])] = (fields[1], fields[2])

    statements = list(net_statements(lines, bounds['NETS'][0] + 1, bounds['NETS'][1]))
    nets = {}
    for start, end in statements:
        name, connections, attributes, wired = split_net(''.join(lines[start:end + 1]))
        nets[plain(name)] = (name, start, end, connections, attributes, wired)
    special = set()
    for start, end in net_statements(lines, bounds['SPECIALNETS'][0] + 1, bounds['SPECIALNETS'][1]):
        special.add(plain(lines[start].split()[1]))

    # Pin owners before the patch
    owner = {}
    for key, (name, start, end, connections, attributes, wired) in nets.items():
        for instance, pin in connections:
            owner[(plain(instance), pin)] = key

    # New nets
    declared = {}
    for name in new_nets:
        key = plain(name)
        if key in nets or key in special:
            errors.append(f'new net {name} exists already')
        elif key in declared:
            errors.append(f'new net {name} declared twice')
        else:
            declared[key] = name

    # Pin moves
    gained, lost, applied, seen = {}, {}, [], set()
    for number, instance, pin, net in moves:
        instance_key, net_key = plain(instance), plain(net)
        if instance_key not in masters:
            errors.append(f'line {number}: no instance {instance}')
            continue
        def_instance, master = masters[instance_key]
        if pin not in pins.get(master, ()):
            errors.append(f'line {number}: {master} has no signal pin {pin}')
            continue
        if net_key in special:
            errors.append(f'line {number}: {net} is a supply net')
            continue
        if net_key not in nets and net_key not in declared:
            errors.append(f'line {number}: net {net} neither exists nor is declared')
            continue
        if (instance_key, pin) in seen:
            errors.append(f'line {number}: {instance}/{pin} moved twice')
            continue
        seen.add((instance_key, pin))
        old = owner.get((instance_key, pin))
        if old == net_key:
            errors.append(f'line {number}: {instance}/{pin} is on {net} already')
            continue
        gained.setdefault(net_key, []).append((def_instance, pin))
        if old is not None:
            lost.setdefault(old, set()).add((instance_key, pin))
        applied.append((def_instance, pin, nets[old][0] if old else '-',
                        nets[net_key][0] if net_key in nets else declared[net_key]))
    for key, name in declared.items():
        if key not in gained:
            errors.append(f'new net {name} gets no pin')
    released = []
    for name in args.release:
        key = plain(name)
        if key not in nets:
            errors.append(f'released net {name} does not exist')
        elif key in gained or key in lost:
            errors.append(f'released net {name} is changed by the patch')
        else:
            released.append(key)
    if errors:
        for error in errors:
            print(f'ERROR {error}')
        sys.exit(f'apply_connections: {len(errors)} errors in {args.connections}')

    # Patched DEF
    changed = sorted(set(gained) | set(lost))
    rewrite = {nets[key][1]: key for key in changed + released if key in nets}
    skip_until = -1
    with open(args.out, 'w') as out:
        for index, line in enumerate(lines):
            if index <= skip_until:
                continue
            if index == bounds['NETS'][0]:
                out.write(f'NETS {len(nets) + len(declared)} ;\n')
                continue
            if index == bounds['NETS'][1]:
                for key, name in declared.items():
                    pins_text = ' '.join(f'( {instance} {pin} )' for instance, pin in gained[key])
                    out.write(f'    - {name} {pins_text} + USE SIGNAL ;\n')
            if index in rewrite:
                key = rewrite[index]
                name, start, end, connections, attributes, wired = nets[key]
                kept = [(instance, pin) for instance, pin in connections
                        if (plain(instance), pin) not in lost.get(key, ())]
                kept += gained.get(key, [])
                pins_text = ' '.join(f'( {instance} {pin} )' for instance, pin in kept)
                extra = ''.join(f' + {attribute}' for attribute in attributes)
                out.write(f'    - {name} {pins_text}{extra} ;\n')
                skip_until = end
                continue
            out.write(line)

    names = [nets[key][0] if key in nets else declared[key] for key in changed]
    with open(args.changed, 'w') as handle:
        handle.writelines(f'{name}\n' for name in names)
    with open(args.moves, 'w') as handle:
        handle.writelines('\t'.join(move) + '\n' for move in applied)
    if args.released:
        with open(args.released, 'w') as handle:
            handle.writelines(f'{nets[key][0]}\n' for key in released)

    routed = sum(1 for key in changed if key in nets and nets[key][5])
    print(f'FIGURE new_nets {len(declared)}')
    print(f'FIGURE pins_moved {len(applied)}')
    print(f'FIGURE changed_nets {len(changed)}')
    print(f'FIGURE wiring_removed {routed}')
    print(f'FIGURE nets_released {len(released)}')
    for name in names:
        print(f'changed {name}')


if __name__ == '__main__':
    main()
