# Design description of the feedline row

import argparse
import json
import os
import re
import sys

ROW_RTL = "row/rtl/feedline_row.sv"
ROW_BENCH = "row/tb/feedline_row_tb.sv"
FLOW_CONFIG = "flow/feedline_row/config.mk"
FLOW_SDC = "constraints/feedline_row_func.sdc"
SLICES = 12

parser = argparse.ArgumentParser()
parser.add_argument("--copy", required=True, help="a release's patched copy, whose design.json lists the slice's files")
parser.add_argument("--out", required=True, help="the row's design.json to write")
arguments = parser.parse_args()
copy = arguments.copy.rstrip("/")
with open(f"{copy}/design.json") as handle:
    slice_design = json.load(handle)

# Take the slice's sources as they stand in its copy, then the row
files = list(slice_design["files"])
if ROW_RTL in files:
    sys.exit(f"design_row: {copy} already lists {ROW_RTL}")
files.append(ROW_RTL)

# Keep the release's core clock and add the ring clock
clocks = []
for clock in slice_design["clocks"]:
    clocks.append({"port": clock["port"], "period_ns": clock["period_ns"], "target_ns": clock["target_ns"]})
ports = [clock["port"] for clock in clocks]
if ports != ["clk", "ring_clk"]:
    sys.exit(f"design_row: {copy} has clocks {ports}, expected clk and ring_clk")

# Give the bench the tone mask when the copy's package has its register
package = [path for path in files if path.endswith("discriminator_pkg.sv")]
if len(package) != 1:
    sys.exit(f"design_row: {copy} lists {len(package)} package files")
with open(package[0]) as handle:
    has_mask = re.search(r"\bREGISTER_TONE_MASK\b", handle.read()) is not None
run = "+test=workload +tone_mask" if has_mask else "+test=workload"

# Model, frames and stimulus of the copy's own bench
bench_files = [f"{copy}/tb/{name}" for name in ("discriminator_model.sv", "ring_frames.sv", "discriminator_stimulus.sv")]
for path in bench_files:
    if not os.path.exists(path):
        sys.exit(f"design_row: {path} does not exist")

design = {
    "top": "feedline_row",
    "files": files,
    "inc": [],
    "clocks": clocks,
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
    "bench": {
        "top": "feedline_row_tb",
        "files": bench_files + [ROW_BENCH],
        "inc": [],
        "data": [],
        "seconds": 30,
        "timescale": "1ns/1ps",
        "plusargs": [run],
    },
    "spec": "doc/interface.rst",
    "model": f"{copy}/tb/discriminator_model.sv",
    "macros": slice_design["macros"] + ["discriminator"],
    "platform": "asap7",
    "flow": {"config": FLOW_CONFIG, "sdc": [FLOW_SDC]},
    "goal": None,
    "lineage": {"kind": "own", "documents": []},
}

os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"design_row: wrote {arguments.out} ({SLICES} slices of {copy}, clk {clocks[0]['period_ns']} ns, "
      f"{'with' if has_mask else 'without'} the tone mask)")
