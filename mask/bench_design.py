# Design description of the tone mask's own testbench

import argparse
import json
import sys

# Runs, as in the [[extra_bench]] table of release 2.1's sign-off configuration
RUNS = [
    "+test=patterns",
    "+test=flags",
    "+test=write_sweep",
    "+test=registers",
    "+test=register_word",
    "+test=one_reset",
    "+test=both_resets",
    "+test=random_start +verilator+rand+reset+2",
]

parser = argparse.ArgumentParser()
parser.add_argument("copy", help="release 2.1's patched copy, whose design.json and bench files are used")
parser.add_argument("--plusargs", nargs="*", help="runs to keep, all when left out")
parser.add_argument("--rtl", help="another copy whose RTL the bench runs, such as the grade's")
arguments = parser.parse_args()
copy = arguments.copy.rstrip("/")
with open(f"{copy}/design.json") as handle:
    design = json.load(handle)

# The RTL of another copy, at 2.1's clocks
if arguments.rtl:
    rtl_copy = arguments.rtl.rstrip("/")
    files = []
    for path in design["files"]:
        if not path.startswith(copy + "/"):
            sys.exit(f"bench_design: {path} is outside {copy}")
        files.append(rtl_copy + path[len(copy):])
    design["files"] = files

# Same design, with the mask's bench and the locked model, frames and stimulus of the copy
design["bench"] = {
    "top": "mask_tb",
    "files": [f"{copy}/tb/{name}" for name in ("discriminator_model.sv", "ring_frames.sv", "discriminator_stimulus.sv")]
    + ["mask/tb/mask_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": arguments.plusargs or RUNS,
}

json.dump(design, sys.stdout, indent=2)
print()
