#!/usr/bin/env python3
# Splice the changed nets' routing into the patched DEF
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_nets import net_entries  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--patched", required=True, help="patched DEF, changed nets unrouted")
parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
parser.add_argument("--nets", required=True, help="nets routed in the scratch copy (JSON list)")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

changed = set(json.load(open(arguments.nets)))
changed = {name.replace("\\", "") for name in changed}

# Take the routed entries
routed = {}
for name, text in net_entries(arguments.routed):
    if name in changed:
        if "ROUTED" not in text:
            raise SystemExit("splice: FAIL, net %s is not routed in %s" % (name, arguments.routed))
        routed[name] = text
missing = sorted(changed - set(routed))
if missing:
    raise SystemExit("splice: FAIL, changed nets missing from the routed DEF: " + " ".join(missing))

# Replace them in the patched DEF
replaced = 0
held = []
with open(arguments.patched) as source, open(arguments.out, "w") as target:
    inside = False
    entry = []
    for line in source:
        if not inside:
            target.write(line)
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            if entry:
                raise SystemExit("splice: FAIL, unterminated net entry")
            target.write(line)
            inside = False
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(entry)
            entry = []
            name = text.split()[1].replace("\\", "")
            if name in routed:
                if "ROUTED" in text:
                    held.append(name)
                text = routed.pop(name)
                replaced += 1
            target.write(text)
if routed:
    raise SystemExit("splice: FAIL, nets not found in the patched DEF: " + " ".join(sorted(routed)))
print("splice: %d changed nets take their new routing, %d of them held nets routed again: %s" % (
    replaced, len(held), " ".join(held) or "none"))
