"""A small picture of M2, V2 and M3 round one place of a streamed layout.

Usage: $PYTHON_EXE scripts/layout_zoom.py LAYOUT.gds X_UM Y_UM HALF_WIDTH_UM OUT.png [TITLE]

Draws M2 (blue), V2 (black) and M3 (red, hatched) of the whole hierarchy in a square of
2 x HALF_WIDTH_UM round (X_UM, Y_UM), 480 pixels wide, with a white background.
"""

import sys

import klayout.db as db
import klayout.lay as lay

LAYERS = [(20, "M2", 0x4060ff), (30, "M3", 0xff3030), (25, "V2", 0x000000)]


def main(argv):
    if len(argv) not in (6, 7):
        print(__doc__)
        return 2
    gds, x, y, half, out = argv[1], float(argv[2]), float(argv[3]), float(argv[4]), argv[5]
    view = lay.LayoutView()
    view.load_layout(gds, True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for number, name, colour in LAYERS:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.name = name
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if name != "M3" else 5
        props.transparent = name == "M3"
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_box(db.DBox(x - half, y - half, x + half, y + half))
    view.save_image(out, 480, 480)
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
