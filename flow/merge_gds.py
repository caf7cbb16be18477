"""Stream the final DEF with the cells' and macros' layouts into one GDS."""
import os
import sys

import klayout.db as db

definition, target, *layouts = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
config.macro_resolution_mode = 1
config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
for path in layouts:
    layout.read(path)

top = [cell for cell in layout.top_cells() if cell.name == "fde"]
if len(top) != 1:
    sys.exit("merge_gds: no single top cell fde")
layout.write(target)
