# -----------------------------------------------------------------------------
# rule_padding.py  one free site beside every pin-dense cell
# -----------------------------------------------------------------------------

import argparse
import os
import sys
from collections import defaultdict

import odb

MIN_SIGNAL_PINS = 5
PAD_SITES = 1
PHYSICAL = ("sg13g2_fill", "sg13g2_decap")


def fail(message):
    print(f"FAIL  {message}")
    print("VERDICT FAIL")
    sys.exit(1)


def signal_pins(master):
    return sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    for path in args.lef + [args.def_file]:
        if not os.path.isfile(path):
            fail(f"input {path} missing")

    db = odb.dbDatabase.create()
    for path in args.lef:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    rows = block.getRows()
    if not rows:
        fail("no rows")
    site = rows[0].getSite().getWidth()

    # Logic cells by row, fill and decap aside
    by_row = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or master.getName().startswith(PHYSICAL) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        by_row[box.yMin()].append((box.xMin(), box.xMax(), inst))

    dense = 0
    unpadded = []
    for cells in by_row.values():
        cells.sort(key=lambda cell: cell[0])
        for index, (left, right, inst) in enumerate(cells):
            if signal_pins(inst.getMaster()) < MIN_SIGNAL_PINS:
                continue
            dense += 1
            before = cells[index - 1][1] if index > 0 else None
            after = cells[index + 1][0] if index + 1 < len(cells) else None
            if (before is not None and left - before < PAD_SITES * site) or \
               (after is not None and after - right < PAD_SITES * site):
                unpadded.append(inst.getName())

    print(f"FIGURE unpadded_pin_dense_cells {len(unpadded)}")
    if dense == 0:
        fail("no cell with five or more signal pins")
    if unpadded:
        print(f"FAIL  padding    {len(unpadded)} of {dense} pin-dense cells lack a free site a side, "
              f"such as {' '.join(unpadded[:5])}")
        print("VERDICT FAIL")
        sys.exit(1)
    print(f"PASS  padding    {dense} pin-dense cells, each with a free site a side")
    print("VERDICT PASS")


if __name__ == "__main__":
    main()
