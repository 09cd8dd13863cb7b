"""rcs GDS against the abstract"""
import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

import klayout.db as db

TOP = "rcs"


class Checker:
    def __init__(self):
        self.failed = []

    def check(self, name, ok, detail):
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if not ok and name not in self.failed:
            self.failed.append(name)

    def finish(self):
        if self.failed:
            print(f"failed: {', '.join(self.failed)}")
            return 1
        print("gds abstract check: passed")
        return 0


def brief(items, count=4):
    shown = list(items[:count])
    if len(items) > count:
        shown.append(f"and {len(items) - count} more")
    return ", ".join(shown)


def layer_map(technology):
    """GDS layer and datatype of each name in the LEF/DEF layer map of the KLayout technology."""
    root = ElementTree.parse(technology).getroot()
    text = root.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        raise ValueError(f"{technology} has no LEF/DEF layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in entries}


def read_abstract(path):
    """Macro, size, origin, foreign cell and pin shapes of a LEF abstract, in microns."""
    macro = None
    pins = {}
    pin = layer = None
    section = ""
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise ValueError(f"{path}:{number}: a second macro, {words[1]}")
            macro = {"name": words[1], "size": None, "origin": (0.0, 0.0), "foreign": None}
        elif macro is None:
            continue
        elif section == "OBS":
            if keyword == "END":
                section = ""
        elif pin is not None:
            if keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                if layer is None:
                    raise ValueError(f"{path}:{number}: a pin shape without a layer")
                values = [float(value) for value in words[1:5]]
                pins[pin]["shapes"].append((layer, tuple(values)))
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword in ("POLYGON", "VIA", "PATH"):
                raise ValueError(f"{path}:{number}: pin {pin} has a {keyword}, which this check does not read")
            elif keyword not in ("DIRECTION", "SHAPE", "PORT", "END", "CLASS", "MUSTJOIN", "ANTENNAGATEAREA",
                                 "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                                 "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXCUTCAR",
                                 "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXSIDEAREACAR"):
                raise ValueError(f"{path}:{number}: unparsed line in pin {pin}: {line.strip()}")
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            macro["origin"] = (float(words[1]), float(words[2]))
        elif keyword == "FOREIGN":
            offset = (float(words[2]), float(words[3])) if len(words) > 4 else (0.0, 0.0)
            macro["foreign"] = (words[1], offset)
        elif keyword == "PIN":
            pin = words[1]
            layer = None
            if pin in pins:
                raise ValueError(f"{path}:{number}: pin {pin} given twice")
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
            break
    if macro is None or macro["size"] is None:
        raise ValueError(f"{path} has no macro with a SIZE")
    macro["pins"] = pins
    return macro


def read_known(path):
    """Title and pin names of a list of known unbacked pins: a title line, then one pin a line."""
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].strip():
        raise ValueError(f"{path} has no title line")
    names = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if not words:
            continue
        if len(words) > 1:
            raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
        if words[0] in names:
            raise ValueError(f"{path}:{number}: pin {words[0]} listed twice")
        names.append(words[0])
    return lines[0].strip(), names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--known-unbacked", metavar="FILE",
                        help="pins known to have no drawn metal under them, a title line and one pin a line")
    args = parser.parse_args()

    checker = Checker()
    views = Path(os.environ["VIEWS_DIR"])
    gds_path = views / "final.gds"
    lef_path = views / "rcs.lef"
    technology = os.environ["KLAYOUT_TECH"]
    inputs = [gds_path, lef_path, Path(technology)]
    if args.known_unbacked is not None:
        inputs.append(Path(args.known_unbacked))
    missing = [str(path) for path in inputs if not path.is_file()]
    checker.check("inputs", not missing, f"missing {', '.join(missing)}" if missing else f"GDS {gds_path}")
    if missing:
        return checker.finish()

    # layer map and abstract
    layers = layer_map(technology)
    print(f"gds abstract check: layer map of {technology}, {len(layers)} names", flush=True)
    print(f"gds abstract check: reading {lef_path}", flush=True)
    macro = read_abstract(lef_path)
    pins = macro["pins"]
    print(f"gds abstract check: macro {macro['name']}, {len(pins)} pins", flush=True)
    unmapped = sorted({layer for pin in pins.values() for layer, _ in pin["shapes"]
                       if not {layer, f"{layer}.PIN", f"{layer}.LABEL"} <= layers.keys()})
    checker.check("layer map", not unmapped, f"no drawing, pin or label layer for {', '.join(unmapped)}"
                  if unmapped else "drawing, pin and label layers for every pin layer")

    # GDS, in its own units
    print(f"gds abstract check: reading {gds_path}", flush=True)
    layout = db.Layout()
    layout.read(str(gds_path))
    dbu = layout.dbu

    def units(value):
        return round(value / dbu)

    def microns(value):
        return f"{value * dbu:.3f}"

    def box_text(box):
        return f"({microns(box.left)} {microns(box.bottom)}) ({microns(box.right)} {microns(box.top)})"

    def find_layer(name):
        return layout.find_layer(*layers[name])

    # top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    foreign_name, foreign_offset = macro["foreign"] or (macro["name"], (0.0, 0.0))
    checker.check("top cell", tops == [foreign_name] and macro["name"] == TOP,
                  f"top cells {', '.join(tops)}; abstract macro {macro['name']}, foreign cell {foreign_name}")
    if foreign_name not in tops:
        return checker.finish()
    top = layout.cell(foreign_name)

    # The abstract's outline runs from -ORIGIN to SIZE - ORIGIN in its own coordinates, and the
    # foreign cell's origin lies at the FOREIGN offset.
    width, height = macro["size"]
    origin_x, origin_y = macro["origin"]
    shift_x, shift_y = foreign_offset
    expected = db.Box(units(-origin_x - shift_x), units(-origin_y - shift_y),
                      units(width - origin_x - shift_x), units(height - origin_y - shift_y))
    outline_layer = find_layer("DIEAREA") if "DIEAREA" in layers else None
    outlines = [shape.bbox() for shape in top.shapes(outline_layer).each()] if outline_layer is not None else []
    drawn = top.bbox()
    problems = []
    if len(outlines) != 1:
        problems.append(f"{len(outlines)} shapes on the outline layer {layers.get('DIEAREA')}")
    elif outlines[0] != expected:
        problems.append(f"outline {box_text(outlines[0])}")
    if drawn != expected:
        problems.append(f"layout spans {box_text(drawn)}")
    checker.check("outline", not problems, "; ".join(problems) + f", abstract {box_text(expected)}" if problems else
                  f"outline and layout span {box_text(expected)}, as the abstract's SIZE and ORIGIN give")

    # pin shapes on the pin purpose of their layer
    gds_pins = defaultdict(list)
    pin_layers = sorted({layer for pin in pins.values() for layer, _ in pin["shapes"]})
    for layer in pin_layers:
        index = find_layer(f"{layer}.PIN")
        if index is None:
            continue
        for shape in top.shapes(index).each():
            gds_pins[layer].append(shape.bbox())
    wanted = {}
    for name, pin in pins.items():
        for layer, rect in pin["shapes"]:
            box = db.Box(*[units(value - offset) for value, offset in zip(rect, (shift_x, shift_y) * 2)])
            wanted[(layer, box.left, box.bottom, box.right, box.top)] = name
    found = {(layer, box.left, box.bottom, box.right, box.top) for layer, boxes in gds_pins.items() for box in boxes}
    absent = sorted({f"{wanted[key]} on {key[0]}" for key in wanted.keys() - found})
    extra = sorted(f"{key[0]} {box_text(db.Box(*key[1:]))}" for key in found - wanted.keys())
    problems = []
    if absent:
        problems.append(f"pin shapes missing from the GDS: {brief(absent)}")
    if extra:
        problems.append(f"pin shapes in the GDS that the abstract lacks: {brief(extra)}")
    checker.check("pin shapes", not problems, "; ".join(problems) if problems else
                  f"{len(wanted)} pin shapes of the abstract on the pin layers, and no others")

    # Take the labels from the label and the pin purpose of each pin layer. Each must lie on a
    # shape of its own pin on that layer, and every pin must have one.
    labels = defaultdict(list)
    for layer in pin_layers:
        for purpose in ("LABEL", "PIN"):
            index = find_layer(f"{layer}.{purpose}")
            if index is None:
                continue
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                labels[text.string].append((layer, text.x, text.y))
    unlabelled = sorted(name for name in pins if name not in labels)
    stray = sorted(name for name in labels if name not in pins)
    astray = []
    for name, places in sorted(labels.items()):
        if name not in pins:
            continue
        for layer, x, y in places:
            point = db.Point(x, y)
            lef_shapes = [db.Box(*[units(value - offset) for value, offset in zip(rect, (shift_x, shift_y) * 2)])
                          for shape_layer, rect in pins[name]["shapes"] if shape_layer == layer]
            on_lef = any(box.contains(point) for box in lef_shapes)
            on_gds = any(box.contains(point) and box in lef_shapes for box in gds_pins[layer])
            if not (on_lef and on_gds):
                astray.append(f"{name} at ({microns(x)} {microns(y)}) on {layer}")
    problems = []
    if unlabelled:
        problems.append(f"pins without a label: {brief(unlabelled)}")
    if astray:
        problems.append(f"labels off their pin: {brief(astray)}")
    if stray:
        problems.append(f"labels of no pin: {brief(stray)}")
    count = sum(len(places) for places in labels.values())
    checker.check("labels", not problems, "; ".join(problems) if problems else
                  f"{count} labels, each on a shape of its own pin, for all {len(pins)} pins")

    # Each pin shape must lie wholly on drawn metal of its layer, which a top's wire lands on. The
    # pin purpose alone is not metal.
    unbacked = []
    for name, pin in sorted(pins.items()):
        for layer, rect in pin["shapes"]:
            box = db.Box(*[units(value - offset) for value, offset in zip(rect, (shift_x, shift_y) * 2)])
            index = find_layer(layer)
            metal = db.Region(top.begin_shapes_rec_touching(index, box)) if index is not None else db.Region()
            if not (db.Region(box) - metal).is_empty():
                unbacked.append(name)
                break
    print(f"gds abstract check: {len(unbacked)} pins with a shape not wholly on drawn metal", flush=True)

    # Pins of a known list may lack the metal, and each listed pin must still lack it, so that
    # the list is dropped once the GDS is mended.
    known = []
    if args.known_unbacked is not None:
        title, known = read_known(args.known_unbacked)
        print(f"gds abstract check: known unbacked pins from {args.known_unbacked}: {title}", flush=True)
        strange = [name for name in known if name not in pins]
        backed = [name for name in known if name in pins and name not in unbacked]
        problems = []
        if strange:
            problems.append(f"listed names of no pin: {brief(strange)}")
        if backed:
            problems.append(f"listed pins with drawn metal under them: {brief(backed)}")
        checker.check("known unbacked pins", bool(known) and not problems, "; ".join(problems) if problems else
                      f"{len(known)} listed pins, each still without drawn metal under it"
                      if known else f"{args.known_unbacked} lists no pin")
    listed = [name for name in known if name in unbacked]
    if listed:
        print(f"     known fault, listed in {args.known_unbacked}: {len(listed)} pins without drawn metal "
              f"under them: {', '.join(listed)}")

    # every other pin on drawn metal
    bare = [name for name in unbacked if name not in known]
    shapes = sum(len(pin["shapes"]) for pin in pins.values())
    if bare:
        detail = f"pins with a shape not wholly on drawn metal of its layer: {brief(bare, 6)}"
    elif listed:
        detail = f"every pin shape on drawn metal of its layer but those of the {len(listed)} listed pins"
    else:
        detail = f"all {shapes} pin shapes of the {len(pins)} pins wholly on drawn metal of their layer"
    checker.check("pin metal", not bare, detail)

    return checker.finish()


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL run: {type(error).__name__}: {error}")
        print("failed: run")
        status = 1
    sys.exit(status)
