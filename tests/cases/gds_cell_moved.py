import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Copy a GDS file with one standard-cell instance moved.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--instance", help="instance name; by default the logic cell nearest the middle of the top")
parser.add_argument("--shift", type=float, default=0.054, help="move to the right in um, one site by default")
options = parser.parse_args()

layout = db.Layout()
layout.read(options.source)
top = layout.top_cell()

# logic cells of the library
# Fill, decoupling and tap cells are left alone, and so are the via cells
# and macros, which have no suffix of the library.
library_cell = re.compile(r"_ASAP7_75t_(R|L|SL)$")
no_logic = ("FILLER", "DECAP", "TAPCELL")
middle = top.bbox().center()
chosen, chosen_distance = None, None
for instance in top.each_inst():
    cell_name = layout.cell(instance.cell_index).name
    if not library_cell.search(cell_name) or cell_name.startswith(no_logic):
        continue
    name = instance.property(1)
    if options.instance is not None:
        if name == options.instance:
            chosen = instance
            break
        continue
    distance = instance.bbox().center().distance(middle)
    if chosen is None or distance < chosen_distance:
        chosen, chosen_distance = instance, distance

if chosen is None:
    wanted = f"logic cell {options.instance}" if options.instance else "logic cell"
    sys.exit(f"cell moved: no {wanted} in {options.source}")

before = chosen.dtrans.disp
chosen.transform(db.DTrans(options.shift, 0))
after = chosen.dtrans.disp
print(f"cell moved: {chosen.property(1)} ({layout.cell(chosen.cell_index).name}) "
      f"from {before.x:.3f},{before.y:.3f} to {after.x:.3f},{after.y:.3f} um")

layout.write(options.target)
print(f"cell moved: wrote {options.target}")
