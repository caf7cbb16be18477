"""The final GDS with fde and the cells below it alone."""
import sys

import klayout.db as db

source, target = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.cell("fde")
if top is None:
    sys.exit("view_gds: no cell fde")

# The merge leaves the library's unused cells beside fde as further top
# cells, which a top would take into its own layout.
unused = [cell.name for cell in layout.top_cells() if cell.name != "fde"]
options = db.SaveLayoutOptions()
options.select_cell(top.cell_index())
layout.write(target, options)
print(f"view_gds: fde written, {len(unused)} unused library cells left out")
