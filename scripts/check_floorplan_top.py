#!/usr/bin/env python3
# Top floorplan and scan check

import argparse
import os
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # OpenDB comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# Targets of the specification
MAX_CHANNEL_UM = 12.0
SIGNAL_TOP_LAYER = "M7"
SUPPLY_TOP_LAYER = "M9"
TURNED = {"R90", "R270", "MXR90", "MYR90"}
SRAMS = ("fakeram_256x64", "fakeregfile_128x64")
PIN_ROOM_UM = 2.5
PIN_ROOM_SHARE = 0.9
CORNER_PIN = "prof_clk"
CORNER_TOLERANCE_UM = 3.0
NOTCH_PORTS = r"(ahb_\w+|hclk|trace_\w+|irq|scan_\w+|test_mode|prof_clk|prof_rst_n)(\[\d+\])?$"
QUADRANT_PORT = r"(?:q(\d)_\w+(?:\[\d+\])?|ev_clk(\d)|ev_rst(\d)_n)$"
SYNCHRONIZER_FLOP = r"\.stage\d_reg$"
FLOP_PREFIXES = ("DFF", "SDF", "ASYNC")
SCAN_PREFIXES = ("SDFH", "SDFL")
TOP_CHAINS = (16, 19)

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(first, second):
    """Whether two boxes share an area, not only an edge."""
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def wire_enters(wire, box):
    """Whether any segment of a routed wire overlaps a box, by its centre line."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return False
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if op == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            start = last if last is not None else point
            segment = (min(start[0], point[0]), min(start[1], point[1]), max(start[0], point[0]), max(start[1], point[1]))
            if overlaps((segment[0] - 1, segment[1] - 1, segment[2] + 1, segment[3] + 1), box):
                return True
            last = point


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def plain_name(name):
    return name.replace("\\", "")


def find_notch(block, die):
    """The blockage on M1 that holds the die's northeast corner."""
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        box = box_of(shape)
        if shape.getTechLayer().getName() == "M1" and box[2] == die[2] and box[3] == die[3]:
            return box
    return None


def slice_of_port(bterm):
    """The slice that a quadrant port feeds, through its port buffer, hold delay cells and clock mux."""
    nets = [bterm.getNet()]
    found = set()

    # Follow up to 32 cells, since hold repair can put eight on one input
    for _ in range(32):
        following = []
        for net in nets:
            if net is None:
                continue
            for iterm in net.getITerms():
                inst = iterm.getInst()
                if inst.getMaster().getName().startswith("paros_slice"):
                    found.add(inst.getName())
                elif iterm.isInputSignal():
                    following += [term.getNet() for term in inst.getITerms() if term.isOutputSignal()]
        nets = following
    if len(found) != 1:
        return None
    return bterm.getBlock().findInst(found.pop())


def clock_root(iterm):
    """The clock port behind a clock pin, through buffers, gates and the clock muxes' functional input."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("AO22"):
            net = inst.findITerm("A1").getNet()
        else:
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


def scan_hops(net, port, depth=0):
    """The scan flops, or the scan output port, that a net reaches through buffers alone."""
    if net is None or depth > 12:
        return []
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return ["port"]
    hops = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if term.getMTerm().getName() == "SI":
            hops.append(inst)
        elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
            hops += scan_hops(inst.findITerm("Y").getNet(), port, depth + 1)
    return hops


def top_chains(block):
    """Follow chains 16 to 19 from scan_in to scan_out, through buffers and flops."""
    for index in range(TOP_CHAINS[0], TOP_CHAINS[1] + 1):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port is not None else None
        members = []
        end = None
        for _ in range(100000):
            hops = scan_hops(net, f"scan_out[{index}]")
            if len(hops) != 1:
                break
            if hops[0] == "port":
                end = f"scan_out[{index}]"
                break
            members.append(hops[0])
            net = hops[0].findITerm("QN").getNet()
        check(end is not None and members, f"chain {index} runs from scan_in[{index}] to scan_out[{index}] "
              f"through {len(members)} flops")
        roots = sorted({clock_root(inst.findITerm("CLK")) or "none" for inst in members})
        check(len(roots) == 1, f"chain {index} stays on one clock tree ({', '.join(roots)})")
        first_stages = [plain_name(inst.getName()) for inst in members if re.search(r"\.stage1_reg$", plain_name(inst.getName()))]
        check(not first_stages, f"chain {index} holds no synchronizer's first stage {first_stages[:3] if first_stages else ''}")


def pin_side(master):
    """The side of a macro in R0 that its signal pins sit on."""
    xs = []
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                xs.append((shape.xMin() + shape.xMax()) / 2)
    return "west" if sum(xs) / len(xs) < master.getWidth() / 2 else "east"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("--stage", choices=("place", "final"), default="final",
                        help="place: scan chains are not stitched yet")
    parser.add_argument("--config", default="signoff/paros_pmu.toml",
                        help="sign-off configuration whose feed points must lie on the grid")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_of(block.getDieArea())
    print(f"check_floorplan_top: {args.level} in {args.database}, die "
          f"{(die[2] - die[0]) / dbu:.2f} x {(die[3] - die[1]) / dbu:.2f} um")
    check(args.level == block.getName(), f"the database holds {args.level}")

    # Notch
    notch = find_notch(block, die)
    check(notch is not None, "a blockage on M1 marks the northeast notch")
    if notch is None:
        report()
    print(f"      notch from ({notch[0] / dbu:.2f}, {notch[1] / dbu:.2f}) um")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if box_of(obstruction.getBBox()) == notch}
    routing = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
    missing = [name for name in routing if name not in blocked]
    check(not missing, f"the notch is blocked on every routing layer {missing if missing else ''}")
    rows = [row.getName() for row in block.getRows() if overlaps(box_of(row.getBBox()), notch)]
    check(not rows, f"no row reaches into the notch {rows[:3] if rows else ''}")
    cells = [plain_name(inst.getName()) for inst in block.getInsts()
             if inst.isPlaced() and overlaps(box_of(inst.getBBox()), notch)]
    check(not cells, f"no cell or macro lies in the notch {cells[:3] if cells else ''}")
    wired = []
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None and wire_enters(wire, notch):
            wired.append(net.getName())
        for swire in net.getSWires():
            if any(not shape.isVia() and overlaps(box_of(shape), notch) for shape in swire.getWires()):
                wired.append(net.getName())
                break
    check(not wired, f"no signal or supply wire enters the notch {sorted(set(wired))[:3] if wired else ''}")
    pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
            for shape in bpin.getBoxes() if overlaps(box_of(shape), notch)]
    check(not pins, f"no pin lies in the notch {pins[:3] if pins else ''}")

    # Macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    turned = [f"{plain_name(inst.getName())} {inst.getOrient()}" for inst in macros if inst.getOrient() in TURNED]
    check(macros and not turned, f"no macro is turned by 90 degrees ({len(macros)} macros) {turned[:3] if turned else ''}")
    row_boxes = [box_of(row.getBBox()) for row in block.getRows()]
    macro_boxes = [(inst, box_of(inst.getBBox())) for inst in macros]
    room = round(PIN_ROOM_UM * dbu)
    step = round(2 * dbu)
    for inst, box in macro_boxes:
        master = inst.getMaster()
        if master.getName() not in SRAMS:
            continue
        side = pin_side(master)
        if inst.getOrient() in ("MY", "R180"):
            side = "east" if side == "west" else "west"
        x = box[0] - room if side == "west" else box[2] + room
        points = [(x, y) for y in range(box[1] + step // 2, box[3], step)]
        free = [point for point in points
                if any(inside(point, row) for row in row_boxes)
                and not any(inside(point, other) for _, other in macro_boxes)]
        share = len(free) / len(points)
        check(share >= PIN_ROOM_SHARE, f"{plain_name(inst.getName())} faces its {side} pins to rows "
              f"({100 * share:.0f}% of the edge has rows {PIN_ROOM_UM} um out)")

    # Channels between slices
    slices = [(inst, box) for inst, box in macro_boxes if inst.getMaster().getName().startswith("paros_slice")]
    check(len(slices) == 4, f"four slices are placed ({len(slices)})")
    for index, (first, a) in enumerate(slices):
        for second, b in slices[index + 1:]:
            x_gap = max(a[0], b[0]) - min(a[2], b[2])
            y_gap = max(a[1], b[1]) - min(a[3], b[3])
            between = (min(a[2], b[2]), min(a[3], b[3]), max(a[0], b[0]), max(a[1], b[1]))
            if x_gap < 0 and y_gap >= 0:
                gap = y_gap
                between = (max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1]))
            elif y_gap < 0 and x_gap >= 0:
                gap = x_gap
                between = (min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3]))
            else:
                continue
            # Only neighbours face each other across a channel
            if any(overlaps(between, other) for _, other in slices if other not in (a, b)):
                continue
            check(0 < gap <= MAX_CHANNEL_UM * dbu, f"channel between {first.getName()} and {second.getName()} "
                  f"is {gap / dbu:.2f} um")

    # Pin sides
    corner = (notch[0], notch[1])
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [box_of(shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not boxes:
            wrong.append(f"{name} unplaced")
            continue
        box = boxes[0]
        quadrant = re.match(QUADRANT_PORT, name)
        if quadrant:
            owner = slice_of_port(bterm)
            if owner is None:
                wrong.append(f"{name} reaches no slice")
                continue
            owner_box = box_of(owner.getBBox())
            if owner.getMaster().getName() == "paros_slice_south":
                good = box[1] == die[1] and owner_box[0] <= box[0] and box[2] <= owner_box[2]
            else:
                good = box[0] == die[0] and owner_box[1] <= box[1] and box[3] <= owner_box[3]
            if not good:
                wrong.append(f"{name} is not on the outer edge beside {owner.getName()}")
        elif re.match(NOTCH_PORTS, name):
            on_south = box[3] == notch[1] and notch[0] <= box[0] and box[2] <= notch[2]
            on_west = box[2] == notch[0] and notch[1] <= box[1] and box[3] <= notch[3]
            if not (on_south or on_west):
                wrong.append(f"{name} is not on a notch edge")
        elif bterm.getSigType() not in ("POWER", "GROUND"):
            wrong.append(f"{name} has no side")
    check(not wrong, f"every port is on its side {wrong[:3] if wrong else ''}")
    corner_pin = block.findBTerm(CORNER_PIN)
    if corner_pin is not None and corner_pin.getBBox() is not None:
        centre = ((corner_pin.getBBox().xMin() + corner_pin.getBBox().xMax()) / 2,
                  (corner_pin.getBBox().yMin() + corner_pin.getBBox().yMax()) / 2)
        distance = max(abs(centre[0] - corner[0]), abs(centre[1] - corner[1]))
        check(distance <= CORNER_TOLERANCE_UM * dbu, f"{CORNER_PIN} is {distance / dbu:.2f} um from the notch's inner corner")
    else:
        check(False, f"{CORNER_PIN} is placed")

    # Layers
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
    signal_top = levels[SIGNAL_TOP_LAYER]
    setting = block.getMaxRoutingLayer()
    check(setting == signal_top, f"the flow routes signals up to {SIGNAL_TOP_LAYER} (level {setting})")
    high_pins = [bterm.getName() for bterm in block.getBTerms() for bpin in bterm.getBPins()
                 for shape in bpin.getBoxes()
                 if bterm.getSigType() not in ("POWER", "GROUND") and levels.get(shape.getTechLayer().getName(), 0) > signal_top]
    check(not high_pins, f"no signal pin lies above {SIGNAL_TOP_LAYER} {high_pins[:3] if high_pins else ''}")
    high_wires = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and levels.get(shape.getTechLayer().getName(), 0) > signal_top:
                    high_wires.append(net.getName())
    check(not high_wires, f"no signal wire lies above {SIGNAL_TOP_LAYER} {high_wires[:3] if high_wires else ''}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if net is not None:
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        layers.add(shape.getTechLayer().getName())
        top = max((levels[layer] for layer in layers if layer in levels), default=0)
        check(top == levels[SUPPLY_TOP_LAYER], f"{name} reaches {SUPPLY_TOP_LAYER} and no higher (level {top})")
        bterm = block.findBTerm(name)
        supply_pins = len(bterm.getBPins()) if bterm is not None else 0
        check(supply_pins == 0, f"{name} has no block pins, so its drop is judged from the feed points ({supply_pins})")

    # Feed points of the sign-off configuration on the M9 straps
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        straps = [box_of(shape) for swire in (net.getSWires() if net else []) for shape in swire.getWires()
                  if not shape.isVia() and shape.getTechLayer().getName() == SUPPLY_TOP_LAYER]
        points = sources.get(name, [])
        off = [point for point in points
               if point[0] != SUPPLY_TOP_LAYER
               or not any(inside((round(point[1] * dbu), round(point[2] * dbu)), strap) for strap in straps)]
        check(points and not off, f"{len(points)} feed points of {name} in {args.config} lie on its "
              f"{SUPPLY_TOP_LAYER} straps {off[:2] if off else ''}")

    # Scan
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(FLOP_PREFIXES)]
    plain = [plain_name(inst.getName()) for inst in flops if not inst.getMaster().getName().startswith(SCAN_PREFIXES)]
    strays = [name for name in plain if not re.search(SYNCHRONIZER_FLOP, name)]
    check(flops and not strays, f"every flop but the synchronizers' is a scan flop "
          f"({len(flops) - len(plain)} scan, {len(plain)} synchronizer) {strays[:3] if strays else ''}")
    stitched = [inst for inst in flops if inst.findITerm("SI") is not None and inst.findITerm("SI").getNet() is not None]
    if args.stage == "place":
        print(f"      chains are stitched after placement ({len(stitched)} flops stitched so far)")
    else:
        check(len(stitched) == len(flops) - len(plain), f"every scan flop is on a chain ({len(stitched)})")
        top_chains(block)

    report()


def report():
    if failures:
        print(f"check_floorplan_top: {len(failures)} failed")
        sys.exit(1)
    print("check_floorplan_top: all passed")
    sys.exit(0)


if __name__ == "__main__":
    main()
