# -----------------------------------------------------------------------------
# timing_model_check.py  clock-to-output of the corner timing models
# -----------------------------------------------------------------------------

import argparse
import re
import sys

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--typ", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--port", required=True, help="output whose figures are listed")
    args = parser.parse_args()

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


if __name__ == "__main__":
    sys.exit(main())
