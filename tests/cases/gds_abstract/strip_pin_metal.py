"""Drawn metal taken from under a pin of the GDS"""
import json
import sys
from pathlib import Path

import klayout.db as db


def main():
    good, bad, case = sys.argv[1:4]
    edit = json.loads(Path(case).read_text())
    layout = db.Layout()
    layout.read(good)
    top = layout.top_cell()
    name = edit["pin"]
    index = layout.find_layer(*edit["layer"])
    if index is None:
        raise SystemExit(f"no layer {edit['layer']} in {good}")

    # find the pin's labels
    points = [db.Box(shape.text.x, shape.text.y, shape.text.x, shape.text.y)
              for layer in layout.layer_indexes() for shape in top.shapes(layer).each(db.Shapes.STexts)
              if shape.text.string == name]
    if not points:
        raise SystemExit(f"label {name} not found")

    # delete the top cell's shapes on that layer under each label
    deleted = 0
    for point in points:
        shapes = list(top.shapes(index).each_touching(point))
        for shape in shapes:
            top.shapes(index).erase(shape)
        deleted += len(shapes)

    # Refuse a pin whose label still lies on a via cell's metal, since only top cell shapes go.
    left = [point for point in points if not top.begin_shapes_rec_touching(index, point).at_end()]
    if not deleted or left:
        raise SystemExit(f"{deleted} shapes deleted under {name}, metal still under {len(left)} labels")
    layout.write(bad)
    print(f"deleted {deleted} shapes of layer {edit['layer']} under {len(points)} labels of {name}")


if __name__ == "__main__":
    main()
