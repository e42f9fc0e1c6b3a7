#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : tile drop plus top drop at the tiles
# ============================================================================
"""Adds the tile's worst static drop to the top's drop at the tiles' supply
pins, for each rail, from the voltage files of the sign-off runs.

    ir_sum.py TILE_IR_DIR TOP_IR_DIR INSTANCES SUPPLY_V LIMIT_PCT NET:LEVEL ...

INSTANCES lists the tile instances, separated by commas; each must have
supply pins in the top's files.

LEVEL is the rail's nominal voltage as a share of SUPPLY_V (1 for power,
0 for ground).
"""

import csv
import math
import os
import sys


def fail(text):
    print(f"IR SUM FAIL: {text}")
    sys.exit(1)


def voltages(folder, net):
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no {path}; the sign-off's static drop of this level has not run")
    rows = []
    with open(path) as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not {"Instance", "Voltage"} <= set(reader.fieldnames):
            fail(f"{path} has no Instance and Voltage columns")
        for number, row in enumerate(reader, 2):
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                volts = math.nan
            if not math.isfinite(volts):
                fail(f"{path}:{number}: cannot read the voltage '{row.get('Voltage')}'")
            rows.append((row["Instance"].replace("\\", ""), volts))
    if not rows:
        fail(f"{path} holds no voltages")
    return path, rows


def main():
    if len(sys.argv) < 7:
        sys.exit(__doc__)
    tile_dir, top_dir, instances, supply, limit = sys.argv[1:6]
    instances = instances.split(",")
    supply, limit = float(supply), float(limit)
    budget_mv = supply * limit * 10.0

    worst = 0.0
    lines = []
    for rail in sys.argv[6:]:
        net, level = rail.split(":")
        nominal = supply * float(level)

        tile_path, tile_rows = voltages(tile_dir, net)
        tile_mv = max(abs(volts - nominal) for _, volts in tile_rows) * 1e3

        top_path, top_rows = voltages(top_dir, net)
        by_tile = {}
        for instance, volts in top_rows:
            if instance in instances:
                by_tile[instance] = max(by_tile.get(instance, 0.0), abs(volts - nominal) * 1e3)
        if missing := [instance for instance in instances if instance not in by_tile]:
            fail(f"{top_path} has no supply pin of {', '.join(missing)}")

        for instance in sorted(by_tile):
            total = tile_mv + by_tile[instance]
            lines.append(f"{net:<5} {instance:<10} {tile_mv:8.2f} {by_tile[instance]:8.2f} {total:8.2f} "
                         f"{100.0 * total / (supply * 1e3):6.2f}%")
        rail_worst = tile_mv + max(by_tile.values())
        worst = max(worst, rail_worst)
        if rail_worst > budget_mv:
            lines.append(f"MISS: {net} drops {rail_worst:.2f} mV, over {budget_mv:.1f} mV")

    print(f"{'rail':<5} {'tile':<10} {'own mV':>8} {'top mV':>8} {'sum mV':>8} {'share':>7}")
    print("\n".join(lines))
    summary = (f"worst summed drop {worst:.2f} mV ({100.0 * worst / (supply * 1e3):.2f}% of {supply:g} V), "
               f"limit {limit:g}% ({budget_mv:.1f} mV)")
    if worst > budget_mv:
        fail(summary)
    print(f"IR SUM PASS: {summary}")


if __name__ == "__main__":
    main()
