#!/usr/bin/env python3
# Synthesis cell count
import argparse
import json
import re
import sys
from pathlib import Path

MACRO_PATTERN = re.compile(r"^(fakeram|fakeregfile)")
INSTANCE_PATTERN = re.compile(r"^\s+([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def read_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        master = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
                master = None
    return sizes


def classify(master):
    if MACRO_PATTERN.match(master):
        return "macro"
    if master.startswith(("BUF", "HB", "INV", "CKINV")):
        return "buffer_inverter"
    if master.startswith("TIE"):
        return "tie"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock_gate"
    return "combinational"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    print(f"cell report: reading {arguments.netlist}")
    sizes = read_sizes(arguments.lef)
    counts = {}
    areas = {}
    masters = {}
    for line in Path(arguments.netlist).read_text().splitlines():
        match = INSTANCE_PATTERN.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master = match.group(1)
        if master not in sizes:
            sys.exit(f"cell report: no LEF size for {master}")
        kind = classify(master)
        counts[kind] = counts.get(kind, 0) + 1
        areas[kind] = areas.get(kind, 0.0) + sizes[master]
        masters[master] = masters.get(master, 0) + 1
    if not counts:
        sys.exit("cell report: no instances found")

    # Count logic as flops, clock gates and combinational cells
    logic_kinds = ("combinational", "flop", "clock_gate")
    summary = {
        "logic_cells": sum(counts.get(kind, 0) for kind in logic_kinds),
        "logic_area_um2": sum(areas.get(kind, 0.0) for kind in logic_kinds),
        "flops": counts.get("flop", 0),
        "clock_gates": counts.get("clock_gate", 0),
        "buffers_inverters": counts.get("buffer_inverter", 0),
        "buffer_inverter_area_um2": areas.get("buffer_inverter", 0.0),
        "ties": counts.get("tie", 0),
        "standard_cells": sum(count for kind, count in counts.items() if kind != "macro"),
        "standard_cell_area_um2": sum(area for kind, area in areas.items() if kind != "macro"),
        "macros": counts.get("macro", 0),
        "macro_area_um2": areas.get("macro", 0.0),
        "masters": dict(sorted(masters.items())),
    }
    Path(arguments.json).write_text(json.dumps(summary, indent=2) + "\n")

    rows = [
        ("logic cells (no buffers, inverters, ties)", summary["logic_cells"], summary["logic_area_um2"]),
        ("  of which flops", summary["flops"], areas.get("flop", 0.0)),
        ("  of which clock gates", summary["clock_gates"], areas.get("clock_gate", 0.0)),
        ("buffers and inverters", summary["buffers_inverters"], summary["buffer_inverter_area_um2"]),
        ("tie cells", summary["ties"], areas.get("tie", 0.0)),
        ("standard cells", summary["standard_cells"], summary["standard_cell_area_um2"]),
        ("macros", summary["macros"], summary["macro_area_um2"]),
    ]
    for label, count, area in rows:
        print(f"{label:44s} {count:8d} {area:12.1f} um2")


if __name__ == "__main__":
    main()
