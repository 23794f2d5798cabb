#!/usr/bin/env python3
# Outline, pin and Vt target check
import argparse
import json
import re
import sys

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
SLVT_MAX_PERCENT = 35.0
RVT_MIN_PERCENT = 30.0
PIN_EDGES = (
    ("s_axis_*", r"s_axis_\w+(\[\d+\])?", "west"),
    ("m_axis_*", r"m_axis_\w+(\[\d+\])?", "east"),
    ("clk, rst_n, test_mode, scan_*", r"(clk|rst_n|test_mode|scan_\w+(\[\d+\])?)", "south"),
)


class Judge:
    def __init__(self):
        self.failures = []
        self.missing = []

    def line(self, status, target, measured, wanted):
        print(f"check_targets: {status:7s} {target}: {measured} (target {wanted})")

    def expect(self, target, condition, measured, wanted):
        self.line("PASS" if condition else "FAIL", target, measured, wanted)
        if not condition:
            self.failures.append(target)

    def run(self, target, wanted, step):
        try:
            step()
        except (KeyError, TypeError, IndexError, ValueError, ZeroDivisionError) as error:
            self.line("MISSING", target, f"no figure ({error!r})", wanted)
            self.missing.append(target)


def check(report, judge):
    # Outline aspect
    # The outline is the die, so the die is judged, and the core is printed beside it.
    def aspect():
        measured = report["die"]["aspect"]
        judge.expect("die aspect", abs(measured / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                     f"{measured:.4f} ({report['die']['width_um']:.3f} x {report['die']['height_um']:.3f} um, "
                     f"core {report['core']['aspect']:.4f})",
                     f"{ASPECT} within {ASPECT_TOLERANCE:.0%}")
    judge.run("die aspect", f"{ASPECT} within {ASPECT_TOLERANCE:.0%}", aspect)

    # Pin edges by group
    def pins():
        pins = report["pins"]
        if not pins:
            raise ValueError("no pins")
        grouped = {label: [] for label, _, _ in PIN_EDGES}
        unplanned = []
        for pin in pins:
            groups = [(label, edge) for label, pattern, edge in PIN_EDGES if re.fullmatch(pattern, pin["name"])]
            if len(groups) != 1:
                unplanned.append(pin["name"])
                continue
            label, edge = groups[0]
            grouped[label].append((pin["name"], pin["edges"] == [edge]))
        for label, _, edge in PIN_EDGES:
            members = grouped[label]
            wrong = [name for name, right in members if not right]
            judge.expect(f"pins {label}", bool(members) and not wrong,
                         f"{len(members) - len(wrong)} of {len(members)} on {edge}"
                         + (f", wrong: {' '.join(wrong[:8])}" if wrong else ""), edge)
        judge.expect("pins without a planned edge", not unplanned,
                     f"{len(unplanned)}" + (f": {' '.join(unplanned[:8])}" if unplanned else ""), "none")
    judge.run("pins", "planned edges", pins)

    # Vt mix
    def slvt():
        measured = report["vt_mix"]["percent"]["SLVT"]
        judge.expect("SLVT share", measured <= SLVT_MAX_PERCENT,
                     f"{measured:.2f}% of {report['vt_mix']['cells']} cells", f"at most {SLVT_MAX_PERCENT}%")
    judge.run("SLVT share", f"at most {SLVT_MAX_PERCENT}%", slvt)

    def rvt():
        measured = report["vt_mix"]["percent"]["RVT"]
        judge.expect("RVT share", measured >= RVT_MIN_PERCENT,
                     f"{measured:.2f}% of {report['vt_mix']['cells']} cells", f"at least {RVT_MIN_PERCENT}%")
    judge.run("RVT share", f"at least {RVT_MIN_PERCENT}%", rvt)

    # Utilization
    def utilization():
        measured = report["utilization"]["value"]
        judge.expect("utilization", abs(measured - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{measured:.2%} ({report['utilization']['placed_area_um2']:.1f} um2 placed without fill "
                     f"over {report['utilization']['core_area_um2']:.1f} um2 core)",
                     f"{UTILIZATION:.0%} within {UTILIZATION_TOLERANCE * 100:.0f} point")
    judge.run("utilization", f"{UTILIZATION:.0%} within {UTILIZATION_TOLERANCE * 100:.0f} point", utilization)

    # Spare cells, within the utilization above, not judged here (the spare report judges them)
    spare_count = report["cell_counts"]["spares"]
    spare_area = report["cell_areas_um2"]["spares"]
    print(f"check_targets: info    spare cells {spare_count}, {spare_area:.1f} um2, "
          f"{spare_area / report['utilization']['core_area_um2']:.2%} of the core within the utilization")

    # Outline at the planned utilization, not judged
    def planned():
        outline = report["planned_outline"]
        core = outline["core_um"]
        die = outline["die_um"]
        print(f"check_targets: info    outline at {outline['utilization']:.0%} and {outline['aspect']}:1 for the "
              f"measured area: core {core[0]:.3f} x {core[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")
    judge.run("planned outline", "information only", planned)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="target report written by flow/targets.tcl")
    arguments = parser.parse_args()

    # Read the report
    print(f"check_targets: reading {arguments.report}")
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"check_targets: FAIL, report unreadable: {error!r}")
        return 2
    if not isinstance(report, dict):
        print("check_targets: FAIL, report is not a JSON object")
        return 2

    # Judge every target
    judge = Judge()
    check(report, judge)
    if judge.missing:
        print(f"check_targets: FAIL, {len(judge.missing)} targets without a figure")
        return 2
    if judge.failures:
        print(f"check_targets: FAIL, {len(judge.failures)} targets missed")
        return 1
    print("check_targets: all targets pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
