#!/usr/bin/env python3
"""SLVT share of the standard cells in a routed netlist (limit: 35% of cells)."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL|SRAM))\s+\\?\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    flavors = {}
    for match in CELL.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        flavors[match.group(2)] = flavors.get(match.group(2), 0) + 1
    return flavors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="+")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    failed = False
    for path in args.netlist:
        flavors = count(path)
        total = sum(flavors.values())
        if total == 0:
            print(f"{path}: no standard cell found")
            failed = True
            continue
        share = 100.0 * flavors.get("SL", 0) / total
        detail = ", ".join(f"{name} {number}" for name, number in sorted(flavors.items()))
        verdict = "PASS" if share <= args.limit else "FAIL"
        print(f"{path}: {total} cells ({detail}), SLVT {share:.1f}% against {args.limit:.1f}%: {verdict}")
        failed |= share > args.limit
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
