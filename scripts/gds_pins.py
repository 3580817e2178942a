#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def arguments():
    parser = argparse.ArgumentParser(description="List the top cells, outline, pin labels and pin shapes of a GDS.")
    parser.add_argument("gds")
    parser.add_argument("--tech", required=True, help="KLayout technology file whose layer map names the layers")
    return parser.parse_args()


# layer map entries such as 'M5.LABEL : 50/2'
def layer_names(tech):
    with open(tech) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'(\w+(?:\.\w+)?)\s*:\s*(\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        sys.exit(f"gds_pins: no layer map in {tech}")
    return names


def main():
    options = arguments()
    names = layer_names(options.tech)
    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    print("top " + " ".join(cell.name for cell in tops))
    if len(tops) != 1:
        return
    top = tops[0]
    box = top.dbbox()
    print(f"bbox {box.left:.4f} {box.bottom:.4f} {box.right:.4f} {box.top:.4f}")

    # labels and pin shapes of the top cell alone, since the cells below carry their own pin names
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name is None or "." not in name:
            continue
        layer, purpose = name.split(".")
        shapes = top.shapes(index)
        if purpose == "LABEL":
            for shape in shapes.each(db.Shapes.STexts):
                text = shape.dtext
                print(f"label {layer} {text.string} {text.x:.4f} {text.y:.4f}")
        elif purpose == "PIN":
            for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons):
                pin = shape.dbbox()
                print(f"pin {layer} {pin.left:.4f} {pin.bottom:.4f} {pin.right:.4f} {pin.top:.4f}")


if __name__ == "__main__":
    main()
