import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", action="append", default=[], help="top cell=file")
parser.add_argument("--records", required=True)
args = parser.parse_args()

records = open(args.records, "w")


def record(*fields):
    records.write("\t".join(str(field) for field in fields) + "\n")


misses = 0
for view in args.gds:
    name, path = view.split("=", 1)
    label = f"gds/{os.path.basename(path)}"
    if not os.path.isfile(path):
        print(f"FAIL {label}: missing file {path}")
        misses += 1
        continue
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [name]:
        print(f"FAIL {label}: top cells {', '.join(tops) or 'none'}, not {name} alone")
        misses += 1
        continue

    # Placements of each cell in the flattened layout, parents before children.
    top = layout.cell(name)
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + count * instance.cell_inst.size()

    shapes = {index: sum(layout.cell(index).shapes(layer).size() for layer in layout.layer_indexes())
              for index in placed}
    record("gds", name, path, len(placed), layout.cells(), f"{top.dbbox().width():.3f}",
           f"{top.dbbox().height():.3f}")
    for index, count in sorted(placed.items(), key=lambda item: layout.cell(item[0]).name):
        cell = layout.cell(index)
        state = "ghost" if cell.is_ghost_cell() else "empty" if cell.is_empty() or cell.bbox().empty() else "drawn"
        record("cell", name, path, cell.name, count, state, shapes[index], cell.child_cells())
    print(f"PASS {label}: read, top cell {name}, {len(placed)} cells placed")
record("end")
records.close()
sys.exit(1 if misses else 0)
