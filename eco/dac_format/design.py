import json
import os
import sys

# Signoff runs the copy's bench from the project's root, so every file in the copy's design.json is named from
# there, and the bench is told where the copy's vectors lie.
copy = sys.argv[1].rstrip("/")
path = os.path.join(copy, "design.json")
with open(path) as handle:
    design = json.load(handle)

for key in ("model",):
    design[key] = f"{copy}/{design[key]}"
design["files"] = [f"{copy}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{copy}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{copy}/{name}" for name in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{entry} +cases={copy}/tests/cases/" for entry in design["bench"]["plusargs"]]

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
