import math
import re
import sys

import os

import odb

UTILIZATION_PCT = 48.0
ASPECT = 1.6
PLACED_UTILIZATION_MAX_PCT = 60.0
ROW_MIN_UM = 14.0
ARRAY_CHANNEL_UM = 24.0
CHAIN_LENGTH = 400
DOMAINS = ["clk_core", "clk_fabric", "clk_csr"]
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = {"M1", "M2", "M5", "M8", "M9"}
STACK_PAD_MAX_UM = 1.0

# side of each interface's pins, and their order along the north edge
SIDES = {
    "rd_": "north", "wr0_": "north", "wr1_": "north", "wr2_": "north", "wr3_": "north",
    "hdr_": "south", "cpl_": "south", "csr_": "south", "scan_": "south", "pld_": "south",
    "tx_in_": "west", "tx_out_": "east",
}
NORTH_ORDER = ["rd_", "wr0_", "wr1_", "wr2_", "wr3_"]
UNDER_ARRAY = ["hdr_", "cpl_", "csr_", "scan_"]
UNDER_LANES = ["pld_"]
SETTING_EDGES = {
    "PINS_NORTH": "north", "PINS_SOUTH_ARRAY": "south", "PINS_SOUTH_LANES": "south",
    "PINS_WEST": "west", "PINS_EAST": "east",
}
CHAIN_CELLS = re.compile(r"^(BUF|INV|HB)")
CLOCK_CELLS = re.compile(r"^(BUF|INV|HB|ICG|CKINV)")

USAGE = "openroad -python -exit scripts/check_floorplan.py WORK_HOME PLATFORM/DESIGN/VARIANT CONFIG..."

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def read_settings(path):
    settings = {}
    with open(path) as config:
        text = config.read()
    # make's continuation lines are one setting
    for line in re.sub(r"\\\n", " ", text).splitlines():
        line = line.split("#")[0].strip()
        if not line or line.startswith(("ifeq", "endif", "else")) or ":=" in line and "shell" in line:
            continue
        match = re.match(r"^(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
        elif not re.match(r"^[A-Z_]+\s*:?=", line):
            raise ValueError(f"{path}: cannot read '{line}'")
    return settings


def prefix_of(name):
    for prefix in sorted(SIDES, key=len, reverse=True):
        if name.startswith(prefix):
            return prefix
    return None


def check_settings(settings):
    if float(settings["FLOORPLAN_UTILIZATION"]) != UTILIZATION_PCT:
        fail(f"FLOORPLAN_UTILIZATION is {settings['FLOORPLAN_UTILIZATION']}, not {UTILIZATION_PCT}")
    if float(settings["FLOORPLAN_ASPECT"]) != ASPECT:
        fail(f"FLOORPLAN_ASPECT is {settings['FLOORPLAN_ASPECT']}, not {ASPECT}")
    if settings["MAX_ROUTING_LAYER"] != SIGNAL_LAYERS[-1]:
        fail(f"MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not {SIGNAL_LAYERS[-1]}")
    if settings["MIN_ROUTING_LAYER"] not in SIGNAL_LAYERS:
        fail(f"MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}")
    if int(settings["SCAN_CHAIN_LENGTH"]) > CHAIN_LENGTH:
        fail(f"SCAN_CHAIN_LENGTH is {settings['SCAN_CHAIN_LENGTH']}, over {CHAIN_LENGTH}")
    for variable, edge in SETTING_EDGES.items():
        for pattern in settings[variable].split():
            prefix = prefix_of(pattern)
            if prefix and SIDES[prefix] != edge:
                fail(f"{variable} puts {pattern} on the {edge} edge, the target is {SIDES[prefix]}")
    north = [prefix_of(pattern) for pattern in settings["PINS_NORTH"].split()]
    if [prefix for prefix in north if prefix in NORTH_ORDER] != NORTH_ORDER:
        fail(f"PINS_NORTH order is {north}, the target is {NORTH_ORDER}")
    for variable, wanted in (("PINS_SOUTH_ARRAY", UNDER_ARRAY), ("PINS_SOUTH_LANES", UNDER_LANES)):
        found = {prefix_of(pattern) for pattern in settings[variable].split()}
        for prefix in wanted:
            if prefix not in found:
                fail(f"{variable} lacks {prefix}*")


def um(value, dbu):
    return value / dbu


def check_outline(block, dbu, report):
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    if width <= height or abs(width / height - ASPECT) > 0.02 * ASPECT:
        fail(f"die is {width:.1f} x {height:.1f} um, aspect {width / height:.3f}, target {ASPECT} long east-west")
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    start = 100 * (float(report["cell_area_um2"]) + float(report["macro_area_um2"])) / core_area
    if abs(start - UTILIZATION_PCT) > 0.5:
        fail(f"starting utilization {start:.2f}%, target {UTILIZATION_PCT}%")
    # fill and decap cells, placed only after routing, are not counted
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                 for inst in block.getInsts()
                 if inst.getMaster().getType() != "CORE_SPACER"
                 and not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    placed_pct = 100 * placed / core_area
    if placed_pct > PLACED_UTILIZATION_MAX_PCT:
        fail(f"placed utilization {placed_pct:.1f}%, over {PLACED_UTILIZATION_MAX_PCT}%")
    print(f"die {width:.3f} x {height:.3f} um, start {start:.2f}%, placed {placed_pct:.1f}%")


def band_top(block, tech, dbu):
    core = block.getCoreArea()
    row_height = um(block.getRows()[0].getSite().getHeight(), dbu)
    wires = sum(1 for term in block.getBTerms() if term.getName().startswith("tx_in_"))
    tracks = sum(dbu / tech.findLayer(layer).getPitch() for layer in ("M4", "M6"))
    height = math.ceil(wires / (0.75 * 0.8 * tracks) / row_height) * row_height
    return um(core.yMin(), dbu) + height


def check_keepouts(block, tech, dbu, settings):
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * dbu
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * dbu
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    zones = [(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y, inst.getName())
             for inst in macros for box in [inst.getBBox()]]
    for row in block.getRows():
        box = row.getBBox()
        if um(box.dx(), dbu) < ROW_MIN_UM - 1e-6:
            fail(f"row {row.getName()} is {um(box.dx(), dbu):.2f} um wide")
        for x0, y0, x1, y1, name in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                fail(f"row {row.getName()} reaches into macro {name} or its halo")
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1, name in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                fail(f"cell {inst.getName()} lies in the keep-out of macro {name}")
    top = band_top(block, tech, dbu)
    for inst in macros:
        if um(inst.getBBox().yMin(), dbu) < top - 1e-6:
            fail(f"macro {inst.getName()} reaches into the pass-through band below {top:.2f} um")
    return top


def check_array(block, dbu):
    array = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x256"]
    columns = sorted({inst.getBBox().xMin() for inst in array})
    if len(array) != 8 or len(columns) != 4:
        fail(f"prefetch array has {len(array)} macros in {len(columns)} columns, target 8 in 4")
        return None
    for inst in array:
        column = columns.index(inst.getBBox().xMin())
        wanted = "MY" if column in (0, 2) else "R0"
        if inst.getOrient() != wanted:
            fail(f"array macro {inst.getName()} in column {column + 1} is {inst.getOrient()}, target {wanted}")
    width = array[0].getMaster().getWidth()
    gaps = [um(columns[i + 1] - columns[i] - width, dbu) for i in range(3)]
    if abs(gaps[0] - ARRAY_CHANNEL_UM) > 0.2 or abs(gaps[2] - ARRAY_CHANNEL_UM) > 0.2 or abs(gaps[1]) > 0.01:
        fail(f"array column gaps are {gaps} um, target {ARRAY_CHANNEL_UM}, 0, {ARRAY_CHANNEL_UM}")
    return um(columns[3] + width, dbu)


def pin_side(term, die):
    box = term.getBPins()[0].getBBox()
    if box.yMax() == die.yMax():
        return "north", box
    if box.yMin() == die.yMin():
        return "south", box
    if box.xMin() == die.xMin():
        return "west", box
    if box.xMax() == die.xMax():
        return "east", box
    return None, box


def check_pins(block, dbu, top, array_east):
    die = block.getDieArea()
    spans = {}
    layers = {"west": {}, "east": {}}
    for term in block.getBTerms():
        name = term.getName()
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        if not term.getBPins():
            fail(f"port {name} has no pin")
            continue
        side, box = pin_side(term, die)
        layer = term.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            fail(f"port {name} is on {layer}")
        prefix = prefix_of(name)
        if prefix is None:
            continue
        if side != SIDES[prefix]:
            fail(f"port {name} is on the {side} edge, target {SIDES[prefix]}")
            continue
        middle = (box.xMin() + box.xMax()) / 2 if side in ("north", "south") else (box.yMin() + box.yMax()) / 2
        spans.setdefault(prefix, []).append(um(middle, dbu))
        if side in layers:
            layers[side][layer] = layers[side].get(layer, 0) + 1
            if um(middle, dbu) > top:
                fail(f"port {name} lies above the pass-through band")
    for before, after in zip(NORTH_ORDER, NORTH_ORDER[1:]):
        if max(spans[before]) >= min(spans[after]):
            fail(f"{before}* pins are not all west of {after}* pins")
    if array_east is not None:
        for prefix in UNDER_ARRAY:
            if max(spans[prefix]) > array_east:
                fail(f"{prefix}* pins reach east of the array")
        for prefix in UNDER_LANES:
            if min(spans[prefix]) < array_east:
                fail(f"{prefix}* pins reach west of the lanes")
    for side, counts in layers.items():
        if sorted(counts) != ["M4", "M6"] or abs(counts["M4"] - counts["M6"]) > 1:
            fail(f"{side} pass-through pins are split {counts}, target even over M4 and M6")


def synchronizers(netlist):
    names = []
    with open(netlist) as verilog:
        for line in verilog:
            match = re.match(r"^\s+\\(?:sync_2ff|reset_sync)\$\S+\s+\\?(\S+)\s+\($", line)
            if match:
                names.append(match.group(1).replace("[", "\\[").replace("]", "\\]") + "/")
    if not names:
        raise ValueError(f"{netlist} has no synchronizer instance")
    return names


def output_iterm(inst):
    return next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())


def input_iterm(inst, names):
    return next(iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in names)


def clock_of(flop):
    net = input_iterm(flop, ("CLK",)).getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [term.getName() for term in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not CLOCK_CELLS.match(drivers[0].getMaster().getName()):
            return None
        net = input_iterm(drivers[0], ("A", "CLK")).getNet()
    return None


def scan_targets(net):
    """SI pins and ports that a net reaches through buffers and inverters."""
    found = []
    nets = [net]
    while nets:
        current = nets.pop()
        found += [term.getName() for term in current.getBTerms() if term.getName().startswith("scan_out[")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif CHAIN_CELLS.match(inst.getMaster().getName()):
                following = output_iterm(inst).getNet()
                if following is not None:
                    nets.append(following)
    return found


def check_scan(block, netlist):
    excluded = synchronizers(netlist)
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName()
        inside = any(name.startswith(prefix) for prefix in excluded)
        if master.startswith("SDFH"):
            if inside:
                fail(f"synchronizer flop {name} is a scan flop")
            flops[name] = clock_of(inst)
        elif master.startswith("DFFHQN") and not inside:
            fail(f"flop {name} was not replaced by its scan twin")
    counts = {domain: sum(1 for clock in flops.values() if clock == domain) for domain in DOMAINS}
    for name, clock in flops.items():
        if clock not in DOMAINS:
            fail(f"scan flop {name} is clocked by {clock}")
    ports = sorted((term.getName() for term in block.getBTerms() if term.getName().startswith("scan_in[")),
                   key=lambda name: int(name[8:-1]))
    expected = [domain for domain in DOMAINS for _ in range(math.ceil(counts[domain] / CHAIN_LENGTH))]
    if len(expected) != len(ports):
        fail(f"{len(ports)} scan ports, and the flops of {counts} need {len(expected)} chains")
    on_chain = set()
    for index, port in enumerate(ports):
        net = block.findBTerm(port).getNet()
        chain = []
        while True:
            targets = scan_targets(net) if net is not None else []
            if len(targets) != 1:
                fail(f"chain {index} reaches {len(targets)} scan inputs after {len(chain)} flops")
                break
            target = targets[0]
            if isinstance(target, str):
                if target != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {target}")
                break
            chain.append(target.getName())
            net = output_iterm(target).getNet()
        clocks = {flops[name] for name in chain}
        if len(chain) > CHAIN_LENGTH:
            fail(f"chain {index} holds {len(chain)} flops")
        if len(clocks) != 1:
            fail(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        elif index < len(expected) and clocks != {expected[index]}:
            fail(f"chain {index} is on {clocks.pop()}, target {expected[index]}")
        on_chain.update(chain)
    missing = set(flops) - on_chain
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, {sorted(missing)[:3]}")
    print(f"scan: {len(ports)} chains, flops by domain {counts}")


def check_supply_layers(block, dbu):
    """Only via stack pads, no straps, on M3, M4, M6 and M7."""
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() in SUPPLY_LAYERS:
                    continue
                if max(box.xMax() - box.xMin(), box.yMax() - box.yMin()) > STACK_PAD_MAX_UM * dbu:
                    fail(f"{net.getName()} has a strap on {box.getTechLayer().getName()}")
                    return


def main(work, variant, configs):
    settings = {}
    for config in configs:
        settings.update(read_settings(config))
    check_settings(settings)
    results = f"{work}/results/{variant}"
    with open(f"{work}/reports/{variant}/die_size.txt") as lines:
        report = dict(line.split(None, 1) for line in lines if line.strip())
    # the placed database unless FLOORPLAN_ODB names another, such as the
    # routed database of the A0 finishing round
    database = os.environ.get("FLOORPLAN_ODB") or f"{results}/3_place.odb"
    db = odb.dbDatabase.create()
    if not os.path.isfile(database) or odb.read_db(db, database) is None:
        raise OSError(f"cannot read {database}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    check_outline(block, dbu, report)
    top = check_keepouts(block, tech, dbu, settings)
    array_east = check_array(block, dbu)
    check_pins(block, dbu, top, array_east)
    check_scan(block, f"{results}/1_2_yosys.v")
    check_supply_layers(block, dbu)
    print(f"floorplan check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(USAGE)
        sys.exit(2)
    try:
        code = main(sys.argv[1], sys.argv[2], sys.argv[3:])
    except Exception as error:
        print(f"FAIL the check could not run: {error!r}")
        code = 2
    sys.exit(code)
