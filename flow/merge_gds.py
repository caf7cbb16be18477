"""Stream the final DEF with the cells' and macros' layouts into one GDS."""
import os
import sys

import klayout.db as db

definition, target, *layouts = sys.argv[1:]
platform = os.environ["PLATFORM_DIR"]

# The platform's reader settings, so that every layer, pin and label lands on
# the kit's GDS numbers. The map file and LEFs are given by full path, since
# the technology would look for them beside the DEF.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"], *os.environ["MACRO_LEFS"].split()]
config.read_lef_with_def = False

# Cells and macros come in as empty cells, filled from their own layouts
layout = db.Layout()
layout.read(definition, options)
for path in layouts:
    layout.read(path)

top = [cell for cell in layout.top_cells() if cell.name == "fde"]
if len(top) != 1:
    sys.exit("merge_gds: no single top cell fde")
placed = {layout.cell(index) for index in top[0].each_child_cell()}
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    sys.exit("merge_gds: no layout for " + ", ".join(sorted(empty)[:5]))
layout.write(target)
