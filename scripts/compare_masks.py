#!/usr/bin/env python3
# Mask comparison of a level's GDS before and after an ECO

import argparse
import collections
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal and via layers are the routing and cut layers of the kit's technology
# LEF (asap7_tech_1x_201209.lef): M1 to M9 and V0 to V8. Their GDS numbers
# and datatypes are read from the kit's KLayout technology (asap7.lyt, whose
# LEF/DEF layer map the GDS merge uses) and its layer properties (asap7.lyp),
# and every datatype that either names under these layers counts.
METAL_OR_VIA = re.compile(r"(M[1-9]|V[0-8])")
REQUIRED = [f"M{index}" for index in range(1, 10)] + [f"V{index}" for index in range(0, 9)]


def read_layer_table(tech_path):
    # Read the names of the layer properties
    # The kit's names begin with the numbers ("19   / 0     M1 drawing").
    tech = db.Technology()
    tech.load(tech_path)
    properties_path = os.path.join(os.path.dirname(os.path.abspath(tech_path)), tech.layer_properties_file)
    table = {}
    for node in ElementTree.parse(properties_path).getroot().iter("properties"):
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", (node.findtext("name") or "").strip())
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (node.findtext("source") or "").strip())
        if name and match:
            table[(int(match.group(1)), int(match.group(2)))] = name

    # Add the LEF/DEF map's names where the properties have none
    options = tech.load_layout_options
    config = options.lefdef_config
    mapping = config.layer_map.to_string()
    conflicts = []
    for line in mapping.splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if not match:
            continue
        key = (int(match.group(2)), int(match.group(3)))
        base = match.group(1).split(".")[0]
        if key not in table:
            table[key] = f"{match.group(1)} (LEF/DEF)"
        elif METAL_OR_VIA.fullmatch(base) and table[key].split()[0] != base:
            conflicts.append(f"{key[0]}/{key[1]} is {match.group(1)} in the LEF/DEF map "
                             f"and {table[key]} in the properties")
    return table, properties_path, conflicts


def read_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"compare: ERROR cannot read {path}: {error}")
        return None, None
    top = layout.cell(top_name)
    if top is None:
        print(f"compare: ERROR {path} has no cell {top_name}")
        return None, None
    return layout, top


def text_counts(top, layer):
    if layer is None:
        return collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    texts = db.Texts(shapes)
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of a level layer by layer; "
                                     "only metal and via layers may differ.")
    parser.add_argument("--before", required=True, help="GDS before the change")
    parser.add_argument("--after", required=True, help="GDS after the change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()

    # Load the layer table and see that it names the whole metal stack
    try:
        table, properties_path, conflicts = read_layer_table(args.tech)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        print(f"compare: ERROR cannot read the layer table of {args.tech}: {error}")
        return 1
    for conflict in conflicts:
        print(f"compare: ERROR {conflict}")
    names = set(table.values())
    missing = [name for name in REQUIRED if f"{name} drawing" not in names]
    if missing:
        print(f"compare: ERROR {properties_path} has no drawing layer for {' '.join(missing)}")
    if conflicts or missing:
        return 1
    allowed = {key for key, name in table.items() if METAL_OR_VIA.fullmatch(name.split()[0].split(".")[0])}
    print(f"compare: layers from {args.tech} and {properties_path}")
    print("compare: metal and via layers " + " ".join(f"{key[0]}/{key[1]}" for key in sorted(allowed)))

    # Read both layouts
    before, before_top = read_top(args.before, args.top)
    after, after_top = read_top(args.after, args.top)
    if before is None or after is None:
        return 1
    if before.dbu != after.dbu:
        print(f"compare: ERROR database units differ ({before.dbu} and {after.dbu} um)")
        return 1
    print(f"compare: read {args.before} and {args.after} in {time.time() - start:.1f} s")

    # XOR each layer in deep mode, and compare its labels
    # The deep store keeps the cell tree, so that the banks and the cells
    # are not flattened. Labels make no mask but are compared as text and
    # position on their own layer/datatype, and a changed label fails on any
    # layer other than metal and via, since only a moved cell moves one
    # there. Shape properties (the DEF reader's net and instance names) are
    # ignored, so that a renamed net alone is no difference.
    store = db.DeepShapeStore()
    store.threads = args.threads
    keys = set()
    for layout in (before, after):
        infos = (layout.get_info(index) for index in layout.layer_indexes())
        keys.update((info.layer, info.datatype) for info in infos)
    differing = []
    print(f"{'layer':>8}  {'name':<24} {'result':<8} {'xor polygons':>12} {'xor area um2':>14} {'labels':>14} "
          f"{'s':>6}")
    for key in sorted(keys):
        begin = time.time()
        info = db.LayerInfo(*key)
        name = table.get(key, "not in the kit's table")
        before_layer = before.find_layer(info)
        after_layer = after.find_layer(info)
        before_region = db.Region()
        after_region = db.Region()
        if before_layer is not None:
            before_region = db.Region(before_top.begin_shapes_rec(before_layer), store)
        if after_layer is not None:
            after_region = db.Region(after_top.begin_shapes_rec(after_layer), store)
        xor = before_region ^ after_region
        polygons = xor.count()
        area = xor.area() * before.dbu * before.dbu
        before_texts = text_counts(before_top, before_layer)
        after_texts = text_counts(after_top, after_layer)
        labels = "-"
        label_changes = 0
        if before_texts or after_texts:
            removed = sum((before_texts - after_texts).values())
            added = sum((after_texts - before_texts).values())
            label_changes = removed + added
            labels = f"-{removed} +{added}" if label_changes else "same"
        result = "differs" if polygons or label_changes else "same"
        print(f"{key[0]:>4}/{key[1]:<3}  {name:<24} {result:<8} {polygons:>12} {area:>14.4f} {labels:>14} "
              f"{time.time() - begin:>6.1f}", flush=True)
        if result == "differs":
            differing.append((key, name))

    # Sum up
    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"compare: {time.time() - start:.1f} s, peak memory {usage:.0f} MB")
    listed = ", ".join(f"{key[0]}/{key[1]} ({name})" for key, name in differing)
    print(f"compare: layers that differ: {listed}" if differing else "compare: no layer differs")
    failures = [(key, name) for key, name in differing if key not in allowed]
    for key, name in failures:
        print(f"FAIL {key[0]}/{key[1]} ({name}) differs and is not a metal or via layer")
    if failures:
        print(f"compare: FAIL, {len(failures)} layers other than metal and via differ")
        return 1
    print("compare: PASS, only metal and via layers differ" if differing else "compare: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
