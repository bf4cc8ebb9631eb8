#!/usr/bin/env python3
# Utilization, clock skew and insertion delay

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

from pending_list import pending_keys

PLAN_UTILIZATION_PCT = 52.0
TOLERANCE_PCT = 1.0
CORNERS = ("slow", "typical", "fast")
PENDING = pathlib.Path("signoff/pending")


def run(tool, environment, log, out):
    """Run the measuring script once and return its figures, or None."""
    script = pathlib.Path(__file__).with_name("layout_figures.tcl")
    out.unlink(missing_ok=True)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(tool) + [str(script)], env=dict(os.environ, OWN_OUT=str(out), **environment),
                                stdout=stream, stderr=subprocess.STDOUT).returncode
    for line in log.read_text().splitlines():
        if line.startswith("layout:") or "Error" in line:
            print(line)
    if status != 0 or not out.is_file():
        print(f"layout: the run ended with {status}, log {log}")
        return None
    figures = {"clocks": []}
    for line in out.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            figures["clocks"].append(fields[1:])
        else:
            figures[fields[0]] = fields[1] if len(fields) > 1 else ""
    return figures


def main():
    parser = argparse.ArgumentParser(description="Report utilization, clock skew and insertion delay")
    parser.add_argument("--floorplan", required=True, help="floorplan stage, whose utilization the plan sets")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script of the layout tools")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--open", nargs=2, metavar=("KEY", "PCT"),
                        help="row of the pending list under which the floorplan may start over the plan, up to PCT")
    parser.add_argument("--pending", default=str(PENDING), help="pending list that must hold the --open row")
    options = parser.parse_args()
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    # A layout in a frozen outline may start over the plan, under a row of the pending list
    ceiling = None
    if options.open:
        key, ceiling = options.open[0], float(options.open[1])
        keys = pending_keys(options.pending)
        if keys is None:
            failures.append(f"no pending list {options.pending}")
        elif key not in keys:
            failures.append(f"the open row {key} is not in {options.pending}")
        print(f"layout: the floorplan may start up to {ceiling:.2f}% under {key}")

    # Utilization at the floorplan against the plan
    print(f"layout: utilization of {options.floorplan}, planned {PLAN_UTILIZATION_PCT:.0f}% "
          f"within {TOLERANCE_PCT:.0f} point")
    floorplan = run(options.tool, {"OWN_STAGE": options.floorplan, "OWN_CORNER": "typical", "OWN_SDC": ""},
                    work / "floorplan.log", work / "floorplan.tsv")
    if floorplan is None or "utilization_pct" not in floorplan:
        failures.append(f"no utilization from {options.floorplan}")
    else:
        utilization = float(floorplan["utilization_pct"])
        if ceiling is not None and PLAN_UTILIZATION_PCT + TOLERANCE_PCT < utilization <= ceiling:
            print(f"layout: floorplan utilization {utilization:.2f}%, over the plan, open under {options.open[0]}")
        elif abs(utilization - PLAN_UTILIZATION_PCT) > TOLERANCE_PCT:
            failures.append(f"floorplan utilization {utilization:.2f}%, planned {PLAN_UTILIZATION_PCT:.0f}%")

    # Stage figures at each corner
    stage = {}
    for corner in CORNERS:
        figures = run(options.tool, {"OWN_STAGE": options.stage, "OWN_CORNER": corner, "OWN_SDC": options.sdc},
                      work / f"stage_{corner}.log", work / f"stage_{corner}.tsv")
        if figures is None or not figures["clocks"]:
            failures.append(f"no clock figures of {options.stage} at the {corner} corner")
            continue
        stage[corner] = figures
    if stage and all(int(figures.get("clock_tree_cells", "0")) == 0 for figures in stage.values()):
        print("layout: the stage has no clock tree yet, so its figures are those of the unbuffered clock nets")

    # Write the figures
    out = pathlib.Path(options.figures)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as table:
        table.write(f"# layout figures, floorplan {options.floorplan}, stage {options.stage}\n")
        table.write("stage\tcorner\tcore_um2\tcell_um2\ttap_um2\tmacro_um2\tutilization_pct\t"
                    "utilization_with_taps_pct\tclock_tree_cells\tparasitics\n")
        rows = ([("floorplan", "typical", floorplan)] if floorplan else []) + \
            [("stage", corner, figures) for corner, figures in stage.items()]
        for name, corner, figures in rows:
            table.write("\t".join([name, corner] + [figures.get(key, "-") for key in (
                "core_um2", "cell_um2", "tap_um2", "macro_um2", "utilization_pct", "utilization_with_taps_pct",
                "clock_tree_cells", "parasitics")]) + "\n")
        table.write("corner\tclock\tregisters\tinsertion_min_ps\tinsertion_mean_ps\tinsertion_max_ps\tskew_ps\n")
        for corner, figures in stage.items():
            for clock in figures["clocks"]:
                table.write("\t".join([corner] + clock) + "\n")
        table.write(f"planned_utilization_pct\t{PLAN_UTILIZATION_PCT:.0f}\n")
        table.write(f"result\t{'FAIL' if failures else 'PASS'}\n")

    for failure in failures:
        print(f"layout: {failure}")
    if failures:
        print("layout: FAIL")
        return 1
    print(f"layout: PASS floorplan utilization {float(floorplan['utilization_pct']):.2f}%, figures in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
