#!/usr/bin/env python3
# GDS merge of a routed level, with its hardened blocks' own layouts

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' and hardened blocks' layouts.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, in that order")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts to merge")
    parser.add_argument("--block", action="append", default=[], help="NAME=GDS of a hardened block placed in the DEF")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
    parser.add_argument("--out", required=True, help="GDS to write")
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths
    # The technology file names its LEF relative to the DEF's folder, and a
    # missing LEF would drop the vias with a warning only.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        print(f"merge: no cell {args.top} in {args.def_file}")
        return 1

    # Empty every cell but the top and the vias, then fill them from the layouts
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
            continue
        cell.clear()
    for path in args.gds:
        print(f"merge: reading {path}")
        layout.read(path)

    # Put each block's own layout in place of its abstract
    # The block's GDS holds the kit's cells too. Cells that exist already are
    # kept as they are, so that no cell gets its shapes twice.
    errors = 0
    for entry in args.block:
        name, path = entry.split("=", 1)
        abstract = layout.cell(name)
        if abstract is None:
            print(f"merge: ERROR no instance of block {name} in {args.def_file}")
            errors += 1
            continue
        abstract.name = f"{name}_abstract"
        block_options = db.LoadLayoutOptions()
        block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
        print(f"merge: reading {path} for {name}")
        layout.read(path, block_options)
        block = layout.cell(name)
        if block is None or block.is_empty():
            print(f"merge: ERROR {path} has no cell {name}")
            errors += 1
            abstract.name = name
            continue
        placed = 0
        for inst in list(top.each_inst()):
            if inst.cell_index == abstract.cell_index():
                inst.cell_index = block.cell_index()
                placed += 1
        layout.delete_cell(abstract.cell_index())
        if placed == 0:
            print(f"merge: ERROR no instance of block {name} under {args.top}")
            errors += 1
            continue
        print(f"merge: {placed} instances of {name} take its layout")

    # Keep only the top's tree
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # Check that every cell has a layout, unless it may stay empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    for name in empty:
        if allowed is not None and allowed.fullmatch(name):
            print(f"merge: {name} has no layout and stays empty")
        else:
            print(f"merge: ERROR {name} has no layout")
            errors += 1
    for cell in merged.each_cell():
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"merge: ERROR {cell.name} is not placed under {args.top}")
            errors += 1
        if re.search(r"\$\d+$", cell.name):
            print(f"merge: ERROR {cell.name} is a renamed copy")
            errors += 1

    # Write without a date, so that equal layouts give equal files
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(args.out, save)
    print(f"merge: {merged.cells()} cells, {len(empty)} empty, written to {args.out}")
    if errors:
        print(f"merge: {errors} errors")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
