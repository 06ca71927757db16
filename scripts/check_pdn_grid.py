#!/usr/bin/env python3
"""Structure of the top's power grid"""

# The core grid's straps must lie on their own tracks, and no track may run
# beside the edge of a macro grid or an obstruction closer than CLEARANCE.
# A strap that close is cut by pdngen for spacing, and the channel it leaves
# is filled by a repair strap whose place the tool picks from an order that
# follows the process's memory layout. A repair strap is off every track, so
# both faults are found here.
#
# Usage: scripts/check_pdn_grid.py GRID.odb STRAPS.txt
# STRAPS.txt is written by flow/top/pdn.tcl: one line a core strap set
# (strap LAYER WIDTH SPACING PITCH OFFSET) and one a macro grid's halo
# (halo MASTER HALO).

import os
import sys

try:
    import odb
except ImportError:
    # OpenDB comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

CLEARANCE = 0.2
TOLERANCE = 0.0015


def fail_usage(message):
    print(f"check_pdn_grid: cannot run: {message}")
    sys.exit(2)


def read_straps(path):
    straps, halos = [], {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail_usage(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "strap" and len(fields) == 6:
                straps.append((fields[1], *map(float, fields[2:])))
                continue
            if fields[0] == "halo" and len(fields) == 3:
                halos[fields[1]] = float(fields[2])
                continue
        except ValueError:
            pass
        fail_usage(f"{path} line {number} not understood: {line}")
    if not straps or not halos:
        fail_usage(f"{path} lists no straps or no macro grids")
    return straps, halos


def inside_box(inner, outer):
    return outer[0] <= inner[0] and inner[2] <= outer[2] and outer[1] <= inner[1] and inner[3] <= outer[3]


def main():
    if len(sys.argv) != 3:
        fail_usage("usage: check_pdn_grid.py GRID.odb STRAPS.txt")
    straps, halos = read_straps(sys.argv[2])

    db = odb.dbDatabase.create()
    if odb.read_db(db, sys.argv[1]) is None:
        fail_usage(f"cannot read {sys.argv[1]}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    origin = {"x": core.xMin() / unit, "y": core.yMin() / unit}
    print(f"check_pdn_grid: {sys.argv[1]}, clearance {CLEARANCE} um")

    # Describe each strap set's tracks
    core_rect = [core.xMin() / unit, core.yMin() / unit, core.xMax() / unit, core.yMax() / unit]
    sets = {}
    for layer_name, width, spacing, pitch, offset in straps:
        layer = tech.findLayer(layer_name)
        if layer is None:
            fail_usage(f"layer {layer_name} is not in the technology")
        axis = "x" if layer.getDirection() == "VERTICAL" else "y"
        sets.setdefault(layer_name, []).append((axis, width, spacing, pitch, offset))

    # Collect the macro grids' areas, within the die, and the obstructions
    die_box = block.getDieArea()
    die = [die_box.xMin() / unit, die_box.yMin() / unit, die_box.xMax() / unit, die_box.yMax() / unit]
    macros, areas = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() not in halos:
            fail_usage(f"{inst.getName()} ({master.getName()}) has no halo listed")
        box = inst.getBBox()
        rect = [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]
        halo = halos[master.getName()]
        macros.append((inst.getName(), rect))
        areas.append((f"{inst.getName()} grid", None,
                      [max(rect[0] - halo, die[0]), max(rect[1] - halo, die[1]),
                       min(rect[2] + halo, die[2]), min(rect[3] + halo, die[3])]))
    obstructions = []
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        obstructions.append((box.getTechLayer().getName(),
                             [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]))
        areas.append(("obstruction", *obstructions[-1]))

    # Trim each macro grid's area where an obstruction on every strap layer
    # covers it from side to side, since no strap runs there
    def covers_all(box):
        for layer_name in sets:
            if not any(layer == layer_name and inside_box(box, rect) for layer, rect in obstructions):
                return False
        return True

    for name, layer, rect in areas:
        if layer is not None:
            continue
        for _, cover in obstructions:
            if cover[0] <= rect[0] and rect[2] <= cover[2] and cover[1] < rect[3] <= cover[3] and rect[1] < cover[1]:
                if covers_all([rect[0], cover[1], rect[2], rect[3]]):
                    rect[3] = cover[1]
            if cover[0] <= rect[0] and rect[2] <= cover[2] and cover[1] <= rect[1] < cover[3] and cover[3] < rect[3]:
                if covers_all([rect[0], rect[1], rect[2], cover[3]]):
                    rect[1] = cover[3]
            if cover[1] <= rect[1] and rect[3] <= cover[3] and cover[0] < rect[2] <= cover[2] and rect[0] < cover[0]:
                if covers_all([cover[0], rect[1], rect[2], rect[3]]):
                    rect[2] = cover[0]
            if cover[1] <= rect[1] and rect[3] <= cover[3] and cover[0] <= rect[0] < cover[2] and cover[2] < rect[2]:
                if covers_all([rect[0], rect[1], cover[2], rect[3]]):
                    rect[0] = cover[2]
    if not macros:
        fail_usage("the database has no macros")

    def on_track(layer_name, net, centre, width):
        for axis, set_width, spacing, pitch, offset in sets[layer_name]:
            first = offset if net == "VSS" else offset + set_width + spacing
            phase = (centre - origin[axis] - first) % pitch
            if abs(width - set_width) < TOLERANCE and min(phase, pitch - phase) < TOLERANCE:
                return True
        return False

    faults = 0

    # Rule 1: every core strap on a track of its set
    shapes = 0
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            fail_usage(f"net {net_name} is missing")
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getTechLayer() is None:
                    continue
                layer_name = shape.getTechLayer().getName()
                if layer_name not in sets:
                    continue
                shapes += 1
                rect = [shape.xMin() / unit, shape.yMin() / unit, shape.xMax() / unit, shape.yMax() / unit]
                axis = sets[layer_name][0][0]
                low, high = (rect[0], rect[2]) if axis == "x" else (rect[1], rect[3])
                if on_track(layer_name, net_name, (low + high) / 2, high - low):
                    continue
                # A macro grid's own strap lies across its macro
                along = (rect[1], rect[3]) if axis == "x" else (rect[0], rect[2])
                inside = False
                for name, box in macros:
                    across = (box[0], box[2]) if axis == "x" else (box[1], box[3])
                    length = (box[1], box[3]) if axis == "x" else (box[0], box[2])
                    if across[0] <= low and high <= across[1] and along[0] < length[1] and length[0] < along[1]:
                        inside = True
                        break
                if not inside:
                    faults += 1
                    print(f"FAIL {net_name} {layer_name} strap ({rect[0]:.3f} {rect[1]:.3f}) ({rect[2]:.3f} {rect[3]:.3f})"
                          f" lies on no track of the core grid and across no macro")
    if shapes == 0:
        fail_usage("the database has no straps on the listed layers")

    # Rule 2: no track beside a macro grid's or an obstruction's edge
    tracks = 0
    for layer_name, layer_sets in sets.items():
        for axis, width, spacing, pitch, offset in layer_sets:
            low_core, high_core = (core_rect[0], core_rect[2]) if axis == "x" else (core_rect[1], core_rect[3])
            for net_name in ("VSS", "VDD"):
                first = origin[axis] + (offset if net_name == "VSS" else offset + width + spacing)
                centre = first
                while centre - width / 2 < high_core:
                    tracks += 1
                    low, high = centre - width / 2, centre + width / 2
                    for name, layer, box in areas:
                        if layer is not None and layer != layer_name:
                            continue
                        across = (box[0], box[2]) if axis == "x" else (box[1], box[3])
                        length = (box[1], box[3]) if axis == "x" else (box[0], box[2])
                        core_length = (core_rect[1], core_rect[3]) if axis == "x" else (core_rect[0], core_rect[2])
                        if length[1] <= core_length[0] or core_length[1] <= length[0]:
                            continue
                        if across[0] <= low and high <= across[1]:
                            continue
                        gap = max(across[0] - high, low - across[1])
                        if gap < CLEARANCE:
                            faults += 1
                            edge = across[0] if abs(across[0] - centre) < abs(across[1] - centre) else across[1]
                            print(f"FAIL {net_name} {layer_name} track at {axis} = {centre:.3f} runs {gap:.3f} um"
                                  f" from the edge of {name} at {axis} = {edge:.3f}")
                    centre += pitch

    print(f"check_pdn_grid: {shapes} strap shapes and {tracks} tracks on {', '.join(sorted(sets))}")
    if faults:
        print(f"check_pdn_grid: FAIL {faults} faults")
        sys.exit(1)
    print("check_pdn_grid: PASS every core strap on its track, every track clear of macro grid and obstruction edges")


main()
