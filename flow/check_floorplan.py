import argparse
import re
import sys

import odb

WEST_PORTS = ("clk", "rst_n", "cap_", "tap_")
COLUMNS = {
    "u_cap_ram0": ("west", 0),
    "u_cap_ram1": ("west", 1),
    "u_tap_ram": ("west", 2),
    "u_factor_ram_lo": ("east", 0),
    "u_factor_ram_hi": ("east", 1),
    "u_corr_ram": ("south", 0),
}
PIN_FACE = {"west": "east", "east": "west", "south": "east"}
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_settings(settings):
    expected = {
        "CORE_UTILIZATION": "54",
        "DIE_ASPECT": "1.5",
        "MAX_ROUTING_LAYER": "M7",
        "SUPPLY_PIN_LAYERS": "M8 M9",
        "SUPPLY_TOP_LAYER": "M9",
        "SCAN_CHAINS": "8",
        "SCAN_MGMT_CHAIN": "7",
        "WEST_PIN_LAYER": "M6",
        "NORTH_PIN_LAYER": "M5",
    }
    for name, value in expected.items():
        if settings.get(name) != value:
            fail("setting %s is %r, the target is %r" % (name, settings.get(name), value))
    low = settings.get("MIN_ROUTING_LAYER", "")
    if not re.fullmatch(r"M[1-7]", low):
        fail("setting MIN_ROUTING_LAYER %r is not one of M1 to M7" % low)


def utilization(block, growth):
    core = block.getCoreArea()
    cells = 0
    fixed = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock() or master.getType() == "CORE_WELLTAP":
            fixed += area
        else:
            cells += area
    return 100.0 * cells / (core.dx() * core.dy()), 100.0 * (cells * growth + fixed) / (core.dx() * core.dy())


def check_outline(block):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    if abs(ratio - 2.0 / 3.0) > 0.002:
        fail("outline %.3f x %.3f um is not 2:3" % (microns(block, die.dx()), microns(block, die.dy())))


def find_macros(block):
    found = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for name in COLUMNS:
            if re.search(r"(^|\.)%s\.u_macro$" % re.escape(name), inst.getName()):
                found[name] = inst
    for name in COLUMNS:
        if name not in found:
            fail("macro %s not found" % name)
    return found


def pin_face(inst):
    box = inst.getBBox()
    clock = inst.findITerm("clk").getBBox()
    centre = (clock.xMin() + clock.xMax()) / 2
    return "east" if centre > (box.xMin() + box.xMax()) / 2 else "west"


def check_macros(block, settings):
    core = block.getCoreArea()
    halo = round(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    channel = round(float(settings["CORR_RAM_CHANNEL"]) * block.getDbUnitsPerMicron())
    macros = find_macros(block)
    if len(macros) != len(COLUMNS):
        return
    for name, inst in macros.items():
        column, _ = COLUMNS[name]
        box = inst.getBBox()
        if pin_face(inst) != PIN_FACE[column]:
            fail("%s pins face %s, the plan has them facing %s" % (name, pin_face(inst), PIN_FACE[column]))
        if column == "west" and box.xMin() != core.xMin():
            fail("%s is not flush with the west core edge" % name)
        if column == "east" and box.xMax() != core.xMax():
            fail("%s is not flush with the east core edge" % name)
        if column == "south" and box.yMin() != core.yMin():
            fail("%s is not against the south core edge" % name)
    for column in ("west", "east"):
        stack = sorted((COLUMNS[name][1], macros[name]) for name in macros if COLUMNS[name][0] == column)
        if stack[0][1].getBBox().yMin() != core.yMin():
            fail("the %s column does not start at the south core edge" % column)
        for (_, lower), (_, upper) in zip(stack, stack[1:]):
            if upper.getBBox().yMin() - lower.getBBox().yMax() < halo:
                fail("%s sits less than one halo above %s" % (upper.getName(), lower.getName()))
    west_edge = max(macros[name].getBBox().xMax() for name in ("u_cap_ram0", "u_cap_ram1"))
    east_edge = min(macros[name].getBBox().xMin() for name in ("u_factor_ram_lo", "u_factor_ram_hi"))
    corr = macros["u_corr_ram"].getBBox()
    if corr.xMin() - west_edge < channel - 60:
        fail("u_corr_ram stands in the capture RAMs' pin channel")
    if corr.xMax() > east_edge:
        fail("u_corr_ram reaches into the east column")

    # keep-outs: no row and no cell within a halo of a macro
    keepouts = []
    for inst in macros.values():
        box = inst.getBBox()
        keepouts.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo, inst.getName()))

    def overlaps(box, keepout):
        return box.xMin() < keepout[2] and keepout[0] < box.xMax() and box.yMin() < keepout[3] and keepout[1] < box.yMax()

    for row in block.getRows():
        for keepout in keepouts:
            if overlaps(row.getBBox(), keepout):
                fail("row %s enters the halo of %s" % (row.getName(), keepout[4]))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        for keepout in keepouts:
            if overlaps(inst.getBBox(), keepout):
                intruders += 1
                if intruders <= 5:
                    fail("cell %s lies in the halo of %s" % (inst.getName(), keepout[4]))
    if intruders > 5:
        fail("%d more cells lie in macro halos" % (intruders - 5))
    return macros


def check_pins(block, settings, macros):
    die = block.getDieArea()
    for term in block.getBTerms():
        name = term.getName()
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail("port %s has no pin" % name)
            continue
        layers = {box.getTechLayer().getName() for box in boxes}
        if term.getSigType() in ("POWER", "GROUND"):
            if layers != set(settings["SUPPLY_PIN_LAYERS"].split()):
                fail("supply %s has pins on %s, not on %s" % (name, " ".join(sorted(layers)), settings["SUPPLY_PIN_LAYERS"]))
            continue
        box = boxes[0]
        west = name.startswith(WEST_PORTS)
        side = "west" if west else "north"
        layer = settings["WEST_PIN_LAYER"] if west else settings["NORTH_PIN_LAYER"]
        on_side = box.xMin() == die.xMin() if west else box.yMax() == die.yMax()
        if not on_side:
            fail("port %s is not on the %s edge" % (name, side))
        if layers != {layer}:
            fail("port %s is on %s, not on %s" % (name, " ".join(sorted(layers)), layer))
        if macros and name.startswith("cap_"):
            low = macros["u_cap_ram0"].getBBox().yMin()
            high = macros["u_cap_ram1"].getBBox().yMax()
            if not low <= box.yMin() <= high:
                fail("capture port %s is not beside the capture RAMs" % name)
        if macros and name.startswith("tap_"):
            ram = macros["u_tap_ram"].getBBox()
            if not ram.yMin() <= box.yMin() <= ram.yMax():
                fail("tap port %s is not beside the tap RAM" % name)


def check_grid(block):
    layers = set()
    for net in block.getNets():
        if net.isSpecial() and net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
    for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
        if layer not in layers:
            fail("the power grid has no %s" % layer)


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def input_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal():
            return iterm
    return None


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [item for item in net.getITerms() if item.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif REPEATER.match(master):
            net = input_iterm(inst).getNet()
        else:
            return None
    return None


def scan_loads(net, inverted=0):
    """SI pins and ports that a net reaches through buffers and inverters."""
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if REPEATER.match(master) and output_iterm(inst).getNet() is not None:
            loads += scan_loads(output_iterm(inst).getNet(), inverted ^ bool(INVERTER.match(master)))
        elif iterm.getMTerm().getName() == "SI":
            loads.append((iterm, inverted))
    for term in net.getBTerms():
        loads.append((term, inverted))
    return loads


def check_scan(block, settings):
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            flops[inst.getName()] = inst
        elif master.startswith("DFF") and not re.search(r"reset_stage[12]", inst.getName()):
            fail("flop %s has no scan twin" % inst.getName())
    chains = int(settings["SCAN_CHAINS"])
    mgmt_chain = int(settings["SCAN_MGMT_CHAIN"])
    seen = set()
    for chain in range(chains):
        clock = "mgmt_clk" if chain == mgmt_chain else "clk"
        net = block.findBTerm("scan_in[%d]" % chain).getNet()
        length = 0
        last = None
        while True:
            loads = [load for load, _ in scan_loads(net)]
            ports = [load for load in loads if isinstance(load, odb.dbBTerm)]
            pins = [load for load in loads if not isinstance(load, odb.dbBTerm)]
            if any(port.getName() == "scan_out[%d]" % chain for port in ports):
                break
            if len(pins) != 1:
                fail("chain %d breaks after %d flops (%d next SI pins)" % (chain, length, len(pins)))
                break
            inst = pins[0].getInst()
            if inst.getName() in seen:
                fail("chain %d loops at %s" % (chain, inst.getName()))
                break
            seen.add(inst.getName())
            if clock_port(inst.findITerm("CLK")) != clock:
                fail("chain %d holds %s, which is not clocked by %s" % (chain, inst.getName(), clock))
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        if last is not None and "sync_stage1" in last.getName():
            fail("chain %d ends on the synchronizer stage %s" % (chain, last.getName()))
        print("chain %d: %s, %d flops" % (chain, clock, length))
    missing = set(flops) - seen
    if missing:
        fail("%d scan flops are on no chain, for example %s" % (len(missing), sorted(missing)[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan", required=True, help="database right after scan replacement")
    parser.add_argument("--placed", required=True, help="stitched and placed database")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    check_settings(settings)

    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    growth = float(settings["CELL_AREA_GROWTH"])
    cells, expected = utilization(load(args.scan), growth)
    print("utilization after scan replacement: cells %.2f%%, with macros, taps and a cell growth of %.2f %.2f%%, "
          "target %.0f%% +- %.1f" % (cells, growth, expected, target, tolerance))
    if abs(expected - target) > tolerance:
        fail("expected utilization %.2f%% is outside %.0f%% +- %.1f" % (expected, target, tolerance))

    block = load(args.placed)
    check_outline(block)
    macros = check_macros(block, settings)
    check_pins(block, settings, macros)
    check_grid(block)
    check_scan(block, settings)

    if failures:
        print("floorplan check: %d failures" % len(failures))
        sys.exit(1)
    print("floorplan check: pass")


main()
