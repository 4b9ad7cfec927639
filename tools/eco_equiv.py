#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_equiv.py  eqcheck of a patched layout netlist against its reference
# ---------------------------------------------------------------------------
"""The gate link of eqcheck_job.py alone: the reference netlist, which holds
the patched cones in the start's synthesized netlist, against the layout
netlist with the patch applied. Only exit 0 passes."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eqcheck_job import prove_gates  # noqa: E402


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def name_spares(args):
    """A copy of the layout netlist in which each spare flip-flop taken into
    use carries the name of its register in the reference. Registers are
    free in the proof, so a name only guides the search; without it eqcheck
    found no relation between the registers and gave no answer."""
    with open(args.reference) as source:
        reference = source.read()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.used, newline="") as table:
        rows = [row for row in csv.DictReader(table) if row["master"].startswith("sg13g2_sdf")]
    for row in rows:
        register = re.search(r"^\s*\w+\s+\\(" + re.escape(row["role"]) + r"(?:\$_\w+_)?)\s", reference, re.M)
        if register is None:
            sys.exit(f"eco_equiv: the reference has no register {row['role']}")
        spare = re.compile(r"^(\s*" + re.escape(row["master"]) + r"\s+)" + re.escape(row["name"]) + r"(\s*\()", re.M)
        text, count = spare.subn(lambda match: match.group(1) + escaped(register.group(1)) + match.group(2), text)
        if count != 1:
            sys.exit(f"eco_equiv: no single instance {row['name']} in {args.netlist}")
        print(f"eco_equiv: {row['name']} is named {register.group(1)} in the proof")
    os.makedirs(args.out, exist_ok=True)
    named = os.path.join(args.out, "patched_named.v")
    with open(named, "w") as copy:
        copy.write(text)
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="patched layout netlist")
    parser.add_argument("--reference", required=True, help="reference netlist of the patch")
    parser.add_argument("--used", required=True, help="spares that the patch takes into use")
    parser.add_argument("--top", default="cumin_mrx")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()
    args.netlist = name_spares(args)
    args.via = args.reference
    return prove_gates(args)


if __name__ == "__main__":
    sys.exit(main())
