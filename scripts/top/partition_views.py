#!/usr/bin/env python3

import argparse
import json
import os
import subprocess
import sys
import tempfile

PERIOD_PS = 889.0
INSIDE_SHARE = 0.3            # of the period, the partition's own part of a port path
# The partitions' internal clock latency from the clock pin is given at SS. The typical and fast
# figures scale it by the kit's buffer delays at those corners.
LATENCY_SCALE = {"slow": 1.0, "typ": 0.72, "fast": 0.57}
PIN_DEPTH = 0.192             # um into the block
PIN_WIDTH = 0.024             # um, the minimum width on M4 and M5
TRACK_OFFSET = 0.012          # M4 rows and M5 columns
TRACK_PITCH = 0.048
CORE_MARGIN = 1.08            # partition core inset from its outline
STRAP_WIDTH = 0.12            # M5 supply straps of the partition grid
STRAP_SPACING = 0.072
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.3
SRAM_ROW_HEIGHT = 84.0        # fakeram_256x128, the weight and history rows
EDGE_CLEARANCE = 2.0
OBS_CLEARANCE = 0.3           # pin edge strip left free of M4 and M5 obstruction
VOLTAGES = {"slow": 0.63, "typ": 0.70, "fast": 0.77}
TEMPERATURES = {"slow": 100, "typ": 0, "fast": 25}


def fail(message):
    sys.stderr.write(f"partition_views: {message}\n")
    sys.exit(1)


def read_ports(rtl_files, liberty_files, modules):
    with tempfile.TemporaryDirectory() as scratch:
        json_path = os.path.join(scratch, "ports.json")
        tops = " ".join(f"--top {name} --blackboxed-module {name}" for name in modules)
        # The kit cells that the RTL instantiates are read from their Liberty as black boxes.
        cells = "; ".join(f"read_liberty -lib {path}" for path in liberty_files)
        script = f"{cells}; read_slang -D SYNTHESIS {tops} {' '.join(rtl_files)}; write_json {json_path}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail("yosys could not read the partition RTL:\n" + result.stdout + result.stderr)
        with open(json_path) as handle:
            design = json.load(handle)
    found = {}
    for name in modules:
        if name not in design["modules"]:
            fail(f"module {name} not found in the RTL")
        ports = []
        for port_name, port in design["modules"][name]["ports"].items():
            width = len(port["bits"])
            offset = port.get("offset", 0)
            upto = port.get("upto", 0)
            if width == 1 and "offset" not in port:
                bits = [port_name]
            else:
                indices = range(offset, offset + width)
                bits = [f"{port_name}[{index}]" for index in (indices if upto else reversed(indices))]
            ports.append({"name": port_name, "direction": port["direction"], "width": width,
                          "offset": offset, "bits": bits})
        found[name] = ports
    return found


def on_track(position):
    steps = round((position - TRACK_OFFSET) / TRACK_PITCH)
    return TRACK_OFFSET + steps * TRACK_PITCH


# Pin centres on distinct tracks, evenly over [low, high].
def spread(bits, low, high):
    if not bits:
        return []
    tracks = int((high - low) / TRACK_PITCH)
    if tracks < len(bits):
        fail(f"{len(bits)} pins do not fit in {high - low:.2f} um")
    step = tracks / len(bits)
    first = on_track(low + TRACK_PITCH)
    return [(bit, first + int(index * step) * TRACK_PITCH) for index, bit in enumerate(bits)]


def bits_of(ports, prefixes):
    selected = []
    for port in ports:
        if any(port["name"].startswith(prefix) for prefix in prefixes):
            selected.extend(port["bits"])
    return selected


def lane_pins(ports, width, height):
    # The lane master is drawn as lane 0: every pin on the east edge, the clock at its middle and
    # the rest in the logic band under the weight row.
    middle = on_track(height / 2)
    others = [bit for port in ports if port["name"] != "clk" for bit in port["bits"]]
    band_top = height - CORE_MARGIN - SRAM_ROW_HEIGHT - EDGE_CLEARANCE
    placed = [("clk", "east", middle)]
    placed += [(bit, "east", y) for bit, y in spread(others, EDGE_CLEARANCE, band_top)]
    return placed


def shared_pins(ports, width, height):
    # Broadcast groups face their lanes in the band between the two SRAM rows, lanes 0 and 1 in
    # its upper half. Everything from the strip enters on the south edge, the clock at its middle.
    band_low = CORE_MARGIN + SRAM_ROW_HEIGHT + EDGE_CLEARANCE
    band_high = height - CORE_MARGIN - SRAM_ROW_HEIGHT - EDGE_CLEARANCE
    band_middle = (band_low + band_high) / 2
    placed = []
    for edge, upper, lower in (("west", "bc0_", "bc2_"), ("east", "bc1_", "bc3_")):
        placed += [(bit, edge, y) for bit, y in spread(bits_of(ports, [upper]), band_middle, band_high)]
        placed += [(bit, edge, y) for bit, y in spread(bits_of(ports, [lower]), band_low, band_middle)]
    middle = on_track(width / 2)
    south = [bit for port in ports if not port["name"].startswith("bc") and port["name"] != "clk"
             for bit in port["bits"]]
    half = len(south) // 2
    placed.append(("clk", "south", middle))
    placed += [(bit, "south", x) for bit, x in spread(south[:half], EDGE_CLEARANCE, middle - 1)]
    placed += [(bit, "south", x) for bit, x in spread(south[half:], middle + 1, width - EDGE_CLEARANCE)]
    return placed


def pin_rect(edge, centre, width, height):
    half = PIN_WIDTH / 2
    if edge == "east":
        return "M4", (width - PIN_DEPTH, centre - half, width, centre + half)
    if edge == "west":
        return "M4", (0.0, centre - half, PIN_DEPTH, centre + half)
    if edge == "south":
        return "M5", (centre - half, 0.0, centre + half, PIN_DEPTH)
    fail(f"no rule for the {edge} edge")


def straps(width, height):
    found = {"VDD": [], "VSS": []}
    x = CORE_MARGIN + STRAP_OFFSET
    while x + 2 * STRAP_WIDTH + STRAP_SPACING <= width - CORE_MARGIN:
        found["VDD"].append((x, CORE_MARGIN, x + STRAP_WIDTH, height - CORE_MARGIN))
        vss = x + STRAP_WIDTH + STRAP_SPACING
        found["VSS"].append((vss, CORE_MARGIN, vss + STRAP_WIDTH, height - CORE_MARGIN))
        x += STRAP_PITCH
    return found


def rect_text(rect):
    return "RECT " + " ".join(f"{value:.3f}" for value in rect) + " ;"


def write_lef(path, name, ports, placed, width, height):
    direction = {bit: port["direction"].upper() for port in ports for bit in port["bits"]}
    edges = {edge for _, edge, _ in placed}
    supply = straps(width, height)
    lines = [f"# Generated by scripts/top/partition_views.py: black box of {name} at its planned size.",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}", "  CLASS BLOCK ;", f"  ORIGIN 0 0 ;", f"  FOREIGN {name} 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for bit, edge, centre in placed:
        layer, rect = pin_rect(edge, centre, width, height)
        lines += [f"  PIN {bit}", f"    DIRECTION {direction[bit]} ;", "    USE SIGNAL ;",
                  "    PORT", f"      LAYER {layer} ;", f"        {rect_text(rect)}", "    END",
                  f"  END {bit}"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M5 ;"]
        lines += [f"        {rect_text(rect)}" for rect in supply[net]]
        lines += ["    END", f"  END {net}"]

    # Obstructions cover the block on M1 to M5, but leave each pin edge's strip free on the pin
    # layer and the supply straps free on M5.
    low_x = OBS_CLEARANCE if "west" in edges else 0.0
    high_x = width - OBS_CLEARANCE if "east" in edges else width
    low_y = OBS_CLEARANCE if "south" in edges else 0.0
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      {rect_text((0.0, 0.0, width, height))}"]
    lines += ["    LAYER M4 ;", f"      {rect_text((low_x, 0.0, high_x, height))}"]
    lines += ["    LAYER M5 ;"]
    columns = sorted(supply["VDD"] + supply["VSS"])
    left = 0.0
    for strap in columns:
        if strap[0] - STRAP_SPACING / 2 > left:
            lines.append(f"      {rect_text((left, low_y, strap[0] - STRAP_SPACING / 2, height))}")
        left = strap[2] + STRAP_SPACING / 2
    lines.append(f"      {rect_text((left, low_y, width, height))}")
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_liberty(path, name, ports, width, height, corner, slow_latency):
    inside = INSIDE_SHARE * PERIOD_PS
    # At the slow corner a port costs the partition's whole inside share. At the fast corner an
    # output leaves as early as a flop's clock-to-Q and an input asks no setup beyond its flop's.
    # The typical view lies midway.
    # Both count from the partition's registers, whose clock arrives the internal latency after the
    # pin, so an input's setup can be negative and its hold is that latency.
    latency = slow_latency * LATENCY_SCALE[corner]
    clock_to_output = latency + {"slow": inside, "typ": (inside + 40.0) / 2, "fast": 40.0}[corner]
    setup = {"slow": inside, "typ": (inside + 20.0) / 2, "fast": 20.0}[corner] - latency
    hold = latency
    loads = (1.0, 10.0, 50.0)
    delays = [clock_to_output + 1.5 * (load - 4.0) for load in loads]
    slews = [15.0 + 2.0 * load for load in loads]
    widths = sorted({port["width"] for port in ports if port["width"] > 1 or port["bits"][0] != port["name"]})
    lines = [f"/* Generated by scripts/top/partition_views.py: port budget view of {name}, {corner}. */",
             f"library ({name}_{corner}) {{",
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;', '  leakage_power_unit : "1nW" ;',
             "  capacitive_load_unit (1, ff) ;",
             "  nom_process : 1 ;",
             f"  nom_voltage : {VOLTAGES[corner]} ;",
             f"  nom_temperature : {TEMPERATURES[corner]} ;",
             "  lu_table_template (load_only) {", "    variable_1 : total_output_net_capacitance ;",
             "    index_1 (\"" + ", ".join(f"{load:.1f}" for load in loads) + "\") ;", "  }"]
    for bus_width in widths:
        lines += [f"  type (bus_{bus_width}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {bus_width} ;", f"    bit_from : {bus_width - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += [f"  cell ({name}) {{", f"    area : {width * height:.1f} ;", "    dont_touch : true ;",
              "    dont_use : true ;", "    interface_timing : true ;",
              "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }",
              "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"]
    for port in ports:
        scalar = port["bits"][0] == port["name"]
        head = f"pin ({port['name']})" if scalar else f"bus ({port['name']})"
        body = [] if scalar else [f"bus_type : bus_{port['width']} ;"]
        body.append(f"direction : {port['direction']} ;")
        if port["name"] == "clk":
            body += ["clock : true ;", "capacitance : 1.0 ;"]
        elif port["direction"] == "input":
            body += ["capacitance : 0.6 ;", "related_power_pin : VDD ;", "related_ground_pin : VSS ;"]
            for check, value in (("setup_rising", setup), ("hold_rising", hold)):
                body += ["timing () {", '  related_pin : "clk" ;', f"  timing_type : {check} ;",
                         f"  rise_constraint (scalar) {{ values (\"{value:.1f}\") ; }}",
                         f"  fall_constraint (scalar) {{ values (\"{value:.1f}\") ; }}", "}"]
        else:
            body += ["max_capacitance : 50.0 ;", "related_power_pin : VDD ;", "related_ground_pin : VSS ;",
                     "timing () {", '  related_pin : "clk" ;', "  timing_type : rising_edge ;"]
            for table, values in (("cell_rise", delays), ("cell_fall", delays),
                                  ("rise_transition", slews), ("fall_transition", slews)):
                body.append(f"  {table} (load_only) {{ values (\"" +
                            ", ".join(f"{value:.1f}" for value in values) + "\") ; }")
            body.append("}")
        lines.append(f"    {head} {{")
        lines += [f"      {line}" for line in body]
        lines.append("    }")
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="black-box LEF and budget Liberty of the partitions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lane-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--shared-size", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--clock-latency", type=float, required=True, metavar="PS",
                        help="partitions' internal clock latency at SS")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("rtl", nargs="+")
    arguments = parser.parse_args()

    if arguments.clock_latency <= 0:
        fail(f"clock latency of {arguments.clock_latency} ps is not positive")
    for path in arguments.rtl + arguments.liberty:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    ports = read_ports(arguments.rtl, arguments.liberty, ["aec_lane", "aec_shared"])
    os.makedirs(arguments.out, exist_ok=True)
    layouts = {"aec_lane": (lane_pins, arguments.lane_size),
               "aec_shared": (shared_pins, arguments.shared_size)}
    for name, (rule, (width, height)) in layouts.items():
        placed = rule(ports[name], width, height)
        if len(placed) != sum(port["width"] for port in ports[name]):
            fail(f"{name}: {len(placed)} pins placed for {sum(p['width'] for p in ports[name])} port bits")
        write_lef(os.path.join(arguments.out, f"{name}.lef"), name, ports[name], placed, width, height)
        for corner in ("slow", "typ", "fast"):
            write_liberty(os.path.join(arguments.out, f"{name}_{corner}.lib"), name, ports[name],
                          width, height, corner, arguments.clock_latency)
        print(f"{name}: {width} x {height} um, {len(placed)} signal pins")


if __name__ == "__main__":
    main()
