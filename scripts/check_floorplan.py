# Floorplan and scan check of the placed tile
#
# Run: openroad -python -exit scripts/check_floorplan.py [--results DIR]
#      [--config flow/config.mk] [--placed NAME.odb]

import argparse
import pathlib
import re
import sys
import tomllib

import odb

UTILIZATION_TOLERANCE = 0.005
FLUSH_TOLERANCE_UM = 0.1
PIN_LAYERS = {"M4", "M5", "M6", "M7"}
NORTH_PORTS = re.compile(r"^(clk|ring_clk|rst_n|ring_rst_n|ring_(in|out)_.*|scan_.*)$")
SOUTH_PORTS = re.compile(r"^lane_.*$")

failures = []


def check(condition, message):
    if condition:
        print(f"  ok    {message}")
    else:
        print(f"  MISS  {message}")
        failures.append(message)


def read_settings(config_path):
    """Read the exported variables of the flow settings and their includes."""
    settings = {}
    pending = [config_path]
    while pending:
        path = pending.pop(0)
        text = path.read_text().replace("\\\n", " ")
        for line in text.splitlines():
            included = re.match(r"^include\s+\$\(FLOW_DIR\)/(\S+)", line)
            if included:
                pending.append(config_path.parent / included.group(1))
                continue
            match = re.match(r"^(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
            if match:
                settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def load(path):
    if not path.is_file():
        sys.exit(f"check_floorplan: missing database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


def area(master, block):
    return microns(master.getWidth(), block) * microns(master.getHeight(), block)


def index_key(inst):
    return [int(number) for number in re.findall(r"\d+", inst.getName())]


def signal_loads(net, seen):
    """Input pins and ports reached from a net through buffers and inverters."""
    pins = []
    ports = []
    stack = [net]
    while stack:
        current = stack.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        ports.extend(bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            is_buffer = (len(inputs) == 1 and len(outputs) == 1
                         and re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()))
            if is_buffer:
                stack.append(outputs[0].getNet())
            else:
                pins.append(iterm)
    return pins, ports


def clock_port(inst):
    """The port behind a register's clock pin, through buffers and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if driver.getMaster().getName().startswith("ICG"):
            net = driver.findITerm("CLK").getNet()
            continue
        inputs = [iterm for iterm in driver.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the placed tile to its floorplan and scan targets.")
    parser.add_argument("--results", default="build/flow/results/asap7/alu_tile/base")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--placed", default="3_place.odb")
    parser.add_argument("--limits", default="signoff/alu_tile.limits.toml")
    arguments = parser.parse_args()
    results = pathlib.Path(arguments.results)
    settings = read_settings(pathlib.Path(arguments.config))

    print(f"Reading {results / '1_synth.odb'} and {results / arguments.placed}")
    _, synth = load(results / "1_synth.odb")
    _, block = load(results / arguments.placed)
    die = block.getDieArea()
    core = block.getCoreArea()

    # Routing layers
    print("Routing layers")
    limits = tomllib.loads(pathlib.Path(arguments.limits).read_text())
    top_layer = limits["routing"]["top_layer"]
    check(settings.get("MIN_ROUTING_LAYER") == "M2", f"MIN_ROUTING_LAYER is M2 ({settings.get('MIN_ROUTING_LAYER')})")
    check(settings.get("MAX_ROUTING_LAYER") == top_layer,
          f"MAX_ROUTING_LAYER is the specification's top layer {top_layer} ({settings.get('MAX_ROUTING_LAYER')})")

    # Starting utilization
    print("Utilization")
    scan_map = dict(pair.split(":") for pair in settings["SCAN_CELL_MAP"].split())
    database = block.getDataBase()
    cell_area = 0.0
    macro_area = 0.0
    for inst in synth.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(master, synth)
        elif master.getName() in scan_map:
            cell_area += area(database.findMaster(scan_map[master.getName()]), block)
        else:
            cell_area += area(master, synth)
    core_area = microns(core.dx(), block) * microns(core.dy(), block)
    start = (cell_area + macro_area) / core_area
    target = float(settings["TARGET_UTILIZATION"])
    check(abs(start - target) <= UTILIZATION_TOLERANCE,
          f"starting utilization {start:.4f} within {UTILIZATION_TOLERANCE} of {target} "
          f"(synthesized cells with scan flops {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    placed_area = sum(area(inst.getMaster(), block) for inst in block.getInsts())
    print(f"  info  placed utilization {placed_area / core_area:.4f}, taps and repair buffers included")
    width = microns(die.dx(), block)
    height = microns(die.dy(), block)
    aspect = float(settings["OUTLINE_ASPECT"])
    check(abs(height / width - aspect) < 0.01, f"outline {width:.2f} x {height:.2f} um is {aspect:g}:1, tall")

    # Macro columns
    print("Macros")
    data = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"), key=index_key)
    program = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x34"]
    check(len(data) == 10 and len(program) == 1, f"10 data memories and 1 program memory ({len(data)}, {len(program)})")
    tolerance = FLUSH_TOLERANCE_UM * block.getDbUnitsPerMicron()
    for k, inst in enumerate(data + program):
        label = f"M{k}" if k < 10 else "P"
        box = inst.getBBox()
        orient = str(inst.getOrient())
        west = k % 2 == 0 or k == 10
        if west:
            check(orient == "MY" and abs(box.xMin() - core.xMin()) <= tolerance,
                  f"{label} {inst.getName()} flush west, pins facing east ({orient})")
        else:
            check(orient == "R0" and abs(box.xMax() - core.xMax()) <= tolerance,
                  f"{label} {inst.getName()} flush east, pins facing west ({orient})")
        if k >= 2:
            below = data[k - 2].getBBox() if k < 10 else data[8].getBBox()
            gap = microns(box.yMin() - below.yMax(), block)
            check(0 <= gap < 1.0, f"{label} stands on the memory below it (gap {gap:.3f} um)")
        if k % 2 == 1 and k < 10:
            check(box.yMin() == data[k - 1].getBBox().yMin(), f"{label} level with M{k - 1}")
        status = inst.getPlacementStatus()
        check(status in ("FIRM", "LOCKED", "COVER"), f"{label} fixed ({status})")

    # Keep-outs
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * block.getDbUnitsPerMicron()
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * block.getDbUnitsPerMicron()
    keepouts = []
    for inst in data + program:
        box = inst.getBBox()
        keepouts.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in keepouts:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders.append(inst.getName())
                break
    check(not intruders, f"no standard cell inside a macro keep-out ({len(intruders)} found{': ' + intruders[0] if intruders else ''})")

    # Pin sides and layers
    print("Pins")
    sides = {"north": [], "south": [], "east": [], "west": []}
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        if box.yMax() == die.yMax():
            side = "north"
        elif box.yMin() == die.yMin():
            side = "south"
        elif box.xMax() == die.xMax():
            side = "east"
        else:
            side = "west"
        sides[side].append(name)
        wanted = "north" if NORTH_PORTS.match(name) else "south" if SOUTH_PORTS.match(name) else "unknown"
        if side != wanted or layer not in PIN_LAYERS:
            misplaced.append(f"{name} on the {side} edge on {layer}")
    check(len(sides["south"]) == 136, f"136 lane pins on the south edge ({len(sides['south'])})")
    check(len(sides["north"]) == 71, f"71 ring, clock, reset and scan pins on the north edge ({len(sides['north'])})")
    check(not sides["east"] and not sides["west"], f"no pins on the long edges ({len(sides['east']) + len(sides['west'])})")
    check(not misplaced, f"every pin on its edge and on M4 to M7 ({'; '.join(misplaced[:3])})")

    # Scan flops
    print("Scan")
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith("DFF")
             and not any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), inst.getName()) for pattern in excluded)]
    scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    check(not plain, f"every flop is scan-replaced but those listed in SCAN_EXCLUDE ({len(plain)} plain{': ' + plain[0] if plain else ''})")
    print(f"  info  {len(scan_flops)} scan flops")

    # Scan chains
    chain_count = int(settings["SCAN_CHAINS"])
    ring_chain = int(settings["SCAN_RING_CHAIN"])
    visited = set()
    chains_found = 0
    for chain in range(chain_count):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        clocks = set()
        end = None
        for _ in range(len(scan_flops) + 1):
            pins, ports = signal_loads(net, set())
            scan_inputs = [pin for pin in pins if pin.getMTerm().getName() == "SI"
                           and pin.getInst().getName() in scan_flops and pin.getInst().getName() not in visited]
            if ports and any(name == f"scan_out[{chain}]" for name in ports):
                end = f"scan_out[{chain}]"
                break
            if len(scan_inputs) != 1:
                end = f"{len(scan_inputs)} next flops"
                break
            inst = scan_inputs[0].getInst()
            visited.add(inst.getName())
            clocks.add(clock_port(inst))
            length += 1
            net = inst.findITerm("QN").getNet()
        wanted_clock = "ring_clk" if chain == ring_chain else "clk"
        good = end == f"scan_out[{chain}]" and length > 0 and clocks == {wanted_clock}
        chains_found += good
        check(good, f"chain {chain}: scan_in to {end}, {length} flops on {sorted(str(c) for c in clocks)}")
    check(chains_found == chain_count, f"{chain_count} chains stitched ({chains_found})")
    check(len(visited) == len(scan_flops), f"every scan flop on a chain ({len(visited)} of {len(scan_flops)})")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} misses")
        sys.exit(1)
    print("check_floorplan: PASS")


main()
