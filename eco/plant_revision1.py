#!/usr/bin/env python3
# Deliberate test bug: plant the revision 1 rule in the patched copy

import sys

# Drop the quiet gate from the decision and the write-back
path = f"{sys.argv[1]}/rtl/clid_detect.sv"
with open(path) as file:
    text = file.read()
gate = " & ~quiet"
if text.count(gate) != 2:
    print(f"plant_revision1: FAIL {path} holds the quiet gate {text.count(gate)} times, not twice")
    sys.exit(1)
with open(path, "w") as file:
    file.write(text.replace(gate, ""))
print(f"plant_revision1: {path} decides quiet groups by revision 1")
