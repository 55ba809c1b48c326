#!/usr/bin/env python3
import argparse
import collections
import sys


class TraceError(Exception):
    pass


# A signal of the top's own logic is any signal of the design outside the partitions and the
# bench's bound modules. Clocks are left out, because the power session gives them their periods.
def own_signal(name, design):
    if not name.startswith(design + "."):
        return False
    rest = name[len(design) + 1:].split(".")
    if rest[0].startswith(("u_lane", "u_shared", "u_idle_trace", "u_gate_")):
        return False
    return "clk" not in rest[-1]


def read_trace(path):
    scope = []
    signals = {}
    changes = collections.defaultdict(list)
    time = 0
    with open(path) as handle:
        definitions = True
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if definitions:
                if fields[0] == "$scope":
                    scope.append(fields[2])
                elif fields[0] == "$upscope":
                    scope.pop()
                elif fields[0] == "$var":
                    signals.setdefault(fields[3], (".".join(scope + [fields[4]]), int(fields[2])))
                elif fields[0] == "$enddefinitions":
                    definitions = False
                continue
            mark = line[0]
            if mark == "#":
                time = int(line[1:])
            elif mark in "01xz":
                changes[line[1:].strip()].append((time, mark))
            elif mark == "b":
                changes[fields[1]].append((time, fields[0][1:]))
            elif mark not in "$r":
                raise TraceError(f"{path}: unparsed line '{line.rstrip()}'")
    if not signals:
        raise TraceError(f"{path} defines no signal")
    return signals, changes, time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trace", required=True)
    parser.add_argument("--design", default="aec_tb.dut")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--settle", type=int, default=10)
    parser.add_argument("--least-cycles", type=int, default=100)
    args = parser.parse_args()
    try:
        signals, changes, end = read_trace(args.trace)

        # The idle window starts a few cycles after the last edge of any partition's gated clock.
        gated = [ident for ident, (name, _) in signals.items()
                 if name.startswith(args.design + ".u_") and name.count(".") == args.design.count(".") + 2
                 and name.endswith(".gclk")]
        if not gated:
            raise TraceError(f"{args.trace} holds no partition's gated clock")
        last_edge = max((time for ident in gated for time, _ in changes[ident]), default=0)
        start = last_edge + args.settle * args.period_ps
        cycles = (end - start) / args.period_ps
        if cycles < args.least_cycles:
            raise TraceError(f"{cycles:.0f} idle cycles after the last gated clock edge, under {args.least_cycles}")

        bits = 0
        flips = 0
        by_unit = collections.Counter()
        for ident, (name, width) in signals.items():
            if not own_signal(name, args.design):
                continue
            bits += width
            value = None
            for time, text in changes[ident]:
                text = text.rjust(width, "0")
                if value is not None and time > start:
                    count = sum(1 for old, new in zip(value, text) if old != new)
                    flips += count
                    by_unit[name[len(args.design) + 1:].split(".")[0]] += count
                value = text
        if not bits:
            raise TraceError(f"{args.trace} holds no signal of the top's own logic")
        activity = flips / bits / cycles
        shares = ", ".join(f"{unit} {100.0 * count / flips:.0f}%" for unit, count in by_unit.most_common(3)) \
            if flips else "none"
        print(f"PASS idle activity: {activity:.4f} transitions per bit and cycle over {bits} bits of the top's own "
              f"signals and {cycles:.0f} idle cycles ({shares})")
    except (TraceError, OSError, ValueError) as error:
        print(f"FAIL idle activity: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
