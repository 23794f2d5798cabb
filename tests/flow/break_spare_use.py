# Broken copies of the A1 spare assignment
import argparse
import json
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["unlisted_used", "listed_tied"])
parser.add_argument("--used", type=pathlib.Path, required=True)
parser.add_argument("--dump", type=pathlib.Path, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()
arguments.out.mkdir(parents=True, exist_ok=True)
report = json.loads(arguments.used.read_text())
broken = arguments.out / "7_1_patch.json"
if not report.get("assigned"):
    sys.exit(f"break spare use: {arguments.used} assigns no spare")

# Leave the first used spare out of the list
if arguments.fault == "unlisted_used":
    name = report["assigned"].pop(0)["spare"]
    required = rf"^spares: FAIL every wired spare is listed in {re.escape(str(broken))} \(1 unlisted: {name} is used "
    allowed = [required, rf"^spares: FAIL inputs tied in their cluster, .* \([0-9]+ faults: {name}/[A-Z0-9]+ "]
    print(f"break spare use: {broken} without {name}")

# List an unused NAND2 that is still tied
# Its outputs are open, so the check must also find that it drives nothing.
if arguments.fault == "listed_tied":
    listed = {entry["spare"] for entry in report["assigned"]}
    spares = json.loads(arguments.dump.read_text())["spares"]
    candidates = sorted((spare for spare in spares if spare["name"].endswith("_nand2") and spare["name"] not in listed),
                        key=lambda spare: spare["name"])
    if not candidates:
        sys.exit(f"break spare use: {arguments.dump} has no unused NAND2 spare")
    spare = candidates[0]
    report["assigned"].append({"spare": spare["name"], "master": spare["master"], "object": "broken",
                               "pins": {pin: (entry or {}).get("net") for pin, entry in spare["pins"].items()},
                               "serves": ["break_spare_use"], "distance_um": 0.0})
    name = spare["name"]
    required = (rf"^spares: FAIL every listed spare is wired as assigned, .*{name}/A is listed as used in "
                rf"{re.escape(str(broken))} but still tied to spare_[0-9]+_tie")
    allowed = [required]
    print(f"break spare use: {broken} with {name} listed as used")

broken.write_text(json.dumps(report, indent=2) + "\n")
(arguments.out / "expected").write_text(required + "\n")
(arguments.out / "allowed").write_text("\n".join(allowed) + "\n")
