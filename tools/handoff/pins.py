import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tables import ReportError, input_lines, literal, simple_table, title, write  # noqa: E402

EDGES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
EDGE_ORDER = ["west", "east", "south", "north"]
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}

# Pins of one group further apart than this along the edge are given as separate stretches.
STRETCH_GAP = 10.0


# INTENT
def read_intent(path):
    """The edge that each set_io_pin_constraint of the pin script gives its patterns."""
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    intent = []
    for line in text.splitlines():
        line = line.strip()
        if not line.startswith("set_io_pin_constraint"):
            continue
        names = re.search(r"-pin_names\s+(?:\[port_names\s+(?:\{([^}]*)\}|([^\]\s]+))\]|(\S+))", line)
        region = re.search(r"-region\s+(left|right|bottom|top):", line)
        if not names or not region:
            raise ReportError(f"{path}: unparsed pin constraint '{line}'")
        patterns = (names.group(1) or names.group(2) or names.group(3)).split()
        intent.append((patterns, EDGES[region.group(1)]))
    if not intent:
        raise ReportError(f"{path} holds no set_io_pin_constraint")
    return intent


def intended_edge(name, intent):
    bus = bus_name(name)
    edges = {edge for patterns, edge in intent for pattern in patterns
             if fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(bus, pattern)}
    if len(edges) != 1:
        raise ReportError(f"{name} is given {len(edges)} edges by the pin script ({', '.join(sorted(edges))})")
    return edges.pop()


# DATABASE
def pin_boxes(bterm, dbu):
    boxes = []
    for pin in bterm.getBPins():
        status = pin.getPlacementStatus()
        if status not in PLACED:
            raise ReportError(f"pin {bterm.getName()} is not placed (status {status})")
        for box in pin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box.xMin() / dbu, box.yMin() / dbu,
                          box.xMax() / dbu, box.yMax() / dbu))
    if not boxes:
        raise ReportError(f"pin {bterm.getName()} has no shape, so it is not placed")
    return boxes


def edge_of(name, box, die):
    _, x_low, y_low, x_high, y_high = box
    touching = [edge for edge, on in (("west", x_low <= die[0]), ("east", x_high >= die[2]),
                                      ("south", y_low <= die[1]), ("north", y_high >= die[3])) if on]
    if len(touching) != 1:
        raise ReportError(f"pin {name} at ({x_low:.3f}, {y_low:.3f}) touches {len(touching)} die edges")
    return touching[0]


def stretches(centres):
    centres = sorted(centres)
    merged = [[centres[0], centres[0]]]
    for centre in centres[1:]:
        if centre - merged[-1][1] > STRETCH_GAP:
            merged.append([centre, centre])
        else:
            merged[-1][1] = centre
    return ", ".join(f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}" for low, high in merged)


def bus_name(name):
    return name.split("[")[0]


def group_label(bus, bits):
    indices = [int(bit.split("[")[1].rstrip("]")) for bit in bits if "[" in bit]
    if not indices:
        return bus
    return f"{bus}[{max(indices)}:{min(indices)}]"


def main():
    parser = argparse.ArgumentParser(
        description="the top's pins by edge and layer, checked against the pin script",
        usage="openroad -python -exit tools/handoff/pins.py --db 6_final.odb --intent scripts/top/pins.tcl "
              "--out pins.rst")
    parser.add_argument("--db", required=True)
    parser.add_argument("--intent", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.db):
        raise ReportError(f"missing database {arguments.db}")
    intent = read_intent(arguments.intent)

    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.db)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise ReportError(f"{arguments.db} holds no block")
    dbu = block.getDbUnitsPerMicron()
    area = block.getDieArea()
    die = (area.xMin() / dbu, area.yMin() / dbu, area.xMax() / dbu, area.yMax() / dbu)

    # SIGNAL PINS
    groups = {}
    supplies = {}
    shapes = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = pin_boxes(bterm, dbu)
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies[name] = (bterm.getSigType(), boxes)
            continue
        if len(boxes) != 1:
            raise ReportError(f"pin {name} has {len(boxes)} shapes")
        edge = edge_of(name, boxes[0], die)
        wanted = intended_edge(name, intent)
        if edge != wanted:
            raise ReportError(f"pin {name} is on the {edge} edge, the pin script puts it on the {wanted} edge")
        layer, x_low, y_low, x_high, y_high = boxes[0]
        if edge in ("south", "north"):
            along, width, depth = (x_low + x_high) / 2, x_high - x_low, y_high - y_low
        else:
            along, width, depth = (y_low + y_high) / 2, y_high - y_low, x_high - x_low
        shapes.add(f"{width:.3f} x {depth:.3f} um")
        group = groups.setdefault(bus_name(name), {"direction": bterm.getIoType().lower(), "bits": [],
                                                   "edges": set(), "layers": set(), "along": []})
        group["bits"].append(name)
        group["edges"].add(edge)
        group["layers"].add(layer)
        group["along"].append(along)
    if not groups:
        raise ReportError(f"{arguments.db} has no signal pin")

    rows = []
    for bus, group in groups.items():
        if len(group["edges"]) != 1:
            raise ReportError(f"{bus} is split over the {' and '.join(sorted(group['edges']))} edges")
        edge = next(iter(group["edges"]))
        start = min(group["along"])
        rows.append((EDGE_ORDER.index(edge), start, [literal(group_label(bus, group["bits"])),
                                                     group["direction"], str(len(group["bits"])), edge,
                                                     ", ".join(sorted(group["layers"])),
                                                     stretches(group["along"])]))
    rows.sort(key=lambda row: (row[0], row[1]))

    # SUPPLY PINS
    if sorted(supplies) != ["VDD", "VSS"]:
        raise ReportError(f"{arguments.db} has supply pins {', '.join(sorted(supplies)) or 'none'}, not VDD and VSS")
    supply_rows = []
    for name in sorted(supplies):
        kind, boxes = supplies[name]
        layers = sorted({box[0] for box in boxes})
        widths = sorted({round(box[3] - box[1], 3) for box in boxes})
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        supply_rows.append([literal(name), kind.lower(), ", ".join(layers), str(len(boxes)),
                            ", ".join(f"{width:g}" for width in widths),
                            ", ".join(f"{pitch:g}" for pitch in pitches) or "-",
                            f"{centres[0]:.2f} to {centres[-1]:.2f}",
                            f"{min(box[2] for box in boxes):.2f} to {max(box[4] for box in boxes):.2f}"])

    # REPORT
    count = sum(len(group["bits"]) for group in groups.values())
    text = [title("Pins of aec_top", "=")]
    text.append(f"Die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um. {count} signal pins in {len(groups)} "
                f"groups, every one placed and on the edge that the pin script gives it. Each pin is a shape of "
                f"{' or '.join(sorted(shapes))}, along the edge by into the die. A span gives the pins' "
                f"centres along their edge, x from the west side on the south edge and y from the south side "
                f"on the west and east edges. Pins more than {STRETCH_GAP:g} um apart are given as separate "
                f"stretches.")
    text.append("")
    text.append(simple_table(["group", "dir", "pins", "edge", "layer", "span (um)"], [row[2] for row in rows]))
    text.append(title("Supply pins", "-"))
    text.append("Each supply pin is the rail's set of straps. Centres and extents in um.")
    text.append("")
    text.append(simple_table(["pin", "use", "layer", "straps", "width", "pitch", "x centres", "y extent"],
                             supply_rows))
    text.append(title("Inputs", "-"))
    text.append(input_lines([f"database {arguments.db}", f"pin script {arguments.intent}"]))
    write(arguments.out, "\n".join(text))
    print(f"PASS pins: {count} signal pins in {len(groups)} groups on their edges, "
          f"{', '.join(sorted(supplies))} on {', '.join(sorted({row[2] for row in supply_rows}))}, in {arguments.out}")
    return True


if __name__ == "__main__":
    try:
        passed = main()
    except ReportError as problem:
        print(f"FAIL pins: {problem}")
        passed = False
    except Exception as problem:
        print(f"FAIL pins: {type(problem).__name__}: {problem}")
        passed = False
    sys.stdout.flush()
    os._exit(0 if passed else 1)
