#!/usr/bin/env python3
"""Where the static drop of a sign-off run lies: by rail, by kind of instance and by region of the core."""
import csv
import sys

SUPPLY_V = 0.7
COLUMNS = 4
ROWS = 2


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "Voltage" not in rows[0]:
        sys.exit(f"drop_regions: {path} holds no voltage table")
    return rows


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_regions.py IR_FOLDER DIE_WIDTH_UM DIE_HEIGHT_UM")
    folder, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    for net in ("VDD", "VSS"):
        rows = read(f"{folder}/{net}.voltage.csv")
        drops = []
        for row in rows:
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if net == "VDD" else voltage
            kind = "sram" if row["Instance"].endswith("u_macro") else "cells"
            column = min(int(float(row["X location"]) / width * COLUMNS), COLUMNS - 1)
            row_index = min(int(float(row["Y location"]) / height * ROWS), ROWS - 1)
            drops.append((drop * 1e3, kind, column, row_index, row["Instance"]))
        worst = max(drops)
        print(f"{net}: {len(drops)} supply pins, worst {worst[0]:.2f} mV at {worst[4]}")
        for kind in ("sram", "cells"):
            values = sorted(drop for drop, pin_kind, *_ in drops if pin_kind == kind)
            if not values:
                continue
            print(f"  {kind:6s} pins {len(values):6d}  mean {sum(values) / len(values):5.2f} mV  "
                  f"99th percentile {values[int(0.99 * (len(values) - 1))]:5.2f} mV  worst {values[-1]:5.2f} mV")
        print(f"  worst cell pin by region (mV), {COLUMNS} columns from west, {ROWS} rows from south")
        for row_index in reversed(range(ROWS)):
            cells = []
            for column in range(COLUMNS):
                values = [drop for drop, kind, c, r, _ in drops if kind == "cells" and c == column and r == row_index]
                cells.append(f"{max(values):6.2f}" if values else "     -")
            print("   " + " ".join(cells))


main()
