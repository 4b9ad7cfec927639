# -----------------------------------------------------------------------------
# rule_trunk.py  clock trunk length by routing layer
# -----------------------------------------------------------------------------

import argparse
import os
import sys

import odb

CLOCKS = ("clk_core", "clk_cfg", "clk_bus")
TRUNK_LAYERS = ("Metal4", "Metal5")


def fail(message):
    print(f"FAIL  {message}")
    print("VERDICT FAIL")
    sys.exit(1)


def is_repeater(master):
    name = master.getName()
    return name.startswith(("sg13g2_buf", "sg13g2_inv"))


def is_leaf_inverter(inst):
    """The inverter of one falling-edge register belongs to its leaf."""
    if not inst.getMaster().getName().startswith("sg13g2_inv"):
        return False
    for output in inst.getITerms():
        if output.getIoType() == "OUTPUT" and output.getNet() is not None:
            loads = [iterm for iterm in output.getNet().getITerms() if iterm.getIoType() == "INPUT"]
            return len(loads) == 1 and not is_repeater(loads[0].getInst().getMaster())
    return False


def segment_lengths(wire, jogs):
    """Wire length per layer of one routed net, vias left out.

    A segment below Metal4 that is shorter than its layer's minimum width
    joins two vias of one stack down to a pin, and lies within their pads,
    so it is counted in jogs instead of as length."""
    lengths = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return lengths
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
            else:
                x, y, _ = decoder.getPoint_ext()
            if point is not None and layer is not None:
                length = abs(x - point[0]) + abs(y - point[1])
                if layer.getName() not in TRUNK_LAYERS and 0 < length < layer.getWidth():
                    jogs.append((layer.getName(), length))
                else:
                    lengths[layer.getName()] = lengths.get(layer.getName(), 0) + length
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom


def trunk_nets(block, port_name):
    """Nets from the clock port through repeaters up to the leaf drivers."""
    port = block.findBTerm(port_name)
    if port is None or port.getNet() is None:
        return None
    trunks = []
    pending = [port.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]
        repeaters = [iterm for iterm in loads if is_repeater(iterm.getInst().getMaster())
                     and not is_leaf_inverter(iterm.getInst())]
        if not loads or len(repeaters) != len(loads):
            continue
        trunks.append(net)
        for iterm in repeaters:
            for output in iterm.getInst().getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    pending.append(output.getNet())
    return trunks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=list(CLOCKS))
    args = parser.parse_args()

    for path in args.lef + [args.def_file]:
        if not os.path.isfile(path):
            fail(f"input {path} missing")

    db = odb.dbDatabase.create()
    for path in args.lef:
        odb.read_lef(db, path)
    odb.read_def(db.getTech(), args.def_file)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    failures = 0
    total_trunk = 0.0
    total_other = 0.0
    for clock in args.clocks:
        nets = trunk_nets(block, clock)
        if nets is None:
            print(f"FAIL  {clock:10} no port or no net")
            failures += 1
            continue
        lengths = {}
        unrouted = 0
        offenders = []
        jogged = []
        for net in nets:
            wire = net.getWire()
            if wire is None:
                unrouted += 1
                continue
            off = 0
            jogs = []
            for layer, length in segment_lengths(wire, jogs).items():
                lengths[layer] = lengths.get(layer, 0) + length
                off += length if layer not in TRUNK_LAYERS else 0
            if off:
                offenders.append((off, net.getName()))
            for layer, length in jogs:
                jogged.append(f"{net.getName()} {layer} {length / dbu:.3f} um")
        on_trunk = sum(v for k, v in lengths.items() if k in TRUNK_LAYERS) / dbu
        elsewhere = sum(v for k, v in lengths.items() if k not in TRUNK_LAYERS) / dbu
        total_trunk += on_trunk
        total_other += elsewhere
        detail = " ".join(f"{k} {v / dbu:.1f}" for k, v in sorted(lengths.items()))
        passed = unrouted == 0 and elsewhere == 0 and nets
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'}  {clock:10} {len(nets)} trunk nets, {unrouted} unrouted, "
              f"{on_trunk:.1f} um on Metal4/Metal5, {elsewhere:.1f} um elsewhere ({detail or 'no wires'})")
        for off, name in sorted(offenders, reverse=True)[:5]:
            print(f"      {name}: {off / dbu:.2f} um off Metal4/Metal5")
        if jogged:
            print(f"      {len(jogged)} via-stack jogs below Metal4, each shorter than its layer's minimum "
                  f"width, counted with the vias: {'; '.join(jogged[:5])}")

    share = total_trunk / (total_trunk + total_other) if total_trunk + total_other > 0 else 0.0
    print(f"FIGURE trunk_on_metal4_metal5 {100 * share:.2f} %")
    print("VERDICT FAIL" if failures else "VERDICT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
