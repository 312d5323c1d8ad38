#!/usr/bin/env python3
"""Toggle rates at the tile ports in the fabric's virus run against the tile's own run."""

import argparse
import os
import re
import sys

PORTS = ("north", "south", "east", "west", "local")
TILES = 8

# (label, signal, first bit, last bit); a signal without bits has None
SIGNALS = (
    ("in_flit[39:0]", "in_flit", 0, 39),
    ("in_flit[47:40]", "in_flit", 40, 47),
    ("in_valid", "in_valid", None, None),
    ("in_credit", "in_credit", 0, 1),
    ("out_flit[39:0]", "out_flit", 0, 39),
    ("out_flit[47:40]", "out_flit", 40, 47),
    ("out_valid", "out_valid", None, None),
    ("out_credit", "out_credit", 0, 1),
    ("ready", "ready", None, None),
    ("peer_ready", "peer_ready", None, None),
)

ENTRY = re.compile(r'^set "::so::activity\((?P<name>[^"]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
LOADER = "foreach {objects setter}"


def fail(message):
    sys.exit(f"port_toggles: {message}")


def activity_file(path):
    if os.path.isdir(path):
        path = os.path.join(path, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"{path}: no activity file; run signoff on that level first")
    return path


def read_rates(path):
    rates = {}
    loader_seen = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if line.startswith(LOADER):
                loader_seen = True
                break
            if not line.strip() or line.startswith("#"):
                continue
            match = ENTRY.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse: {line[:100]}")
            try:
                rate = float(match.group("rate"))
                float(match.group("duty"))
            except ValueError:
                fail(f"{path}:{number}: not a number: {line[:100]}")
            if rate < 0:
                fail(f"{path}:{number}: negative toggle rate: {line[:100]}")
            name = re.sub(r"\\(.)", r"\1", match.group("name"))
            if name in rates:
                fail(f"{path}:{number}: {name} is set twice")
            rates[name] = rate

    # The signoff tool writes the loop that applies the rates last, so a
    # file without it was cut short and may lack whole ports.
    if not loader_seen:
        fail(f"{path}: ends before the loop that applies the rates; the file is incomplete")
    if not rates:
        fail(f"{path}: holds no activity")
    return rates


def group_mean(rates, prefix, port, signal, first, last, period):
    if first is None:
        names = [f"{prefix}{port}_{signal}"]
    else:
        names = [f"{prefix}{port}_{signal}[{bit}]" for bit in range(first, last + 1)]
    found = [rates[name] for name in names if name in rates]
    if len(found) != len(names):
        where = prefix.rstrip(".") or "tile run"
        fail(f"{where} {port}_{signal}: {len(found)} of {len(names)} nets in the activity file")
    return sum(found) / len(found) * period


def ratio_text(value, reference):
    if reference == 0:
        return "-" if value == 0 else "inf"
    return f"{value / reference:.2f}"


def print_table(title, columns, rows):
    label_width = max(len(label) for label, _ in rows)
    widths = [max(len(column), 6) for column in columns]
    print(title)
    print(" " * label_width + "".join(f"  {column:>{width}}" for column, width in zip(columns, widths)))
    for label, cells in rows:
        print(f"{label:<{label_width}}" + "".join(f"  {cell:>{width}}" for cell, width in zip(cells, widths)))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fabric", required=True, help="fabric signoff folder or its activity.tcl")
    parser.add_argument("--tile", required=True, help="tile signoff folder or its activity.tcl")
    parser.add_argument("--period", type=float, default=1.176, help="clk period in ns")
    args = parser.parse_args()

    fabric_path = activity_file(args.fabric)
    tile_path = activity_file(args.tile)
    fabric_rates = read_rates(fabric_path)
    tile_rates = read_rates(tile_path)
    period = args.period * 1e-9
    instances = [f"u_tile{index}" for index in range(TILES)]

    rate_rows = []
    ratio_rows = []
    highest = None
    for port in PORTS:
        for label, signal, first, last in SIGNALS:
            reference = group_mean(tile_rates, "", port, signal, first, last, period)
            values = [group_mean(fabric_rates, f"{instance}.", port, signal, first, last, period)
                      for instance in instances]
            row_label = f"{port}_{label}"
            rate_rows.append((row_label, [f"{reference:.3f}"] + [f"{value:.3f}" for value in values]))
            ratio_rows.append((row_label, [ratio_text(value, reference) for value in values]))

            if signal.endswith("flit"):
                for instance, value in zip(instances, values):
                    ratio = value / reference if reference else (float("inf") if value else 0.0)
                    if highest is None or ratio > highest[0]:
                        highest = (ratio, instance, row_label)

    print(f"fabric: {fabric_path}")
    print(f"tile:   {tile_path}")
    print(f"toggles per clk cycle of {args.period} ns, mean over the bits of each group")
    print()
    print_table("Toggle rate", ["tile"] + instances, rate_rows)
    print_table("Fabric virus over tile run", instances, ratio_rows)
    if highest:
        print(f"highest flit ratio: {highest[0]:.2f} ({highest[1]} {highest[2]})")


if __name__ == "__main__":
    main()
