#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import scan_shift

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "four_state_tb.sv"
ICG_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv"
CONTROL = re.compile(r"(valid|ready|readyout|hresp|last|irq)$|^scan_out$")


def fail(message):
    print(f"FAIL {message}")
    print("four-state: FAIL")
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})")
    return result.stdout


def modules_in(path):
    return set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))


# A netlist replaces the RTL top level together with the kit's cell models, which include the clock gate. Its
# outputs are declared "output logic" because the control outputs are found by that declaration.
def netlist_replacement(netlist, work):
    cells = work / "cells.v"
    scan_shift.write_cell_models(Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")), cells)
    text = re.sub(r"^(\s*)output\s", r"\1output logic ", netlist.read_text(), flags=re.M)
    replacement = work / "netlist_with_cells.v"
    replacement.write_text(cells.read_text() + text)
    return replacement


def netlist_of(database, work, timeout):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)], timeout, work / "netlist.log")
    if not netlist.is_file():
        fail(f"openroad wrote no netlist from {database}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", type=Path, nargs="*", default=[],
                        help="files whose modules stand in for the RTL modules of the same name")
    netlist = parser.add_mutually_exclusive_group()
    netlist.add_argument("--odb", type=Path, help="database whose netlist stands in for the RTL")
    netlist.add_argument("--netlist", type=Path, help="gate-level netlist that stands in for the RTL")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "own" / "four_state")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # NETLIST
    if args.odb:
        if not args.odb.is_file():
            fail(f"{args.odb} does not exist")
        args.netlist = netlist_of(args.odb.resolve(), args.work, args.timeout)
    if args.netlist:
        if not args.netlist.is_file():
            fail(f"{args.netlist} does not exist")
        args.replace.append(netlist_replacement(args.netlist, args.work))

    # SOURCES
    design = json.load(open(ROOT / "design.json"))
    sources = [ROOT / name for name in design["files"]]
    sources += [ROOT / "tb" / "models" / f"{macro}.sv" for macro in design["macros"]]
    sources.append(ICG_MODEL)
    for path in sources + args.replace:
        if not path.is_file():
            fail(f"{path} does not exist")
    for replacement in args.replace:
        names = modules_in(replacement)
        replaced = [path for path in sources if modules_in(path) & names]
        if not replaced:
            fail(f"{replacement} replaces no module of the design")
        sources = [path for path in sources if path not in replaced] + [replacement]
        shown = ", ".join(sorted(names)) if len(names) <= 8 else f"{len(names)} modules"
        print(f"{shown} taken from {replacement}")

    # Every control output of the top level must be one that the bench samples.
    top = next((path for path in sources if design["top"] in modules_in(path)), None)
    if top is None:
        fail(f"no source defines {design['top']}")
    outputs = re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", top.read_text(), re.M)
    controls = {name for name in outputs if CONTROL.search(name)}
    if not controls:
        fail(f"no control outputs found in {top}")

    # SIMULATION
    binary = args.work / "four_state.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb"] + [str(path) for path in sources]
        + [str(BENCH)], args.timeout, args.work / "compile.log")
    output = run(["vvp", "-n", str(binary)], args.timeout, args.work / "simulation.log")

    # RESULT
    faults = []
    checked = {re.sub(r"\[\d+\]$", "", line.split()[-1]) for line in output.splitlines()
               if line.startswith("checked ")}
    for name in sorted(controls - checked):
        faults.append(f"control output {name} is not sampled by the bench")
    for line in output.splitlines():
        if line.startswith("UNKNOWN"):
            print(line)
    summary = re.search(r"four-state: (\d+) core samples, (\d+) fabric samples, (\d+) unknown values", output)
    if not summary:
        faults.append("the simulation printed no summary")
    else:
        core_samples, fabric_samples, unknowns = (int(value) for value in summary.groups())
        print(f"{len(checked)} control outputs sampled from the third edge of their clock after the reset pins "
              f"fell: {core_samples} core and {fabric_samples} fabric samples, {unknowns} unknown values")
        if unknowns or core_samples == 0 or fabric_samples == 0:
            faults.append(f"{unknowns} unknown values on control outputs")
    for fault in faults:
        print(f"FAIL {fault}")
    print("four-state:", "FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
