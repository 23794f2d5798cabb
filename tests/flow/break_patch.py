#!/usr/bin/env python3
# Patch copy with a gate of a kind that no spare cluster holds
import json
import sys

source, target = sys.argv[1:3]
patch = json.load(open(source))
gate = patch["spare_gates"][0]
print("break_patch: %s (%s) becomes NAND3xp33_ASAP7_75t_L" % (gate["pins"][gate["output"]], gate["master"]))
gate["master"] = "NAND3xp33_ASAP7_75t_L"
gate["pins"]["C"] = gate["pins"].get("B", gate["pins"].get("A"))
json.dump(patch, open(target, "w"), indent=1)
