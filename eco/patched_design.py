# Patched design description
import json
import os
import sys

source = sys.argv[1]
with open("design.json") as handle:
    design = json.load(handle)

# Read RTL and bench from the patched copy
# Test data is not patched and stays where the bench finds it.
design["files"] = [os.path.join(source, path) for path in design["files"]]
design["bench"]["files"] = [os.path.join(source, path) for path in design["bench"]["files"]]

# Take the runs from the copy
with open(os.path.join(source, "design.json")) as handle:
    patched = json.load(handle)
design["bench"]["plusargs"] = patched["bench"]["plusargs"]
design["bench"]["seconds"] = patched["bench"]["seconds"]

json.dump(design, sys.stdout, indent=2)
print()
