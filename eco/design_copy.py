# Design description of the patched copy

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--plusargs", nargs="*", help="bench runs to keep, all when left out")
parser.add_argument("--flow", nargs=2, metavar=("CONFIG", "SDC"), help="the copy's flow settings and constraints")
parser.add_argument("--period", nargs="*", default=[], help="PORT=NS, a clock's period in the copy")
arguments = parser.parse_args()
source, copy = arguments.source, arguments.copy.rstrip("/")
with open(source) as handle:
    design = json.load(handle)

# Point the sources, the bench and the model at the copy
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
for setting in arguments.period:
    port, period = setting.split("=")
    clocks = [clock for clock in design["clocks"] if clock["port"] == port]
    if not clocks:
        sys.exit(f"design_copy: no clock {port}")
    for clock in clocks:
        clock["period_ns"] = clock["target_ns"] = float(period)
if arguments.flow:
    design["flow"] = {"config": arguments.flow[0], "sdc": [arguments.flow[1]]}
if arguments.plusargs:
    design["bench"]["plusargs"] = arguments.plusargs

json.dump(design, sys.stdout, indent=2)
print()
