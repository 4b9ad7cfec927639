# -----------------------------------------------------------------------------
# timing_model_check.py  corner timing models against the routed block
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
EDGES = ("rising_edge", "falling_edge")


def read_model(path):
    """Pins of the one cell, with direction and clock-to-output tables."""
    pins = {}
    stack = []
    timing = None
    table = None
    values = None
    with open(path) as text:
        for line in text:
            if values is not None:
                values += line
                if ");" in line:
                    numbers = [float(number) for number in re.findall(r"[-+0-9.eE]+", values.split("(", 1)[1])]
                    timing["tables"][table] = numbers
                    values = None
                continue
            found = GROUP.match(line)
            if found:
                kind, name = found.groups()
                stack.append(kind)
                if kind == "pin":
                    pin = pins.setdefault(name, {"direction": None, "arcs": []})
                elif kind == "timing" and stack[-2] == "pin":
                    timing = {"related_pin": None, "timing_type": "combinational", "early": False, "tables": {}}
                    pin["arcs"].append(timing)
                elif stack[-2:-1] == ["timing"]:
                    table = kind
                continue
            if line.strip() == "}":
                if not stack:
                    sys.exit(f"timing_model_check: unbalanced braces in {path}")
                stack.pop()
                continue
            if stack and stack[-1] in ("cell_rise", "cell_fall") and line.strip().startswith("values("):
                values = line
                if ");" in line:
                    values = None
                    timing["tables"][table] = [float(number) for number in
                                               re.findall(r"[-+0-9.eE]+", line.split("(", 1)[1])]
                continue
            found = ATTRIBUTE.match(line)
            if found and stack:
                key, value = found.groups()
                if stack[-1] == "pin" and key == "direction":
                    pin["direction"] = value
                elif stack[-1] == "timing" and key in ("related_pin", "timing_type"):
                    timing[key] = value
                elif stack[-1] == "timing" and key == "sdf_cond":
                    timing["early"] = True
    if stack or values is not None:
        sys.exit(f"timing_model_check: {path} ends inside a group")
    return pins


def clock_to_output(pins):
    """Late clock-to-output of each output and clock edge: (first entry, largest entry) in ns."""
    arcs = {}
    for name, pin in pins.items():
        if pin["direction"] != "output":
            continue
        for timing in pin["arcs"]:
            if timing["timing_type"] not in EDGES or timing["early"]:
                continue
            tables = [timing["tables"][kind] for kind in ("cell_rise", "cell_fall") if kind in timing["tables"]]
            if not tables:
                continue
            key = (name, timing["related_pin"], timing["timing_type"])
            arcs[key] = (max(table[0] for table in tables), max(max(table) for table in tables))
    return arcs


# =============================================================================
# Corner order
# =============================================================================

def check_order(args):
    corners = {"slow": args.slow, "typ": args.typ, "fast": args.fast}
    pins = {corner: read_model(path) for corner, path in corners.items()}
    arcs = {corner: clock_to_output(found) for corner, found in pins.items()}
    failures = []

    names = set(pins["slow"])
    for corner in ("typ", "fast"):
        if set(pins[corner]) != names:
            failures.append(f"{corner} model has other pins than the slow one")
    outputs = sorted(name for name, pin in pins["slow"].items() if pin["direction"] == "output")
    clocked = {key[0] for key in arcs["slow"]}
    print(f"pins {len(names)}, outputs {len(outputs)}, with clock-to-output {len(clocked)}")
    for name in outputs:
        if name not in clocked:
            print(f"  no clock-to-output arc: {name}")
    if not arcs["slow"]:
        failures.append("no clock-to-output arc in the slow model")

    compared = 0
    for key, slow in sorted(arcs["slow"].items()):
        if key not in arcs["fast"] or key not in arcs["typ"]:
            failures.append(f"{key[0]} from {key[1]}: arc missing at a faster corner")
            continue
        typ = arcs["typ"][key]
        fast = arcs["fast"][key]
        compared += 1
        for point in (0, 1):
            if not fast[point] < typ[point] < slow[point]:
                failures.append(f"{key[0]} from {key[1]}: clock-to-output fast {fast[point]:.3f}, "
                                f"typ {typ[point]:.3f}, slow {slow[point]:.3f} ns")
    print(f"arcs compared {compared}")

    print(f"clock-to-output of {args.port}, ns (least clock slew and load / largest table entry)")
    shown = False
    for corner in ("slow", "typ", "fast"):
        for key, (first, largest) in sorted(arcs[corner].items()):
            if key[0] == args.port:
                print(f"FIGURE {corner:5} {key[1]:9} {key[2]:12} {first:7.3f} {largest:7.3f}")
                shown = True
    if not shown:
        failures.append(f"{args.port} has no clock-to-output arc")

    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  {len(failures) - 20} more")
    print(f"VERDICT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# =============================================================================
# Port paths against the routed block
# =============================================================================

# A clock-to-output arc is the block's own arrival at the port, with the
# driver's delay tabled over the load, so only the table's interpolation
# stands between the two. The setup arcs come out up to 0.15 ns larger than
# the routed block's requirement at the slow corner, which costs the chip
# margin but never hides a path, so more room is left on that side.
OPTIMISTIC_NS = 0.015
PESSIMISTIC_NS = {"output": 0.015, "input": 0.200}
SIGNOFF_SLACK_NS = 0.002


def read_ports(path):
    """(port, direction, clock, edge) -> (ns, slack or None) from port_timing.tcl."""
    figures = {}
    with open(path) as text:
        for line in text:
            if line.startswith("#") or not line.strip():
                continue
            name, direction, clock, edge, value, slack = line.split()
            figures[(name, direction, clock, edge)] = (float(value), None if slack == "-" else float(slack))
    if not figures:
        sys.exit(f"timing_model_check: no port figures in {path}")
    return figures


def read_signoff_slacks(path):
    """Sign-off's late slack at each output port, from its timing facts."""
    slacks = {}
    with open(path) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            if len(words) >= 6 and words[0] == "slack" and words[1] == "max" and words[3] == "1":
                slacks[words[5]] = min(float(words[4]), slacks.get(words[5], float("inf")))
    if not slacks:
        sys.exit(f"timing_model_check: no port slack in {path}")
    return slacks


GROUPS = ["bus_in_", "bus_out_", "ds_", "so_", "re_", "s_axi_", "mbist_", "scan_", "rst_", "clk_"]


def group_of(name):
    return next((group for group in GROUPS if name.startswith(group)), name)


def check_ports(args):
    reference = read_ports(args.reference)
    model = read_ports(args.model)
    failures = []
    skipped = sorted({key[0] for key in set(reference) | set(model)
                      if any(fnmatch.fnmatch(key[0], pattern) for pattern in args.skip)})

    # Model's excess over the routed block: positive where it is pessimistic
    excess = {}
    for key in sorted(set(reference) | set(model)):
        if key[0] in skipped:
            continue
        if key not in model:
            failures.append(f"{key[0]} {key[3]} on {key[2]}: no arc in the model")
            continue
        if key not in reference:
            failures.append(f"{key[0]} {key[3]} on {key[2]}: arc in the model, no path in the block")
            continue
        difference = model[key][0] - reference[key][0]
        excess[key] = difference if key[1] == "output" else -difference

    print(f"corner {args.corner}: {len(excess)} port figures compared, {len(skipped)} ports left out "
          f"({' '.join(args.skip)})")
    print(f"tolerance: model at most {OPTIMISTIC_NS:.3f} ns optimistic, at most {PESSIMISTIC_NS['output']:.3f} ns"
          f" pessimistic at an output and {PESSIMISTIC_NS['input']:.3f} ns at an input")
    print(f"{'group':10} {'kind':16} {'figures':>7} {'least':>8} {'most':>8}  ns, positive where the model is pessimistic")
    by_group = defaultdict(list)
    for key, value in excess.items():
        by_group[(group_of(key[0]), key[1])].append(value)
    for (group, direction), values in sorted(by_group.items()):
        kind = "clock-to-output" if direction == "output" else "setup"
        print(f"{group:10} {kind:16} {len(values):7} {min(values):+8.4f} {max(values):+8.4f}")
    outside = [(key, value) for key, value in excess.items()
               if value < -OPTIMISTIC_NS or value > PESSIMISTIC_NS[key[1]]]
    if outside:
        failures.append(f"{len(outside)} of {len(excess)} port figures outside the tolerance, the largest:")
    for (name, direction, clock, edge), value in sorted(outside, key=lambda item: -abs(item[1]))[:20]:
        side = "optimistic" if value < 0 else "pessimistic"
        kind = "clock-to-output" if direction == "output" else "setup"
        failures.append(f"{name} {edge} {kind} on {clock}: model {abs(value):.4f} ns {side}")

    # Listed ports, as the chip sees them
    print("port          kind             clock     edge  block     model     ns")
    for name in args.port:
        for key in sorted(key for key in excess if key[0] == name):
            kind = "clock-to-output" if key[1] == "output" else "required"
            print(f"FIGURE {args.corner.split('_')[0]:4} {name:12} {kind:16} {key[2]:9} {key[3]:4} "
                  f"{reference[key][0]:8.4f} {model[key][0]:8.4f}")
        if not any(key[0] == name for key in excess):
            failures.append(f"{name} has no figure in both")

    # The reference against sign-off's own slack at each output
    if args.signoff:
        signoff = read_signoff_slacks(args.signoff)
        worst = 0.0
        compared = 0
        for name, slack in sorted(signoff.items()):
            own = [value[1] for key, value in reference.items() if key[0] == name and value[1] is not None]
            if not own:
                continue
            compared += 1
            worst = max(worst, abs(min(own) - slack))
            if abs(min(own) - slack) > SIGNOFF_SLACK_NS:
                failures.append(f"{name}: block slack {min(own):.4f} ns, sign-off {slack:.4f} ns")
        print(f"FIGURE {args.corner.split('_')[0]:4} reference against sign-off: {compared} outputs, "
              f"largest slack difference {worst:.4f} ns")
        if not compared:
            failures.append("no output slack of sign-off to compare")
    else:
        failures.append("no sign-off timing given for the reference")

    for failure in failures[:30]:
        print(f"FAIL  {failure}")
    if len(failures) > 30:
        print(f"FAIL  {len(failures) - 30} more")
    print(f"VERDICT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


# =============================================================================
# Wrapper netlist
# =============================================================================

def write_wrapper(args):
    """A top with one instance of the block, every port wired straight out."""
    with open(args.netlist) as text:
        head = text.read(200000)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", head, re.M)
    if not declarations:
        sys.exit(f"timing_model_check: no ports in {args.netlist}")
    names = [name for _, _, name in declarations]
    with open(args.out, "w") as text:
        text.write(f"module {args.top} ({', '.join(names)});\n")
        for direction, width, name in declarations:
            text.write(f" {direction} {width.strip() + ' ' if width else ''}{name};\n")
        text.write(f" {args.cell} u_block ({', '.join(f'.{name}({name})' for name in names)});\n")
        text.write("endmodule\n")
    print(f"wrapper {args.top} with {len(names)} ports")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    order = commands.add_parser("order")
    order.add_argument("--slow", required=True)
    order.add_argument("--typ", required=True)
    order.add_argument("--fast", required=True)
    order.add_argument("--port", required=True, help="output whose figures are listed")
    ports = commands.add_parser("ports")
    ports.add_argument("--corner", required=True)
    ports.add_argument("--reference", required=True, help="port figures of the routed block")
    ports.add_argument("--model", required=True, help="port figures of the model in a wrapper")
    ports.add_argument("--signoff", help="sign-off's timing facts of the same corner and mode")
    ports.add_argument("--skip", nargs="*", default=[], help="ports left out, as glob patterns")
    ports.add_argument("--port", nargs="*", default=[], help="ports whose figures are listed")
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--cell", default="cumin_mrx")
    wrapper.add_argument("--top", default="cumin_mrx_chip")
    wrapper.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"order": check_order, "ports": check_ports, "wrapper": write_wrapper}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
