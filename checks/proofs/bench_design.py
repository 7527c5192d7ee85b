# Design description of a mutant testbench

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("bench", help="the testbench, checks/proofs/BENCH_tb.sv, which runs as +test=BENCH")
parser.add_argument("copy", help="the release's patched copy, whose design.json and bench helpers are used")
parser.add_argument("--rtl", help="another copy whose RTL the bench runs, such as a mutant's")
arguments = parser.parse_args()
copy = arguments.copy.rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)

# The RTL of another copy
if arguments.rtl:
    rtl_copy = arguments.rtl.rstrip("/")
    files = []
    for path in design["files"]:
        if not path.startswith(copy + "/"):
            sys.exit(f"bench_design: {path} is outside {copy}")
        files.append(rtl_copy + path[len(copy):])
    design["files"] = files

# Same design, with the frames and stimulus of the locked bench
design["bench"] = {
    "top": f"{arguments.bench}_tb",
    "files": [f"{copy}/tb/{name}" for name in ("discriminator_model.sv", "ring_frames.sv", "discriminator_stimulus.sv")]
    + [f"checks/proofs/{arguments.bench}_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [f"+test={arguments.bench}"],
}

json.dump(design, sys.stdout, indent=2)
print()
