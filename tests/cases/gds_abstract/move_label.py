"""A pin label of the GDS moved"""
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
    name = edit["label"]
    dx, dy = (round(value / layout.dbu) for value in edit["offset"])

    # move every text of that name in the top cell
    moved = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            if shape.text.string == name:
                shape.text = shape.text.moved(dx, dy)
                moved += 1
    if not moved:
        raise SystemExit(f"label {name} not found")
    layout.write(bad)
    print(f"moved {moved} label {name} by {edit['offset']} um")


if __name__ == "__main__":
    main()
