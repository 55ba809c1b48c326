import argparse
import fnmatch
import os
import re
import subprocess
import sys

# TARGETS
# Utilization counts cells, taps and macros over the core. Placement repair adds buffers to the
# synthesised cells that set the outline, so the tolerance allows more above the target than below.
UTILIZATION_BELOW = 3.0
UTILIZATION_ABOVE = 4.0
CLOCK_PIN_SPREAD = 1.0        # um from the middle of its edge
CHANNEL_MAX = 12.0
CORNER_SLACK = 0.3            # um, a row, as blocks move onto pin tracks and the core is whole rows
ASPECT_RATIO = 1.5
ASPECT_TOLERANCE = 0.02
SRAM_PIN_GAP = 3.0            # um free in front of an SRAM's pin edge, room for its hold buffers
SRAM_PIN_LAYER = "M4"
SYNCHRONISER_STAGE = "*sync*meta*"

LEVELS = {
    "aec_lane": {
        "utilization": 54.0,
        "max_layer": "M5",
        "supply_layer": "M5",
        "chains": 2,
        "pins": [(["clk"], "E"), (["*"], "E")],
        "clock_edge": "E",
        "srams": {"fakeram_256x128": (4, ["north"]), "fakeram7_128x64": (1, None)},
    },
    "aec_shared": {
        "utilization": 52.0,
        "max_layer": "M5",
        "supply_layer": "M5",
        "chains": 4,
        "pins": [(["bc0_*", "bc2_*"], "W"), (["bc1_*", "bc3_*"], "E"), (["*"], "S")],
        "clock_edge": "S",
        "srams": {"fakeram_256x128": (12, ["north", "south"])},
    },
    "aec_top": {
        "utilization": None,
        "max_layer": "M7",
        "supply_layer": "M9",
        "chains": 16,
        "pins": [(["s_axis_*"], "W"), (["m_axis_*"], "E"), (["*"], "S")],
        "clock_edge": "S",
        "partitions": {"u_lane0": ("R0", "north", "west"), "u_lane1": ("MY", "north", "east"),
                       "u_lane2": ("MX", "south", "west"), "u_lane3": ("R180", "south", "east"),
                       "u_shared": ("R0", None, None)},
        "srams": {"fakeram7_256x32": (1, None)},
        "sram_pin_edge": {"fakeram7_256x32": "E"},
        # The upright 256x32 stands in a 12 um channel: 2.5 um stay in front of its upper pins.
        "sram_pin_gap": 2.5,
        "own_chains": [12, 13, 14, 15],
        "partition_chains": {"u_lane0": [0, 1], "u_lane1": [2, 3], "u_lane2": [4, 5], "u_lane3": [6, 7],
                             "u_shared": [8, 9, 10, 11]},
    },
}

failures = []


def fail(item, message):
    failures.append(item)
    print(f"FAIL {item}: {message}")


def note(message):
    print(f"  {message}")


def make_variable(config, name):
    rule = "print-%:\n\t@echo '$($*)'\n"
    result = subprocess.run(["make", "--no-print-directory", "-s", "-f", config, "-f", "-",
                             f"print-{name}"], input=rule, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
    value = result.stdout.strip()
    if not value:
        raise RuntimeError(f"{config} sets no {name}")
    return value


def number_list(config, name, count):
    text = make_variable(config, name)
    try:
        values = [float(word) for word in text.split()]
    except ValueError:
        raise RuntimeError(f"{name} = '{text}' in {config} is not a list of numbers")
    if len(values) != count:
        raise RuntimeError(f"{name} = '{text}' in {config} does not have {count} numbers")
    return values


class Layout:
    def __init__(self, odb, path):
        self.db = odb.dbDatabase.create()
        if odb.read_db(self.db, path) is None:
            raise RuntimeError(f"{path} could not be read")
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())

    def microns(self, value):
        return value / self.dbu

    def box(self, rect):
        return (self.microns(rect.xMin()), self.microns(rect.yMin()), self.microns(rect.xMax()),
                self.microns(rect.yMax()))

    def macros(self):
        return [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]

    def cells(self):
        return [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]


def side_of(layout, box):
    left, bottom, right, top = box
    die_left, die_bottom, die_right, die_top = layout.die
    epsilon = 0.001
    if abs(left - die_left) < epsilon:
        return "W"
    if abs(right - die_right) < epsilon:
        return "E"
    if abs(bottom - die_bottom) < epsilon:
        return "S"
    if abs(top - die_top) < epsilon:
        return "N"
    return None


def utilization(layout):
    core_left, core_bottom, core_right, core_top = layout.core
    core_area = (core_right - core_left) * (core_top - core_bottom)
    used = 0.0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += layout.microns(master.getWidth()) * layout.microns(master.getHeight())
    return 100.0 * used / core_area


def check_utilization(layout, target):
    percent = utilization(layout)
    if target is None:
        note(f"utilization {percent:.1f}% (no target at this level)")
        return
    low = target - UTILIZATION_BELOW
    high = target + UTILIZATION_ABOVE
    if not low <= percent <= high:
        fail("utilization", f"{percent:.1f}% of the core, target {target}% (allowed {low} to {high})")
    else:
        note(f"utilization {percent:.1f}%, target {target}%")


def check_pins(layout, target):
    placed_sides = {}
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not pins or not any(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in pins):
            fail("pins", f"{name} is not placed")
            continue
        placed_sides[name] = side_of(layout, layout.box(bterm.getBBox()))
    for name, side in sorted(placed_sides.items()):
        base = re.sub(r"\[\d+\]$", "", name)
        for patterns, wanted in target["pins"]:
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                break
        if side != wanted:
            fail("pins", f"{name} is on the {side or 'inside'} edge, not {wanted}")
    clock = layout.block.findBTerm("clk")
    if clock is None:
        fail("pins", "no clk port")
        return
    left, bottom, right, top = layout.box(clock.getBBox())
    die_left, die_bottom, die_right, die_top = layout.die
    if target["clock_edge"] in ("N", "S"):
        offset = (left + right) / 2 - (die_left + die_right) / 2
    else:
        offset = (bottom + top) / 2 - (die_bottom + die_top) / 2
    if abs(offset) > CLOCK_PIN_SPREAD:
        fail("pins", f"clk is {offset:.2f} um from the middle of its edge")
    note(f"{len(placed_sides)} signal pins checked for their edges")


def check_stream_pins(layout):
    # Both streams enter the horizontal channels at mid-height, between the lanes.
    lane0 = layout.block.findInst("u_lane0")
    lane2 = layout.block.findInst("u_lane2")
    if lane0 is None or lane2 is None:
        return
    low = layout.box(lane2.getBBox())[3]
    high = layout.box(lane0.getBBox())[1]
    for bterm in layout.block.getBTerms():
        if not (bterm.getName().startswith("s_axis_") or bterm.getName().startswith("m_axis_")):
            continue
        _, bottom, _, top = layout.box(bterm.getBBox())
        if bottom < low or top > high:
            fail("pins", f"{bterm.getName()} at {bottom:.2f} um lies outside the channel {low:.2f} to {high:.2f}")


def check_macros(layout, target, halo_x, halo_y, legal):
    core_left, core_bottom, core_right, core_top = layout.core
    macros = layout.macros()
    for inst in macros:
        name = inst.getName()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail("macros", f"{name} is {inst.getPlacementStatus()}, not fixed")
        left, bottom, right, top = layout.box(inst.getBBox())
        if left < core_left - 0.001 or bottom < core_bottom - 0.001 or right > core_right + 0.001 \
                or top > core_top + 0.001:
            fail("macros", f"{name} leaves the core")

    # SRAM rows and orientation
    # place_macro puts the SRAM pins on M4 tracks, and the core edges lie off the M4 grid, so an SRAM in
    # an edge row stands up to one M4 pitch inside the edge (0.024 um in the shared partition's south row).
    edge_slack = layout.microns(layout.db.getTech().findLayer(SRAM_PIN_LAYER).getPitch())
    for master_name, (count, edges) in target["srams"].items():
        found = [inst for inst in macros if inst.getMaster().getName() == master_name]
        if len(found) != count:
            fail("orientation", f"{len(found)} {master_name}, expected {count}")
            continue
        for inst in found:
            orientation = inst.getOrient()
            wanted_edge = target.get("sram_pin_edge", {}).get(master_name)
            pin_edge = sram_pin_edge(layout, inst)
            # A turned SRAM passes the abstract's checks but not a real memory's, whose gates must run
            # the same way as the die's.
            if orientation not in ("R0", "R180", "MX", "MY"):
                fail("orientation", f"{inst.getName()} is turned {orientation}, across the die's gate direction")
            if wanted_edge is not None and pin_edge != wanted_edge:
                fail("orientation", f"{inst.getName()} at {orientation} has its pins {pin_edge}, not {wanted_edge}")
            check_pin_gap(layout, inst, pin_edge, macros, target.get("sram_pin_gap", SRAM_PIN_GAP))
            if edges is not None:
                left, bottom, right, top = layout.box(inst.getBBox())
                on_edge = [edge for edge, distance in (("north", core_top - top), ("south", bottom - core_bottom))
                           if abs(distance) < edge_slack]
                if not on_edge or on_edge[0] not in edges:
                    fail("orientation", f"{inst.getName()} is not in a row on the core's {' or '.join(edges)} edge")
        if edges is not None and len(edges) == 2:
            north = sum(1 for inst in found if abs(core_top - layout.box(inst.getBBox())[3]) < edge_slack)
            if north != count // 2:
                fail("orientation", f"{north} of {count} {master_name} on the north edge, expected {count // 2}")

    # Partitions at the top
    partitions = target.get("partitions", {})
    boxes = {}
    for name, (orientation, row, column) in partitions.items():
        inst = layout.block.findInst(name)
        if inst is None:
            fail("orientation", f"no partition {name}")
            continue
        boxes[name] = layout.box(inst.getBBox())
        if inst.getOrient() != orientation:
            fail("orientation", f"{name} is {inst.getOrient()}, expected {orientation}")
        left, bottom, right, top = boxes[name]
        corners = {"north": abs(core_top - top) < CORNER_SLACK, "south": abs(bottom - core_bottom) < CORNER_SLACK,
                   "west": abs(left - core_left) < CORNER_SLACK, "east": abs(core_right - right) < CORNER_SLACK}
        if row is not None and not (corners[row] and corners[column]):
            fail("orientation", f"{name} is not at the core's {row}-{column} corner")
    if len(boxes) == len(partitions) and partitions:
        gaps = {"lane 0 to shared": boxes["u_shared"][0] - boxes["u_lane0"][2],
                "shared to lane 1": boxes["u_lane1"][0] - boxes["u_shared"][2],
                "lane 2 to lane 0": boxes["u_lane0"][1] - boxes["u_lane2"][3],
                "lane 3 to lane 1": boxes["u_lane1"][1] - boxes["u_lane3"][3]}
        for label, gap in gaps.items():
            if not 0.0 < gap <= CHANNEL_MAX + 0.001:
                fail("channels", f"{label} channel is {gap:.3f} um, allowed up to {CHANNEL_MAX}")
        die_left, die_bottom, die_right, die_top = layout.die
        aspect = (die_right - die_left) / (die_top - die_bottom)
        if abs(aspect - ASPECT_RATIO) > ASPECT_TOLERANCE:
            fail("outline", f"die aspect ratio {aspect:.3f}, target {ASPECT_RATIO}")

    # Keep-outs: no row and no standard cell within the halo of a macro
    keepouts = []
    for inst in macros:
        left, bottom, right, top = layout.box(inst.getBBox())
        keepouts.append((inst.getName(), (left - halo_x + 0.001, bottom - halo_y + 0.001,
                                          right + halo_x - 0.001, top + halo_y - 0.001)))
    for row in layout.block.getRows():
        box = layout.box(row.getBBox())
        for name, zone in keepouts:
            if overlaps(box, zone):
                fail("keepouts", f"row {row.getName()} enters the halo of {name}")
                break
    # Global placement spreads the cells without regard to rows, and only the detailed placer keeps them
    # out of the row-free halos, so cells are held to the halos on a legal placement alone.
    intruders = 0
    for inst in layout.cells() if legal else []:
        if not inst.isPlaced():
            continue
        box = layout.box(inst.getBBox())
        for name, zone in keepouts:
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 5:
                    fail("keepouts", f"cell {inst.getName()} lies within the halo of {name}")
                break
    if intruders > 5:
        fail("keepouts", f"{intruders} cells in all lie within macro halos")
    if not legal:
        note("global placement: rows checked against the halos, cells not")
    note(f"{len(macros)} macros checked, halo {halo_x} x {halo_y} um")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def sram_pin_edge(layout, inst):
    left, bottom, right, top = layout.box(inst.getBBox())
    edges = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_left, pin_bottom, pin_right, pin_top = layout.box(iterm.getBBox())
        distances = {"W": pin_left - left, "E": right - pin_right, "S": pin_bottom - bottom, "N": top - pin_top}
        edges.add(min(distances, key=distances.get))
    return edges.pop() if len(edges) == 1 else "mixed"


def check_pin_gap(layout, inst, edge, macros, gap):
    left, bottom, right, top = layout.box(inst.getBBox())
    front = {"W": (left - gap, bottom, left, top), "E": (right, bottom, right + gap, top),
             "S": (left, bottom - gap, right, bottom), "N": (left, top, right, top + gap)}
    if edge not in front:
        fail("orientation", f"{inst.getName()} has pins on more than one edge")
        return
    zone = front[edge]
    if zone[0] < layout.core[0] - 0.001 or zone[2] > layout.core[2] + 0.001 \
            or zone[1] < layout.core[1] - 0.001 or zone[3] > layout.core[3] + 0.001:
        fail("orientation", f"{inst.getName()} faces its pins out of the core")
    for other in macros:
        if other is not inst and overlaps(layout.box(other.getBBox()), zone):
            fail("orientation", f"{inst.getName()} faces its pins into {other.getName()}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


# The first driver back from a net that is not a buffer or an inverter: a port or a cell's pin.
def source_of(net):
    import odb
    for _ in range(100):
        driver = driver_of(net)
        if not isinstance(driver, odb.dbITerm):
            return driver
        inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if len(inputs) != 1 or is_scan_flop(driver.getInst()) or driver.getInst().getMaster().isBlock():
            return driver
        net = inputs[0].getNet()
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# A chain is walked back from its scan_out port to its scan_in port, through buffers and inverters.
def trace_chain(layout, index):
    import odb
    port = layout.block.findBTerm(f"scan_out[{index}]")
    net = port.getNet() if port else None
    flops = []
    seen = set()
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            return None, f"scan_out[{index}] chain has an undriven net {net.getName()}"
        if isinstance(driver, odb.dbITerm):
            inst = driver.getInst()
            if inst.getName() in seen:
                return None, f"scan_out[{index}] chain loops at {inst.getName()}"
            seen.add(inst.getName())
            if is_scan_flop(inst):
                flops.append(inst)
                scan_in = inst.findITerm("SI")
            else:
                inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
                if len(inputs) != 1:
                    return None, f"scan_out[{index}] chain passes {inst.getName()}, which is no buffer"
                scan_in = inputs[0]
            net = scan_in.getNet()
            if net is None:
                return None, f"scan_out[{index}] chain stops at an open {inst.getName()}/SI"
            continue
        name = driver.getName()
        if name != f"scan_in[{index}]":
            return None, f"scan_out[{index}] chain starts at {name}, not scan_in[{index}]"
        return flops, None
    return None, f"scan_out[{index}] has no net"


def check_scan(layout, target, config_chains):
    count = target["chains"]
    if config_chains is not None and config_chains != count:
        fail("scan", f"the flow stitches {config_chains} chains, target {count}")
    for name in ["scan_en", "test_mode"] + [f"scan_in[{i}]" for i in range(count)] + \
            [f"scan_out[{i}]" for i in range(count)]:
        if layout.block.findBTerm(name) is None:
            fail("scan", f"no port {name}")
    if layout.block.findBTerm(f"scan_in[{count}]") is not None:
        fail("scan", f"more than {count} scan inputs")
    if "scan" in failures:
        return

    own = target.get("own_chains", list(range(count)))
    for partition, indices in target.get("partition_chains", {}).items():
        inst = layout.block.findInst(partition)
        if inst is None:
            continue
        for position, index in enumerate(indices):
            for direction in ("in", "out"):
                port = layout.block.findBTerm(f"scan_{direction}[{index}]")
                pin = inst.findITerm(f"scan_{direction}[{position}]")
                if direction == "in":
                    source = source_of(pin.getNet()) if pin is not None and pin.getNet() else None
                    wired = source is not None and source.getName() == port.getName()
                else:
                    source = source_of(port.getNet()) if port.getNet() else None
                    wired = source is not None and source.getName() == pin.getName() \
                        and source.getInst().getName() == partition
                if not wired:
                    fail("scan", f"scan_{direction}[{index}] is not wired to {partition}/scan_{direction}[{position}]")

    scan_flops = [inst for inst in layout.cells() if is_scan_flop(inst)]
    stitched = [inst for inst in scan_flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        note(f"chains not stitched yet ({len(scan_flops)} scan flops): scan ports present")
        return
    in_chains = set()
    for index in own:
        flops, problem = trace_chain(layout, index)
        if problem:
            fail("scan", problem)
            continue
        if not flops:
            fail("scan", f"chain {index} holds no flop")
            continue
        if fnmatch.fnmatchcase(flops[0].getName(), SYNCHRONISER_STAGE):
            fail("scan", f"chain {index} ends on the synchroniser stage {flops[0].getName()}")
        in_chains.update(inst.getName() for inst in flops)
        note(f"chain {index}: {len(flops)} flops")
    outside = [inst.getName() for inst in scan_flops if inst.getName() not in in_chains]
    if outside:
        fail("scan", f"{len(outside)} scan flops on no chain, such as {outside[0]}")


def check_layers(layout, target, config_max, supply_pins):
    if config_max != target["max_layer"]:
        fail("layers", f"MAX_ROUTING_LAYER is {config_max}, target {target['max_layer']}")
    tech = layout.db.getTech()
    limit = tech.findLayer(target["max_layer"]).getRoutingLevel()
    for bterm in layout.block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                wanted = supply_pins if bterm.getSigType() in ("POWER", "GROUND") else None
                if wanted is not None and layer.getName() != wanted:
                    fail("layers", f"supply pin {bterm.getName()} on {layer.getName()}, expected {wanted}")
                if wanted is None and layer.getRoutingLevel() > limit:
                    fail("layers", f"pin {bterm.getName()} on {layer.getName()}, above {target['max_layer']}")
    wires = 0
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wires += 1
        for layer_name in wire_layers(net.getWire()):
            if tech.findLayer(layer_name).getRoutingLevel() > limit:
                fail("layers", f"net {net.getName()} is routed on {layer_name}")
                break
    note(f"routing to {config_max}; {wires} routed signal nets checked")


def wire_layers(wire):
    import odb
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    found = set()
    while True:
        kind = decoder.next()
        if kind == odb.dbWireDecoder.END_DECODE:
            return found
        if kind in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            found.add(decoder.getLayer().getName())


def main():
    parser = argparse.ArgumentParser(
        description="placed design against the floorplan and scan targets",
        usage="openroad -python -exit scripts/check_floorplan.py --level NAME --db PLACED.odb --config CONFIG.mk "
              "[--global-placement]")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--db", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalised yet, so no cell is held to the macro halos")
    arguments = parser.parse_args()
    target = LEVELS[arguments.level]

    for path in (arguments.db, arguments.config):
        if not os.path.isfile(path):
            raise RuntimeError(f"missing file {path}")
    config_max = make_variable(arguments.config, "MAX_ROUTING_LAYER")
    halo_x = number_list(arguments.config, "MACRO_ROWS_HALO_X", 1)[0]
    halo_y = number_list(arguments.config, "MACRO_ROWS_HALO_Y", 1)[0]
    if arguments.level == "aec_top":
        config_chains = None
    else:
        config_chains = int(number_list(arguments.config, "SCAN_CHAINS", 1)[0])

    import odb
    layout = Layout(odb, arguments.db)
    print(f"{arguments.level}: {arguments.db}")
    check_utilization(layout, target["utilization"])
    check_pins(layout, target)
    if arguments.level == "aec_top":
        check_stream_pins(layout)
    check_macros(layout, target, halo_x, halo_y, not arguments.global_placement)
    check_scan(layout, target, config_chains)
    check_layers(layout, target, config_max, target["supply_layer"])


if __name__ == "__main__":
    try:
        main()
    except Exception as problem:
        fail("run", f"{type(problem).__name__}: {problem}")
    if failures:
        print(f"FLOORPLAN CHECK FAILED: {', '.join(sorted(set(failures)))}")
        sys.stdout.flush()
        os._exit(1)
    print("FLOORPLAN CHECK PASSED")
    sys.stdout.flush()
    os._exit(0)
