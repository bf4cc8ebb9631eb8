#!/usr/bin/env python3
# Idle power against the sustained run

import argparse
import pathlib
import re
import shutil
import sys

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
DUMP_MODULE = """// Activity dump of one window

module clid_activity_dump;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    #({begin});
    $dumpfile("{vcd}");
    $dumpvars(1, clid_tb.dut);
    #({end} - {begin});
    $dumpflush;
    $display("activity dump ends at %0t", $realtime);
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


def bench_window(log, run):
    """Return the window that a passing bench run printed for itself, in ns."""
    path = pathlib.Path(log)
    if not path.is_file():
        fail(f"no bench log {path}")
    text = path.read_text()
    lines = [line.strip() for line in text.splitlines()]
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the {run} run did not pass: no BENCH PASS, or a BENCH FAIL ({path})")
    figures = dict(re.findall(r"^FIGURE (\w+) (-?\d+)$", text, re.MULTILINE))
    names = (f"{run}_begin_ns", f"{run}_end_ns")
    if not all(name in figures for name in names):
        fail(f"the {run} run printed no {names[0]} and {names[1]} ({path})")
    begin, end = (int(figures[name]) for name in names)
    if end <= begin:
        fail(f"the {run} window {begin} to {end} ns is empty")
    return begin, end


def dump(options):
    begin, end = bench_window(options.log, options.run)
    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(DUMP_MODULE.format(begin=begin, end=end, vcd=options.vcd))
    print(f"idle_power: {options.run} window {begin} to {end} ns, dump module {out}")
    return 0


def read_netlist(path):
    """Return the instance pins on each net of a flat Verilog netlist."""
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no netlist {path}")
    text = path.read_text()
    header = re.search(r"^module\s+clid\s*\(.*?\);", text, re.MULTILINE | re.DOTALL)
    if not header:
        fail(f"no module clid in {path}")
    pins = {}
    instances = 0
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
    for cell, instance, connections in statement.findall(text, header.end()):
        if cell in ("wire", "input", "output", "inout", "assign", "module"):
            continue
        instances += 1
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip().lstrip("\\")
            if net:
                pins.setdefault(net, []).append((instance.lstrip("\\"), pin))
    if not instances:
        fail(f"no instances in {path}")
    return pins


def alias(options):
    """Name every instance pin of each dumped net, so that the timer can annotate pins."""
    pins = read_netlist(options.netlist)
    source = pathlib.Path(options.vcd)
    if not source.is_file():
        fail(f"no VCD {source}")
    out = pathlib.Path(options.out)
    scope = options.scope.split(".")
    path = []
    nets = 0
    named = 0
    by_instance = {}
    with open(source, "r", buffering=1 << 22) as stream, open(out, "w", buffering=1 << 22) as target:
        for line in stream:
            words = line.split()
            if words[:1] == ["$enddefinitions"]:
                break
            if words[:1] == ["$scope"]:
                path.append(words[2])
            elif words[:1] == ["$upscope"]:
                if path == scope:
                    for instance, names in by_instance.items():
                        target.write(f"$scope module {instance} $end\n")
                        target.writelines(f"$var wire 1 {code} {pin} $end\n" for code, pin in names)
                        target.write("$upscope $end\n")
                path.pop()
            elif words[:1] == ["$var"] and path == scope and words[2] == "1":
                nets += 1
                for instance, pin in pins.get(words[4], []):
                    by_instance.setdefault(instance, []).append((words[3], pin))
                    named += 1
            target.write(line)
        else:
            fail(f"{source} has no $enddefinitions")
        target.write(line)
        shutil.copyfileobj(stream, target, 1 << 24)
    if not nets:
        fail(f"no nets under {options.scope} in {source}")
    print(f"idle_power: {nets} dumped nets named on {named} pins of {len(by_instance)} instances, into {out}")
    return 0


def read_figures(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"no power figures {path}")
    figures = {}
    for line in path.read_text().splitlines():
        name, _, value = line.partition("\t")
        figures[name] = value
    for name in ("run", "standard_cell_mw", "annotated_pct", "clock_mw", "parasitics"):
        if name not in figures:
            fail(f"{path} has no {name}")
    return figures


def judge(options):
    idle = read_figures(options.idle)
    sustained = read_figures(options.sustained)
    idle_mw = float(idle["standard_cell_mw"])
    sustained_mw = float(sustained["standard_cell_mw"])
    if sustained_mw <= 0:
        fail(f"sustained standard-cell power {sustained_mw} mW")
    ratio = 100.0 * idle_mw / sustained_mw

    # Compare the runs
    failures = []
    for figures in (idle, sustained):
        if float(figures["annotated_pct"]) < MIN_ANNOTATED_PCT:
            failures.append(f"run {figures['run']} annotates {figures['annotated_pct']}% of pins, "
                            f"below {MIN_ANNOTATED_PCT}%")
    print(f"idle_power: sustained {sustained_mw:.4f} mW (clock tree {float(sustained['clock_mw']):.4f} mW)")
    print(f"idle_power: idle      {idle_mw:.4f} mW (clock tree {float(idle['clock_mw']):.4f} mW)")
    print(f"idle_power: idle is {ratio:.1f}% of sustained, limit {LIMIT_PCT:.0f}%, parasitics "
          f"{sustained['parasitics']}")
    if ratio > LIMIT_PCT:
        failures.append(f"idle standard-cell power is {ratio:.1f}% of sustained, above {LIMIT_PCT:.0f}%")
    if options.sustained_limit is not None:
        print(f"idle_power: sustained limit {options.sustained_limit:.2f} mW")
        if sustained_mw > options.sustained_limit:
            failures.append(f"sustained standard-cell power is {sustained_mw:.2f} mW, above {options.sustained_limit:.2f} mW")

    # Write the figures
    out = pathlib.Path(options.figures)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w") as table:
        table.write(f"# standard-cell power at TT, stage {options.stage}, parasitics {sustained['parasitics']}\n")
        table.write("run\tstandard_cell_mw\tclock_mw\tsequential_mw\tcombinational_mw\tmacro_mw\tannotated_pct\n")
        for figures in (sustained, idle):
            table.write("\t".join([figures["run"], figures["standard_cell_mw"], figures["clock_mw"],
                                   figures.get("sequential_mw", "?"), figures.get("combinational_mw", "?"),
                                   figures.get("macro_mw", "?"), figures["annotated_pct"]]) + "\n")
        table.write(f"idle_pct_of_sustained\t{ratio:.2f}\n")
        table.write(f"limit_pct\t{LIMIT_PCT:.0f}\n")
        if options.sustained_limit is not None:
            table.write(f"sustained_limit_mw\t{options.sustained_limit:.2f}\n")
        table.write(f"result\t{'FAIL' if failures else 'PASS'}\n")

    for failure in failures:
        print(f"idle_power: {failure}")
    if failures:
        print("idle_power: FAIL")
        return 1
    print(f"idle_power: PASS idle at {ratio:.1f}% of sustained")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Measure idle power against the sustained run")
    commands = parser.add_subparsers(dest="command", required=True)
    window = commands.add_parser("dump", help="write a module that dumps a run's own window")
    window.add_argument("--log", required=True, help="log of a passing run of the testbench")
    window.add_argument("--run", required=True, choices=["idle", "sustained"])
    window.add_argument("--vcd", required=True)
    window.add_argument("--out", required=True)
    names = commands.add_parser("alias", help="name each dumped net on the pins that it joins")
    names.add_argument("--netlist", required=True)
    names.add_argument("--vcd", required=True)
    names.add_argument("--scope", default="clid_tb.dut")
    names.add_argument("--out", required=True)
    verdict = commands.add_parser("judge", help="compare the idle run with the sustained run")
    verdict.add_argument("--idle", required=True)
    verdict.add_argument("--sustained", required=True)
    verdict.add_argument("--stage", default="unnamed", help="stage name for the figures")
    verdict.add_argument("--figures", required=True)
    verdict.add_argument("--sustained-limit", type=float, help="most sustained standard-cell power in mW")
    options = parser.parse_args()
    return {"dump": dump, "alias": alias, "judge": judge}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
