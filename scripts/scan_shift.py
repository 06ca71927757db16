#!/usr/bin/env python3
# Scan shift simulation

import argparse
import datetime
import glob
import os
import re
import shutil
import subprocess
import sys
import time

LEVELS = ["paros_slice_south", "paros_slice_west", "paros_pmu"]
TOP = "paros_pmu"
SLICES = ["paros_slice_south", "paros_slice_west"]
CHAIN_COUNT = {"paros_slice_south": 4, "paros_slice_west": 4, "paros_pmu": 20}
SLICE_BENCH = "tests/scan/paros_scan_slice_tb.sv"
TOP_BENCH = "tests/scan/paros_scan_top_tb.sv"
CHECKER = "tests/scan/paros_scan_checker.sv"
MACRO_MODELS = "rtl/macros/*.sv"
KIT_MODELS = "platforms/asap7/verilog/stdcell"
VT_SUFFIXES = ["R", "L", "SL"]

# Ports that carry the mode and the shift clock, left out of clock roots
TEST_PORTS = {"scan_clk", "test_mode", "scan_en"}

# Exit codes: a failed chain, and a check that could not run
FAILED = 1
NOT_RUN = 2

# Netlist from a database, without fill and tap cells. An instance named
# like a net (the flow's port buffers) is renamed with a suffix, because
# Verilog gives both one scope.
WRITE_NETLIST = """read_db {database}
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{[$master isFiller] || [$master getType] == "CORE_WELLTAP"}} {{
    odb::dbInst_destroy $inst
    incr removed
  }}
}}
puts "removed $removed fill and tap cells"
set renamed 0
foreach inst [$block getInsts] {{
  set name [$inst getName]
  if {{[$block findNet $name] != "NULL"}} {{
    $inst rename "${{name}}_cell"
    incr renamed
  }}
}}
puts "renamed $renamed instances"
write_verilog {netlist}
"""

# Behavioural models of the kit's sequential cells. The kit's own models
# update their outputs through UDPs in the active region, so in a zero-delay
# netlist a flop late on the clock tree would see its neighbour's new value.
# These update through nonblocking assignments, after the whole tree has
# settled, and Verilator can build them.
SEQUENTIAL_MODELS = {
    r"DFFHQNx\d": ("QN, D, CLK", "output reg QN;\n  input D, CLK;",
                   "always @(posedge CLK) QN <= ~D;"),
    r"DFFHQx\d": ("Q, D, CLK", "output reg Q;\n  input D, CLK;",
                  "always @(posedge CLK) Q <= D;"),
    r"DFFLQNx\d": ("QN, D, CLK", "output reg QN;\n  input D, CLK;",
                   "always @(negedge CLK) QN <= ~D;"),
    r"DFFLQx\d": ("Q, D, CLK", "output reg Q;\n  input D, CLK;",
                  "always @(negedge CLK) Q <= D;"),
    r"DFFASRHQNx\d": ("QN, D, RESETN, SETN, CLK", "output reg QN;\n  input D, RESETN, SETN, CLK;",
                      "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                      "    if (!SETN) QN <= 1'b0;\n"
                      "    else if (!RESETN) QN <= 1'b1;\n"
                      "    else QN <= ~D;"),
    r"DHLx\d": ("Q, D, CLK", "output reg Q;\n  input D, CLK;",
                "always @(CLK or D) if (CLK) Q = D;"),
    r"DLLx\d": ("Q, D, CLK", "output reg Q;\n  input D, CLK;",
                "always @(CLK or D) if (!CLK) Q = D;"),
    r"ICGx\w+": ("GCLK, ENA, SE, CLK", "output GCLK;\n  input ENA, SE, CLK;\n  reg open;",
                 "always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;\n"
                 "  assign GCLK = CLK & open;"),
    r"SDFHx\d": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
                 "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    r"SDFLx\d": ("QN, D, SE, SI, CLK", "output reg QN;\n  input D, SE, SI, CLK;",
                 "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
}

TOKENS = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(/\*.*?\*/|//[^\n]*)|(\S)", re.S)


class NotRun(Exception):
    pass


class Untraceable(Exception):
    pass


def stop(message):
    print(f"scan_shift: cannot run: {message}", flush=True)
    print("SCAN SHIFT NOT RUN")
    sys.exit(NOT_RUN)


def say(message):
    print(f"scan_shift: {message}", flush=True)


def describe(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path))
    return f"{path} ({stamp:%Y-%m-%d %H:%M:%S})"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.drivers = {}

    def bits(self, name):
        """Every bit of a name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_netlist(path):
    """Structural Verilog as written by OpenROAD: modules, ports, cells and assigns."""
    with open(path) as handle:
        text = handle.read()
    tokens = []
    for match in TOKENS.finditer(text):
        escaped, name, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("id", "\\" + escaped))
        elif name is not None:
            tokens.append(("id", name))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))

    modules = {}
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise NotRun(f"{path}: expected '{expected}' near token {position}, found '{token[1]}'")
        position += 1
        return token

    def expression(module):
        """The bits of a connection, most significant first."""
        kind, value = peek()
        if value == "{" and kind == "sym":
            take("{")
            bits = expression(module)
            while peek()[1] == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        if kind == "num":
            take()
            match = re.match(r"(\d+)'[bB]([01xXzZ_]+)$", value)
            if not match:
                raise NotRun(f"{path}: constant {value} is not a binary literal")
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            return [f"const{digit}" for digit in digits[-int(match.group(1)):]]
        if kind == "id":
            take()
            if peek()[1] == "[":
                take("[")
                first = int(take()[1])
                if peek()[1] == ":":
                    take(":")
                    second = int(take()[1])
                    take("]")
                    step = -1 if first >= second else 1
                    return [f"{value}[{index}]" for index in range(first, second + step, step)]
                take("]")
                return [f"{value}[{first}]"]
            return module.bits(value)
        return []

    while position < len(tokens):
        kind, value = take()
        if value != "module":
            continue
        module = Module(plain(take()[1]))
        take("(")
        while peek()[1] != ")":
            name = take()[1]
            if name != ",":
                module.ports.append(plain(name))
        take(")")
        take(";")
        while peek()[1] != "endmodule":
            kind, value = take()
            if value in ("input", "output", "inout", "wire"):
                bounds = None
                if peek()[1] == "[":
                    take("[")
                    msb = int(take()[1])
                    take(":")
                    lsb = int(take()[1])
                    take("]")
                    bounds = (msb, lsb)
                names = [plain(take()[1])]
                while peek()[1] == ",":
                    take(",")
                    names.append(plain(take()[1]))
                take(";")
                for name in names:
                    if bounds is not None:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.directions[name] = value
            elif value == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            elif kind == "id":
                cell = value
                name = plain(take()[1])
                take("(")
                pins = {}
                while peek()[1] == ".":
                    take(".")
                    pin = plain(take()[1])
                    take("(")
                    pins[pin] = expression(module)
                    take(")")
                    if peek()[1] == ",":
                        take(",")
                take(")")
                take(";")
                module.instances[name] = (cell, pins)
            else:
                raise NotRun(f"{path}: unexpected '{value}' in module {module.name}")
        take("endmodule")
        modules[module.name] = module
    if not modules:
        raise NotRun(f"{path}: no module found")
    return modules


class Design:
    """A level's netlist, linked with the netlists of its sub-levels and the cell outputs."""

    def __init__(self, top, modules, cell_outputs):
        self.modules = modules
        self.top = modules[top]
        self.cell_outputs = cell_outputs
        for module in modules.values():
            self.index(module)

    def outputs_of(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port for port in module.ports if module.directions.get(port) == "output"}
        if cell not in self.cell_outputs:
            raise NotRun(f"no model for cell {cell}")
        return self.cell_outputs[cell]

    def index(self, module):
        """Each net's driver: a port, a cell pin, a sub-level port or an assign."""
        drivers = module.drivers
        for port in module.ports:
            if module.directions.get(port) == "input":
                for offset, bit in enumerate(module.bits(port)):
                    drivers[bit] = ("port", port, bit)
        for name, (cell, pins) in module.instances.items():
            outputs = self.outputs_of(cell)
            for pin, bits in pins.items():
                if pin not in outputs:
                    continue
                if cell in self.modules:
                    inner = self.modules[cell].bits(pin)
                    if len(inner) != len(bits):
                        raise NotRun(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                     f"{cell} has {len(inner)}")
                    for bit, inner_bit in zip(bits, inner):
                        drivers[bit] = ("sub", name, inner_bit)
                else:
                    for bit in bits:
                        drivers[bit] = ("cell", name, pin)
        for left, right in module.assigns:
            for bit, source in zip(left, right):
                drivers[bit] = ("assign", source)

    def connection(self, module, instance, inner_bit):
        """The net of the parent that meets a sub-level's port bit."""
        cell, pins = module.instances[instance]
        inner = self.modules[cell]
        port = re.sub(r"\[\d+\]$", "", inner_bit)
        offset = inner.bits(port).index(inner_bit)
        return pins[port][offset]

    def module_at(self, path):
        module = self.top
        for instance in path:
            module = self.modules[module.instances[instance][0]]
        return module

    def trace_chain(self, index):
        """Walk back from scan_out[index] to a scan_in port through flops, buffers and inverters."""
        path = ()
        module = self.top
        net = f"scan_out[{index}]"
        flops = []
        latches = []
        inverters = 0
        seen = set()
        while True:
            if (path, net) in seen:
                raise Untraceable(f"loop at net {'/'.join(path + (net,))}")
            seen.add((path, net))
            driver = module.drivers.get(net)
            where = "/".join(path + (net,))
            if driver is None:
                if net.startswith("const"):
                    raise Untraceable(f"tied to {net[-1]} at {'/'.join(path) or 'the top'}")
                raise Untraceable(f"net {where} has no driver")
            if driver[0] == "assign":
                net = driver[1]
            elif driver[0] == "port":
                if not path:
                    flops.reverse()
                    latches.reverse()
                    return driver[2], flops, latches, inverters
                parent = self.module_at(path[:-1])
                net = self.connection(parent, path[-1], driver[2])
                module = parent
                path = path[:-1]
            elif driver[0] == "sub":
                cell, _ = module.instances[driver[1]]
                path = path + (driver[1],)
                module = self.modules[cell]
                net = driver[2]
            else:
                name, pin = driver[1], driver[2]
                cell, pins = module.instances[name]
                base = cell_base(cell)
                full = "/".join(path + (name,))
                if re.match(r"(BUF|HB)", base):
                    net = pins["A"][0]
                elif re.match(r"(INV|CKINV)", base):
                    inverters += 1
                    net = pins["A"][0]
                elif re.match(r"SDF[HL]x", base) and pin == "QN":
                    flops.append(full)
                    if "SI" not in pins or not pins["SI"]:
                        raise Untraceable(f"{full} has no SI connection")
                    net = pins["SI"][0]
                elif re.match(r"D[HL]Lx", base):
                    latches.append(full)
                    net = pins["D"][0]
                else:
                    raise Untraceable(f"reaches {cell} {full} pin {pin} from {where}")

    def flops(self, path=(), module=None):
        """Every flop and latch of the level and its sub-levels, with its cell."""
        module = module or self.top
        found = []
        for name, (cell, _) in module.instances.items():
            if cell in self.modules:
                found += self.flops(path + (name,), self.modules[cell])
            elif re.match(r"(SDF|DFF|DHL|DLL)", cell_base(cell)):
                found.append(("/".join(path + (name,)), cell_base(cell)))
        return found

    def clock_roots(self, flop, memo):
        """The level's clock ports behind a flop's clock pin, through the clock muxes."""
        parts = flop.split("/")
        path = tuple(parts[:-1])
        module = self.module_at(path)
        cell, pins = module.instances[parts[-1]]
        return self.roots_of(path, module, pins["CLK"][0], memo, 0)

    def roots_of(self, path, module, net, memo, depth):
        key = (path, net)
        if key in memo:
            return memo[key]
        if depth > 96:
            return {"(too deep)"}
        driver = module.drivers.get(net)
        roots = set()
        if driver is None:
            roots = set() if net.startswith("const") else {f"(undriven {net})"}
        elif driver[0] == "assign":
            roots = self.roots_of(path, module, driver[1], memo, depth + 1)
        elif driver[0] == "port":
            if not path:
                port = driver[1]
                roots = set() if port in TEST_PORTS else {port}
            else:
                parent = self.module_at(path[:-1])
                roots = self.roots_of(path[:-1], parent, self.connection(parent, path[-1], driver[2]),
                                      memo, depth + 1)
        elif driver[0] == "sub":
            cell, _ = module.instances[driver[1]]
            roots = self.roots_of(path + (driver[1],), self.modules[cell], driver[2], memo, depth + 1)
        else:
            cell, pins = module.instances[driver[1]]
            base = cell_base(cell)
            if base.startswith("ICG"):
                sources = pins["CLK"]
            elif re.match(r"(SDF|DFF|DHL|DLL|TIE)", base):
                sources = []
                if not base.startswith("TIE"):
                    roots = {f"(output of {'/'.join(path + (driver[1],))})"}
            else:
                outputs = self.outputs_of(cell)
                sources = [bit for pin, bits in pins.items() if pin not in outputs for bit in bits]
            for bit in sources:
                roots |= self.roots_of(path, module, bit, memo, depth + 1)
        memo[key] = roots
        return roots


def kit_models(work):
    """The kit's combinational models in every flavour, and the sequential ones of this script."""
    directory = os.path.join(os.environ.get("FLOW_HOME", ""), KIT_MODELS)
    sources = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    physical = os.path.join(directory, "empty.v")
    if not sources or not os.path.exists(physical):
        raise NotRun(f"no ASAP7 cell models in {directory}")
    combinational = []
    sequential = []
    for path in sources + [physical]:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            body = match.group(0)
            if "altos_" in body:
                sequential.append(match.group(1))
                continue
            combinational.append(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", body, flags=re.S | re.M))

    # Write every sequential cell of the kit from its template
    written = []
    for name in sequential:
        base = cell_base(name)
        template = next((SEQUENTIAL_MODELS[pattern] for pattern in SEQUENTIAL_MODELS
                         if re.fullmatch(pattern, base)), None)
        if template is None:
            raise NotRun(f"no sequential model for the kit cell {name}")
        ports, declarations, body = template
        written.append(f"module {name} ({ports});\n  {declarations}\n  {body}\nendmodule")

    # The kit ships the RVT models only, so the other flavours are renamed copies
    parts = ["`timescale 1ns/1ps"]
    for suffix in VT_SUFFIXES:
        for module in combinational + written:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module))
    models = os.path.join(work, "asap7_cells.v")
    with open(models, "w") as handle:
        handle.write("\n".join(parts) + "\n")

    # Collect the outputs of every cell for the trace
    outputs = {}
    for module in parts[1:]:
        header = re.match(r"module\s+(\w+)", module)
        names = set()
        for declaration in re.findall(r"\boutput\s+(?:reg\s+)?([\w\s,]+);", module):
            names |= {name.strip() for name in declaration.split(",")}
        outputs[header.group(1)] = names
    for path in sorted(glob.glob(MACRO_MODELS)):
        with open(path) as handle:
            text = handle.read()
        header = re.search(r"^module\s+(\w+)", text, re.M)
        names = set(re.findall(r"\boutput\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", text))
        outputs[header.group(1)] = names
    say(f"cell models: {len(combinational)} kit cells and {len(written)} sequential templates, "
        f"x {len(VT_SUFFIXES)} flavours, from {directory}")
    return models, outputs


def run_logged(command, log, timeout):
    """Run a tool into a log; the exit status, or None on a time-out."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def write_netlist(level, database, work):
    """A level's netlist from its database, written again if the database moved meanwhile."""
    if not os.path.exists(database):
        raise NotRun(f"{level}: no database {database}")
    if shutil.which("openroad") is None:
        raise NotRun("openroad is not on PATH")
    netlist = os.path.join(work, f"{level}.v")
    script = os.path.join(work, f"{level}_write.tcl")
    log = os.path.join(work, f"{level}_write.log")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST.format(database=database, netlist=netlist))
    for attempt in range(3):
        before = (os.path.getmtime(database), os.path.getsize(database))
        status = run_logged(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script], log, 900)
        after = (os.path.getmtime(database), os.path.getsize(database)) if os.path.exists(database) else None
        if before == after and status == 0 and os.path.exists(netlist):
            break
        if before != after:
            say(f"{level}: {database} changed while it was read, reading it again")
            time.sleep(30)
            continue
        raise NotRun(f"{level}: write_verilog failed (exit {status}), see {log}")
    else:
        raise NotRun(f"{level}: {database} kept changing")
    with open(log) as handle:
        renamed = re.findall(r"renamed (\d+) instances", handle.read())
    say(f"{level}: netlist of {describe(database)} written to {netlist}")
    if renamed and renamed[-1] != "0":
        say(f"{level}: note: {renamed[-1]} instances share their output net's name and are renamed in this copy")
    return netlist


def inject_fault(netlist, fault, copy, outputs):
    """A copy of the south slice's netlist with one stitching fault, for the self-test."""
    design = Design("paros_slice_south", parse_netlist(netlist), outputs)
    chains = []
    for index in range(3):
        try:
            chains.append(design.trace_chain(index)[1])
        except Untraceable as fault_found:
            raise NotRun(f"{netlist}: chain {index} cannot be traced for the bad input: {fault_found}")
    with open(netlist) as handle:
        text = handle.read()

    def pin_span(flop, pin):
        name = re.escape(flop if re.fullmatch(r"\w+", flop) else "\\" + flop)
        statement = re.search(rf"^ SDF\w+ {name}\s+\((.*?)\);$", text, re.S | re.M)
        if statement is None:
            raise NotRun(f"{netlist}: no statement for {flop}")
        connection = re.search(rf"\.{pin}\(([^()]*)\)", statement.group(1))
        return statement.start(1) + connection.start(1), statement.start(1) + connection.end(1)

    if fault == "swap":
        # Swap the SI nets of the middle flops of chains 0 and 1
        first = chains[0][len(chains[0]) // 2]
        second = chains[1][len(chains[1]) // 2]
        first_span, second_span = pin_span(first, "SI"), pin_span(second, "SI")
        edits = [(first_span, text[second_span[0]:second_span[1]]),
                 (second_span, text[first_span[0]:first_span[1]])]
        detail = f"SI of {first} (chain 0) and {second} (chain 1) swapped"
    else:
        # Tie the scan enable of chain 2's middle flop low, so that it loads D while shifting
        chosen = chains[2][len(chains[2]) // 2]
        edits = [(pin_span(chosen, "SE"), "1'b0")]
        detail = f"SE of {chosen} (chain 2) tied low"
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(copy, "w") as handle:
        handle.write(text)
    say(f"bad input: {detail}, in {copy}")
    return copy


def synchronizer_names(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def trace_level(level, design, folders):
    """Every chain of the level, its flops on their clock trees, and its faults."""
    count = CHAIN_COUNT[level]
    width = len(design.top.bits("scan_out"))
    if width != count or len(design.top.bits("scan_in")) != count:
        raise NotRun(f"{level}: expected {count} scan_in and scan_out bits, the netlist has {width}")

    chains = []
    untraceable = []
    for index in range(count):
        try:
            start, flops, latches, inverters = design.trace_chain(index)
        except Untraceable as fault:
            untraceable.append(index)
            say(f"{level}: chain {index}: FAIL, cannot be traced: {fault}")
            chains.append(None)
            continue
        chains.append({"index": index, "start": start, "flops": flops, "latches": latches,
                       "inverters": inverters, "parity": (len(flops) + inverters) % 2, "faults": [], "notes": []})

    # Hold every chain to its ports and every scan flop to one chain
    owner = {}
    for chain in filter(None, chains):
        if chain["start"] != f"scan_in[{chain['index']}]":
            chain["faults"].append(f"starts at {chain['start']}")
        if not chain["flops"]:
            chain["faults"].append("holds no flop")
        for flop in chain["flops"]:
            if flop in owner:
                chain["faults"].append(f"shares {flop} with chain {owner[flop]}")
            owner.setdefault(flop, chain["index"])
    everything = design.flops()
    scan = [name for name, cell in everything if cell.startswith("SDF")]
    others = [name for name, cell in everything if not cell.startswith("SDF")]
    missed = [name for name in scan if name not in owner]

    # Follow each chain over its clock trees and look for synchronizer flops on it
    memo = {}
    synchronizers = {}
    for name in ([TOP] + SLICES) if level == TOP else [level]:
        listing = os.path.join(folders[name], "1_synth_synchronizers.txt")
        names = synchronizer_names(listing)
        if names is None:
            say(f"{level}: note: no synchronizer list {listing}, "
                f"so the flops of {name} are not held to it")
        else:
            synchronizers[name] = names
    for chain in filter(None, chains):
        trees = []
        for flop in chain["flops"]:
            roots = tuple(sorted(design.clock_roots(flop, memo)))
            if not trees or trees[-1][0] != roots:
                trees.append((roots, flop))
        chain["trees"] = sorted({", ".join(roots) for roots, _ in trees})
        if len(trees) > 1:
            hops = [f"{' '.join(trees[step][0])} to {' '.join(trees[step + 1][0])} at {trees[step + 1][1]}"
                    for step in range(len(trees) - 1)]
            lockup = "with" if chain["latches"] else "without"
            chain["notes"].append(f"crosses clock trees {lockup} a lockup latch: {'; '.join(hops[:3])}")
        for flop in chain["flops"]:
            owner_level, local = flop_level(level, design, flop)
            if local in synchronizers.get(owner_level, set()):
                chain["notes"].append(f"synchronizer flop {flop} is on the chain")
    unlisted = []
    for flop in others:
        owner_level, local = flop_level(level, design, flop)
        if owner_level in synchronizers and local not in synchronizers[owner_level]:
            unlisted.append(flop)
    return chains, untraceable, missed, scan, others, unlisted


def flop_level(level, design, flop):
    """The level that owns a flop, and its name inside that level."""
    parts = flop.split("/")
    if len(parts) == 1:
        return level, parts[0]
    cell = design.top.instances[parts[0]][0]
    return cell, "/".join(parts[1:])


def chain_header(level, chains, seed, path):
    lengths = [len(chain["flops"]) if chain else 0 for chain in chains]
    parities = [chain["parity"] if chain else 0 for chain in chains]
    cycles = 4 * max(lengths) + 16
    count = len(chains)
    lines = [f"localparam int CHAINS = {count};",
             "localparam logic [32*CHAINS-1:0] LENGTHS = {"
             + ", ".join(f"32'd{length}" for length in reversed(lengths)) + "};",
             f"localparam logic [CHAINS-1:0] PARITY = {count}'b"
             + "".join(str(parity) for parity in reversed(parities)) + ";",
             f"localparam int CYCLES = {cycles};",
             f"localparam logic [63:0] SEED = 64'h{seed:016x};"]
    if level != TOP:
        lines.append(f"`define SCAN_SLICE {level}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return cycles


def simulate(level, sources, bench, header_dir, work, simulator, timeout):
    """Build and run the bench; the bench's output lines."""
    top = "paros_scan_top_tb" if level == TOP else "paros_scan_slice_tb"
    compile_log = os.path.join(work, "compile.log")
    sim_log = os.path.join(work, "sim.log")
    files = sources + [CHECKER, bench]
    started = time.time()
    if simulator == "icarus":
        image = os.path.join(work, "bench.vvp")
        status = run_logged(["iverilog", "-g2012", "-s", top, "-I", header_dir, "-o", image] + files,
                            compile_log, timeout)
        command = ["vvp", "-n", image]
    else:
        build = os.path.join(work, "verilator")
        shutil.rmtree(build, ignore_errors=True)
        status = run_logged(["verilator", "--binary", "--timing", "-j", "2", "--top-module", top,
                             "-I" + header_dir, "--Mdir", build, "-o", "bench",
                             "--x-assign", "unique", "--x-initial", "unique",
                             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                             "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                             "--timescale", "1ns/1ps", "-CFLAGS", "-O1"] + files,
                            compile_log, timeout)
        command = [os.path.join(build, "bench"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    if status != 0:
        with open(compile_log) as handle:
            errors = [line.rstrip() for line in handle if "rror" in line]
        print("\n".join(errors[:20]))
        reason = "timed out" if status is None else f"exit {status}"
        raise NotRun(f"{level}: the bench does not build ({reason}), see {compile_log}")
    say(f"{level}: built with {simulator} in {time.time() - started:.0f} s, simulating, log {sim_log}")

    started = time.time()
    lines = []
    with open(sim_log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                handle.write(line)
                lines.append(line.rstrip())
                if line.startswith("scan:"):
                    print(f"scan_shift: {level}: {line[5:].strip()}", flush=True)
                if time.time() - started > timeout:
                    process.kill()
                    raise NotRun(f"{level}: the simulation ran past {timeout} s")
        finally:
            process.wait()
    if process.returncode != 0 or not any(line.startswith("SCAN BENCH DONE") for line in lines):
        raise NotRun(f"{level}: the simulation ended without a result (exit {process.returncode}), see {sim_log}")
    say(f"{level}: simulated in {time.time() - started:.0f} s")
    return lines


def run_level(level, netlists, models, outputs, args):
    """Trace and shift one level; its verdict, PASS or FAIL."""
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Link the level with its sub-levels
    modules = {}
    files = [netlists[level]] + ([netlists[name] for name in SLICES] if level == TOP else [])
    for path in files:
        modules.update(parse_netlist(path))
    if level not in modules:
        raise NotRun(f"{level}: module {level} is not in {netlists[level]}")
    design = Design(level, modules, outputs)
    cells = sum(len(module.instances) for module in modules.values())
    say(f"{level}: {cells} cells read in {time.time() - started:.0f} s from {', '.join(files)}")

    # Trace the chains
    chains, untraceable, missed, scan, others, unlisted = trace_level(level, design, args.folders)
    on_chains = sum(len(chain["flops"]) for chain in chains if chain)
    say(f"{level}: {len(scan)} scan flops, {on_chains} on chains, {len(others)} other flops and latches")
    if missed:
        say(f"{level}: FAIL: {len(missed)} scan flops are on no chain, for example {', '.join(missed[:3])}")
    if unlisted:
        say(f"{level}: note: {len(unlisted)} non-scan flops are not synchronizers, "
            f"for example {', '.join(unlisted[:3])}")
    for chain in filter(None, chains):
        for note in chain["notes"][:3]:
            say(f"{level}: chain {chain['index']}: note: {note}")
    if untraceable:
        raise NotRun(f"{level}: chains {', '.join(map(str, untraceable))} cannot be traced")

    # List each chain's flops from scan_in to scan_out
    listing = os.path.join(work, "chains.txt")
    with open(listing, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} from {chain['start']}: {len(chain['flops'])} flops, "
                         f"{chain['inverters']} inverters, {len(chain['latches'])} latches\n")
            handle.writelines(f"  {flop}\n" for flop in chain["flops"])
    say(f"{level}: chains listed in {listing}")

    # Shift every chain at once
    header_dir = os.path.join(work, "include")
    os.makedirs(header_dir, exist_ok=True)
    cycles = chain_header(level, chains, 0x5CA11AB1E0000000 + args.seed + LEVELS.index(level),
                          os.path.join(header_dir, "scan_chains.svh"))
    bench = TOP_BENCH if level == TOP else SLICE_BENCH
    simulator = args.simulator
    if simulator == "auto":
        simulator = "verilator" if level == TOP else "icarus"
    sources = [models] + sorted(glob.glob(MACRO_MODELS)) + files
    say(f"{level}: shifting {cycles} cycles of scan_clk through {len(chains)} chains")
    lines = simulate(level, sources, bench, header_dir, work, simulator, args.timeout)

    # Judge each chain by its trace and by the bench
    results = {}
    for line in lines:
        match = re.match(r"SCAN CHAIN (\d+) (PASS|FAIL) compared (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
    verdict = "PASS" if not missed else "FAIL"
    for chain in chains:
        index = chain["index"]
        if index not in results:
            raise NotRun(f"{level}: the bench gave no result for chain {index}")
        shifted, compared, errors = results[index]
        faults = list(chain["faults"])
        if shifted != "PASS":
            faults.append(f"{errors} of {compared} bits wrong")
        status = "FAIL" if faults else "PASS"
        if status == "FAIL":
            verdict = "FAIL"
        trees = " ".join(chain["trees"])
        parity = "inverting" if chain["parity"] else "non-inverting"
        detail = f", {'; '.join(faults)}" if faults else ""
        print(f"scan_shift: {level} chain {index}: {len(chain['flops'])} flops, {parity}, "
              f"{chain['inverters']} inverters, clock {trees}, {compared} bits compared: {status}{detail}",
              flush=True)
    say(f"{level}: {verdict} in {time.time() - started:.0f} s")
    return verdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="6_final", help="database build/LEVEL/STAGE.odb of every level")
    parser.add_argument("--top-dir", default=f"build/{TOP}",
                        help="folder of the top's database and synchronizer list, for a top built elsewhere")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--simulator", choices=["auto", "icarus", "verilator"], default="auto",
                        help="auto runs the slices on Icarus and the flat top on Verilator")
    parser.add_argument("--fault", choices=["swap", "scan-enable"],
                        help="run the south slice and the top on a copy of the south slice's netlist with this "
                        "fault, where both must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each build and each simulation")
    parser.add_argument("--work", default="build/scan_shift")
    args = parser.parse_args()

    started = time.time()
    run_name = f"{args.stage}_{args.fault}" if args.fault else args.stage
    args.work = os.path.join(args.work, run_name)
    args.folders = {level: f"build/{level}" for level in LEVELS}
    args.folders[TOP] = os.path.normpath(args.top_dir)
    if args.fault:
        args.levels = [level for level in args.levels if level in ("paros_slice_south", TOP)]
    try:
        if not args.levels:
            raise NotRun("no level to run")
        for tool in ("iverilog", "vvp") if args.simulator != "verilator" else ():
            if shutil.which(tool) is None:
                raise NotRun(f"{tool} is not on PATH")
        if args.simulator != "icarus" and TOP in args.levels and shutil.which("verilator") is None:
            raise NotRun("verilator is not on PATH")
        for path in (SLICE_BENCH, TOP_BENCH, CHECKER):
            if not os.path.exists(path):
                raise NotRun(f"missing bench {path}")
        shutil.rmtree(args.work, ignore_errors=True)
        os.makedirs(args.work)
        say(f"run at stage {args.stage}, work in {args.work}")
        if TOP in args.levels:
            say(f"top from {args.folders[TOP]}")
        models, outputs = kit_models(args.work)

        # Write every netlist that the levels need
        needed = set(args.levels) | (set(SLICES) if TOP in args.levels else set())
        netlists = {}
        for level in LEVELS:
            if level in needed:
                netlists[level] = write_netlist(level, os.path.join(args.folders[level], f"{args.stage}.odb"),
                                                args.work)
        if args.fault:
            copy = os.path.join(args.work, f"paros_slice_south_{args.fault}.v")
            netlists["paros_slice_south"] = inject_fault(netlists["paros_slice_south"], args.fault, copy, outputs)
    except NotRun as reason:
        stop(str(reason))

    verdicts = {}
    for level in args.levels:
        try:
            verdicts[level] = run_level(level, netlists, models, outputs, args)
        except NotRun as reason:
            say(f"{level}: cannot run: {reason}")
            verdicts[level] = "NOT RUN"

    # Name the top by its folder, so that a run on another top says which
    names = {level: level for level in LEVELS}
    names[TOP] = os.path.basename(args.folders[TOP])
    summary = ", ".join(f"{names[level]} {verdict}" for level, verdict in verdicts.items())
    elapsed = time.time() - started
    if any(verdict == "NOT RUN" for verdict in verdicts.values()):
        print(f"SCAN SHIFT NOT RUN ({summary}, {elapsed:.0f} s)")
        sys.exit(NOT_RUN)
    if any(verdict == "FAIL" for verdict in verdicts.values()):
        print(f"SCAN SHIFT FAIL ({summary}, {elapsed:.0f} s)")
        sys.exit(FAILED)
    print(f"SCAN SHIFT PASS ({summary}, {elapsed:.0f} s)")


if __name__ == "__main__":
    main()
