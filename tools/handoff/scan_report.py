#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import scan_shift
from scan_shift import BUFFER, INVERTER, NetlistError, is_kind
from tables import ReportError, input_lines, literal, simple_table, title, write

CLOCK_GATE = re.compile(r"^ICGx\d+$")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def plain(name):
    return "/".join(part.lstrip("\\") for part in name.split("/"))


# CLOCK TRACE
# A flop's clock is followed back from its CLK pin through buffers, inverters and clock gates, and
# up through the partitions' ports, to an input port of the top.
class ClockTrace:
    def __init__(self, design):
        self.design = design
        self.drivers = {}
        self.instances = {}
        self.roots = {}

    def module_drivers(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for instance in module.instances:
                if instance.master in self.design.modules:
                    child = self.design.modules[instance.master]
                    pins = [pin for pin in instance.connections if child.direction.get(pin) == "output"]
                else:
                    pins = [pin for pin in instance.connections if pin in OUTPUT_PINS]
                for pin in pins:
                    for position, bit in enumerate(instance.connections[pin]):
                        drivers[bit] = (instance, pin, position)
            for left, right in module.assigns:
                drivers[left] = ("assign", right, 0)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def instance(self, module, name):
        if module.name not in self.instances:
            self.instances[module.name] = {instance.name: instance for instance in module.instances}
        if name not in self.instances[module.name]:
            raise NetlistError(f"no instance {name} in {module.name}")
        return self.instances[module.name][name]

    def port_of(self, module, bit):
        """The input port bit of module that drives bit inside it."""
        key = (module.name, bit)
        if key in self.roots:
            return self.roots[key]
        seen = set()
        while True:
            if bit in seen:
                raise NetlistError(f"the clock net {bit} in {module.name} loops")
            seen.add(bit)
            if module.direction.get(bit.split("[")[0]) == "input":
                break
            if bit not in self.module_drivers(module):
                raise NetlistError(f"the clock net {bit} in {module.name} has no driver")
            driver, pin, position = self.module_drivers(module)[bit]
            if driver == "assign":
                bit = pin
            elif driver.master in self.design.modules:
                child = self.design.modules[driver.master]
                inner = self.port_of(child, child.bits(pin)[position])
                name, index = inner, 0
                if "[" in inner:
                    name = inner.split("[")[0]
                    index = child.bits(name).index(inner)
                bit = driver.connections[name][index]
            elif is_kind(driver.master, BUFFER) or is_kind(driver.master, INVERTER):
                bit = driver.connections["A"][0]
            elif is_kind(driver.master, CLOCK_GATE):
                bit = driver.connections["CLK"][0]
            else:
                raise NetlistError(f"the clock net {bit} in {module.name} is driven by a {driver.master}")
        self.roots[key] = bit
        return bit

    def clock_of(self, path):
        module = self.design.modules[self.design.top]
        stack = []
        parts = path.split("/")
        for part in parts[:-1]:
            instance = self.instance(module, part)
            stack.append((instance, module))
            module = self.design.modules[instance.master]
        flop = self.instance(module, parts[-1])
        if "CLK" not in flop.connections or not flop.connections["CLK"]:
            raise NetlistError(f"{plain(path)} has no clock net")
        bit = self.port_of(module, flop.connections["CLK"][0])
        while stack:
            instance, parent = stack.pop()
            name, index = bit, 0
            if "[" in bit:
                name = bit.split("[")[0]
                index = module.bits(name).index(bit)
            bit = self.port_of(parent, instance.connections[name][index])
            module = parent
        return bit


# SHIFT PROTOCOL
def read_protocol(constraints, mode):
    command = ["tclsh", os.path.join(HERE, "sdc_reader.tcl"), constraints, mode]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        failure = next((line for line in lines if line.startswith("FAIL ")), result.stderr.strip())
        raise ReportError(f"the constraints were not read: {failure}")
    clocks, cases, delays = {}, {}, {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "clock" and len(fields) == 3:
            clocks[fields[1]] = float(fields[2])
        elif fields[0] == "case" and len(fields) == 3:
            for port in fields[2].split():
                cases[port] = fields[1]
        elif fields[0] == "delay" and len(fields) == 6:
            if fields[3] in ("max", "both"):
                for port in fields[5].replace("{", "").replace("}", "").split():
                    delays[port] = float(fields[4])
        elif fields[0] != "ignored":
            raise ReportError(f"unparsed constraint record '{line}'")
    if not clocks or not cases:
        raise ReportError(f"{constraints} sets no clock or no case analysis in the {mode} mode")
    return clocks, cases, delays


# STIL
# IEEE 1450-1999 (STIL): the signals, a shift waveform table, the chains in ScanStructures, the
# load_unload procedure and a test_setup macro, which is what an ATPG tool's protocol file holds.
# In ScanCells a '!' stands before a cell whose data arrive inverted from the cell before it (or
# from scan_in), and ScanInversion gives the inversion from scan_in to scan_out.
def quoted(name):
    return f'"{name}"'


def port_bits(module):
    bits = {"input": [], "output": []}
    for port in module.ports:
        direction = module.direction.get(port)
        if direction not in bits:
            raise NetlistError(f"port {port} of {module.name} is {direction}")
        bits[direction].extend(module.bits(port))
    return bits


def write_stil(path, top, chains, clocks, cases, period, rise, strobe):
    bits = port_bits(top)
    clock_ports = sorted(clocks)
    chain_count = len(chains)
    scan_in = [chain["scan_in"] for chain in chains]
    scan_out = [chain["scan_out"] for chain in chains]
    data_in = [bit for bit in bits["input"] if bit not in clock_ports]
    lines = ["STIL 1.0;", "", f"// Scan chains of {top.name}, traced in the final netlists", ""]

    lines.append("Signals {")
    for bit in bits["input"]:
        lines.append(f"  {quoted(bit)} In {{ ScanIn; }}" if bit in scan_in else f"  {quoted(bit)} In;")
    for bit in bits["output"]:
        lines.append(f"  {quoted(bit)} Out {{ ScanOut; }}" if bit in scan_out else f"  {quoted(bit)} Out;")
    lines.append("}")
    lines.append("")

    def group(names):
        return "'" + " + ".join(quoted(name) for name in names) + "'"

    lines.append("SignalGroups {")
    lines.append(f"  \"_clocks\" = {group(clock_ports)};")
    lines.append(f"  \"_pi\" = {group(data_in)};")
    lines.append(f"  \"_po\" = {group(bits['output'])};")
    lines.append(f"  \"_si\" = {group(scan_in)} {{ ScanIn; }}")
    lines.append(f"  \"_so\" = {group(scan_out)} {{ ScanOut; }}")
    lines.append("}")
    lines.append("")

    # The clocks rise as late in the cycle as the tester's input budget allows, so the inputs change
    # at the start of the cycle, that budget after the last edge. scan_out is strobed before the next
    # edge, halfway into the time it is valid.
    lines.append("Timing {")
    lines.append("  WaveformTable \"shift\" {")
    lines.append(f"    Period '{period / 1000:g}ns';")
    lines.append("    Waveforms {")
    lines.append(f"      \"_clocks\" {{ 0 {{ '0ns' D; }} 1 {{ '0ns' U; }} P {{ '0ns' D; '{rise / 1000:g}ns' U; }} }}")
    lines.append("      \"_pi\" { 0 { '0ns' D; } 1 { '0ns' U; } N { '0ns' N; } }")
    lines.append(f"      \"_po\" {{ L {{ '0ns' X; '{strobe / 1000:g}ns' L; }} H {{ '0ns' X; '{strobe / 1000:g}ns' H; }} "
                 "X { '0ns' X; } }")
    lines.append("    }")
    lines.append("  }")
    lines.append("}")
    lines.append("")

    lines.append("ScanStructures {")
    for chain in chains:
        lines.append(f"  ScanChain \"chain{chain['index']}\" {{")
        lines.append(f"    ScanLength {len(chain['flops'])};")
        lines.append(f"    ScanIn {quoted(chain['scan_in'])};")
        lines.append(f"    ScanOut {quoted(chain['scan_out'])};")
        lines.append(f"    ScanEnable \"scan_en\";")
        lines.append(f"    ScanMasterClock {quoted(chain['clock'])};")
        lines.append(f"    ScanInversion {chain['inverts']};")
        lines.append("    ScanCells")
        for position, flop in enumerate(chain["flops"]):
            inverted = chain["links"][position] if position == 0 else 1 - chain["links"][position]
            lines.append(f"      {'! ' if inverted else ''}{quoted(flop)}")
        lines.append("    ;")
        lines.append("  }")
    lines.append("}")
    lines.append("")

    controls = [port for port in ("test_mode", "scan_en") if port in cases]
    resets = [bit for bit in bits["input"] if bit in ("rst_n", "reg_rst_n")]
    lines.append("Procedures {")
    lines.append("  \"load_unload\" {")
    lines.append("    W \"shift\";")
    settings = " ".join(f"{quoted(port)} = {cases[port]};" for port in controls)
    lines.append(f"    V {{ {settings} {' '.join(f'{quoted(bit)} = 1;' for bit in resets)} "
                 f"\"_clocks\" = {'0' * len(clock_ports)}; }}")
    lines.append(f"    Shift {{ V {{ \"_si\" = {'#' * chain_count}; \"_so\" = {'#' * chain_count}; "
                 f"\"_clocks\" = {'P' * len(clock_ports)}; }} }}")
    lines.append("  }")
    lines.append("}")
    lines.append("")

    # Reset with test_mode low, then test_mode, then the reset's release, each held for 8 cycles,
    # because the constraints take test_mode, scan_en and rst_n as steady for 6 clk cycles.
    pulse = "P" * len(clock_ports)
    lines.append("MacroDefs {")
    lines.append("  \"test_setup\" {")
    lines.append("    W \"shift\";")
    low = " ".join(f"{quoted(port)} = 0;" for port in controls + resets)
    lines.append(f"    Loop 8 {{ V {{ {low} \"_clocks\" = {pulse}; }} }}")
    lines.append(f"    Loop 8 {{ V {{ \"test_mode\" = 1; \"_clocks\" = {pulse}; }} }}")
    release = " ".join(f"{quoted(bit)} = 1;" for bit in resets)
    lines.append(f"    Loop 8 {{ V {{ {release} \"_clocks\" = {pulse}; }} }}")
    lines.append("  }")
    lines.append("}")
    write(path, "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stil", required=True)
    args = parser.parse_args()

    start = time.time()
    try:
        if not args.netlist:
            raise ReportError("no netlist given")
        design = scan_shift.Design(scan_shift.read_netlists(args.netlist), args.top)
        top = design.modules[args.top]
        for port in ("scan_in", "scan_out"):
            width = len(top.bits(port)) if port in top.direction else 0
            if width != args.chains:
                raise ReportError(f"{args.top} has {width} {port} bits for {args.chains} chains")
        clocks, cases, delays = read_protocol(args.constraints, "shift")
        for port in ("test_mode", "scan_en"):
            if port not in cases:
                raise ReportError(f"{args.constraints} does not hold {port} in the shift mode")
        periods = set(clocks.values())
        if len(periods) != 1:
            raise ReportError(f"the shift clocks differ in period: {clocks}")
        period = periods.pop()
        budgets = {}
        for port in ("scan_in", "scan_out"):
            values = {delays.get(bit) for bit in top.bits(port)}
            if len(values) != 1 or None in values:
                raise ReportError(f"{args.constraints} gives the {port} bits no single shift budget")
            budgets[port] = values.pop()
        rise = period - budgets["scan_in"]
        strobe = rise - budgets["scan_out"] / 2
        if rise - budgets["scan_out"] < 0:
            raise ReportError(f"the shift budgets of scan_in and scan_out overlap in a {period:g} ps cycle")

        # CHAINS
        trace = ClockTrace(design)
        chains = []
        owner = {}
        for index in range(args.chains):
            links = []
            flops, inversions, problem = scan_shift.trace_chain(design, index, links)
            if problem:
                raise ReportError(problem)
            if not flops:
                raise ReportError(f"chain {index} holds no flop")
            for flop in flops:
                if flop in owner:
                    raise ReportError(f"{plain(flop)} is on chains {owner[flop]} and {index}")
                owner[flop] = index
            chain_clocks = sorted({trace.clock_of(flop) for flop in flops})
            if len(chain_clocks) != 1:
                raise ReportError(f"chain {index} runs on {', '.join(chain_clocks)}")
            if chain_clocks[0] not in clocks:
                raise ReportError(f"chain {index} runs on {chain_clocks[0]}, which the constraints do not clock")
            regions = sorted({plain(flop).split("/")[0] if "/" in plain(flop) else args.top for flop in flops})
            chains.append({"index": index, "flops": [plain(flop) for flop in flops], "inverts": inversions % 2,
                           "links": links, "clock": chain_clocks[0], "region": ", ".join(regions),
                           "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]"})
        total = design.scan_flops(args.top)
        if len(owner) != total:
            raise ReportError(f"{total - len(owner)} of {total} scan flops are on no chain")

        # REPORT
        text = [title("Scan hand-off", "=")]
        text.append(f"The block has {args.chains} scan chains through {total:,} scan flops, traced from each "
                    "scan_in port to its scan_out port in the netlists named at the end. A chain's clock is "
                    "found by following the clock pin of each of its flops back to a port, and every flop of a "
                    "chain is on that clock. The scan flop has only a QN output, so every stage inverts the "
                    "shifted data.")
        text.append("")
        text.append(title("Chains", "-"))
        rows = [[chain["index"], chain["region"], chain["clock"], chain["scan_in"], chain["scan_out"],
                 f"{len(chain['flops']):,}", "yes" if chain["inverts"] else "no", literal(chain["flops"][0]),
                 literal(chain["flops"][-1])] for chain in chains]
        text.append(simple_table(["chain", "logic", "clock", "scan in", "scan out", "length", "inverts",
                                  "first flop", "last flop"], rows))
        longest = max(len(chain["flops"]) for chain in chains)
        text.append(f"The longest chain has {longest:,} flops, so a load takes {longest:,} shift cycles "
                    f"({longest * period / 1e6:.2f} us at {1e6 / period:g} MHz).")
        text.append("")

        text.append(title("Shift protocol", "-"))
        rows = [[port, cases[port], "case analysis of the shift mode"] for port in ("test_mode", "scan_en")]
        for clock_name in sorted(clocks):
            rows.append([clock_name, f"{clocks[clock_name] / 1000:g} ns ({1e6 / clocks[clock_name]:g} MHz)",
                         "clock period of the shift mode"])
        for reset in ("rst_n", "reg_rst_n"):
            if reset in top.direction:
                rows.append([reset, "1", "released before the shift, after test_mode"])
        text.append(simple_table(["signal", "during shift", "source"], rows))
        text.append(f"The values come from {args.constraints} read in the shift mode. With test_mode at 1 each "
                    "synchronised reset is replaced by its port, so the resets are released only after "
                    "test_mode is set. The constraints take test_mode, scan_en and rst_n as steady for 6 clk "
                    f"cycles after a change. The tester may change scan_in until {budgets['scan_in'] / 1000:g} "
                    f"ns after a rising edge, and scan_out is valid from {budgets['scan_out'] / 1000:g} ns "
                    "before the next one.")
        text.append("")
        text.append(title("Chain file", "-"))
        text.append(f"{args.stil} holds the chains as STIL (IEEE 1450-1999): the signals, a shift waveform "
                    "table, a ScanStructures block with every cell in shift order and its inversions, the "
                    "load_unload procedure and a test_setup macro.")
        text.append("")
        text.append(title("Inputs", "-"))
        text.append(input_lines(args.netlist + [args.constraints]))

        write_stil(args.stil, top, chains, clocks, cases, period, rise, strobe)
        write(args.out, "\n".join(text))
    except (ReportError, NetlistError, OSError) as error:
        print(f"FAIL scan: {error}")
        return 1
    print(f"PASS scan: {len(chains)} chains of {total:,} flops in {args.out} and {args.stil}, "
          f"{time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
