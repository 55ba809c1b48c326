import sys

import klayout.db as db

source, damaged = sys.argv[1:3]
layout = db.Layout()
layout.read(source)

# A standard cell keeps its definition but loses its shapes, as an abstract-only SRAM has none.
cell = layout.cell("AND2x2_ASAP7_75t_R")
cell.clear_shapes()
layout.write(damaged)
