# -----------------------------------------------------------------------------
# splice_wiring.py  routed wiring of the changed nets into a DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

CONNECTION = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def net_statements(path, names):
    """Statement lines of the named nets in the NETS section of a DEF"""
    found, current, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                inside = True
                continue
            if line.startswith('END NETS'):
                break
            if not inside:
                continue
            text = line.lstrip()
            if current is None and text.startswith('- '):
                name = text.split()[1]
                if name in names:
                    current = name
                    found[name] = []
            if current is not None:
                found[current].append(line)
                if line.rstrip().endswith(';'):
                    current = None
    return found


def split_statement(lines):
    """Connections and wiring lines of one net statement"""
    wiring_start = next((index for index, line in enumerate(lines)
                         if re.match(r'\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b', line)), len(lines))
    head = ''.join(lines[:wiring_start]).split(' + ')[0]
    return sorted(CONNECTION.findall(head)), lines[wiring_start:]


def section(path, name):
    """Text of one DEF section, such as VIAS"""
    text, inside = [], False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f'{name} '):
                inside = True
            if inside:
                text.append(line)
                if line.startswith(f'END {name}'):
                    break
    return ''.join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patched', required=True, help='DEF without the wiring of the changed nets')
    parser.add_argument('--routed', required=True, help='DEF of the routing session')
    parser.add_argument('--changed', required=True, help='file of the changed nets')
    parser.add_argument('--released', nargs='*', default=[], help='files of the held nets that were routed too')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    def names_in(path):
        with open(path) as handle:
            return [line.strip() for line in handle if line.strip()]

    changed = names_in(args.changed)
    released = [name for path in args.released for name in names_in(path)]
    names = changed + released
    patched = net_statements(args.patched, set(names))
    routed = net_statements(args.routed, set(names))

    errors = []
    if len(set(names)) != len(names):
        errors.append('a net is listed twice')
    if section(args.patched, 'VIAS') != section(args.routed, 'VIAS'):
        errors.append('the routing session wrote other via definitions')
    wiring = {}
    for name in names:
        if name not in patched or name not in routed:
            errors.append(f'net {name} missing from {"the patched" if name not in patched else "the routed"} DEF')
            continue
        before, old_wiring = split_statement(patched[name])
        after, new_wiring = split_statement(routed[name])
        if before != after:
            errors.append(f'net {name} has other pins in the routed DEF')
        if old_wiring and name in changed:
            errors.append(f'changed net {name} still has wiring in the patched DEF')
        if len(before) > 1 and not new_wiring:
            errors.append(f'net {name} of {len(before)} pins was not routed')
        wiring[name] = (old_wiring, new_wiring)
    if errors:
        for error in errors:
            print(f'ERROR {error}')
        sys.exit(f'splice_wiring: {len(errors)} errors')

    # Each listed statement keeps its head and takes the routed wiring.
    spliced = 0
    with open(args.patched) as source, open(args.out, 'w') as out:
        inside, current, head = False, None, []
        for line in source:
            if line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                inside = False
            text = line.lstrip()
            if inside and current is None and text.startswith('- ') and text.split()[1] in wiring:
                current, head = text.split()[1], []
            if current is None:
                out.write(line)
                continue
            head.append(line)
            if not line.rstrip().endswith(';'):
                continue
            old_wiring, new_wiring = wiring[current]
            kept = head[:len(head) - len(old_wiring)]
            if new_wiring:
                if not old_wiring:
                    kept[-1] = kept[-1].rstrip()[:-1].rstrip() + '\n'
                out.writelines(kept + new_wiring)
                spliced += 1
            else:
                if old_wiring:
                    kept[-1] = kept[-1].rstrip() + ' ;\n'
                out.writelines(kept)
            current = None

    shapes = sum(len(new_wiring) for old_wiring, new_wiring in wiring.values())
    print(f'FIGURE nets_spliced {spliced}')
    print(f'FIGURE nets_released {len(released)}')
    print(f'FIGURE wiring_lines {shapes}')


if __name__ == '__main__':
    main()
