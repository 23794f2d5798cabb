#!/usr/bin/env python3
# Functional patch of revision A1 on the A0 netlist
import argparse
import glob
import json
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import MASK, WIDTH, Netlist, Propagation, Simulation, read_liberty  # noqa: E402

FORCED = {"scan_en": 0, "test_mode": 0}
DECIDING_PATTERNS = 256
MACROS = {"fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x256"}


def log(message):
    print("eco_patch: " + message, flush=True)


def liberty_files():
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files += sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_%s_SS_nldm_2*.lib*" % vt)))
    files += [os.path.join(directory, macro + ".lib") for macro in sorted(MACROS)]
    return files


def targets(netlist):
    """Next states, outputs, macro inputs and clock gate enables, by a name common to both netlists."""
    found = {}
    for name, instance in netlist.instances.items():
        cell = netlist.cells[instance.cell]
        if cell.clock_gate:
            found["gate:" + name] = instance.pins.get("ENA")
        elif cell.state is not None:
            found["reg:" + name] = instance.pins.get("D")
        elif instance.cell in MACROS:
            for pin, net in instance.pins.items():
                if pin.split("[")[0] not in cell.outputs and pin != "clk":
                    found["macro:%s/%s" % (name, pin)] = net
    for port in netlist.outputs:
        if not port.startswith("scan_out"):
            found["port:" + port] = netlist.output_nets[port]
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--a0", required=True, help="A0 final netlist")
    parser.add_argument("--a1", required=True, help="A1 synthesized netlist")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    arguments = parser.parse_args()

    start = time.time()
    cells = read_liberty(liberty_files())
    log("%d Liberty cells read" % len(cells))
    a0 = Netlist(arguments.a0, cells)
    a1 = Netlist(arguments.a1, cells)
    log("A0 %d instances, A1 %d instances (%.0f s)" % (len(a0.instances), len(a1.instances), time.time() - start))

    simulation0 = Simulation(a0, FORCED, MACROS)
    simulation1 = Simulation(a1, FORCED, MACROS)
    log("simulated (%.0f s)" % (time.time() - start))

    targets0 = targets(a0)
    targets1 = targets(a1)
    expected = {key: simulation1.value(net) for key, net in targets1.items()}
    new = sorted(key for key in targets1 if key not in targets0 and key.startswith("reg:"))
    extra = sorted(key for key in targets1 if key not in targets0 and not key.startswith("reg:"))
    if extra:
        raise SystemExit("eco_patch: targets of A1 that A0 lacks: " + " ".join(extra))
    propagation = Propagation(simulation0)
    failing = [key for key in sorted(targets1) if key in targets0
               and simulation0.value(targets0[key]) != expected[key]]
    log("%d targets compared, %d differ, %d new registers" % (len(targets1), len(failing), len(new)))
    for key in failing + new:
        log("  " + key)

    # Match A1 nets to A0 nets by signature
    signatures0 = {}
    for net, value in simulation0.values.items():
        if net.startswith("1'b") or value in (0, MASK):
            continue
        signatures0.setdefault(value, []).append(net)
    new_outputs = set()
    for key in new:
        instance = a1.instances[key[4:]]
        for pin, net in instance.pins.items():
            if pin.split("[")[0] in cells[instance.cell].outputs:
                new_outputs.add(net)

    def matched(net):
        value = simulation1.value(net)
        if net in new_outputs:
            return ("new", net, False)
        if value in (0, MASK):
            return ("const", value == MASK, False)
        if value in signatures0:
            return ("a0", signatures0[value], False)
        if value ^ MASK in signatures0:
            return ("a0", signatures0[value ^ MASK], True)
        return None

    def a1_cone(net, gates):
        if matched(net) is not None or net in gates:
            return
        driver = a1.drivers.get(net)
        if driver is None:
            raise SystemExit("eco_patch: A1 net %s has no driver and no match" % net)
        instance = a1.instances[driver[0]]
        if not cells[instance.cell].evaluators or cells[instance.cell].state is not None:
            raise SystemExit("eco_patch: A1 net %s is driven by %s and has no match" % (net, instance.name))
        gates[net] = instance
        for pin in cells[instance.cell].inputs:
            if pin in instance.pins:
                a1_cone(instance.pins[pin], gates)

    # Logic levels from registers and ports, to weigh how deep an edit puts its logic
    def levels(simulation):
        level = {}
        for instance in simulation.order:
            cell = cells[instance.cell]
            depth = 1 + max([level.get(instance.pins.get(pin), 0) for pin in cell.inputs] or [0])
            for pin in cell.evaluators:
                if pin in instance.pins:
                    level[instance.pins[pin]] = depth
        return level

    levels0 = levels(simulation0)
    levels1 = levels(simulation1)

    def cone_depth(net, memo):
        if net in memo:
            return memo[net]
        match = matched(net)
        if match is not None:
            memo[net] = min(levels0.get(other, 0) for other in match[1]) if match[0] == "a0" else 0
            return memo[net]
        instance = a1.instances[a1.drivers[net][0]]
        memo[net] = 1 + max(cone_depth(instance.pins[pin], memo) for pin in cells[instance.cell].inputs
                            if pin in instance.pins)
        return memo[net]

    target_pins = {}
    net_keys = {}
    for key, net in targets0.items():
        net_keys.setdefault(net, []).append(key)
        if key.startswith("reg:"):
            target_pins[(key[4:], "D")] = key

    def a0_cone_pins(net, pins, seen):
        if net in seen:
            return
        seen.add(net)
        if net not in simulation0.netlist.inputs:
            pins.append(("net", net))
        driver = a0.drivers.get(net)
        if driver is None:
            return
        instance = a0.instances[driver[0]]
        if instance.name not in simulation0.position:
            return
        for pin in cells[instance.cell].inputs:
            if pin in instance.pins:
                pins.append((instance.name, pin))
                a0_cone_pins(instance.pins[pin], pins, seen)

    def a1_cone_nets(net, nets):
        if net in nets:
            return
        nets.add(net)
        driver = a1.drivers.get(net)
        if driver is None or driver[0] not in simulation1.position:
            return
        instance = a1.instances[driver[0]]
        for pin in cells[instance.cell].inputs:
            if pin in instance.pins:
                a1_cone_nets(instance.pins[pin], nets)

    def correct(values, keys):
        result = MASK
        for key in keys:
            result &= ~(values[key] ^ expected[key]) & MASK
        return result

    # Rectify one pin at a time
    edits = []
    while failing:
        candidates = []
        for key in failing:
            net = targets0[key]
            if key.startswith("reg:"):
                candidates.append((key[4:], "D"))
            a0_cone_pins(net, candidates, set())
        a1_nets = set()
        for key in failing:
            a1_cone_nets(targets1[key], a1_nets)
        best = None
        for pin in dict.fromkeys(candidates):
            runs = []
            for value in (0, MASK):
                if pin in target_pins:
                    values = {target_pins[pin]: value}
                else:
                    if pin[0] == "net":
                        changed, _ = propagation.run(net_values={pin[1]: value})
                    else:
                        changed, _ = propagation.run(pin_values={pin: value})
                    values = {}
                    for net in changed:
                        for key in net_keys.get(net, []):
                            if key in expected:
                                values[key] = changed[net]
                runs.append(values)
            keys = set(runs[0]) | set(runs[1])
            fixed = [key for key in failing if key in keys]
            if not fixed:
                continue
            full = [{key: run.get(key, simulation0.value(targets0[key])) for key in keys} for run in runs]
            correct0, correct1 = correct(full[0], keys), correct(full[1], keys)
            if (correct0 | correct1) != MASK:
                continue
            care = correct0 ^ correct1
            required = correct1 & care
            if pin[0] == "net":
                current = simulation0.value(pin[1])
            else:
                current = simulation0.value(a0.instances[pin[0]].pins.get(pin[1]))
            if pin in target_pins:
                below = 0
            elif pin[0] == "net":
                below = max(levels0.get(targets0[key], 0) for key in keys) - levels0.get(pin[1], 0)
            else:
                output = [net for out, net in a0.instances[pin[0]].pins.items()
                          if out in cells[a0.instances[pin[0]].cell].evaluators]
                below = max(levels0.get(targets0[key], 0) for key in keys) - levels0.get(output[0], 0) + 1
            base = max(levels0.get(targets0[key], 0) for key in fixed)
            memo = {}

            def added(source):
                if "const" in source:
                    depth = 0
                elif "a0" in source:
                    depth = min(levels0.get(net, 0) for net in source["a0"])
                else:
                    depth = cone_depth(source["a1"], memo)
                return max(0, depth + below - base)

            options = []
            if correct0 == MASK:
                options.append((0, {"const": 0}))
            if correct1 == MASK:
                options.append((1, {"const": 1}))
            # A net decided by few patterns may match by chance: only constants stand there
            if bin(care).count("1") < DECIDING_PATTERNS:
                signatures, nets = {}, ()
            else:
                signatures, nets = signatures0, a1_nets
            for value, equal in signatures.items():
                nets_equal = equal
                if (value ^ required) & care == 0:
                    options.append((1, {"a0": nets_equal, "invert": False}))
                elif (value ^ MASK ^ required) & care == 0:
                    options.append((2, {"a0": nets_equal, "invert": True}))
            for net in nets:
                value = simulation1.value(net)
                if matched(net) is not None:
                    continue
                if (value ^ required) & care == 0 or (value ^ MASK ^ required) & care == 0:
                    gates = {}
                    a1_cone(net, gates)
                    invert = (value ^ required) & care != 0
                    options.append((len(gates) + invert, {"a1": net, "invert": invert}))
            options = [option for option in options if not (option[1].get("a0") and current in
                                                            (simulation0.value(option[1]["a0"][0]),))]
            if not options:
                continue
            # Weigh the levels an option adds to the deepest path it fixes twice as much as its gates
            cost, source = min(((2 * added(option[1]) + option[0], option[1]) for option in options),
                               key=lambda option: option[0])
            score = (-len(fixed), cost, bin(care).count("1") < 32)
            if best is None or score < best[0]:
                best = (score, pin, source, fixed, care)
        if best is None:
            raise SystemExit("eco_patch: no single pin rectifies " + " ".join(failing))
        score, pin, source, fixed, care = best
        if "a0" in source:
            value = simulation0.value(source["a0"][0])
        elif "a1" in source:
            value = simulation1.value(source["a1"])
        else:
            value = MASK if source["const"] else 0
        if source.get("invert"):
            value ^= MASK
        if pin[0] == "net":
            for load in propagation.loads.get(pin[1], []):
                for load_pin, load_net in load.pins.items():
                    if load_net == pin[1] and load_pin in cells[load.cell].inputs:
                        propagation.persistent[(load.name, load_pin)] = value
            for key in net_keys.get(pin[1], []):
                if key.startswith("reg:"):
                    propagation.persistent[(key[4:], "D")] = value
            propagation.commit({})
        else:
            propagation.commit({pin: value})
        edits.append({"pin": list(pin), "source": source, "fixes": fixed, "care_patterns": bin(care).count("1")})
        log("edit %s/%s <- %s fixes %s (cost %d, %d of %d patterns decide)" % (
            pin[0], pin[1], json.dumps(source)[:160], " ".join(fixed), score[1], bin(care).count("1"), WIDTH))
        failing = [key for key in failing if key not in fixed and simulation0.value(targets0[key]) != expected[key]]

    # Collect the patch: A1 gates down to matched nets
    gates = {}
    roots = [edit["source"]["a1"] for edit in edits if "a1" in edit["source"]]
    registers = []
    for key in new:
        instance = a1.instances[key[4:]]
        roots.append(instance.pins["D"])
        outputs = {pin: net for pin, net in instance.pins.items() if pin in cells[instance.cell].outputs}
        registers.append({"name": key[4:], "cell": instance.cell, "d": instance.pins["D"], "outputs": outputs})
    for root in roots:
        a1_cone(root, gates)
    cuts = {}
    for instance in gates.values():
        for pin in cells[instance.cell].inputs:
            net = instance.pins.get(pin)
            if net not in gates:
                cuts[net] = matched(net)
    for root in roots:
        if root not in gates:
            cuts[root] = matched(root)
    log("patch: %d A1 gates, %d cut nets, %d new registers" % (len(gates), len(cuts), len(registers)))
    for net, instance in gates.items():
        log("  gate %s %s %s" % (instance.cell, net, " ".join("%s=%s" % item for item in sorted(instance.pins.items()))))
    for net, match in cuts.items():
        if match[0] == "a0":
            log("  cut %s = %s%s (%d A0 nets)" % (net, "~" if match[2] else "", match[1][0], len(match[1])))
        else:
            log("  cut %s = %s %s" % (net, match[0], match[1]))
    json.dump({
        "edits": edits,
        "registers": registers,
        "gates": [{"cell": instance.cell, "name": instance.name, "pins": instance.pins,
                   "functions": {pin: cells[instance.cell].outputs[pin] for pin in cells[instance.cell].evaluators},
                   "inputs": cells[instance.cell].inputs} for instance in gates.values()],
        "cuts": {net: {"kind": match[0], "nets": match[1], "invert": match[2]} for net, match in cuts.items()},
    }, open(arguments.out, "w"), indent=1, default=str)


if __name__ == "__main__":
    main()
