#!/usr/bin/env python3
# Functional ECO patch of the routed top

import argparse
import json
import re
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import CONSTANTS, Model, Netlist, read_liberty_functions  # noqa: E402

SCAN_TWINS = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
PASS_CELLS = re.compile(r"(BUF|HB\d)")


def db_name(name):
    """The database escapes the brackets of flattened names."""
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\", "")


def base_pin(pin):
    return pin.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed database of the release")
    parser.add_argument("--old", required=True, help="netlist that the release was built from")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True, help="JSON record of the patch")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--vectors", type=int, default=4096)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.start)
    block = db.getChip().getBlock()
    supply = {"POWER": block.findNet("VDD"), "GROUND": block.findNet("VSS")}
    start_cells = [inst.getName() for inst in block.getInsts()]
    touched = set()

    # Read both netlists and the cells' functions
    cells = read_liberty_functions(args.liberty)

    def macro_direction(master, pin):
        entry = db.findMaster(master)
        if entry is None:
            sys.exit(f"eco_patch: no master {master} in the database")
        term = entry.findMTerm(pin) or next((t for t in entry.getMTerms() if base_pin(t.getName()) == pin), None)
        if term is None:
            sys.exit(f"eco_patch: {master} has no pin {pin}")
        return "output" if term.getIoType() == "OUTPUT" else "input"

    old = Netlist(args.old)
    new = Netlist(args.new)
    old_model = Model(old, cells, args.vectors, 1, macro_direction)
    new_model = Model(new, cells, args.vectors, 1, macro_direction)
    print(f"eco_patch: {len(old.instances)} cells in the release netlist, {len(new.instances)} in the patched one")

    # Find the endpoints whose function changed
    def endpoints(model):
        found = {}
        for name, (master, pins) in model.netlist.instances.items():
            if model.is_combinational(name):
                continue
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(base_pin(pin)) if cell else macro_direction(master, base_pin(pin))
                if direction == "input" and base_pin(pin) not in ("CLK", "VDD", "VSS"):
                    found[(name, pin)] = net
        for port, direction in model.netlist.ports.items():
            if direction == "output":
                found[("<port>", port)] = port
        return found

    old_ends = endpoints(old_model)
    new_ends = endpoints(new_model)
    gone = sorted(key for key in old_ends if key not in new_ends)
    if gone:
        sys.exit(f"eco_patch: the patched netlist lost endpoints: {gone[:5]}")
    changed = sorted(key for key in new_ends
                     if key not in old_ends or old_model.value(old_ends[key]) != new_model.value(new_ends[key]))
    for key in changed:
        if key[0] == "<port>" or cells.get(new.instances[key[0]][0]) is None:
            sys.exit(f"eco_patch: a port or macro pin changed ({key}), which this script does not patch")
    print(f"eco_patch: {len(changed)} endpoints changed: " + ", ".join(f"{i}/{p}" for i, p in changed))

    # Index the release nets by function, where the database still has them
    full = (1 << args.vectors) - 1
    low, high = args.vectors // 100, args.vectors - args.vectors // 100
    known = {}
    for net, (instance, pin) in old_model.drivers.items():
        if instance == "<port>":
            continue
        value = old_model.value(net)
        if low < bin(value).count("1") < high and value not in known:
            known[value] = (instance, pin)

    # Registers that the patch adds
    new_registers = sorted({instance for instance, _ in changed if instance not in old.instances})

    # Nets of the database for a leaf or a cut of the patched netlist
    created_registers = {}

    def database_net(instance, pin):
        if instance == "<port>":
            bterm = block.findBTerm(pin)
            return bterm.getNet() if bterm else None
        if instance in created_registers:
            return created_registers[instance]["output"]
        inst = block.findInst(db_name(instance))
        if inst is None:
            return None
        iterm = inst.findITerm(pin)
        return iterm.getNet() if iterm else None

    # Create each new register as a scan flop beside its nearest namesake
    record = {"changed": [f"{i}/{p}" for i, p in changed], "added": [], "removed": [], "rewired": [], "chains": []}
    for name in new_registers:
        master, pins = new.instances[name]
        match = re.match(r"(DFFHQNx\d)(_ASAP7_\w+)$", master)
        if not match:
            sys.exit(f"eco_patch: new register {name} is a {master}, which has no scan twin here")
        stem = re.sub(r"\[\d+\]_reg$", "", name)
        siblings = []
        for inst in block.getInsts():
            other = plain_name(inst.getName())
            found = re.match(re.escape(stem) + r"\[(\d+)\]_reg$", other)
            if found and inst.getMaster().getName().startswith("SDFH"):
                siblings.append((int(found.group(1)), inst))
        if not siblings:
            sys.exit(f"eco_patch: no register of {stem} in the database to sit beside")
        sibling = max(siblings, key=lambda item: item[0])[1]
        twin = db.findMaster(SCAN_TWINS[match.group(1)] + match.group(2))
        flop = odb.dbInst_create(block, twin, db_name(name))
        for term in flop.getITerms():
            if term.getSigType() in supply:
                term.connect(supply[term.getSigType()])
        flop.findITerm("CLK").connect(sibling.findITerm("CLK").getNet())
        flop.findITerm("SE").connect(sibling.findITerm("SE").getNet())
        output = odb.dbNet_create(block, f"{args.prefix}_{re.sub(r'[^A-Za-z0-9]', '_', name)}_q")
        flop.findITerm("QN").connect(output)
        flop.setLocation(*sibling.getLocation())
        created_registers[name] = {"inst": flop, "output": output, "sibling": sibling}
        record["added"].append({"name": name, "master": twin.getName(), "beside": plain_name(sibling.getName())})
        print(f"eco_patch: new register {name} ({twin.getName()}) on the clock net and chain of {plain_name(sibling.getName())}")

    # Copy each changed endpoint's cone, cut at leaves and at nets the release already has
    copies = {}
    nets = {}
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return f"{args.prefix}_{kind}{counter[0]}"

    def tie(value):
        key = f"<tie{value}>"
        if key not in nets:
            master = db.findMaster("TIEHIx1_ASAP7_75t_L" if value else "TIELOx1_ASAP7_75t_L")
            inst = odb.dbInst_create(block, master, new_name("tie"))
            for term in inst.getITerms():
                if term.getSigType() in supply:
                    term.connect(supply[term.getSigType()])
            net = odb.dbNet_create(block, new_name("net"))
            inst.findITerm("H" if value else "L").connect(net)
            copies[key] = inst
            record["added"].append({"name": inst.getName(), "master": master.getName(), "beside": ""})
            nets[key] = net
        return nets[key]

    def patched_net(net):
        net = new.resolve(net)
        if net in CONSTANTS:
            return tie(CONSTANTS[net])
        if net in nets:
            return nets[net]
        driver = new_model.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the patched netlist has no driver")
        instance, pin = driver
        if instance == "<port>" or not new_model.is_combinational(instance):
            target = database_net(instance, pin)
            if target is None:
                sys.exit(f"eco_patch: leaf {instance}/{pin} is not in the database")
            nets[net] = target
            return target
        value = new_model.value(net)
        if value in known:
            target = database_net(*known[value])
            if target is not None:
                nets[net] = target
                return target
        master, pins = new.instances[instance]
        cell = db.findMaster(master)
        inst = odb.dbInst_create(block, cell, new_name("cell"))
        for term in inst.getITerms():
            if term.getSigType() in supply:
                term.connect(supply[term.getSigType()])
        copies[instance] = inst
        record["added"].append({"name": inst.getName(), "master": master, "beside": ""})
        output = odb.dbNet_create(block, new_name("net"))
        inst.findITerm(pin).connect(output)
        nets[net] = output
        for other_pin, other_net in pins.items():
            if other_pin == pin:
                continue
            direction = cells[master]["pins"].get(other_pin)
            if direction == "output":
                if new.resolve(other_net) in new_model.loads:
                    extra = odb.dbNet_create(block, new_name("net"))
                    inst.findITerm(other_pin).connect(extra)
                    nets[new.resolve(other_net)] = extra
                continue
            inst.findITerm(other_pin).connect(patched_net(other_net))
        return output

    # Rewire every changed endpoint
    freed = []
    for instance, pin in changed:
        source = patched_net(new.instances[instance][1][pin])
        if instance in created_registers:
            inst = created_registers[instance]["inst"]
        else:
            inst = block.findInst(db_name(instance))
            if inst is None:
                sys.exit(f"eco_patch: changed register {instance} is not in the database")
        term = inst.findITerm(pin)
        previous = term.getNet()
        if previous is not None:
            term.disconnect()
            freed.append(previous.getName())
            touched.add(previous.getName())
        term.connect(source)
        record["rewired"].append({"pin": f"{instance}/{pin}", "from": previous.getName() if previous else "",
                                  "to": source.getName()})
    print(f"eco_patch: {len(copies)} cells copied from the patched netlist, {len(nets)} nets mapped")

    # Sweep the release logic that now drives nothing
    removed = []
    pending = list(freed)
    while pending:
        name = pending.pop()
        net = block.findNet(name)
        if net is None or net.isSpecial():
            continue
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        if loads or any(True for _ in net.getBTerms()):
            continue
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        for driver in drivers:
            inst = driver.getInst()
            master = inst.getMaster()
            if master.isBlock() or master.getName().startswith(("SDF", "DFF", "ICG", "TAP")):
                continue
            outputs = [term for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
            if any(any(t.isInputSignal() for t in term.getNet().getITerms()) or any(True for _ in term.getNet().getBTerms())
                   for term in outputs):
                continue
            inputs = [term.getNet().getName() for term in inst.getITerms()
                      if term.isInputSignal() and term.getNet() is not None]
            touched.update(inputs)
            removed.append({"name": plain_name(inst.getName()), "master": master.getName()})
            for term in outputs:
                dead = term.getNet()
                term.disconnect()
                if not any(True for _ in dead.getITerms()):
                    odb.dbNet_destroy(dead)
            odb.dbInst_destroy(inst)
            pending.extend(inputs)
        net = block.findNet(name)
        if net is not None and not any(True for _ in net.getITerms()) and not any(True for _ in net.getBTerms()):
            odb.dbNet_destroy(net)
    record["removed"] = removed
    print(f"eco_patch: {len(removed)} release cells swept, their outputs unused")

    # Stitch each new register into its sibling's chain, right after it
    def chain_loads(net):
        """Loads of a flop's output that lead, through hold buffers, to the next SI or the chain's end."""
        found = []
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI":
                found.append(term)
                continue
            walker = inst
            for _ in range(32):
                if plain_name(walker.getName()).startswith("scan_out"):
                    found.append(term)
                    break
                if not PASS_CELLS.match(walker.getMaster().getName()):
                    break
                output = next((t for t in walker.getITerms() if t.isOutputSignal()), None)
                following = [t for t in output.getNet().getITerms() if t.isInputSignal()] if output and output.getNet() else []
                if len(following) != 1:
                    break
                if following[0].getMTerm().getName() == "SI":
                    found.append(term)
                    break
                walker = following[0].getInst()
        return found

    for name, entry in created_registers.items():
        sibling = entry["sibling"]
        flop = entry["inst"]
        sibling_output = sibling.findITerm("QN").getNet()
        onward = chain_loads(sibling_output)
        if len(onward) != 1:
            sys.exit(f"eco_patch: {plain_name(sibling.getName())} has {len(onward)} chain loads, expected 1")
        onward = onward[0]
        onward.disconnect()
        onward.connect(entry["output"])
        touched.add(sibling_output.getName())
        flop.findITerm("SI").connect(sibling_output)
        record["chains"].append({"register": name, "after": plain_name(sibling.getName()),
                                 "before": f"{plain_name(onward.getInst().getName())}/{onward.getMTerm().getName()}"})
        print(f"eco_patch: {name} stitched between {plain_name(sibling.getName())} and "
              f"{plain_name(onward.getInst().getName())}/{onward.getMTerm().getName()}")

    # Put each new cell at the mean of the placed cells it connects to
    added = [created_registers[name]["inst"] for name in created_registers] + list(copies.values())
    for _ in range(4):
        for inst in added:
            points = []
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.isSpecial():
                    continue
                for other in net.getITerms():
                    neighbour = other.getInst()
                    if neighbour.getName() != inst.getName() and neighbour.isPlaced():
                        points.append(neighbour.getLocation())
            if points:
                inst.setLocation(sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
                inst.setPlacementStatus("PLACED")
    unplaced = [inst.getName() for inst in added if not inst.isPlaced()]
    if unplaced:
        sys.exit(f"eco_patch: no place found for {unplaced[:5]}")

    # Keep the record
    record["added_count"] = len(added)
    record["removed_count"] = len(removed)
    record["new_cells"] = [inst.getName() for inst in added]
    Path(args.report).write_text(json.dumps(record, indent=1) + "\n")
    folder = Path(args.output).parent
    (folder / "start_cells.txt").write_text("".join(f"{name}\n" for name in start_cells))
    (folder / "rewired_nets.txt").write_text("".join(f"{name}\n" for name in sorted(touched) if block.findNet(name)))
    odb.write_db(db, args.output)
    print(f"eco_patch: {len(added)} cells added, {len(removed)} removed, written {args.output}")


if __name__ == "__main__":
    main()
