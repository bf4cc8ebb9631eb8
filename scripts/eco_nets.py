#!/usr/bin/env python3
# List the nets whose wires an ECO changed

import argparse
import re
import sys


def routes(path):
    with open(path) as file:
        text = file.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        print(f"eco_nets: FAIL {path} has no NETS section")
        sys.exit(1)
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", text[start:end], re.S):
        nets[match.group(1).replace("\\", "")] = match.group(2)
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the layout before the ECO")
parser.add_argument("--final", required=True, help="DEF of the layout after it")
parser.add_argument("--changed", required=True, help="nets whose pins the ECO changed, a name a line")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Compare each net's connections and wires
before = routes(arguments.start)
after = routes(arguments.final)
rerouted = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
with open(arguments.changed) as file:
    changed = {line.strip() for line in file if line.strip()}
missing = sorted(changed - set(rerouted))
if missing:
    print(f"eco_nets: FAIL {len(missing)} changed nets kept their old wires, such as {missing[0]}")
    sys.exit(1)

# Write every rerouted net, those that the ECO did not change marked
with open(arguments.out, "w") as file:
    for name in rerouted:
        file.write(name + ("" if name in changed else "\tdetour") + "\n")
detours = [name for name in rerouted if name not in changed]
print(f"eco_nets: {len(rerouted)} nets rerouted, {len(changed)} changed by the ECO and "
      f"{len(detours)} detoured by the router{': ' + ', '.join(detours) if detours else ''}")
