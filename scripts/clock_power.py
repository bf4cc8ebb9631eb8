#!/usr/bin/env python3
"""Split the clock tree's power by the part of the tree that each cell plays.

Reads the table of every cell's power that the power check writes with
OWN_POWER_CELLS=1 (scripts/power_report.tcl), and sums the clock network's
cells by role: the clock gates, the tree builder's buffers by size, and the
buffers that the tree step hangs for memories, ports, units and capture
registers. A switching figure belongs to the cell that drives the net. With
--def, the tree builder's buffers that drive nothing in that layout are
counted too.

    python3 scripts/clock_power.py --cells build/own/clid_wide/power/sustained_cells.tsv \
        [--def build/clid_wide/layout/final.def] [--out figures.tsv]

Exits 1 on a table or DEF that it can't read.
"""

import argparse
import re
import sys
from collections import OrderedDict

HUNG = ("memory_clock_buffer", "capture_clock_buffer", "unit_clock_buffer", "port_clock_buffer")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(message):
    print(f"clock_power: FAIL {message}")
    sys.exit(1)


def role(name, cell):
    """Role of a cell in the clock tree, or None for a cell outside it."""
    for prefix in HUNG:
        if name.startswith(prefix):
            return prefix
    if cell.startswith("ICG"):
        return "clock gate"
    if name.startswith("gate_clock_buffer"):
        return "gate buffer"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "tree " + cell.split("_")[0]
    return None


def read_cells(path):
    cells = OrderedDict()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} has no header line {HEADER}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
        try:
            figures = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: a figure is not a number")
        cells[fields[0]] = (fields[1], figures)
    if not cells:
        fail(f"{path} lists no cell")
    return cells


def unloaded_tree_buffers(path):
    """Names of the tree builder's buffers whose output net has no load, or no net at all."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    buffers = set(re.findall(r"^\s*-\s+(clkbuf\S*)\s", components.group(1), re.M))
    driving = set()
    for net in nets.group(1).split(";"):
        head = net.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        drivers = [inst for inst, pin in pins if inst in buffers and pin == "Y"]
        if drivers and len(pins) > 1:
            driving.update(drivers)
    return sorted(buffers - driving)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cells", required=True, help="table of every cell's power from the power check")
    parser.add_argument("--def", dest="def_file", help="layout whose unloaded tree buffers are counted")
    parser.add_argument("--out", help="file for the figures, as well as the screen")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    sums = OrderedDict()
    for name, (cell, figures) in cells.items():
        part = role(name, cell)
        if part is None:
            continue
        entry = sums.setdefault(part, [0, 0.0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += figures[0] * 1e3
        entry[2] += figures[1] * 1e3
        entry[3] += figures[3] * 1e3
    if not sums:
        fail(f"{args.cells} has no cell of the clock tree")

    rows = ["role\tcells\tinternal_mw\tswitching_mw\ttotal_mw"]
    total = 0.0
    for part in sorted(sums):
        count, internal, switching, whole = sums[part]
        total += whole
        rows.append(f"{part}\t{count}\t{internal:.4f}\t{switching:.4f}\t{whole:.4f}")
    rows.append(f"clock tree\t{sum(entry[0] for entry in sums.values())}\t\t\t{total:.4f}")
    if args.def_file:
        unloaded = unloaded_tree_buffers(args.def_file)
        power = sum(cells[name][1][3] * 1e3 for name in unloaded if name in cells)
        rows.append(f"tree buffers driving nothing\t{len(unloaded)}\t\t\t{power:.4f}")
    text = "\n".join(rows) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)


if __name__ == "__main__":
    main()
