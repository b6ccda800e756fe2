#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)

# STAGES
STAGES = {
    "synth": {"after": None, "sections": ["DESIGN", "MACROS", "CORNERS AND VT", "RUN", "SYNTHESIS"],
              "files": ["constraints/backstay_mmu.sdc"], "result": "1_synth.odb"},
    "floorplan": {"after": "synth", "sections": ["FLOORPLAN"],
                  "files": ["flow/floorplan_outline.tcl", "flow/scan_swap.tcl", "flow/slices.tcl", "flow/pins.tcl",
                            "flow/macro_place.tcl", "flow/tapcell.tcl", "flow/pdn.tcl",
                            "flow/check_floorplan_db.tcl", "flow/supply.tcl", "flow/layer_rc.tcl"],
                  "result": "2_floorplan.odb"},
    "global_place": {"after": "floorplan", "sections": ["PLACEMENT"],
                     "files": ["flow/scan_stitch.tcl"], "result": "3_3_place_gp.odb"},
    "place": {"after": "global_place", "sections": [],
              "files": ["flow/place_repair.tcl", "flow/release_blockages.tcl", "flow/check_placement.tcl",
                        "flow/supply.tcl"],
              "result": "3_place.odb"},
    "cts": {"after": "place", "sections": ["CLOCK TREE"],
            "files": ["flow/cts_trunk.tcl", "flow/clock_gates.tcl", "flow/post_cts.tcl", "flow/clock_taps.tcl", "flow/clock_report.tcl",
                      "flow/slices.tcl"],
            "result": "4_cts.odb"},
    "global_route": {"after": "cts", "sections": ["ROUTING"], "files": ["flow/grt_layers.tcl", "flow/grt_repair.tcl", "flow/clock_taps.tcl", "flow/clock_report.tcl"],
                     "result": "5_1_grt.odb"},
    "route": {"after": "global_route", "sections": ["DETAILED ROUTING"],
              "files": ["flow/detail_route.tcl", "flow/split_rail_vias.tcl"], "result": "5_route.odb"},
    "final": {"after": "route", "sections": ["FINAL"],
              "files": ["flow/layer_rc.tcl", "flow/final_timing.tcl", "flow/clock_taps.tcl", "flow/clock_report.tcl"],
              "result": "6_final.odb"},
    "eco": {"after": "final", "sections": ["ROUTED ECO"],
            "files": ["flow/eco_sdc.tcl", "flow/eco_parasitics.tcl", "flow/eco.tcl", "flow/eco_clock.tcl", "flow/eco_route.tcl", "flow/route_steps.tcl", "flow/grt_layers.tcl", "flow/layer_rc.tcl", "flow/final_timing.tcl", "flow/clock_taps.tcl", "flow/clock_report.tcl"],
            "result": "../eco/6_final.odb"},
    "eco2": {"after": "eco", "sections": ["ROUTED ECO"],
             "files": ["flow/eco_sdc.tcl", "flow/eco_parasitics.tcl", "flow/eco.tcl", "flow/eco_clock.tcl", "flow/eco_route.tcl", "flow/route_steps.tcl", "flow/grt_layers.tcl", "flow/layer_rc.tcl", "flow/final_timing.tcl", "flow/clock_taps.tcl", "flow/clock_report.tcl"],
             "result": "../eco2/6_final.odb"},
    # The extraction reads the second round's database whatever the configuration's round says.
    "eco3_parasitics": {"after": "eco2", "sections": [], "files": ["signoff/backstay_mmu.toml", "signoff/backstay_mmu.limits.toml"],
                        "ignore": r"^round\s*=", "result": "../eco3_parasitics/parasitics/SS.spef"},
    "eco3": {"after": "eco3_parasitics", "sections": ["ROUTED ECO"],
             "files": ["flow/eco_sdc.tcl", "flow/eco_parasitics.tcl", "flow/eco.tcl", "flow/eco_clock.tcl", "flow/eco_route.tcl", "flow/route_steps.tcl", "flow/grt_layers.tcl", "flow/layer_rc.tcl", "flow/final_timing.tcl", "flow/clock_taps.tcl", "flow/clock_report.tcl"],
             "result": "../eco3/6_final.odb"},
    # The setup step starts from the database that the flow's VT_START names, given by --after.
    "setup_vt": {"after": "final", "sections": [],
                 "files": ["flow/eco_vt.tcl"], "result": "../setup_vt/6_1_fill.odb"},
    "hold_vt": {"after": "setup_vt", "sections": [],
                "files": ["flow/eco_vt.tcl"], "result": "../hold_vt/6_final.odb"},
    "route_fix": {"after": "hold_vt", "sections": [],
                  "files": ["flow/route_fix.tcl", "flow/eco_route.tcl", "flow/route_steps.tcl"],
                  "result": "../route_fix/6_final.odb"},
}


def config_sections(names):
    text = open(os.path.join(FLOW, "config.mk")).read()
    sections = {}
    current = ""
    for line in text.splitlines():
        match = re.match(r"#\s+([A-Z][A-Z ]+)$", line)
        if match:
            current = match.group(1).strip()
        sections.setdefault(current, []).append(line)
    missing = [name for name in names if name not in sections]
    if missing:
        sys.exit(f"stage.py: config.mk has no section {', '.join(missing)}")
    lines = sections.get("", [])
    for name in names:
        lines += sections[name]
    return "\n".join(lines)


# A stage's key hashes the previous stage's key, the files that the stage reads, its sections of config.mk
# and the make variables given to it. File dates are not used, because the checkout is laid anew each time.
def key_file(results, stage):
    return os.path.join(results, f".{stage}.key")


def stored_key(results, stage):
    path = key_file(results, stage)
    return open(path).read().strip() if os.path.exists(path) else ""


def stage_key(stage, results, extra_files, variables, recipe=None, after=None):
    spec = STAGES[stage]
    digest = hashlib.sha256()
    after = after or spec["after"]
    if after:
        digest.update(stored_key(results, after).encode())
    digest.update(config_sections(spec["sections"]).encode())
    files = [os.path.join(ROOT, name) for name in spec["files"]]
    if stage == "synth":
        files += extra_files
    for path in files:
        if not os.path.exists(path):
            sys.exit(f"stage.py: missing input {path}")
        digest.update(os.path.relpath(path, ROOT).encode())
        text = open(path, "rb").read()
        if "ignore" in spec:
            pattern = re.compile(spec["ignore"].encode())
            text = b"\n".join(line for line in text.split(b"\n") if not pattern.match(line))
        digest.update(text)
    digest.update(variables.encode())
    # The stage's recipe as make expanded it, thread counts and variables included (flow.mk writes it).
    if recipe is not None:
        if not os.path.exists(recipe):
            sys.exit(f"stage.py: missing recipe {recipe}")
        digest.update(open(recipe, "rb").read())
    return digest.hexdigest()


# A warning of an SDC object that matches nothing stops the flow. Only the logs that the stage wrote since its
# start count, so that an earlier stage's log with the same prefix is not read again.
UNMATCHED = re.compile(r"(\[WARNING STA-[0-9]+\]|^Warning [0-9]+:).* '[^']*' not found")


def check_logs(results, stage, logs, prefix):
    stamp = os.path.join(results, f".{stage}.start")
    if not os.path.exists(stamp):
        sys.exit(f"stage.py: {stage} has no start stamp")
    since = os.path.getmtime(stamp)
    names = sorted(name for name in os.listdir(logs) if name.startswith(prefix) and name.endswith(".log")
                   and os.path.getmtime(os.path.join(logs, name)) >= since)
    if not names:
        sys.exit(f"stage.py: no log {prefix}*.log written by {stage} since its start")
    found = []
    for name in names:
        for line in open(os.path.join(logs, name), errors="replace"):
            if UNMATCHED.search(line):
                found.append(f"{name}: {line.rstrip()}")
    for line in found:
        print(line)
    if found:
        sys.exit("SDC names an object that does not exist")
    print(f"{stage}: {len(names)} logs read, no SDC object unmatched")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["fresh", "mark", "start", "logs"])
    parser.add_argument("stage", choices=list(STAGES))
    parser.add_argument("--results", required=True)
    parser.add_argument("--sources", default="", help="RTL files, for synthesis")
    parser.add_argument("--variables", default="", help="make variables given to the stage")
    parser.add_argument("--recipe", help="file with the stage's expanded recipe, for the key")
    parser.add_argument("--logs", help="log folder, for the action logs")
    parser.add_argument("--log-prefix", help="the stage's log prefix, for the action logs")
    parser.add_argument("--after", choices=list(STAGES), help="the stage before, where it is not the usual one")
    args = parser.parse_args()

    if args.action == "start":
        open(os.path.join(args.results, f".{args.stage}.start"), "w").close()
        return 0
    if args.action == "logs":
        if not args.logs or not args.log_prefix:
            sys.exit("stage.py: logs needs --logs and --log-prefix")
        return check_logs(args.results, args.stage, args.logs, args.log_prefix)
    key = stage_key(args.stage, args.results, args.sources.split(), args.variables, args.recipe, args.after)
    if args.action == "mark":
        with open(key_file(args.results, args.stage), "w") as stream:
            stream.write(key + "\n")
        return 0
    result = os.path.join(args.results, STAGES[args.stage]["result"])
    fresh = os.path.exists(result) and stored_key(args.results, args.stage) == key
    print(f"{args.stage}: {'unchanged' if fresh else 'inputs changed, running'}")
    return 0 if fresh else 1


if __name__ == "__main__":
    sys.exit(main())
