import os
import sys

import odb

source, damaged = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
bterm = db.getChip().getBlock().findBTerm("s_axis_tvalid")
if bterm is None or not bterm.getBPins():
    print("damage: no placed s_axis_tvalid pin to unplace")
    sys.stdout.flush()
    os._exit(1)
for pin in bterm.getBPins():
    pin.setPlacementStatus("NONE")
odb.write_db(db, damaged)
print(f"damage: s_axis_tvalid unplaced in {damaged}")
sys.stdout.flush()
os._exit(0)
