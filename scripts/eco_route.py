# Route the changed nets of the A1 patch with every other net held
# Run by openroad -python. Settings come from the environment: ECO_DEF_IN (patched DEF, changed nets unrouted),
# ECO_REPORT (the assignment report with the changed nets), ECO_DEF_OUT (routed scratch DEF), ECO_WORK,
# THREADS.
import json
import os
import re
import sys

import odb
import openroad


def log(message):
    print("eco_route: " + message, flush=True)


tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    design.evalTclString("if {[catch {%s} message]} {puts \"eco_route: FAIL, $message\"; exit 1}" % command)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
work = os.environ["ECO_WORK"]
tcl("set_thread_count %s" % os.environ.get("THREADS", "4"))

# Read the patched design
tcl("read_lef %s/lef/asap7_tech_1x_201209.lef" % platform)
for flavour in ("R", "L", "SL"):
    tcl("read_lef %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % (platform, flavour))
for macro in ("fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x256"):
    tcl("read_lef %s/lef/%s.lef" % (platform, macro))
tcl("read_def %s" % os.environ["ECO_DEF_IN"])
block = openroad.get_db().getChip().getBlock()
changed = set(json.load(open(os.environ["ECO_REPORT"]))["changed_nets"])
extra_file = os.path.join(work, "eco_route_extra.json")
extra = json.load(open(extra_file)) if os.path.exists(extra_file) else []
if extra:
    log("held nets routed again from an earlier attempt: " + " ".join(extra))

# Check the changed nets
for name in sorted(changed):
    if block.findNet(name) is None:
        raise SystemExit("eco_route: changed net %s is not in the DEF" % name)


# Hold every other net as special wiring
# The router moves regular wires of other nets, whatever their wire type, so every held net becomes a special
# net with its shapes as special wires. A held net left without its wires would let a changed net's detour
# cross it unseen, which LVS reads as a short.
held = 0
converted = 0
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name in extra:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    changed.add(name)
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    held += 1
    wire = net.getWire()
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    if wire is None:
        continue
    converted += 1
    special = odb.dbSWire_create(net, "ROUTED")
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            shapes += 1
            if shape.isVia():
                x, y = shape.getViaXY()
                if shape.getTechVia() is not None:
                    odb.dbSBox_create(special, shape.getTechVia(), x, y, "NONE")
                else:
                    odb.dbSBox_create(special, shape.getVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
log("%d nets held, %d with wiring as %d special shapes" % (held, converted, shapes))

# Route the changed nets on M2 to M5
# A held net in a violation that the router cannot clear joins the changed nets and is routed again, where its
# A0 wiring lies on M1 to M5 alone; the upper layers stay A0's.
upper = set(json.load(open(os.environ["ECO_REPORT"])).get("upper_nets", []))
tcl("set_routing_layers -signal M2-M5")
tcl("global_route -verbose -congestion_report_file %s/eco_congestion.rpt" % work)
report = "%s/eco_route_drc.rpt" % work
tcl("detailed_route -droute_end_iter 30 -output_drc %s -verbose 1" % report)
text = open(report).read() if os.path.exists(report) else ""
violations = text.count("violation type")
involved = set()
for sources in re.findall(r"srcs: (.*)", text):
    for name in re.findall(r"net:(\S+)", sources):
        if name not in changed:
            involved.add(name)
log("%d violations, held nets involved: %s" % (violations, " ".join(sorted(involved)) or "none"))
if violations:
    blocked = sorted(name for name in involved if name in upper)
    if blocked or not involved:
        raise SystemExit("eco_route: FAIL, %d violations left; held nets with wiring on M6 or above: %s" % (
            violations, " ".join(blocked) or "none"))
    json.dump(sorted(set(extra) | involved), open(extra_file, "w"), indent=1)
    log("route again with the held nets in the violations routed too")
    sys.exit(3)
json.dump(sorted(changed), open(os.path.join(work, "eco_route_nets.json"), "w"), indent=1)
tcl("write_def %s" % os.environ["ECO_DEF_OUT"])
log("routed DEF written to %s, %d nets routed" % (os.environ["ECO_DEF_OUT"], len(changed)))
