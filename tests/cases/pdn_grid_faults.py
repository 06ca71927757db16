#!/usr/bin/env python3
# Faults for the grid structure check

import argparse
import os
import subprocess
import sys

try:
    import odb
except ImportError:
    # OpenDB comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_pdn_grid.py")

# Release 1.1's core strap sets, whose M5 tracks run beside the histogram
# lanes' edges
RELEASE_1_1 = """strap M5 0.12 0.072 10.8 1.08
strap M6 0.288 0.096 10.8 2.7
strap M7 0.544 0.096 21.6 5.4
"""


def run_check(db_path, straps_path, expected):
    result = subprocess.run(["python3", CHECK, db_path, straps_path], capture_output=True, text=True)
    failed = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
    for line in [line for line in failed if expected in line][:3] + result.stdout.splitlines()[-1:]:
        print(line)
    if result.returncode != 1 or not any(expected in line for line in failed):
        print(f"pdn_grid_faults: the check missed '{expected}' (exit {result.returncode})")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good_db")
    parser.add_argument("straps")
    parser.add_argument("bad_db")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.good_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Move one VSS M5 strap segment in the channel east of histogram lane 3
    # two tracks east, as pdngen's repair strap moved in release 1.1's grid
    lane = block.findInst("u_histogram.g_lane\\[3\\].u_lane.u_bank.u_regfile")
    bank = block.findInst("u_group_a.g_bank\\[0\\].u_bank.u_ram")
    left, right = lane.getBBox().xMax(), bank.getBBox().xMin()
    moved = None
    for wire in block.findNet("VSS").getSWires():
        for shape in wire.getWires():
            if shape.isVia() or shape.getTechLayer().getName() != "M5":
                continue
            if left < shape.xMin() and shape.xMax() < right and moved is None:
                moved = (shape.getTechLayer(), shape.xMin() + 96, shape.yMin(), shape.xMax() + 96, shape.yMax())
                odb.dbSBox_destroy(shape)
                odb.dbSBox_create(wire, *moved, "STRIPE")
    if moved is None:
        print("pdn_grid_faults: cannot run: no VSS M5 strap in the channel east of histogram lane 3")
        sys.exit(2)
    print(f"pdn_grid_faults: moved the VSS M5 strap at x = {(moved[1] - 96) / dbu:.3f} um 96 nm east")
    odb.write_db(db, args.bad_db)

    caught = run_check(args.bad_db, args.straps, "lies on no track of the core grid")

    # Release 1.1's strap sets on this floorplan
    old_straps = args.bad_db + ".release_1_1.txt"
    with open(args.straps) as handle:
        halos = [line for line in handle if line.startswith("halo")]
    with open(old_straps, "w") as handle:
        handle.write(RELEASE_1_1 + "".join(halos))
    print("pdn_grid_faults: release 1.1's strap sets on the good grid")
    caught = run_check(args.good_db, old_straps, "from the edge of u_histogram.g_lane\\[3\\]") and caught

    if not caught:
        sys.exit(1)
    print("pdn_grid_faults: the check caught both faults")


if __name__ == "__main__":
    main()
