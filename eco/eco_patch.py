# -----------------------------------------------------------------------------
# eco_patch.py  netlist patch from a routed database to a new netlist
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import math
import random
import re
import subprocess
import sys
from collections import defaultdict

# =============================================================================
# Liberty functions
# =============================================================================


def read_liberty(paths):
    """Cell -> {'sequential': bool, 'functions': {pin: expression}}"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell = {'sequential': False, 'functions': {}}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                elif re.match(r'(ff|latch|statetable)\s*\(', text):
                    cell['sequential'] = True
                else:
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match and pin is not None:
                        cell['functions'][pin] = match.group(1)
    return cells


def compile_function(expression):
    """Liberty expression as Python code on integer words; None for a constant"""
    text = expression.strip()
    if text in ('0', '1'):
        return None, text == '1'
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    return compile(f'({text}) & MASK', expression, 'eval'), None


def smt_function(expression, inputs):
    """Liberty expression in SMT-LIB form, with inputs mapped to terms"""
    words = re.findall(r'[A-Za-z_]\w*|[01]|\S', expression)
    position = [0]

    def peek():
        return words[position[0]] if position[0] < len(words) else None

    def take():
        position[0] += 1
        return words[position[0] - 1]

    def chain(operator, symbol, lower):
        terms = [lower()]
        while peek() == symbol:
            take()
            terms.append(lower())
        return terms[0] if len(terms) == 1 else f'({operator} {" ".join(terms)})'

    def unary():
        word = take()
        if word == '!':
            return f'(not {unary()})'
        if word == '(':
            inner = either()
            take()
            return inner
        if word in ('0', '1'):
            return 'true' if word == '1' else 'false'
        return inputs[word]

    def both():
        return chain('and', '*', unary)

    def differ():
        return chain('xor', '^', both)

    def either():
        return chain('or', '+', differ)

    return either()


# =============================================================================
# Netlists
# =============================================================================


def plain(name):
    """Name without the escapes of Verilog, DEF and odb"""
    return name.replace('\\', '').strip()


def register_key(name):
    """Register name without the type suffix of synthesis"""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', plain(name))


def odb_name(name):
    return re.sub(r'([\[\]])', r'\\\1', name)


class Netlist:
    def __init__(self, masters):
        self.masters = masters            # master -> {pin: direction}
        self.cells = {}                   # cell -> master
        self.places = {}                  # cell -> (x, y)
        self.pins = defaultdict(dict)     # cell -> {pin: net}
        self.driver = {}                  # net -> (cell, pin), or ('PORT', port)
        self.loads = defaultdict(list)    # net -> [(cell, pin), or ('PORT', port)]
        self.ports = {}                   # port -> direction
        self.port_nets = {}               # port -> net
        self.net_type = {}                # net -> SIGNAL or CLOCK
        self.held = set()                 # dont_touch nets

    def direction(self, cell, pin):
        return self.masters.get(self.cells.get(cell), {}).get(pin, 'INPUT')

    def inputs(self, cell):
        return [(pin, net) for pin, net in self.pins[cell].items() if self.direction(cell, pin) != 'OUTPUT']

    def outputs(self, cell):
        return [(pin, net) for pin, net in self.pins[cell].items() if self.direction(cell, pin) == 'OUTPUT']

    def connect(self, cell, pin, net):
        self.net_type.setdefault(net, 'SIGNAL')
        if cell == 'PORT':
            self.port_nets[pin] = net
            if self.ports.get(pin) == 'INPUT':
                self.driver[net] = ('PORT', pin)
            else:
                self.loads[net].append(('PORT', pin))
            return
        self.pins[cell][pin] = net
        if self.direction(cell, pin) == 'OUTPUT':
            self.driver[net] = (cell, pin)
        else:
            self.loads[net].append((cell, pin))


def read_dump(path):
    """Dump of netlist_dump.tcl"""
    masters = {}
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'M':
                masters[fields[1]] = dict(zip(fields[2::2], fields[3::2]))
            else:
                records.append(fields)
    netlist = Netlist(masters)
    for fields in records:
        if fields[0] == 'I':
            name, master, x, y = fields[1:5]
            netlist.cells[name] = master
            netlist.places[name] = (int(x), int(y))
        elif fields[0] == 'P':
            netlist.ports[fields[1]] = fields[2]
        elif fields[0] == 'D':
            netlist.held.add(fields[1])
        elif fields[0] == 'N':
            net = fields[1]
            netlist.net_type[net] = fields[2]
            for cell, pin in zip(fields[3::2], fields[4::2]):
                netlist.connect(cell, pin, net)
    return netlist


def read_verilog(path, masters):
    """Flat structural Verilog with named connections, as synthesis writes it"""
    with open(path) as handle:
        text = re.sub(r'/\*.*?\*/', ' ', handle.read(), flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    words = [m.group(0) for m in re.finditer(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-F_]+|\d+|\S", text)]
    netlist = Netlist(masters)
    connections = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ('input', 'output', 'inout', 'wire'):
            position += 1
            bits = [None]
            if words[position] == '[':
                high, low = int(words[position + 1]), int(words[position + 3])
                bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                position += 5
            while words[position] != ';':
                if words[position] != ',' and word != 'wire':
                    for bit in bits:
                        name = plain(words[position]) + ('' if bit is None else f'[{bit}]')
                        netlist.ports[name] = word.upper()
                position += 1
            position += 1
        elif word in masters:
            cell = plain(words[position + 1])
            netlist.cells[cell] = word
            position += 3
            while words[position] != ')':
                if words[position] == '.':
                    pin = words[position + 1]
                    position += 3
                    start = position
                    while words[position] != ')':
                        position += 1
                    if words[start] == '{':
                        # a bus pin of a block, most significant bit first
                        bits = ''.join(plain(w) + (' ' if w.startswith('\\') else '')
                                       for w in words[start + 1:position - 1]).split(',')
                        for index, bit in enumerate(bits):
                            connections.append((cell, f'{pin}[{len(bits) - 1 - index}]', plain(bit)))
                    else:
                        net = plain(''.join(plain(w) for w in words[start:position]))
                        if net:
                            connections.append((cell, pin, net))
                position += 1
            position += 2
        else:
            position += 1
    for port in netlist.ports:
        netlist.connect('PORT', port, port)
    for cell, pin, net in connections:
        netlist.connect(cell, pin, net)
    return netlist


# =============================================================================
# Signatures
# =============================================================================


class Signatures:
    """Random-vector words of every net. Each port, register and block output
    gets a word drawn from its name, so that a source has the same word in
    both netlists."""

    def __init__(self, netlist, liberty, width, seed, sources=None):
        self.netlist = netlist
        self.liberty = liberty
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.sources = sources
        self.value = {}
        self.code = {}
        self.numbers = {}

    def source(self, key):
        if self.sources is not None:
            return self.sources.get(key, 0)
        return random.Random(f'{self.seed}:{key}').getrandbits(self.width)

    def source_key(self, net):
        """Name of the source that drives a net, '' for none, None for logic"""
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ''
        cell, pin = driver
        if cell == 'PORT':
            return f'port:{pin}'
        kind = self.kind(cell)
        if kind == 'block':
            return f'block:{plain(cell)}/{pin}'
        if kind == 'register':
            return f'register:{register_key(cell)}'
        if pin not in self.liberty[self.netlist.cells[cell]]['functions']:
            return f'open:{plain(cell)}/{pin}'
        return None

    def support(self, net, limit):
        """Sources of a net's cone, or None where they are more than limit"""
        found, seen, stack = set(), set(), [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            key = self.source_key(net)
            if key is None:
                stack.extend(n for _, n in self.netlist.inputs(self.netlist.driver[net][0]))
            elif key:
                found.add(key)
                if len(found) > limit:
                    return None
        return frozenset(found)

    def kind(self, cell):
        master = self.netlist.cells[cell]
        if master not in self.liberty:
            return 'block'
        return 'register' if self.liberty[master]['sequential'] else 'logic'

    def smt(self, net, prefix, sources, lines):
        """Definitions of a net's cone, sources by their index in sources"""
        done = set()
        stack = [net]
        while stack:
            net = stack[-1]
            if net in done:
                stack.pop()
                continue
            key = self.source_key(net)
            name = f'{prefix}{self.index(net)}'
            if key is not None:
                if not key:
                    term = 'false'
                else:
                    term = sources.setdefault(key, f's{len(sources)}')
                    cell, pin = self.netlist.driver[net]
                    if key.startswith('register:') and 'IQN' in self.liberty[self.netlist.cells[cell]]['functions'].get(pin, 'IQ'):
                        term = f'(not {term})'
                lines.append(f'(define-fun {name} () Bool {term})')
                done.add(net)
                stack.pop()
                continue
            cell, pin = self.netlist.driver[net]
            pending = [n for _, n in self.netlist.inputs(cell) if n not in done]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: f'{prefix}{self.index(n)}' for p, n in self.netlist.inputs(cell)}
            expression = self.liberty[self.netlist.cells[cell]]['functions'][pin]
            for word in re.findall(r'[A-Za-z_]\w*', expression):
                inputs.setdefault(word, 'false')
            lines.append(f'(define-fun {name} () Bool {smt_function(expression, inputs)})')
            done.add(net)
            stack.pop()
        return f'{prefix}{self.index(net)}'

    def index(self, net):
        return self.numbers.setdefault(net, len(self.numbers))

    def start_word(self, net):
        key = self.source_key(net)
        if key is None:
            return None
        if not key:
            return 0
        word = self.source(key)
        if key.startswith('register:'):
            cell, pin = self.netlist.driver[net]
            if 'IQN' in self.liberty[self.netlist.cells[cell]]['functions'].get(pin, 'IQ'):
                return ~word & self.mask
        return word

    def net(self, first):
        stack = [first]
        while stack:
            net = stack[-1]
            if net in self.value:
                stack.pop()
                continue
            word = self.start_word(net)
            if word is not None:
                self.value[net] = word
                stack.pop()
                continue
            cell, pin = self.netlist.driver[net]
            pending = [n for _, n in self.netlist.inputs(cell) if n not in self.value]
            if pending:
                if len(stack) > len(self.netlist.driver) + 1:
                    sys.exit(f'eco_patch: combinational loop through {cell}')
                stack.extend(pending)
                continue
            self.value[net] = self.evaluate(cell, pin)
            stack.pop()
        return self.value[first]

    def evaluate(self, cell, pin):
        master = self.netlist.cells[cell]
        expression = self.liberty[master]['functions'][pin]
        if (master, pin) not in self.code:
            self.code[(master, pin)] = compile_function(expression)
        code, constant = self.code[(master, pin)]
        if code is None:
            return self.mask if constant else 0
        scope = {name: 0 for name in re.findall(r'[A-Za-z_]\w*', expression)}
        scope['MASK'] = self.mask
        for input_pin, net in self.netlist.inputs(cell):
            scope[input_pin] = self.value[net]
        return eval(code, scope)


# =============================================================================
# Patch
# =============================================================================


def every_value(count):
    """Words that together take every value of count inputs"""
    width = 1 << count
    words = []
    for index in range(count):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        words.append(block * (((1 << width) - 1) // ((1 << period) - 1)))
    return width, words


class Patch:
    def __init__(self, start, new, liberty, args):
        self.start = start
        self.new = new
        self.args = args
        self.old_words = Signatures(start, liberty, args.width, args.seed)
        self.new_words = Signatures(new, liberty, args.width, args.seed)
        self.liberty = liberty
        self.edits = []
        self.cells = {}          # new netlist cell -> database cell
        self.nets = {}           # new netlist net -> database net
        self.anchors = {}        # database cell -> place of its changed register
        self.clocks = []         # new registers, whose clock is chosen last
        self.count = defaultdict(int)
        self.solver_calls = 0
        self.exhaustive_checks = 0
        self.extra_loads = defaultdict(int)
        self.by_word = defaultdict(list)
        for net in start.driver:
            if start.net_type.get(net) != 'CLOCK' and net not in start.held:
                self.by_word[self.old_words.net(net)].append(net)

    def registers(self, netlist, words):
        return {register_key(c): c for c in netlist.cells if words.kind(c) in ('register', 'block')}

    def changed_endpoints(self):
        """Data pins of registers, clock gates and blocks whose function
        changed, and registers of the new netlist alone"""
        old = self.registers(self.start, self.old_words)
        new = self.registers(self.new, self.new_words)
        changed, added = [], []
        for key, cell in sorted(new.items()):
            if key not in old:
                added.append(cell)
                continue
            for pin, net in self.new.inputs(cell):
                if re.search(r'CLK$', pin) or pin not in self.start.pins[old[key]]:
                    continue
                old_net = self.start.pins[old[key]][pin]
                if self.new_words.net(net) != self.old_words.net(old_net):
                    changed.append((old[key], pin, net))
        for port, direction in self.new.ports.items():
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in self.args.inserted_port):
                continue
            if direction == 'OUTPUT' and self.new_words.net(port) != self.old_words.net(self.start.port_nets[port]):
                sys.exit(f'eco_patch: output {port} changed, which needs an edit this script does not make')
        gone = sorted(k for k in old if k not in new and self.old_words.kind(old[k]) == 'register'
                      and not k.startswith('scan_lockup'))
        if gone:
            sys.exit(f'eco_patch: {len(gone)} registers are gone from the new netlist, such as {gone[0]}')
        return changed, added

    def fresh(self, unit, what):
        self.count[what] += 1
        return f'{unit}.eco_{what}_{self.count[what]}'

    def equal(self, net, candidate, invert):
        """Exact comparison of two cones: over every value of their sources
        where they are few, else by the solver"""
        limit = self.args.exhaustive
        new_support = self.new_words.support(net, self.args.solver_limit)
        old_support = self.old_words.support(candidate, self.args.solver_limit) if new_support is not None else None
        if old_support is None or new_support != old_support:
            return False
        if len(new_support) > limit:
            sources, lines = {}, []
            new_term = self.new_words.smt(net, 'n', sources, lines)
            old_term = self.old_words.smt(candidate, 'o', sources, lines)
            declarations = [f'(declare-const {name} Bool)' for name in sources.values()]
            relation = f'(= {new_term} {old_term})' if invert else f'(not (= {new_term} {old_term}))'
            script = '\n'.join(declarations + lines + [f'(assert {relation})', '(check-sat)']) + '\n'
            result = subprocess.run([self.args.solver, '-in', '-T:20'], input=script, capture_output=True, text=True)
            self.solver_calls += 1
            return result.stdout.strip() == 'unsat'
        self.exhaustive_checks += 1
        support = sorted(new_support | old_support)
        width, words = every_value(len(support))
        sources = dict(zip(support, words))
        new_word = Signatures(self.new, self.liberty, width, self.args.seed, sources).net(net)
        old_word = Signatures(self.start, self.liberty, width, self.args.seed, sources).net(candidate)
        return new_word == ((~old_word & ((1 << width) - 1)) if invert else old_word)

    def choose(self, net, anchor, invert=False):
        """The nearest start net of the same function, or of its complement.
        Equal random words only nominate a net: functions that differ in a
        rare term, such as a wide comparison, get equal words too, so every
        match is also checked exactly."""
        word = self.new_words.net(net)
        target = (~word & self.new_words.mask) if invert else word

        def cost(candidate):
            cell, _ = self.start.driver[candidate]
            place = self.start.places.get(cell, anchor)
            penalty = 1e9 if 'dlygate' in self.start.cells.get(cell, '') else 0
            return math.hypot(place[0] - anchor[0], place[1] - anchor[1]) + penalty

        ranked = sorted((n for n in self.by_word.get(target, []) if not self.full(n)), key=cost)
        for candidate in ranked[:self.args.candidates]:
            if self.equal(net, candidate, invert):
                return candidate
        return None

    def full(self, net):
        """A start net that takes no further load within the fanout limit"""
        loads = sum(1 for cell, _ in self.start.loads.get(net, [])
                    if cell == 'PORT' or 'antenna' not in self.start.cells[cell])
        return loads + self.extra_loads[net] >= self.args.fanout

    def link(self, cell, pin, net, anchor):
        """Connects a pin to the database net of a new netlist net. A start
        net that earlier links filled up gives way to another one."""
        target = self.realize(net, anchor)
        if target in self.start.driver and self.full(target):
            target = self.choose(net, anchor)
            if target is None:
                sys.exit(f'eco_patch: every start net of {net} is at the fanout limit')
            self.nets[net] = target
        self.attach(cell, pin, target)

    def attach(self, cell, pin, target):
        self.edits.append(['connect', cell, pin, target])
        if target in self.start.driver:
            self.extra_loads[target] += 1

    def nearest_with_room(self, like, anchor):
        """The nearest start net of the same word as a given start net, with room"""
        word = self.old_words.net(like)
        best = None
        for candidate in self.by_word.get(word, []):
            if self.full(candidate):
                continue
            cell, _ = self.start.driver[candidate]
            place = self.start.places.get(cell, anchor)
            cost = math.hypot(place[0] - anchor[0], place[1] - anchor[1])
            if best is None or cost < best[0]:
                best = (cost, candidate)
        if best is None:
            sys.exit(f'eco_patch: no net like {like} with room')
        return best[1]

    def realize(self, net, anchor):
        """Database net of a new netlist net: a start net of the same
        function, or a copy of its driver with the inputs realized in turn"""
        if net in self.nets:
            return self.nets[net]
        found = self.choose(net, anchor)
        if found is not None:
            self.nets[net] = found
            return found
        cell, pin = self.new.driver[net]
        complement = self.choose(net, anchor, invert=True) if cell != 'PORT' else None
        if complement is not None:
            unit = cell.split('.')[0]
            name = self.fresh(unit, 'cell')
            database_net = self.fresh(unit, 'net')
            self.anchors[name] = anchor
            self.nets[net] = database_net
            self.edits += [['cell', name, self.args.inverter], ['net', database_net],
                           ['connect', name, 'Y', database_net]]
            self.attach(name, 'A', complement)
            return database_net
        if cell == 'PORT':
            sys.exit(f'eco_patch: no start net for port {pin}')
        unit = cell.split('.')[0]
        register = self.new_words.kind(cell) == 'register'
        name = self.cells.get(cell)
        if name is None:
            name = odb_name(cell) if register else self.fresh(unit, 'cell')
            self.cells[cell] = name
            self.anchors[name] = anchor
            self.edits.append(['cell', name, self.new.cells[cell]])
        database_net = self.fresh(unit, 'net')
        self.nets[net] = database_net
        self.edits.append(['net', database_net])
        self.edits.append(['connect', name, pin, database_net])
        for input_pin, input_net in self.new.inputs(cell):
            if register and input_pin == 'CLK' and not self.args.netlist_only:
                self.clocks.append(name)
                continue
            self.link(name, input_pin, input_net, anchor)
        return database_net

    def sweep(self, lost):
        """Start cells left without loads, back through their inputs"""
        start = self.start
        loads = {}
        for net, pins in start.loads.items():
            loads[net] = sum(1 for cell, _ in pins if cell == 'PORT' or 'antenna' not in start.cells[cell])
        for edit in self.edits:
            if edit[0] == 'connect' and edit[3] in start.driver and start.direction(edit[1], edit[2]) != 'OUTPUT':
                loads[edit[3]] += 1
        removed_cells, removed_nets = [], []
        work = []
        for net in lost:
            loads[net] -= 1
            work.append(net)
        while work:
            net = work.pop()
            driver = start.driver.get(net)
            if loads.get(net, 0) > 0 or driver is None or driver[0] == 'PORT' or net in removed_nets:
                continue
            cell = driver[0]
            if self.old_words.kind(cell) != 'logic' or start.net_type.get(net) == 'CLOCK':
                continue
            outputs = [n for _, n in start.outputs(cell)]
            if any(loads.get(n, 0) > 0 for n in outputs):
                continue
            removed_cells.append(cell)
            for output in outputs:
                removed_nets.append(output)
                removed_cells += [c for c, _ in start.loads.get(output, []) if c != 'PORT' and 'antenna' in start.cells[c]]
            for _, input_net in start.inputs(cell):
                loads[input_net] -= 1
                work.append(input_net)
        return removed_cells, removed_nets

    def places(self, removed):
        """Each new cell at the mean place of the cells it connects to,
        starting from its changed register"""
        places = dict(self.anchors)
        members = defaultdict(set)
        for edit in self.edits:
            if edit[0] == 'connect':
                members[edit[3]].add(edit[1])
        for net in members:
            if net in self.start.driver:
                for cell, _ in [self.start.driver[net]] + self.start.loads.get(net, []):
                    if cell != 'PORT' and cell not in removed:
                        members[net].add(cell)
        neighbours = defaultdict(set)
        for net, cells in members.items():
            if len(cells) <= 12:
                for cell in cells & set(places):
                    neighbours[cell] |= cells - {cell}
        for _ in range(30):
            for cell in places:
                around = [places.get(n, self.start.places.get(n)) for n in neighbours[cell]]
                around = [p for p in around if p is not None]
                if around:
                    places[cell] = (sum(p[0] for p in around) / len(around), sum(p[1] for p in around) / len(around))
        return places

    def clock_root(self, net):
        """Port and edge that clock a net, through buffers, inverters and gates"""
        start = self.start
        inverted = False
        for _ in range(64):
            driver = start.driver.get(net)
            if driver is None:
                return None
            cell, pin = driver
            if cell == 'PORT':
                return (pin, 'fall' if inverted else 'rise')
            master = start.cells[cell]
            inputs = dict(start.inputs(cell))
            if re.match(r'sg13g2_inv_', master):
                inverted = not inverted
            net = inputs.get('A', inputs.get('CLK'))
            if net is None:
                return None
        return None

    def stitch(self, name, place, leaf, chains):
        """A new register into the chain of its nearest scanned register of
        the same clock and edge, right after that register, whose next stage
        then shifts from the new one"""
        start = self.start
        domain = self.clock_root(leaf)
        best = None
        for chain, order in chains.items():
            for index, previous in enumerate(order[:-1]):
                following = order[index + 1]
                if start.pins[following].get('SCD') != start.pins[previous].get('Q'):
                    continue
                if self.clock_root(start.pins[previous]['CLK']) != domain:
                    continue
                x, y = start.places[previous]
                cost = math.hypot(x - place[0], y - place[1])
                if best is None or cost < best[0]:
                    best = (cost, chain, index)
        if best is None:
            sys.exit(f'eco_patch: no chain stage of {domain} for {name}')
        _, chain, index = best
        previous, following = chains[chain][index], chains[chain][index + 1]
        output = next(e[3] for e in self.edits if e[:3] == ['connect', name, 'Q'])
        for edit in self.edits:
            if edit[:2] == ['cell', name]:
                edit[2] = re.sub(r'^sg13g2_df', 'sg13g2_sdf', edit[2])
                if edit[2] not in start.masters:
                    sys.exit(f'eco_patch: no scan cell {edit[2]} for {name}')
        self.attach(name, 'SCE', self.nearest_with_room(start.pins[previous]['SCE'], place))
        self.edits += [['connect', name, 'SCD', start.pins[previous]['Q']],
                       ['disconnect', following, 'SCD'],
                       ['connect', following, 'SCD', output]]
        chains[chain].insert(index + 1, name)
        return chain, previous, following

    def free_leaf(self, anchor):
        """Nearest leaf net of the clock with room for one more register,
        whose way up to the port passes no clock gate"""
        start = self.start
        best = None
        for net, kind in start.net_type.items():
            loads = start.loads.get(net, [])
            if kind != 'CLOCK' or not loads or len(loads) >= self.args.clock_fanout:
                continue
            if not all(c != 'PORT' and self.old_words.kind(c) == 'register' and 'lgcp' not in start.cells[c]
                       for c, _ in loads):
                continue
            root, gated = net, False
            while start.driver.get(root, ('PORT', ''))[0] != 'PORT':
                cell = start.driver[root][0]
                if 'lgcp' in start.cells[cell]:
                    gated = True
                    break
                inputs = [n for p, n in start.inputs(cell) if p in ('A', 'CLK')]
                if not inputs:
                    gated = True
                    break
                root = inputs[0]
            if gated or start.driver.get(root) != ('PORT', self.args.clock):
                continue
            x = sum(start.places[c][0] for c, _ in loads) / len(loads)
            y = sum(start.places[c][1] for c, _ in loads) / len(loads)
            cost = math.hypot(x - anchor[0], y - anchor[1])
            if best is None or cost < best[0]:
                best = (cost, net)
        if best is None:
            sys.exit(f'eco_patch: no free leaf net of {self.args.clock} with room')
        return best[1]


def read_chains(path):
    chains, chain = {}, None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'chain (\d+) length (\d+)', line)
            if found:
                chain = int(found.group(1))
                chains[chain] = []
            elif line.strip():
                chains[chain].append(line.strip())
    return chains


def write_chains(path, chains, source):
    """The chain report with the new registers in place; the changes of
    clock are those of the start"""
    changes = {}
    with open(source) as handle:
        for line in handle:
            found = re.match(r'chain (\d+) length \d+ changes (\d+)', line)
            if found:
                changes[int(found.group(1))] = found.group(2)
    with open(path, 'w') as handle:
        for chain, order in sorted(chains.items()):
            handle.write(f'chain {chain} length {len(order)} changes {changes[chain]}\n')
            handle.writelines(f'  {name}\n' for name in order)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='dump of the start database')
    parser.add_argument('--netlist', required=True, help='new synthesized netlist')
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--clock', default='clk_core')
    parser.add_argument('--clock-fanout', type=int, default=8)
    parser.add_argument('--fanout', type=int, default=8, help='most loads of a start net, as the Liberty limit')
    parser.add_argument('--width', type=int, default=16384)
    parser.add_argument('--exhaustive', type=int, default=22, help='most sources of an exact check')
    parser.add_argument('--candidates', type=int, default=64, help='most start nets tried for one net')
    parser.add_argument('--solver-limit', type=int, default=400, help='most sources of a check by the solver')
    parser.add_argument('--solver', default='z3', help='SMT-LIB solver that reads its input from -in')
    parser.add_argument('--inverter', default='sg13g2_inv_1')
    parser.add_argument('--seed', default='eco')
    parser.add_argument('--inserted-port', action='append', default=[],
                        help='output that the layout added or rewired, left out of the comparison')
    parser.add_argument('--chains', help='scan chain report of the start; new registers join the chains')
    parser.add_argument('--chains-out', help='scan chain report with the new registers')
    parser.add_argument('--netlist-only', action='store_true',
                        help='the start is a synthesized netlist: clocks join like data, and nothing is placed')
    parser.add_argument('--patch', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    start = read_dump(args.start)
    new = read_verilog(args.netlist, start.masters)
    patch = Patch(start, new, liberty, args)
    changed, added = patch.changed_endpoints()

    # Changed endpoints take their new cones
    lost = []
    for cell, pin, net in changed:
        old_net = start.pins[cell][pin]
        patch.edits.append(['disconnect', cell, pin])
        patch.link(cell, pin, net, start.places.get(cell, (0, 0)))
        lost.append(old_net)
    for cell in added:
        if cell not in patch.cells:
            sys.exit(f'eco_patch: new register {cell} reaches no changed register')

    removed_cells, removed_nets = patch.sweep(lost)
    places = patch.places(set(removed_cells))

    # Clocks of new registers, and their places in the scan chains
    leaves = {}
    stitched = []
    chains = read_chains(args.chains) if args.chains else None
    for name in patch.clocks:
        leaves[name] = patch.free_leaf(places[name])
        patch.edits.append(['connect', name, 'CLK', leaves[name]])
        if chains is not None:
            stitched.append((name,) + patch.stitch(name, places[name], leaves[name], chains))
    if chains is not None:
        write_chains(args.chains_out, chains, args.chains)

    with open(args.patch, 'w') as handle:
        for edit in patch.edits:
            if edit[0] == 'cell':
                edit = edit + [str(round(places[edit[1]][0])), str(round(places[edit[1]][1]))]
            handle.write('\t'.join(edit) + '\n')
        for cell in removed_cells:
            handle.write(f'remove_cell\t{cell}\n')
        for net in removed_nets:
            handle.write(f'remove_net\t{net}\n')

    added_cells = [e for e in patch.edits if e[0] == 'cell']
    reused = sorted({n for n in patch.nets.values() if n in start.driver})
    lines = [f'changed endpoints {len(changed)}']
    lines += [f'  {plain(cell)}/{pin}' for cell, pin, _ in changed]
    lines += [f'new registers {len(added)}'] + [f'  {cell}' for cell in added]
    lines += [f'cells added {len(added_cells)}'] + [f'  {e[1]} {e[2]}' for e in added_cells]
    lines += [f'nets added {sum(1 for e in patch.edits if e[0] == "net")}']
    lines += [f'start nets reused {len(reused)}'] + [f'  {n}' for n in reused]
    lines += [f'cells removed {len(removed_cells)}'] + [f'  {c} {start.cells[c]}' for c in removed_cells]
    lines += [f'nets removed {len(removed_nets)}'] + [f'  {n}' for n in removed_nets]
    lines += [f'clock leaf of {name} {leaf}' for name, leaf in leaves.items()]
    lines += [f'scan chain {chain} of {name}: after {previous}, before {following}'
              for name, chain, previous, following in stitched]
    lines += [f'exact checks {patch.exhaustive_checks} by every value, {patch.solver_calls} by the solver']
    with open(args.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
