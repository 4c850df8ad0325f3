"""Routed layout picture from the final GDS

Run with a Python that has the klayout module:
    python flow/gds_image.py GDS PNG [--width PIXELS]

It draws the routing layers M2 to M7 of the top cell, each in one solid
colour, M7 on top, and the power layers M8 and M9 as outlines, over all
hierarchy levels. It fails when the GDS has no single top cell or the
picture is not written.
"""

import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay


# ASAP7 GDS layer numbers, bottom to top; the power layers as outlines
LAYERS = [
    ("M2", 20, 0x4f7fd0, True),
    ("M3", 30, 0x3fae6a, True),
    ("M4", 40, 0xe0a030, True),
    ("M5", 50, 0xc04a9a, True),
    ("M6", 60, 0x30b0c0, True),
    ("M7", 70, 0xd04040, True),
    ("M8", 80, 0x808080, False),
    ("M9", 90, 0x404040, False),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        sys.exit(f"gds image: {args.gds} not found")
    print(f"gds image: reading {args.gds}", flush=True)
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds image: expected one top cell, found {len(tops)}")
    view.clear_layers()
    for name, number, colour, solid in LAYERS:
        props = klay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if solid else 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = tops[0].dbbox()
    height = int(args.width * box.height() / box.width())
    print(f"gds image: top cell {tops[0].name}, {box.width():.2f} x {box.height():.2f} um, "
          f"{args.width} x {height} pixels", flush=True)
    view.save_image(args.png, args.width, height)
    if not os.path.isfile(args.png) or os.path.getsize(args.png) == 0:
        sys.exit(f"gds image: {args.png} was not written")
    print(f"gds image: wrote {args.png}")


if __name__ == "__main__":
    main()
