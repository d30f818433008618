import os
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]
lef_dir = os.path.join(platform, "lef")
top_name = "fmb"
macros = ["fakeram7_256x32", "fakeram7_128x64", "fakeram7_64x28"]

# layer map of the platform, LEFs by full path
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(lef_dir, name) for name in [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
] + [macro + ".lef" for macro in macros]]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: no cell {top_name} in {def_path}")

# Library cells are emptied of their LEF shapes and drawn from the cell
# library. The platform has no layout of the SRAM macros, so they stay empty.
libraries = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ["R", "L", "SL"]]
drawn = set(macros)
for path in libraries:
    library = db.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
for cell in layout.each_cell():
    if cell.name in drawn and cell.cell_index() != top.cell_index():
        cell.clear()
for path in libraries:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
missing = [name for name in empty if name not in macros]
print(f"gds: {result.cells()} cells, empty: {', '.join(empty) or 'none'}")
if missing:
    sys.exit(f"gds: cells without layout: {', '.join(missing)}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"gds: cells outside the top: {', '.join(orphans)}")

result.write(gds_path)
print(f"gds: wrote {gds_path}")
