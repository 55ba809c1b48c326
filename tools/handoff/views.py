import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tables import ReportError, input_lines, literal, read_records, simple_table, title, write  # noqa: E402

NETLIST_FIELDS = {"netlist": 3, "leaves": 3, "sram": 3, "block": 3, "unlinked": 2, "port": 4, "end": 1}
LIBERTY_FIELDS = {"liberty": 4, "port": 5, "end": 1}
LEF_FIELDS = {"lef": 6, "port": 7, "end": 1}
GDS_FIELDS = {"gds": 7, "cell": 8, "end": 1}
TIMING_FIELDS = {"spef": 5, "sdc": 4, "clock": 4, "case": 4, "verdict": 3, "end": 1}
SUPPLIES = {"VDD": "power", "VSS": "ground"}

misses = []


def verdict(item, passed, message):
    print(f"{'PASS' if passed else 'FAIL'} {item}: {message}")
    if not passed:
        misses.append(item)


def records_or_miss(item, path, fields):
    try:
        return read_records(path, fields)
    except ReportError as error:
        verdict(item, False, str(error))
        return None


def listed(names, limit=3):
    names = sorted(names)
    more = f" and {len(names) - limit} more" if len(names) > limit else ""
    return ", ".join(names[:limit]) + more


# PORTS
def compare_ports(item, wanted, found, kind):
    """Bits and directions of a view against the netlist's ports of the same cell."""
    missing = set(wanted) - set(found)
    extra = set(found) - set(wanted)
    turned = [name for name in set(wanted) & set(found) if wanted[name] != found[name]]
    problems = []
    if missing:
        problems.append(f"{len(missing)} netlist ports missing ({listed(missing)})")
    if extra:
        problems.append(f"{len(extra)} {kind} pins not in the netlist ({listed(extra)})")
    if turned:
        problems.append(f"{len(turned)} with another direction ("
                        + listed(f"{name} {found[name]}, netlist {wanted[name]}" for name in turned) + ")")
    verdict(item, not problems, "; ".join(problems) if problems else f"{len(wanted)} ports match the netlist")
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--records", required=True, help="folder of the sessions' records")
    parser.add_argument("--srams", type=int, required=True, help="SRAMs in the whole block")
    parser.add_argument("--block", action="append", default=[], help="partition=copies")
    parser.add_argument("--netlist", action="append", default=[], help="kind=file")
    parser.add_argument("--liberty", action="append", default=[], help="cell=file")
    parser.add_argument("--lef", action="append", default=[], help="cell=file")
    parser.add_argument("--gds", action="append", default=[], help="cell=file")
    parser.add_argument("--abstract-only", action="append", default=[],
                        help="masters that the kit ships without layout (glob)")
    parser.add_argument("--input", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = args.records
    rows = []

    # NETLISTS
    netlists = {}
    for view in args.netlist:
        kind, path = view.split("=", 1)
        records = records_or_miss(f"views/netlist/{kind}", os.path.join(folder, f"netlist_{kind}.tsv"), NETLIST_FIELDS)
        if records is None:
            rows.append([os.path.basename(path), kind, "OpenSTA", "not loaded"])
            continue
        leaves = int(next(record[1] for record in records if record[0] == "leaves"))
        unlinked = int(next(record[2] for record in records if record[0] == "leaves"))
        srams = {record[1]: int(record[2]) for record in records if record[0] == "sram"}
        blocks = {record[1]: int(record[2]) for record in records if record[0] == "block"}
        ports = {}
        for record in records:
            if record[0] == "port":
                ports.setdefault(record[1], {})[record[2]] = record[3]
        netlists[kind] = {"leaves": leaves, "srams": srams, "blocks": blocks, "ports": ports}
        verdict(f"views/netlist/{kind}", unlinked == 0,
                f"{unlinked} of {leaves:,} cells without a library cell" if unlinked else f"{leaves:,} cells linked")
        total = sum(srams.values())
        verdict(f"views/netlist/{kind}/srams", total == args.srams,
                f"{total} SRAMs, the block has {args.srams}")
        if kind == "hierarchical":
            for block in args.block:
                master, copies = block.split("=")
                verdict(f"views/netlist/{kind}/{master}", blocks.get(master, 0) == int(copies),
                        f"{blocks.get(master, 0)} instances, {copies} wanted")
        else:
            verdict(f"views/netlist/{kind}/hierarchy", not blocks,
                    f"{sum(blocks.values())} hierarchical instances left" if blocks else "no hierarchy left")
        summary = f"{leaves:,} cells, {total} SRAMs"
        if kind == "hierarchical":
            summary += ", " + ", ".join(f"{count} {literal(master)}" for master, count in sorted(blocks.items()))
        rows.append([os.path.basename(path), kind, "OpenSTA", summary])
    if len(netlists) == 2:
        same = (netlists["hierarchical"]["leaves"] == netlists["flat"]["leaves"]
                and netlists["hierarchical"]["srams"] == netlists["flat"]["srams"])
        verdict("views/netlist/flat/cells", same,
                f"{netlists['flat']['leaves']:,} cells against {netlists['hierarchical']['leaves']:,} hierarchical")
    ports = netlists.get("hierarchical", {}).get("ports", {})

    # LIBERTY
    records = records_or_miss("views/liberty", os.path.join(folder, "liberty.tsv"), LIBERTY_FIELDS) or []
    for view in args.liberty:
        cell, path = view.split("=", 1)
        item = f"views/liberty/{os.path.basename(path)}"
        found = {record[3]: record[4] for record in records if record[0] == "port" and record[2] == path}
        if not any(record[0] == "liberty" and record[2] == path for record in records):
            verdict(item, False, f"{path} was not read")
            rows.append([os.path.basename(path), "Liberty", "OpenSTA", "not read"])
            continue
        supplies = {name: direction for name, direction in found.items() if name in SUPPLIES}
        signals = {name: direction for name, direction in found.items() if name not in SUPPLIES}
        passed = compare_ports(item, ports.get(cell, {}), signals, "Liberty")
        rows.append([os.path.basename(path), "Liberty", "OpenSTA",
                     f"cell {literal(cell)}, {len(signals)} signal pins"
                     + (f" and {', '.join(sorted(supplies))}" if supplies else "")
                     + (", match the netlist" if passed else ", differ from the netlist")])

    # LEF
    records = records_or_miss("views/lef", os.path.join(folder, "lef.tsv"), LEF_FIELDS) or []
    sizes = {}
    for view in args.lef:
        cell, path = view.split("=", 1)
        item = f"views/lef/{os.path.basename(path)}"
        macro = [record for record in records if record[0] == "lef" and record[2] == path]
        if not macro:
            verdict(item, False, f"{path} was not read")
            rows.append([os.path.basename(path), "LEF", "OpenROAD", "not read"])
            continue
        _, _, _, width, height, kind = macro[0]
        sizes[cell] = (float(width), float(height))
        pins = [record for record in records if record[0] == "port" and record[2] == path]
        signals = {record[3]: record[4] for record in pins if record[5] not in ("power", "ground")}
        supplies = {record[3]: record[5] for record in pins if record[5] in ("power", "ground")}
        unshaped = [record[3] for record in pins if int(record[6]) == 0]
        passed = compare_ports(item, ports.get(cell, {}), signals, "LEF")
        verdict(f"{item}/supplies", supplies == SUPPLIES,
                "supply pins " + (", ".join(f"{name} {use}" for name, use in sorted(supplies.items())) or "none"))
        verdict(f"{item}/shapes", not unshaped,
                f"{len(unshaped)} pins without a shape ({listed(unshaped)})" if unshaped else "every pin has a shape")
        rows.append([os.path.basename(path), "LEF", "OpenROAD",
                     f"{kind.lower()} {literal(cell)}, {width} x {height} um, {len(signals)} signal pins"
                     + (", match the netlist" if passed else ", differ from the netlist")
                     + f", {', '.join(sorted(supplies))}"])

    # GDS
    records = records_or_miss("views/gds", os.path.join(folder, "gds.tsv"), GDS_FIELDS) or []
    sram_rows = []
    for view in args.gds:
        cell, path = view.split("=", 1)
        item = f"views/gds/{os.path.basename(path)}"
        layout = [record for record in records if record[0] == "gds" and record[2] == path]
        if not layout:
            verdict(item, False, f"{path} was not read")
            rows.append([os.path.basename(path), "GDS", "KLayout", "not read"])
            continue
        _, _, _, placed, cells, width, height = layout[0]
        cells_of = [record for record in records if record[0] == "cell" and record[2] == path]
        abstract = [record for record in cells_of if record[5] != "drawn"
                    and any(fnmatch.fnmatchcase(record[3], pattern) for pattern in args.abstract_only)]
        undrawn = [f"{record[3]} ({record[5]}, {record[4]} placed)" for record in cells_of
                   if record[5] != "drawn" and record not in abstract]
        verdict(item, not undrawn, f"{len(undrawn)} placed cell{'' if len(undrawn) == 1 else 's'} without layout ({listed(undrawn, 4)})"
                if undrawn else f"{placed} cells, every one drawn"
                + (f" but {len(abstract)} of the kit's abstract-only masters ({listed([record[3] for record in abstract], 4)})"
                   if abstract else ""))
        if cell in sizes:
            same = abs(sizes[cell][0] - float(width)) < 0.001 and abs(sizes[cell][1] - float(height)) < 0.001
            verdict(f"{item}/size", same, f"{width} x {height} um, LEF {sizes[cell][0]:.3f} x {sizes[cell][1]:.3f} um")
        placements = {record[3]: (int(record[4]), record[5]) for record in cells_of}
        if cell == "aec_top":
            for block in args.block:
                master, copies = block.split("=")
                count, state = placements.get(master, (0, "absent"))
                verdict(f"{item}/{master}", count == int(copies) and state == "drawn",
                        f"{count} placed ({state}), {copies} wanted")
            wanted = netlists.get("hierarchical", {}).get("srams", {})
            for master in sorted(set(wanted) | {name for name in placements if name.startswith("fakeram")}):
                count, state = placements.get(master, (0, "absent"))
                verdict(f"{item}/{master}", count == wanted.get(master, 0),
                        f"{count} placed, {wanted.get(master, 0)} in the netlist")
                kit_abstract = any(fnmatch.fnmatchcase(master, pattern) for pattern in args.abstract_only)
                sram_rows.append([literal(master), str(wanted.get(master, 0)), str(count),
                                  "drawn" if state == "drawn" else
                                  f"none ({state} cell, the kit's abstract only)" if kit_abstract else
                                  f"none ({state} cell)"])
        srams = sum(count for name, (count, _) in placements.items() if name.startswith("fakeram"))
        rows.append([os.path.basename(path), "GDS", "KLayout",
                     f"top cell {literal(cell)}, {width} x {height} um, {placed} cells, {srams} SRAMs"
                     + (f", {len(undrawn)} {'cell' if len(undrawn) == 1 else 'cells'} without layout" if undrawn else "")
                     + (f", {len(abstract)} of the kit's abstract-only masters empty" if abstract else "")])

    # PARASITICS AND CONSTRAINTS
    for session in ("SS", "FF", "TT", "func", "shift"):
        records = records_or_miss(f"views/timing/{session}", os.path.join(folder, f"timing_{session}.tsv"),
                                  TIMING_FIELDS)
        if records is None:
            continue
        # The session has given its own verdicts.
        misses.extend(record[1] for record in records if record[0] == "verdict" and record[2] == "FAIL")
        for record in records:
            if record[0] == "spef":
                _, corner, path, warnings, open_drivers = record
                rows.append([os.path.basename(path), f"SPEF {corner}", "OpenSTA",
                             f"{warnings} warnings, {open_drivers} loaded drivers without parasitics"])
        sdc = next((record for record in records if record[0] == "sdc"), None)
        if sdc:
            clocks = ", ".join(f"{literal(record[2])} {float(record[3]):g} ps" for record in records if record[0] == "clock")
            held = ", ".join(f"{literal(record[2])} {record[3]}" for record in records if record[0] == "case")
            rows.append([os.path.basename(sdc[2]), f"SDC {session}", "OpenSTA",
                         f"{sdc[3]} warnings, {clocks}, {held}"])

    text = [title("Hand-off views", "=")]
    text.append("Each view of the hand-off package as it was loaded by the tool named beside it. Netlists are "
                "linked with the kit's SS cells and SRAMs, and the Liberty and LEF pins are compared bit by bit "
                "with the hierarchical netlist's ports. Each corner's parasitics of the top are read on the "
                "hierarchical netlist with the partitions' own under every copy, and a loaded driver without "
                "full parasitics counts as a miss. Each mode's constraints are read on the netlist with the "
                "clock tree taken as built.")
    text.append("")
    text.append(simple_table(["file", "view", "loaded by", "result"], rows))
    if sram_rows:
        text.append(title("SRAMs", "-"))
        text.append(simple_table(["master", "netlist", "GDS", "layout"], sram_rows))
    text.append(title("Inputs", "-"))
    text.append(input_lines(args.input) if args.input else "")
    text.append("Result: " + ("PASS" if not misses else f"FAIL on {len(misses)} items") + "\n")
    write(args.out, "\n".join(text))
    if misses:
        print(f"FAIL views: {len(misses)} items missed, see {args.out}")
        sys.exit(1)
    print(f"PASS views: every view loaded, see {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        print(f"FAIL views: {error}")
        sys.exit(1)
