# -----------------------------------------------------------------------------
# floorplan_check.py  placed design against floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import csv
import os
import re
import sys

import odb

results = []

SCAN_CHAINS = 8
SCAN_BALANCE = 4
SCAN_ENABLE_FANOUT = 8
LOCKUP_MASTER = "sg13g2_dllrq"


def item(passed, name, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:22} {detail}")


def setting(name, kind=float):
    try:
        return kind(os.environ[name])
    except (KeyError, ValueError):
        print(f"FAIL  settings               {name} missing or unreadable")
        print("VERDICT FAIL")
        sys.exit(1)


def union_area(boxes):
    """Area of the union of (x1, y1, x2, y2) boxes, by coordinate compression."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def netlist_masters(path):
    """Instance count per master of a flat structural Verilog netlist."""
    counts = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def is_repeater(inst):
    return inst.getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate"))


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if outputs else None


def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getName())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--budgets", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for path in args.lef + [args.def_file, args.budgets, args.netlist]:
        if not os.path.exists(path):
            item(False, "inputs", f"no file {path}")
            print("VERDICT FAIL")
            sys.exit(1)
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        item(False, "inputs", f"cannot read {args.def_file}")
        print("VERDICT FAIL")
        sys.exit(1)
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(value):
        return value / dbu

    def to_dbu(value):
        return round(float(value) * dbu)

    # =========================================================================
    # Outline
    # =========================================================================

    die = block.getDieArea()
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    core_box = tuple(to_dbu(v) for v in setting("CORE_AREA", str).split())
    expected_die = tuple(to_dbu(v) for v in setting("DIE_AREA", str).split())
    rows = [row.getBBox() for row in block.getRows()]
    if rows:
        row_box = (min(r.xMin() for r in rows), min(r.yMin() for r in rows),
                   max(r.xMax() for r in rows), max(r.yMax() for r in rows))
    else:
        row_box = (0, 0, 0, 0)
    width, height = um(die.dx()), um(die.dy())
    item(die_box == expected_die, "die",
         f"{width:.2f} x {height:.2f} um, ratio {width / height:.3f}, setting {setting('DIE_AREA', str)}")
    item(inside(row_box, core_box) and rows != [], "core",
         f"rows span ({um(row_box[0]):.2f} {um(row_box[1]):.2f}) ({um(row_box[2]):.2f} {um(row_box[3]):.2f})")

    # =========================================================================
    # Macros
    # =========================================================================

    master_name = setting("SRAM_MASTER", str)
    macro_rows = setting("SRAM_ROWS", int)
    halo = to_dbu(setting("MACRO_HALO"))
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        name = inst.getName().replace("\\", "")
        box = inst.getBBox()
        macros[name] = (inst, (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    item(len(macros) == 2 * macro_rows, "macro count", f"{len(macros)} {master_name}")

    # Orientation and place by set and row: rows alternate MX, R0 from the south
    wrong = []
    placed = {}
    for name, (inst, box) in macros.items():
        found = re.search(r"u_sram_([ab])([0-9]+)", name)
        if not found:
            wrong.append(f"{name} has no set and row")
            continue
        column, row = "ab".index(found.group(1)), int(found.group(2))
        placed[(column, row)] = box
        expected = "MX" if row % 2 == 0 else "R0"
        if inst.getOrient() != expected:
            wrong.append(f"{name} {inst.getOrient()} not {expected}")
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            wrong.append(f"{name} not fixed ({inst.getPlacementStatus()})")
    item(not wrong, "macro orientation", "; ".join(wrong) or "rows MX R0 MX R0 MX, none turned, all fixed")

    wrong = []
    if len(placed) == 2 * macro_rows:
        west_edge = placed[(0, 0)][0]
        east_edge = placed[(1, 0)][2]
        gap = placed[(1, 0)][0] - placed[(0, 0)][2]
        if placed[(0, 0)][1] != row_box[1]:
            wrong.append(f"block {um(placed[(0, 0)][1] - row_box[1]):.2f} um off the south core edge")
        if abs(um(gap) - setting("COLUMN_GAP")) > 0.5:
            wrong.append(f"column gap {um(gap):.2f} um")
        for row in range(1, macro_rows):
            space = um(placed[(0, row)][1] - placed[(0, row - 1)][3])
            want = setting("ROW_GAP") if row % 2 == 0 else setting("CHANNEL_HEIGHT")
            if abs(space - want) > 0.5:
                wrong.append(f"space under row {row} {space:.2f} um, want {want}")
            for column in (0, 1):
                if placed[(column, row)][0] != placed[(column, 0)][0]:
                    wrong.append(f"column {column} row {row} out of line")
        west_width = um(west_edge - row_box[0])
        east_width = um(row_box[2] - east_edge)
        north_height = um(row_box[3] - placed[(0, macro_rows - 1)][3])
        detail = (f"west {west_width:.1f} um, east {east_width:.1f} um, north band {north_height:.1f} um, "
                  f"column gap {um(gap):.1f} um")
    else:
        wrong.append("set or row missing")
        detail = ""
    item(not wrong, "macro block", "; ".join(wrong) or detail)

    # Pins face a channel or the north band
    facing = []
    for (column, row), box in placed.items():
        inst = next(inst for inst, other in macros.values() if other == box)
        pins_north = inst.getOrient() == "MX"
        if pins_north:
            space = row_box[3] - box[3] if row == macro_rows - 1 else placed.get((column, row + 1), box)[1] - box[3]
        else:
            space = box[1] - placed.get((column, row - 1), box)[3] if row > 0 else 0
        if um(space) < 0.9 * setting("CHANNEL_HEIGHT"):
            facing.append(f"{'ab'[column]}{row} has {um(space):.1f} um on its pin side")
    item(not facing and len(placed) == 2 * macro_rows, "macro pins facing", "; ".join(facing) or "every pin edge faces a channel or the north band")

    # =========================================================================
    # Keep-outs
    # =========================================================================

    blockages = []
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        box = blockage.getBBox()
        blockages.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    missing = []
    for name, (inst, box) in macros.items():
        grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if not any(inside(grown, blockage) for blockage in blockages):
            missing.append(f"{name} halo")
    for (column, row), box in placed.items():
        above = placed.get((column, row + 1))
        if above and row % 2 == 1:
            gap = (box[0], box[3], box[2], above[1])
            if not any(inside(gap, blockage) for blockage in blockages):
                missing.append(f"gap above {'ab'[column]}{row}")
        if column == 0 and (1, row) in placed:
            gap = (box[2], box[1], placed[(1, row)][0], box[3])
            if not any(inside(gap, blockage) for blockage in blockages):
                missing.append(f"column gap at row {row}")
    item(not missing, "keep-outs", "; ".join(missing) or f"{len(blockages)} placement blockages cover halos and gaps")

    cells = [inst for inst in block.getInsts()
             if inst.getMaster().getType() not in ("BLOCK",) and inst.isPlaced()]
    intruders = 0
    for inst in cells:
        box = inst.getBBox()
        cell_box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if any(overlaps(cell_box, blockage) for blockage in blockages):
            intruders += 1
    item(intruders == 0, "cells in keep-outs", f"{intruders} placed cells overlap a blockage or halo")

    # =========================================================================
    # Utilization
    # =========================================================================

    stdcells = [inst for inst in block.getInsts()
                if inst.getMaster().getType() == "CORE" and not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap"))]
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in stdcells) / dbu / dbu

    # The plan counts the synthesized netlist's cells with every flop taken
    # as its scan twin, so ties, taps and repair buffers of the layout are
    # left out.
    synthesized = netlist_masters(args.netlist)
    cell_area = 0.0
    unknown = set()
    for master_name, count in synthesized.items():
        if master_name.startswith("RM_IHPSG13"):
            continue
        scan_twin = db.findMaster("sg13g2_s" + master_name[len("sg13g2_"):])
        master = scan_twin if master_name.startswith("sg13g2_df") and scan_twin else db.findMaster(master_name)
        if master is None:
            unknown.add(master_name)
            continue
        cell_area += count * master.getWidth() * master.getHeight() / dbu / dbu
    if unknown or not synthesized:
        item(False, "utilization", f"netlist {args.netlist}: no cells, or masters missing from the LEF: {' '.join(sorted(unknown))}")
    kept_out = [box for _, box in macros.values()] + blockages
    kept_out = [(max(b[0], row_box[0]), max(b[1], row_box[1]), min(b[2], row_box[2]), min(b[3], row_box[3]))
                for b in kept_out if overlaps(b, row_box)]
    core_area = (row_box[2] - row_box[0]) * (row_box[3] - row_box[1]) / dbu / dbu
    free_area = core_area - union_area(kept_out) / dbu / dbu
    # The outline was sized at RTL freeze, so the freeze netlist's area is
    # held to the target. Later RTL fills more of the same core, which the
    # placement density bounds.
    target = setting("TARGET_UTILIZATION")
    density = setting("PLACE_DENSITY")
    freeze_area = setting("FREEZE_CELL_AREA")
    cell_count = sum(n for m, n in synthesized.items() if not m.startswith("RM_IHPSG13"))
    utilization = freeze_area / free_area if free_area > 0 else 1.0
    item(abs(utilization - target) <= 0.02, "utilization",
         f"{utilization:.3f} at freeze ({freeze_area:.0f} um2 over {free_area:.0f} um2 free core), target {target:.2f}; "
         f"now {cell_area / free_area if free_area > 0 else 1.0:.3f} ({cell_area:.0f} um2 of {cell_count} synthesized cells)")
    placed_density = placed_area / free_area if free_area > 0 else 1.0
    item(placed_density <= density and cell_area / free_area <= density if free_area > 0 else False, "placement density",
         f"{placed_density:.3f} with the layout's own cells ({placed_area:.0f} um2), "
         f"{cell_area / free_area if free_area > 0 else 1.0:.3f} synthesized, limit {density:.2f}")

    # =========================================================================
    # Regions
    # =========================================================================

    # Zones of the plan; the pin strip above the top row belongs to the channels
    regions = {}
    if len(placed) == 2 * macro_rows:
        block_left, block_right = placed[(0, 0)][0], placed[(1, 0)][2]
        block_top = placed[(0, macro_rows - 1)][3]
        strip_top = block_top + to_dbu(setting("CHANNEL_HEIGHT")) // 2
        regions["west"] = [(row_box[0], row_box[1], block_left, block_top)]
        regions["east"] = [(block_right, row_box[1], row_box[2], block_top)]
        regions["north"] = [(row_box[0], block_top, block_left, row_box[3]),
                            (block_left, strip_top, block_right, row_box[3]),
                            (block_right, block_top, row_box[2], row_box[3])]
        regions["channels"] = [(block_left, row_box[1], block_right, block_top),
                               (block_left, block_top, block_right, strip_top)]
    with open(args.budgets) as handle:
        budgets = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    for budget in budgets:
        region = budget["region"]
        if region not in regions:
            item(False, f"region {region}", "region not defined by the floorplan")
            continue
        boxes = regions[region]
        prefixes = budget["units"].split()
        area = 0.0
        unit_area = 0.0
        unit_inside = 0.0
        for inst in stdcells:
            ibox = inst.getBBox()
            size = inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
            centre = ((ibox.xMin() + ibox.xMax()) // 2, (ibox.yMin() + ibox.yMax()) // 2)
            here = any(b[0] <= centre[0] < b[2] and b[1] <= centre[1] < b[3] for b in boxes)
            if here:
                area += size
            if inst.getName().replace("\\", "").startswith(tuple(p + sep for p in prefixes for sep in "/.")):
                unit_area += size
                unit_inside += size if here else 0
        limit = float(budget["budget_um2"])
        share = unit_inside / unit_area if unit_area else 0.0
        item(area <= limit, f"region {region}",
             f"{area:.0f} of {limit:.0f} um2, {share:.0%} of {' '.join(prefixes)} inside")

    # =========================================================================
    # Pins
    # =========================================================================

    north_band = regions["west"][0][3] if regions else row_box[3]
    middle = (die.xMin() + die.xMax()) // 2
    sides = [("west", ("ds_", "bus_in_")), ("east", ("so_", "re_", "bus_out_")),
             ("north", ("clk_", "rst_", "s_axi_", "mbist_", "scan_"))]
    layers = {"west": {setting("SIDE_PIN_LAYER", str)}, "east": {setting("SIDE_PIN_LAYER", str)},
              "north": {setting("NORTH_PIN_LAYER", str), setting("CLOCK_PIN_LAYER", str)}}
    misplaced = []
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            bad = [box.getTechLayer().getName() for box in boxes if box.getTechLayer().getName() != "TopMetal1"]
            if bad:
                misplaced.append(f"{name} on {bad[0]}")
            continue
        side = next((s for s, prefixes in sides if name.startswith(prefixes)), None)
        if side is None:
            misplaced.append(f"{name} has no side")
            continue
        if not boxes:
            misplaced.append(f"{name} not placed")
            continue
        counted += 1
        box = boxes[0]
        at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "north": box.yMax() == die.yMax()}[side]
        if not at:
            misplaced.append(f"{name} not on the {side} edge")
        if box.getTechLayer().getName() not in layers[side]:
            misplaced.append(f"{name} on {box.getTechLayer().getName()}")
        if name.startswith(("bus_in_", "bus_out_")) and box.yMin() < north_band:
            misplaced.append(f"{name} below the north band")
        if name.startswith(("ds_", "so_", "re_")) and box.yMax() > north_band:
            misplaced.append(f"{name} in the north band")
        if name in ("clk_core", "clk_bus") and abs((box.xMin() + box.xMax()) // 2 - middle) > to_dbu(50):
            misplaced.append(f"{name} {um(abs((box.xMin() + box.xMax()) // 2 - middle)):.0f} um from mid-width")
    item(not misplaced, "pin sides", "; ".join(misplaced[:6]) + (f" and {len(misplaced) - 6} more" if len(misplaced) > 6 else "")
         if misplaced else f"{counted} signal pins on their edges and layers")

    # =========================================================================
    # Routing layers
    # =========================================================================

    tech = db.getTech()
    order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    low, high = setting("MIN_ROUTING_LAYER", str), setting("MAX_ROUTING_LAYER", str)
    settings_ok = low in order and high == "Metal5" and order.index(low) >= order.index("Metal1")
    signal_high = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is not None:
            signal_high |= {layer for layer in wire_layers(wire) if layer in order and order.index(layer) > order.index("Metal5")}
    grid_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    grid_layers.add(via.getTopLayer().getName())
                else:
                    grid_layers.add(sbox.getTechLayer().getName())
    grid_ok = "TopMetal2" not in grid_layers and {"Metal5", "TopMetal1"} <= grid_layers
    item(settings_ok and not signal_high and grid_ok, "routing layers",
         f"signals {low}-{high}{', above Metal5: ' + ' '.join(sorted(signal_high)) if signal_high else ''}, "
         f"grid on {' '.join(l for l in order if l in grid_layers)}")

    # =========================================================================
    # Padding
    # =========================================================================

    # A cell with PAD_MIN_SIGNAL_PINS or more signal pins keeps PAD_SITES
    # free sites on each side of it in its row.
    least_pins = setting("PAD_MIN_SIGNAL_PINS", int)
    gap = to_dbu(setting("PAD_SITES") * setting("SITE_WIDTH"))
    dense_masters = {}
    rows_of_cells = {}
    for inst in stdcells:
        master = inst.getMaster()
        if master.getName() not in dense_masters:
            pins = sum(1 for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL")
            dense_masters[master.getName()] = pins >= least_pins
        box = inst.getBBox()
        rows_of_cells.setdefault(box.yMin(), []).append((box.xMin(), box.xMax(), dense_masters[master.getName()]))
    dense, unpadded = 0, 0
    for cells_in_row in rows_of_cells.values():
        cells_in_row.sort()
        for index, (left, right, is_dense) in enumerate(cells_in_row):
            if not is_dense:
                continue
            dense += 1
            before = cells_in_row[index - 1][1] if index > 0 else None
            after = cells_in_row[index + 1][0] if index + 1 < len(cells_in_row) else None
            if (before is not None and left - before < gap) or (after is not None and after - right < gap):
                unpadded += 1
    item(unpadded == 0 and dense > 0, "padding",
         f"{unpadded} of {dense} cells with {least_pins} or more signal pins lack {setting('PAD_SITES', int)} free site a side")

    # =========================================================================
    # Scan
    # =========================================================================

    # scan_en reaches the flip-flops through a tree of buffers and inverter pairs
    def from_scan_enable(net):
        inverted = False
        for _ in range(64):
            if net is None:
                return False
            if net.getName() == "scan_en":
                return not inverted
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return False
            master = drivers[0].getInst().getMaster().getName()
            if master.startswith("sg13g2_inv_"):
                inverted = not inverted
            elif not master.startswith("sg13g2_buf_"):
                return False
            net = drivers[0].getInst().findITerm("A").getNet()
        return False

    plain, scan, unenabled = 0, 0, 0
    scan_flops = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_df"):
            plain += 1
        elif master.startswith("sg13g2_sdf"):
            scan += 1
            scan_flops.append(inst)
            if not from_scan_enable(inst.findITerm("SCE").getNet()):
                unenabled += 1
    item(plain == 0 and unenabled == 0 and scan > 0, "scan flip-flops",
         f"{scan} scan, {plain} plain, {unenabled} without scan_en")

    # Every net of the scan_en tree drives at most the Liberty fanout limit
    tree_nets, widest, repeaters = [block.findNet("scan_en")], 0, 0
    seen_nets = set()
    while tree_nets:
        net = tree_nets.pop()
        if net is None or net.getName() in seen_nets:
            continue
        seen_nets.add(net.getName())
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        widest = max(widest, len(loads))
        for iterm in loads:
            if is_repeater(iterm.getInst()):
                repeaters += 1
                tree_nets.append(output_net(iterm.getInst()))
    item(0 < widest <= SCAN_ENABLE_FANOUT, "scan enable tree",
         f"{repeaters} repeaters, largest fanout {widest}, limit {SCAN_ENABLE_FANOUT}")

    # Chains are traced from scan_in[i] through SCD and Q, and D and Q of
    # the lockup latches, to scan_out[i]. Repair buffers on the way are
    # passed, and a functional load of a Q net is no part of the path.
    def clock_domain(pin):
        net, inverted = pin.getNet(), False
        for _ in range(64):
            if net is None:
                return None
            ports = [bterm.getName() for bterm in net.getBTerms()]
            if ports:
                return ports[0], inverted
            drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            if len(drivers) != 1:
                return None
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = inst.findITerm("A").getNet()
            elif master.startswith(("sg13g2_buf_", "sg13g2_clkbuf_")):
                net = inst.findITerm("A").getNet()
            elif master.startswith(("sg13g2_slgcp_", "sg13g2_lgcp_")):
                net = inst.findITerm("CLK").getNet()
            else:
                return None
        return None

    def domain_name(domain):
        return "no clock" if domain is None else f"{domain[0]} {'fall' if domain[1] else 'rise'}"

    def scan_sinks(net):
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
                        (pin == "D" and master.startswith(LOCKUP_MASTER)):
                    found.append(iterm)
                elif is_repeater(inst):
                    pending.append(output_net(inst))
        return found

    chain_count = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    on_chain = set()
    broken, lengths, changes, latches, missing, late_ends = [], [], 0, 0, [], []
    for chain in range(chain_count):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net, stages, fault = bterm.getNet(), [], None
        while fault is None:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                fault = f"{'ends' if not sinks else 'forks'} after {len(stages)} stages"
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                if sink.getName() != f"scan_out[{chain}]":
                    fault = f"reaches {sink.getName()}"
                break
            inst = sink.getInst()
            if inst.getName() in on_chain:
                fault = f"loops back at {inst.getName()}"
                break
            on_chain.add(inst.getName())
            stages.append(inst)
            net = output_net(inst)
        if fault:
            broken.append(f"chain {chain} {fault}")
        flops_here = [inst for inst in stages if inst.getMaster().getName().startswith("sg13g2_sdf")]
        lengths.append(len(flops_here))

        # A change of clock needs a lockup latch clocked low by the launching
        # clock. From the falling to the rising edge of one clock the bit
        # arrives half a period before it is taken, so no latch is needed. A
        # falling-edge stage must never follow a rising one of the same
        # clock, as it would take that stage's bit in the same cycle.
        previous, latch = None, None
        for inst in stages:
            if inst.getMaster().getName().startswith(LOCKUP_MASTER):
                latch = inst
                latches += 1
                continue
            domain = clock_domain(inst.findITerm("CLK"))
            if previous is not None and previous[1] != domain:
                changes += 1
                change = f"chain {chain} {domain_name(previous[1])} to {domain_name(domain)} at {inst.getName()}"
                half_period = previous[1] is not None and domain is not None \
                    and previous[1][0] == domain[0] and previous[1][1] and not domain[1]
                if latch is None and not half_period:
                    missing.append(change + " without latch")
                elif latch is not None and previous[1] is not None \
                        and clock_domain(latch.findITerm("GATE_N")) != (previous[1][0], False):
                    missing.append(change + " with the latch on another clock")
                if previous[1] is not None and domain is not None and previous[1][0] == domain[0] \
                        and not previous[1][1] and domain[1]:
                    missing.append(change + ", rising before falling")
            previous, latch = (inst, domain), None
        if flops_here and "first_stage" in flops_here[-1].getName():
            late_ends.append(f"chain {chain} ends on {flops_here[-1].getName()}")

    item(chain_count == SCAN_CHAINS and not broken, "scan chains",
         f"{chain_count} chains, " + ("; ".join(broken[:4]) if broken else "each traced from scan_in to scan_out"))
    spread = max(lengths) - min(lengths) if lengths else 0
    item(bool(lengths) and spread <= SCAN_BALANCE, "scan balance",
         f"lengths {' '.join(map(str, lengths))}, spread {spread}, limit {SCAN_BALANCE}")
    item(not missing, "scan lockups",
         "; ".join(missing[:4]) if missing else f"{changes} changes of clock or edge, {latches} lockup latches")
    unstitched = [inst.getName() for inst in scan_flops if inst.getName() not in on_chain]
    item(bool(scan_flops) and not unstitched, "scan coverage",
         f"{len(unstitched)} of {scan} flip-flops on no chain" + (f", such as {unstitched[0]}" if unstitched else ""))
    item(not late_ends, "scan chain ends", "; ".join(late_ends) or "no chain ends on a synchronizer's first stage")

    failed = results.count(False)
    print(f"VERDICT {'PASS' if failed == 0 else 'FAIL'} ({failed} of {len(results)} items failed)")
    sys.exit(1 if failed else 0)


main()
