"""Picture of a small window of a GDS, for run records.

Draws the chosen metal and via layers of a window (in um) with KLayout's
layout view, headless, and writes a PNG. It measures nothing.

usage: $PYTHON_EXE scripts/gds_zoom.py GDS X0 Y0 X1 Y1 OUT.png [LAYER ...]
LAYER is NAME=GDS_LAYER/DATATYPE:#RRGGBB; the default draws M4, V4, M5 and M7.
"""
import sys

import klayout.db as db
import klayout.lay as lay

DEFAULT = ["M4=40/0:#d04040", "V4=45/0:#202020", "M5=50/0:#40a040", "M7=70/0:#4060d0"]


def main(argv):
    if len(argv) < 7:
        sys.exit(__doc__)
    gds, box, out = argv[1], [float(value) for value in argv[2:6]], argv[6]
    layers = argv[7:] or DEFAULT
    view = lay.LayoutView()
    view.load_layout(gds, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.clear_layers()
    for spec in layers:
        try:
            name, rest = spec.split("=")
            source, colour = rest.split(":")
            number, datatype = (int(part) for part in source.split("/"))
        except ValueError:
            sys.exit(f"gds_zoom: unread layer '{spec}'")
        node = lay.LayerProperties()
        node.source = f"{number}/{datatype}@1"
        node.name = name
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int(colour[1:], 16)
        # cuts and M4 solid, the upper metals as outlines so that M4 shows beneath
        node.dither_pattern = 0 if name in ("M4", "V4") else 1
        node.width = 2
        view.insert_layer(view.end_layers(), node)
    view.zoom_box(db.DBox(*box))
    width = 640
    height = int(width * (box[3] - box[1]) / (box[2] - box[0]))
    view.save_image(out, width, height)
    print(f"gds_zoom: {out} shows {box} of {gds}")


if __name__ == "__main__":
    main(sys.argv)
