# Design description of the patched copy

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("--plusargs", nargs="*", help="bench runs to keep, all when left out")
arguments = parser.parse_args()
source, copy = arguments.source, arguments.copy.rstrip("/")
with open(source) as handle:
    design = json.load(handle)

# Point the sources, the bench and the model at the copy
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
if arguments.plusargs:
    design["bench"]["plusargs"] = arguments.plusargs

json.dump(design, sys.stdout, indent=2)
print()
