# -----------------------------------------------------------------------------
# mask_check.py  ECO layout against the taped-out base, layer by layer
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

# The kit's layer table down to Metal1: the base masks of the cells
FRONT_END = ("Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "nBuLay",
             "PWell", "pSD", "nSD", "SalBlock", "ThickGateOx", "Cont")
# The ECO may change these alone. Every other layer is held, the markers
# (prBoundary, TEXT) too, since a change there means a changed cell.
METALS    = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4",
             "Via4", "Metal5")
TOP_GRID  = ("TopVia1", "TopMetal1", "TopVia2", "TopMetal2")

SITE_UM   = 0.48
PHYSICAL  = ("sg13g2_fill", "sg13g2_decap")
SHOWN     = 10


class CheckError(Exception):
    pass


# ===========================================================================
# Kit layer table
# ===========================================================================

def kit_layers(path):
    """Names by (layer, datatype) and by layer number, from the kit's .lyp."""
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"kit layer table {path}: {error}")

    names = {}
    bases = {}
    order = []
    for entry in tree.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not match or not name:
            continue
        number, datatype = int(match.group(1)), int(match.group(2))
        base = name.split(".")[0]
        names[(number, datatype)] = name
        bases.setdefault(number, base)
        if base not in order:
            order.append(base)

    if "Metal1" not in order:
        raise CheckError(f"kit layer table {path} has no Metal1")
    below = order[:order.index("Metal1")]
    if sorted(below) != sorted(FRONT_END):
        raise CheckError(f"kit layer table lists {', '.join(below)} above Metal1, "
                         f"the check holds {', '.join(FRONT_END)}")
    for base in METALS + TOP_GRID:
        if base not in order:
            raise CheckError(f"kit layer table has no {base}")
    return names, bases


def layer_class(base):
    if base in FRONT_END:
        return "base"
    if base in METALS:
        return "metal"
    if base in TOP_GRID:
        return "top"
    return "other"


# ===========================================================================
# Layout survey
# ===========================================================================

def load(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells, expected one")
    return layout


def layer_keys(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype)
            for index in layout.layer_indexes()}


def instance_key(instance, names):
    if instance.is_complex():
        placement = instance.cplx_trans.to_s()
    else:
        placement = instance.trans
    array = None
    if instance.is_regular_array():
        array = (instance.a.x, instance.a.y, instance.b.x, instance.b.y, instance.na, instance.nb)
    return names[instance.cell_index], placement, array


def array_size(key):
    array = key[2]
    return array[4] * array[5] if array else 1


def survey(layout):
    """Instances by key, shape counts and flat placements of every cell."""
    names = [layout.cell(index).name for index in range(layout.cells())]
    layers = layer_keys(layout)
    cells = {}

    for index in range(layout.cells()):
        cell = layout.cell(index)
        instances = collections.Counter(instance_key(instance, names) for instance in cell.each_inst())
        own = {layers[layer]: cell.shapes(layer).size() for layer in layers if cell.shapes(layer).size()}
        cells[cell.name] = {"index": index, "instances": instances, "own": own}

    # Flattened shape counts, leaves first
    flat = {}
    for index in layout.each_cell_bottom_up():
        cell = cells[names[index]]
        counts = collections.Counter(cell["own"])
        for key, count in cell["instances"].items():
            for layer, shapes in flat[key[0]].items():
                counts[layer] += shapes * count * array_size(key)
        flat[names[index]] = counts

    # Placements under the top cell, top first
    placements = collections.Counter()
    placements[names[layout.top_cell().cell_index()]] = 1
    for index in layout.each_cell_top_down():
        parent = names[index]
        for key, count in cells[parent]["instances"].items():
            placements[key[0]] += placements[parent] * count * array_size(key)

    return {"layout": layout, "cells": cells, "flat": flat, "placements": placements,
            "layers": layers, "top": names[layout.top_cell().cell_index()]}


def shape_key(shape):
    if shape.is_box():
        return 1, shape.box
    if shape.is_path():
        return 2, shape.path
    if shape.is_text():
        return 3, shape.text
    if shape.is_polygon() or shape.is_simple_polygon():
        return 4, shape.polygon
    return 5, shape.to_s()


def shape_counter(cell, layer):
    if layer is None:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in cell.shapes(layer).each())


def counter_difference(first, second):
    return sum((first - second).values()) + sum((second - first).values())


# ===========================================================================
# Comparison
# ===========================================================================

def compare(start, eco):
    """Changed shapes of the flattened top cell by (layer, datatype).

    Cells are matched by name. A cell held by both layouts is compared by its
    own shapes and its instances (cell name and transformation), and an
    instance in one layout alone changes every shape of its cell. Properties,
    such as net and instance names, are not compared: they reach no mask.
    """
    changes = collections.Counter()
    changed_cells = []
    lonely = {"start": collections.Counter(), "eco": collections.Counter()}
    start_index = {key: index for index, key in start["layers"].items()}
    eco_index = {key: index for index, key in eco["layers"].items()}
    layers = sorted(set(start_index) | set(eco_index))

    for name in sorted(set(start["cells"]) & set(eco["cells"])):
        weight = max(start["placements"][name], eco["placements"][name])
        start_cell = start["layout"].cell(start["cells"][name]["index"])
        eco_cell = eco["layout"].cell(eco["cells"][name]["index"])

        # Own shapes
        differing = []
        for layer in layers:
            start_count = start["cells"][name]["own"].get(layer, 0)
            eco_count = eco["cells"][name]["own"].get(layer, 0)
            if start_count == 0 and eco_count == 0:
                continue
            difference = counter_difference(shape_counter(start_cell, start_index.get(layer)),
                                             shape_counter(eco_cell, eco_index.get(layer)))
            if difference:
                changes[layer] += difference * weight
                differing.append(layer)
        if differing:
            changed_cells.append((name, differing))

        # Instances
        start_instances = start["cells"][name]["instances"]
        eco_instances = eco["cells"][name]["instances"]
        for side, only, survey_of in (("start", start_instances - eco_instances, start),
                                      ("eco", eco_instances - start_instances, eco)):
            for key, count in only.items():
                lonely[side][(name, key)] += count
                for layer, shapes in survey_of["flat"][key[0]].items():
                    changes[layer] += shapes * count * array_size(key) * weight

    return changes, changed_cells, lonely


def instance_names(survey_of, parent, keys):
    """Instance names (GDS property 1) of the given instance keys in a cell."""
    layout = survey_of["layout"]
    names = [layout.cell(index).name for index in range(layout.cells())]
    found = collections.defaultdict(list)
    for instance in layout.cell(survey_of["cells"][parent]["index"]).each_inst():
        key = instance_key(instance, names)
        if key in keys:
            label = ""
            if instance.prop_id:
                label = " ".join(str(value) for _, value in layout.properties(instance.prop_id))
            found[key].append(label)
    return found


# ===========================================================================
# Report
# ===========================================================================

def layer_name(layer, names, bases):
    if layer in names:
        return names[layer]
    return f"{bases.get(layer[0], 'unnamed')}.{layer[1]}"


def report(args, start, eco, changes, changed_cells, lonely, names, bases):
    dbu = start["layout"].dbu
    print(f"start  {args.start}  (top {start['top']}, {len(start['cells'])} cells)")
    print(f"eco    {args.eco}  (top {eco['top']}, {len(eco['cells'])} cells)")
    print()

    layers = sorted(set(start["flat"][start["top"]]) | set(eco["flat"][eco["top"]]) | set(changes))
    print(f"{'layer':22} {'gds':>7}  {'class':6} {'start shapes':>14} {'eco shapes':>14} {'changed':>10}  status")
    held = []
    free = []
    for layer in layers:
        name = layer_name(layer, names, bases)
        kind = layer_class(bases.get(layer[0], ""))
        changed = changes.get(layer, 0)
        status = "same"
        if changed:
            status = "differs" if kind == "metal" else "differs, held"
            (free if kind == "metal" else held).append(f"{name} ({layer[0]}/{layer[1]}, {kind})")
        print(f"{name:22} {layer[0]:>4}/{layer[1]:<3} {kind:6} {start['flat'][start['top']].get(layer, 0):>14} "
              f"{eco['flat'][eco['top']].get(layer, 0):>14} {changed:>10}  {status}")
    print()

    if changed_cells:
        print("Cells with changed shapes of their own:")
        for name, layers_of in changed_cells[:SHOWN]:
            print(f"  {name:40} {' '.join(layer_name(layer, names, bases) for layer in layers_of)}")
        if len(changed_cells) > SHOWN:
            print(f"  and {len(changed_cells) - SHOWN} more")
        print()

    for side, survey_of in (("start", start), ("eco", eco)):
        if not lonely[side]:
            continue
        print(f"Instances in the {side} layout alone: {sum(lonely[side].values())}")
        by_parent = collections.defaultdict(set)
        for parent, key in lonely[side]:
            by_parent[parent].add(key)
        shown = 0
        for parent, keys in sorted(by_parent.items()):
            labels = instance_names(survey_of, parent, keys)
            for key in sorted(keys, key=lambda item: (item[0], str(item[1])))[:SHOWN - shown]:
                where = key[1] if isinstance(key[1], str) else key[1].to_dtype(dbu).to_s()
                label = ", ".join(label for label in labels.get(key, []) if label)
                print(f"  {parent} / {key[0]:32} {label:32} at {where}")
                shown += 1
        if sum(lonely[side].values()) > shown:
            print(f"  and {sum(lonely[side].values()) - shown} more")
        print()

    return held, free


# ===========================================================================
# Bad input: one cell moved by a site
# ===========================================================================

def move_cell(args):
    layout = load(args.start)
    top = layout.top_cell()
    gate_poly = layout.find_layer(5, 0)
    names = [layout.cell(index).name for index in range(layout.cells())]
    chosen = None
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        label = ""
        if instance.prop_id:
            label = " ".join(str(value) for _, value in layout.properties(instance.prop_id))
        if args.instance:
            if label == args.instance:
                chosen = (instance, label)
                break
        elif names[instance.cell_index].startswith("sg13g2_") \
                and not names[instance.cell_index].startswith(PHYSICAL) \
                and gate_poly is not None and not cell.shapes(gate_poly).is_empty():
            chosen = (instance, label)
            break
    if chosen is None:
        raise CheckError(f"no standard cell instance {args.instance or 'with GatPoly'} in {args.start}")

    instance, label = chosen
    step = round(SITE_UM / layout.dbu)
    before = instance.trans.disp
    cell_name = names[instance.cell_index]
    top.transform(instance, db.Trans(db.Vector(step, 0)))
    layout.write(args.out)
    print(f"moved {label or 'an unnamed instance'} ({cell_name}) by {SITE_UM} um from "
          f"({before.x * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) to "
          f"({(before.x + step) * layout.dbu:.3f}, {before.y * layout.dbu:.3f}) um, written to {args.out}")


# ===========================================================================
# Main
# ===========================================================================

def check(args):
    began = time.time()
    names, bases = kit_layers(args.kit_table)
    start = survey(load(args.start))
    eco = survey(load(args.eco))
    if start["top"] != eco["top"]:
        raise CheckError(f"top cells differ: {start['top']} and {eco['top']}")
    if start["layout"].dbu != eco["layout"].dbu:
        raise CheckError(f"database units differ: {start['layout'].dbu} and {eco['layout'].dbu} um")
    surveyed = time.time()

    changes, changed_cells, lonely = compare(start, eco)
    held, free = report(args, start, eco, changes, changed_cells, lonely, names, bases)
    print(f"run time {surveyed - began:.1f} s to read, {time.time() - surveyed:.1f} s to compare")

    if held:
        print(f"FAIL  mask check: held layers differ: {', '.join(held)}")
        return 1
    if free:
        print(f"PASS  mask check: only Metal1 to Metal5 and Via1 to Via4 differ: {', '.join(free)}")
    else:
        print("PASS  mask check: no layer differs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="compare an ECO's GDS with the base release's, layer by layer")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("start")
    compare_command.add_argument("eco")
    compare_command.add_argument("--kit-table", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_TABLE))
    move_command = commands.add_parser("move-cell", help="write a copy with one standard cell moved by one site")
    move_command.add_argument("start")
    move_command.add_argument("out")
    move_command.add_argument("--instance", help="instance name; default the first logic cell in the top cell")
    args = parser.parse_args()

    try:
        if args.command == "move-cell":
            move_cell(args)
            return 0
        return check(args)
    except CheckError as error:
        print(f"FAIL  mask check: cannot compare: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
