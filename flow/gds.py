"""rcs GDS merge"""
import os
import re
import sys

import klayout.db as db

env = os.environ
tech = db.Technology()
tech.load(env["KLAYOUT_TECH"])

# read the DEF with the layer map of the platform
options = tech.load_layout_options
options.lefdef_config.lef_files = [env["TECH_LEF"], env["SC_LEF"], env["SLVT_LEF"], env["MACRO_LEF"]]
options.lefdef_config.macro_resolution_mode = 1

# Map each layer's pin purpose to its drawing layer as well, so that every DEF pin's own shape is
# drawn as metal. Without it a pin that no wire of the block reaches has no metal under its label.
pin_metal = env.get("GDS_PIN_METAL", "")
if pin_metal not in ("", "0", "1"):
    sys.exit(f"gds: GDS_PIN_METAL is {pin_metal}, not 0 or 1")
if pin_metal == "1":
    layer_map = options.lefdef_config.layer_map
    suffix = options.lefdef_config.pins_suffix
    names = [line.split(":")[0].strip() for line in layer_map.to_string().splitlines()]
    metals = [name[:-len(suffix)] for name in names if name.endswith(suffix) and name[:-len(suffix)] in names]
    if not metals:
        sys.exit(f"gds: the layer map of {env['KLAYOUT_TECH']} has no {suffix} layer with a drawing layer")
    for name in metals:
        layer_map.mmap(db.LayerInfo(name + suffix), layer_map.logical(db.LayerInfo(name)))
    print(f"gds: DEF pin shapes drawn as metal on {' '.join(metals)}", flush=True)

layout = db.Layout()
layout.dbu = tech.dbu
print(f"gds: reading {env['FINAL_DEF']}", flush=True)
layout.read(env["FINAL_DEF"], options)
top = layout.top_cell()

# Empty the cells that LEF drew, then read their layouts from the cell libraries. Via cells
# keep what the DEF gave them.
macros = set()
for path in options.lefdef_config.lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
abstract = [cell.name for cell in layout.each_cell() if cell.name in macros]
for name in abstract:
    layout.cell(name).clear()
for path in env["CELL_GDS"].split():
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Only the macros that have no layout may stay empty.
allowed = re.compile(env["GDS_ALLOW_EMPTY"])
empty = [name for name in abstract if layout.cell(name).is_empty() and not allowed.fullmatch(name)]
left = [name for name in abstract if layout.cell(name).is_empty() and allowed.fullmatch(name)]
if empty:
    sys.exit(f"gds: cells without a layout: {' '.join(sorted(empty))}")
print(f"gds: {len(abstract)} cells, left empty as allowed: {' '.join(sorted(left)) or 'none'}")

# drop the library cells that the design does not use
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    cell.prune_cell()

layout.write(env["FINAL_GDS"])
print(f"gds: wrote {env['FINAL_GDS']} with top cell {top.name}")
