#!/usr/bin/env python3
"""Hold buffer breakdown by path class, stage and binding scene."""

import argparse
import collections
import re
import sys


def buffer_names(def_path):
    """Return the hold buffers that a DEF places."""
    names = set()
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(hold[0-9]+)\s", line)
                if match:
                    names.add(match.group(1))
    if not inside:
        sys.exit(f"FAIL {def_path}: no COMPONENTS section")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("buffers", help="table of hold buffers from the layout")
    parser.add_argument("stages", nargs="+", help="DEF of each repair stage, in flow order")
    args = parser.parse_args()

    # Read the buffer table
    with open(args.buffers) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["buffer", "class", "endpoint"] or len(header) < 4:
            sys.exit(f"FAIL {args.buffers}: unexpected header {header}")
        scenes = header[3:]
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"FAIL {args.buffers}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append(fields)
    print(f"hold breakdown: {len(rows)} buffers in {args.buffers}")

    # Name the stage that first placed each buffer
    first_stage = {}
    for path in args.stages:
        stage = re.sub(r"\.def$", "", path.split("/")[-1])
        for name in buffer_names(path):
            first_stage.setdefault(name, stage)
        print(f"hold breakdown: {stage} places {sum(1 for s in first_stage.values() if s == stage)} new ones")
    stages = [re.sub(r"\.def$", "", path.split("/")[-1]) for path in args.stages]

    # Count by class, stage and the scene with the least slack at the buffer's endpoint
    by_stage = collections.Counter()
    by_scene = collections.Counter()
    endpoints = collections.defaultdict(set)
    least = {}
    for name, path_class, endpoint, *slacks in rows:
        stage = first_stage.get(name)
        if stage is None:
            sys.exit(f"FAIL {name}: in the final layout but in no stage DEF")
        by_stage[path_class, stage] += 1
        timed = [(float(value), scene) for value, scene in zip(slacks, scenes) if value != "-"]
        if not timed:
            sys.exit(f"FAIL {name}: endpoint {endpoint} is timed in no scene")
        slack, scene = min(timed)
        by_scene[path_class, scene] += 1
        endpoints[path_class].add(endpoint)
        least[path_class] = min(least.get(path_class, slack), slack)

    # Print the tables
    classes = sorted({row[1] for row in rows}, key=lambda name: -sum(by_stage[name, s] for s in stages))
    width = max(len(name) for name in classes + ["class"])
    print()
    print(f"{'class':<{width}}  {'ends':>5}  " + "  ".join(f"{s:>8}" for s in stages) + f"  {'total':>6}  {'least ps':>8}")
    for name in classes:
        counts = [by_stage[name, stage] for stage in stages]
        print(f"{name:<{width}}  {len(endpoints[name]):>5}  " + "  ".join(f"{c:>8}" for c in counts)
              + f"  {sum(counts):>6}  {least[name]:>8.2f}")
    totals = [sum(by_stage[name, stage] for name in classes) for stage in stages]
    print(f"{'all':<{width}}  {sum(len(e) for e in endpoints.values()):>5}  "
          + "  ".join(f"{c:>8}" for c in totals) + f"  {sum(totals):>6}")
    print()
    print(f"{'class':<{width}}  " + "  ".join(f"{s:>10}" for s in scenes) + "   (scene of least slack)")
    for name in classes:
        print(f"{name:<{width}}  " + "  ".join(f"{by_scene[name, scene]:>10}" for scene in scenes))


if __name__ == "__main__":
    main()
