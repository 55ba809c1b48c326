#!/usr/bin/env python3
import argparse
import os
import sys


class ReportError(Exception):
    pass


# RECORDS
# A session writes one record a line, its kind first and its fields separated by tabs. Every kind
# has a fixed field count, and the last record is "end".
BUDGET_FIELDS = {"session": 3, "partition": 7, "group": 14, "end": 2}
CLOCK_FIELDS = {"session": 3, "sinks": 8, "reg_clk": 2, "tap": 4, "end": 3}
POWER_FIELDS = {"session": 6, "power": 7, "end": 2}
FLAT_FIELDS = {"session": 3, "summary": 5, "path": 7, "end": 2}


def read_records(path, fields):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            values = line.rstrip("\n").split("\t")
            if values[0] not in fields or len(values) != fields[values[0]]:
                raise ReportError(f"{path} line {number}: unparsed line '{line.rstrip()}'")
            records.append(values)
    if not records or records[-1][0] != "end":
        raise ReportError(f"{path} has no end record, so the session stopped early")
    return records


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: '{text}' is not a number")


# TABLES
def simple_table(headers, rows):
    """A reStructuredText simple table. The first column must never be empty."""
    columns = list(zip(headers, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        if str(row[0]) == "":
            raise ReportError("a table row has an empty first cell")
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``"


def input_lines(lines):
    """A bullet for each input, with the file that a link points to."""
    bullets = []
    for line in lines:
        path = line.split()[-1]
        if os.path.islink(path):
            line = f"{line} (a link to {os.path.realpath(path)})"
        bullets.append(f"* {line}")
    return "\n".join(bullets) + "\n"


def title(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# PORT BUDGETS
def budgets(args):
    records = read_records(args.records, BUDGET_FIELDS)
    _, mode, corner = records[0]
    partitions = [record for record in records if record[0] == "partition"]
    groups = [record for record in records if record[0] == "group"]
    if not partitions or not groups:
        raise ReportError(f"{args.records} holds no partition or no port group")
    if int(records[-1][1]) != len(groups):
        raise ReportError(f"{args.records} ends after {records[-1][1]} groups but holds {len(groups)}")

    text = [title("Partition port budgets", "=")]
    text.append(f"Flat setup timing at {corner.upper()} in the {mode} mode, on the netlists and parasitics named at "
                "the end. Each partition port is budgeted by the partition's own constraints, which give the "
                "side away from the partition its input or output delay and leave the rest of the period "
                "inside. Both are counted from the mean clock arrival at the partition's own flops.")
    text.append("")
    text.append("For every endpoint the worst path through a port group is split at the partition's leaf pin "
                "next to the port, and the wire across the boundary counts outside. Outside, inside and slack "
                "of a path add up to the period, so inside holds the capture flop's setup time, the clock "
                "uncertainty and the capture clock's offset from the mean. The outside and inside columns give "
                "the largest figure over the group's paths, and slack the worst.")
    text.append("")
    misses = []
    for partition in partitions:
        _, instance, master, constraints, period, mean, flops = partition
        text.append(title(f"{instance} ({master})", "-"))
        text.append(f"Mean clock arrival {mean} ps over {int(flops):,} flops. Budgets from "
                    f"{constraints}, "
                    f"period {period} ps.")
        text.append("")
        rows = []
        for record in groups:
            if record[1] != instance:
                continue
            (_, _, group, direction, bits, outside_budget, inside_budget, paths, outside, inside, slack,
             worst_outside, worst_inside, last) = record
            if int(paths) == 0:
                rows.append([group, direction, bits, "0", outside_budget, "-", inside_budget, "-", "-", last])
                continue
            notes = []
            for side, figure, budget in (("outside", outside, outside_budget), ("inside", inside, inside_budget)):
                over = number(figure, args.records) - number(budget, args.records)
                if over > 0:
                    notes.append(f"{side} over by {over:.1f}")
            if number(slack, args.records) < 0:
                notes.append("negative slack")
            if notes:
                misses.append([instance, group, slack, worst_outside, worst_inside, literal(last)])
            rows.append([group, direction, bits, paths, outside_budget, outside, inside_budget, inside, slack,
                         ", ".join(notes)])
        if not rows:
            raise ReportError(f"{args.records} holds no port group of {instance}")
        text.append(simple_table(["group", "dir", "bits", "paths", "outside budget", "outside", "inside budget",
                                  "inside", "slack", "note"], rows))

    text.append(title("Worst paths of the groups with a note", "-"))
    if misses:
        text.append("The split of each such group's worst-slack path, in ps.")
        text.append("")
        text.append(simple_table(["partition", "group", "slack", "outside", "inside", "endpoint"], misses))
    else:
        text.append("Every group is within both budgets and has positive slack.")
        text.append("")
    text.append(title("Inputs", "-"))
    text.append(input_lines(args.input))
    write(args.out, "\n".join(text))
    print(f"PASS budgets: {len(groups)} port groups of {len(partitions)} partitions in {args.out}, "
          f"{len(misses)} with a note")


# CLOCK HAND-OFF
def clock(args):
    corners = {}
    for path in args.records:
        records = read_records(path, CLOCK_FIELDS)
        _, mode, corner = records[0]
        if corner in corners:
            raise ReportError(f"corner {corner} is given twice")
        corners[corner] = records
    if not corners:
        raise ReportError("no clock records given")

    text = [title("Clock hand-off", "=")]
    text.append(f"Clock arrivals from the clk port in the {mode} mode on the netlists and parasitics named at the "
                f"end. Figures are late arrivals of the rising edge with the constraints' late derate, at every "
                f"flop on clk and the clock pin of every SRAM. The block's limit is {args.limit:g} ps of insertion "
                f"at SS, and the margin is taken against it at both corners.")
    text.append("")
    rows = []
    regions = []
    taps = []
    for corner, records in corners.items():
        sinks = {record[1]: record for record in records if record[0] == "sinks"}
        if "all" not in sinks:
            raise ReportError(f"the {corner} records give no figure over all sinks")
        _, _, count, least, least_pin, most, most_pin, mean = sinks["all"]
        skew = number(most, corner) - number(least, corner)
        margin = args.limit - number(most, corner)
        rows.append([corner.upper(), f"{int(count):,}", least, most, mean, f"{skew:.1f}", f"{margin:.1f}"])
        for name, record in sinks.items():
            if name != "all":
                regions.append([name, corner.upper(), f"{int(record[2]):,}", record[3], record[5], record[7],
                                literal(record[6])])
        tap_records = [record for record in records if record[0] == "tap"]
        if not tap_records:
            raise ReportError(f"the {corner} records give no tap")
        arrivals = [number(record[2], corner) for record in tap_records]
        taps.append([corner.upper()] + [record[2] for record in tap_records]
                    + [f"{max(arrivals) - min(arrivals):.1f}"])
        tap_names = [record[1] for record in tap_records]
        register_flops = [record[1] for record in records if record[0] == "reg_clk"]

    text.append(title("Insertion and skew", "-"))
    text.append(simple_table(["corner", "sinks", "least", "most", "mean", "skew", f"margin to {args.limit:g}"],
                             rows))
    text.append(f"{int(register_flops[0]):,} flops on reg_clk are left out.")
    text.append("")
    text.append(title("By partition", "-"))
    text.append(simple_table(["region", "corner", "sinks", "least", "most", "mean", "latest sink"], regions))
    text.append(title("H-tree taps", "-"))
    text.append("A tap's arrival is taken at the nearest cell that the partition's clk pin drives.")
    text.append("")
    text.append(simple_table(["corner"] + tap_names + ["spread"], taps))
    text.append(title("Inputs", "-"))
    text.append(input_lines(args.input))
    write(args.out, "\n".join(text))
    print(f"PASS clock: {len(corners)} corners, {len(regions)} regions and {len(tap_names)} taps in {args.out}")


# POWER
def signoff_figures(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing file {path}")
    figures = {}
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            values = line.rstrip("\n").split(",")
            if len(values) != 3:
                raise ReportError(f"{path} line {line_number}: unparsed line '{line.rstrip()}'")
            if line_number > 1:
                figures[(values[0], values[1])] = values[2]
    return figures


def power(args):
    states = ("clocks", "idle")
    levels = {}
    for path in args.records:
        records = read_records(path, POWER_FIELDS)
        if records[0][0] != "session":
            raise ReportError(f"{path} does not begin with its session")
        _, level, corner, gates, clocks, activity = records[0]
        if level in levels:
            raise ReportError(f"level {level} is given twice")
        rows = {}
        for record in records[1:-1]:
            if record[0] != "power":
                raise ReportError(f"{path}: a {record[0]} record among the power rows")
            rows[(record[1], record[2])] = [number(value, path) * 1e3 for value in record[3:]]
        for state in states:
            for group in ("Clock", "Macro", "Total"):
                if (state, group) not in rows:
                    raise ReportError(f"{path} has no {state} {group} row")
        if int(records[-1][1]) != len(records) - 2:
            raise ReportError(f"{path} ends after {records[-1][1]} rows but holds {len(records) - 2}")
        levels[level] = {"corner": corner, "gates": int(gates), "activity": number(activity, path), "rows": rows}
    copies = {}
    for item in args.count:
        level, _, count = item.partition("=")
        copies[level] = int(count)
    if set(levels) != set(copies):
        raise ReportError(f"records of {', '.join(sorted(levels))}, counts of {', '.join(sorted(copies))}")
    top = args.top
    if top not in levels:
        raise ReportError(f"no records of the top {top}")
    order = sorted(levels, key=lambda name: (name == top, name))

    figures = signoff_figures(args.signoff)
    active = {}
    for level in levels:
        if (level, "power_mw") not in figures:
            raise ReportError(f"{args.signoff} gives no power_mw of {level}")
        active[level] = number(figures[(level, "power_mw")], args.signoff)
    if (top, "bench_frame_cycles") not in figures:
        raise ReportError(f"{args.signoff} gives no bench_frame_cycles of {top}")
    busy = number(figures[(top, "bench_frame_cycles")], args.signoff)
    frame = args.frame_cycles
    if not 0 < busy < frame:
        raise ReportError(f"{busy:g} busy cycles in a frame of {frame:g}")

    # Leakage is the leakage column of the clocks state.
    def total(level, state):
        if state == "leakage":
            return levels[level]["rows"][("clocks", "Total")][2]
        return levels[level]["rows"][(state, "Total")][3]

    def macro(level, state):
        if state == "leakage":
            return levels[level]["rows"][("clocks", "Macro")][2]
        return levels[level]["rows"][(state, "Macro")][3]

    block = {state: sum(copies[level] * total(level, state) for level in levels) for state in ("leakage",) + states}
    sram = {state: sum(copies[level] * macro(level, state) for level in levels) for state in ("leakage",) + states}

    def average(active_mw, idle_mw):
        return (active_mw * busy + idle_mw * (frame - busy)) / frame

    text = [title("Power", "=")]
    text.append(f"Leakage and idle power of each level at {levels[top]['corner'].upper()} from its final netlist "
                "and parasitics, beside the workload power that sign-off measured, and the average over a frame of "
                f"{frame:,.0f} cycles of which {busy:,.0f} are busy.")
    text.append("")
    text.append("Clocks has the free-running clocks at their periods, every clock gate closed and the data nets at "
                "rest. Leakage is the leakage column of that report. Idle adds the data activity that a level's own "
                "logic keeps up between frames, given in transitions a cycle on every net that is no clock. SRAM "
                "figures are the kit's SRAM models'.")
    text.append("")
    rows = []
    for level in order:
        data = levels[level]["rows"]
        rows.append([level, str(copies[level]), str(levels[level]["gates"]), f"{levels[level]['activity']:g}",
                     f"{total(level, 'leakage'):.3f}", f"{macro(level, 'leakage'):.3f}",
                     f"{total(level, 'clocks'):.3f}", f"{data[('clocks', 'Clock')][3]:.3f}",
                     f"{total(level, 'idle'):.3f}", f"{data[('idle', 'Macro')][3]:.3f}", f"{active[level]:.3f}"])
    rows.append(["block", "", "", "", f"{block['leakage']:.3f}", f"{sram['leakage']:.3f}", f"{block['clocks']:.3f}",
                 "", f"{block['idle']:.3f}", f"{sram['idle']:.3f}", f"{active[top]:.3f}"])
    text.append(title("Figures", "-"))
    text.append("In mW. A level's figures are for one copy, and the block adds the copies. The top's sessions "
                "count its own cells and SRAM, and its sign-off figure holds the partitions.")
    text.append("")
    text.append(simple_table(["level", "copies", "gates", "data activity", "leakage", "of it SRAM", "clocks",
                              "of it clock tree", "idle", "of it SRAM", "workload (sign-off)"], rows))
    text.append(title("Average over a frame", "-"))
    text.append(f"average = (workload x {busy:,.0f} + idle x {frame - busy:,.0f}) / {frame:,.0f}")
    text.append("")
    averages = []
    for level in order:
        averages.append([level, f"{active[level]:.3f}", f"{total(level, 'idle'):.3f}",
                         f"{average(active[level], total(level, 'idle')):.4f}"])
    averages.append(["block", f"{active[top]:.3f}", f"{block['idle']:.3f}", f"{average(active[top], block['idle']):.4f}"])
    text.append(simple_table(["level", "workload", "idle", "average"], averages))
    text.append(title("Inputs", "-"))
    text.append(input_lines(args.input + [f"sign-off figures {args.signoff}"]))
    write(args.out, "\n".join(text))
    print(f"PASS power: block leakage {block['leakage']:.3f} mW, idle {block['idle']:.3f} mW, "
          f"frame average {average(active[top], block['idle']):.4f} mW in {args.out}")


# FLAT TIMING
FLAT_KINDS = {"setup": "Setup", "hold": "Hold", "crossing_hold": "Hold across levels"}


def flat(args):
    sessions = {}
    for path in args.records:
        records = read_records(path, FLAT_FIELDS)
        if records[0][0] != "session":
            raise ReportError(f"{path} does not begin with its session")
        _, mode, corner = records[0]
        if (mode, corner) in sessions:
            raise ReportError(f"the {mode} mode at {corner} is given twice")
        summaries = {}
        rows = {}
        for record in records[1:-1]:
            if record[0] == "summary":
                _, kind, worst, below, total = record
                if kind not in FLAT_KINDS or kind in summaries:
                    raise ReportError(f"{path}: summary of {kind} is unknown or given twice")
                summaries[kind] = [number(worst, path), int(number(below, path)), number(total, path)]
                rows[kind] = []
            elif record[0] == "path":
                _, kind, rank, slack, endpoint, startpoint, crossing = record
                if kind not in rows:
                    raise ReportError(f"{path}: a {kind} path before its summary")
                if rank != str(len(rows[kind]) + 1):
                    raise ReportError(f"{path}: {kind} path {rank} out of order")
                if kind == "crossing_hold" and crossing == "-":
                    raise ReportError(f"{path}: the hold path to {endpoint} stays in one region")
                rows[kind].append([number(slack, path), endpoint, startpoint, crossing])
            else:
                raise ReportError(f"{path}: a {record[0]} record inside the session")
        wanted = ["setup", "hold", "crossing_hold"] if corner == "ss" else ["hold", "crossing_hold"]
        for kind in wanted:
            if not rows.get(kind):
                raise ReportError(f"{path} lists no {kind} path")
        count = sum(len(kind_rows) for kind_rows in rows.values())
        if records[-1][1] != str(count):
            raise ReportError(f"{path} ends after {records[-1][1]} paths but holds {count}")
        sessions[(mode, corner)] = {"summaries": summaries, "rows": rows}
    if not sessions:
        raise ReportError("no flat records given")
    order = sorted(sessions, key=lambda session: (session[0] != "func", session[0], session[1] != "ss"))

    text = [title("Flat timing", "=")]
    text.append("Setup and hold of the whole block, with the top's constraints, on the final netlist of every level "
                "and the parasitics extracted with it (named at the end). Each lane copy and the shared partition "
                "read their own level's netlist and SPEF. One OpenSTA session is run for each mode and corner. "
                "Setup is read at SS, and hold at SS and FF.")
    text.append("")
    text.append("The tables give the ten worst paths, each to its own endpoint, with slack in ps. The last column "
                "lists the regions that a path passes in order, a region being a partition copy or aec_top, and a "
                "dash marks a path that stays in one. Hold across levels takes only the paths that start in one "
                "region and end in another.")
    text.append("")
    summary = []
    for kind, heading in FLAT_KINDS.items():
        for mode, corner in order:
            if kind in sessions[(mode, corner)]["summaries"]:
                worst, below, total = sessions[(mode, corner)]["summaries"][kind]
                summary.append([heading.lower(), mode, corner.upper(), f"{worst:.1f}", f"{below:,}", f"{total:.1f}"])
    text.append(title("Summary", "-"))
    text.append("Worst slack, endpoints below zero and their total negative slack, in ps.")
    text.append("")
    text.append(simple_table(["check", "mode", "corner", "worst", "below zero", "total"], summary))

    for kind, heading in FLAT_KINDS.items():
        text.append(title(heading, "-"))
        for mode, corner in order:
            kind_rows = sessions[(mode, corner)]["rows"].get(kind)
            if not kind_rows:
                continue
            text.append(title(f"{mode} mode at {corner.upper()}", "~"))
            text.append(simple_table(["slack", "endpoint", "startpoint", "regions"],
                                     [[f"{slack:.1f}", literal(endpoint), literal(startpoint), crossing]
                                      for slack, endpoint, startpoint, crossing in kind_rows]))
    text.append(title("Inputs", "-"))
    text.append(input_lines(args.input))
    write(args.out, "\n".join(text))

    def worst(kind):
        figures = [data["summaries"][kind][0] for data in sessions.values() if kind in data["summaries"]]
        return f"{min(figures):.1f} ps" if figures else "none"
    print(f"PASS flat: {len(sessions)} sessions, worst setup {worst('setup')}, hold {worst('hold')}, "
          f"hold across levels {worst('crossing_hold')} in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    budget_parser = commands.add_parser("budgets")
    budget_parser.add_argument("--records", required=True)
    budget_parser.add_argument("--out", required=True)
    budget_parser.add_argument("--input", action="append", default=[])
    clock_parser = commands.add_parser("clock")
    clock_parser.add_argument("--records", action="append", default=[])
    clock_parser.add_argument("--limit", type=float, required=True)
    clock_parser.add_argument("--out", required=True)
    clock_parser.add_argument("--input", action="append", default=[])
    power_parser = commands.add_parser("power")
    power_parser.add_argument("--records", action="append", default=[])
    power_parser.add_argument("--count", action="append", default=[])
    power_parser.add_argument("--top", required=True)
    power_parser.add_argument("--signoff", required=True)
    power_parser.add_argument("--frame-cycles", type=float, required=True)
    power_parser.add_argument("--out", required=True)
    power_parser.add_argument("--input", action="append", default=[])
    flat_parser = commands.add_parser("flat")
    flat_parser.add_argument("--records", action="append", default=[])
    flat_parser.add_argument("--out", required=True)
    flat_parser.add_argument("--input", action="append", default=[])
    args = parser.parse_args()
    try:
        {"budgets": budgets, "clock": clock, "power": power, "flat": flat}[args.command](args)
    except (ReportError, OSError) as error:
        print(f"FAIL {args.command}: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
