# Design description of the grade's own testbench

import argparse
import json
import sys

# Runs, as in the grade's [[extra_bench]] table of the sign-off configuration
RUNS = [
    "+test=reset_holdoff",
    "+test=reset_holdoff +ring_period_ns=10.6",
    "+test=reset_holdoff +ring_ratio=23.9",
    "+test=ring_writes_traffic",
]

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="the grade's patched copy, whose design.json and bench files are used")
parser.add_argument("--plusargs", nargs="*", help="runs to keep, all when left out")
parser.add_argument("--rtl", help="another copy whose RTL the bench runs, such as release 1.1's")
arguments = parser.parse_args()
copy = arguments.copy.rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)

# The RTL of another copy, at the grade's clocks
if arguments.rtl:
    rtl_copy = arguments.rtl.rstrip("/")
    files = []
    for path in design["files"]:
        if not path.startswith(copy + "/"):
            sys.exit(f"bench_design: {path} is outside {copy}")
        files.append(rtl_copy + path[len(copy):])
    design["files"] = files

# Same design, with the grade's bench and the locked model, frames and stimulus of the copy
design["bench"] = {
    "top": "grade_tb",
    "files": [f"{copy}/tb/{name}" for name in ("discriminator_model.sv", "ring_frames.sv", "discriminator_stimulus.sv")]
    + ["grade/tb/grade_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": arguments.plusargs or RUNS,
}

json.dump(design, sys.stdout, indent=2)
print()
