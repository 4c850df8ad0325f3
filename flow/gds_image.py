"""Routed layout picture from the final GDS

Run with a Python that has the klayout module:
    python flow/gds_image.py GDS PNG [--lyp LAYER_PROPERTIES] [--width PIXELS]

It draws the top cell with the platform's layer properties, all hierarchy
levels, and fails when the GDS has no top cell or the picture is not written.
"""

import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/KLayout/asap7.lyp"))
    parser.add_argument("--width", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.gds, args.lyp):
        if not os.path.isfile(path):
            sys.exit(f"gds image: {path} not found")
    print(f"gds image: reading {args.gds}", flush=True)
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds image: expected one top cell, found {len(tops)}")
    view.load_layer_props(args.lyp)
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
