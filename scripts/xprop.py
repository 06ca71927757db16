#!/usr/bin/env python3
# Four-state output check

import argparse
import datetime
import glob
import json
import os
import re
import shutil
import subprocess
import sys

BENCH = "tests/xprop/paros_xprop_tb.sv"
BENCH_TOP = "paros_xprop_tb"
MACRO_MODELS = "rtl/macros/*.sv"
TOP = "paros_pmu"
LEVELS = [TOP, "paros_slice_south", "paros_slice_west"]
VT_SUFFIXES = ["R", "L", "SL"]

# Control outputs and the register behind each, for the bad input
RESET_LINES = {
    "ahb_readyout": ("rtl/top/paros_ahb_slave.sv", "readyout"),
    "ahb_resp": ("rtl/top/paros_ahb_slave.sv", "resp"),
    "trace_valid": ("rtl/top/paros_trace_reader.sv", "trace_valid"),
    "irq": ("rtl/top/paros_registers.sv", "irq"),
}

# Netlist from a database. An instance named like a net (the flow's port
# buffers) is renamed with a suffix, because Verilog gives both one scope.
WRITE_NETLIST = """read_db {database}
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {{
  set name [$inst getName]
  if {{[$block findNet $name] != "NULL"}} {{
    if {{$renamed < 5}} {{
      puts "instance $name renamed"
    }}
    $inst rename "${{name}}_cell"
    incr renamed
  }}
}}
puts "renamed $renamed instances"
write_verilog {netlist}
"""

# Test outputs, which the verdict leaves out
# In the mode func (test_mode and scan_en at 0) each scan_out bit is the
# output of its chain's last register, and a chain may end on a register
# without reset, so scan_out stays unknown until that register is written.
# Nothing reads scan_out outside the mode shift, so it is reported here and
# not judged. The bench still counts it in its own error count.
TEST_OUTPUTS = ["scan_out"]

# Exit codes: a failed check, and a check that could not run
FAILED = 1
NOT_RUN = 2


def stop(message):
    print(f"xprop: cannot run: {message}")
    print("XPROP NOT RUN")
    sys.exit(NOT_RUN)


def describe(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path))
    return f"{path} ({stamp:%Y-%m-%d %H:%M:%S})"


def rtl_files(design_file):
    if not os.path.exists(design_file):
        stop(f"missing design file {design_file}")
    with open(design_file) as handle:
        design = json.load(handle)
    files = list(design["files"]) + sorted(glob.glob(MACRO_MODELS))
    for path in files:
        if not os.path.exists(path):
            stop(f"missing source {path}")
    return files


def drop_reset(files, output, work):
    """Copy the RTL under work/ with one control output's reset line removed."""
    target, register = RESET_LINES[output]
    copies = []
    for path in files:
        parts = [part for part in os.path.normpath(path).split(os.sep) if part not in ("", "..")]
        copy = os.path.join(work, *parts)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        shutil.copyfile(path, copy)
        copies.append(copy)

    # Find the copy of the file that holds the register, wherever the design keeps it
    matches = [copy for copy in copies if copy.endswith(os.sep + target)]
    if len(matches) != 1:
        stop(f"expected one source {target} in the design, found {len(matches)}")
    copy = matches[0]

    # Remove the assignment from the reset branch only
    with open(copy) as handle:
        lines = handle.readlines()
    kept = []
    in_reset = None
    removed = 0
    for line in lines:
        branch = re.match(r"(\s*)if \(!rst_n\) begin\s*$", line)
        if branch:
            in_reset = branch.group(1)
        elif in_reset is not None and re.match(re.escape(in_reset) + r"end\b", line):
            in_reset = None
        elif in_reset is not None and re.match(rf"\s*{register} <= ", line):
            removed += 1
            continue
        kept.append(line)
    if removed != 1:
        stop(f"expected one reset assignment of {register} in {target}, found {removed}")
    with open(copy, "w") as handle:
        handle.writelines(kept)
    print(f"xprop: bad input: reset of {register} removed from {copy}")
    return copies


def kit_models(work):
    """Every kit cell model in the R, L and SL flavours, each UDP once."""
    directory = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v")))
    physical = os.path.join(directory, "empty.v")
    if not sources or not os.path.exists(physical):
        stop(f"no ASAP7 cell models in {directory}")
    primitives = {}
    modules = []
    for path in sources + [physical]:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+.*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))

    # The kit ships the RVT models only, so the other flavours are renamed copies
    parts = ["`timescale 1ns/10ps"] + list(primitives.values())
    for suffix in VT_SUFFIXES:
        for module in modules:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module))
    models = os.path.join(work, "asap7_cells.v")
    with open(models, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    print(f"xprop: cell models: {len(modules)} cells x {len(VT_SUFFIXES)} flavours, "
          f"{len(primitives)} primitives, from {directory}")
    return models


def level_netlist(level, folder, stage, work):
    """A level's netlist at the stage, written from its database if need be."""
    netlist = os.path.join(folder, f"{stage}.v")
    if os.path.exists(netlist):
        print(f"xprop: {level}: netlist {describe(netlist)}")
        return netlist
    database = os.path.join(folder, f"{stage}.odb")
    if not os.path.exists(database):
        stop(f"{level}: neither {netlist} nor {database} exists")
    print(f"xprop: {level}: database {describe(database)}")
    written = os.path.join(work, f"{level}.v")
    script = os.path.join(work, f"{level}_write.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST.format(database=database, netlist=written))
    log = os.path.join(work, f"{level}_write.log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(written):
        stop(f"{level}: write_verilog failed, see {log}")
    with open(log) as handle:
        renamed = re.findall(r"renamed (\d+) instances", handle.read())
    if renamed and renamed[-1] != "0":
        print(f"xprop: {level}: note: {renamed[-1]} instances share their output net's name, which is not "
              f"legal Verilog. They are renamed in this copy only, see {log}")
    print(f"xprop: {level}: netlist written to {written}")
    return written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", metavar="STAGE",
                        help="run on build/LEVEL/STAGE.v of every level, or on STAGE.odb written out as Verilog")
    parser.add_argument("--top-dir", default=f"build/{TOP}",
                        help="folder of the top's netlist or database for --netlist, for a top built elsewhere")
    parser.add_argument("--design", default="design.json",
                        help="design file whose files are the RTL, such as a patched copy's")
    parser.add_argument("--drop-reset", choices=sorted(RESET_LINES),
                        help="run on a copy of the RTL without this output's reset, which must fail")
    parser.add_argument("--work", default="build/checks/xprop")
    args = parser.parse_args()
    if args.netlist and args.drop_reset:
        stop("--drop-reset applies to the RTL only")
    if args.netlist and args.design != parser.get_default("design"):
        stop("--design applies to the RTL only")
    if not args.netlist and args.top_dir != parser.get_default("top_dir"):
        stop("--top-dir applies to a netlist run only")

    if args.netlist:
        run_name = f"netlist_{args.netlist}"
    elif args.drop_reset:
        run_name = f"rtl_no_reset_{args.drop_reset}"
    else:
        run_name = "rtl"
    work = os.path.join(args.work, run_name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")
    if not os.path.exists(BENCH):
        stop(f"missing bench {BENCH}")

    # Gather the design
    if args.netlist:
        if shutil.which("openroad") is None:
            stop("openroad is not on PATH")
        print(f"xprop: netlist run at stage {args.netlist}, top from {os.path.normpath(args.top_dir)}")
        folders = {level: f"build/{level}" for level in LEVELS}
        folders[TOP] = args.top_dir
        sources = [level_netlist(level, folders[level], args.netlist, work) for level in LEVELS]
        sources += sorted(glob.glob(MACRO_MODELS)) + [kit_models(work)]
    else:
        sources = rtl_files(args.design)
        if args.drop_reset:
            sources = drop_reset(sources, args.drop_reset, work)
        print(f"xprop: RTL run on {len(sources)} files of {args.design}, newest "
              f"{describe(max(sources, key=os.path.getmtime))}")

    # Compile
    image = os.path.join(work, "bench.vvp")
    compile_log = os.path.join(work, "compile.log")
    print(f"xprop: compiling with iverilog -g2012, log {compile_log}")
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image] + sources + [BENCH],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(compile_log) as handle:
            errors = [line.rstrip() for line in handle if "sorry:" not in line]
        print("\n".join(errors[-20:]))
        stop("the bench does not compile")

    # Simulate
    sim_log = os.path.join(work, "sim.log")
    print(f"xprop: simulating, log {sim_log}")
    lines = []
    with open(sim_log, "w") as handle:
        process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip())
            if line.startswith("xprop:"):
                print(line.rstrip(), flush=True)
            elif line.startswith("XPROP"):
                print(f"xprop: bench verdict: {line.rstrip()}", flush=True)
        process.wait()

    verdicts = [line for line in lines if line.startswith("XPROP ")]
    if process.returncode != 0 or not verdicts:
        stop(f"the simulation ended without a verdict (exit {process.returncode})")
    if verdicts[-1] == "XPROP PASS":
        errors = 0
    else:
        counted = re.fullmatch(r"XPROP FAIL \((\d+) errors\)", verdicts[-1])
        if not counted:
            stop(f"unexpected bench verdict '{verdicts[-1]}'")
        errors = int(counted.group(1))

    # Take the test outputs' unknowns out of the bench's error count
    table = {}
    for line in lines:
        row = re.fullmatch(r"xprop: (\w+)\s+(\d+)\s+(\d+)", line)
        if row:
            table[row.group(1)] = (int(row.group(2)), int(row.group(3)))
    for name in TEST_OUTPUTS + sorted(RESET_LINES):
        if name not in table:
            stop(f"the bench's table has no row for {name}")
    for name in TEST_OUTPUTS:
        samples, unknown = table[name]
        if unknown:
            errors -= 1
            print(f"xprop: {name} unknown in {unknown} of {samples} samples, not judged: a test output, "
                  f"read only in the mode shift")
    judged = ", ".join(name for name in table if name not in TEST_OUTPUTS)
    if errors:
        print(f"XPROP FAIL ({errors} errors, judged: {judged})")
        sys.exit(FAILED)
    print(f"XPROP PASS (judged: {judged})")


if __name__ == "__main__":
    main()
