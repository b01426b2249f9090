"""GDS of the block: the final DEF with the kit's cell layouts, streamed with the platform's layer map."""

import argparse
import re
import sys

import klayout.db as db

# metal layers of the platform's map, drawn on datatype 0 and pins on 251
METALS = {"M1": 19, "M2": 20} | {f"M{n}": 10 * n for n in range(3, 10)}
DRAWN, PIN = 0, 251

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology (.lyt), for its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
parser.add_argument("--allow-empty", default="", help="cells that may stay without layout, a regular expression")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.def_file}: no cell {arguments.top}")

# The cells come in from the DEF as their LEF abstracts. Those are emptied so
# that the kit's layouts fill them; the vias that the DEF made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in arguments.gds:
    layout.read(path)

# the block's own tree, without the kit's other cells
stream = db.Layout()
stream.dbu = layout.dbu
block = stream.create_cell(arguments.top)
block.copy_tree(top)

problems = []
allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty())
for name in empty:
    if allowed and allowed.fullmatch(name):
        print(f"no layout for {name}, which may stay empty")
    else:
        problems.append(f"no layout for {name}")
for cell in stream.each_cell():
    if cell.cell_index() != block.cell_index() and cell.parent_cells() == 0:
        problems.append(f"cell {cell.name} is placed nowhere")

# The deck reads metal on datatype 0 only, so the block's pins, which the DEF
# gives on datatype 251 alone, are drawn there too.
copied = 0
for layer in METALS.values():
    pins = stream.find_layer(layer, PIN)
    if pins is None:
        continue
    shapes = block.shapes(pins)
    copied += shapes.size()
    block.shapes(stream.layer(layer, DRAWN)).insert(shapes)
print(f"{copied} pin shapes copied to datatype {DRAWN}")

if problems:
    for problem in problems:
        print(f"error: {problem}")
    sys.exit(1)

save = db.SaveLayoutOptions()
save.format = "GDS2"
stream.write(arguments.out, save)
print(f"wrote {arguments.out}: {sum(1 for _ in stream.each_cell())} cells")
