"""Picture of a window of a GDS, with the drawn and fill shapes of the chosen layers."""

import argparse
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Metal layers of the kit as layer number, name and colour; drawing is datatype 0 and fill 22
METALS = {"Metal1": (8, 0x4080ff), "Metal2": (10, 0x30c030), "Metal3": (30, 0xe04040),
          "Metal4": (50, 0xe0a020), "Metal5": (67, 0xb050e0), "TopMetal1": (126, 0x40c0c0)}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draws a window of a GDS with its wires and fill.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="window in um")
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3"], choices=sorted(METALS))
    parser.add_argument("--width", type=int, default=1600)
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    view = lay.LayoutView()
    view.load_layout(str(arguments.gds), True)
    view.clear_layers()
    for name in arguments.layers:
        number, colour = METALS[name]
        for datatype, pattern in ((0, 0), (22, 5)):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/{datatype}@1"
            properties.name = f"{name} {'fill' if datatype else 'drawing'}"
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = pattern
            view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#000000")
    view.max_hier()
    x0, y0, x1, y1 = arguments.area
    view.zoom_box(db.DBox(x0, y0, x1, y1))
    height = int(round(arguments.width * (y1 - y0) / (x1 - x0)))
    view.save_image(str(arguments.png), arguments.width, height)


if __name__ == "__main__":
    main()
