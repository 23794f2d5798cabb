"""Power at TT on the workload by group, from sign-off's power item.

Reads the per-instance table that sign-off's power item writes (power/instances.tsv: internal, switching,
leakage and total power in watts) and the instance groups that flow/power_groups.tcl writes from the final
database, and prints the sum of each group in mW. Sign-off adds each macro's stated power from the limits'
[power.macro_mw] to its Liberty power, so the macro group does too. An instance in one file and not in the other, a line that does
not parse or a missing file fails the report.
"""
import argparse
import csv
import json
import math
import pathlib
import sys
import tomllib

GROUPS = ("clock", "register", "combinational", "macro")
LABELS = {"clock": "clock network", "register": "registers", "combinational": "combinational cells",
          "macro": "macros (estimate)"}


def fail(text):
    sys.exit(f"power groups: FAIL, {text}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"cannot read {path}")
    with path.open(newline="") as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0][:len(columns)] != columns:
        fail(f"{path} does not start with the columns {' '.join(columns)}")
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            fail(f"{path}:{number}: {len(row)} fields, not {len(rows[0])}")
    return rows[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", type=pathlib.Path, required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--groups", type=pathlib.Path, required=True, help="flow/power_groups.tcl's table")
    parser.add_argument("--limits", type=pathlib.Path, required=True, help="the locked limits, for power.macro_mw")
    parser.add_argument("--json", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    groups = {}
    for name, group in read_table(arguments.groups, ["instance", "group"]):
        if group not in GROUPS:
            fail(f"{arguments.groups}: {name} is in an unknown group '{group}'")
        # The database escapes brackets in names (m_axis_tdata\[0\]_reg); sign-off's table does not.
        groups[name.replace("\\", "")] = group
    if not arguments.limits.is_file():
        fail(f"cannot read {arguments.limits}")
    stated = tomllib.loads(arguments.limits.read_text()).get("power", {}).get("macro_mw")
    if not stated:
        fail(f"{arguments.limits} has no [power.macro_mw]")
    sums = {group: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "cells": 0}
            for group in GROUPS}
    seen = set()
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for row in read_table(arguments.instances, columns):
        name = row[0].replace("\\", "")
        if name not in groups:
            fail(f"{arguments.instances}: {name} has no group in {arguments.groups}")
        try:
            values = [float(value) for value in row[2:6]]
        except ValueError:
            fail(f"{arguments.instances}: {name} has a power that is not a number: {' '.join(row[2:6])}")
        if not all(math.isfinite(value) for value in values):
            fail(f"{arguments.instances}: {name} has a power that is not finite")
        seen.add(name)
        entry = sums[groups[name]]
        for key, value in zip(("internal", "switching", "leakage", "total"), values):
            entry[key] += value * 1e3
        entry["cells"] += 1
        if groups[name] == "macro":
            if row[1] not in stated:
                fail(f"macro {name} ({row[1]}) has no stated power in {arguments.limits}")
            entry["stated"] = entry.get("stated", 0.0) + stated[row[1]]
            entry["total"] += stated[row[1]]
    # Taps, fillers and decaps carry no power row; every other grouped instance must have one.
    missing = [name for name, group in groups.items() if name not in seen and group != "combinational"]
    if missing:
        fail(f"{len(missing)} grouped instances have no power row, such as {missing[0]}")
    total = sum(entry["total"] for entry in sums.values())
    print(f"power groups: {arguments.instances}, TT, sign-off's workload activity, mW")
    print(f"  {'group':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} {'total':>9s} {'share':>6s}")
    for group in GROUPS:
        entry = sums[group]
        print(f"  {LABELS[group]:22s} {entry['cells']:7d} {entry['internal']:9.2f} {entry['switching']:9.2f} "
              f"{entry['leakage']:9.3f} {entry['total']:9.2f} {100 * entry['total'] / total:5.1f}%")
    print(f"  the macros' total includes {sums['macro'].get('stated', 0.0):.2f} mW of stated power (power.macro_mw)")
    print(f"  {'total':22s} {sum(e['cells'] for e in sums.values()):7d} {'':9s} {'':9s} "
          f"{sum(e['leakage'] for e in sums.values()):9.3f} {total:9.2f}")
    arguments.json.write_text(json.dumps({"total_mw": total, "groups": sums}, indent=1) + "\n")


if __name__ == "__main__":
    main()
