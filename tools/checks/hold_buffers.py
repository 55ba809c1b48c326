import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_floorplan import Layout  # noqa: E402

LIMIT = 10.0                       # percent of the level's cell area
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")

# Every hold buffer of every step, by the name that its step gives it: repair_timing -hold names each
# buffer it inserts holdN, and the routed ECO steps' hold mend (scripts/eco.tcl, scripts/eco_keep.tcl,
# scripts/top/eco_keep.tcl, eco_balance.tcl and eco_mend.tcl) inserts hold_mend_cellN by insert_buffer
# -buffer_name hold_mend_cell. The names are those of the flat netlist that every level has.
HOLD_BUFFER_KINDS = (
    ("repair_timing -hold", re.compile(r"(^|/)hold\d+$")),
    ("ECO hold mend", re.compile(r"(^|/)hold_mend_cell\d+$")),
)


def main():
    parser = argparse.ArgumentParser(
        description="hold-buffer area against the level's cell area",
        usage="openroad -python -exit tools/checks/hold_buffers.py --level NAME --db FINAL.odb")
    parser.add_argument("--level", required=True)
    parser.add_argument("--db", required=True)
    arguments = parser.parse_args()
    item = f"hold_buffers/{arguments.level}"
    if not os.path.isfile(arguments.db):
        raise RuntimeError(f"missing file {arguments.db}")

    import odb
    layout = Layout(odb, arguments.db)

    # Cell area is every standard cell that has a function. Macros, partitions, taps and fill are left
    # out, so the share does not fall as the core fills up.
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    count_by_kind = {kind: 0 for kind, _ in HOLD_BUFFER_KINDS}
    for inst in layout.cells():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_ONLY:
            continue
        area = layout.microns(master.getWidth()) * layout.microns(master.getHeight())
        cell_area += area
        for kind, pattern in HOLD_BUFFER_KINDS:
            if pattern.search(inst.getName()):
                hold_area += area
                hold_count += 1
                count_by_kind[kind] += 1
                break
    if cell_area == 0.0:
        raise RuntimeError(f"{arguments.db} holds no standard cell")

    share = 100.0 * hold_area / cell_area
    verdict = "PASS" if share < LIMIT else "FAIL"
    kinds = ", ".join(f"{count} by {kind}" for kind, count in count_by_kind.items())
    print(f"{verdict} {item}: {share:.2f}% of the cell area ({hold_area:.1f} of {cell_area:.1f} um2, "
          f"{hold_count} buffers: {kinds}), limit {LIMIT:.0f}%")
    return verdict == "PASS"


if __name__ == "__main__":
    try:
        passed = main()
    except Exception as problem:
        level = sys.argv[sys.argv.index("--level") + 1] if "--level" in sys.argv[:-1] else "level"
        print(f"FAIL hold_buffers/{level}: {type(problem).__name__}: {problem}")
        passed = False
    sys.stdout.flush()
    os._exit(0 if passed else 1)
