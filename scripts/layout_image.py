#!/usr/bin/env python3
# Layout picture of a block

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# Layers drawn, with colours: the boundary and M2 to M7
# The supply mesh on M8 and M9 would hide the rest.
LAYERS = [
    ((235, 0), 0x606060),
    ((20, 0), 0x4060ff),
    ((30, 0), 0x40c040),
    ((40, 0), 0xe0c000),
    ((50, 0), 0xff8000),
    ((60, 0), 0xc040c0),
    ((70, 0), 0x00c0c0),
]


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS as a small PNG picture.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=400)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"layout_image: no cell {args.top} in {args.gds}")
        return 1
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    print(f"layout_image: {args.top} {box.width():.1f} x {box.height():.1f} um, {args.width} x {height} pixels")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(args.gds, True)
    view.active_cellview().cell_name = args.top
    view.clear_layers()
    for (layer, datatype), colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        props.transparent = True
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"layout_image: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
