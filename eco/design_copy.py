# Design description of the patched copy

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
with open(source) as handle:
    design = json.load(handle)

# Point the sources, the bench and the model at the copy
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
print()
