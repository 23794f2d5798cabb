# Assign the A1 patch to spare cells and apply it to the A0 database
# Run by openroad -python. Settings come from the environment: ECO_DB (A0 database), ECO_DEF (its DEF, for
# the routed layers of each net), ECO_PATCH (mapped patch), ECO_OUT and ECO_DEF_OUT (database and DEF written),
# ECO_REPORT (JSON),
# ECO_REACH_UM (farthest spare from a patch cell's place).
import json
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import net_entries, routed_layers  # noqa: E402

HELD_LAYERS = {"M6", "M7", "V5", "V6", "M8", "M9", "V7", "V8"}


def log(message):
    print("eco_assign: " + message, flush=True)


def refuse(message):
    print("eco_assign: REFUSED, " + message, flush=True)
    sys.exit(1)


database = odb.dbDatabase.create()
odb.read_db(database, os.environ["ECO_DB"])
block = database.getChip().getBlock()
patch = json.load(open(os.environ["ECO_PATCH"]))
reach = float(os.environ.get("ECO_REACH_UM", "40")) * block.getDbUnitsPerMicron()
unit = block.getDbUnitsPerMicron()

# Read the routed layers of every net
upper = set()
for name, text in net_entries(os.environ["ECO_DEF"]):
    if routed_layers(text) & HELD_LAYERS:
        upper.add(name)
log("%d nets of A0 have wiring on M6 or above" % len(upper))


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("[", "\\[").replace("]", "\\]"))


def find_inst(name):
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def center(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Collect the spare cells by master
spares = {}
ties = []
for instance in block.getInsts():
    match = re.match(r"^spare_(\d+)_(\w+)$", instance.getName())
    if not match:
        continue
    if match.group(2) == "tie":
        ties.append(instance)
    else:
        spares.setdefault(instance.getMaster().getName(), []).append(instance)
log("spare cells: %d kinds, %d ties" % (len(spares), len(ties)))

# Name the patch's objects: gates, new registers and the pins that the edits rewire
flop_master = "SDFHx1_ASAP7_75t_L"
objects = []
for index, gate in enumerate(patch["spare_gates"]):
    objects.append({"id": "gate%d" % index, "master": gate["master"], "pins": gate["pins"],
                    "output": gate["output"]})
for register in patch["registers"]:
    pins = {"D": register["d"]}
    pins.update(register["outputs"])
    objects.append({"id": register["name"], "master": flop_master, "pins": pins, "output": "QN",
                    "register": register["name"]})
drivers = {}
for item in objects:
    drivers[item["pins"][item["output"]]] = item


# Find the cone that each object serves, to name it in a refusal
def serves(item, seen=None):
    seen = seen or set()
    net = item["pins"][item["output"]]
    found = []
    for edit in patch["edits"]:
        if edit["source"].get("a1") == net:
            found.append("edit %s/%s" % tuple(edit["pin"]))
    for register in patch["registers"]:
        if register["d"] == net:
            found.append("register " + register["name"])
    for other in objects:
        if other["id"] in seen or other is item:
            continue
        if net in [value for pin, value in other["pins"].items() if pin != other["output"]]:
            seen.add(other["id"])
            found += serves(other, seen)
    return found


# Check the kinds the patch needs
for register in patch["registers"]:
    if not register["cell"].startswith("DFFHQN"):
        refuse("register %s is a %s, which no spare flop can take" % (register["name"], register["cell"]))
for master in sorted({item["master"] for item in objects}):
    users = [item for item in objects if item["master"] == master]
    cones = sorted({cone for item in users for cone in serves(item)})
    if master not in spares:
        refuse("the patch needs %s, a kind that the spare table does not hold, for %s" % (master, ", ".join(cones)))
    if len(users) > len(spares[master]):
        refuse("the patch needs %d of %s and the design holds %d, for %s" % (
            len(users), master, len(spares[master]), ", ".join(cones)))

# Places of the fixed pins
sinks = {}
for edit in patch["edits"]:
    instance = find_inst(edit["pin"][0])
    if instance is None:
        refuse("the edited instance %s is not in the database" % edit["pin"][0])
    source = edit["source"]
    if "a1" in source:
        sinks.setdefault(source["a1"], []).append(center(instance))


def cut_candidates(net):
    cut = patch["cuts"].get(net)
    if cut is None or cut["kind"] != "a0":
        return []
    found = []
    for name in cut["nets"]:
        dbnet = find_net(name)
        if dbnet is None or dbnet.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        driver = dbnet.getFirstOutput()
        place = center(driver.getInst()) if driver else None
        if place is None and dbnet.getBTerms():
            box = dbnet.getBTerms()[0].getBBox()
            place = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        if place is not None:
            found.append((name, place, cut["invert"]))
    return found


# Place every object at the centre of what it connects to, then take the nearest free spare
places = {}
for item in objects:
    points = []
    for pin, net in item["pins"].items():
        points += [place for _, place, _ in cut_candidates(net)][:1]
        points += sinks.get(net, [])
    places[item["id"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) \
        if points else None
for _ in range(20):
    for item in objects:
        points = []
        for pin, net in item["pins"].items():
            candidates = cut_candidates(net)
            if candidates:
                points.append(min((place for _, place, _ in candidates),
                                  key=lambda place: distance(place, places[item["id"]] or place)))
            points += sinks.get(net, [])
            for other in objects:
                if other is not item and net in other["pins"].values() and places[other["id"]]:
                    points.append(places[other["id"]])
        if points:
            places[item["id"]] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
assigned = {}
used = set()
for item in sorted(objects, key=lambda item: item["master"] == flop_master, reverse=True):
    target = places[item["id"]]
    free = [spare for spare in spares[item["master"]] if spare.getName() not in used]
    best = min(free, key=lambda spare: distance(center(spare), target))
    if distance(center(best), target) > reach:
        refuse("no free %s within %.0f um of (%.1f, %.1f) for the cone of %s; nearest %.1f um away" % (
            item["master"], reach / unit, target[0] / unit, target[1] / unit, ", ".join(serves(item)),
            distance(center(best), target) / unit))
    assigned[item["id"]] = best
    used.add(best.getName())
log("assigned %d spare cells" % len(assigned))


# Weigh a tap by its driver
# A register output or a small gate slows down on the added wire, so an equal net behind a buffer of high drive
# is taken where one lies near, at a cost of 20 um of wire divided by the driver's drive strength.
def driver_penalty(name):
    driver = find_net(name).getFirstOutput()
    if driver is None:
        return 0
    master = driver.getInst().getMaster().getName()
    strength = re.search(r"x(\d+)", master.split("_")[0])
    size = int(strength.group(1)) if strength and "xp" not in master.split("_")[0] else 1
    if driver.getInst().getMaster().getName().startswith(("SDF", "DFF")):
        size = 1
    return 20 * unit / size


# Estimate the wire of the patch nets from the spares' places
def net_points(net):
    points = list(sinks.get(net, []))
    for item in objects:
        if net in item["pins"].values():
            points.append(center(assigned[item["id"]]))
    candidates = cut_candidates(net)
    if candidates and net not in drivers:
        points.append(min((place for _, place, _ in candidates),
                          key=lambda place: sum(distance(place, point) for point in points)))
    return points


def half_perimeter(net):
    points = net_points(net)
    if len(points) < 2:
        return 0
    return max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)


def weight(net):
    candidates = [candidate for candidate in cut_candidates(net) if candidate[0] not in upper]
    if net in drivers or not candidates:
        return 1
    return 1 + min(driver_penalty(candidate[0]) for candidate in candidates) / (5 * unit)


def item_wire(*items):
    nets = {net for item in items for net in item["pins"].values()}
    return sum(weight(net) * half_perimeter(net) for net in nets)


# Move a cell to a free spare of its kind nearby, or swap two cells of one kind, while their wire shrinks
moves = 0
for _ in range(4):
    for item in objects:
        current = assigned[item["id"]]
        best_cost = item_wire(item)
        best = None
        for spare in spares[item["master"]]:
            if spare.getName() in used or distance(center(spare), places[item["id"]]) > reach:
                continue
            assigned[item["id"]] = spare
            cost = item_wire(item)
            if cost < best_cost - 0.5 * unit:
                best_cost, best = cost, ("move", spare)
            assigned[item["id"]] = current
        for other in objects:
            if other is item or other["master"] != item["master"]:
                continue
            before = item_wire(item, other)
            assigned[item["id"]], assigned[other["id"]] = assigned[other["id"]], current
            gain = before - item_wire(item, other)
            assigned[other["id"]], assigned[item["id"]] = assigned[item["id"]], current
            if gain > 0.5 * unit and (best is None or gain > item_wire(item) - best_cost):
                best = ("swap", other)
                best_cost = item_wire(item) - gain
        if best and best[0] == "move":
            used.discard(current.getName())
            used.add(best[1].getName())
            assigned[item["id"]] = best[1]
            moves += 1
        elif best:
            assigned[item["id"]], assigned[best[1]["id"]] = assigned[best[1]["id"]], current
            moves += 1
log("%d moves and swaps shortened the patch wire to %.0f um" % (
    moves, sum(half_perimeter(net) for net in {n for item in objects for n in item["pins"].values()}) / unit))

# Buffer long patch nets with a spare buffer at their driver
# A spare gate has the drive of the smallest sizes, so a net longer than this is driven through a buffer.
buffer_um = float(os.environ.get("ECO_BUFFER_UM", "30"))
buffer_master = "BUFx4_ASAP7_75t_L"
for item in list(objects):
    net = item["pins"][item["output"]]
    if item["master"] == buffer_master or half_perimeter(net) <= buffer_um * unit:
        continue
    driver_place = center(assigned[item["id"]])
    free = [spare for spare in spares.get(buffer_master, []) if spare.getName() not in used]
    if not free:
        refuse("no free spare buffer for the long net %s" % net)
    spare = min(free, key=lambda spare: distance(center(spare), driver_place))
    buffered = net + "_buffered"
    length = half_perimeter(net)
    for other in objects:
        for pin, value in other["pins"].items():
            if value == net and pin != other["output"]:
                other["pins"][pin] = buffered
    for edit in patch["edits"]:
        if edit["source"].get("a1") == net:
            edit["source"]["a1"] = buffered
    if net in sinks:
        sinks[buffered] = sinks.pop(net)
    buffer = {"id": "buffer_" + net, "master": buffer_master, "pins": {"A": net, "Y": buffered}, "output": "Y"}
    objects.append(buffer)
    drivers[buffered] = buffer
    assigned[buffer["id"]] = spare
    places[buffer["id"]] = center(spare)
    used.add(spare.getName())
    log("net %s of %.0f um driven through %s" % (net, length / unit, spare.getName()))

# Pick the tap of each cut net: an equal A0 net without wiring on M6 and above, nearest to its loads
taps = {}
named_upper = []
for item in objects:
    for pin, net in item["pins"].items():
        if pin == item["output"] or net in drivers:
            continue
        cut = patch["cuts"].get(net)
        if cut is None:
            refuse("patch net %s has neither a driver in the patch nor a match in A0" % net)
        if cut["kind"] != "a0":
            continue
        if net in taps:
            continue
        loads = [center(assigned[other["id"]]) for other in objects
                 if net in [value for key, value in other["pins"].items() if key != other["output"]]]
        candidates = cut_candidates(net)
        if not candidates:
            refuse("no A0 net equal to %s can be tapped" % net)
        low = [candidate for candidate in candidates if candidate[0] not in upper]
        choice = min(low or candidates, key=lambda candidate: sum(distance(candidate[1], load) for load in loads)
                     + driver_penalty(candidate[0]))
        if not low:
            named_upper.append(choice[0])
            log("tap %s has wiring on M6 or above; rerouting it changes those layers" % choice[0])
        taps[net] = choice

# Apply the patch
changed = set()
created = {}


def connect(instance, pin, net):
    held = instance.isDoNotTouch()
    instance.setDoNotTouch(False)
    iterm = instance.findITerm(pin)
    old = iterm.getNet()
    if old is not None:
        if old.getName() == net.getName():
            instance.setDoNotTouch(held)
            return
        changed.add(old.getName())
        old_held = old.isDoNotTouch()
        old.setDoNotTouch(False)
        iterm.disconnect()
        old.setDoNotTouch(old_held)
    net_held = net.isDoNotTouch()
    net.setDoNotTouch(False)
    iterm.connect(net)
    net.setDoNotTouch(net_held)
    changed.add(net.getName())
    instance.setDoNotTouch(held)


def nearest_tie(place):
    tie = min(ties, key=lambda tie: distance(center(tie), place))
    return tie.findITerm("L").getNet()


def patch_net(net):
    cut = patch["cuts"].get(net)
    if net in drivers:
        item = drivers[net]
        spare = assigned[item["id"]]
        existing = spare.findITerm(item["output"]).getNet()
        if existing is not None:
            return existing
        if net not in created:
            name = "eco_a1_" + re.sub(r"[^A-Za-z0-9_]", "_", net).strip("_")
            created[net] = odb.dbNet_create(block, name)
        return created[net]
    if cut["kind"] == "a0":
        return find_net(taps[net][0])
    refuse("patch net %s of kind %s has no source" % (net, cut["kind"]))


inverted = [net for net, tap in taps.items() if tap[2]]
if inverted:
    refuse("cut nets equal to A0 nets only inverted: " + " ".join(inverted))
for item in objects:
    spare = assigned[item["id"]]
    for iterm in spare.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        if pin in item["pins"] and pin != item["output"]:
            connect(spare, pin, patch_net(item["pins"][pin]))
    output = spare.findITerm(item["output"])
    if output.getNet() is None:
        connect(spare, item["output"], patch_net(item["pins"][item["output"]]))
    changed.add(output.getNet().getName())

# Rewire the edited pins
for edit in patch["edits"]:
    instance = find_inst(edit["pin"][0])
    source = edit["source"]
    if "const" in source:
        if source["const"]:
            refuse("edit %s/%s needs a constant 1, which the spare ties do not give" % tuple(edit["pin"]))
        net = nearest_tie(center(instance))
    elif "a1" in source:
        if source["invert"]:
            refuse("edit %s/%s needs an inverted patch output" % tuple(edit["pin"]))
        net = patch_net(source["a1"])
    else:
        refuse("edit %s/%s rewires to an A0 net, which is not handled" % tuple(edit["pin"]))
    connect(instance, edit["pin"][1], net)

# Leave dead logic in place with its inputs tied and its output open
dead = []
pending = sorted(changed)
while pending:
    net = find_net(pending.pop())
    if net is None or net.getBTerms() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    driver = net.getFirstOutput()
    if loads or driver is None:
        continue
    instance = driver.getInst()
    master = instance.getMaster()
    if instance.getName().startswith("spare_") or master.isBlock() or \
            any(mterm.getName() in ("CLK",) for mterm in master.getMTerms()):
        continue
    dead.append(instance.getName())
    held = instance.isDoNotTouch()
    instance.setDoNotTouch(False)
    net.setDoNotTouch(False)
    driver.disconnect()
    instance.setDoNotTouch(held)
    changed.add(net.getName())
    tie = nearest_tie(center(instance))
    for iterm in instance.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            pending.append(iterm.getNet().getName())
            connect(instance, iterm.getMTerm().getName(), tie)
for name in list(changed):
    net = find_net(name)
    if net is not None and not net.getITerms() and not net.getBTerms():
        changed.discard(name)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
        odb.dbNet_destroy(net)

# Remove the wiring of every changed net, to be routed again
for name in sorted(changed):
    net = find_net(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides() if hasattr(net, "clearGuides") else None
rerouted_upper = sorted(name for name in changed if name in upper)
log("%d nets changed, %d of them with A0 wiring on M6 or above: %s" % (
    len(changed), len(rerouted_upper), " ".join(rerouted_upper) or "none"))
log("%d dead gates left tied: %s" % (len(dead), " ".join(dead) or "none"))

odb.write_db(database, os.environ["ECO_OUT"])
odb.write_def(block, os.environ["ECO_DEF_OUT"])
report = {
    "assigned": [{"spare": assigned[item["id"]].getName(), "master": item["master"], "object": item["id"],
                  "pins": item["pins"], "serves": serves(item),
                  "distance_um": distance(center(assigned[item["id"]]), places[item["id"]]) / unit}
                 for item in objects],
    "taps": {net: tap[0] for net, tap in taps.items()},
    "edits": patch["edits"],
    "changed_nets": sorted(changed),
    "changed_upper": rerouted_upper,
    "upper_nets": sorted(upper),
    "dead": dead,
    "reach_um": reach / unit,
}
json.dump(report, open(os.environ["ECO_REPORT"], "w"), indent=1)
for row in report["assigned"]:
    log("  %-22s %-22s %5.1f um  %s" % (row["spare"], row["master"], row["distance_um"], ", ".join(row["serves"])))
