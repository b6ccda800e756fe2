#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from collections import Counter
from pathlib import Path

SCRIPT = Path(__file__).with_name("hold_causes.tcl")
HOLD_CELLS = 4000  # target of the specification, clock tree section
START_KINDS = {"port", "register", "sram", "none"}
END_KINDS = {"port", "register", "gate", "sram", "scan_in", "none"}


# The first rule that fits a cell's path gives its cause.
def cause(start, end):
    if end == "sram":
        return "SRAM inputs"
    if end == "scan_in":
        return "scan"
    if start == "port":
        return "port inputs"
    if end == "port":
        return "port outputs"
    if start in ("register", "sram") and end in ("register", "gate"):
        return "register to register"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path)
    parser.add_argument("--sdc", type=Path, help="constraints of the stage, by default beside the database")
    parser.add_argument("--slow-lib", nargs="*", default=[])
    parser.add_argument("--fast-lib", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    sdc = args.sdc or args.database.with_suffix(".sdc")
    if not args.database.is_file():
        sys.exit(f"FAIL {args.database} does not exist")
    environment = {"FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "HOLD_SDC": str(sdc),
                   "HOLD_SLOW_LIBS": " ".join(args.slow_lib), "HOLD_FAST_LIBS": " ".join(args.fast_lib)}
    if args.database.suffix == ".def":
        if not args.lef:
            sys.exit("FAIL a DEF needs --lef")
        environment.update({"HOLD_DEF": str(args.database), "HOLD_LEFS": " ".join(args.lef)})
    else:
        environment["HOLD_DB"] = str(args.database)

    # OPENROAD RUN
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL openroad did not finish within {args.timeout} s")
    if result.returncode != 0 or "[ERROR" in result.stdout:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"FAIL openroad exited with {result.returncode}")

    # CELLS
    expected = None
    cells = []
    for line in result.stdout.splitlines():
        if not line.startswith("HOLD "):
            continue
        fields = line.split()
        if fields[1] == "cells" and len(fields) == 3 and fields[2].isdigit():
            expected = int(fields[2])
        elif fields[1] == "cell" and len(fields) == 7 and fields[3] in START_KINDS and fields[4] in END_KINDS:
            cells.append(fields[2:])
        else:
            sys.exit(f"FAIL line not understood: {line}")
    if expected is None:
        sys.exit("FAIL openroad printed no count of hold cells")
    if expected == 0:
        sys.exit(f"FAIL no hold cells in {args.database}, where the tree stage's hold repair places them")
    if len(cells) != expected:
        sys.exit(f"FAIL {expected} hold cells found, {len(cells)} of them classified")

    # CAUSES
    counts = Counter()
    examples = {}
    unclassified = []
    for name, start, end, start_pin, end_pin in cells:
        reason = cause(start, end)
        if reason is None:
            unclassified.append(f"{name} ({start} {start_pin} to {end} {end_pin})")
            continue
        counts[reason] += 1
        examples.setdefault(reason, f"{name}: {start_pin} to {end_pin}")
    gates = sum(1 for _, start, end, *_ in cells if cause(start, end) == "register to register" and end == "gate")

    print(f"{'cause':<22}  {'cells':>6}  first cell")
    for reason in ["port inputs", "SRAM inputs", "register to register", "scan", "port outputs"]:
        if counts[reason] or reason != "port outputs":
            print(f"{reason:<22}  {counts[reason]:>6}  {examples.get(reason, '')}")
    print(f"{'total':<22}  {expected:>6}  target at most {HOLD_CELLS}")
    print(f"register to register includes {gates} cells before clock-gate enables")
    if unclassified:
        print(f"hold causes: FAIL {len(unclassified)} cells on no timed hold path, first {unclassified[0]}")
        return 1
    if expected > HOLD_CELLS:
        print(f"hold causes: FAIL {expected} hold cells, over {HOLD_CELLS}")
        return 1
    print("hold causes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
