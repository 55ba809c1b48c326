#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys

LOAD_LINE = re.compile(r'^load: (\S+)\s+(\S+)\s+([-+0-9.eE]+) mW$')
DROP_LINE = re.compile(r'^ir: (VDD|VSS) worst drop ([0-9.]+) mV ')
ITEM_TEXT = re.compile(r'^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at ')
CSV_HEADER = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
RAILS = ('VDD', 'VSS')

# The top's analysis prints its worst drop to three figures, so the voltage file's own worst may
# differ from it by the rounding. A larger gap means the file is not from the run of that log.
LOG_TOLERANCE_MV = 0.1

failures = []
output = []


def say(line):
    output.append(line)
    print(line)


def fail(item, message):
    failures.append(item)
    say(f'FAIL {item}: {message}')


def pairs(values, option):
    result = {}
    for value in values:
        name, sep, path = value.partition('=')
        if not sep or not name or not path:
            fail('arguments', f"{option} '{value}' is not NAME=PATH")
            continue
        result[name] = path
    return result


def read_text(item, path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(item, f'cannot read {path}: {error.strerror}')
        return None


# TOP RUN LOG
def read_log(path):
    text = read_text('log', path)
    if text is None:
        return {}, {}
    partitions, log_drops = {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith('load:'):
            match = LOAD_LINE.match(line)
            if not match:
                fail('log', f'{path} line {number} is not a load line: {line!r}')
                continue
            instance, master, power = match.group(1), match.group(2), float(match.group(3))
            if power <= 0:
                fail('log', f'{instance} carries {power} mW in the top run')
            partitions[instance] = master
        elif line.startswith('ir:'):
            match = DROP_LINE.match(line)
            if not match:
                fail('log', f'{path} line {number} is not a drop line: {line!r}')
                continue
            log_drops[match.group(1)] = float(match.group(2))
        elif line.startswith('FAIL load:'):
            fail('log', f'the top run failed on its loads ({line[5:].strip()})')
    if not partitions:
        fail('log', f'{path} names no partition loads')
    for rail in RAILS:
        if rail not in log_drops:
            fail('log', f'{path} gives no worst drop on {rail}, so the analysis did not run')
    return partitions, log_drops


# TOP VOLTAGES
# One row for each supply terminal. A partition abstract's pins are joined in its terminal node,
# so its row is the top's voltage at all of its supply pins.
def read_voltages(rail, path, supply):
    text = read_text('voltage', path)
    if text is None:
        return None
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] != CSV_HEADER:
        fail('voltage', f'{path} does not start with the analysis header')
        return None
    drops = {}
    for number, row in enumerate(rows[1:], 2):
        try:
            if len(row) != len(CSV_HEADER):
                raise ValueError
            instance, terminal, voltage = row[0], row[1], float(row[5])
        except ValueError:
            fail('voltage', f'{path} line {number} does not parse: {",".join(row)!r}')
            continue
        if terminal != rail:
            fail('voltage', f'{path} line {number} is on {terminal}, not {rail}')
            continue
        drop = (supply - voltage if rail == 'VDD' else voltage) * 1000.0
        name = instance.replace('\\', '')
        drops[name] = max(drop, drops.get(name, drop))
    if not drops:
        fail('voltage', f'{path} holds no terminal')
        return None
    return drops


# PARTITION RUNS
def partition_drops(name, path, layout):
    text = read_text('partition', path)
    if text is None:
        return None
    try:
        report = json.loads(text)
    except json.JSONDecodeError as error:
        fail('partition', f'{path} is not JSON ({error.msg} at line {error.lineno})')
        return None
    if report.get('name') != name:
        fail('partition', f"{path} is the report of '{report.get('name')}', not {name}")
        return None
    check = report.get('checks', {}).get('ir')
    if not isinstance(check, dict) or check.get('status') not in ('pass', 'fail'):
        fail('partition', f'{path} has no finished ir check for {name}')
        return None
    items = {item.get('name'): item for item in check.get('items', [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f'drop/{rail}')
        if item is None:
            fail('partition', f'{path} has no drop/{rail} item for {name}')
            continue
        match = ITEM_TEXT.match(item.get('text', ''))
        if not match:
            fail('partition', f"{path} drop/{rail} does not parse: {item.get('text')!r}")
            continue
        drops[rail] = float(match.group(2))
    if layout:
        recorded = [digest for key, digest in report.get('inputs', {}).items() if key.endswith('.odb')]
        try:
            with open(layout, 'rb') as handle:
                digest = hashlib.file_digest(handle, 'sha256').hexdigest()
        except OSError as error:
            fail('partition', f'cannot read {layout}: {error.strerror}')
            return None
        if digest not in recorded:
            fail('partition', f'{path} was not run on {layout}, so its drop is of another layout')
            return None
    return drops if len(drops) == len(RAILS) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--log', required=True)
    parser.add_argument('--voltage', action='append', default=[], help='RAIL=voltage file of the top run')
    parser.add_argument('--partition', action='append', default=[], help='MASTER=sign-off report.json')
    parser.add_argument('--layout', action='append', default=[], help='MASTER=database the report must be of')
    parser.add_argument('--supply', type=float, required=True)
    parser.add_argument('--limit-pct', type=float, required=True)
    parser.add_argument('--report')
    args = parser.parse_args()

    voltage_files = pairs(args.voltage, '--voltage')
    reports = pairs(args.partition, '--partition')
    layouts = pairs(args.layout, '--layout')
    limit_mv = args.supply * args.limit_pct * 10.0

    partitions, log_drops = read_log(args.log)
    own = {name: partition_drops(name, path, layouts.get(name)) for name, path in sorted(reports.items())}
    for instance, master in sorted(partitions.items()):
        if master not in reports:
            fail('partition', f'{instance} is a {master}, and no report is given for it')

    lines = [f"{'rail':5} {'level':12} {'top (mV)':>9} {'own (mV)':>9} {'stacked':>8} {'limit':>6}"]
    worst = {}
    for rail in RAILS:
        path = voltage_files.get(rail)
        if not path:
            fail('voltage', f'no voltage file given for {rail}')
            continue
        drops = read_voltages(rail, path, args.supply)
        if drops is None:
            continue
        top_rows = {name: drop for name, drop in drops.items() if name not in partitions}
        if not top_rows:
            fail('voltage', f'{path} holds none of the top\'s own terminals')
            continue
        top_worst = max(top_rows.values())
        if rail in log_drops and abs(max(drops.values()) - log_drops[rail]) > LOG_TOLERANCE_MV:
            fail('voltage', f'{path} reads {max(drops.values()):.2f} mV at worst and the log '
                 f'{log_drops[rail]:.2f} mV, so the file is not from that run')
            continue
        stacked = {'top rows': (top_worst, None)}
        for instance, master in sorted(partitions.items()):
            if instance not in drops:
                fail('voltage', f'{path} has no terminal of {instance}')
                continue
            if own.get(master) is None or rail not in own[master]:
                continue
            stacked[instance] = (drops[instance], own[master][rail])
        for level, (top, part) in stacked.items():
            total = top + (part or 0.0)
            part_text = f'{part:9.2f}' if part is not None else f"{'-':>9}"
            lines.append(f'{rail:5} {level:12} {top:9.2f} {part_text} {total:8.2f} {limit_mv:6.1f}')
            if rail not in worst or total > worst[rail][0]:
                worst[rail] = (total, level)

    for line in lines:
        say(line)
    for rail in RAILS:
        if rail not in worst:
            continue
        total, level = worst[rail]
        verdict = 'PASS' if total <= limit_mv else 'FAIL'
        text = (f'{rail} stacked drop {total:.2f} mV ({100.0 * total / 1000.0 / args.supply:.2f}% of '
                f'{args.supply:.2f} V) at {level}, limit {limit_mv:.1f} mV')
        if verdict == 'FAIL':
            fail(rail, text)
        else:
            say(f'PASS {text}')
    for rail in RAILS:
        if rail not in worst and rail not in failures:
            fail(rail, 'no stacked figure')

    verdict = f"IR STACK FAILED: {', '.join(sorted(set(failures)))}" if failures else 'IR STACK PASSED'
    say(verdict)
    if args.report:
        with open(args.report, 'w') as handle:
            handle.write('\n'.join(output) + '\n')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
