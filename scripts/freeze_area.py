#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# freeze_area.py  standard-cell area of a netlist with scan twins
# -----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--expected", type=float, required=True)
parser.add_argument("--tolerance", type=float, default=0.005)
args = parser.parse_args()

sizes = {}
for match in re.finditer(r"MACRO (\S+)\n(.*?)\nEND \1\n", open(args.lef).read(), re.S):
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
    if size:
        sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))

counts = collections.Counter()
for line in open(args.netlist):
    fields = line.split()
    if len(fields) >= 2 and fields[0].startswith("sg13g2_"):
        counts[fields[0]] += 1
if not counts:
    print(f"FAIL  freeze area  no cells in {args.netlist}")
    sys.exit(1)

# Flops count as their scan twins, as in the floorplan check
area = 0.0
for master, count in counts.items():
    twin = "sg13g2_s" + master[len("sg13g2_"):]
    name = twin if master.startswith("sg13g2_df") and twin in sizes else master
    if name not in sizes:
        print(f"FAIL  freeze area  {name} is not in {args.lef}")
        sys.exit(1)
    area += count * sizes[name]

error = abs(area - args.expected) / args.expected
verdict = "PASS" if error <= args.tolerance else "FAIL"
print(f"{verdict}  freeze area  {area:.0f} um2 of {sum(counts.values())} cells, "
      f"setting {args.expected:.0f} um2, {100 * error:.2f}% apart, limit {100 * args.tolerance:.1f}%")
sys.exit(0 if verdict == "PASS" else 1)
