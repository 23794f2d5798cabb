#!/usr/bin/env python3
"""Spare cell report and check.

Reads the spare table (flow/spare_table.tsv) and the dump that flow/spare_report.tcl writes from a database:
the macros, every spare cell with its pins, and the centre of every other placed standard cell. It reports the
spares by region, their area, and the coverage of every other cell, and fails on any of:

- a spare whose cell differs from the spare table (flavour included), or a name that the table does not know;
- a region with fewer than 40 gates, 4 delay cells or 4 flops;
- a placed cell without 8 spare gates, 1 delay cell and 1 spare flop within 20 um of its centre;
- a gate or delay cell input not tied to its cluster's tie cell, or an output that drives a net;
- a gate, delay cell or tie without dont_touch; a spare whose supply pins are not on VDD and VSS; a spare
  that shares its name with a net (a netlist with both does not read in Verilog); on the final database, a
  spare pin on a loaded net without wires;
- on the final database, a cell that stands off every row (the placed database, before legalization, has
  some in halos and blockages, which are counted apart);
- a spare flop whose D is not tied, whose clock is not on a clock net, or (stage final) whose scan input and
  output are not in a chain.

Revision A1 (--used, the ECO chain's 7_1_patch.json): the spares that its list "assigned" names are reported as
used, with their kind and what they drive, and are held to every rule above but the ties and open outputs; a
used flop keeps its clock, scan enable and chain. Every other spare is held to every rule, and the counts by
region and the coverage count the unused spares alone. It also fails on a spare that is wired in but not
listed, on a listed spare that is still tied or drives nothing, and on a listed name or cell that the database
does not have.

Regions, from the macros: each of the three macro channels (the gap between two macros that face each other
8 to 30 um apart, from 12 um below their common south edge to the core's north edge), then, below the banks'
south edge less 10 um, south west and south east of the core's middle, and above it west of bank 0, east of
bank 3 and the centre between them.
"""
import argparse
import csv
import json
import math
import pathlib
import re
import sys

RADIUS_UM = 20.0
COVER = {"gate": 8, "delay": 1, "flop": 1}
REGION_MINIMUM = {"gate": 40, "delay": 4, "flop": 4}
CHANNEL_MOUTH_UM = 12.0
SOUTH_MARGIN_UM = 10.0
REGIONS = ("west", "south_west", "south_east", "centre", "east", "channel_bank_0_1", "channel_check_state",
           "channel_bank_2_3")


class Failure(Exception):
    pass


def read_table(path):
    table = {}
    with path.open() as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = list(csv.reader(lines, delimiter="\t"))
    if not rows or rows[0] != ["kind", "role", "master"]:
        raise Failure(f"{path} does not start with the columns kind, role, master")
    for row in rows[1:]:
        if len(row) != 3 or row[1] not in ("gate", "delay", "flop", "tie"):
            raise Failure(f"{path}: line {row} does not parse")
        table[row[0]] = {"role": row[1], "master": row[2]}
    return table


def find_regions(dump):
    core = dump["core"]
    macros = dump["macros"]
    banks = sorted((m for m in macros if m["master"] == "fakeram_256x128"), key=lambda m: m["box"][0])
    states = [m for m in macros if m["master"] == "fakeram7_64x256"]
    if len(banks) != 4 or len(states) != 1:
        raise Failure(f"{len(banks)} banks and {len(states)} check-state macros, the floorplan has 4 and 1")
    channels = []
    for west in macros:
        for east in macros:
            gap = east["box"][0] - west["box"][2]
            low = max(west["box"][1], east["box"][1])
            high = min(west["box"][3], east["box"][3])
            if 8.0 <= gap <= 30.0 and high - low >= 20.0:
                channels.append((west, east, low))
    names = {}
    for west, east, low in channels:
        pair = {west["name"], east["name"]}
        if pair == {banks[0]["name"], banks[1]["name"]}:
            names["channel_bank_0_1"] = (west["box"][2], low - CHANNEL_MOUTH_UM, east["box"][0])
        elif pair == {banks[1]["name"], states[0]["name"]}:
            names["channel_check_state"] = (west["box"][2], low - CHANNEL_MOUTH_UM, east["box"][0])
        elif pair == {banks[2]["name"], banks[3]["name"]}:
            names["channel_bank_2_3"] = (west["box"][2], low - CHANNEL_MOUTH_UM, east["box"][0])
    if len(names) != 3 or len(channels) != 3:
        raise Failure(f"channels found: {sorted(names)} of {len(channels)}, the floorplan has three")
    south = min(bank["box"][1] for bank in banks) - SOUTH_MARGIN_UM
    middle = (core[0] + core[2]) / 2
    west_edge = banks[0]["box"][0]
    east_edge = banks[3]["box"][2]

    def region(x, y):
        for name, (x0, y0, x1) in names.items():
            if x0 <= x <= x1 and y >= y0:
                return name
        if y < south:
            return "south_west" if x < middle else "south_east"
        if x < west_edge:
            return "west"
        if x > east_edge:
            return "east"
        return "centre"

    return region


def read_used(path):
    report = json.loads(path.read_text())
    if not isinstance(report.get("assigned"), list):
        raise Failure(f"{path} has no list 'assigned'")
    used = {}
    for entry in report["assigned"]:
        missing = {"spare", "master", "pins", "serves"} - set(entry)
        if missing:
            raise Failure(f"{path}: an assigned entry lacks {', '.join(sorted(missing))}: {entry}")
        if entry["spare"] in used:
            raise Failure(f"{path} assigns {entry['spare']} twice")
        used[entry["spare"]] = entry
    return used


def net_tied_to(pin, tie_name):
    return pin is not None and pin["drivers"] == [f"{tie_name} TIELOx1_ASAP7_75t_R"] or (
        pin is not None and len(pin["drivers"]) == 1 and pin["drivers"][0].split()[0] == tie_name)


def is_output(pin_name):
    return pin_name.startswith("Y") or pin_name == "QN"


def tied(pin):
    return pin is not None and any(driver.split()[-1].startswith("TIELO") for driver in pin["drivers"])


def check(table, dump, cells_path, stage, report, used=None, used_path=None):
    failures = []

    def expect(condition, message):
        status = "pass" if condition else "FAIL"
        print(f"spares: {status:4s} {message}", file=report)
        if not condition:
            failures.append(message)

    region = find_regions(dump)
    spares = [s for s in dump["spares"] if s["name"].startswith("spare_")]
    scan_ties = [s for s in dump["spares"] if s["name"].startswith("scan_tie_spare_")]
    by_role = {"gate": [], "delay": [], "flop": [], "tie": []}
    counts = {name: {"gate": 0, "delay": 0, "flop": 0, "tie": 0} for name in REGIONS}
    clusters = {}
    mismatched = []
    area = 0.0
    for spare in spares:
        match = re.fullmatch(r"spare_(\d+)_(\w+)", spare["name"])
        kind = match.group(2) if match else None
        if kind not in table:
            mismatched.append(f"{spare['name']} is not in the spare table")
            continue
        entry = table[kind]
        if spare["master"] != entry["master"]:
            mismatched.append(f"{spare['name']} is {spare['master']}, the table says {entry['master']}")
        role = entry["role"]
        spare["role"] = role
        spare["cluster"] = int(match.group(1))
        spare["kind"] = kind
        spare["region"] = region(spare["x"], spare["y"])
        spare["used"] = used is not None and spare["name"] in used
        clusters.setdefault(spare["cluster"], {})[kind] = spare
        by_role[role].append(spare)
        if not spare["used"]:
            counts[spare["region"]][role] += 1
        area += spare["area_um2"]
    area += sum(tie["area_um2"] for tie in scan_ties)

    # Cells against the table
    expect(not mismatched, f"every spare cell is the spare table's cell ({len(mismatched)} differ"
           + (f": {'; '.join(mismatched[:5])})" if mismatched else ")"))

    # Used spares
    if used is not None:
        check_used(spares, used, used_path, expect, report)

    # Counts by region
    if used is None:
        print("spares: region                 gates  delay  flops", file=report)
    else:
        print("spares: region after use       gates  delay  flops   used", file=report)
    for name in REGIONS:
        c = counts[name]
        line = f"spares:   {name:20s} {c['gate']:6d} {c['delay']:6d} {c['flop']:6d}"
        if used is not None:
            line += f" {sum(1 for spare in spares if spare.get('used') and spare['region'] == name):6d}"
        print(line, file=report)
    for name in REGIONS:
        short = [f"{c} {counts[name][role]} < {REGION_MINIMUM[role]}" for role, c in
                 (("gate", "gates"), ("delay", "delay cells"), ("flop", "flops")) if counts[name][role] < REGION_MINIMUM[role]]
        expect(not short, f"region {name}: {counts[name]['gate']} gates, {counts[name]['delay']} delay cells, "
               f"{counts[name]['flop']} flops" + (f" ({', '.join(short)})" if short else ""))

    # Ties, open outputs and dont_touch
    # The A1 database is read back from DEF, which holds no dont_touch. When no spare carries it, the rule is
    # skipped with a line of its own rather than failed on every cell.
    check_dont_touch = used is None or any(spare["dont_touch"] for spare in spares)
    if not check_dont_touch:
        print(f"spares: skip dont_touch: none of the {len(spares)} spares carries it in {dump['design']}", file=report)
    bad_ties = []
    for spare in spares:
        role = spare.get("role")
        if role is None:
            continue
        tie_name = f"spare_{spare['cluster']}_tie"
        if role == "flop":
            missing = {"D", "CLK", "SE", "SI", "QN"} - set(spare["pins"])
            if missing:
                bad_ties.append(f"{spare['name']} has no pin {', '.join(sorted(missing))} in the dump")
        if role in ("gate", "delay", "tie") and not spare["dont_touch"] and check_dont_touch:
            bad_ties.append(f"{spare['name']} is not dont_touch")
        if spare["net_of_same_name"]:
            bad_ties.append(f"{spare['name']} shares its name with a net, which Verilog cannot read")
        if spare["supplies"].get("VDD") != "VDD" or spare["supplies"].get("VSS") != "VSS":
            bad_ties.append(f"{spare['name']} has its supply pins on {spare['supplies']}, not on VDD and VSS")
        if stage == "final":
            for pin_name, pin in spare["pins"].items():
                if pin is not None and pin["loads"] > 0 and not pin["routed"]:
                    bad_ties.append(f"{spare['name']}/{pin_name} is on {pin['net']}, which has no wire")
        for pin_name, pin in spare["pins"].items():
            if spare["used"] and (role != "flop" or pin_name == "D"):
                continue
            if role in ("gate", "delay"):
                if pin_name in ("Y", "YN", "QN") or pin_name.startswith("Y"):
                    if pin is not None and pin["loads"] > 0:
                        bad_ties.append(f"{spare['name']}/{pin_name} drives {pin['net']}")
                elif not net_tied_to(pin, tie_name):
                    bad_ties.append(f"{spare['name']}/{pin_name} is not tied to {tie_name}")
            elif role == "flop":
                if pin_name == "D" and not net_tied_to(pin, tie_name):
                    bad_ties.append(f"{spare['name']}/D is not tied to {tie_name}")
                if pin_name == "CLK" and (pin is None or pin["type"] != "CLOCK" and not pin["drivers"] == ["port clk"]):
                    bad_ties.append(f"{spare['name']}/CLK is not on a clock net")
                if pin_name == "SE" and (pin is None or not pin["drivers"]):
                    bad_ties.append(f"{spare['name']}/SE is not driven")
                if stage == "final" and pin_name == "SI" and (
                        pin is None or not pin["drivers"] or "TIELO" in pin["drivers"][0]):
                    bad_ties.append(f"{spare['name']}/SI is not in a chain")
                if stage == "final" and pin_name == "QN" and (pin is None or pin["loads"] == 0):
                    bad_ties.append(f"{spare['name']}/QN is not in a chain")
    incomplete = [f"cluster {index} lacks {', '.join(sorted(set(table) - set(kinds)))}"
                  for index, kinds in sorted(clusters.items()) if set(kinds) != set(table)]
    expect(not bad_ties, f"inputs tied in their cluster, outputs open, gates dont_touch, supplies on VDD and VSS, "
           f"names apart from nets, flops in the tree and chains, (final) every loaded net routed "
           + ("(used spares: no ties or open outputs) " if used is not None else "")
           + f"({len(bad_ties)} faults" + (f": {'; '.join(bad_ties[:5])})" if bad_ties else ")"))
    expect(not incomplete, f"{len(clusters)} clusters, each with every cell of the table"
           + (f" ({'; '.join(incomplete[:5])})" if incomplete else ""))

    # Coverage
    bucket = RADIUS_UM
    grid = {}
    for spare in spares:
        if spare.get("role") in COVER and not spare["used"]:
            grid.setdefault((int(spare["x"] // bucket), int(spare["y"] // bucket)), []).append(spare)
    rows = {}
    for x0, y0, x1, y1 in dump["rows"]:
        rows.setdefault(round(y0, 3), []).append((x0, x1, y1))

    def on_row(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for y0, spans in rows.items() if y0 <= y for x0, x1, y1 in spans)

    cells = 0
    off_rows = []
    uncovered = []
    least = {role: math.inf for role in COVER}
    with cells_path.open() as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                raise Failure(f"{cells_path}: line {line!r} does not parse")
            name, x, y = fields[0], float(fields[1]), float(fields[2])
            if not on_row(x, y):
                off_rows.append(f"{name} at ({x:.1f}, {y:.1f})")
                continue
            cells += 1
            near = {role: 0 for role in COVER}
            bx, by = int(x // bucket), int(y // bucket)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for spare in grid.get((bx + dx, by + dy), ()):
                        if math.hypot(spare["x"] - x, spare["y"] - y) <= RADIUS_UM:
                            near[spare["role"]] += 1
            for role in COVER:
                least[role] = min(least[role], near[role])
            if any(near[role] < COVER[role] for role in COVER):
                uncovered.append(f"{name} at ({x:.1f}, {y:.1f}) has {near['gate']} gates, {near['delay']} delay cells, "
                                 f"{near['flop']} flops")
    expect(cells > 0, f"{cells} placed cells on the rows that are not spares, taps or fillers")
    # Global placement leaves some cells in halos and blockages, which detailed placement moves onto the rows.
    if stage == "placed":
        print(f"spares: info {len(off_rows)} cells off the rows before legalization, not counted"
              + (f" (first {off_rows[0]})" if off_rows else ""), file=report)
    else:
        expect(not off_rows, f"every cell on a row ({len(off_rows)} off" + (f", first {off_rows[0]})" if off_rows else ")"))
    expect(not uncovered, ("after use, " if used is not None else "")
           + f"every placed cell has {COVER['gate']} gates, {COVER['delay']} delay cell and "
           f"{COVER['flop']} flop within {RADIUS_UM:.0f} um (fewest: {least['gate']} gates, {least['delay']} delay "
           f"cells, {least['flop']} flops; {len(uncovered)} cells short" + (f", first {uncovered[0]})" if uncovered else ")"))

    summary = {
        "design": dump["design"], "stage": stage, "clusters": len(clusters),
        "gates": len(by_role["gate"]), "delay_cells": len(by_role["delay"]), "flops": len(by_role["flop"]),
        "ties": len(by_role["tie"]) + len(scan_ties), "area_um2": round(area, 3), "cells_covered": cells - len(uncovered),
        "cells": cells, "fewest_within_20um": least, "regions": counts, "failures": failures,
    }
    if used is not None:
        summary["used"] = [{"name": spare["name"], "kind": spare["kind"], "master": spare["master"],
                            "region": spare["region"]} for spare in spares if spare["used"]]
        summary["regions_after_use"] = summary.pop("regions")
    print(f"spares: info {len(clusters)} clusters: {len(by_role['gate'])} gates, {len(by_role['delay'])} delay cells, "
          f"{len(by_role['flop'])} flops, {summary['ties']} ties, spare area {area:.1f} um2", file=report)
    return failures, summary


def check_used(spares, used, used_path, expect, report):
    found = {spare["name"]: spare for spare in spares if "role" in spare}
    unknown = [f"{name} is listed in {used_path} but is no spare of the database" for name in sorted(used)
               if name not in found]
    for name, entry in sorted(used.items()):
        if name in found and entry["master"] != found[name]["master"]:
            unknown.append(f"{name} is {found[name]['master']}, {used_path} says {entry['master']}")
        if name in found and found[name]["role"] == "tie":
            unknown.append(f"{name} is a tie cell, which no assignment may use")
    expect(not unknown, f"every spare listed in {used_path} is a spare of the database with its cell "
           f"({len(unknown)} differ" + (f": {'; '.join(unknown[:5])})" if unknown else ")"))

    # Used spares by the wiring, listed or not
    unlisted = []
    wiring = []
    for spare in spares:
        role = spare.get("role")
        if role not in ("gate", "delay", "flop"):
            continue
        tie_name = f"spare_{spare['cluster']}_tie"
        wired = []
        for pin_name, pin in spare["pins"].items():
            if role == "flop" and pin_name != "D":
                continue
            if is_output(pin_name) and pin is not None and pin["loads"] > 0:
                wired.append(f"{pin_name} drives {pin['net']}")
            elif not is_output(pin_name) and not net_tied_to(pin, tie_name):
                wired.append(f"{pin_name} on {pin['net'] if pin else 'no net'}")
        if wired and not spare["used"]:
            unlisted.append(f"{spare['name']} is used ({', '.join(wired[:3])}) but not listed in {used_path}")
        if not spare["used"]:
            continue

        # Listed spares: every pin of the assignment wired, and the output loaded
        entry = used[spare["name"]]
        for pin_name in sorted(entry["pins"]):
            pin = spare["pins"].get(pin_name)
            if is_output(pin_name):
                if pin is None or pin["loads"] == 0:
                    wiring.append(f"{spare['name']}/{pin_name} is listed as used in {used_path} but drives nothing")
            elif pin is None:
                wiring.append(f"{spare['name']}/{pin_name} is listed as used in {used_path} but is on no net")
            elif tied(pin):
                wiring.append(f"{spare['name']}/{pin_name} is listed as used in {used_path} but still tied to "
                              f"{pin['drivers'][0].split()[0]}")

        # Report the spare with what it drives
        outputs = [(pin_name, pin) for pin_name, pin in spare["pins"].items()
                   if is_output(pin_name) and pin is not None]
        drives = "; ".join(f"{pin_name} drives {pin['net']} ({pin['loads']} load{'' if pin['loads'] == 1 else 's'}: "
                           f"{', '.join(pin.get('sinks', [])[:4])}{', ...' if len(pin.get('sinks', [])) > 4 else ''})"
                           for pin_name, pin in outputs) or "no output on a net"
        serves = list(dict.fromkeys(entry["serves"]))
        print(f"spares: used {spare['name']:18s} {spare['role']:5s} {spare['kind']:7s} {spare['master']:22s} "
              f"{spare['region']:20s} {drives}; serves {', '.join(serves[:2])}"
              + (f" and {len(serves) - 2} more" if len(serves) > 2 else ""), file=report)
    roles = {role: sum(1 for spare in spares if spare.get("used") and spare["role"] == role) for role in COVER}
    kinds = {}
    for spare in spares:
        if spare.get("used"):
            kinds[spare["kind"]] = kinds.get(spare["kind"], 0) + 1
    print(f"spares: info {len(used)} spares used by {used_path}: {roles['gate']} gates, {roles['delay']} delay cells, "
          f"{roles['flop']} flops ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
          file=report)
    expect(not unlisted, f"every wired spare is listed in {used_path} ({len(unlisted)} unlisted"
           + (f": {'; '.join(unlisted[:5])})" if unlisted else ")"))
    expect(not wiring, f"every listed spare is wired as assigned, off its tie and driving a load ({len(wiring)} faults"
           + (f": {'; '.join(wiring[:5])})" if wiring else ")"))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("dump", type=pathlib.Path, help="flow/spare_report.tcl's JSON")
    parser.add_argument("cells", type=pathlib.Path, help="flow/spare_report.tcl's table of other cells")
    parser.add_argument("--table", type=pathlib.Path, default=pathlib.Path("flow/spare_table.tsv"))
    parser.add_argument("--stage", choices=("placed", "final"), required=True)
    parser.add_argument("--json", type=pathlib.Path, help="summary to write")
    parser.add_argument("--used", type=pathlib.Path, help="A1 assignment of spares, 7_1_patch.json")
    arguments = parser.parse_args()
    try:
        table = read_table(arguments.table)
        dump = json.loads(arguments.dump.read_text())
        used = read_used(arguments.used) if arguments.used else None
        failures, summary = check(table, dump, arguments.cells, arguments.stage, sys.stdout, used, arguments.used)
    except (OSError, ValueError, KeyError, TypeError, IndexError, Failure) as error:
        print(f"spares: FAIL, report unreadable: {error!r}")
        return 1
    if arguments.json:
        arguments.json.write_text(json.dumps(summary, indent=2) + "\n")
    if failures:
        print(f"spares: FAIL, {len(failures)} items")
        return 1
    print("spares: all items pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
