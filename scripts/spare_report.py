# -----------------------------------------------------------------------------
# spare_report.py  spare-cell groups, their connections and reach
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import itertools
import os
import re
import sys

import numpy
import odb

results = []

SPARE_NAME      = re.compile(r"^(spare_(west|east|band|ch\d[we])_\d\d)_(\w+)$")
RESET_PORTS     = {"clk_core": "rst_core_n", "clk_cfg": "rst_cfg_n"}
REACH_LIMIT     = 150.0
SAMPLE_STEP     = 2.0
SHOWN           = 40

CLOCK_GATE      = "sg13g2_*lgcp_*"
PHYSICAL        = ("sg13g2_fill", "sg13g2_decap")
BUFFERS         = ("sg13g2_buf_", "sg13g2_dlygate")
REPEATERS       = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
CLOCK_BUFFERS   = ("sg13g2_buf_", "sg13g2_clkbuf_", "sg13g2_dlygate")
FLOPS           = ("sg13g2_sdf", "sg13g2_df")
LOCKUP          = "scan_lockup_"
SCAN_OUT_BUFFER = "scan_out_buffer_"
ANTENNA         = "sg13g2_antenna"
TIE_VALUES      = {"sg13g2_tielo": False, "sg13g2_tiehi": True}
USED_COLUMNS    = ("name", "master", "group", "role", "net")

# Logic of the spare gate masters
FUNCTIONS = {
    "sg13g2_inv":   lambda pin: not pin["A"],
    "sg13g2_buf":   lambda pin: pin["A"],
    "sg13g2_nand2": lambda pin: not (pin["A"] and pin["B"]),
    "sg13g2_nor2":  lambda pin: not (pin["A"] or pin["B"]),
    "sg13g2_a21oi": lambda pin: not ((pin["A1"] and pin["A2"]) or pin["B1"]),
    "sg13g2_o21ai": lambda pin: not ((pin["A1"] or pin["A2"]) and pin["B1"]),
    "sg13g2_mux2":  lambda pin: pin["A1"] if pin["S"] else pin["A0"],
    "sg13g2_xnor2": lambda pin: pin["A"] == pin["B"],
}


def item(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:22} {detail}")


def stop(name, detail):
    item(False, name, detail)
    print("VERDICT FAIL")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name)
    if value is None or not value.strip():
        stop("settings", f"{name} missing or empty")
    return value


def pairs(name):
    words = setting(name).split()
    if len(words) % 2:
        stop("settings", f"{name} is not a list of role and master pairs")
    return list(zip(words[0::2], words[1::2]))


def checked(name, faults, detail):
    """One item over many cells, each fault on a line of its own below it."""
    if not faults:
        item(True, name, detail)
        return
    item(False, name, f"{len(faults)} fault{'s' if len(faults) > 1 else ''}")
    for fault in faults[:SHOWN]:
        print(f"      {fault}")
    if len(faults) > SHOWN:
        print(f"      and {len(faults) - SHOWN} more")


# =============================================================================
# Roles
# =============================================================================

def read_roles():
    """Role -> (kind, master, clock), the roles of clk_cfg groups, the tie map."""
    roles = {}
    for role, master in pairs("SPARE_FLOPS"):
        roles[role] = ("flop", master, "clk_core")
    for role, master in pairs("SPARE_GATES"):
        roles[role] = ("gate", master, None)
    for role, master in pairs("SPARE_TIES"):
        roles[role] = ("tie", master, None)
    for role, master in pairs("SPARE_DIODES"):
        roles[role] = ("diode", master, None)
    cfg_roles = set()
    for role, master in pairs("SPARE_CFG_FLOPS"):
        roles[role] = ("flop", master, "clk_cfg")
        cfg_roles.add(role)
    for role, master in pairs("SPARE_CFG_TIES"):
        roles[role] = ("tie", master, None)
        cfg_roles.add(role)

    words = setting("SPARE_TIE_MAP").split()
    if len(words) % 3:
        stop("settings", "SPARE_TIE_MAP is not a list of role, pin and tie triples")
    tie_map = {}
    for role, pin, tie in zip(words[0::3], words[1::3], words[2::3]):
        if role not in roles or tie not in roles or roles[tie][0] != "tie":
            stop("settings", f"SPARE_TIE_MAP names {role} {pin} {tie}, which the role lists lack")
        tie_map[(role, pin)] = tie
    try:
        fanout = int(setting("SPARE_TIE_FANOUT"))
    except ValueError:
        stop("settings", "SPARE_TIE_FANOUT is not a number")
    return roles, cfg_roles, tie_map, fanout


# =============================================================================
# Netlist walks
# =============================================================================

def input_ports(net):
    return [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]


def driver(net):
    outputs = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if outputs else None


def describe(inst):
    master = inst.getMaster().getName()
    if master.startswith("sg13g2_tie"):
        return f"tied by {inst.getName()}"
    return f"from {inst.getName()} ({master})"


def clock_root(net, cache):
    """(port, inverted, clock gates passed, where the walk stopped)"""
    key = net.getName() if net is not None else None
    if key in cache:
        return cache[key]
    start, inverted, gates, stopped = net, False, [], None
    port = None
    for _ in range(64):
        if net is None:
            stopped = "open"
            break
        ports = input_ports(net)
        if ports:
            port = ports[0]
            break
        source = driver(net)
        if source is None:
            stopped = f"{net.getName()} without a single driver"
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
            net = inst.findITerm("A").getNet()
        elif master.startswith(CLOCK_BUFFERS):
            net = inst.findITerm("A").getNet()
        elif fnmatch.fnmatch(master, CLOCK_GATE):
            gates.append(inst.getName())
            net = inst.findITerm("CLK").getNet()
        else:
            stopped = describe(inst)
            break
    result = (port, inverted, gates, stopped)
    if start is not None:
        cache[key] = result
    return result


def clock_fault(pin, clock, cache):
    port, inverted, gates, stopped = clock_root(pin.getNet(), cache)
    if port is None:
        return f"CLK reaches no clock port, {stopped}"
    if port != clock:
        return f"CLK on {port}, not {clock}"
    if gates:
        return f"CLK gated by {gates[0]}"
    if inverted:
        return f"CLK on the falling edge of {clock}"
    return None


def scan_enable_fault(net):
    """scan_en reaches SCE through buffers and inverter pairs."""
    inverted = False
    for _ in range(64):
        if net is None:
            return "open"
        if "scan_en" in input_ports(net):
            return "inverted from scan_en" if inverted else None
        source = driver(net)
        if source is None:
            return f"on {net.getName()} without a single driver"
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_inv_"):
            inverted = not inverted
        elif not master.startswith(BUFFERS):
            return describe(inst)
        net = inst.findITerm("A").getNet()
    return "too deep"


def reset_fault(net, clock, cache):
    """The domain's reset comes from its port or a two-stage synchronizer,
    through buffers, inverters and the reset bypass multiplexer."""
    pending, seen = [(net, False)], set()
    while pending:
        net, inverted = pending.pop()
        if net is None:
            return "open"
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        if len(seen) > 256:
            return "too deep"
        ports = input_ports(net)
        if ports:
            if ports[0] != RESET_PORTS[clock]:
                return f"from port {ports[0]}, not {RESET_PORTS[clock]}"
            if inverted:
                return f"inverted from {ports[0]}"
            continue
        source = driver(net)
        if source is None:
            return f"on {net.getName()} without a single driver"
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith(BUFFERS):
            pending.append((inst.findITerm("A").getNet(), inverted))
        elif master.startswith("sg13g2_inv_"):
            pending.append((inst.findITerm("A").getNet(), not inverted))
        elif master.startswith("sg13g2_mux2_"):
            pending += [(inst.findITerm("A0").getNet(), inverted), (inst.findITerm("A1").getNet(), inverted)]
        elif master.startswith(FLOPS) and source.getMTerm().getName() == "Q":
            first = driver(inst.findITerm("D").getNet()) if inst.findITerm("D").getNet() else None
            synchronizer = first is not None and first.getInst().getMaster().getName().startswith(FLOPS)
            port = clock_root(inst.findITerm("CLK").getNet(), cache)[0]
            if not synchronizer:
                return f"from register {inst.getName()}, which is no synchronizer stage"
            if port != clock:
                return f"from synchronizer {inst.getName()} on {port}"
            if inverted:
                return f"inverted from synchronizer {inst.getName()}"
        else:
            return describe(inst)
    return None


def scan_source_fault(net):
    """SCD takes a scan flop's Q, a lockup latch's Q or scan_in, through
    buffers and the inverter pairs of timing repair."""
    for _ in range(64):
        if net is None:
            return "open"
        ports = input_ports(net)
        if ports:
            return None if ports[0].startswith("scan_in[") else f"from port {ports[0]}"
        source = driver(net)
        if source is None:
            return f"on {net.getName()} without a single driver"
        inst = source.getInst()
        master = inst.getMaster().getName()
        pin = source.getMTerm().getName()
        if master.startswith("sg13g2_sdf") and pin == "Q":
            return None
        if inst.getName().startswith(LOCKUP) and pin == "Q":
            return None
        if not master.startswith(REPEATERS):
            return describe(inst)
        net = inst.findITerm("A").getNet()
    return "too deep"


def scan_load_fault(net, functional=False, skipped=()):
    """Q loads one scan input, a scan flop's SCD, a lockup latch's D or
    scan_out, through repeaters. A flip-flop in use may load more."""
    pending, seen, taken, other = [net], set(), 0, []
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName().startswith("scan_out["):
                taken += 1
            else:
                other.append(f"port {bterm.getName()}")
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                taken += 1
            elif inst.getName().startswith(LOCKUP) and pin == "D":
                taken += 1
            elif inst.getName() in skipped:
                other.append(f"{inst.getName()}/{pin}")
            elif inst.getName().startswith(SCAN_OUT_BUFFER) or master.startswith(REPEATERS):
                pending.append(output_net(inst))
            else:
                other.append(f"{inst.getName()}/{pin}")
    if other and not functional:
        return f"Q loads {', '.join(other[:3])}"
    if taken == 0:
        return "Q loads no scan input"
    if taken > 1:
        return f"Q loads {taken} scan inputs"
    return None


def scan_chains(block, skipped=()):
    """Flip-flop name -> chain index, traced from scan_in[i], not through
    the spares in use."""
    def sinks(net):
        found, pending, visited = [], [net], set()
        while pending and len(visited) < 256:
            net = pending.pop()
            if net is None or net.getName() in visited:
                continue
            visited.add(net.getName())
            found += [bterm for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst, pin = iterm.getInst(), iterm.getMTerm().getName()
                master = inst.getMaster().getName()
                if (pin == "SCD" and master.startswith("sg13g2_sdf")) or \
                        (pin == "D" and inst.getName().startswith(LOCKUP)):
                    found.append(iterm)
                elif inst.getName() in skipped:
                    continue
                elif inst.getName().startswith(SCAN_OUT_BUFFER) or master.startswith(REPEATERS):
                    pending.append(output_net(inst))
        return found

    chain_of = {}
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        for _ in range(100000):
            found = sinks(net)
            if len(found) != 1 or isinstance(found[0], odb.dbBTerm):
                break
            inst = found[0].getInst()
            if inst.getName() in chain_of:
                break
            chain_of[inst.getName()] = chain
            net = output_net(inst)
        chain += 1
    return chain_of


def read_chain_report(path):
    """Flip-flop name -> chain index from the stitcher's report."""
    chain_of = {}
    chain = None
    header = re.compile(r"^chain (\d+) length \d+ changes \d+$")
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = header.match(line.strip())
            if match:
                chain = int(match.group(1))
            elif line.startswith("  ") and chain is not None and len(line.split()) == 1:
                chain_of[line.strip()] = chain
            else:
                stop("chain report", f"{path} line {number} unparsed")
    if not chain_of:
        stop("chain report", f"{path} lists no flip-flops")
    return chain_of


# =============================================================================
# Spares in use
# =============================================================================

def read_used(path):
    """Rows of the ECO's list of spares taken into use, by name."""
    rows = {}
    with open(path, newline="") as table:
        reader = csv.DictReader(table)
        lacking = [column for column in USED_COLUMNS if column not in (reader.fieldnames or [])]
        if lacking:
            stop("used list", f"{path} lacks column {' '.join(lacking)}")
        for number, row in enumerate(reader, 2):
            name = (row["name"] or "").strip()
            if name in rows:
                stop("used list", f"{path} line {number} repeats {name}")
            rows[name] = {column: (row[column] or "").strip() for column in USED_COLUMNS}
    return rows


def drivers(net):
    return sum(1 for iterm in net.getITerms() if iterm.isOutputSignal()) + len(input_ports(net))


def net_loads(net):
    """Input pins and output ports on the net, antenna diodes left out."""
    loads = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
             if not iterm.isOutputSignal() and not iterm.getInst().getMaster().getName().startswith(ANTENNA)]
    return loads + [f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def tie_value(net):
    source = driver(net)
    return TIE_VALUES.get(source.getInst().getMaster().getName()) if source is not None else None


def constant_fault(inst, held, free):
    """An input left on a tie net must hold the value that passes the
    others, so that every driven input still sets the output."""
    master = inst.getMaster().getName()
    function = FUNCTIONS.get(master.rsplit("_", 1)[0])
    if function is None:
        return f"inputs {' '.join(sorted(held))} on tie nets, no logic known for {master}"
    if not free:
        return "every input on a tie net"
    constants = {pin: value for pin, (value, _) in held.items()}
    for pin in free:
        others = [other for other in free if other != pin]
        for values in itertools.product((False, True), repeat=len(others)):
            levels = {**constants, **dict(zip(others, values))}
            if function({**levels, pin: False}) != function({**levels, pin: True}):
                break
        else:
            ties = ", ".join(f"{other} {'high' if value else 'low'}" for other, (value, _) in sorted(held.items()))
            return f"{pin} has no effect with {ties}"
    return None


def used_faults(inst, kind, listed, fanout):
    """A gate, tie or diode in use: driven inputs, a loaded output on the
    listed net, and tie nets within their fanout. Returns the faults and
    the inputs held on tie nets."""
    found, held, free = [], {}, []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin, net = iterm.getMTerm().getName(), iterm.getNet()
        if net is None:
            found.append(f"{pin} open" if not iterm.isOutputSignal() else f"{pin} drives no net")
            continue
        if kind == "diode" or iterm.isOutputSignal():
            if listed and net.getName() != listed:
                found.append(f"{pin} on {net.getName()}, the list gives {listed}")
        count = drivers(net)
        loads = net_loads(net)
        if iterm.isOutputSignal():
            if count != 1:
                found.append(f"{pin} on {net.getName()} with {count} drivers")
            if not loads:
                found.append(f"{pin} drives {net.getName()} without a load")
            if kind == "tie" and len(loads) > fanout:
                found.append(f"{pin} net {net.getName()} has {len(loads)} loads, limit {fanout}")
            continue
        if count != 1:
            found.append(f"{pin} on {net.getName()} without a single driver")
            continue
        value = tie_value(net)
        if value is None:
            free.append(pin)
            continue
        held[pin] = (value, net.getName())
        if len(loads) > fanout:
            found.append(f"{pin} on tie net {net.getName()} with {len(loads)} loads, limit {fanout}")
    if kind == "gate" and held and not found:
        found.append(constant_fault(inst, held, free))
    return found, held


# =============================================================================
# Regions
# =============================================================================

def region_boxes(block):
    """Regions in um, as the spare insertion derives them from the placed SRAMs."""
    dbu = block.getDbUnitsPerMicron()
    halo = round(float(setting("MACRO_HALO")) * dbu)
    core = block.getCoreArea()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().getName() == setting("SRAM_MASTER"):
            box = inst.getBBox()
            macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not macros:
        stop("regions", f"no {setting('SRAM_MASTER')} placed")
    block_llx = min(box[0] for box in macros)
    block_urx = max(box[2] for box in macros)
    block_top = max(box[3] for box in macros)
    west_column = sorted((box for box in macros if box[0] == block_llx), key=lambda box: box[1])
    gap_llx = west_column[0][2]
    gap_urx = min([box[0] for box in macros if box[0] > gap_llx] + [block_urx])
    band_bottom = block_top + halo

    regions = {
        "west": (core.xMin(), core.yMin(), block_llx - halo, band_bottom),
        "east": (block_urx + halo, core.yMin(), core.xMax(), band_bottom),
        "band": (core.xMin(), band_bottom, core.xMax(), core.yMax()),
    }
    channel = 0
    for lower_box, upper_box in zip(west_column, west_column[1:]):
        lower, upper = lower_box[3] + halo, upper_box[1] - halo
        if upper <= lower:
            continue
        channel += 1
        regions[f"ch{channel}w"] = (block_llx - halo, lower, gap_llx, upper)
        regions[f"ch{channel}e"] = (gap_urx, lower, block_urx + halo, upper)
    return {name: tuple(value / dbu for value in box) for name, box in regions.items()}


def region_of(regions, x, y):
    """The region holding the point, else the nearest one."""
    best, best_distance = None, None
    for name, (x1, y1, x2, y2) in regions.items():
        distance = max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)
        if best_distance is None or distance < best_distance:
            best, best_distance = name, distance
    return best


# =============================================================================
# Distances
# =============================================================================

def nearest(points, targets):
    """Manhattan distance from each point to its nearest target"""
    distances = numpy.empty(len(points))
    for start in range(0, len(points), 20000):
        chunk = points[start:start + 20000]
        table = numpy.abs(chunk[:, None, 0] - targets[None, :, 0]) + \
            numpy.abs(chunk[:, None, 1] - targets[None, :, 1])
        distances[start:start + len(chunk)] = table.min(axis=1)
    return distances


def site_samples(block):
    """Points on every row's sites, SAMPLE_STEP apart, in um."""
    dbu = block.getDbUnitsPerMicron()
    points = []
    for row in block.getRows():
        box = row.getBBox()
        half = row.getSite().getWidth() / 2
        xs = numpy.arange(box.xMin() + half, box.xMax(), SAMPLE_STEP * dbu)
        if len(xs) == 0 or xs[-1] < box.xMax() - half:
            xs = numpy.append(xs, box.xMax() - half)
        points.append(numpy.column_stack((xs, numpy.full(len(xs), (box.yMin() + box.yMax()) / 2))))
    if not points:
        stop("rows", "the layout has no rows")
    points = numpy.concatenate(points)

    # Sites under a placement blockage, such as a macro's halo, hold no cell
    keep = numpy.ones(len(points), dtype=bool)
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        keep &= ~((points[:, 0] > box.xMin()) & (points[:, 0] < box.xMax()) &
                  (points[:, 1] > box.yMin()) & (points[:, 1] < box.yMax()))
    return points[keep] / dbu


def reach(samples, targets):
    """Largest distance from a sample to its nearest target, and where."""
    if len(targets) == 0:
        return None, None
    distances = nearest(samples, numpy.array(targets, dtype=float))
    worst = int(distances.argmax())
    return float(distances[worst]), samples[worst]


# =============================================================================
# Bad case
# =============================================================================

def make_bad(block, roles, group, path):
    """A copy with a spare flop's scan enable tied and a spare gate's output loaded."""
    flop_role = next(role for role, (kind, _, clock) in roles.items() if kind == "flop" and clock == "clk_core")
    gate_role = next(role for role, (kind, _, _) in roles.items() if kind == "gate")
    tie_role = next(role for role, (kind, master, _) in roles.items() if kind == "tie" and "tielo" in master)
    diode_role = next(role for role, (kind, _, _) in roles.items() if kind == "diode")
    insts = {}
    for role in (flop_role, gate_role, tie_role, diode_role):
        insts[role] = block.findInst(f"{group}_{role}")
        if insts[role] is None:
            stop("bad case", f"no {group}_{role} in the layout")
    tie_net = output_net(insts[tie_role])
    if tie_net is None:
        stop("bad case", f"{group}_{tie_role} drives no net")

    scan_enable = insts[flop_role].findITerm("SCE")
    scan_enable.disconnect()
    scan_enable.connect(tie_net)
    print(f"EDIT  {insts[flop_role].getName()} SCE to {tie_net.getName()}")

    output = next(iterm for iterm in insts[gate_role].getITerms() if iterm.isOutputSignal())
    if output.getNet() is not None:
        stop("bad case", f"{insts[gate_role].getName()} already drives {output.getNet().getName()}")
    net = odb.dbNet.create(block, f"{insts[gate_role].getName()}_loaded")
    net.setSigType("SIGNAL")
    output.connect(net)
    diode_pin = next(iterm for iterm in insts[diode_role].getITerms() if iterm.getSigType() == "SIGNAL")
    diode_pin.connect(net)
    print(f"EDIT  {insts[gate_role].getName()} {output.getMTerm().getName()} to {net.getName()}, "
          f"loaded by {insts[diode_role].getName()}/{diode_pin.getMTerm().getName()}")

    odb.write_def(block, path)
    print(f"wrote {path}")


def nearby_nets(block, inst, count):
    """Output nets of the logic cells nearest the instance."""
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    candidates = []
    for other in block.getInsts():
        master = other.getMaster().getName()
        if other.getName().startswith("spare_") or other.getMaster().getType() != "CORE" or \
                master.startswith(PHYSICAL + FLOPS + CLOCK_BUFFERS + ("sg13g2_tie", ANTENNA)) or \
                fnmatch.fnmatch(master, CLOCK_GATE):
            continue
        net = output_net(other)
        if net is None or net.getSigType() != "SIGNAL" or net.getBTerms() or drivers(net) != 1:
            continue
        other_box = other.getBBox()
        distance = abs((other_box.xMin() + other_box.xMax()) / 2 - x) + \
            abs((other_box.yMin() + other_box.yMax()) / 2 - y)
        candidates.append((distance, net.getName()))
    names = []
    for _, name in sorted(candidates):
        if name not in names:
            names.append(name)
        if len(names) == count:
            break
    return [block.findNet(name) for name in names]


def make_used_test(block, roles, group, folder):
    """A test fix on one group: its NAND2 on two nearby nets feeds its
    inverter, whose output is the D of its first flip-flop. A copy with the
    NAND2's B input open and an unlisted buffer ahead of the flip-flop."""
    def role_of(kind, prefix):
        return next(role for role, (role_kind, master, clock) in roles.items()
                    if role_kind == kind and master.startswith(prefix) and clock in (None, "clk_core"))

    insts = {}
    for key, kind, prefix in (("nand", "gate", "sg13g2_nand2_"), ("inverter", "gate", "sg13g2_inv_"),
                              ("buffer", "gate", "sg13g2_buf_"), ("flop", "flop", "sg13g2_sdf")):
        insts[key] = block.findInst(f"{group}_{role_of(kind, prefix)}")
        if insts[key] is None:
            stop("used test", f"no {group}_{role_of(kind, prefix)} in the layout")
    nand, inverter, buffer, flop = insts["nand"], insts["inverter"], insts["buffer"], insts["flop"]

    def move(inst, pin, net):
        iterm = inst.findITerm(pin)
        iterm.disconnect()
        iterm.connect(net)
        print(f"EDIT  {inst.getName()} {pin} to {net.getName()}")

    def new_net(name):
        net = odb.dbNet.create(block, name)
        net.setSigType("SIGNAL")
        return net

    first, second = nearby_nets(block, nand, 2)
    nand_net = new_net(f"{nand.getName()}_y")
    and_net = new_net(f"{inverter.getName()}_y")
    move(nand, "A", first)
    move(nand, "B", second)
    move(nand, "Y", nand_net)
    move(inverter, "A", nand_net)
    move(inverter, "Y", and_net)
    move(flop, "D", and_net)
    odb.write_def(block, os.path.join(folder, "patched.def"))

    flop_net = flop.findITerm("Q").getNet()
    with open(os.path.join(folder, "used_spares.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(USED_COLUMNS)
        writer.writerow([nand.getName(), nand.getMaster().getName(), group,
                         f"test_nand (!(A*B)) of {first.getName()} and {second.getName()}", nand_net.getName()])
        writer.writerow([inverter.getName(), inverter.getMaster().getName(), group, "test_and (!A)", and_net.getName()])
        writer.writerow([flop.getName(), flop.getMaster().getName(), group, "test_and_q", flop_net.getName()])
    print(f"wrote {folder}/patched.def and used_spares.csv")

    nand.findITerm("B").disconnect()
    print(f"EDIT  {nand.getName()} B open")
    buffer_net = new_net(f"{buffer.getName()}_x")
    move(buffer, "A", and_net)
    move(buffer, "X", buffer_net)
    move(flop, "D", buffer_net)
    odb.write_def(block, os.path.join(folder, "bad.def"))
    print(f"wrote {folder}/bad.def")


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", help="CSV of every spare instance")
    parser.add_argument("--chains", help="scan chain report of the stitcher")
    parser.add_argument("--used", help="CSV of the spares that an ECO takes into use")
    parser.add_argument("--bad-out", help="write a bad copy of the layout here and stop")
    parser.add_argument("--used-test", help="write a test fix, its list and a bad copy into this folder and stop")
    parser.add_argument("--bad-group", help="group that the bad copies edit")
    args = parser.parse_args()

    for path in args.lef + [args.def_file] + [path for path in (args.chains, args.used) if path]:
        if not os.path.isfile(path):
            stop("inputs", f"no file {path}")
    roles, cfg_roles, tie_map, fanout = read_roles()
    listed = read_used(args.used) if args.used else {}

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        stop("inputs", f"cannot read {args.def_file}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    if args.bad_out or args.used_test:
        if not args.bad_group:
            stop("bad case", "--bad-out and --used-test need --bad-group")
        if args.bad_out:
            make_bad(block, roles, args.bad_group, args.bad_out)
        else:
            make_used_test(block, roles, args.bad_group, args.used_test)
        return

    def centre(inst):
        box = inst.getBBox()
        return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)

    # =========================================================================
    # Names and groups
    # =========================================================================

    groups = {}
    wrong_names = []
    spare_count = 0
    resized = []
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        spare_count += 1
        match = SPARE_NAME.match(name)
        if not match or match.group(3) not in roles:
            wrong_names.append(f"{name} has no known group and role")
            continue
        group, role = match.group(1), match.group(3)
        # Timing repair may resize a spare flip-flop, which is not dont_touch
        master = inst.getMaster().getName()
        if roles[role][0] == "flop":
            same = master.rsplit("_", 1)[0] == roles[role][1].rsplit("_", 1)[0]
        else:
            same = master == roles[role][1]
        if not same:
            wrong_names.append(f"{name} is {master}, not {roles[role][1]}")
        elif master != roles[role][1]:
            resized.append(f"{name} {master}")
        if not inst.isPlaced():
            wrong_names.append(f"{name} not placed")
        groups.setdefault(group, {})[role] = inst
    if spare_count == 0:
        stop("spare cells", f"no instance named spare_* in {args.def_file}")
    checked("spare names", wrong_names, f"{spare_count} cells in {len(groups)} groups, each with its role's master"
            + (f"; flip-flops resized by timing repair: {', '.join(resized)}" if resized else ""))

    def group_of(inst):
        match = SPARE_NAME.match(inst.getName())
        return match.group(1) if match else None

    # Every listed spare must be in the layout with the master and group given
    used = {}
    if args.used:
        members = {inst.getName(): inst for group in groups.values() for inst in group.values()}
        wrong_rows = []
        for name, row in sorted(listed.items()):
            inst = members.get(name)
            if inst is None:
                known = block.findInst(name) is not None
                wrong_rows.append(f"{name} {'is no spare of a known group and role' if known else 'not in the layout'}")
                continue
            if inst.getMaster().getName() != row["master"]:
                wrong_rows.append(f"{name} is {inst.getMaster().getName()}, the list gives {row['master']}")
            if group_of(inst) != row["group"]:
                wrong_rows.append(f"{name} is in {group_of(inst)}, the list gives {row['group']}")
            if not row["role"]:
                wrong_rows.append(f"{name} has no role")
            used[name] = row
        checked("used list", wrong_rows,
                f"{len(listed)} spares taken into use, each in the layout with the master and group of the list")

    # =========================================================================
    # Connections
    # =========================================================================

    tie_nets = {}
    for group, members in groups.items():
        for role, inst in members.items():
            if roles[role][0] == "tie":
                tie_nets.setdefault(group, {})[role] = output_net(inst)

    def tie_fault(inst, group, role, pin, net):
        ties = {net_of.getName(): tie for tie, net_of in tie_nets.get(group, {}).items() if net_of is not None}
        if net is None:
            return f"{inst.getName()} {pin} open"
        if net.getName() not in ties:
            return f"{inst.getName()} {pin} on {net.getName()}, no tie net of {group}"
        wanted = tie_map.get((role, pin))
        if wanted and ties[net.getName()] != wanted:
            wanted_net = tie_nets[group].get(wanted)
            return f"{inst.getName()} {pin} on {net.getName()}, the tie map gives " + \
                (wanted_net.getName() if wanted_net is not None else f"{group}_{wanted}")
        return None

    clock_cache = {}
    faults = {"gate": [], "tie": [], "diode": [], "flop": [], "used": []}
    counts = {"gate": 0, "tie": 0, "diode": 0, "flop": 0, "used": 0}
    failed = set()
    flop_clock = {}
    held = []
    for group, members in sorted(groups.items()):
        for role, inst in sorted(members.items()):
            kind, _, clock = roles[role]
            name = inst.getName()
            found = []
            signal = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]

            if name in used and kind != "flop":
                found, constants = used_faults(inst, kind, used[name]["net"], fanout)
                found = [f"{name} {fault}" for fault in found if fault]
                held += [f"{name} {pin} {'high' if value else 'low'} on {net}"
                         for pin, (value, net) in sorted(constants.items())]

            elif kind == "gate":
                for iterm in signal:
                    pin, net = iterm.getMTerm().getName(), iterm.getNet()
                    if iterm.isOutputSignal():
                        if net is not None:
                            loads = sum(1 for other in net.getITerms() if not other.isOutputSignal())
                            plural = "s" if loads != 1 else ""
                            found.append(f"{name} {pin} drives {net.getName()} ({loads} load{plural})")
                    else:
                        found.append(tie_fault(inst, group, role, pin, net))

            elif kind == "tie":
                net = output_net(inst)
                if net is None:
                    found.append(f"{name} drives no net")
                else:
                    loads = [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()]
                    strangers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in loads
                                 if group_of(iterm.getInst()) != group and iterm.getInst().getName() not in used]
                    strangers += [f"port {bterm.getName()}" for bterm in net.getBTerms()]
                    if strangers:
                        found.append(f"{name} net {net.getName()} loads {', '.join(strangers[:3])} outside {group}")
                    if len(loads) > fanout:
                        found.append(f"{name} net {net.getName()} has {len(loads)} loads, limit {fanout}")

            elif kind == "diode":
                for iterm in signal:
                    if iterm.getNet() is not None:
                        found.append(f"{name} {iterm.getMTerm().getName()} on {iterm.getNet().getName()}")

            else:
                pins = {iterm.getMTerm().getName(): iterm for iterm in signal}
                missing = [pin for pin in ("D", "CLK", "RESET_B", "SCE", "SCD", "Q") if pin not in pins]
                if missing:
                    found.append(f"{name} lacks pin {' '.join(missing)}")
                else:
                    data = pins["D"].getNet()
                    if name not in used:
                        found.append(tie_fault(inst, group, role, "D", data))
                    elif data is None:
                        found.append("D open")
                    elif drivers(data) != 1:
                        found.append(f"D on {data.getName()} without a single driver")
                    elif tie_value(data) is not None:
                        found.append(f"D {describe(driver(data).getInst())}")
                    found.append(clock_fault(pins["CLK"], clock, clock_cache))
                    fault = reset_fault(pins["RESET_B"].getNet(), clock, clock_cache)
                    found.append(f"RESET_B {fault}" if fault else None)
                    fault = scan_enable_fault(pins["SCE"].getNet())
                    found.append(f"SCE {fault}" if fault else None)
                    fault = scan_source_fault(pins["SCD"].getNet())
                    found.append(f"SCD {fault}" if fault else None)
                    found.append(scan_load_fault(pins["Q"].getNet(), name in used, used))
                    output = pins["Q"].getNet()
                    wanted = used[name]["net"] if name in used else None
                    if wanted and (output is None or output.getName() != wanted):
                        found.append(f"Q on {output.getName() if output else 'no net'}, the list gives {wanted}")
                    if "Q_N" in pins and pins["Q_N"].getNet() is not None:
                        found.append(f"Q_N on {pins['Q_N'].getNet().getName()}")
                    found = [fault if fault is None or fault.startswith(name) else f"{name} {fault}"
                             for fault in found]
                flop_clock[name] = clock_root(pins["CLK"].getNet(), clock_cache)[0] if "CLK" in pins else None

            found = [fault for fault in found if fault]
            counts["used" if name in used else kind] += 1
            faults["used" if name in used else kind] += found
            if found:
                failed.add(name)

    for kind, noun in (("gate", "gates"), ("tie", "tie cells"), ("diode", "diodes"), ("flop", "flip-flops")):
        if counts[kind] == 0:
            faults[kind].append(f"no spare {noun}")
    checked("spare gates", faults["gate"],
            f"{counts['gate']} gates with every input on its group's tie by the tie map and the output open; "
            f"dont_touch is not held in DEF, so gates and tie nets are checked by connection only")
    checked("spare ties", faults["tie"],
            f"{counts['tie']} tie cells, each loading only its own group, at most {fanout} loads")
    checked("spare diodes", faults["diode"], f"{counts['diode']} diodes with their pin open")
    checked("spare flip-flops", faults["flop"],
            f"{counts['flop']} flip-flops with D tied, an ungated rising clock and the reset of their domain, "
            f"on the scan_en tree and a chain")
    if args.used:
        checked("used spares", faults["used"],
                f"{counts['used']} spares in use with every input driven and the output on its net and loaded, "
                f"flip-flops on their clock, reset, scan_en and chain; {len(held)} inputs held on a tie net")
        if not faults["used"]:
            for line in held:
                print(f"      {line}")

    # A group is complete when all its roles are present, pass and are
    # unused. The clk_cfg roles come as a set, in the groups nearest the
    # clk_cfg registers.
    base_roles = {role for role in roles if role not in cfg_roles}
    used_groups = {SPARE_NAME.match(name).group(1) for name in used}
    complete, incomplete, cfg_groups = [], [], 0
    for group, members in sorted(groups.items()):
        present = set(members)
        has_cfg = bool(present & cfg_roles)
        cfg_groups += has_cfg
        missing = sorted((base_roles | (cfg_roles if has_cfg else set())) - present)
        broken = sorted(inst.getName() for inst in members.values() if inst.getName() in failed)
        if missing:
            incomplete.append(f"{group} lacks {' '.join(missing)}")
        elif broken:
            incomplete.append(f"{group} has failing cells {' '.join(broken)}")
        elif group not in used_groups:
            complete.append(group)
    try:
        wanted_cfg = int(setting("SPARE_CFG_GROUPS"))
    except ValueError:
        stop("settings", "SPARE_CFG_GROUPS is not a number")
    if cfg_groups != wanted_cfg:
        incomplete.append(f"{cfg_groups} groups with clk_cfg flip-flops, setting {wanted_cfg}")
    checked("spare groups", incomplete,
            f"{len(complete)} of {len(groups)} groups complete, "
            + (f"{len(used_groups)} with spares in use, {cfg_groups} with clk_cfg flip-flops" if args.used
               else f"{cfg_groups} of them with clk_cfg flip-flops"))

    # =========================================================================
    # Chains
    # =========================================================================

    chain_of = scan_chains(block, used)
    flop_names = sorted(flop_clock)
    if args.chains:
        reported = read_chain_report(args.chains)
        moved = [f"{name} on chain {chain_of.get(name, 'none')}, report {reported.get(name, 'none')}"
                 for name in flop_names if chain_of.get(name) != reported.get(name)]
        checked("spare chains", moved,
                f"{len(flop_names)} spare flip-flops on the chains that the stitcher's report gives")
        chain_source = reported
    else:
        chain_source = chain_of

    # =========================================================================
    # Counts
    # =========================================================================

    regions = region_boxes(block)
    by_master = {}
    by_region_cells = {name: 0 for name in regions}
    by_region_groups = {name: 0 for name in regions}
    placed, taps = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE") or master.getName().startswith(PHYSICAL) or not inst.isPlaced():
            continue
        placed += 1
        taps += master.getType() == "CORE_WELLTAP"
    centres = {}
    for group, members in groups.items():
        for inst in members.values():
            x, y = centre(inst)
            centres[inst.getName()] = (x, y)
            master = inst.getMaster().getName()
            by_master[master] = by_master.get(master, 0) + 1
            by_region_cells[region_of(regions, x, y)] += 1

    group_centre, group_radius = {}, {}
    for group, members in groups.items():
        boxes = [inst.getBBox() for inst in members.values()]
        gx = (min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu
        gy = (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu
        group_centre[group] = (gx, gy)
        group_radius[group] = max(abs(centres[inst.getName()][0] - gx) + abs(centres[inst.getName()][1] - gy)
                                  for inst in members.values())
        by_region_groups[region_of(regions, gx, gy)] += 1

    print(f"FIGURE spare_cells {spare_count}")
    for master, count in sorted(by_master.items()):
        print(f"FIGURE spare_cells_{master} {count}")
    for region in regions:
        print(f"FIGURE spare_groups_in_{region} {by_region_groups[region]}")
        print(f"FIGURE spare_cells_in_{region} {by_region_cells[region]}")
    print(f"FIGURE spare_share_pct {100.0 * spare_count / max(placed, 1):.2f} "
          f"({spare_count} of {placed} placed cells; fill and decap left out, tie cells, antenna diodes "
          f"and {taps} tap cells counted)")

    # Spares left by master and region
    if args.used:
        left, taken = {}, {}
        for members in groups.values():
            for inst in members.values():
                master = inst.getMaster().getName()
                if inst.getName() in used:
                    taken[master] = taken.get(master, 0) + 1
                else:
                    key = (region_of(regions, *centres[inst.getName()]), master)
                    left[key] = left.get(key, 0) + 1
        print(f"{'spares left':20}" + "".join(f"{region:>6}" for region in regions) + f"{'left':>7}{'used':>6}")
        for master in sorted(by_master):
            row = [left.get((region, master), 0) for region in regions]
            print(f"  {master:18}" + "".join(f"{count:6}" for count in row) + f"{sum(row):7}{taken.get(master, 0):6}")
        for region in regions:
            for master in sorted(by_master):
                print(f"FIGURE spare_left_{region}_{master} {left.get((region, master), 0)}")
        print(f"FIGURE spare_used {len(used)} (in {len(used_groups)} group{'s' if len(used_groups) != 1 else ''})")

    # =========================================================================
    # Reach
    # =========================================================================

    samples = site_samples(block)

    def where(point):
        return f"site ({point[0]:.1f} {point[1]:.1f}) in {region_of(regions, point[0], point[1])}"

    # The reach limits hold for the groups as inserted. A fix takes groups
    # into use, so with a used list they are notes and do not fail.
    def limit(passed, name, detail):
        if args.used:
            print(f"NOTE  {name:22} {detail}")
        else:
            item(passed, name, detail)

    distance, point = reach(samples, [group_centre[group] for group in complete])
    if distance is None:
        limit(False, "spare reach", "no complete group")
    else:
        print(f"FIGURE spare_reach_um {distance:.1f} ({where(point)}, {len(samples)} sites sampled "
              f"{SAMPLE_STEP:g} um apart)")
        limit(distance <= REACH_LIMIT, "spare reach",
              f"{distance:.1f} um from the farthest {where(point)} to a complete group, limit {REACH_LIMIT:g} um")

    # Spare flip-flops that pass and are unused, by the clock of their role
    usable = {clock: [] for clock in RESET_PORTS}
    for name in flop_clock:
        if name not in failed and name not in used:
            usable[roles[SPARE_NAME.match(name).group(3)][2]].append(centres[name])
    for clock, targets in usable.items():
        distance, point = reach(samples, targets)
        if distance is None:
            limit(False, f"{clock} spares", f"no passing spare flip-flop on {clock}")
        else:
            print(f"FIGURE spare_flop_reach_{clock}_um {distance:.1f} ({where(point)}, {len(targets)} flip-flops)")

    registers = []
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith(FLOPS):
            continue
        pin = inst.findITerm("CLK")
        if pin is not None and clock_root(pin.getNet(), clock_cache)[0] == "clk_cfg":
            registers.append((inst.getName(), centre(inst)))
    if registers and usable["clk_cfg"]:
        distances = nearest(numpy.array([point for _, point in registers]), numpy.array(usable["clk_cfg"]))
        worst = int(distances.argmax())
        print(f"FIGURE clk_cfg_register_reach_um {distances[worst]:.1f} "
              f"({registers[worst][0]}, {len(registers)} clk_cfg registers)")
    elif registers:
        limit(False, "clk_cfg registers", f"{len(registers)} clk_cfg registers, "
              f"{len(usable['clk_cfg'])} passing clk_cfg spares")
    else:
        item(False, "clk_cfg registers", f"{len(registers)} clk_cfg registers, "
             f"{len(usable['clk_cfg'])} passing clk_cfg spares")

    widest = max(group_radius, key=group_radius.get)
    print(f"FIGURE spare_group_radius_um {group_radius[widest]:.1f} "
          f"({widest}, centre to its farthest cell's centre)")

    # =========================================================================
    # List
    # =========================================================================

    if args.list:
        with open(args.list, "w", newline="") as table:
            writer = csv.writer(table)
            writer.writerow(["name", "master", "kind", "group", "region", "x_um", "y_um", "clock", "chain", "used"])
            for group, members in sorted(groups.items()):
                for role, inst in sorted(members.items()):
                    name = inst.getName()
                    x, y = centres[name]
                    kind = roles[role][0]
                    clock = (flop_clock.get(name) or "none") if kind == "flop" else ""
                    chain = chain_source.get(name, "none") if kind == "flop" else ""
                    writer.writerow([name, inst.getMaster().getName(), kind, group, region_of(regions, x, y),
                                     f"{x:.2f}", f"{y:.2f}", clock, chain, used.get(name, {}).get("role", "")])
        print(f"wrote {args.list}")

    failures = results.count(False)
    print(f"VERDICT {'PASS' if failures == 0 else 'FAIL'} ({failures} of {len(results)} items failed)")
    sys.exit(1 if failures else 0)


main()
