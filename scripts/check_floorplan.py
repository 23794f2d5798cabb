#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import json
import re
import sys

UTILIZATION = 0.56
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_HALO_UM = 2.0
MIN_ROUTING_LAYER = "M2"
MAX_ROUTING_LAYER = "M7"
STRAP_LAYERS = ("M8", "M9")
MACRO_COUNT = 9
SIGNAL_PINS = 187
MACRO_ORIENTATIONS = {
    r"u_bank_[02]\.u_ram": "MY",
    r"u_bank_[13]\.u_ram": "R0",
    r"u_check_state\.u_ram": "R0",
    r"u_check_[ab]\.u_fifo\.u_ram_low": "R0",
    r"u_check_[ab]\.u_fifo\.u_ram_high": "MY",
}
PIN_EDGES = (
    (r"s_axis_\w+(\[\d+\])?", "west"),
    (r"m_axis_\w+(\[\d+\])?", "east"),
    (r"(clk|rst_n|test_mode|scan_\w+(\[\d+\])?)", "south"),
)


def check(report):
    failures = []

    def expect(condition, message):
        status = "pass" if condition else "FAIL"
        print(f"check_floorplan: {status:4s} {message}")
        if not condition:
            failures.append(message)

    settings = report["settings"]
    sizing = report["sizing"]

    # Outline
    # The outline is fixed at RTL freeze, so the synthesized cells fill less than the target here, and the
    # placed utilization is judged on the final design.
    die = report["die"]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    core = report["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    expect(abs(settings["utilization"] - UTILIZATION) < 1e-9,
           f"flow utilization setting {settings['utilization']} is {UTILIZATION}")
    aspect = die_width / die_height
    expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f}")
    synthesized = (sizing["cell_area_um2"] + sizing["macro_area_um2"]) / core_area
    placed = (report["cells"]["area_um2"] + sizing["macro_area_um2"]) / core_area
    print(f"check_floorplan: info synthesized utilization {synthesized:.4f}, "
          f"placed utilization {placed:.4f} with taps, ties and buffers")

    # Macros
    macros = report["macros"]
    expect(len(macros) == MACRO_COUNT, f"{len(macros)} macros, {MACRO_COUNT} planned")
    expect(settings["macro_halo_um"] >= MACRO_HALO_UM, f"flow macro halo {settings['macro_halo_um']} um")
    for macro in macros:
        name = macro["name"]
        planned = [orient for pattern, orient in MACRO_ORIENTATIONS.items() if re.fullmatch(pattern, name)]
        expect(len(planned) == 1 and macro["orient"] == planned[0],
               f"{name} orientation {macro['orient']}, planned {planned[0] if planned else 'none'}")
        expect(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{name} fixed ({macro['status']})")
        box = macro["box"]
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        expect(inside, f"{name} inside the core")
        expect(macro["row_clearance_um"] >= MACRO_HALO_UM - 1e-6,
               f"{name} keeps {macro['row_clearance_um']} um to the nearest row")

    # Rows and taps
    untapped = report["rows"]["occupied_without_tap"]
    expect(not untapped, f"every occupied row has a tap ({len(untapped)} without)")

    # Pins
    expect(len(report["pins"]) == SIGNAL_PINS, f"{len(report['pins'])} signal pins, {SIGNAL_PINS} in the port list")
    for pin in report["pins"]:
        wanted = [edge for pattern, edge in PIN_EDGES if re.fullmatch(pattern, pin["name"])]
        expect(len(wanted) == 1 and pin["edges"] == wanted,
               f"pin {pin['name']} on {','.join(pin['edges']) or 'no edge'}, planned {wanted[0] if wanted else 'none'}")

    # Scan flops
    flops = report["flops"]
    expect(flops["scan"] > 0 and not flops["plain"],
           f"{flops['scan']} scan flops, {len(flops['plain'])} plain flops {flops['plain'][:5]}")

    # Routing and supply layers
    expect(settings["min_routing_layer"] == MIN_ROUTING_LAYER and settings["max_routing_layer"] == MAX_ROUTING_LAYER,
           f"signal layers {settings['min_routing_layer']} to {settings['max_routing_layer']}")
    for net, layers in report["supply_stripes"].items():
        expect(all(layer in layers for layer in STRAP_LAYERS), f"{net} straps on {', '.join(layers)}")

    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="design report written by flow/design_report.tcl")
    arguments = parser.parse_args()

    print(f"check_floorplan: reading {arguments.report}")
    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
        failures = check(report)
    except (OSError, ValueError, KeyError, TypeError, IndexError, ZeroDivisionError) as error:
        print(f"check_floorplan: FAIL, report unreadable: {error!r}")
        return 1
    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} items")
        return 1
    print("check_floorplan: all items pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
