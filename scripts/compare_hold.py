#!/usr/bin/env python3
"""Compare hold slacks of each end between parasitics sources and a reference."""

import argparse
import sys


def read_slacks(path):
    """Return the slack of each end in a table of end and slack."""
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"FAIL {path}:{number}: {len(fields)} fields, not 2")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"FAIL {path}: no ends")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="table of the reference source")
    parser.add_argument("others", nargs="+", help="tables of the sources to compare")
    args = parser.parse_args()

    reference = read_slacks(args.reference)
    print(f"compare_hold: {len(reference)} ends in {args.reference}")
    print(f"{'source':<40} {'ends':>6} {'lowest':>8} {'1%':>8} {'median':>8} {'99%':>8} {'highest':>8}")
    for path in args.others:
        slacks = read_slacks(path)
        differences = sorted(slacks[end] - reference[end] for end in slacks if end in reference)
        if len(differences) < 100:
            sys.exit(f"FAIL {path}: only {len(differences)} ends in common with the reference")
        count = len(differences)
        print(f"{path:<40} {count:>6} {differences[0]:>8.2f} {differences[count // 100]:>8.2f} "
              f"{differences[count // 2]:>8.2f} {differences[-1 - count // 100]:>8.2f} {differences[-1]:>8.2f}")
    print("compare_hold: differences are source minus reference, in ps")


if __name__ == "__main__":
    main()
