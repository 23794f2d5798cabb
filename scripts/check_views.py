# Check of the hand-off views
import argparse
import json
import math
import os
import pathlib
import re
import subprocess
import sys

TOP = "ldpc_decoder"
CORNERS = ("slow", "fast")
INSTANCES = 4
LAYER_BY_EDGE = {"west": "M4", "east": "M4", "south": "M5"}
PIN_SPACING_UM = 1.0
CORNER_CLEARANCE_UM = 4.0
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 9)]
SUPPLY_LAYER = "M9"
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
TOLERANCE_PS = 0.5
TOLERANCE_SHARE = 0.01
SESSION_TIMEOUT_S = 300
ROOT = pathlib.Path(__file__).resolve().parent.parent

failures = []


def fail(text):
    failures.append(text)
    print(f"views: FAIL, {text}", flush=True)


def report(text):
    print(f"views: {text}", flush=True)


def bits(name, width):
    return [name] if width is None else [f"{name}[{index}]" for index in range(width)]


# Readers

def netlist_ports(path):
    text = path.read_text()
    match = re.search(rf"^module {TOP}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"views: FAIL, {path} has no module {TOP}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = None if high == "" else abs(int(high) - int(low)) + 1
        for name in names.split(","):
            for bit in bits(name.strip(), width):
                ports[bit] = direction
    return ports


def interface_edges(path):
    text = path.read_text()
    rows = re.findall(r"\* - ``(\w+)``\n\s+- (in|out)\n\s+- (\d+)\n\s+- (west|east|south|north)\n", text)
    if not rows:
        sys.exit(f"views: FAIL, no port table found in {path}")
    edges = {}
    for name, _, width, edge in rows:
        for bit in bits(name, None if width == "1" else int(width)):
            edges[bit] = edge
    return edges


def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro["name"] = words[1]
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obstruction":
                macro["obstructions"].setdefault(layer, []).append(box)
            else:
                sys.exit(f"views: FAIL, unparsed rectangle in {path}: {line.strip()}")
        elif keyword == "END" and len(words) > 1 and section == "pin" and words[1] in macro["pins"]:
            section = None
    if "size" not in macro:
        sys.exit(f"views: FAIL, {path} has no macro size")
    return macro


def read_liberty(path):
    text = path.read_text()
    cell = re.search(r'cell \("?(\w+)"?\)', text)
    pins = dict(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text))
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    clock_tree = {}
    for kind in ("min", "max"):
        found = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\(\"([-\d.]+)\"\)",
                          text)
        clock_tree[kind] = float(found.group(1)) if found else math.nan
    return {"cell": cell.group(1) if cell else None, "pins": pins,
            "voltage": float(voltage.group(1)) if voltage else math.nan, "clock_tree": clock_tree}


def number(text):
    try:
        value = float(text)
    except ValueError:
        sys.exit(f"views: FAIL, unparsed slack '{text}'")
    return math.inf if abs(value) >= 1e29 else value


def read_slack_table(path):
    table = {"ports": {}, "clock": {}}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "corner":
            table["period"] = float(fields[2])
            table["mean_arrival"] = float(fields[3])
        elif fields[0] == "port":
            condition, name, direction = fields[1:4]
            table["ports"].setdefault(condition, {})[name] = (direction, [number(value) for value in fields[4:8]])
        elif fields[0] == "clock":
            table["clock"][fields[1]] = [float(value) for value in fields[2:5]]
        elif fields[0] == "pin":
            instance, name, direction = fields[1:4]
            table["ports"].setdefault(instance, {})[name] = (direction, [number(value) for value in fields[4:8]])
        else:
            sys.exit(f"views: FAIL, unparsed line in {path}: {line}")
    return table


def sdc_ports(text, pattern):
    found = set()
    for ports in re.findall(pattern + r".*?\[get_ports \{?([^\]}]+)\}?\]", text, re.M):
        found.update(ports.split())
    return found


# Sessions

def run_session(command, log, environment):
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S,
                                    env={**os.environ, **environment}).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except FileNotFoundError:
            status = "a missing tool"
    if status != 0:
        fail(f"{' '.join(command)} ended with {status}, log in {log}")
        return False
    return True


def write_parent(path, ports):
    buses = {}
    for bit, direction in ports.items():
        name, _, index = bit.partition("[")
        width = int(index[:-1]) + 1 if index else None
        if name not in buses or (width or 0) > (buses[name][1] or 0):
            buses[name] = (direction, width)
    shared = {"clk", "rst_n", "scan_en", "test_mode"}
    declarations, connections = [], {f"u{number}": [] for number in range(INSTANCES)}
    names = []
    for name, (direction, width) in sorted(buses.items()):
        span = f"[{width - 1}:0] " if width else ""
        for number in range(INSTANCES):
            parent_name = name if name in shared else f"u{number}_{name}"
            if name not in shared or number == 0:
                names.append(parent_name)
                declarations.append(f"  {direction} {span}{parent_name};")
            connections[f"u{number}"].append(f".{name}({parent_name})")
    lines = [f"module {TOP}_quad ({', '.join(names)});"] + declarations
    for instance, pins in connections.items():
        lines.append(f"  {TOP} {instance} ({', '.join(pins)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# Checks

def check_abstract(macro, ports, edges):
    width, height = macro["size"]
    report(f"abstract {macro.get('name')}, {width} x {height} um, {len(macro['pins'])} pins")
    if macro.get("name") != TOP:
        fail(f"the abstract describes {macro.get('name')}, not {TOP}")
    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        fail(f"netlist port {name} has no pin in the abstract")
    for name in sorted(set(signal) - set(ports)):
        fail(f"abstract pin {name} is no port of the netlist")
    along = {"west": [], "east": [], "south": []}
    for name, pin in sorted(signal.items()):
        if name not in ports:
            continue
        if pin["direction"] != ports[name]:
            fail(f"pin {name} is {pin['direction']} in the abstract and {ports[name]} in the netlist")
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, not one")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        edge = edges.get(name)
        if edge is None:
            fail(f"pin {name} has no edge in the interface's port table")
            continue
        touches = {"west": x0 == 0.0, "east": abs(x1 - width) < 1e-6, "south": y0 == 0.0}.get(edge, False)
        if not touches:
            fail(f"pin {name} at ({x0}, {y0}) to ({x1}, {y1}) is not on the {edge} edge")
        if layer != LAYER_BY_EDGE.get(edge):
            fail(f"pin {name} on the {edge} edge is on {layer}, not {LAYER_BY_EDGE.get(edge)}")
        if x0 < 0 or y0 < 0 or x1 > width + 1e-6 or y1 > height + 1e-6:
            fail(f"pin {name} reaches outside the outline")
        if edge in along:
            centre = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
            along[edge].append((centre, name))
    for edge, pins in along.items():
        length = height if edge in ("west", "east") else width
        pins.sort()
        for (first, first_name), (second, second_name) in zip(pins, pins[1:]):
            if second - first < PIN_SPACING_UM - 1e-6:
                fail(f"pins {first_name} and {second_name} on the {edge} edge are {second - first:.3f} um apart")
        for centre, name in pins:
            if min(centre, length - centre) < CORNER_CLEARANCE_UM - 1e-6:
                fail(f"pin {name} is {min(centre, length - centre):.3f} um from a corner of the {edge} edge")
        report(f"{edge} edge: {len(pins)} pins")

    # Supply pins on the top straps
    for name, use in SUPPLY_USE.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            fail(f"the abstract has no {use.lower()} pin {name}")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {name} is on {', '.join(sorted(layers))}, not on {SUPPLY_LAYER} alone")
        report(f"supply pin {name}: {len(pin['shapes'])} straps on {SUPPLY_LAYER}")

    # Obstructions over the whole outline
    for layer in BLOCKED_LAYERS:
        covered = union_area(macro["obstructions"].get(layer, []), (0.0, 0.0, width, height))
        if covered < width * height * (1 - 1e-9):
            fail(f"the obstructions on {layer} cover {covered:.1f} of {width * height:.1f} um2 of the outline")
    report(f"obstructions checked on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}")


def union_area(boxes, outline):
    clipped = []
    for x0, y0, x1, y1 in boxes:
        box = (max(x0, outline[0]), max(y0, outline[1]), min(x1, outline[2]), min(y1, outline[3]))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    ys = sorted({value for box in clipped for value in (box[1], box[3])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(b[0] <= left and b[2] >= right and b[1] <= bottom and b[3] >= top for b in clipped):
                area += (right - left) * (top - bottom)
    return area


def port_figures(direction, slacks, period, uncertainty=(0.0, 0.0)):
    """Latest and earliest arrival at an input, or the latest and earliest output delay, rise and fall."""
    max_rise, max_fall, min_rise, min_fall = slacks
    setup, hold = uncertainty
    if direction == "input":
        return {"latest rise": max_rise, "latest fall": max_fall,
                "earliest rise": -min_rise, "earliest fall": -min_fall}
    return {"latest rise": period - setup - max_rise, "latest fall": period - setup - max_fall,
            "earliest rise": hold + min_rise, "earliest fall": hold + min_fall}


def close_enough(value, reference):
    return abs(value - reference) <= max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--interface", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path)
    parser.add_argument("--slow-lib", type=pathlib.Path)
    parser.add_argument("--fast-lib", type=pathlib.Path)
    parser.add_argument("--slow-block", type=pathlib.Path)
    arguments = parser.parse_args()
    build = arguments.build
    arguments.work.mkdir(parents=True, exist_ok=True)
    libraries = {"slow": arguments.slow_lib or build / "6_final_slow.lib",
                 "fast": arguments.fast_lib or build / "6_final_fast.lib"}
    lef = arguments.lef or build / "6_final.lef"
    block_tables = {corner: build / "reports" / f"views_block_{corner}.tsv" for corner in CORNERS}
    if arguments.slow_block:
        block_tables["slow"] = arguments.slow_block
    for path in [lef, build / "6_final.v", build / "6_final_model.sdc", *libraries.values(), *block_tables.values()]:
        if not path.is_file():
            sys.exit(f"views: FAIL, {path} is missing")

    # Ports of the netlist and their edges
    ports = netlist_ports(build / "6_final.v")
    edges = interface_edges(arguments.interface)
    report(f"netlist {build / '6_final.v'}: {len(ports)} ports, interface table: {len(edges)} port bits")
    for name in sorted(set(ports) ^ set(edges)):
        fail(f"port {name} is in {'the netlist' if name in ports else 'the interface table'} alone")

    # Abstract
    report(f"reading {lef}")
    check_abstract(read_lef(lef), ports, edges)

    # Exceptions of the model constraints
    sdc = (build / "6_final_model.sdc").read_text()
    held = sdc_ports(sdc, r"^set_case_analysis \S+ ")
    bounded = sdc_ports(sdc, r"^set_max_delay .*-from ")
    no_hold = sdc_ports(sdc, r"^set_false_path -hold .*-from ")
    load = re.search(r"^set_load (\S+) \[all_outputs\]", sdc, re.M)
    setup_uncertainty = re.search(r"^set_clock_uncertainty -setup (\S+)", sdc, re.M)
    hold_uncertainty = re.search(r"^set_clock_uncertainty -hold (\S+)", sdc, re.M)
    if not (load and setup_uncertainty and hold_uncertainty):
        sys.exit("views: FAIL, the model constraints give no output load or clock uncertainty")
    uncertainty = (float(setup_uncertainty.group(1)), float(hold_uncertainty.group(1)))
    report(f"held by set_case_analysis, so without arcs: {', '.join(sorted(held))}")
    report(f"bounded by set_max_delay, so not compared with the block: {', '.join(sorted(bounded))}")

    # Parent of four instances
    parent = arguments.work / f"{TOP}_quad.v"
    write_parent(parent, ports)
    report(f"parent {parent} with {INSTANCES} instances")

    figures = {}
    parent_tables = {}
    for corner in CORNERS:
        library = read_liberty(libraries[corner])
        report(f"{corner}: reading {libraries[corner]}, cell {library['cell']}, {library['voltage']} V")
        if library["cell"] != TOP:
            fail(f"{libraries[corner]} describes {library['cell']}, not {TOP}")
        expected = set(ports) | set(SUPPLY_USE)
        for name in sorted(expected ^ set(library["pins"])):
            fail(f"{corner}: pin {name} is in {'the netlist' if name in ports else 'the model'} alone")

        # Abstract and model linked in OpenROAD
        if corner == "slow":
            run_session(["openroad", "-no_init", "-exit", str(ROOT / "flow" / "views_check_link.tcl")],
                        arguments.work / "link.log",
                        {"LEF": str(lef), "LIBERTY": str(libraries[corner]), "PARENT": str(parent),
                         "PARENT_TOP": f"{TOP}_quad", "INSTANCES": str(INSTANCES)})
            log = (arguments.work / "link.log").read_text()
            for line in log.splitlines():
                if line.startswith("views:"):
                    print(line, flush=True)

        # Parent in a fresh OpenSTA session
        block = read_slack_table(block_tables[corner])
        result = arguments.work / f"parent_{corner}.tsv"
        if result.exists():
            result.unlink()
        if not run_session(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "flow" / "views_check_parent.tcl")],
                           arguments.work / f"parent_{corner}.log",
                           {"LIBERTY": str(libraries[corner]), "PARENT": str(parent), "PARENT_TOP": f"{TOP}_quad",
                            "PERIOD": str(block["period"]), "LOAD": load.group(1), "RESULT": str(result)}):
            continue
        table = read_slack_table(result)
        parent_tables[corner] = table
        instances = sorted(name for name in table["ports"])
        if len(instances) != INSTANCES:
            fail(f"{corner}: the parent has {len(instances)} instances, not {INSTANCES}")

        # Arcs and agreement with the block
        period = block["period"]
        first = instances[0]
        block_ports = set(block["ports"]["model"]) - set(SUPPLY_USE)
        for instance in instances:
            for name in sorted(set(table["ports"][instance]) ^ block_ports):
                side = "the parent" if name in block_ports else "the block"
                fail(f"{corner}: {instance}/{name} is timed in {side} alone")
        largest = (0.0, "")
        arcs = 0
        cut = []
        for name, (direction, slacks) in sorted(block["ports"]["model"].items()):
            if name in SUPPLY_USE:
                continue
            own = port_figures(direction, slacks, period)
            pins = [table["ports"][instance].get(name) for instance in instances]
            if None in pins:
                fail(f"{corner}: {name} is missing on an instance of the parent")
                continue
            for instance, pin in zip(instances[1:], pins[1:]):
                if any(abs(a - b) > 0.01 for a, b in zip(pin[1], pins[0][1]) if math.isfinite(a) or math.isfinite(b)):
                    fail(f"{corner}: {instance}/{name} is timed unlike {first}/{name}")
            seen = port_figures(direction, pins[0][1], period)
            timed = [key for key, value in seen.items() if math.isfinite(value)]
            if name in held:
                if timed:
                    fail(f"{corner}: {name} is held by set_case_analysis but has arcs")
                continue

            # Expect no arc where the block itself times no path, as at the scan ports behind their gates
            if not any(math.isfinite(value) for value in own.values()):
                if timed:
                    fail(f"{corner}: {name} has arcs but no path in the block")
                else:
                    cut.append(name)
                continue
            needed = ["latest rise", "latest fall"]
            if direction == "input" and name not in no_hold:
                needed += ["earliest rise", "earliest fall"]
            missing = [key for key in needed if key not in timed]
            if missing:
                fail(f"{corner}: {name} has no arc for its {', '.join(missing)} figure")
                continue
            arcs += 1
            if name in bounded:
                report(f"{corner}: {name} may arrive {seen['latest rise']:.1f} ps after the clock edge on the model; "
                       f"the block bounds it to {own['latest rise']:.1f} ps")
                continue
            for key in needed if direction == "input" else ["latest rise", "latest fall"]:
                if not math.isfinite(own[key]):
                    fail(f"{corner}: the block has no {key} figure for {name}")
                    continue
                difference = seen[key] - own[key]
                if abs(difference) > abs(largest[0]):
                    largest = (difference, f"{name} {key}")
                if not close_enough(seen[key], own[key]):
                    fail(f"{corner}: {name} {key} is {seen[key]:.1f} ps on the model and {own[key]:.1f} ps in the "
                         f"block ({difference:+.1f} ps)")
        if cut:
            report(f"{corner}: no path in the block, so without arcs: {', '.join(cut)}")
        report(f"{corner}: {arcs} ports with arcs, the same in {len(instances)} instances; largest difference to the "
               f"block {largest[0]:+.2f} ps ({largest[1]})")

        # Figures that the model leaves out
        signoff = block["ports"]["signoff"]
        input_setup, input_hold, output_late, output_early = [], [], [], []
        earliest_output = math.inf
        for name, (direction, slacks) in block["ports"]["model"].items():
            if name in held or name in bounded or name in SUPPLY_USE:
                continue
            own = port_figures(direction, slacks, period)
            derated = port_figures(direction, signoff[name][1], period, uncertainty)
            if direction == "input":
                input_setup += [own[key] - derated[key] - uncertainty[0] for key in ("latest rise", "latest fall")]
                if name not in no_hold:
                    input_hold += [derated[key] - own[key] - uncertainty[1]
                                   for key in ("earliest rise", "earliest fall")]
            else:
                output_late += [derated[key] - own[key] for key in ("latest rise", "latest fall")]
                output_early += [own[rise_fall.replace("earliest", "latest")] - own[rise_fall]
                                 for rise_fall in ("earliest rise", "earliest fall")]
                earliest_output = min(earliest_output, own["earliest rise"], own["earliest fall"])
        model_clock = library["clock_tree"]
        early, late, mean = block["clock"]["model"]
        figures[corner] = {
            "insertion_min_ps": round(model_clock["min"], 1), "insertion_max_ps": round(model_clock["max"], 1),
            "block_early_min_ps": round(early, 1), "block_late_max_ps": round(late, 1),
            "block_mean_ps": round(mean, 1), "signoff_mean_arrival_ps": round(block["mean_arrival"], 1),
            "input_setup_derate_ps": round(max(input_setup), 1), "input_hold_derate_ps": round(max(input_hold), 1),
            "output_derate_ps": round(max(output_late), 1), "output_early_ps": round(max(output_early), 1),
            "earliest_output_ps": round(earliest_output, 1),
            "uncertainty_ps": uncertainty}
        report(f"{corner}: clock tree path of the model {model_clock['min']:.1f} to {model_clock['max']:.1f} ps, "
               f"block registers {early:.1f} to {late:.1f} ps, mean {mean:.1f} ps")
        for kind, value in (("min", early), ("max", late)):
            if not close_enough(model_clock[kind], value):
                fail(f"{corner}: the model's {kind} clock tree path {model_clock[kind]:.1f} ps differs from the "
                     f"block's {value:.1f} ps")
        report(f"{corner}: left out of the model: derates of {max(input_setup):.1f} ps on input setup, "
               f"{max(input_hold):.1f} ps on input hold and {max(output_late):.1f} ps on output delay; outputs "
               f"change up to {max(output_early):.1f} ps before their model delay, at {earliest_output:.1f} ps "
               f"after the clock edge at the earliest")

    # Fast model below the slow one
    if len(parent_tables) == len(CORNERS):
        slower = 0
        fast_table, slow_table = parent_tables["fast"], parent_tables["slow"]
        instance = sorted(fast_table["ports"])[0]
        for name, (direction, slacks) in sorted(fast_table["ports"][instance].items()):
            if direction != "output" or name in held:
                continue
            fast = port_figures(direction, slacks, fast_table["period"])
            slow = port_figures(direction, slow_table["ports"][instance][name][1], slow_table["period"])
            if not any(math.isfinite(fast[key]) or math.isfinite(slow[key]) for key in ("latest rise", "latest fall")):
                continue
            for key in ("latest rise", "latest fall"):
                if not fast[key] < slow[key]:
                    fail(f"{name} {key} is {fast[key]:.1f} ps at FF, not below {slow[key]:.1f} ps at SS")
                    slower += 1
        report(f"clock-to-output at FF below SS: {'every output' if not slower else f'{slower} figures not'}")

    (arguments.work / "figures.json").write_text(json.dumps(figures, indent=2) + "\n")
    if failures:
        print(f"views: FAIL, {len(failures)} problems", flush=True)
        sys.exit(1)
    print("views: PASS", flush=True)


if __name__ == "__main__":
    main()
