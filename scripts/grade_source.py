#!/usr/bin/env python3
# Write a speed grade's design description from release 1.2's patched copy: the same RTL, bench,
# vectors and model, with the core clock at the grade's period and the grade's constraints

import argparse
import json
import sys


def fail(message):
    print(f"grade_source: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="design.json of the patched copy")
parser.add_argument("--period", required=True, type=float, help="core clock period in ns")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.source) as file:
    design = json.load(file)
clocks = design["clocks"]
if not clocks or clocks[0]["port"] != "clk":
    fail(f"the first clock of {arguments.source} is not clk")
old = clocks[0]["period_ns"]
clocks[0]["period_ns"] = arguments.period
clocks[0]["target_ns"] = arguments.period
if design["flow"]["sdc"] != ["constraints/clid_func.sdc"]:
    fail(f"{arguments.source} names the constraints {design['flow']['sdc']}, not release 1.1's")
design["flow"]["sdc"] = [arguments.sdc]
with open(arguments.out, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"grade_source: {arguments.out} times clk at {arguments.period} ns (was {old}) "
      f"with {arguments.sdc}, on the RTL and bench of {arguments.source}")
