#!/usr/bin/env python3
# Clock-pin slew at every corner and mode: the SDC's clock-path limits on every clock pin, and the
# specification's bar on registers' clock pins

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")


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
    result = {"limits": [], "violations": []}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "limit":
            result["limits"].append(fields[1:])
        elif fields[0] == "violation":
            result["violations"].append(fields[1:])
        else:
            result[fields[0]] = fields[1:]
    return result


def slew_and_pin(fields):
    """Return the slew and pin of a worst-slew line, whose pin is empty where no pin was measured."""
    return fields[0], fields[1] if len(fields) > 1 else ""


def main():
    parser = argparse.ArgumentParser(description="Measure clock-pin slew against a bar and the SDC's limits")
    parser.add_argument("--sdc-files", nargs="+", required=True, help="every SDC file of the project")
    parser.add_argument("--mode", action="append", required=True, help="NAME=SDC, once for each mode")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--tool", required=True, help="command that runs a Tcl script of the layout tools")
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--limit-ps", type=float,
                        help="bar on the registers' clock pins, at every corner and mode, beside the SDC's limits")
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
        print(f"clock_slew: bar {options.limit_ps:g} ps on the registers' clock pins")
    elif not found["clock"]:
        reason = "the SDC sets no set_max_transition -clock_path and no limit on clocks, so clock-pin slew has no limit to meet"
        print(f"clock_slew: {reason}")
        figures.write_text(f"# clock-pin slew, stage {options.stage}\nclock_path_limits\t0\n"
                           f"reason\t{reason}\nresult\tPASS\n")
        print("clock_slew: PASS nothing to measure")
        return 0
    for entry in found["clock"]:
        print(f"clock_slew: clock-path limit: {entry}")

    # Measure each mode at each corner
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    script = pathlib.Path(__file__).with_name("clock_slew.tcl")
    failures = []
    rows = []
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
            if status != 0 or result is None or "clock_pins" not in result:
                failures.append(f"mode {mode} corner {corner} did not run (exit {status}, log {log})")
                continue
            pins = int(result["clock_pins"][0])
            worst = result["worst_slew"]
            registers = int(result["register_clock_pins"][0])
            unclocked = int(result["register_clock_pins_unclocked"][0])
            worst_register = result["worst_register_slew"]
            macros = int(result["macro_clock_pins"][0])
            worst_macro = result["worst_macro_slew"]
            over = int(result["over"][0])
            rows.append("\t".join([mode, corner, str(len(result["limits"])), str(pins), *slew_and_pin(worst),
                                   str(registers), *slew_and_pin(worst_register), str(macros),
                                   *slew_and_pin(worst_macro), str(over)]))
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

    # Write the figures
    with open(figures, "w") as table:
        table.write(f"# clock-pin slew, stage {options.stage}\n")
        table.write(f"clock_path_limits\t{len(found['clock'])}\n")
        table.write(f"bar_ps\t{'none' if options.limit_ps is None else f'{options.limit_ps:g}'}\n")
        table.write("mode\tcorner\tlimits\tclock_pins\tworst_slew_ps\tworst_pin\tregister_clock_pins\t"
                    "worst_register_slew_ps\tworst_register_pin\tmemory_clock_pins\tworst_memory_slew_ps\t"
                    "worst_memory_pin\tover\n")
        table.write("".join(row + "\n" for row in rows))
        table.write(f"result\t{'FAIL' if failures else 'PASS'}\n")

    for failure in failures:
        print(f"clock_slew: {failure}")
    if failures:
        print("clock_slew: FAIL")
        return 1
    print(f"clock_slew: PASS every clock pin within its limit in {measured} mode and corner runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
