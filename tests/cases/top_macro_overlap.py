#!/usr/bin/env python3
# Top grid database with one bank moved onto another

import argparse
import os
import sys

try:
    import odb
except ImportError:
    # OpenDB comes with OpenROAD's own interpreter
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("good_db")
    parser.add_argument("bad_db")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.good_db)
    block = db.getChip().getBlock()

    # Move the first snapshot bank 1 um off its neighbour's corner, and lock it again
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                   key=lambda inst: inst.getName())
    moved, target = banks[0], banks[1]
    x, y = target.getLocation()
    status = moved.getPlacementStatus()
    moved.setPlacementStatus("PLACED")
    moved.setLocation(x + block.getDbUnitsPerMicron(), y + block.getDbUnitsPerMicron())
    moved.setPlacementStatus(status)
    print(f"top_macro_overlap: moved {moved.getName()} onto {target.getName()}")

    odb.write_db(db, args.bad_db)


if __name__ == "__main__":
    main()
