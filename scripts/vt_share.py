#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import collections
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
LEFT_OUT = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells in a netlist against the limit")
    parser.add_argument("netlist")
    parser.add_argument("--figures", required=True)
    parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
    options = parser.parse_args()
    limit = options.limit

    netlist = pathlib.Path(options.netlist)
    if not netlist.is_file():
        print(f"vt: FAIL no netlist {netlist}")
        return 1
    print(f"vt: SLVT (_ASAP7_75t_SL) share of the standard cells in {netlist}, limit {limit:.0f}%")
    text = netlist.read_text()
    if not re.search(r"^module\s+clid\b", text, re.MULTILINE):
        print(f"vt: FAIL no module clid in {netlist}")
        return 1

    # Count cells by flavor, fill, tap and decap cells aside
    counted = collections.Counter()
    left_out = collections.Counter()
    for master, flavor, _ in CELL.findall(text):
        if LEFT_OUT.match(master):
            left_out[master] += 1
        else:
            counted[flavor] += 1
    total = sum(counted.values())
    if total == 0:
        print(f"vt: FAIL no ASAP7 standard cells in {netlist}")
        return 1
    share = 100.0 * counted["SL"] / total
    for flavor, name in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
        print(f"vt: {name:4s} {counted[flavor]:7d} cells, {100.0 * counted[flavor] / total:5.1f}%")
    print(f"vt: {sum(left_out.values())} fill, tap and decap cells left out "
          f"({', '.join(sorted(left_out)) or 'none'})")
    print(f"vt: {total} cells counted, every *_ASAP7_75t_R, _L and _SL instance but those")

    # Write the figures
    figures = pathlib.Path(options.figures)
    figures.parent.mkdir(parents=True, exist_ok=True)
    with open(figures, "w") as out:
        out.write(f"# Vt shares of {netlist}, fill, tap and decap cells left out\n")
        out.write(f"cells\t{total}\n")
        for flavor, name in (("R", "rvt"), ("L", "lvt"), ("SL", "slvt")):
            out.write(f"{name}_cells\t{counted[flavor]}\n")
        out.write(f"left_out_cells\t{sum(left_out.values())}\n")
        out.write(f"slvt_pct\t{share:.2f}\n")
        out.write(f"limit_pct\t{limit:.0f}\n")
        out.write(f"result\t{'PASS' if share <= limit else 'FAIL'}\n")

    if share > limit:
        print(f"vt: FAIL {share:.1f}% of cells are SLVT, above {limit:.0f}%")
        return 1
    print(f"vt: PASS {share:.1f}% of cells are SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
