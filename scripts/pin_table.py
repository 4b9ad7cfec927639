# -----------------------------------------------------------------------------
# pin_table.py  signal pin places of a routed block, as a table
# -----------------------------------------------------------------------------

import argparse
import sys

import odb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for path in args.lef:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    rows = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = list(bterm.getBPins())
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if len(pins) != 1 or len(boxes) != 1:
            print(f"pin_table: {bterm.getName()} has {len(pins)} pins and {len(boxes)} shapes, expected one",
                  file=sys.stderr)
            sys.exit(1)
        box = boxes[0]
        rows.append((bterm.getName(), box.getTechLayer().getName(),
                     (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu,
                     (box.xMax() - box.xMin()) / dbu, (box.yMax() - box.yMin()) / dbu))
    if not rows:
        print("pin_table: no signal pins", file=sys.stderr)
        sys.exit(1)

    with open(args.out, "w") as table:
        table.write(f"# Signal pins of cumin_mrx as placed in {args.source}.\n")
        table.write("# Written by scripts/pin_table.py; the layout places every pin here.\n")
        table.write("# pin,layer,x_um,y_um,width_um,height_um (centre and size of the shape)\n")
        for name, layer, x, y, width, height in sorted(rows):
            table.write(f"{name},{layer},{x:.3f},{y:.3f},{width:.3f},{height:.3f}\n")
    print(f"pin_table: {len(rows)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
