import os
import re
import sys

import klayout.db as db

# A message given to sys.exit ends the batch run with status 0, so failures exit with 1 here.
def fail(text):
    print(f"gds: {text}", file=sys.stderr)
    raise SystemExit(1)


# kit views of the masters in the DEF; def_file, gds_file and top come from -rd
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")

with open(def_file) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
macros = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\S+)", components, re.M)))

lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram, "lef", name + ".lef") for name in macros]
cells = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
cells += [os.path.join(sram, "gds", name + ".gds") for name in macros]
for path in lefs + cells:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Every path is absolute, so that no via is lost to a relative LEF path.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"the DEF has no cell {top}")

# cell abstracts give way to the kit's layouts
for cell in list(layout.each_cell()):
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells:
    layout.read(path)

# Some of the SRAM's own inner cells are empty in the kit, so only placed masters count.
empty = [layout.cell(index).name for index in top_cell.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    fail(f"{len(empty)} cells have no layout, such as {empty[0]}")

# Pin shapes go on the drawing layer too, so that wires end on metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    pins = db.Region(top_cell.shapes(index))
    missing = pins - db.Region(top_cell.shapes(drawing))
    if not missing.is_empty():
        top_cell.shapes(drawing).insert(missing)
        copied += missing.count()

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)
orphans = [cell.name for cell in merged.each_cell() if cell.name != top and cell.parent_cells() == 0]
if orphans:
    fail(f"{len(orphans)} cells are placed nowhere, such as {orphans[0]}")
merged.write(gds_file)
print(f"gds: {gds_file}, {len(macros)} macro masters, {copied} pin shapes copied to drawing")
