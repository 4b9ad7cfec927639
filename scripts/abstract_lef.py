# -----------------------------------------------------------------------------
# abstract_lef.py  obstructions and check of the LEF abstract
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRACK_LAYER = "Metal5"
OPEN_LAYER = "TopMetal2"
SUPPLY_LAYER = "TopMetal1"
GROUPS = ["bus_in_", "bus_out_", "ds_", "so_", "re_", "s_axi_", "mbist_", "scan_", "rst_", "clk_"]

# Pin placement by port group: groups, edge, layer, place, pins
PLACEMENT = [
    (("ds_",), "west", "Metal3", "below the north band", 62),
    (("bus_in_",), "west", "Metal3", "level with the north band", 144),
    (("so_", "re_"), "east", "Metal3", "below the north band", 114),
    (("bus_out_",), "east", "Metal3", "level with the north band", 144),
    (("clk_",), "north", "Metal4", "mid-width", 3),
    (("rst_", "s_axi_", "mbist_", "scan_"), "north", "Metal2", "within 600 um of mid-width", 122),
]
NORTH_SPREAD = 600000
CLOCK_OFFSETS = {"clk_cfg": -20000, "clk_core": 0, "clk_bus": 20000}
CLOCK_SLACK = 500


def nm(text):
    return round(float(text) * 1000)


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def read_shapes(path):
    """Die, reserved track and pin shapes that the layout session wrote."""
    die = track = None
    pins = defaultdict(list)
    kinds = {}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = tuple(nm(word) for word in words[1:5])
            elif words[0] == "reserved":
                track = {"layer": words[1], "width": nm(words[2]), "pitch": nm(words[3]),
                         "offset": nm(words[4])}
            elif words[0] == "pin":
                name, kind, layer = words[1:4]
                kinds[name] = kind
                pins[name].append((layer,) + tuple(nm(word) for word in words[4:8]))
    if die is None or track is None or not pins:
        sys.exit(f"abstract_lef: {path} lacks the die, the track or the pins")
    return die, track, pins, kinds


def read_lef(path):
    """Size, pins and obstructions of the one macro in a LEF file."""
    size = None
    pins = {}
    obstructions = defaultdict(list)
    pin = None
    in_obs = False
    layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (nm(words[1]), nm(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": None, "direction": None, "shapes": []}
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and in_obs and len(words) == 1:
                in_obs = False
            elif words[0] == "USE" and pin is not None:
                pins[pin]["use"] = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pins[pin]["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(nm(word) for word in words[1:5])
                if pin is not None:
                    pins[pin]["shapes"].append((layer,) + rect)
                elif in_obs:
                    obstructions[layer].append(rect)
                else:
                    sys.exit(f"abstract_lef: RECT outside a pin or OBS in {path}: {line.strip()}")
    if size is None:
        sys.exit(f"abstract_lef: no SIZE in {path}")
    return size, pins, obstructions


def read_ports(path):
    """Port bits of the netlist's top module, by name."""
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as text:
        for line in text:
            if re.match(r"^\s*(wire|endmodule)\b", line):
                break
            found = declaration.match(line)
            if not found:
                continue
            direction, high, low, names = found.groups()
            for name in (part.strip() for part in names.split(",")):
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        sys.exit(f"abstract_lef: no ports in {path}")
    return ports


def reserved_bands(die, track):
    """Rectangles of the reserved tracks inside the die, each as wide as a wire."""
    half = track["width"] // 2
    bands = []
    centre = track["offset"]
    while centre <= die[3]:
        if centre >= die[1]:
            bands.append((die[0], max(die[1], centre - half), die[2], min(die[3], centre + half)))
        centre += track["pitch"]
    return bands


def union_area(rects):
    """Area covered by a set of rectangles, in nm2."""
    ys = sorted({y for rect in rects for y in (rect[1], rect[3])})
    area = 0
    for low, high in zip(ys, ys[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] <= low and rect[3] >= high)
        covered = 0
        end = None
        for x1, x2 in spans:
            if end is None or x1 > end:
                covered += x2 - x1
                end = x2
            elif x2 > end:
                covered += x2 - end
                end = x2
        area += covered * (high - low)
    return area


def clip(rects, window):
    clipped = []
    for x1, y1, x2, y2 in rects:
        box = (max(x1, window[0]), max(y1, window[1]), min(x2, window[2]), min(y2, window[3]))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    return clipped


# =============================================================================
# Obstructions
# =============================================================================

def track_strips(die, track):
    strips = []
    start = die[1]
    for band in reserved_bands(die, track):
        if band[1] > start:
            strips.append((die[0], start, die[2], band[1]))
        start = max(start, band[3])
    if start < die[3]:
        strips.append((die[0], start, die[2], die[3]))
    return strips


def supply_gaps(die, pins, kinds):
    """Die between the full-height supply straps, which stay open as pins."""
    straps = sorted((shape[1], shape[3]) for name, shapes in pins.items()
                    if kinds[name] in ("POWER", "GROUND") for shape in shapes if shape[0] == SUPPLY_LAYER)
    for name, shapes in pins.items():
        for shape in shapes:
            if kinds[name] in ("POWER", "GROUND") and (shape[2], shape[4]) != (die[1], die[3]):
                sys.exit(f"abstract_lef: supply pin {name} does not span the die on {shape[0]}")
    gaps = []
    start = die[0]
    for x1, x2 in straps:
        if x1 > start:
            gaps.append((start, die[1], x1, die[3]))
        start = max(start, x2)
    if start < die[2]:
        gaps.append((start, die[1], die[2], die[3]))
    return gaps


def write_obstructions(args):
    die, track, pins, kinds = read_shapes(args.shapes)
    with open(args.raw) as text:
        lines = text.read().splitlines()
    begin = lines.index("  OBS")
    end = lines.index("  END", begin)
    occupied = [line.split()[1] for line in lines[begin:end] if line.split()[0] == "LAYER"]
    layers = ROUTING + [layer for layer in occupied if layer not in ROUTING and layer != OPEN_LAYER]

    block = ["  OBS"]
    for layer in layers:
        if layer == TRACK_LAYER:
            rects = track_strips(die, track)
        elif layer == SUPPLY_LAYER:
            rects = supply_gaps(die, pins, kinds)
        else:
            rects = [die]
        block.append(f"    LAYER {layer} ;")
        block += [f"     RECT  {um(x1)} {um(y1)} {um(x2)} {um(y2)} ;" for x1, y1, x2, y2 in rects]
    with open(args.out, "w") as text:
        text.write("\n".join(lines[:begin] + block + lines[end:]) + "\n")
    print(f"obstructions on {', '.join(layers)}; {len(reserved_bands(die, track))} reserved tracks left open")


# =============================================================================
# Check
# =============================================================================

def north_band():
    """South edge of the north band, from the floorplan settings, in nm."""
    names = ["MARGIN_Y", "SRAM_ROWS", "SRAM_HEIGHT", "CHANNEL_HEIGHT", "ROW_GAP"]
    missing = [name for name in names if name not in os.environ]
    if missing:
        sys.exit(f"abstract_lef: floorplan settings {' '.join(missing)} not in the environment")
    value = {name: float(os.environ[name]) for name in names}
    return round(1000 * (value["MARGIN_Y"] + value["SRAM_ROWS"] * value["SRAM_HEIGHT"]
                         + 2 * value["CHANNEL_HEIGHT"] + 2 * value["ROW_GAP"]))


def edge_of(shape, size):
    layer, x1, y1, x2, y2 = shape
    edges = [edge for edge, touches in (("west", x1 == 0), ("east", x2 == size[0]),
                                         ("south", y1 == 0), ("north", y2 == size[1])) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


def check_placement(pins, signal, size, failures):
    """Edge, layer and place of every signal pin against the pin table."""
    band = north_band()
    middle = size[0] / 2
    print(f"placement rule: north band from y = {um(band)} um, mid-width x = {um(middle)} um")
    print(f"{'edge':6} {'groups':28} {'pins':>5} {'rule':>5}  {'layer':7} span along the edge, um")
    placed = set()
    for prefixes, edge, layer, place, count in PLACEMENT:
        members = sorted(name for name in signal if name.startswith(prefixes))
        placed.update(members)
        along = []
        for name in members:
            for shape in pins[name]["shapes"]:
                found = edge_of(shape, size)
                _, x1, y1, x2, y2 = shape
                if found != edge:
                    failures.append(f"pin {name} lies on the {found} edge, its group on the {edge}")
                if shape[0] != layer:
                    failures.append(f"pin {name} is on {shape[0]}, its group on {layer}")
                if place == "below the north band" and y2 > band:
                    failures.append(f"pin {name} at y = {um(y1)} um is not below the north band")
                elif place == "level with the north band" and y1 < band:
                    failures.append(f"pin {name} at y = {um(y1)} um is not level with the north band")
                elif place == "within 600 um of mid-width" and max(abs(x1 - middle), abs(x2 - middle)) > NORTH_SPREAD:
                    failures.append(f"pin {name} at x = {um(x1)} um is more than 600 um from mid-width")
                elif place == "mid-width":
                    offset = (x1 + x2) / 2 - middle
                    wanted = CLOCK_OFFSETS.get(name)
                    if wanted is None or abs(offset - wanted) > CLOCK_SLACK:
                        failures.append(f"pin {name} at {um(offset)} um from mid-width")
                along += [x1, x2] if edge in ("north", "south") else [y1, y2]
        if len(members) != count:
            failures.append(f"{edge} edge holds {len(members)} pins of {' '.join(prefixes)}, the pin table {count}")
        span = f"{um(min(along))} to {um(max(along))}" if along else "-"
        print(f"{edge:6} {' '.join(prefixes):28} {len(members):5} {count:5}  {layer:7} {span}")
    for name in sorted(signal - placed):
        failures.append(f"pin {name} belongs to no port group of the placement")


def supply_figures(pins, failures):
    for name in ("VDD", "VSS"):
        if name not in pins:
            continue
        straps = sorted(pins[name]["shapes"], key=lambda shape: shape[1])
        widths = sorted({shape[3] - shape[1] for shape in straps})
        pitches = sorted({b[1] - a[1] for a, b in zip(straps, straps[1:])})
        print(f"FIGURE supply {name} {len(straps)} straps on {' '.join(sorted({shape[0] for shape in straps}))},"
              f" {'/'.join(um(width) for width in widths)} um wide, pitch {'/'.join(um(p) for p in pitches)} um,"
              f" first at x = {um(straps[0][1])} um")
        if len(pitches) > 1:
            failures.append(f"supply pin {name} straps are not evenly spaced")


def check(args):
    die, track, shapes, kinds = read_shapes(args.shapes)
    size, pins, obstructions = read_lef(args.lef)
    ports = read_ports(args.netlist)
    failures = []

    if size != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"SIZE {um(size[0])} x {um(size[1])} is not the die's")

    # Signal pins by group
    signal = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    print(f"{'group':12} {'ports':>6} {'pins':>6}  layers")
    for group in GROUPS + ["other"]:
        def member(name):
            if group == "other":
                return not any(name.startswith(prefix) for prefix in GROUPS)
            return name.startswith(group)
        in_ports = {name for name in ports if member(name)}
        in_lef = {name for name in signal if member(name)}
        if not in_ports and not in_lef:
            continue
        layers = sorted({shape[0] for name in in_lef for shape in pins[name]["shapes"]})
        print(f"{group:12} {len(in_ports):6} {len(in_lef):6}  {' '.join(layers)}")
    print(f"{'supply':12} {'':6} {len(supply):6}  "
          f"{' '.join(sorted({shape[0] for name in supply for shape in pins[name]['shapes']}))}")
    print(f"{'total':12} {len(ports):6} {len(signal):6}")

    for name in sorted(set(ports) - signal):
        failures.append(f"port {name} has no pin")
    for name in sorted(signal - set(ports)):
        failures.append(f"pin {name} is no port of the netlist")
    direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    for name in sorted(signal & set(ports)):
        if pins[name]["direction"] != direction[ports[name]]:
            failures.append(f"pin {name} is {pins[name]['direction']}, the port {ports[name]}")

    # Shapes against the database
    for name in sorted(set(pins) | set(shapes)):
        lef_shapes = sorted(pins[name]["shapes"]) if name in pins else []
        if not lef_shapes:
            failures.append(f"pin {name} has no shape in the LEF")
        elif lef_shapes != sorted(shapes.get(name, [])):
            failures.append(f"pin {name}: LEF shapes differ from the database's")
    for name in ("VDD", "VSS"):
        if name not in supply:
            failures.append(f"supply pin {name} missing")
        elif {shape[0] for shape in pins[name]["shapes"]} != {SUPPLY_LAYER}:
            failures.append(f"supply pin {name} not on {SUPPLY_LAYER} alone")
    supply_figures(pins, failures)

    # Pin placement
    check_placement(pins, signal, size, failures)

    # Obstructions
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    bands = reserved_bands(die, track)
    band_area = union_area(bands)
    for layer in ROUTING:
        rects = clip(obstructions.get(layer, []), die)
        covered = union_area(rects)
        if layer == TRACK_LAYER:
            on_tracks = sum(union_area(clip(rects, band)) for band in bands)
            print(f"FIGURE obs_on_reserved_tracks {on_tracks / 1e6:.4f} um2 of {band_area / 1e6:.2f} um2"
                  f" ({len(bands)} tracks, {um(track['width'])} um wide)")
            if on_tracks:
                failures.append(f"{layer} obstructions cover {on_tracks / 1e6:.4f} um2 of the reserved tracks")
            if covered - on_tracks != die_area - band_area:
                failures.append(f"{layer} obstructions leave {(die_area - band_area - covered + on_tracks) / 1e6:.2f}"
                                " um2 open beside the reserved tracks")
        elif covered != die_area:
            failures.append(f"{layer} obstructions leave {(die_area - covered) / 1e6:.2f} um2 of the die open")
        print(f"{layer:10} obstructed {covered / 1e6:12.2f} um2 of {die_area / 1e6:.2f} um2")
    if obstructions.get(OPEN_LAYER):
        failures.append(f"{OPEN_LAYER} is obstructed")

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"VERDICT {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("obs")
    build.add_argument("--raw", required=True)
    build.add_argument("--shapes", required=True)
    build.add_argument("--out", required=True)
    test = commands.add_parser("check")
    test.add_argument("--lef", required=True)
    test.add_argument("--shapes", required=True)
    test.add_argument("--netlist", required=True)
    args = parser.parse_args()
    if args.command == "obs":
        write_obstructions(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
