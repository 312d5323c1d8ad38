#!/usr/bin/env python3
"""Static IR drop of each placed tile: the fabric's drop at the tile plus the tile's own.

Reads the voltage files that signoff's ir check leaves (one per supply net, each
row an instance pin) for the fabric and for the tile. For every tile instance
and rail, the fabric's drop is its worst pin, and the tile's own drop is the
worst instance of the tile's own run, both at the power that signoff gives
them. The sum is scaled to 1.25 times that power, as static drop is linear in
the current, and held to the specification's 3% of the supply. The bridges and
local stages are listed with the fabric's drop alone.
"""

import argparse
import csv
import glob
import os
import re
import sys

RAILS = {"VDD": "power", "VSS": "ground"}


def read_drops(folder, supply):
    """{rail: [(drop in volts, instance, x, y)]} from every NET.voltage.csv under folder/ir."""
    found = {}
    for rail in RAILS:
        paths = sorted(glob.glob(os.path.join(folder, "ir", f"{rail}*.voltage.csv")))
        if not paths:
            raise SystemExit(f"{folder}: no ir/{rail}*.voltage.csv; run signoff's ir check first")
        nominal = supply if rail == "VDD" else 0.0
        rows = []
        for path in paths:
            with open(path) as stream:
                for row in csv.DictReader(stream):
                    try:
                        voltage = float(row["Voltage"])
                        x = float(row["X location"])
                        y = float(row["Y location"])
                    except (KeyError, ValueError) as error:
                        raise SystemExit(f"{path}: unreadable row {row}: {error}")
                    rows.append((abs(voltage - nominal), row["Instance"].replace("\\", ""), x, y))
        if not rows:
            raise SystemExit(f"{folder}: the {rail} voltage files hold no pin")
        found[rail] = rows
    return found


def worst(rows, keep):
    chosen = [row for row in rows if keep(row[1])]
    return max(chosen) if chosen else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fabric", required=True, help="signoff output folder of the fabric")
    parser.add_argument("--tile", required=True, help="signoff output folder of the tile")
    parser.add_argument("--supply", type=float, default=0.63, help="supply of the power corner in volts (SS)")
    parser.add_argument("--scale", type=float, default=1.25, help="power relative to the power virus")
    parser.add_argument("--limit", type=float, default=3.0, help="limit in percent of the supply")
    args = parser.parse_args()

    fabric = read_drops(args.fabric, args.supply)
    tile = read_drops(args.tile, args.supply)
    failed = False

    print(f"Static IR drop at {args.scale:g} times power, limit {args.limit:g}% of {args.supply:g} V per rail")
    print(f"{'instance':<24} {'rail':<4} {'fabric mV':>9} {'tile mV':>8} {'total mV':>9} {'total %':>8} {'margin %':>9}  worst tile instance")
    for rail in RAILS:
        own = worst(tile[rail], lambda name: True)
        tiles = sorted({name.split("/")[0] for _, name, _, _ in fabric[rail] if re.fullmatch(r"u_tile\d+", name.split("/")[0])})
        if len(tiles) != 8:
            print(f"{rail}: found {len(tiles)} tile instances in the fabric's voltage file, expected 8")
            failed = True
        for name in tiles:
            at_tile = worst(fabric[rail], lambda instance, name=name: instance == name)
            total = args.scale * (at_tile[0] + own[0])
            share = 100.0 * total / args.supply
            failed |= share > args.limit
            print(f"{name:<24} {rail:<4} {1e3 * args.scale * at_tile[0]:9.2f} {1e3 * args.scale * own[0]:8.2f} "
                  f"{1e3 * total:9.2f} {share:8.3f} {args.limit - share:9.3f}  {own[1]} ({own[2]:g}, {own[3]:g})")
        for group in ("u_bridge_row0_west", "u_bridge_row0_east", "u_bridge_row1_west", "u_bridge_row1_east",
                      "u_local_stage"):
            at_group = worst(fabric[rail], lambda instance, group=group: instance.startswith(group))
            if at_group is None:
                print(f"{group}: no {rail} pin in the fabric's voltage file")
                failed = True
                continue
            total = args.scale * at_group[0]
            share = 100.0 * total / args.supply
            failed |= share > args.limit
            print(f"{group + '*':<24} {rail:<4} {1e3 * total:9.2f} {'':>8} {1e3 * total:9.2f} {share:8.3f} "
                  f"{args.limit - share:9.3f}  {at_group[1]} ({at_group[2]:g}, {at_group[3]:g})")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
