# Broken copies of the hand-off views
import argparse
import pathlib
import re
import sys

REMOVED_PIN = "s_axis_tvalid"
RAISED_OUTPUT = "m_axis_tlast"
UNTIMED_OUTPUT = "m_axis_tvalid"

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["missing_pin", "slow_fast_model", "arc_without_path"])
parser.add_argument("--build", type=pathlib.Path, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()
arguments.out.mkdir(parents=True, exist_ok=True)

# Drop one signal pin from the abstract
if arguments.fault == "missing_pin":
    text = (arguments.build / "6_final.lef").read_text()
    text, count = re.subn(rf"  PIN {REMOVED_PIN}\n.*?  END {REMOVED_PIN}\n", "", text, flags=re.S)
    if count != 1:
        sys.exit(f"break views: the abstract has no pin {REMOVED_PIN}")
    broken = arguments.out / "6_final.lef"
    broken.write_text(text)
    (arguments.out / "arguments").write_text(f"--lef {broken}\n")
    (arguments.out / "expected").write_text(f"netlist port {REMOVED_PIN} has no pin in the abstract\n")
    print(f"break views: {broken} without pin {REMOVED_PIN}")

# Give one output of the fast model the slow model's clock-to-output delay plus 10 ps
if arguments.fault == "slow_fast_model":
    def delay_tables(text):
        group = re.search(rf'pin\("{RAISED_OUTPUT}"\) \{{.*?\n    \}}\n', text, re.S)
        if group is None:
            sys.exit(f"break views: no pin {RAISED_OUTPUT} in the model")
        return group, re.findall(r"(cell_(?:rise|fall)\(template_\d+\) \{\s*index_1\([^)]*\);\s*values\()\"([^\"]+)\"",
                                 group.group(0))
    slow = (arguments.build / "6_final_slow.lib").read_text()
    fast = (arguments.build / "6_final_fast.lib").read_text()
    _, slow_tables = delay_tables(slow)
    group, fast_tables = delay_tables(fast)
    if len(slow_tables) != 2 or len(fast_tables) != 2:
        sys.exit(f"break views: {RAISED_OUTPUT} has no rise and fall delay tables")
    pin_text = group.group(0)
    for (head, _), (_, values) in zip(fast_tables, slow_tables):
        raised = ",".join(f"{float(value) + 10:.5f}" for value in values.split(","))
        pin_text = re.sub(re.escape(head) + r"\"[^\"]+\"", lambda match: f'{head}"{raised}"', pin_text, count=1)
    broken = arguments.out / "6_final_fast.lib"
    broken.write_text(fast[:group.start()] + pin_text + fast[group.end():])
    (arguments.out / "arguments").write_text(f"--fast-lib {broken}\n")
    (arguments.out / "expected").write_text(f"{RAISED_OUTPUT} latest rise is .* ps at FF, not below\n")
    print(f"break views: {broken} with {RAISED_OUTPUT} 10 ps slower than at SS")

# Take one output's paths out of the block's own timing at SS, so that the model's arcs for it have no partner
if arguments.fault == "arc_without_path":
    lines = (arguments.build / "reports" / "views_block_slow.tsv").read_text().splitlines()
    changed = 0
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if fields[:3] == ["port", "model", UNTIMED_OUTPUT]:
            lines[index] = "\t".join(fields[:4] + ["INF"] * (len(fields) - 4))
            changed += 1
    if changed != 1:
        sys.exit(f"break views: the block table has no model row for {UNTIMED_OUTPUT}")
    broken = arguments.out / "views_block_slow.tsv"
    broken.write_text("\n".join(lines) + "\n")
    (arguments.out / "arguments").write_text(f"--slow-block {broken}\n")
    (arguments.out / "expected").write_text(f"{UNTIMED_OUTPUT} has arcs but no path in the block\n")
    print(f"break views: {broken} without paths for {UNTIMED_OUTPUT}")
