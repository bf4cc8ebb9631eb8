#!/usr/bin/env python3
# Clock-tree slew at every corner and mode

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

from pending_list import pending_keys

CORNERS = ("slow", "typical", "fast")
CLASSES = {"tree": "tree cell pin", "register": "register clock pin", "memory": "memory clock pin"}
PENDING = pathlib.Path(__file__).resolve().parent.parent / "signoff" / "pending"


def fail(message):
    print(f"clock_slew: FAIL {message}")
    sys.exit(1)


def commands(text):
    """Split SDC text into commands, joining continued lines and dropping comments."""
    joined = re.sub(r"\\\n", " ", text)
    for line in joined.splitlines():
        for command in line.split(";"):
            command = command.strip()
            if command and not command.startswith("#"):
                yield command


def find_limits(files):
    """Return the set_max_transition commands of the SDC files, by kind."""
    found = {"clock": [], "data": [], "other": []}
    for path in files:
        path = pathlib.Path(path)
        if not path.is_file():
            fail(f"no SDC {path}")
        for command in commands(path.read_text()):
            if "set_max_transition" not in command:
                continue
            entry = f"{path}: {command}"
            if not command.startswith("set_max_transition"):
                found["clock"].append(entry)
            elif "-clock_path" in command:
                found["clock"].append(entry)
            elif "-data_path" in command:
                found["data"].append(entry)
            elif re.search(r"get_clocks|all_clocks", command):
                found["clock"].append(entry)
            else:
                found["other"].append(entry)
    return found


def read_result(path):
    path = pathlib.Path(path)
    if not path.is_file():
        return None
    result = {"limits": [], "violations": [], "bar": [], "memory_net": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "limit":
            result["limits"].append(fields[1:])
        elif fields[0] == "violation":
            result["violations"].append(fields[1:])
        elif fields[0] in ("bar", "memory_net"):
            result[fields[0]].append(fields[1:])
        else:
            result[fields[0]] = fields[1:]
    return result


def slew_and_pin(fields):
    """Return the slew and pin of a worst-slew line, whose pin is empty where no pin was measured."""
    return fields[0], fields[1] if len(fields) > 1 else ""


def read_allowance(words, bar):
    """Return the pending key and the ceiling at each corner from KEY slow=PS typical=PS fast=PS."""
    key, ceilings = words[0], {}
    for word in words[1:]:
        corner, _, value = word.partition("=")
        try:
            ceiling = float(value)
        except ValueError:
            fail(f"the ceiling {word!r} is not CORNER=PS")
        if corner not in CORNERS or corner in ceilings:
            fail(f"the ceiling {word!r} names no corner or one twice")
        if ceiling <= bar:
            fail(f"the ceiling of {ceiling:g} ps at {corner} is not above the bar of {bar:g} ps")
        ceilings[corner] = ceiling
    if "=" in key or set(ceilings) != set(CORNERS):
        fail(f"--open needs a pending key and a ceiling at each of {', '.join(CORNERS)}")
    return key, ceilings


def main():
    parser = argparse.ArgumentParser(description="Measure clock-tree slew against a bar and the SDC's limits")
    parser.add_argument("--sdc-files", nargs="+", required=True, help="every SDC file of the project")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, once for each mode")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script of the layout tools")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--limit-ps", type=float,
                        help="bar on every clock-tree pin, at every corner and mode, beside the SDC's limits")
    parser.add_argument("--open", nargs="+", metavar="KEY CORNER=PS",
                        help="pending row under which the memories' clock nets may exceed the bar, up to a "
                             "ceiling at each corner (slow=PS typical=PS fast=PS)")
    parser.add_argument("--pending", default=str(PENDING), help="pending list that must hold the --open row")
    options = parser.parse_args()

    modes = []
    for entry in options.mode:
        name, _, sdc = entry.partition("=")
        if not name or not pathlib.Path(sdc).is_file():
            fail(f"mode {entry!r} names no SDC file")
        modes.append((name, sdc))
    figures = pathlib.Path(options.figures)
    figures.parent.mkdir(parents=True, exist_ok=True)

    # Look for clock-path slew limits in the constraints
    print(f"clock_slew: set_max_transition in {' '.join(options.sdc_files)}")
    found = find_limits(options.sdc_files)
    for entry in found["data"] + found["other"]:
        print(f"clock_slew: not a clock-path limit, left to the electrical checks: {entry}")
    if options.limit_ps is not None:
        if options.limit_ps <= 0:
            fail(f"the bar of {options.limit_ps} ps is not a slew")
        print(f"clock_slew: bar {options.limit_ps:g} ps on every clock-tree pin")
    elif options.open:
        fail("--open needs a bar (--limit-ps)")
    elif not found["clock"]:
        reason = "the SDC sets no set_max_transition -clock_path and no limit on clocks, so clock-pin slew has no limit to meet"
        print(f"clock_slew: {reason}")
        figures.write_text(f"# clock-pin slew, stage {options.stage}\nclock_path_limits\t0\n"
                           f"reason\t{reason}\nresult\tPASS\n")
        print("clock_slew: PASS nothing to measure")
        return 0
    for entry in found["clock"]:
        print(f"clock_slew: clock-path limit: {entry}")

    # Read the allowance of the memories' clock nets
    key, ceilings = None, {}
    if options.open:
        key, ceilings = read_allowance(options.open, options.limit_ps)
        print(f"clock_slew: the memories' clock nets may exceed the bar under {key} in {options.pending}, up to "
              + ", ".join(f"{ceilings[corner]:g} ps {corner}" for corner in CORNERS))

    # Measure each mode at each corner
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    script = pathlib.Path(__file__).with_name("clock_slew.tcl")
    failures = []
    rows = []
    memory_nets = {}
    measured = 0
    for mode, sdc in modes:
        for corner in CORNERS:
            out = work / f"{mode}_{corner}.tsv"
            log = work / f"{mode}_{corner}.log"
            out.unlink(missing_ok=True)
            environment = dict(os.environ, OWN_STAGE=options.stage, OWN_SDC=sdc, OWN_MODE=mode,
                               OWN_CORNER=corner, OWN_OUT=str(out),
                               OWN_SLEW_BAR="" if options.limit_ps is None else f"{options.limit_ps:g}")
            with open(log, "w") as stream:
                status = subprocess.run(shlex.split(options.tool) + [str(script)], env=environment,
                                        stdout=stream, stderr=subprocess.STDOUT).returncode
            for line in log.read_text().splitlines():
                if line.startswith("clock_slew:") or "Error" in line:
                    print(line)
            result = read_result(out)
            if status != 0 or result is None or "over_limit" not in result:
                failures.append(f"mode {mode} corner {corner} did not run (exit {status}, log {log})")
                continue

            # Sort the pins over the bar into open items and failures
            for name, edge, slew, kind in result["memory_net"]:
                worst = memory_nets.setdefault(name, {"class": kind})
                worst[corner] = max(worst.get(corner, 0.0), float(slew))
            over_bar = len(result["bar"])
            opened = 0
            over = int(result["over_limit"][0])
            for name, edge, slew, kind, on_memory_net in result["bar"]:
                slew = float(slew)
                if key and on_memory_net == "1" and slew <= ceilings[corner]:
                    opened += 1
                    continue
                over += 1
                if over <= 10:
                    beyond = (f"the ceiling {ceilings[corner]:g} of {key}" if key and on_memory_net == "1"
                              else f"the bar {options.limit_ps:g}")
                    print(f"clock_slew: mode {mode} corner {corner}: {CLASSES[kind]} {name} {edge} "
                          f"{slew:.1f} ps over {beyond}")
            if opened:
                print(f"clock_slew: mode {mode} corner {corner}: {opened} pin edges of the memories' clock nets "
                      f"over the bar, open under {key}")

            # Tabulate the run
            pins = int(result["clock_pins"][0])
            registers = int(result["register_clock_pins"][0])
            unclocked = int(result["register_clock_pins_unclocked"][0])
            rows.append("\t".join([mode, corner, str(len(result["limits"])), str(pins),
                                   *slew_and_pin(result["worst_slew"]), result["tree_cell_pins"][0],
                                   *slew_and_pin(result["worst_tree_slew"]), str(registers),
                                   *slew_and_pin(result["worst_register_slew"]), result["memory_clock_pins"][0],
                                   *slew_and_pin(result["worst_memory_slew"]), str(over_bar), str(opened),
                                   str(over)]))
            if result["limits"]:
                measured += 1
                if pins == 0:
                    failures.append(f"mode {mode} corner {corner} limits clock slew but no clock pin was measured")
            if options.limit_ps is not None:
                if registers == 0:
                    failures.append(f"mode {mode} corner {corner} measured no register clock pin against the bar")
                if unclocked:
                    print(f"clock_slew: mode {mode} corner {corner}: {unclocked} register clock pins on no clock, "
                          "not measured")
            if over:
                failures.append(f"mode {mode} corner {corner}: {over} clock pin edges over their limit")
    if measured == 0 and not failures:
        failures.append("no mode and corner applied a limit, so no clock pin was measured")

    # Hold the open items to their pending row
    open_pins = sorted(name for name, worst in memory_nets.items()
                       if key and max(worst.get(corner, 0.0) for corner in CORNERS) > options.limit_ps)
    if key:
        keys = pending_keys(options.pending)
        if keys is None:
            fail(f"no pending list {options.pending}")
        if key not in keys:
            failures.append(f"the row {key} is missing from {options.pending}, so the memories' clock nets "
                            "have no allowance")
        elif not open_pins:
            print(f"clock_slew: no pin of the memories' clock nets is over the bar, so the row {key} can be closed")
    if failures:
        outcome = "FAIL"
    elif open_pins:
        outcome = f"OPEN\t{key}"
    else:
        outcome = "PASS"

    # Write the figures
    with open(figures, "w") as table:
        table.write(f"# clock-pin slew, stage {options.stage}\n")
        table.write(f"clock_path_limits\t{len(found['clock'])}\n")
        table.write(f"bar_ps\t{'none' if options.limit_ps is None else f'{options.limit_ps:g}'}\n")
        if key:
            table.write(f"pending\t{key}\t{options.pending}\n")
            table.write("ceiling_ps\t" + "\t".join(f"{ceilings[corner]:g}" for corner in CORNERS) + "\n")
        table.write("mode\tcorner\tlimits\tclock_pins\tworst_slew_ps\tworst_pin\ttree_cell_pins\tworst_tree_slew_ps\t"
                    "worst_tree_pin\tregister_clock_pins\tworst_register_slew_ps\tworst_register_pin\t"
                    "memory_clock_pins\tworst_memory_slew_ps\tworst_memory_pin\tover_bar\topen\tover\n")
        table.write("".join(row + "\n" for row in rows))
        if open_pins:
            table.write(f"# open pins of the memories' clock nets, their class and worst slew in ps at {', '.join(CORNERS)}\n")
            for name in open_pins:
                worst = memory_nets[name]
                slews = [f"{worst[corner]:.2f}" if corner in worst else "-" for corner in CORNERS]
                table.write("\t".join(["open", name, worst["class"], *slews]) + "\n")
        table.write(f"result\t{outcome}\n")

    for failure in failures:
        print(f"clock_slew: {failure}")
    if failures:
        more = f" (and {len(failures) - 1} more above)" if len(failures) > 1 else ""
        print(f"clock_slew: FAIL {failures[-1]}{more}")
        return 1
    if open_pins:
        print(f"clock_slew: OPEN {key}: {len(open_pins)} pins of the memories' clock nets over the bar and within "
              f"the ceiling, every other clock pin within its limit in {measured} mode and corner runs")
        return 0
    print(f"clock_slew: PASS every clock pin within its limit in {measured} mode and corner runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
