#!/usr/bin/env python3
"""IR drop map by tile."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Print the worst drop of each tile from a sign-off voltage file.")
    parser.add_argument("voltages", help="NET.voltage.csv from the ir folder of a sign-off run")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    args = parser.parse_args()

    # Read the instance voltages
    worst = {}
    rows = 0
    with open(args.voltages, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"ir_tiles: unexpected header {header}")
        for row in reader:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = volts if args.ground else args.supply - volts
            key = (int(x // args.tile), int(y // args.tile))
            worst[key] = max(worst.get(key, 0.0), drop * 1000.0)
            rows += 1
    if not rows:
        sys.exit("ir_tiles: no instance in the file")

    # Print the map with north at the top
    columns = max(key[0] for key in worst) + 1
    lines = max(key[1] for key in worst) + 1
    print(f"worst drop in mV per {args.tile:g} um tile, {rows} instance pins, north at the top")
    for line in range(lines - 1, -1, -1):
        cells = " ".join(f"{worst[(column, line)]:4.0f}" if (column, line) in worst else "   ." for column in range(columns))
        print(f"{line * args.tile:5.0f} {cells}")


if __name__ == "__main__":
    main()
