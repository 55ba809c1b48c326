#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d+$")
BUFFER = re.compile(r"^(BUF|HB)\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w+$")
LOCKUP = re.compile(r"^D[HL]Lx\d+$")


class NetlistError(Exception):
    pass


# STRUCTURAL VERILOG
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)",
                   re.S)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        token = match.group(1) or match.group(2) or match.group(3) or match.group(4)
        if token:
            tokens.append(token)
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits, 8 if base == "o" else 10), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.source}: expected {expected or 'a token'}, found {token}")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def modules(self):
        modules = []
        while self.peek() is not None:
            if self.take() == "module":
                modules.append(self.module())
        return modules

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bus = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            bus = (msb, self.number())
            self.take("]")
        while True:
            name = self.take()
            if bus:
                module.ranges[name] = bus
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
        module.assigns.extend(zip(left, right))

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)

    def instance(self, module, master):
        name = self.take()
        connections = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"no netlist {path}")
        with open(path) as handle:
            for module in Parser(tokenize(handle.read()), path).modules():
                if module.name in modules:
                    raise NetlistError(f"module {module.name} is defined twice")
                modules[module.name] = module
    return modules


# CHAIN TRACE
class Design:
    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.top = top
        self.loads = {}
        self.flop_count = {}

    def module_loads(self, module):
        # Loads of every net bit, as (instance, pin, bit position) or ("assign", target bit).
        if module.name not in self.loads:
            loads = {}
            for instance in module.instances:
                for pin, bits in instance.connections.items():
                    for position, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((instance, pin, position))
            for left, right in module.assigns:
                loads.setdefault(right, []).append(("assign", left, 0))
            self.loads[module.name] = loads
        return self.loads[module.name]

    def scan_flops(self, name):
        # Scan flops below a module, counted through its partitions.
        if name not in self.flop_count:
            count = 0
            for instance in self.modules[name].instances:
                if instance.master in self.modules:
                    count += self.scan_flops(instance.master)
                elif is_kind(instance.master, SCAN_FLOP):
                    count += 1
            self.flop_count[name] = count
        return self.flop_count[name]

    def port_bit(self, module, port, position):
        # The net bit inside module for position (0 is the left one) of a connection to port.
        return module.bits(port)[position]


def is_kind(master, pattern):
    match = MASTER.match(master)
    return bool(match and pattern.match(match.group(1)))


def trace_chain(design, chain, links=None):
    """Follows scan_in[chain] through buffers, inverters, lockups and scan flops to a scan_out port.

    If links is a list, it gets the parity of the inverters on each link into a flop and on the last
    link to scan_out, not counting the flops' own inversion."""
    stack = []
    link = 0
    module = design.modules[design.top]
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    where = f"scan_in[{chain}]"
    while True:
        targets = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            bit, parity = queue.pop()
            if bit in visited:
                continue
            visited.add(bit)
            base = bit.split("[")[0]
            if module.direction.get(base) == "output" and base == "scan_out":
                targets.append(("out", bit, parity))
            for instance, pin, position in design.module_loads(module).get(bit, []):
                if instance == "assign":
                    queue.append((pin, parity))
                elif instance.master in design.modules:
                    if pin == "scan_in":
                        targets.append(("down", (instance, pin, position), parity))
                elif is_kind(instance.master, SCAN_FLOP) and pin == "SI":
                    targets.append(("flop", instance, parity))
                elif is_kind(instance.master, BUFFER) and pin == "A":
                    queue.extend((out, parity) for out in instance.connections.get("Y", []))
                elif is_kind(instance.master, INVERTER) and pin == "A":
                    queue.extend((out, parity ^ 1) for out in instance.connections.get("Y", []))
                elif is_kind(instance.master, LOCKUP) and pin == "D":
                    queue.extend((out, parity) for out in instance.connections.get("Q", []))
        if not targets:
            return flops, inversions, f"chain {chain} breaks after {where}"
        if len(targets) > 1:
            names = ", ".join(describe(stack, target) for target in targets[:3])
            return flops, inversions, f"chain {chain} forks after {where} into {names}"
        kind, target, parity = targets[0]
        inversions += parity
        link += parity
        if kind == "flop":
            name = "/".join([frame.name for frame, _ in stack] + [target.name])
            if name in seen:
                return flops, inversions, f"chain {chain} loops at {name}"
            seen.add(name)
            flops.append(name)
            if links is not None:
                links.append(link % 2)
            link = 0
            inversions += 1
            where = name
            outputs = target.connections.get("QN", [])
            if not outputs:
                return flops, inversions, f"chain {chain} breaks at {name}, whose QN is open"
            net = outputs[0]
        elif kind == "down":
            instance, pin, position = target
            stack.append((instance, module))
            module = design.modules[instance.master]
            net = design.port_bit(module, pin, position)
            where = f"{instance.name}/{net}"
        elif not stack:
            if target != f"scan_out[{chain}]":
                return flops, inversions, f"chain {chain} ends at {target}"
            if links is not None:
                links.append(link % 2)
            return flops, inversions, None
        else:
            instance, parent = stack.pop()
            position = module.bits("scan_out").index(target)
            bits = instance.connections.get("scan_out", [])
            where = f"{instance.name}/{target}"
            if position >= len(bits):
                return flops, inversions, f"chain {chain} breaks at {where}, which is open"
            module = parent
            net = bits[position]


def describe(stack, target):
    kind, item, _ = target
    prefix = "/".join(frame.name for frame, _ in stack)
    if kind == "flop":
        name = item.name
    elif kind == "down":
        name = f"{item[0].name}/{item[1]}"
    else:
        name = item
    return f"{prefix}/{name}" if prefix else name


def trace(design, chains):
    results = []
    problems = []
    owner = {}
    for chain in range(chains):
        flops, inversions, problem = trace_chain(design, chain)
        if problem:
            problems.append(problem)
        for name in flops:
            if name in owner:
                problems.append(f"{name} is on chains {owner[name]} and {chain}")
            owner[name] = chain
        results.append({"chain": chain, "flops": flops, "inverts": inversions % 2, "complete": problem is None})
    total = design.scan_flops(design.top)
    if len(owner) != total:
        problems.append(f"{total - len(owner)} of {total} scan flops are on no chain")
    return results, problems, total


def check_stitch_log(path, results):
    if not os.path.isfile(path):
        return [f"no stitch log {path}"]
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan: chain (\d+) (?:on \w+ )?has (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        return [f"{path} reports no chain"]
    problems = []
    for chain, length in sorted(lengths.items()):
        if chain >= len(results):
            problems.append(f"{path} reports chain {chain}, which the netlist lacks")
        elif len(results[chain]["flops"]) != length:
            problems.append(f"chain {chain} has {len(results[chain]['flops'])} flops in the netlist and {length} "
                            f"in {path}")
    if not problems:
        print(f"scan shift: {path} gives chains {', '.join(map(str, sorted(lengths)))} their traced lengths")
    return problems


# CELL MODELS
SEQUENTIAL_MODELS = {
    # Nonblocking updates let every zero-delay clock buffer settle before any flop output moves.
    "SDFH": """module {name} (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  reg state;
  always @(posedge CLK) state <= SE ? SI : D;
  assign QN = ~state;
endmodule
""",
    "DFFHQN": """module {name} (QN, D, CLK);
  output QN;
  input D, CLK;
  reg state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule
""",
    "ICG": """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(*) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
""",
    "DLL": """module {name} (Q, D, CLK);
  output Q;
  input D, CLK;
  reg state;
  always @(*) if (!CLK) state = D;
  assign Q = state;
endmodule
""",
    "DHL": """module {name} (Q, D, CLK);
  output Q;
  input D, CLK;
  reg state;
  always @(*) if (CLK) state = D;
  assign Q = state;
endmodule
""",
}
SEQUENTIAL = re.compile(r"^(SDFH|DFFHQN|ICG|DLL|DHL)x\d+\w*$")


def kit_modules(cell_dir):
    modules = {}
    for file_name in KIT_FILES:
        path = os.path.join(cell_dir, file_name)
        if not os.path.isfile(path):
            raise NetlistError(f"no kit cell models at {path}")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = re.sub(r"specify.*?endspecify", "", match.group(0), flags=re.S)
    return modules


def write_models(design, cell_dir, macro_models, path):
    masters = set()
    for module in design.modules.values():
        masters.update(instance.master for instance in module.instances)
    defined = set(design.modules)
    for model in macro_models:
        with open(model) as handle:
            defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    kit = kit_modules(cell_dir)
    text = ["`timescale 1ns/1ps\n"]
    missing = []
    for master in sorted(masters - defined):
        match = MASTER.match(master)
        base = match.group(1) if match else None
        family = SEQUENTIAL.match(base) if base else None
        if family:
            text.append(SEQUENTIAL_MODELS[family.group(1)].format(name=master))
        elif base and f"{base}_ASAP7_75t_R" in kit:
            # The kit's models are RVT only, and every flavour has the same function.
            text.append(kit[f"{base}_ASAP7_75t_R"].replace(f"{base}_ASAP7_75t_R", master, 1) + "\n")
        else:
            missing.append(master)
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return missing


# TESTBENCH
def write_bench(design, results, margin, out):
    top = design.modules[design.top]
    lengths = [len(result["flops"]) if result["complete"] else 0 for result in results]
    longest = max(lengths + [design.scan_flops(design.top) // max(len(results), 1)])
    shifts = 2 * longest + margin
    with open(os.path.join(out, "scan_shift_params.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {len(results)};\n")
        handle.write(f"localparam int MARGIN = {margin};\n")
        handle.write(f"localparam int SHIFTS = {shifts};\n\n")
        for name, values in (("chain_length", lengths), ("chain_inverts", [r["inverts"] for r in results])):
            handle.write(f"function automatic int {name}(input int chain);\n  case (chain)\n")
            for chain, value in enumerate(values):
                handle.write(f"    {chain}: return {value};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
    connections = []
    for port in top.ports:
        direction = top.direction.get(port)
        if direction == "output":
            driver = "scan_out" if port == "scan_out" else ""
        elif port in ("clk", "reg_clk"):
            driver = "clk"
        elif port in ("rst_n", "reg_rst_n"):
            driver = "rst_n"
        elif port in ("test_mode", "scan_en", "scan_in"):
            driver = port
        elif direction == "input":
            driver = "'0"
        else:
            raise NetlistError(f"port {port} of {top.name} has no direction")
        connections.append(f"    .{port}({driver})")
    with open(os.path.join(out, "scan_shift_dut.svh"), "w") as handle:
        handle.write(f"{top.name} dut (\n" + ",\n".join(connections) + "\n);\n")
    return shifts


# RUN
class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def simulate(out, netlists, macro_models, plusargs, timeout):
    image = os.path.join(out, "scan_shift.vvp")
    compile_log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", out, "-o", image,
               os.path.join(HERE, "scan_shift_tb.sv"), os.path.join(out, "cells.v")] + macro_models + netlists
    start = time.time()
    with open(compile_log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if status != 0:
        raise NetlistError(f"iverilog failed (see {compile_log})")
    print(f"scan shift: compiled in {time.time() - start:.0f} s")
    start = time.time()
    run_log = os.path.join(out, "sim.log")
    with open(run_log, "w") as handle:
        try:
            status = subprocess.call(["vvp", "-n", image] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                     timeout=timeout)
        except subprocess.TimeoutExpired:
            raise NetlistError(f"the simulation ran past {timeout} s (see {run_log})")
    with open(run_log) as handle:
        lines = [line.rstrip() for line in handle if "$finish called" not in line]
    if status != 0:
        raise NetlistError(f"vvp exited with {status} (see {run_log})")
    print(f"scan shift: simulated in {time.time() - start:.0f} s")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                       "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--stitch-log", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    sys.stdout = Tee(sys.stdout, open(os.path.join(args.out, "scan_shift.log"), "w"))
    start = time.time()
    failures = []
    try:
        netlists = args.netlist
        if not netlists:
            raise NetlistError("no netlist given")
        design = Design(read_netlists(netlists), args.top)
        top = design.modules[args.top]
        for port in ("scan_in", "scan_out"):
            width = len(top.bits(port)) if port in top.direction else 0
            if width != args.chains:
                raise NetlistError(f"{args.top} has {width} {port} bits for {args.chains} chains")
        results, problems, total = trace(design, args.chains)
        failures.extend(problems)
        report = os.path.join(args.out, "chains.txt")
        with open(report, "w") as handle:
            handle.write("chain flops inverts first last\n")
            for result in results:
                flops = [name.lstrip("\\") for name in result["flops"]] or ["-"]
                handle.write(f"{result['chain']} {len(result['flops'])} {result['inverts']} {flops[0]} {flops[-1]}"
                             f"{'' if result['complete'] else ' (incomplete)'}\n")
            for result in results:
                names = [name.lstrip("\\") for name in result["flops"]]
                handle.write(f"\nchain {result['chain']}\n" + "\n".join(names) + "\n")
        print(f"scan shift: {total} scan flops in {args.top}")
        for result in results:
            state = "" if result["complete"] else ", incomplete"
            print(f"scan shift: trace of chain {result['chain']}: {len(result['flops'])} flops, "
                  f"{'inverting' if result['inverts'] else 'not inverting'}{state}")
        for path in args.stitch_log:
            failures.extend(check_stitch_log(path, results))
        missing = write_models(design, args.cells, args.macro_model, os.path.join(args.out, "cells.v"))
        if missing:
            raise NetlistError(f"no simulation model for {', '.join(missing)}")
        shifts = write_bench(design, results, args.margin, args.out)
        print(f"scan shift: simulating {shifts} shift cycles")
        lines = simulate(args.out, netlists, args.macro_model, args.plusarg, args.timeout)
        for line in lines:
            print(line)
        verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
        for chain in range(args.chains):
            if not any(re.match(rf"^chain {chain}: .*\bpass$", line) for line in lines):
                failures.append(f"the simulation gave no pass for chain {chain}")
        if any(line.startswith(("ERROR", "FAIL")) for line in lines) or verdicts != ["SCAN SHIFT PASS"]:
            failures.append("the simulation failed")
    except (NetlistError, OSError, subprocess.SubprocessError) as error:
        failures.append(str(error))
    for failure in failures:
        print(f"FAIL scan shift: {failure}")
    print(f"scan shift: {args.top} {'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
