#!/usr/bin/env python3
# Point a patched copy of the sources at itself

import argparse
import json
import os
import sys


def fail(message):
    print(f"eco_source: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="the patched copy, as the project's root sees it")
arguments = parser.parse_args()
source = arguments.source.rstrip("/")

# Prefix every file of the design and bench with the copy's folder
path = os.path.join(source, "design.json")
with open(path) as file:
    design = json.load(file)


def moved(name):
    target = f"{source}/{name}"
    if not os.path.exists(target):
        fail(f"{target}, named in {path}, is missing")
    return target


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["model"] = moved(design["model"])
with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"eco_source: {path} names {len(design['files'])} RTL files and "
      f"{len(design['bench']['plusargs'])} bench runs under {source}")

# Read the vectors from the copy's cases, which the bench names from the project's root
cases = '"tests/cases/"'
for name in design["bench"]["files"]:
    with open(name) as file:
        text = file.read()
    if text.count(cases) != 1:
        fail(f"{name} names {cases} {text.count(cases)} times, not once")
    with open(name, "w") as file:
        file.write(text.replace(cases, f'"{source}/tests/cases/"'))
    print(f"eco_source: {name} reads its vectors from {source}/tests/cases")
