import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[], help="cell=file")
parser.add_argument("--records", required=True)
args = parser.parse_args()

records = open(args.records, "w")


def record(*fields):
    records.write("\t".join(str(field) for field in fields) + "\n")


if not os.path.isfile(args.tech):
    print(f"FAIL lef: missing file {args.tech}")
    sys.exit(1)
database = odb.dbDatabase.create()
odb.read_lef(database, args.tech)
dbu = database.getTech().getDbUnitsPerMicron()

misses = 0
for view in args.lef:
    name, path = view.split("=", 1)
    label = f"lef/{os.path.basename(path)}"
    if not os.path.isfile(path):
        print(f"FAIL {label}: missing file {path}")
        misses += 1
        continue
    library = odb.read_lef(database, path)
    master = library.findMaster(name) if library else None
    if master is None:
        print(f"FAIL {label}: no macro {name}")
        misses += 1
        continue
    record("lef", name, path, f"{master.getWidth() / dbu:.3f}", f"{master.getHeight() / dbu:.3f}",
           master.getType())
    for terminal in master.getMTerms():
        shapes = sum(len(pin.getGeometry()) for pin in terminal.getMPins())
        record("port", name, path, terminal.getName(), terminal.getIoType().lower(), terminal.getSigType().lower(),
               shapes)
    print(f"PASS {label}: read, macro {name}")
record("end")
records.close()
sys.exit(1 if misses else 0)
