# -----------------------------------------------------------------------------
# spare_report.py  spare-cell groups, their connections and reach
# -----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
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


def scan_load_fault(net):
    """Q loads one scan input, a scan flop's SCD, a lockup latch's D or
    scan_out, through repeaters."""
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
            elif inst.getName().startswith(SCAN_OUT_BUFFER) or master.startswith(REPEATERS):
                pending.append(output_net(inst))
            else:
                other.append(f"{inst.getName()}/{pin}")
    if other:
        return f"Q loads {', '.join(other[:3])}"
    if taken == 0:
        return "Q loads no scan input"
    if taken > 1:
        return f"Q loads {taken} scan inputs"
    return None


def scan_chains(block):
    """Flip-flop name -> chain index, traced from scan_in[i]."""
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


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--list", help="CSV of every spare instance")
    parser.add_argument("--chains", help="scan chain report of the stitcher")
    parser.add_argument("--bad-out", help="write a bad copy of the layout here and stop")
    parser.add_argument("--bad-group", help="group that the bad copy edits")
    args = parser.parse_args()

    for path in args.lef + [args.def_file] + ([args.chains] if args.chains else []):
        if not os.path.isfile(path):
            stop("inputs", f"no file {path}")
    roles, cfg_roles, tie_map, fanout = read_roles()

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        stop("inputs", f"cannot read {args.def_file}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    if args.bad_out:
        if not args.bad_group:
            stop("bad case", "--bad-out needs --bad-group")
        make_bad(block, roles, args.bad_group, args.bad_out)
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
    faults = {"gate": [], "tie": [], "diode": [], "flop": []}
    counts = {"gate": 0, "tie": 0, "diode": 0, "flop": 0}
    failed = set()
    flop_clock = {}
    for group, members in sorted(groups.items()):
        for role, inst in sorted(members.items()):
            kind, _, clock = roles[role]
            name = inst.getName()
            found = []
            signal = [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]

            if kind == "gate":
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
                    strangers = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                                 for iterm in loads if group_of(iterm.getInst()) != group]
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
                    found.append(tie_fault(inst, group, role, "D", pins["D"].getNet()))
                    found.append(clock_fault(pins["CLK"], clock, clock_cache))
                    fault = reset_fault(pins["RESET_B"].getNet(), clock, clock_cache)
                    found.append(f"RESET_B {fault}" if fault else None)
                    fault = scan_enable_fault(pins["SCE"].getNet())
                    found.append(f"SCE {fault}" if fault else None)
                    fault = scan_source_fault(pins["SCD"].getNet())
                    found.append(f"SCD {fault}" if fault else None)
                    found.append(scan_load_fault(pins["Q"].getNet()))
                    if "Q_N" in pins and pins["Q_N"].getNet() is not None:
                        found.append(f"Q_N on {pins['Q_N'].getNet().getName()}")
                    found = [fault if fault is None or fault.startswith(name) else f"{name} {fault}"
                             for fault in found]
                flop_clock[name] = clock_root(pins["CLK"].getNet(), clock_cache)[0] if "CLK" in pins else None

            found = [fault for fault in found if fault]
            counts[kind] += 1
            faults[kind] += found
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

    # A group is complete when all its roles are present and pass. The
    # clk_cfg roles come as a set, in the groups nearest the clk_cfg registers.
    base_roles = {role for role in roles if role not in cfg_roles}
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
        else:
            complete.append(group)
    try:
        wanted_cfg = int(setting("SPARE_CFG_GROUPS"))
    except ValueError:
        stop("settings", "SPARE_CFG_GROUPS is not a number")
    if cfg_groups != wanted_cfg:
        incomplete.append(f"{cfg_groups} groups with clk_cfg flip-flops, setting {wanted_cfg}")
    checked("spare groups", incomplete,
            f"{len(complete)} of {len(groups)} groups complete, {cfg_groups} of them with clk_cfg flip-flops")

    # =========================================================================
    # Chains
    # =========================================================================

    chain_of = scan_chains(block)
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

    # =========================================================================
    # Reach
    # =========================================================================

    samples = site_samples(block)

    def where(point):
        return f"site ({point[0]:.1f} {point[1]:.1f}) in {region_of(regions, point[0], point[1])}"

    distance, point = reach(samples, [group_centre[group] for group in complete])
    if distance is None:
        item(False, "spare reach", "no complete group")
    else:
        print(f"FIGURE spare_reach_um {distance:.1f} ({where(point)}, {len(samples)} sites sampled "
              f"{SAMPLE_STEP:g} um apart)")
        item(distance <= REACH_LIMIT, "spare reach",
             f"{distance:.1f} um from the farthest {where(point)} to a complete group, limit {REACH_LIMIT:g} um")

    # Spare flip-flops that pass, by the clock of their role
    usable = {clock: [] for clock in RESET_PORTS}
    for name in flop_clock:
        if name not in failed:
            usable[roles[SPARE_NAME.match(name).group(3)][2]].append(centres[name])
    for clock, targets in usable.items():
        distance, point = reach(samples, targets)
        if distance is None:
            item(False, f"{clock} spares", f"no passing spare flip-flop on {clock}")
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
            writer.writerow(["name", "master", "kind", "group", "region", "x_um", "y_um", "clock", "chain"])
            for group, members in sorted(groups.items()):
                for role, inst in sorted(members.items()):
                    name = inst.getName()
                    x, y = centres[name]
                    kind = roles[role][0]
                    clock = (flop_clock.get(name) or "none") if kind == "flop" else ""
                    chain = chain_source.get(name, "none") if kind == "flop" else ""
                    writer.writerow([name, inst.getMaster().getName(), kind, group,
                                     region_of(regions, x, y), f"{x:.2f}", f"{y:.2f}", clock, chain])
        print(f"wrote {args.list}")

    failures = results.count(False)
    print(f"VERDICT {'PASS' if failures == 0 else 'FAIL'} ({failures} of {len(results)} items failed)")
    sys.exit(1 if failures else 0)


main()
