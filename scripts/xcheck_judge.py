#!/usr/bin/env python3
# Unknown control outputs after reset

import argparse
import pathlib
import re
import sys

SUMMARY = re.compile(r"^XCHECK core (\d+) checks, (\d+) unknown; fabric (\d+) checks, (\d+) unknown; "
                     r"(\d+) results, (\d+) masks$")


def main():
    parser = argparse.ArgumentParser(description="Judge a four-state run of the unknown-output testbench")
    parser.add_argument("--design", required=True, help="name of the design under test, for the report")
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--figures", required=True)
    options = parser.parse_args()

    # Read the run
    log = pathlib.Path(options.log)
    if not log.is_file():
        print(f"xcheck: FAIL no simulation log {log}")
        return 1
    summary = None
    verdict = None
    unknown = {}
    shown = 0
    for line in log.read_text().splitlines():
        if SUMMARY.match(line):
            summary = [int(value) for value in SUMMARY.match(line).groups()]
        elif re.match(r"XCHECK unknown (\w+) in (\d+) samples$", line):
            name, count = re.match(r"XCHECK unknown (\w+) in (\d+) samples$", line).groups()
            unknown[name] = int(count)
            print(f"xcheck: {options.design}: {name} unknown in {count} samples")
        elif line in ("XCHECK PASS", "XCHECK FAIL"):
            verdict = line.split()[1]
        elif "xcheck: unknown" in line and shown < 5:
            print(line)
            shown += 1
        elif line.startswith("xcheck: "):
            print(line)

    # Judge it
    failures = []
    if summary is None or verdict is None:
        failures.append(f"the run ended without its summary (exit {options.status})")
    else:
        core_checks, core_unknown, fabric_checks, fabric_unknown, results, masks = summary
        print(f"xcheck: {options.design}: {core_checks} core samples with {core_unknown} unknown, "
              f"{fabric_checks} fabric samples with {fabric_unknown} unknown, {results} results, {masks} masks")
        if core_unknown:
            failures.append(f"{core_unknown} of {core_checks} core samples hold an unknown control output")
        if fabric_unknown:
            failures.append(f"{fabric_unknown} of {fabric_checks} fabric samples hold an unknown control output")
        if core_checks == 0 or fabric_checks == 0:
            failures.append("no samples were checked")
        if verdict == "FAIL" and not failures:
            failures.append("the testbench failed")
    if options.status != 0 and not failures:
        failures.append(f"the simulation exited with {options.status}")

    # Write the figures
    figures = pathlib.Path(options.figures)
    figures.parent.mkdir(parents=True, exist_ok=True)
    with open(figures, "w") as out:
        out.write(f"# unknown control outputs after reset, {options.design}, log {log}\n")
        if summary:
            for name, value in zip(("core_samples", "core_unknown", "fabric_samples", "fabric_unknown",
                                    "results", "masks"), summary):
                out.write(f"{name}\t{value}\n")
        for name, count in sorted(unknown.items()):
            out.write(f"unknown_{name}\t{count}\n")
        out.write(f"result\t{'FAIL' if failures else 'PASS'}\n")

    for failure in failures:
        print(f"xcheck: {options.design}: {failure}")
    if failures:
        print(f"xcheck: FAIL {options.design}")
        return 1
    print(f"xcheck: PASS {options.design}, every control output known from clk edge 8 after both resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
