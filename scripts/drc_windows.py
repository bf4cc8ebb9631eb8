#!/usr/bin/env python3
"""DRC windows checked by sign-off runs."""

import argparse
import bisect
import glob
import json
import math
import multiprocessing
import os
import re
import sys

import klayout.db as db

KIT_VTS = ("L", "SL", "R")
WINDOW = 10.0
SHOWN = 20

# A cut-out must hold at least this much more area in its window than in any
# other, else it is taken as ambiguous. Real cut-outs lead by 1.9x or more.
LEAD = 1.3


def log(message):
    print(f"drc_windows: {message}", flush=True)


def fail(message, status=1):
    log(f"FAIL {message}")
    sys.exit(status)


def kit_lefs():
    """Return the kit's cell LEFs from the platform folder that the flow uses."""
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's cell LEFs can't be found "
                 "(export FLOW_HOME as the flow does, or give --lef)", 2)
        platform = os.path.join(flow_home, "platforms", "asap7")
    return [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in KIT_VTS]


def read_def(path, names=None):
    """Return the die box in microns and the placement of the named components."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    scale = float(units.group(1))
    points = [tuple(int(value) / scale for value in pair)
              for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    box = (min(x for x, _ in points), min(y for _, y in points),
           max(x for x, _ in points), max(y for _, y in points))

    placements = {}
    if names is None:
        return box, placements
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail(f"{path}: no COMPONENTS section")
    wanted = set(names)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                         re.S)
    for statement in text[start:end].split(";")[1:]:
        match = pattern.search(statement)
        if match and match.group(1).replace("\\", "") in wanted:
            name, macro, x, y, orient = match.groups()
            placements[name.replace("\\", "")] = (macro, int(x) / scale, int(y) / scale, orient)
    return box, placements


def read_sizes(paths):
    """Return the width and height of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"LEF {path} does not exist", 2)
        with open(path) as handle:
            text = handle.read()
        for macro, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                               text, re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_instances(path):
    """Return instance names, one a line, or the first column of a table with an instance header."""
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            name = line.split()[0]
            if number == 1 and name == "instance":
                continue
            names.append(name.replace("\\", ""))
    if not names:
        fail(f"{path}: no instances")
    return names


def grid(box):
    """Return the x and y edges of the die's windows."""
    left, bottom, right, top = box
    columns = math.ceil(round((right - left) / WINDOW, 6))
    rows = math.ceil(round((top - bottom) / WINDOW, 6))
    xs = [left + (right - left) * index / columns for index in range(columns + 1)]
    ys = [bottom + (top - bottom) * index / rows for index in range(rows + 1)]
    return xs, ys


def locate(xs, ys, x, y):
    column = min(max(bisect.bisect_right(xs, x) - 1, 0), len(xs) - 2)
    row = min(max(bisect.bisect_right(ys, y) - 1, 0), len(ys) - 2)
    return column, row


def place_cutout(job):
    """Return the window a cut-out stands for, its lead over the next window and its share."""
    path, xs, ys, ignored = job
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return path, None, f"cannot be read ({error})"
    tops = layout.top_cells()
    if len(tops) != 1:
        return path, None, f"has {len(tops)} top cells"

    # Gather every shape but the boundary
    region = db.Region()
    region.merged_semantics = False
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if f"{info.layer}/{info.datatype}" not in ignored:
            region.insert(tops[0].begin_shapes_rec(index))
    if region.is_empty():
        return path, None, "holds no shapes"

    # Rank columns and rows by the area they hold
    area = lambda x0, y0, x1, y1: region.area(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    columns = [area(xs[c], ys[0], xs[c + 1], ys[-1]) for c in range(len(xs) - 1)]
    rows = [area(xs[0], ys[r], xs[-1], ys[r + 1]) for r in range(len(ys) - 1)]

    # Score the cells where the best columns and rows cross
    best_columns = sorted(range(len(columns)), key=lambda c: -columns[c])[:3]
    best_rows = sorted(range(len(rows)), key=lambda r: -rows[r])[:3]
    cells = sorted(((area(xs[c], ys[r], xs[c + 1], ys[r + 1]), c, r)
                    for c in best_columns for r in best_rows), reverse=True)
    if cells[0][0] == 0:
        return path, None, "has no shapes inside the die"
    lead = cells[0][0] / cells[1][0] if cells[1][0] else math.inf
    share = cells[0][0] / sum(columns)
    return path, (cells[0][1], cells[0][2]), (lead, share)


def check_markers(run, drc):
    """Return problems with the markers of a run, after printing them."""
    path = os.path.join(drc, "violations.txt")
    if not os.path.isfile(path):
        return [f"{run}: no drc/violations.txt, so the run did not finish"]
    with open(path) as handle:
        markers = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    if not markers:
        log(f"{run}: violations.txt lists no markers")
        return []
    rules = {}
    for marker in markers:
        rule = marker.split()[0]
        rules[rule] = rules.get(rule, 0) + 1

    # Markers of the rules that the run's report waives as stock are not failures
    figures = {}
    report = os.path.join(run, "report.json")
    if os.path.isfile(report):
        with open(report) as handle:
            figures = json.load(handle).get("figures", {})
    judged, stock = figures.get("drc_violations"), figures.get("drc_stock_markers")
    if judged == 0 and stock == len(markers):
        summary = ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items(), key=lambda item: -item[1]))
        log(f"{run}: {len(markers)} markers in {len(rules)} rules, all counted as stock markers "
            f"(not judged) by report.json: {summary}")
        return []
    for marker in markers[:SHOWN]:
        log(f"{run}: marker {marker}")
    if len(markers) > SHOWN:
        log(f"{run}: {len(markers) - SHOWN} more markers not shown")
    return [f"{run}: violations.txt lists {len(markers)} markers (report.json: {judged} judged, {stock} stock)"]


def label(run):
    name = os.path.basename(os.path.normpath(run))
    seed = re.search(r"(?:seed|drc)[_-]?(\d+)$", name)
    return f"{run} (seed {seed.group(1)})" if seed else run


def cell_name(cell):
    return f"({cell[0]},{cell[1]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the layout")
    parser.add_argument("--runs", nargs="+", required=True, help="output folders of sign-off runs")
    parser.add_argument("--instances", help="instances whose windows must be checked")
    parser.add_argument("--out", help="table of every window and the runs that checked it")
    parser.add_argument("--lef", action="append",
                        help="cell LEF for instance sizes (default: the kit's L, SL and R under PLATFORM_DIR, "
                        "else FLOW_HOME/platforms/asap7)")
    parser.add_argument("--ignore-layer", action="append", default=["235/0"],
                        help="GDS layer left out when placing cut-outs (default: 235/0, the die boundary)")
    parser.add_argument("--jobs", type=int, default=1, help="cut-outs read in parallel")
    args = parser.parse_args()
    problems = []

    # Read the layout
    names = read_instances(args.instances) if args.instances else None
    box, placements = read_def(args.def_file, names)
    xs, ys = grid(box)
    columns, rows = len(xs) - 1, len(ys) - 1
    log(f"die {box[2] - box[0]:g} x {box[3] - box[1]:g} um from {args.def_file}, "
        f"{columns} x {rows} = {columns * rows} windows of {xs[1] - xs[0]:.4f} x {ys[1] - ys[0]:.4f} um")

    # Find the window of each instance
    needed = {}
    if names:
        missing = [name for name in names if name not in placements]
        for name in missing[:SHOWN]:
            log(f"instance {name} is not in the DEF")
        if missing:
            fail(f"{len(missing)} of {len(names)} instances are not in {args.def_file}")
        sizes = read_sizes(args.lef or kit_lefs())
        unsized = set()
        for name in names:
            macro, x, y, orient = placements[name]
            width, height = sizes.get(macro, (0.0, 0.0))
            if macro not in sizes:
                unsized.add(macro)
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            needed.setdefault(locate(xs, ys, x + width / 2, y + height / 2), []).append(name)
        if unsized:
            log(f"no LEF size for {', '.join(sorted(unsized))}, placed by the origin")
        log(f"{len(names)} instances from {args.instances} lie in {len(needed)} windows")

    # Check each run folder
    runs = {}
    jobs = []
    owner = {}
    for run in args.runs:
        drc = os.path.join(run, "drc")
        if not os.path.isdir(drc):
            problems.append(f"{run}: no drc folder")
            continue
        problems += check_markers(run, drc)
        cutouts = sorted(glob.glob(os.path.join(drc, "window*.gds")),
                         key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
        if not cutouts:
            problems.append(f"{run}: no drc/window*.gds")
            continue
        runs[run] = {"cutouts": cutouts, "windows": {}}
        jobs += [(path, xs, ys, args.ignore_layer) for path in cutouts]
        owner.update((path, run) for path in cutouts)

        # Check the run saw the same die and placement
        run_def = os.path.join(run, "layout", "final.def")
        if os.path.isfile(run_def):
            run_box, run_placements = read_def(run_def, list(placements) if names else None)
            moved = [name for name in placements
                     if run_placements.get(name, (None,))[1:] != placements[name][1:]]
            if run_box != box:
                problems.append(f"{run}: layout/final.def has another die {run_box}")
            if moved:
                problems.append(f"{run}: layout/final.def places {len(moved)} of the instances elsewhere "
                                f"(first {moved[0]})")

    # Place every cut-out in a window
    log(f"placing {len(jobs)} cut-outs of {len(runs)} runs")
    with multiprocessing.Pool(max(args.jobs, 1)) as pool:
        results = pool.map(place_cutout, jobs, chunksize=1)
    for path, cell, detail in results:
        run = owner[path]
        if cell is None:
            problems.append(f"{path} {detail}")
            continue
        if detail[0] < LEAD:
            problems.append(f"{path} cannot be placed, window {cell_name(cell)} leads by only {detail[0]:.2f}x")
            continue
        report = path[:-len(".gds")] + ".lyrdb"
        runs[run]["windows"][path] = (cell, detail, os.path.isfile(report))
    for run, record in runs.items():
        placed = record["windows"]
        cells = [cell for cell, _, _ in placed.values()]
        duplicates = sorted({cell for cell in cells if cells.count(cell) > 1})
        if duplicates:
            problems.append(f"{run}: several cut-outs in window {', '.join(map(cell_name, duplicates))}")
        unchecked = [path for path, (_, _, reported) in placed.items() if not reported]
        if unchecked:
            problems.append(f"{run}: {len(unchecked)} of {len(placed)} cut-outs have no .lyrdb report "
                            f"and were not checked")
        record["checked"] = sorted({cell for cell, _, reported in placed.values() if reported})
        if placed:
            lead, path = min((detail[0], path) for path, (_, detail, _) in placed.items())
            share = min(detail[1] for _, detail, _ in placed.values())
            log(f"{label(run)}: {len(record['cutouts'])} cut-outs, {len(placed)} placed, "
                f"{len(set(cells))} distinct windows, {len(record['checked'])} checked; "
                f"lowest lead {lead:.1f}x ({os.path.basename(path)}), lowest share {share:.0%}")
        log(f"{label(run)}: windows {' '.join(map(cell_name, record['checked']))}")
        if len(placed) != len(record["cutouts"]) or len(set(cells)) != len(record["cutouts"]):
            problems.append(f"{run}: {len(record['cutouts'])} cut-outs map to {len(set(cells))} windows")

    # Gather the union and the needed windows
    covered = {}
    for run, record in runs.items():
        for cell in record.get("checked", []):
            covered.setdefault(cell, []).append(run)
    log(f"{len(covered)} of {columns * rows} windows checked by {len(runs)} runs")
    uncovered = sorted(cell for cell in needed if cell not in covered)
    for cell in sorted(needed):
        by = ", ".join(label(run) for run in covered.get(cell, [])) or "no run"
        log(f"window {cell_name(cell)}: {len(needed[cell])} instances, checked by {by}")

    # Write the table
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("column\trow\tx0_um\ty0_um\tx1_um\ty1_um\tinstances\truns\n")
            for column in range(columns):
                for row in range(rows):
                    cell = (column, row)
                    handle.write(f"{column}\t{row}\t{xs[column]:.4f}\t{ys[row]:.4f}\t{xs[column + 1]:.4f}\t"
                                 f"{ys[row + 1]:.4f}\t{len(needed.get(cell, []))}\t"
                                 f"{','.join(covered.get(cell, [])) or '-'}\n")
        log(f"table written to {args.out}")

    # Judge
    for problem in problems:
        log(f"problem: {problem}")
    if uncovered:
        fail(f"{len(uncovered)} needed windows not covered: {' '.join(map(cell_name, uncovered))}")
    if problems:
        fail(f"{len(problems)} problems with the runs")
    log(f"PASS {len(needed)} needed windows covered, {len(covered)} of {columns * rows} windows checked")


if __name__ == "__main__":
    main()
