#!/usr/bin/env python3
# Top scan chain stitching

import argparse
import math
import re
import sys

import odb

CLOCK_MUX_INPUT = "A1"
SCAN_PREFIX = "SDFH"


def plain_name(name):
    return name.replace("\\", "")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def driver_of(net):
    return next((term for term in net.getITerms() if term.isOutputSignal()), None)


def clock_root(iterm):
    """The clock port behind a clock pin, traced through buffers, gates and the clock muxes."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif master.startswith("AO22"):
            # The clock mux's functional input; scan_clk comes in on B1
            net = inst.findITerm(CLOCK_MUX_INPUT).getNet()
        else:
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(inputs) != 1:
                return None
            net = inputs[0].getNet()
    return None


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def connect_supply(block, inst):
    for term in inst.getITerms():
        if term.getSigType() == "POWER":
            term.connect(block.findNet("VDD"))
        elif term.getSigType() == "GROUND":
            term.connect(block.findNet("VSS"))


def place_near(block, inst, point):
    """Put a cell inside the core at a point, for detailed placement to legalize."""
    core = block.getCoreArea()
    master = inst.getMaster()
    x = min(max(point[0], core.xMin()), core.xMax() - master.getWidth())
    y = min(max(point[1], core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def is_constant(net):
    """A net driven only by a tie cell."""
    driver = driver_of(net)
    return driver is not None and driver.getInst().getMaster().getName().startswith("TIE")


def nearest_tour(flops, start):
    """Order flops by repeatedly taking the nearest one not yet taken, from a start point."""
    cell = 10000
    buckets = {}
    for inst in flops:
        x, y = inst.getLocation()
        buckets.setdefault((x // cell, y // cell), []).append(inst)
    tour = []
    point = start
    left = len(flops)
    while left:
        bx, by = point[0] // cell, point[1] // cell
        best = None
        radius = 0
        while best is None or radius * cell <= best[0]:
            for gx in range(bx - radius, bx + radius + 1):
                for gy in range(by - radius, by + radius + 1):
                    if max(abs(gx - bx), abs(gy - by)) != radius:
                        continue
                    for inst in buckets.get((gx, gy), []):
                        x, y = inst.getLocation()
                        distance = abs(x - point[0]) + abs(y - point[1])
                        if best is None or distance < best[0]:
                            best = (distance, inst, (gx, gy))
            radius += 1
        _, inst, key = best
        buckets[key].remove(inst)
        tour.append(inst)
        point = inst.getLocation()
        left -= 1
    return tour


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input_db")
    parser.add_argument("output_db")
    parser.add_argument("--chains", nargs="+", required=True,
                        help="chains per clock port, as CLOCK=COUNT")
    parser.add_argument("--first", type=int, required=True, help="index of the first top chain")
    parser.add_argument("--synchronizers", required=True, help="synchronizer flops, one name a line")
    parser.add_argument("--buffer", default="BUFx4_ASAP7_75t_L")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.input_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    buffer = db.findMaster(args.buffer)
    if buffer is None:
        sys.exit(f"scan_stitch: no cell {args.buffer}")
    with open(args.synchronizers) as handle:
        synchronizers = {line.strip() for line in handle if line.strip()}

    # Share the chains out over the clock trees
    shares = {}
    for item in args.chains:
        clock, count = item.split("=")
        shares[clock] = int(count)
    total = sum(shares.values())
    chain_ports = []
    for index in range(args.first, args.first + total):
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None:
            sys.exit(f"scan_stitch: no ports for chain {index}")
        chain_ports.append((index, scan_in, scan_out))

    # Group the top's scan flops by clock tree
    flops = {}
    for inst in block.getInsts():
        name = plain_name(inst.getName())
        if not inst.getMaster().getName().startswith(SCAN_PREFIX):
            continue
        if name in synchronizers:
            sys.exit(f"scan_stitch: synchronizer flop {name} is a scan flop")
        if inst.findITerm("SI").getNet() is not None:
            sys.exit(f"scan_stitch: {name} is stitched already")
        root = clock_root(inst.findITerm("CLK"))
        if root is None:
            sys.exit(f"scan_stitch: no clock port found for {name}")
        flops.setdefault(root, []).append(inst)
    print("scan_stitch: scan flops per clock tree: "
          + ", ".join(f"{clock} {len(members)}" for clock, members in sorted(flops.items())))
    if sorted(shares) != sorted(flops):
        sys.exit(f"scan_stitch: chains are set for {sorted(shares)}, scan flops found on {sorted(flops)}")

    # Stitch each tree's flops in tour order from its ports
    chain = 0
    for clock, count in shares.items():
        index, first_in, _ = chain_ports[chain]
        tour = nearest_tour(flops[clock], centre(first_in.getBBox()))
        size = math.ceil(len(tour) / count)
        for part in range(count):
            index, scan_in, scan_out = chain_ports[chain]
            members = tour[part * size:(part + 1) * size]

            # Buffer the input port
            port_net = scan_in.getNet()
            if port_net is None:
                port_net = odb.dbNet_create(block, scan_in.getName())
                scan_in.connect(port_net)
            if any(True for _ in port_net.getITerms()):
                sys.exit(f"scan_stitch: {scan_in.getName()} drives something already")
            head = odb.dbInst_create(block, buffer, f"scan_in{index}_buffer")
            connect_supply(block, head)
            previous = odb.dbNet_create(block, f"scan_in{index}_buffered")
            head.findITerm("A").connect(port_net)
            head.findITerm("Y").connect(previous)
            place_near(block, head, centre(scan_in.getBBox()))

            # Stitch through every flop
            for inst in members:
                inst.findITerm("SI").connect(previous)
                output = inst.findITerm("QN")
                previous = output.getNet()
                if previous is None:
                    previous = odb.dbNet_create(block, re.sub(r"[\\\[\]]", "_", inst.getName()) + "_scan")
                    output.connect(previous)

            # Free the output port of the constant that the RTL ties it to
            tied = scan_out.getNet()
            if tied is not None:
                driver = driver_of(tied)
                scan_out.disconnect()
                if driver is not None:
                    source = [term for term in driver.getInst().getITerms() if term.isInputSignal()]
                    constant = is_constant(tied) or (len(source) == 1 and source[0].getNet() is not None
                                                     and is_constant(source[0].getNet()))
                    if not constant:
                        sys.exit(f"scan_stitch: {scan_out.getName()} is driven by logic, not a constant")
                    if not is_constant(tied):
                        odb.dbInst_destroy(driver.getInst())
                if not any(True for _ in tied.getITerms()) and not any(True for _ in tied.getBTerms()):
                    odb.dbNet_destroy(tied)

            # Drive the output port from the last flop
            tail = odb.dbInst_create(block, buffer, f"scan_out{index}_buffer")
            connect_supply(block, tail)
            port_net = odb.dbNet_create(block, f"scan_out{index}_port")
            tail.findITerm("A").connect(previous)
            tail.findITerm("Y").connect(port_net)
            scan_out.connect(port_net)
            place_near(block, tail, centre(scan_out.getBBox()))

            # Report the chain's length and its longest hop
            hops = [abs(a.getLocation()[0] - b.getLocation()[0]) + abs(a.getLocation()[1] - b.getLocation()[1])
                    for a, b in zip(members, members[1:])]
            print(f"scan_stitch: chain {index} on {clock}, {len(members)} flops, "
                  f"{sum(hops) / dbu:.0f} um of hops, longest {max(hops, default=0) / dbu:.1f} um")
            chain += 1

    odb.write_db(db, args.output_db)


if __name__ == "__main__":
    main()
