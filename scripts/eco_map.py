#!/usr/bin/env python3
# Map the A1 patch onto the spare cells' kinds
import argparse
import gzip
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import Netlist, read_liberty  # noqa: E402
from eco_patch import liberty_files  # noqa: E402


def log(message):
    print("eco_map: " + message, flush=True)


def spare_kinds(table):
    kinds = {}
    for line in open(table):
        if line.startswith("#") or line.startswith("kind\t") or not line.strip():
            continue
        kind, role, master = line.split()
        kinds.setdefault(master, []).append((kind, role))
    return kinds


def cell_groups(path, names):
    opener = gzip.open if path.endswith(".gz") else open
    text = opener(path, "rt").read()
    header = text[:text.index("\n  cell (") if "\n  cell (" in text else text.index("cell (")]
    groups = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        if match.group(1) not in names:
            continue
        depth, position = 1, match.end()
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        groups[match.group(1)] = text[match.start():position]
    return header, groups


def verilog_expression(function, pins):
    expression = function
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % pin, "__%s__" % pin, expression)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\)\s*\(", ") & (", expression)
    return expression


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--table", required=True, help="spare cell table")
    parser.add_argument("--work", required=True, help="folder for the restricted library and the mapping")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    patch = json.load(open(arguments.patch))
    kinds = spare_kinds(arguments.table)
    gate_masters = sorted(master for master, uses in kinds.items() if any(role == "gate" for _, role in uses))

    # Write the restricted library
    header, groups = None, {}
    for path in liberty_files():
        if "_LVT_" not in path:
            continue
        file_header, found = cell_groups(path, set(gate_masters))
        header = header or file_header
        groups.update(found)
    missing = [master for master in gate_masters if master not in groups]
    if missing:
        raise SystemExit("eco_map: no Liberty group for spare kinds " + " ".join(missing))
    library = os.path.join(arguments.work, "spare_cells.lib")
    with open(library, "w") as handle:
        handle.write(header + "\n".join(groups[master] for master in gate_masters) + "\n}\n")
    log("restricted library of %d spare kinds: %s" % (len(gate_masters), " ".join(gate_masters)))

    # Write the patch as logic
    names = {}

    def port(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    roots = [edit["source"]["a1"] for edit in patch["edits"] if "a1" in edit["source"]]
    roots += [register["d"] for register in patch["registers"]]
    roots = list(dict.fromkeys(roots))
    inputs = [net for net in patch["cuts"] if net not in roots or patch["cuts"][net] is not None]
    inputs = [net for net in patch["cuts"]]
    gate_nets = set()
    lines = []
    for gate in patch["gates"]:
        for pin, function in gate["functions"].items():
            expression = verilog_expression(function, gate["inputs"])
            for input_pin in gate["inputs"]:
                expression = expression.replace("__%s__" % input_pin, port(gate["pins"][input_pin]))
            lines.append("  assign %s = %s;" % (port(gate["pins"][pin]), expression))
            gate_nets.add(gate["pins"][pin])
    # Invert a patch output where the edit needs the complement
    for edit in patch["edits"]:
        source = edit["source"]
        if "a1" in source and source["invert"]:
            inverted = source["a1"] + "_inverted"
            lines.append("  assign %s = ~%s;" % (port(inverted), port(source["a1"])))
            gate_nets.add(inverted)
            roots.append(inverted)
            edit["source"] = {"a1": inverted, "invert": False}
    needed = [edit["source"]["a1"] for edit in patch["edits"] if "a1" in edit["source"]]
    needed += [register["d"] for register in patch["registers"]]
    outputs = [net for net in dict.fromkeys(needed) if net in gate_nets]
    source = os.path.join(arguments.work, "patch.v")
    with open(source, "w") as handle:
        handle.write("module patch (%s);\n" % ", ".join(port(net) for net in inputs + outputs))
        for net in inputs:
            handle.write("  input %s;\n" % port(net))
        for net in outputs:
            handle.write("  output %s;\n" % port(net))
        for net in gate_nets:
            if net not in outputs:
                handle.write("  wire %s;\n" % port(net))
        handle.write("\n".join(lines) + "\nendmodule\n")
    log("patch logic: %d inputs, %d outputs, %d A1 gates" % (len(inputs), len(outputs), len(patch["gates"])))

    # Map onto the spare kinds
    mapped = os.path.join(arguments.work, "patch_mapped.v")
    script = "read_liberty -lib %s; read_verilog %s; synth -flatten -top patch -noabc; abc -liberty %s; opt_clean -purge; " \
             "check -assert -mapped; stat -liberty %s; write_verilog -noattr -noexpr %s" % (
                 library, source, library, library, mapped)
    result = subprocess.run(["yosys", "-q", "-p", script, "-l", os.path.join(arguments.work, "map.log")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("eco_map: mapping failed\n" + result.stdout[-2000:] + result.stderr[-2000:])

    # Read the mapped patch back
    cells = read_liberty([library])
    netlist = Netlist(mapped, cells)
    reverse = {name: net for net, name in names.items()}
    gates = []
    for instance in netlist.instances.values():
        kind = [kind for kind, role in kinds[instance.cell] if role == "gate"][0]
        pins = {}
        for pin, net in instance.pins.items():
            base = net.split("[")[0]
            pins[pin] = reverse.get(base, "eco_" + base.strip("_").replace(".", "_"))
        gates.append({"kind": kind.rstrip("_0123456789"), "master": instance.cell, "pins": pins,
                      "output": [pin for pin in pins if pin in cells[instance.cell].outputs][0]})
    for net, source_net in netlist.aliases.items():
        raise SystemExit("eco_map: mapped patch has an assignment %s = %s" % (net, source_net))
    counts = {}
    for gate in gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    log("mapped: %d spare gates (%s)" % (len(gates), ", ".join("%s %d" % item for item in sorted(counts.items()))))
    patch["spare_gates"] = gates
    json.dump(patch, open(arguments.out, "w"), indent=1)


if __name__ == "__main__":
    main()
