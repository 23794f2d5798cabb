# Broken copies of the clock tree report's corner files
import argparse
import pathlib
import re
import shutil
import sys

STAGE = "4_cts"

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["missing_corner", "cut_short", "no_arrival", "empty_branch", "wrong_corner",
                                      "chain_length"])
parser.add_argument("--reports", type=pathlib.Path, required=True)
parser.add_argument("--chains", type=pathlib.Path)
parser.add_argument("--out", type=pathlib.Path, required=True)
arguments = parser.parse_args()
if arguments.out.exists():
    shutil.rmtree(arguments.out)
arguments.out.mkdir(parents=True)


def corner_file(folder, corner):
    return folder / f"{STAGE}_tree_{corner}.tsv"


# Lengthen the first chain by one flop, which the chain walk of a TT session must find
if arguments.fault == "chain_length":
    lines = arguments.chains.read_text().splitlines()
    number, length, first, last = lines[1].split()
    lines[1] = f"{number} {int(length) + 1} {first} {last}"
    (arguments.out / "chains.txt").write_text("\n".join(lines) + "\n")
    # The expected line is a grep -E pattern: flop names carry brackets and backslashes, so it is escaped.
    line = f"chain {number} ends at {last} after {length} flops, not at {last} after {int(length) + 1}"
    (arguments.out / "expected").write_text(re.sub(r"([][\\.*+?(){}|^$])", r"\\\1", line) + "\n")
    print(f"break tree report: {arguments.out / 'chains.txt'} with chain {number} one flop longer")
    sys.exit(0)

for corner in ("SS", "TT", "FF"):
    source = corner_file(arguments.reports, corner)
    if not source.is_file():
        sys.exit(f"break tree report: no {source} to copy")
    shutil.copy(source, corner_file(arguments.out, corner))


def edit(corner, change):
    path = corner_file(arguments.out, corner)
    lines = path.read_text().splitlines()
    lines, expected, note = change(lines)
    path.write_text("\n".join(lines) + "\n")
    (arguments.out / "expected").write_text(expected + "\n")
    print(f"break tree report: {path} {note}")


def first_index(lines, prefix):
    for index, line in enumerate(lines):
        if line.startswith(prefix):
            return index
    sys.exit(f"break tree report: no line starting '{prefix}'")


# Leave out the FF session's file
if arguments.fault == "missing_corner":
    path = corner_file(arguments.out, "FF")
    path.unlink()
    (arguments.out / "expected").write_text("FF.tsv: missing, the FF session did not finish\n")
    print(f"break tree report: {path} removed")

# Cut the TT file in half, as a session stopped mid-write would
if arguments.fault == "cut_short":
    edit("TT", lambda lines: (lines[:len(lines) // 2], "TT.tsv: no end line",
                              f"cut to {len(lines) // 2} of {len(lines)} lines"))

# Give the latest register at SS no arrival
if arguments.fault == "no_arrival":
    def change(lines):
        index = first_index(lines, "group\tall_registers\t")
        fields = lines[index].split("\t")
        fields[5] = "INF"
        lines[index] = "\t".join(fields)
        return lines, "'INF' is not a finite number", "with the latest register arrival INF"
    edit("SS", change)

# Empty the packer's branch at SS
if arguments.fault == "empty_branch":
    def change(lines):
        index = first_index(lines, "branch\tpacker_gated\t")
        fields = lines[index].split("\t")
        fields[2] = "0"
        lines[index] = "\t".join(fields)
        return lines, "packer_gated has 0 sinks", "with no register on packer_gated"
    edit("SS", change)

# Put the SS session's file in the FF session's place
if arguments.fault == "wrong_corner":
    shutil.copy(corner_file(arguments.out, "SS"), corner_file(arguments.out, "FF"))
    (arguments.out / "expected").write_text("written for 4_cts at SS, not 4_cts at FF\n")
    print(f"break tree report: {corner_file(arguments.out, 'FF')} replaced by the SS file")
