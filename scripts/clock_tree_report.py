# Clock tree report from the corner sessions
import argparse
import json
import math
import pathlib
import sys

CORNERS = ("SS", "TT", "FF")
LINK_CLASSES = ("same_leaf", "sibling_leaves", "same_branch", "other_branch")

# Fields of each record after its type, with their kinds (s text, i integer, f real)
RECORDS = {
    "session": "sss",
    "count": "si",
    "group": "sifffss",
    "branch": "sifffss",
    "sram": "ssffiii",
    "transition": "sifss",
    "distance": "ifssis",
    "span": "ifs",
    "hold_ends": "si",
    "chain": "iiss",
    "link_class": "siiii",
}
TT_ONLY = ("distance", "span", "hold_ends", "chain", "link_class")


class ReportError(Exception):
    pass


def parse_value(kind, text, where):
    if kind == "s":
        if not text:
            raise ReportError(f"{where}: empty field")
        return text
    try:
        value = int(text) if kind == "i" else float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None
    if kind == "f" and not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


# Read one corner's records
def read_corner(path, stage, corner):
    if not path.is_file():
        raise ReportError(f"{path}: missing, the {corner} session did not finish")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: no end line, the file is cut short")
    records = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        kinds = RECORDS.get(fields[0])
        if kinds is None:
            raise ReportError(f"{where}: unknown record '{fields[0]}'")
        if len(fields) != len(kinds) + 1:
            raise ReportError(f"{where}: {fields[0]} has {len(fields) - 1} fields, not {len(kinds)}")
        values = [parse_value(kind, text, where) for kind, text in zip(kinds, fields[1:])]
        records.setdefault(fields[0], []).append(values)
    session = records.get("session", [[None, None]])[0]
    if session[:2] != [stage, corner]:
        raise ReportError(f"{path}: written for {session[0]} at {session[1]}, not {stage} at {corner}")
    records["parasitics"] = session[2]
    records["counts"] = {name: value for name, value in records.get("count", [])}
    for kind in ("group", "branch", "transition", "sram") + (TT_ONLY if corner == "TT" else ()):
        if not records.get(kind):
            raise ReportError(f"{path}: no {kind} record")
    required = ["clock_inputs", "clock_nets", "clock_typed_outside"]
    if corner == "TT":
        required += ["hold_buffers", "link_hold_buffers"]
    for name in required:
        if name not in records["counts"]:
            raise ReportError(f"{path}: no count of {name}")
    records["groups"] = {values[0]: values[1:] for values in records["group"]}
    for name in ("all_registers", "all_sinks"):
        if name not in records["groups"]:
            raise ReportError(f"{path}: no {name} group")
    records["branches"] = {values[0]: values[1:] for values in records["branch"]}
    for name, values in list(records["groups"].items()) + list(records["branches"].items()):
        count, early, _, late = values[:4]
        if count <= 0 or early <= 0 or late < early:
            raise ReportError(f"{path}: {name} has {count} sinks from {early} to {late} ps")
    for kind in ("clock_input", "register_clock"):
        if not any(values[0] == kind for values in records["transition"]):
            raise ReportError(f"{path}: no {kind} transition")
    if corner == "TT":
        classes = {values[0] for values in records["link_class"]}
        if classes != set(LINK_CLASSES):
            raise ReportError(f"{path}: link classes {sorted(classes)}, not {list(LINK_CLASSES)}")
    return records


def state(measured, low, high):
    if (low is not None and measured < low) or (high is not None and measured > high):
        return "missed"
    return "met"


def build_rows(corners):
    rows = []

    def add(figure, measured, unit, target, low=None, high=None, where=""):
        rows.append({"figure": figure, "measured": round(measured, 1), "unit": unit, "target": target,
                     "state": state(round(measured, 1), low, high) if target else "reported", "where": where})

    # Transitions at TT
    tt = corners["TT"]
    for kind, label, limit in (("clock_input", "transition at clock-net input pins, TT", 80),
                               ("register_clock", "transition at register clock pins, TT", 60)):
        worst = max((values for values in tt["transition"] if values[0] == kind), key=lambda values: values[2])
        add(label, worst[2], "ps", f"at most {limit} ps", high=limit, where=f"{worst[3]}, of {worst[1]} pins")

    # Buffer distances
    worst = max(tt["distance"], key=lambda values: values[1])
    add("distance of a leaf or upper clock buffer to its loads' centre", worst[1], "um", "at most 30 um",
        high=30, where=f"{worst[2]} ({worst[3]}, {worst[4]} loads), of {worst[0]} buffers")

    # Span of the clock nets above the leaves, which the tree stage cuts at about 60 um
    worst = max(tt["span"], key=lambda values: values[1])
    add("span of a clock net above the leaves (longer side of its box)", worst[1], "um", "",
        where=f"{worst[2]}, of {worst[0]} nets; the tree stage cuts at about 60 um")

    # Skew and insertion delay
    for corner, target in (("SS", 80), ("TT", None)):
        count, early, _, late, first, last = corners[corner]["groups"]["all_registers"]
        add(f"skew over all registers, {corner}", late - early, "ps", f"at most {target} ps" if target else "",
            high=target, where=f"{count} registers, {early:.1f} ({first}) to {late:.1f} ({last})")
    for branch, (count, early, _, late, first, last) in sorted(corners["SS"]["branches"].items()):
        add(f"skew within branch {branch}, SS", late - early, "ps", "at most 50 ps", high=50,
            where=f"{count} registers, {early:.1f} to {late:.1f}, latest {last}")
    count, _, _, late, _, last = corners["SS"]["groups"]["all_sinks"]
    add("latest insertion delay, SS", late, "ps", "at most 400 ps", high=400, where=f"{last}, of {count} sinks")

    # SRAM clock pins against their own registers
    for corner in ("SS", "FF"):
        for macro, pin, arrival, mean, own, launching, capturing in sorted(corners[corner]["sram"]):
            add(f"SRAM clock pin against its registers, {corner}: {pin}", arrival - mean, "ps", "-40 to -20 ps",
                low=-40, high=-20, where=f"pin {arrival:.1f}, mean {mean:.1f} of {own} registers "
                f"({launching} launch into it, {capturing} capture from it)")

    # Hold buffers
    counts = tt["counts"]
    add("hold buffers in all", counts["hold_buffers"], "", "at most 2,000", high=2000, where="cells named holdN")
    changes = sum(values[1] for values in tt["link_class"] if values[0] != "same_leaf")
    links = sum(values[1] for values in tt["link_class"])
    add("hold buffers on scan links", counts["link_hold_buffers"], "", f"at most {changes:,} (changes of leaf)",
        high=changes, where=f"{links} links walked in {len(tt['chain'])} chains")
    ends = {kind: count for kind, count in tt["hold_ends"]}
    sram = sum(count for kind, count in ends.items() if "sram_input" in kind.split("+"))
    add("hold buffers on SRAM inputs", sram, "", "at most 371", high=371, where="paths ending on an SRAM input")
    scan = sum(count for kind, count in ends.items() if "scan_link" in kind.split("+"))
    add("hold buffers with paths ending on a scan input", scan, "", "", where="beside the links walked")
    return rows


def format_report(stage, corners, rows):
    lines = [f"Clock tree report of {stage}, functional constraints, late rising arrivals at the clock pins"]
    for corner in CORNERS:
        counts = corners[corner]["counts"]
        lines.append(f"  {corner}: {corners[corner]['parasitics']}, {counts['clock_inputs']} clock-net input pins "
                     f"on {counts['clock_nets']} nets, {counts['clock_typed_outside']} nets typed CLOCK "
                     f"outside the tree")
    lines.append("")
    width = max(len(row["figure"]) for row in rows)
    lines.append(f"{'figure':<{width}}  {'measured':>12}  {'target':<34}  {'state':<8}  where")
    for row in rows:
        measured = f"{row['measured']:.1f} {row['unit']}" if row["unit"] else f"{row['measured']:,.0f}"
        lines.append(f"{row['figure']:<{width}}  {measured:>12}  {row['target'] or '-':<34}  {row['state']:<8}  "
                     f"{row['where']}")

    tt = corners["TT"]
    lines += ["", "Ten worst clock-net input transitions at TT (ps)"]
    for values in sorted((v for v in tt["transition"] if v[0] == "clock_input"), key=lambda v: -v[2]):
        lines.append(f"  {values[2]:7.1f}  {values[3]} on {values[4]}")
    lines += ["", "Ten clock buffers farthest from their loads' centre (um)"]
    for values in sorted(tt["distance"], key=lambda v: -v[1]):
        lines.append(f"  {values[1]:7.1f}  {values[2]} ({values[3]}, {values[4]} loads, net {values[5]})")

    lines += ["", "Ten clock nets above the leaves with the widest span (um)"]
    for values in sorted(tt["span"], key=lambda v: -v[1]):
        lines.append(f"  {values[1]:7.1f}  {values[2]}")

    lines += ["", "Branches: registers, insertion delay earliest / mean / latest and skew (ps)"]
    for corner in ("SS", "TT"):
        for branch, (count, early, mean, late, _, _) in sorted(corners[corner]["branches"].items()):
            lines.append(f"  {corner}  {branch:<18} {count:6d}  {early:6.1f} / {mean:6.1f} / {late:6.1f}  "
                         f"{late - early:6.1f}")

    lines += ["", "Scan links by the relation of their two flops (TT session, corner-free)",
              f"  {'class':<16} {'links':>7} {'with hold':>10} {'hold buffers':>13} {'leaf changes':>13} "
              f"{'other cells':>12}"]
    for name, links, with_hold, hold, other in sorted(tt["link_class"], key=lambda v: LINK_CLASSES.index(v[0])):
        changes = 0 if name == "same_leaf" else links
        lines.append(f"  {name:<16} {links:7d} {with_hold:10d} {hold:13d} {changes:13d} {other:12d}")

    lines += ["", "Hold buffers by the endpoints of their paths (eight levels at most)"]
    for kind, count in sorted(tt["hold_ends"], key=lambda v: -v[1]):
        lines.append(f"  {count:6d}  {kind}")
    missed = sum(row["state"] == "missed" for row in rows)
    lines += ["", f"{len(rows)} figures, {missed} targets missed"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--ss", type=pathlib.Path, required=True)
    parser.add_argument("--tt", type=pathlib.Path, required=True)
    parser.add_argument("--ff", type=pathlib.Path, required=True)
    parser.add_argument("--text", type=pathlib.Path, required=True)
    parser.add_argument("--json", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    try:
        corners = {corner: read_corner(getattr(arguments, corner.lower()), arguments.stage, corner)
                   for corner in CORNERS}
        if len({frozenset(corners[corner]["branches"]) for corner in CORNERS}) != 1:
            raise ReportError("the corner sessions found different branches")
        if {values[1] for values in corners["SS"]["sram"]} != {values[1] for values in corners["FF"]["sram"]}:
            raise ReportError("the SS and FF sessions found different SRAM clock pins")
        rows = build_rows(corners)
    except ReportError as error:
        arguments.text.unlink(missing_ok=True)
        arguments.json.unlink(missing_ok=True)
        print(f"tree report: FAIL, {error}")
        return 1

    text = format_report(arguments.stage, corners, rows)
    arguments.text.write_text(text)
    tt = corners["TT"]
    arguments.json.write_text(json.dumps({
        "stage": arguments.stage,
        "parasitics": {corner: corners[corner]["parasitics"] for corner in CORNERS},
        "figures": rows,
        "link_classes": {values[0]: dict(zip(("links", "with_hold", "hold_buffers", "other_cells"), values[1:]))
                         for values in tt["link_class"]},
        "hold_ends": dict(tt["hold_ends"]),
        "branches": {corner: {name: dict(zip(("registers", "earliest", "mean", "latest"), values[:4]))
                              for name, values in corners[corner]["branches"].items()} for corner in ("SS", "TT")},
        "buffer_distances": [dict(zip(("um", "buffer", "kind", "loads", "net"), values[1:]))
                             for values in tt["distance"]],
    }, indent=2) + "\n")
    sys.stdout.write(text)
    print(f"tree report: written to {arguments.text} and {arguments.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
