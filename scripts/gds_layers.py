#!/usr/bin/env python3
# Per-layer GDS digests and mask comparison
import argparse
import hashlib
import multiprocessing
import os
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout
import klayout.db as db

TOP = "ldpc_decoder"
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
RECORD_COLUMNS = ["kind", "name", "layer", "datatype", "shapes", "polygons", "texts", "sha256"]
DIGEST_METHOD = ("sha256 of each layer flattened from the top cell and merged: its merged polygons as klayout "
                 "integer polygon text in database units, sorted, then its texts with placement, size and "
                 "alignment, sorted")

# Forked workers read the loaded layouts from here instead of reading the GDS again.
LAYOUTS = []


def fail(message):
    print(f"gds: FAIL, {message}", flush=True)
    sys.exit(1)


def kit_layer_names():
    # Read the kit's layer names
    # The properties file names every GDS layer and purpose of the kit; the technology file's LEF/DEF layer map
    # adds the names it alone has (DIEAREA, V0.LABEL). Where both name a layer, the properties file wins.
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's layer names cannot be read")
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "KLayout"
    names = {}
    try:
        properties = ElementTree.parse(kit / "asap7.lyp").getroot()
        technology = (kit / "asap7.lyt").read_text()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"the kit's layer files cannot be read: {error}")
    for entry in properties.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)@1", (entry.findtext("source") or "").strip())
        label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+?)\s*", entry.findtext("name") or "")
        if not source or not label:
            continue
        words = label.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            purpose = words.pop().lower()
            name = "_".join(words) + ("" if purpose == "drawing" else "." + purpose.upper())
        else:
            name = "_".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = name
    for match in re.finditer(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    if not any(name == "M1" for name in names.values()):
        fail(f"no layer M1 among the kit's layer names in {kit}")
    return names


def read_gds(path):
    started = time.time()
    if not pathlib.Path(path).is_file():
        fail(f"{path} does not exist")
    layout = db.Layout()
    layout.read(str(path))
    if layout.cell(TOP) is None:
        fail(f"{path} has no cell {TOP}")
    print(f"gds: read {path} in {time.time() - started:.1f} s, {layout.cells()} cells, dbu {layout.dbu:g} um",
          flush=True)
    return layout


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def flat_layer(layout, key):
    # Flatten one layer through the hierarchy
    # Properties are dropped first: a merge keeps shapes with different properties apart.
    top = layout.cell(TOP)
    index = layer_keys(layout).get(key)
    if index is None:
        return db.Region(), db.Texts()
    region = db.Region(top.begin_shapes_rec(index))
    texts = db.Texts(top.begin_shapes_rec(index))
    region.remove_properties()
    texts.remove_properties()
    return region, texts


def layer_digest(region, texts):
    # Hash the sorted merged polygons, then the sorted texts
    merged = region.merged()
    polygons = sorted(db.Polygon.to_s(polygon) for polygon in merged.each())
    labels = sorted(db.Text.to_s(text) for text in texts.each())
    digest = hashlib.sha256()
    for line in polygons:
        digest.update(line.encode() + b"\n")
    digest.update(b"texts\n")
    for line in labels:
        digest.update(line.encode() + b"\n")
    return merged, polygons, labels, digest.hexdigest()


def digest_worker(key):
    started = time.time()
    region, texts = flat_layer(LAYOUTS[0], key)
    _, polygons, labels, digest = layer_digest(region, texts)
    return {"key": key, "shapes": region.count(), "polygons": len(polygons), "texts": len(labels),
            "sha256": digest, "seconds": time.time() - started}


def compare_worker(key):
    started = time.time()
    result = {"key": key}
    sides = []

    # Digest both sides
    for side, layout in zip(("a", "b"), LAYOUTS):
        region, texts = flat_layer(layout, key)
        merged, polygons, labels, digest = layer_digest(region, texts)
        result.update({f"{side}_shapes": region.count(), f"{side}_polygons": len(polygons),
                       f"{side}_texts": len(labels), f"{side}_sha256": digest})
        sides.append((merged, set(polygons), set(labels)))
    result["changed"] = result["a_sha256"] != result["b_sha256"]

    # Measure a changed layer
    if result["changed"]:
        (merged_a, polygons_a, labels_a), (merged_b, polygons_b, labels_b) = sides
        difference = merged_a ^ merged_b
        result.update({
            "polygons_added": len(polygons_b - polygons_a), "polygons_removed": len(polygons_a - polygons_b),
            "texts_added": len(labels_b - labels_a), "texts_removed": len(labels_a - labels_b),
            "xor_area": difference.area(), "xor_polygons": difference.count(),
            "xor_box": difference.bbox() if not difference.is_empty() else None,
        })
    result["seconds"] = time.time() - started
    return result


def run_layers(worker, keys, sizes, jobs):
    # Run the largest layers first over forked workers
    order = sorted(keys, key=lambda key: -sizes.get(key, 0))
    results = {}
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for result in pool.imap_unordered(worker, order):
            results[result["key"]] = result
            yield result
    missing = set(keys) - set(results)
    if missing:
        fail(f"no result for layers {sorted(missing)}")


def layer_sizes(layout):
    top = layout.cell(TOP)
    return {key: db.Region(top.begin_shapes_rec(index)).count() for key, index in layer_keys(layout).items()}


def label(names, key):
    return f"{names.get(key, '-')} ({key[0]}/{key[1]})"


def parse_layers(text, names):
    by_name = {name: key for key, name in names.items()}
    keys = {}
    for item in filter(None, re.split(r"[\s,]+", text or "")):
        numbers = re.fullmatch(r"(\d+)/(\d+)", item)
        if numbers:
            keys[(int(numbers.group(1)), int(numbers.group(2)))] = item
        elif item in by_name:
            keys[by_name[item]] = item
        else:
            fail(f"layer {item} is neither a kit layer name nor LAYER/DATATYPE")
    return keys


def digest_rows(arguments, names):
    layout = read_gds(arguments.gds)
    LAYOUTS[:] = [layout]
    keys = sorted(layer_keys(layout))
    rows = []

    # Hash the whole files
    for path in arguments.file:
        if not pathlib.Path(path).is_file():
            fail(f"{path} does not exist")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        rows.append(["file", pathlib.Path(path).name, "-", "-", "-", "-", "-", digest.hexdigest()])
        print(f"gds: {path} sha256 {rows[-1][-1]}", flush=True)

    # Digest every layer
    results = {}
    for result in run_layers(digest_worker, keys, layer_sizes(layout), arguments.jobs):
        results[result["key"]] = result
        print(f"gds: {label(names, result['key'])} {result['shapes']} shapes, {result['polygons']} merged "
              f"polygons, {result['texts']} texts, {result['seconds']:.1f} s", flush=True)
    for key in keys:
        result = results[key]
        rows.append(["layer", names.get(key, "-"), str(key[0]), str(key[1]), str(result["shapes"]),
                     str(result["polygons"]), str(result["texts"]), result["sha256"]])
    return layout, rows


def command_digest(arguments, names):
    started = time.time()
    layout, rows = digest_rows(arguments, names)
    # Name the generator
    # A make target passes its own name, which comes first, and the script's arguments follow without it.
    command = sys.argv[1:]
    generator = "scripts/gds_layers.py "
    if arguments.generator:
        place = command.index("--generator")
        del command[place:place + 2]
        generator = f"{arguments.generator} ({generator}"
    generator += " ".join(command) + (")" if arguments.generator else "")
    lines = [f"# generated by: {generator}",
             f"# top {TOP}, dbu {layout.dbu:g} um, klayout {klayout.__version__}",
             f"# digest: {DIGEST_METHOD}",
             "\t".join(RECORD_COLUMNS)]
    lines += ["\t".join(row) for row in rows]
    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"gds: digest of {len(rows)} rows written to {arguments.out} in {time.time() - started:.1f} s", flush=True)


def read_record(path):
    # Parse the record strictly
    # Every line is a comment, the column header or a row of eight fields; anything else fails the check.
    if not pathlib.Path(path).is_file():
        fail(f"record {path} does not exist")
    rows = []
    header_seen = False
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header_seen:
            if fields != RECORD_COLUMNS:
                fail(f"{path}:{number}: expected the column header {' '.join(RECORD_COLUMNS)}")
            header_seen = True
            continue
        valid = len(fields) == 8 and re.fullmatch(r"[0-9a-f]{64}", fields[7])
        if valid and fields[0] == "layer":
            valid = all(re.fullmatch(r"\d+", field) for field in fields[2:7])
        elif valid:
            valid = fields[0] == "file" and fields[2:7] == ["-"] * 5
        if not valid:
            fail(f"{path}:{number}: unparsed line: {line!r}")
        if fields[:4] in [row[:4] for row in rows]:
            fail(f"{path}:{number}: repeated row for {fields[1]}")
        rows.append(fields)
    if not header_seen or not any(row[0] == "layer" for row in rows):
        fail(f"record {path} has no layer rows")
    return rows


def command_check(arguments, names):
    started = time.time()
    record = read_record(arguments.record)
    _, rows = digest_rows(arguments, names)
    expected = {(row[0], row[1] if row[0] == "file" else (int(row[2]), int(row[3]))): row for row in record}
    actual = {(row[0], row[1] if row[0] == "file" else (int(row[2]), int(row[3]))): row for row in rows}
    faults = []

    # Compare files and layers with the record
    # The drawn shape and text counts are compared as well as the digest, which sees only the merged mask.
    keys = set(expected) | set(actual)
    for key in sorted(key for key in keys if key[0] == "file") + sorted(key for key in keys if key[0] == "layer"):
        kind, what = key
        title = what if kind == "file" else label(names, what)
        if key not in actual:
            reason = "not given to the check" if kind == "file" else "missing from the GDS"
            faults.append(f"{kind} {title} is in the record but {reason}")
        elif key not in expected:
            faults.append(f"{kind} {title} is not in the record")
        elif actual[key][4:] != expected[key][4:]:
            counts = "" if kind == "file" else (
                f": shapes {expected[key][4]} -> {actual[key][4]}, merged polygons {expected[key][5]} -> "
                f"{actual[key][5]}, texts {expected[key][6]} -> {actual[key][6]}")
            faults.append(f"{kind} {title} differs from the record{counts}")
    for fault in faults:
        print(f"gds: {fault}", flush=True)
    layers = sum(1 for key in actual if key[0] == "layer")
    files = sum(1 for key in actual if key[0] == "file")
    if faults:
        print(f"gds: FAIL, {len(faults)} differences from {arguments.record} "
              f"({time.time() - started:.1f} s)", flush=True)
        sys.exit(1)
    verdict = (f"gds: PASS, {files} files and {layers} layers match {arguments.record} "
               f"({time.time() - started:.1f} s)")
    print(verdict, flush=True)
    if arguments.out:
        pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        lines = [f"# generated by: scripts/gds_layers.py {' '.join(sys.argv[1:])}", verdict]
        lines += ["\t".join(row) for row in rows]
        pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")


def command_compare(arguments, names):
    started = time.time()
    allowed = parse_layers(arguments.allow, names)
    required = parse_layers(arguments.require, names)
    layout_a = read_gds(arguments.a)
    layout_b = read_gds(arguments.b)
    if layout_a.dbu != layout_b.dbu:
        fail(f"database units differ: {layout_a.dbu:g} and {layout_b.dbu:g} um")
    LAYOUTS[:] = [layout_a, layout_b]
    keys_a, keys_b = set(layer_keys(layout_a)), set(layer_keys(layout_b))
    faults = []

    # Check the layer tables
    for key in sorted(keys_a ^ keys_b):
        faults.append(f"{label(names, key)} is only in {arguments.a if key in keys_a else arguments.b}")
    for key in sorted(required):
        if key not in keys_a or key not in keys_b:
            faults.append(f"required layer {label(names, key)} is missing from one or both files")

    # Compare the common layers
    results = {}
    for result in run_layers(compare_worker, sorted(keys_a & keys_b), layer_sizes(layout_a), arguments.jobs):
        results[result["key"]] = result
        state = "changed" if result["changed"] else "unchanged"
        print(f"gds: {label(names, result['key'])} {state}, {result['a_shapes']} -> {result['b_shapes']} shapes, "
              f"{result['seconds']:.1f} s", flush=True)
    changed = [key for key in sorted(results) if results[key]["changed"]]
    for key in changed:
        if key not in allowed:
            faults.append(f"{label(names, key)} changed and is not an allowed layer")

    # Write the report
    area_unit = layout_a.dbu ** 2
    lines = [f"# generated by: scripts/gds_layers.py {' '.join(sys.argv[1:])}",
             f"a: {arguments.a}",
             f"b: {arguments.b}",
             f"top {TOP}, dbu {layout_a.dbu:g} um; a layer is changed when its digest differs ({DIGEST_METHOD})",
             f"allowed to change: {' '.join(label(names, key) for key in sorted(allowed))}",
             f"required in both: {' '.join(label(names, key) for key in sorted(required)) or 'none'}",
             "",
             "Layers",
             "\t".join(["layer", "name", "state", "a_shapes", "b_shapes", "a_polygons", "b_polygons", "a_texts",
                        "b_texts", "polygons_added", "polygons_removed", "texts_added", "texts_removed",
                        "xor_area_um2"])]
    for key in sorted(keys_a | keys_b):
        if key not in results:
            lines.append("\t".join([f"{key[0]}/{key[1]}", names.get(key, "-"), "one file only"] + ["-"] * 11))
            continue
        result = results[key]
        state = "changed" if result["changed"] else "unchanged"
        if result["changed"]:
            state += ", allowed" if key in allowed else ", NOT ALLOWED"
        elif result["a_shapes"] != result["b_shapes"]:
            state += ", drawn shapes differ"
        measures = ["-"] * 5
        if result["changed"]:
            measures = [str(result[name]) for name in ("polygons_added", "polygons_removed", "texts_added",
                                                       "texts_removed")]
            measures.append(f"{result['xor_area'] * area_unit:.6f}")
        lines.append("\t".join([f"{key[0]}/{key[1]}", names.get(key, "-"), state]
                               + [str(result[f"{side}_{name}"]) for name in ("shapes", "polygons", "texts")
                                  for side in ("a", "b")] + measures))
    lines += ["", "Changes"]
    for key in changed:
        result = results[key]
        box = result["xor_box"]
        where = f", within ({box.left * layout_a.dbu:.3f} {box.bottom * layout_a.dbu:.3f}) to " \
                f"({box.right * layout_a.dbu:.3f} {box.top * layout_a.dbu:.3f}) um" if box else ""
        lines.append(f"{label(names, key)}: {result['polygons_added']} merged polygons added, "
                     f"{result['polygons_removed']} removed, {result['texts_added']} texts added, "
                     f"{result['texts_removed']} removed, XOR {result['xor_polygons']} polygons of "
                     f"{result['xor_area'] * area_unit:.6f} um2{where}")
    if not changed:
        lines.append("none")
    lines += ["", "Required layers"]
    for key in sorted(required):
        state = "changed" if results.get(key, {}).get("changed") else "unchanged"
        if key not in results:
            state = "missing"
        lines.append(f"{label(names, key)}: {state}")
    if not required:
        lines.append("none")
    lines += ["", "Faults"] + (faults or ["none"])
    summary = (f"masks: {'FAIL' if faults else 'PASS'}, {len(results)} common layers compared, {len(changed)} "
               f"changed ({', '.join(names.get(key, f'{key[0]}/{key[1]}') for key in changed) or 'none'}), "
               f"{len(faults)} faults, {time.time() - started:.1f} s")
    lines += ["", summary]
    pathlib.Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.report).write_text("\n".join(lines) + "\n")
    for fault in faults:
        print(f"gds: {fault}", flush=True)
    print(f"gds: report in {arguments.report}", flush=True)
    print(summary, flush=True)
    sys.exit(1 if faults else 0)


parser = argparse.ArgumentParser()
parser.add_argument("--jobs", type=int, default=4)
commands = parser.add_subparsers(dest="command", required=True)
digest = commands.add_parser("digest")
digest.add_argument("gds")
digest.add_argument("--out", required=True)
digest.add_argument("--file", action="append", default=[])
digest.add_argument("--generator")
check = commands.add_parser("check")
check.add_argument("record")
check.add_argument("--gds", required=True)
check.add_argument("--file", action="append", default=[])
check.add_argument("--out")
compare = commands.add_parser("compare")
compare.add_argument("a")
compare.add_argument("b")
compare.add_argument("--allow", required=True)
compare.add_argument("--require")
compare.add_argument("--report", required=True)
arguments = parser.parse_args()
if not 1 <= arguments.jobs <= 4:
    fail("--jobs must be 1 to 4")
{"digest": command_digest, "check": command_check, "compare": command_compare}[arguments.command](
    arguments, kit_layer_names())
