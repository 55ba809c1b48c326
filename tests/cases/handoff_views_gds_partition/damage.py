import sys

import klayout.db as db

source, damaged = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

# The partition's cell stays referenced but loses its definition, and the cells that only it used
# go with it.
layout.cell("aec_shared").clear()
layout.cell("aec_shared").ghost_cell = True
for cell in list(layout.top_cells()):
    if cell.name != "aec_top":
        cell.prune_cell()
layout.write(damaged)
