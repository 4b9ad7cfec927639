# -----------------------------------------------------------------------------
# bad_views.py  deliberately broken copies of the hand-off views
# -----------------------------------------------------------------------------

import argparse
import sys


def read_edits(path):
    """Pin -> (layer, x1, y1, x2, y2) in um as text, or None to drop the pin."""
    edits = {}
    with open(path) as text:
        for line in text:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[1:] == ["drop"]:
                edits[words[0]] = None
            elif len(words) == 6:
                edits[words[0]] = tuple(words[1:])
            else:
                sys.exit(f"bad_views: cannot read edit '{line.strip()}'")
    return edits


def edit_lef(lines, edits):
    out = []
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and words[1] in edits:
            pin = words[1]
        if pin is not None:
            shape = edits[pin]
            if shape is not None and words[:1] == ["LAYER"]:
                line = f"      LAYER {shape[0]} ;\n"
            elif shape is not None and words[:1] == ["RECT"]:
                line = f"        RECT  {' '.join(shape[1:])} ;\n"
            if words[:2] == ["END", pin]:
                pin = None
            if shape is None:
                continue
        out.append(line)
    return out


def edit_shapes(lines, edits):
    out = []
    for line in lines:
        words = line.split()
        if words[:1] == ["pin"] and words[1] in edits:
            shape = edits[words[1]]
            if shape is None:
                continue
            line = f"pin {words[1]} {words[2]} {' '.join(shape)}\n"
        out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--shapes", required=True)
    pins.add_argument("--edits", required=True)
    pins.add_argument("--out-lef", required=True)
    pins.add_argument("--out-shapes", required=True)
    args = parser.parse_args()

    edits = read_edits(args.edits)
    with open(args.lef) as text:
        lef = text.readlines()
    with open(args.shapes) as text:
        shapes = text.readlines()
    missing = [name for name in edits if not any(line.split()[:2] == ["PIN", name] for line in lef)]
    if missing:
        sys.exit(f"bad_views: no pin {' '.join(missing)} in {args.lef}")
    with open(args.out_lef, "w") as text:
        text.writelines(edit_lef(lef, edits))
    with open(args.out_shapes, "w") as text:
        text.writelines(edit_shapes(shapes, edits))
    print(f"{len(edits)} pins edited")
    return 0


if __name__ == "__main__":
    sys.exit(main())
