#!/usr/bin/env python3
import argparse
import os
import statistics
import subprocess
import sys
from collections import Counter
from pathlib import Path

# TARGETS
UTILIZATION = 54.0
UTILIZATION_SPREAD = 1.0  # rounding of the outline to sites and rows
ASPECT_RATIO = 4.5
ASPECT_SPREAD = 0.01
SLVT_SHARE = 28.0
PORT_SKEW_SHARE = 0.05  # of the clock's period, about the mean arrival of all its registers

SCRIPT = Path(__file__).with_name("measure.tcl")
FUNC_SDC = Path(__file__).resolve().parents[1] / "constraints" / "func.sdc"


def run_openroad(environment, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-exit", str(SCRIPT)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL openroad did not finish within {timeout} s")
    if result.returncode != 0 or "[ERROR" in result.stdout:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        sys.exit(f"FAIL openroad exited with {result.returncode}")
    values = {}
    for line in result.stdout.splitlines():
        if line.startswith("MEASURE "):
            key, _, value = line[len("MEASURE "):].partition(" ")
            values.setdefault(key, []).append(value)
    return values


def database_environment(path, lefs):
    if path.suffix == ".def":
        if not lefs:
            sys.exit("FAIL a DEF needs --lef")
        return {"MEASURE_DEF": str(path), "MEASURE_LEFS": " ".join(lefs)}
    return {"MEASURE_DB": str(path)}


def number(values, key):
    if key not in values:
        sys.exit(f"FAIL openroad printed no {key}")
    try:
        return float(values[key][0])
    except ValueError:
        sys.exit(f"FAIL cannot read {key} = {values[key][0]!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=Path)
    parser.add_argument("--floorplan", type=Path, help="database for the starting utilization")
    parser.add_argument("--sdc", type=Path, default=FUNC_SDC, help="constraints of mode func")
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--no-clock-tree", action="store_true", help="the database is from before the clock tree")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    floorplan = args.floorplan or args.database.with_name("2_floorplan.odb")
    for path in [args.database, floorplan, args.sdc] + ([args.spef] if args.spef else []):
        if not path.is_file():
            sys.exit(f"FAIL {path} does not exist")

    # OPENROAD RUNS
    start = run_openroad({**database_environment(floorplan, args.lef), "MEASURE_AREA_ONLY": "1"}, args.timeout)
    environment = database_environment(args.database, args.lef)
    environment["MEASURE_SDC"] = str(args.sdc)
    environment["MEASURE_LIBS"] = " ".join(args.lib)
    environment["FLOW_HOME"] = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    if args.spef:
        environment["MEASURE_SPEF"] = str(args.spef)
    values = run_openroad(environment, args.timeout)

    rows = []
    faults = []

    def row(item, measured, target="", passed=None):
        result = {None: "", True: "PASS", False: "FAIL"}.get(passed, passed)
        rows.append((item, measured, target, result))
        if passed is False:
            faults.append(item)

    # OUTLINE AND UTILIZATION
    width, height = number(values, "core_width"), number(values, "core_height")
    core_area = width * height
    row("core", f"{width:.2f} x {height:.2f} um")
    row("die", f"{number(values, 'die_width'):.2f} x {number(values, 'die_height'):.2f} um")
    start_area = number(start, "core_width") * number(start, "core_height")
    start_utilization = 100.0 * (number(start, "cell_area") + number(start, "macro_area")) / start_area
    row("utilization at floorplan", f"{start_utilization:.1f} %", f"{UTILIZATION:.0f} +- {UTILIZATION_SPREAD:.0f} %",
        abs(start_utilization - UTILIZATION) <= UTILIZATION_SPREAD)
    utilization = 100.0 * (number(values, "cell_area") + number(values, "macro_area")) / core_area
    row("utilization now", f"{utilization:.1f} %")
    row("macros", f"{len(values.get('macro', []))}")
    aspect = width / height
    row("aspect ratio (core)", f"{aspect:.3f}", f"{ASPECT_RATIO} +- {100 * ASPECT_SPREAD:.0f} %",
        abs(aspect - ASPECT_RATIO) <= ASPECT_SPREAD * ASPECT_RATIO)

    # VT SHARE
    cells, slvt = number(values, "cells"), number(values, "slvt_cells")
    if cells == 0:
        sys.exit("FAIL the database holds no standard cells")
    share = 100.0 * slvt / cells
    row("SLVT share", f"{share:.1f} % ({slvt:.0f} of {cells:.0f})", f"<= {SLVT_SHARE:.0f} %", share <= SLVT_SHARE)

    # CLOCK TREE AT THE PORT REGISTERS
    tree = values.get("clock_tree", ["missing"])[0]
    if tree == "built":
        periods = {}
        for line in values.get("period", []):
            clock, _, period = line.partition(" ")
            try:
                periods[clock] = float(period)
            except ValueError:
                sys.exit(f"FAIL cannot read the period of {clock}: {period!r}")
        arrivals = {}
        unclocked = []
        for line in values.get("sink", []):
            clock, early, late, name = line.split(" ", 3)
            if clock == "none":
                unclocked.append(name)
                continue
            try:
                arrivals[name] = (clock, (float(early) + float(late)) / 2)
            except ValueError:
                sys.exit(f"FAIL no clock arrival at register {name} ({early}, {late})")
        if not arrivals:
            sys.exit("FAIL openroad printed no clock arrival")
        port_registers = values.get("port_register", [])
        if not port_registers:
            sys.exit("FAIL openroad found no port register")
        if missing := [name for name in port_registers if name not in arrivals]:
            sys.exit(f"FAIL no clock arrival at {len(missing)} port registers, first {missing[0]}")

        for clock in sorted(periods):
            times = [time for owner, time in arrivals.values() if owner == clock]
            at_ports = [(arrivals[name][1], name) for name in port_registers if arrivals[name][0] == clock]
            if not times:
                continue
            if not at_ports:
                row(f"port registers ({clock})", "0")
                continue
            mean = statistics.mean(times)
            limit = PORT_SKEW_SHARE * periods[clock]
            spread, name = max((abs(time - mean), name) for time, name in at_ports)
            over = sum(abs(time - mean) > limit for time, _ in at_ports)
            row(f"port registers ({clock})", f"{len(at_ports)}, {over} over")
            row(f"port register skew ({clock})", f"{spread:.1f} ps", f"<= {limit:.1f} ps", spread <= limit)
            row(f"  worst ({clock})", f"{name} at {arrivals[name][1]:.1f} ps")
            row(f"insertion delay ({clock}) min / mean / max",
                f"{min(times):.1f} / {mean:.1f} / {max(times):.1f} ps")
        if not any(item.startswith("port register skew") for item, *_ in rows):
            sys.exit("FAIL no clock reaches a port register")
        if unclocked:
            row("registers without one clock", f"{len(unclocked)}")
    elif tree == "none":
        # A placed database is measured with the clock items marked, never passed.
        skipped = "not measured" if args.no_clock_tree else False
        row("port register skew", "no clock tree", f"<= {100 * PORT_SKEW_SHARE:.0f} % of period", skipped)
        row("insertion delay", "no clock tree", "", skipped)
    else:
        sys.exit("FAIL openroad printed no clock tree state")

    # HOLD BUFFERS
    row("hold buffers", f"{number(values, 'hold_buffers'):.0f}")
    for master, count in sorted(Counter(values.get("hold_type", [])).items()):
        row(f"  of type {master}", f"{count}")
    by_sram = Counter(values.get("hold_sram", []))
    for macro in sorted(values.get("macro", [])):
        row(f"  before {macro}", f"{by_sram.pop(macro, 0)}")
    for place, count in sorted(by_sram.items()):
        row(f"  before {place}", f"{count}")

    # TABLE
    width = max(len(item) for item, *_ in rows)
    measured_width = max(len(measured) for _, measured, *_ in rows)
    target_width = max(len(target) for _, _, target, _ in rows)
    print(f"{'item':<{width}}  {'measured':<{measured_width}}  {'target':<{target_width}}  result")
    for item, measured, target, result in rows:
        print(f"{item:<{width}}  {measured:<{measured_width}}  {target:<{target_width}}  {result}".rstrip())
    if faults:
        print(f"measure: FAIL ({', '.join(faults)})")
        return 1
    if tree == "none":
        print("measure: PASS for the items measured, clock items not measured (no clock tree)")
        return 0
    print("measure: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
