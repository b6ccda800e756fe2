import json
import os
import sys

design = json.load(open("design.json"))
design["files"] = [name.replace("rtl/", "build/b0/rtl/", 1) for name in design["files"]]
if os.path.exists("eco/b0_tb.patch"):
    design["bench"]["files"] = [name.replace("tb/", "build/b0/tb/", 1) for name in design["bench"]["files"]]
    design["bench"]["plusargs"].append("+test=arbitration")

for name in design["files"] + design["bench"]["files"]:
    if not os.path.exists(name):
        sys.exit(f"b0 design: {name} does not exist")

with open("build/b0/design.json", "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
