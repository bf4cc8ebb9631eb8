#!/usr/bin/env python3
# Scan chain flush

import argparse
import pathlib
import re
import sys

CHAINS = 16
COLUMNS = ["chain", "clock", "position", "instance", "polarity"]


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    """Return the chains of a chains.tsv as lists of (instance, inverted), by chain index."""
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no chain list {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the header {' '.join(COLUMNS)}")
    chains = {}
    clocks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[4] not in ("true", "inverted"):
            fail(f"{path} line {number} unreadable: {line!r}")
        chain, clock, position, instance, polarity = fields
        try:
            chain = int(chain)
            position = int(position)
        except ValueError:
            fail(f"{path} line {number} unreadable: {line!r}")
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path} line {number}: chain {chain} position {position} out of order")
        if clocks.setdefault(chain, clock) != clock:
            fail(f"{path} line {number}: chain {chain} mixes {clocks[chain]} and {clock}")
        members.append((instance, polarity == "inverted"))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} holds chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains, clocks


def output_inverted(members):
    # The last flop drives the port from QN, so the port shows the complement of its state
    return 0 if members[-1][1] else 1


def verilog_name(instance):
    """Turn a DEF instance name into an escaped Verilog identifier."""
    return "\\" + instance.replace("\\", "") + " "


def prepare(options):
    chains, clocks = read_chains(options.chains)
    netlist = pathlib.Path(options.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")

    # Check that every listed flop stands in the netlist
    text = netlist.read_text()
    declared = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", text, re.MULTILINE))
    missing = [instance for members in chains.values() for instance, _ in members
               if instance.replace("\\", "") not in declared]
    for instance in missing[:10]:
        print(f"scan: {instance} is not in {netlist}")
    if missing:
        fail(f"{len(missing)} listed flops are not in {netlist}")

    # Count clock gates whose test enable is tied low, which stop their flops in shift
    tied = set(re.findall(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(\s*(\S+?)\s*\)\s*\)", text, re.MULTILINE))
    gates = re.findall(r"^\s*ICG\w*\s+\S+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    enables = [re.search(r"\.SE\(\s*([^()]*?)\s*\)", body) for body in gates]
    held = sum(1 for enable in enables if enable and (enable.group(1) in tied or enable.group(1) in ("1'b0", "1'h0")))
    print(f"scan: {len(gates)} clock gates, {held} of them with the test enable tied low")

    # Write the stated chains and the probe of each flop
    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as stated:
        for chain in range(CHAINS):
            stated.write(f"{chain} {len(chains[chain])} {output_inverted(chains[chain])}\n")
    with open(out / "clid_scan_probes.svh", "w") as probes:
        probes.write("// Scan flop probes\n\nfunction automatic void probe_flops();\n")
        for chain in range(CHAINS):
            for position, (instance, inverted) in enumerate(chains[chain]):
                label = instance.replace("\\", "").replace('"', "'")
                probes.write(f"  probe({chain}, {position}, 1'b{int(inverted)}, "
                             f"dut.{verilog_name(instance)}.QN, \"{label}\");\n")
        probes.write("endfunction\n")
    for chain in range(CHAINS):
        print(f"scan: chain {chain:2d} on {clocks[chain]:4s} {len(chains[chain]):5d} flops, "
              f"output {'inverted' if output_inverted(chains[chain]) else 'true'}")
    print(f"scan: {sum(len(members) for members in chains.values())} flops in {CHAINS} chains, "
          f"probes in {out}")
    return 0


def judge(options):
    chains, clocks = read_chains(options.chains)
    log = pathlib.Path(options.log)
    if not log.is_file():
        fail(f"no simulation log {log}")
    results = {}
    verdict = None
    for line in log.read_text().splitlines():
        match = re.match(r"CHAIN (\d+) length (-?\d+) inverted (-?\d+) output_errors (\d+) "
                         r"flops (\d+) flop_errors (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.startswith("scan: ") and "walking" not in line:
            print(line)
        elif line in ("SCAN PASS", "SCAN FAIL"):
            verdict = line

    # Compare each chain with its listed length and polarity
    figures = []
    failures = []
    for chain in range(CHAINS):
        members = chains[chain]
        stated = (len(members), output_inverted(members))
        if chain not in results:
            failures.append(f"chain {chain} has no result in {log}")
            continue
        length, inverted, output_errors, probed, flop_errors = results[chain]
        problems = []
        if length != stated[0]:
            problems.append(f"length {length}, listed {stated[0]}")
        if inverted != stated[1]:
            problems.append(f"output {'inverted' if inverted == 1 else 'true' if inverted == 0 else 'unknown'}, "
                            f"listed {'inverted' if stated[1] else 'true'}")
        if output_errors:
            problems.append(f"{output_errors} output bits differ from the pattern")
        if flop_errors or probed != 2 * stated[0]:
            problems.append(f"{flop_errors} of {probed} probed flop states wrong")
        status = "FAIL" if problems else "ok"
        print(f"scan: chain {chain:2d} {clocks[chain]:4s} length {length:5d} (listed {stated[0]:5d}) "
              f"output {'inverted' if inverted == 1 else 'true' if inverted == 0 else 'unknown':8s} "
              f"{probed} probes: {status}")
        figures.append(f"{chain}\t{clocks[chain]}\t{stated[0]}\t{length}\t{inverted}\t{output_errors}\t"
                       f"{flop_errors}\t{status}")
        failures += [f"chain {chain}: {problem}" for problem in problems]
    if verdict is None:
        failures.append(f"the simulation ended without a verdict (exit {options.status})")
    elif options.status != 0 and not failures:
        failures.append(f"the simulation exited with {options.status}")

    # Write the figures
    if options.figures:
        figure_file = pathlib.Path(options.figures)
        figure_file.parent.mkdir(parents=True, exist_ok=True)
        with open(figure_file, "w") as out:
            out.write(f"# scan flush of {options.netlist} against {options.chains}\n")
            out.write("chain\tclock\tlisted_length\tmeasured_length\toutput_inverted\toutput_errors\t"
                      "flop_errors\tstatus\n")
            out.write("\n".join(figures) + "\n")
            out.write(f"result\t{'FAIL' if failures else 'PASS'}\n")

    for failure in failures:
        print(f"scan: {failure}")
    if failures:
        print(f"scan: FAIL {len(failures)} problems in {CHAINS} chains")
        return 1
    print(f"scan: PASS {CHAINS} chains, {sum(len(members) for members in chains.values())} flops, "
          "lengths and polarity as listed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prepare and judge the scan shift simulation")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the stated chains and flop probes")
    setup.add_argument("--chains", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="compare the simulation with the chain list")
    verdict.add_argument("--chains", required=True)
    verdict.add_argument("--netlist", default="")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    verdict.add_argument("--figures", default="")
    options = parser.parse_args()
    return prepare(options) if options.command == "prepare" else judge(options)


if __name__ == "__main__":
    sys.exit(main())
