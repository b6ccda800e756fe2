#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CORNERS = ["ss", "tt", "ff"]
NAMED_OUTPUTS = ["axi_wr0_awvalid", "bin0_ready", "axi_pt_arvalid", "ahb_hreadyout"]
NAMED_INPUTS = ["bin0_addr[26]", "bin0_valid", "axi_wr0_awready", "ahb_hwdata[0]"]
ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]


def run_tool(command, environment, log):
    """Runs one tool session and returns its VIEW lines as a dictionary."""
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    figures = {}
    for line in text.splitlines():
        if line.startswith("VIEW "):
            parts = line.split(None, 2)
            if len(parts) != 3:
                raise SystemExit(f"FAIL line not understood in {log}: {line}")
            figures[parts[1]] = parts[2]
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise SystemExit(f"FAIL {command[0]} ended with status {result.returncode} (log {log})\n{tail}")
    return figures


def clock_tree_paths(lib):
    """The clock tree path values of each clock pin, as the Liberty text gives them."""
    text = Path(lib).read_text()
    found = {}
    for pin, body in re.findall(r'pin\("(\w+_clk)"\)\s*\{(.*?)\n    \}', text, re.S):
        for kind, rise, fall in re.findall(
                r'timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}'
                r'\s*cell_fall\(scalar\) \{\s*values\("([-\d.]+)"\);', body):
            found[f"{pin}:{kind}"] = (float(rise), float(fall))
    return found


class Verdict:
    def __init__(self):
        self.rows = []

    def judge(self, item, value, rule, passed):
        self.rows.append((item, str(value), rule, "PASS" if passed else "FAIL"))

    def show(self, item, value):
        self.rows.append((item, str(value), "", ""))

    def failed(self):
        return [row[0] for row in self.rows if row[3] == "FAIL"]

    def print(self):
        width = max(len(row[0]) for row in self.rows)
        for item, value, rule, result in self.rows:
            print(f"{item:<{width}}  {value:<28} {rule:<26} {result}".rstrip())


def need(figures, key, where):
    if key not in figures:
        raise SystemExit(f"FAIL {where} gave no figure {key}")
    return figures[key]


def number(figures, key, where):
    value = need(figures, key, where)
    try:
        return float(value)
    except ValueError:
        raise SystemExit(f"FAIL {where} gave {key} = {value}, not a number")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="the revision's view folder")
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="a timing view in place of the folder's own")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", required=True)
    parser.add_argument("--libs", required=True, help="the kit's slow Liberty files, macros included")
    parser.add_argument("--timing-only", action="store_true", help="read the timing views alone")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    libs = {corner: views / f"backstay_mmu_{corner}.lib" for corner in CORNERS}
    for replacement in arguments.lib:
        corner, _, path = replacement.partition("=")
        if corner not in libs or not path:
            raise SystemExit(f"FAIL --lib {replacement} names no corner of {CORNERS}")
        libs[corner] = Path(path)
    for corner, lib in libs.items():
        if not lib.is_file():
            raise SystemExit(f"FAIL the {corner} timing view {lib} does not exist")

    verdict = Verdict()

    # TIMING VIEWS
    timing = {}
    for corner in CORNERS:
        corner_work = work / corner
        corner_work.mkdir(exist_ok=True)
        where = f"the {corner} view"
        figures = run_tool(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPTS / "check_timing_view.tcl")],
                           {"CHECK_LIB": str(libs[corner]), "CHECK_WORK": str(corner_work)},
                           corner_work / "sta.log")
        timing[corner] = figures
        for clock in ["core", "fabric"]:
            outputs = int(number(figures, f"clocked_outputs:{clock}", where))
            inputs = int(number(figures, f"checked_inputs:{clock}", where))
            verdict.judge(f"{corner} outputs with a {clock} clock arc", outputs, "> 0", outputs > 0)
            verdict.judge(f"{corner} inputs with {clock} setup", inputs, "> 0", inputs > 0)
            for side in ["max", "min"]:
                value = number(figures, f"clock_to_output_{side}:{clock}", where)
                port = need(figures, f"clock_to_output_{side}:{clock}:port", where)
                verdict.show(f"{corner} {clock} clock to output, {side}", f"{value:.1f} ps {port}")
            for check in ["setup", "hold"]:
                value = number(figures, f"{check}_max:{clock}", where)
                port = need(figures, f"{check}_max:{clock}:port", where)
                verdict.show(f"{corner} {clock} widest {check}", f"{value:.1f} ps {port}")
        for port in NAMED_OUTPUTS:
            verdict.show(f"{corner} clock to {port}", f"{number(figures, f'clock_to_output_max:{port}', where):.1f} ps")
        for port in NAMED_INPUTS:
            setup = number(figures, f"setup:{port}", where)
            hold = number(figures, f"hold:{port}", where)
            verdict.show(f"{corner} setup / hold {port}", f"{setup:.1f} / {hold:.1f} ps")
        paths = clock_tree_paths(libs[corner])
        for clock in ["core_clk", "fabric_clk"]:
            for kind in ["min", "max"]:
                key = f"{clock}:{kind}"
                verdict.judge(f"{corner} {clock} {kind} clock tree path", "%.1f / %.1f ps" % paths[key] if key in paths
                              else "missing", "rise / fall, present", key in paths)

    # A view of a faster corner must give every clock-to-output arc below the slower one's.
    for slower, faster in [("ss", "tt"), ("tt", "ff"), ("ss", "ff")]:
        keys = [f"clock_to_output_{side}:{clock}" for clock in ["core", "fabric"] for side in ["max", "min"]]
        keys += [f"clock_to_output_max:{port}" for port in NAMED_OUTPUTS]
        for key in keys:
            slow_value = number(timing[slower], key, f"the {slower} view")
            fast_value = number(timing[faster], key, f"the {faster} view")
            verdict.judge(f"{key.replace('clock_to_output_', 'clock to output ')} {faster} against {slower}",
                          f"{fast_value:.1f} < {slow_value:.1f} ps", f"{faster} below {slower}", fast_value < slow_value)

    # ABSTRACT, NETLIST AND PARASITICS
    if arguments.timing_only:
        print("note: the LEF, the netlist and the SPEF files were not read (--timing-only)")
    else:
        where = "the layout check"
        figures = run_tool(["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit",
                            str(SCRIPTS / "check_views_layout.tcl")],
                           {"CHECK_DIR": str(views), "CHECK_TECH_LEF": arguments.tech_lef,
                            "CHECK_CELL_LEFS": arguments.cell_lefs, "CHECK_LIBS": arguments.libs,
                            "CHECK_CORNERS": " ".join(CORNERS)},
                           work / "layout.log")
        kind = need(figures, "lef_class", where)
        verdict.judge("LEF macro class", kind, "BLOCK", kind == "BLOCK")
        verdict.show("LEF size", need(figures, "lef_size_um", where) + " um")
        for supply, use in [("VDD", "POWER"), ("VSS", "GROUND")]:
            value = figures.get(f"lef_supply:{supply}", "missing")
            verdict.judge(f"LEF supply pin {supply}", value, f"{use} on M9", value == f"{use} M9")
        pins = int(number(figures, "lef_signal_pins", where))
        ports = int(number(figures, "netlist_ports", where))
        verdict.judge("LEF signal pins against netlist ports", f"{pins} / {ports}", "equal", pins == ports and pins > 0)
        for key, label in [("lef_pins_without_shape", "LEF pins without a shape"),
                           ("netlist_ports_not_in_lef", "netlist ports not in the LEF"),
                           ("lef_pins_not_in_netlist", "LEF pins not in the netlist"),
                           ("instances_without_liberty", "instances without a Liberty cell")]:
            value = int(number(figures, key, where))
            verdict.judge(label, value, "0", value == 0)
        layers = need(figures, "lef_obstructed_layers", where).split(",")
        missing = [layer for layer in ROUTING_LAYERS if layer not in layers]
        verdict.judge("LEF obstructions", ",".join(layers), "M1 to M7 at least", not missing)
        instances = int(number(figures, "netlist_instances", where))
        verdict.judge("netlist instances linked", instances, "> 0", instances > 0)
        for corner in CORNERS:
            probe = int(number(figures, f"loads_of_bin0_valid:{corner}", where))
            verdict.judge(f"{corner} SPEF load count of bin0_valid", probe, "> 0", probe > 0)
            bare = int(number(figures, f"spef_unannotated_drivers:{corner}", where))
            loaded = int(number(figures, f"spef_unannotated_drivers_with_loads:{corner}", where))
            verdict.judge(f"{corner} SPEF drivers left bare, with loads", f"{loaded} (of {bare} bare)", "0",
                          loaded == 0)

    verdict.print()
    failed = verdict.failed()
    if failed:
        print(f"VIEWS FAIL ({len(failed)} items): " + "; ".join(failed))
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
