#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_report.py  power by group, unit and clock gate
# -----------------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict

CLOCK_PORTS      = ("clk_core", "clk_cfg", "clk_bus")
MAIN_CLOCK       = "clk_core"
REPORT_TOLERANCE = 0.005
CANDIDATE_ROWS   = 40

INSTANCES = os.path.join("power", "instances.tsv")
ACTIVITY  = os.path.join("activity", "activity.tcl")
NETLIST   = os.path.join("layout", "final.v")
REPORT    = "report.json"
COLUMNS   = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
OUTPUTS   = ("groups.csv", "units.csv", "clock_gates.csv", "gating_candidates.csv", "power_report.txt")

# =============================================================================
# Cell kinds
# =============================================================================

CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
DELAY      = re.compile(r"^sg13g2_dlygate4sd\d_\d+$")
REGISTER   = re.compile(r"^sg13g2_(s?dfr?b\w*|dl[lh]\w*)_\d+$")
MACRO      = re.compile(r"^RM_IHPSG13_1P_\w+$")
PHYSICAL   = re.compile(r"^sg13g2_((fill|decap)_\d+|tiehi|tielo|antennanp)$")
FILL       = re.compile(r"^sg13g2_(fill|decap)_\d+$")
LOGIC      = re.compile(r"^sg13g2_(inv|buf|and[234]|or[234]|nand[234]b?|nor[234]b?|xor2|xnor2|a21oi?"
                        r"|a22oi|a221oi|o21ai|mux[24]|ebufn|einvn)_\d+$")
LEAF_LOAD  = re.compile(r"^sg13g2_(buf|inv)_")

REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
MACRO_CLOCK_PIN     = re.compile(r"^\w*CLK$")

# Clock repeaters, with the pin the clock enters by and the one it leaves by
REPEATERS = (
    (re.compile(r"^sg13g2_buf_\d+$"), "A",   "X"),
    (re.compile(r"^sg13g2_inv_\d+$"), "A",   "Y"),
    (DELAY,                           "A",   "X"),
    (CLOCK_GATE,                      "CLK", "GCLK"),
)

# Clock network parts by name
TRUNK     = re.compile(r"^clk_\w+_trunk_\w+_buffer$")
TAP       = re.compile(r"^clk_\w+_tap_\w+(_buffer|_split\d*)$")
PAD       = re.compile(r"^clock_pad_\d+$")
CFG_DELAY = re.compile(r"^clk_cfg_delay\d*$")
TREE      = re.compile(r"^clkbuf_")

# Repair, port and scan-out buffers by name
HOLD   = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|fanout|max_cap|load_slew|wire|split)\d+$|^(port_buffer|scan_out_buffer)_\w+$")

# Spare cells for metal-only ECOs, of every kind, by name
SPARE = re.compile(r"^spare_\w+$")

TOP_LEVEL     = "top level"
SPARES        = "spares"
CLOCK_NETWORK = "clock network"

GROUPS = (
    ("trunk",           "clk_core trunk"),
    ("taps",            "clk_core taps and splits"),
    ("padding",         "clk_core padding buffers"),
    ("gates",           "clk_core clock gates"),
    ("leaf",            "clk_core leaf drivers"),
    ("clk_cfg",         "clk_cfg network"),
    ("clk_bus",         "clk_bus network"),
    ("registers_full",  "registers, full-rate clock"),
    ("registers_gated", "registers, gated clock"),
    ("logic",           "combinational logic"),
    ("macros",          "SRAM macros"),
    ("hold",            "hold buffers"),
    ("repair",          "repair and port buffers"),
    ("spares",          "spare cells"),
    ("physical",        "tie cells, diodes and fill"),
)


class Failure(Exception):
    pass


def repeater_pins(cell):
    for pattern, input_pin, output_pin in REPEATERS:
        if pattern.match(cell):
            return input_pin, output_pin
    return None


# =============================================================================
# Inputs
# =============================================================================

def read_instances(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} missing")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path} lacks the column(s) {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            name, cell = fields[index[0]], fields[index[1]]
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power value is not a number")
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path} line {number}: a power value is not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path} line {number}: total_w is not the sum of its parts")
            if not name or not cell:
                raise Failure(f"{path} line {number}: empty instance or cell")
            if name in rows:
                raise Failure(f"{path} line {number}: instance {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path} holds no instances")
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")


def read_activity(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} missing")
    activity = {}
    depth = None
    with open(path) as script:
        for number, line in enumerate(script, 1):
            line = line.rstrip("\n")
            # The file ends in the loop that applies the array, which is
            # taken whole as long as its braces balance.
            if depth is None and line.startswith("foreach "):
                depth = 0
                loop = number
            if depth is not None:
                if number != loop and depth == 0 and line.strip():
                    raise Failure(f"{path} line {number}: unparsed line after the closing loop")
                depth += line.count("{") - line.count("}")
                if depth < 0:
                    raise Failure(f"{path} line {number}: unbalanced braces in the closing loop")
                continue
            if not line.strip() or line.startswith("#"):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"{path} line {number}: unparsed line")
            name = TCL_ESCAPE.sub(r"\1", match.group(1))
            try:
                rate, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise Failure(f"{path} line {number}: activity of {name} is not numeric")
            if not (rate >= 0 and 0 <= duty <= 1):
                raise Failure(f"{path} line {number}: activity of {name} out of range")
            activity[name] = (rate, duty)
    if depth not in (None, 0):
        raise Failure(f"{path}: unbalanced braces in the closing loop")
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|\{[^}]*\}|[^\s(){},]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b(.*)$", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bhdoBHDO][\da-fA-FxXzZ_]+")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} missing")
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    header = re.search(r"\bmodule\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", text, re.S)
    if not header or text.count("endmodule") != 1:
        raise Failure(f"{path} is not one flat module")
    body = text[header.end():text.rindex("endmodule")]

    inputs = set()
    instances = {}
    terms = defaultdict(list)
    for statement in body.split(";"):
        if not statement.strip():
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            if declaration.group(1) == "input":
                names = re.sub(r"\[\s*\d+\s*:\s*\d+\s*\]", " ", declaration.group(2))
                inputs.update(name.strip() for name in names.split(",") if name.strip())
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise Failure(f"{path}: unparsed statement '{' '.join(statement.split())[:80]}'")
        cell, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        if re.sub(r"[\s,]", "", CONNECTION.sub("", connections)):
            raise Failure(f"{path}: unparsed connection of {name}")
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if not net:
                continue
            if net.startswith("{"):
                bits = [found.group(0) for found in NET.finditer(net[1:-1])]
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = net_name(bit)
            else:
                pins[pin] = net_name(net)
        if name in instances:
            raise Failure(f"{path}: instance {name} placed twice")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if "'" not in net:
                terms[net].append((name, pin))
    return inputs, instances, terms


def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} missing")
    try:
        with open(path) as report:
            figure = json.load(report)["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} has no figures.power_mw")
    if isinstance(figure, bool) or not isinstance(figure, (int, float)) or not figure > 0:
        raise Failure(f"{path}: figures.power_mw is not a positive number")
    return float(figure)


# =============================================================================
# Clock networks
# =============================================================================

# Membership of a clock network is decided by connectivity alone. A cell
# belongs to it when the clock reaches the cell's clock input from the port
# through buffers, inverters, delay cells and clock gates. Register and
# macro clock pins end the walk as sinks.
def trace_clocks(inputs, instances, terms):
    network = {}
    sinks = {}
    for clock in CLOCK_PORTS:
        if clock not in inputs:
            raise Failure(f"the netlist has no input port {clock}")
        if not terms.get(clock):
            raise Failure(f"clock port {clock} drives nothing")
        front = [(clock, None, False)]
        while front:
            net, parent, gated = front.pop()
            for name, pin in terms[net]:
                cell, pins = instances[name]
                repeater = repeater_pins(cell)
                if repeater and pin == repeater[1]:
                    continue
                if name in network or name in sinks:
                    other = (network.get(name) or sinks.get(name))["clock"]
                    if other != clock:
                        raise Failure(f"{name} is reached from both {other} and {clock}")
                    # A macro has several clock pins, so it may be seen once per pin.
                    if name in sinks and sinks[name]["kind"] == "macro" and MACRO_CLOCK_PIN.match(pin):
                        sinks[name]["parents"].append(parent)
                        sinks[name]["gated"] = sinks[name]["gated"] or gated
                        continue
                    raise Failure(f"{name} is reached twice from {clock}")
                if repeater and pin == repeater[0]:
                    gate = bool(CLOCK_GATE.match(cell))
                    network[name] = {"clock": clock, "parent": parent, "gated": gated, "gate": gate,
                                     "units": set(), "registers": 0, "register_w": 0.0}
                    output = pins.get(repeater[1])
                    if output:
                        front.append((output, name, gated or gate))
                elif REGISTER.match(cell) and pin in REGISTER_CLOCK_PINS:
                    sinks[name] = {"clock": clock, "parents": [parent], "gated": gated, "kind": "register"}
                elif MACRO.match(cell) and MACRO_CLOCK_PIN.match(pin):
                    sinks[name] = {"clock": clock, "parents": [parent], "gated": gated, "kind": "macro"}
                elif PHYSICAL.match(cell):
                    continue
                else:
                    raise Failure(f"clock {clock} reaches {name}/{pin} ({cell}), "
                                  f"which is neither a repeater nor a clock pin")
    return network, sinks


def unit_of(name):
    if SPARE.match(name):
        return SPARES
    return name.split(".", 1)[0] if "." in name else TOP_LEVEL


# A leaf inverter is an inverter whose output has one load, and that load is
# no buffer or inverter (the leaf_inverter rule of the global route stage).
def leaf_inverter(name, instances, terms):
    cell, pins = instances[name]
    if not cell.startswith("sg13g2_inv_") or "Y" not in pins:
        return False
    loads = [load for load in terms[pins["Y"]] if load != (name, "Y")]
    return len(loads) == 1 and not LEAF_LOAD.match(instances[loads[0][0]][0])


# Names split a network into its parts, in this order: trunk and tap names
# of the trunk script, padding of the balance step, the clk_cfg delay, clock
# gates by cell, the tree builder's clkbuf names and leaf inverters by the
# rule above. A network cell that matches none fails the report.
def clock_part(name, cell, instances, terms):
    if TRUNK.match(name):
        return "trunk"
    if TAP.match(name):
        return "taps"
    if PAD.match(name):
        return "padding"
    if CFG_DELAY.match(name):
        return "delay"
    if CLOCK_GATE.match(cell):
        return "gates"
    if TREE.match(name) or leaf_inverter(name, instances, terms):
        return "leaf"
    return None


# =============================================================================
# Groups
# =============================================================================

def classify(rows, instances, terms, network, sinks):
    groups = {}
    for name, (cell, *_) in rows.items():
        if name in network:
            part = clock_part(name, cell, instances, terms)
            if part is None:
                raise Failure(f"clock network cell {name} ({cell}) has a name of no known part")
            clock = network[name]["clock"]
            if clock != MAIN_CLOCK:
                part = clock
            elif part == "delay":
                raise Failure(f"clk_cfg delay cell {name} hangs on {clock}")
            groups[name] = part
        elif SPARE.match(name):
            groups[name] = "spares"
        elif REGISTER.match(cell):
            if name not in sinks:
                raise Failure(f"register {name} ({cell}) has no clock from a clock port")
            groups[name] = "registers_gated" if sinks[name]["gated"] else "registers_full"
        elif MACRO.match(cell):
            groups[name] = "macros"
        elif CLOCK_GATE.match(cell):
            raise Failure(f"clock gate {name} has no clock from a clock port")
        elif PHYSICAL.match(cell):
            groups[name] = "physical"
        elif HOLD.match(name) or DELAY.match(cell):
            groups[name] = "hold"
        elif "." not in name and REPAIR.match(name):
            groups[name] = "repair"
        elif LOGIC.match(cell):
            groups[name] = "logic"
        else:
            raise Failure(f"instance {name} has the cell {cell}, which no group takes")
    return groups


# =============================================================================
# Report
# =============================================================================

def mw(watts):
    return watts * 1e3


def share(part, total):
    return 100.0 * part / total if total else 0.0


def strip_register(name):
    name = re.sub(r"\$.*$", "", name)
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
    return name


def lookup(activity, key, what):
    if key not in activity:
        raise Failure(f"no activity for {what} {key}")
    return activity[key]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(header)
        writer.writerows(rows)


def build(folder):
    rows = read_instances(os.path.join(folder, INSTANCES))
    activity = read_activity(os.path.join(folder, ACTIVITY))
    inputs, instances, terms = read_netlist(os.path.join(folder, NETLIST))
    report_mw = read_report(os.path.join(folder, REPORT))

    # The netlist leaves out cells without signal pins, such as fill.
    for name in instances:
        if name not in rows:
            raise Failure(f"netlist instance {name} has no row in {INSTANCES}")
    for name, (cell, *_) in rows.items():
        if name not in instances and not PHYSICAL.match(cell):
            raise Failure(f"{INSTANCES} instance {name} is not in the netlist")
        if name in instances and instances[name][0] != cell:
            raise Failure(f"{name} is {cell} in {INSTANCES} and {instances[name][0]} in the netlist")

    frequency = {}
    for clock in CLOCK_PORTS:
        rate, _ = lookup(activity, clock, "clock port")
        if rate <= 0:
            raise Failure(f"clock port {clock} does not toggle")
        frequency[clock] = rate / 2

    network, sinks = trace_clocks(inputs, instances, terms)
    groups = classify(rows, instances, terms, network, sinks)

    # Units below each network cell, and the registers below each gate
    for name, sink in sinks.items():
        unit = unit_of(name)
        power = rows[name][4]
        above = set()
        for parent in sink["parents"]:
            while parent is not None and parent not in above:
                above.add(parent)
                parent = network[parent]["parent"]
        for parent in above:
            node = network[parent]
            node["units"].add(unit)
            if sink["kind"] == "register":
                node["registers"] += 1
                node["register_w"] += power

    # By group
    total_w = sum(row[4] for row in rows.values())
    group_sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    for name, key in groups.items():
        sums = group_sums[key]
        sums[0] += 1
        for position in range(1, 5):
            sums[position] += rows[name][position]
    group_total = sum(sums[4] for sums in group_sums.values())
    if len(groups) != len(rows) or abs(group_total - total_w) > 1e-9 * total_w:
        raise Failure(f"the groups add up to {mw(group_total):.4f} mW, the instances to {mw(total_w):.4f} mW")
    if abs(mw(total_w) - report_mw) > REPORT_TOLERANCE * report_mw:
        raise Failure(f"the instances add up to {mw(total_w):.3f} mW, {REPORT} gives {report_mw:.3f} mW")

    # A clock network cell counts to a unit when every register and macro it
    # clocks lies in that unit. It counts to the clock network row when they
    # span units or lie at the top level, or when it clocks none.
    unit_sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, _, _, _, power) in rows.items():
        if name in network:
            units = network[name]["units"]
            unit = next(iter(units)) if len(units) == 1 and TOP_LEVEL not in units else CLOCK_NETWORK
            column = 1
        else:
            unit = unit_of(name)
            register = groups[name].startswith("registers") or (groups[name] == "spares" and REGISTER.match(cell))
            column = 2 if register else 3
        sums = unit_sums[unit]
        if not FILL.match(cell):
            sums[0] += 1
        sums[column] += power

    # Clock gates
    gates = []
    for name, node in network.items():
        if not node["gate"]:
            continue
        clock_rate, _ = lookup(activity, f"{name}.CLK", "clock gate pin")
        _, gate_duty = lookup(activity, f"{name}.GATE", "clock gate pin")
        gated_rate, _ = lookup(activity, f"{name}.GCLK", "clock gate pin")
        if clock_rate <= 0:
            raise Failure(f"clock gate {name} has no toggling clock input")
        gates.append((name, unit_of(name), node["clock"], gate_duty, gated_rate / clock_rate,
                      node["registers"], node["register_w"], rows[name][4]))
    gates.sort(key=lambda gate: (-gate[6], gate[0]))

    # Registers on full-rate clocks by name, the spares aside
    candidates = {}
    for name, sink in sinks.items():
        if sink["kind"] != "register" or sink["gated"] or SPARE.match(name):
            continue
        rate, _ = lookup(activity, f"{name}.Q", "register output")
        key = (strip_register(name), sink["clock"])
        entry = candidates.setdefault(key, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += rows[name][4]
        entry[2] += rate / frequency[sink["clock"]]
    candidates = sorted(((name, clock, count, power, toggles / count)
                         for (name, clock), (count, power, toggles) in candidates.items()),
                        key=lambda entry: (-entry[3], entry[0]))

    return {
        "total_w": total_w, "report_mw": report_mw, "frequency": frequency,
        "groups": group_sums, "units": unit_sums, "gates": gates, "candidates": candidates,
        "network": network, "sinks": sinks,
    }


def render(folder, result):
    total_w = result["total_w"]
    groups = result["groups"]
    lines = []

    clock_w = sum(groups[key][4] for key in ("trunk", "taps", "padding", "gates", "leaf", "clk_cfg", "clk_bus"))
    register_w = groups["registers_full"][4] + groups["registers_gated"][4]
    full_count = groups["registers_full"][0]
    gated_count = groups["registers_gated"][0]
    spare_count, spare_w = groups["spares"][0], groups["spares"][4]
    lines.append(f"Power of {os.path.normpath(folder)}")
    lines.append(f"  total             {mw(total_w):8.3f} mW of instances, {result['report_mw']:.3f} mW reported")
    lines.append(f"  clock networks    {mw(clock_w):8.3f} mW  {share(clock_w, total_w):5.1f} %")
    lines.append(f"  registers         {mw(register_w):8.3f} mW  {share(register_w, total_w):5.1f} %"
                 f"  ({full_count} on full-rate clocks, {gated_count} gated)")
    lines.append(f"  spare cells       {mw(spare_w):8.3f} mW  {share(spare_w, total_w):5.1f} %"
                 f"  ({f'{spare_count} cells' if spare_count else 'none in this layout'})")
    lines.append("  clocks            " + ", ".join(
        f"{clock} {frequency / 1e6:.1f} MHz" for clock, frequency in result["frequency"].items()))
    lines.append("")

    lines.append("Power by group")
    lines.append(f"  {'group':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} "
                 f"{'total mW':>9} {'share %':>7}")
    group_rows = []
    for key, title in GROUPS:
        count, internal, switching, leakage, total = groups[key]
        group_rows.append([title, count, f"{mw(internal):.4f}", f"{mw(switching):.4f}", f"{mw(leakage):.5f}",
                           f"{mw(total):.4f}", f"{share(total, total_w):.2f}"])
        lines.append(f"  {title:<28} {count:>7} {mw(internal):9.3f} {mw(switching):9.3f} {mw(leakage):8.4f} "
                     f"{mw(total):9.3f} {share(total, total_w):7.1f}")
    counts = sum(entry[0] for entry in groups.values())
    sums = [sum(entry[position] for entry in groups.values()) for position in range(1, 5)]
    lines.append(f"  {'sum':<28} {counts:>7} {mw(sums[0]):9.3f} {mw(sums[1]):9.3f} {mw(sums[2]):8.4f} "
                 f"{mw(sums[3]):9.3f} {100.0:7.1f}")
    lines.append("")

    lines.append("Power by unit (a clock cell counts to a unit when all the registers and macros it clocks lie in "
                 "that unit)")
    lines.append(f"  {'unit':<16} {'cells':>7} {'clock mW':>9} {'regs mW':>9} {'other mW':>9} "
                 f"{'total mW':>9} {'share %':>7}")
    unit_rows = []
    for unit, (count, clock, registers, other) in sorted(result["units"].items(),
                                                          key=lambda item: -sum(item[1][1:])):
        total = clock + registers + other
        unit_rows.append([unit, count, f"{mw(clock):.4f}", f"{mw(registers):.4f}", f"{mw(other):.4f}",
                          f"{mw(total):.4f}", f"{share(total, total_w):.2f}"])
        lines.append(f"  {unit:<16} {count:>7} {mw(clock):9.3f} {mw(registers):9.3f} {mw(other):9.3f} "
                     f"{mw(total):9.3f} {share(total, total_w):7.1f}")
    lines.append("")

    lines.append("Clock gates (enable as the duty of GATE, rate as the toggles of GCLK over those of CLK)")
    lines.append(f"  {'instance':<48} {'unit':<12} {'enable':>8} {'rate':>8} {'regs':>5} {'regs mW':>8} "
                 f"{'gate mW':>8}")
    gate_rows = []
    for name, unit, clock, duty, rate, count, register_power, gate_power in result["gates"]:
        gate_rows.append([name, unit, clock, f"{duty:.5f}", f"{rate:.5f}", count,
                          f"{mw(register_power):.5f}", f"{mw(gate_power):.5f}"])
        lines.append(f"  {name:<48} {unit:<12} {duty:8.5f} {rate:8.5f} {count:>5} {mw(register_power):8.4f} "
                     f"{mw(gate_power):8.4f}")
    lines.append("")

    candidates = result["candidates"]
    lines.append(f"Registers on full-rate clocks by name, the largest {min(CANDIDATE_ROWS, len(candidates))} "
                 f"of {len(candidates)} (Q toggles per clock cycle, mean)")
    lines.append(f"  {'register':<56} {'clock':<8} {'count':>6} {'mW':>8} {'Q/cycle':>8}")
    candidate_rows = []
    for name, clock, count, power, toggles in candidates:
        candidate_rows.append([name, clock, count, f"{mw(power):.5f}", f"{toggles:.5f}"])
    for name, clock, count, power, toggles in candidates[:CANDIDATE_ROWS]:
        lines.append(f"  {name:<56} {clock:<8} {count:>6} {mw(power):8.4f} {toggles:8.4f}")

    tables = {
        "groups.csv": (["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_pct"],
                       group_rows),
        "units.csv": (["unit", "cells", "clock_mw", "register_mw", "other_mw", "total_mw", "share_pct"],
                      unit_rows),
        "clock_gates.csv": (["instance", "unit", "clock", "enable_duty", "gated_rate", "registers",
                             "register_mw", "gate_mw"], gate_rows),
        "gating_candidates.csv": (["register", "clock", "count", "total_mw", "q_toggles_per_cycle"],
                                  candidate_rows),
    }
    return "\n".join(lines) + "\n", tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="sign-off folder of the block")
    parser.add_argument("out", help="folder for the tables and the text report")
    args = parser.parse_args()

    try:
        # Stale results must not outlive a failed run.
        for name in OUTPUTS:
            path = os.path.join(args.out, name)
            if os.path.exists(path):
                os.remove(path)

        result = build(args.folder)
        text, tables = render(args.folder, result)
        os.makedirs(args.out, exist_ok=True)
        for name, (header, rows) in tables.items():
            write_csv(os.path.join(args.out, name), header, rows)
        with open(os.path.join(args.out, "power_report.txt"), "w") as report:
            report.write(text)
    except (Failure, OSError, UnicodeDecodeError) as failure:
        print(f"power_report: {failure}", file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
