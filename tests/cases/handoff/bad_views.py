# Bad hand-off views

import argparse
import os
import re
import sys


def fail(message):
    print(f"bad_views: FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"no {path}")
    with open(path) as file:
        return file.read()


def write(folder, name, text):
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, name)
    with open(path, "w") as file:
        file.write(text)
    print(f"bad_views: wrote {path}")


# Find the end of the group whose opening brace is at start
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced braces")


# Cut the Liberty group of one pin
def without_pin(text, pin):
    match = re.search(r'\n\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not match:
        fail(f"no pin {pin} in the Liberty")
    return text[:match.start()] + text[group_end(text, match.end() - 1):]


# Halve the delay tables of one pin's arcs
def faster_pin(text, pin):
    match = re.search(r'\n\s*pin\("' + re.escape(pin) + r'"\)\s*\{', text)
    if not match:
        fail(f"no pin {pin} in the Liberty")
    end = group_end(text, match.end() - 1)
    group = text[match.start():end]

    def halve(table):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group()) / 2:g}", table.group(2))
        return table.group(1) + values

    group, count = re.subn(r"((?:cell_rise|cell_fall)\([^)]*\)\s*\{\s*values)(\([^)]*\))", halve, group)
    if not count:
        fail(f"pin {pin} has no delay tables")
    return text[:match.start()] + group + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    views = arguments.views
    out = arguments.out

    # Abstract without the pin of one port
    lef = read(os.path.join(views, "clid.lef"))
    lef, count = re.subn(r"\n  PIN ahb_haddr\[0\]\n.*?\n  END ahb_haddr\[0\]", "", lef, flags=re.S)
    if count != 1:
        fail("no pin ahb_haddr[0] in the abstract")
    write(os.path.join(out, "lef_pin_removed"), "clid.lef", lef)

    # Timing model without one port, and one whose output is twice as fast as it is
    liberty = read(os.path.join(views, "clid_ss.lib"))
    write(os.path.join(out, "liberty_port_removed"), "clid_ss.lib", without_pin(liberty, "ahb_hsel"))
    write(os.path.join(out, "timing_optimistic"), "clid_ss.lib", faster_pin(liberty, "ahb_hreadyout"))

    # Netlist without one port, which leaves its net a plain wire
    netlist = read(os.path.join(views, "clid.v"))
    original = netlist
    netlist, header = re.subn(r"\n\s*ahb_hsel,", "", netlist, count=1)
    netlist, declaration = re.subn(r"\n\s*input ahb_hsel;", "", netlist, count=1)
    if header != 1 or declaration != 1:
        fail("no port ahb_hsel in the netlist")
    write(os.path.join(out, "netlist_port_removed"), "clid.v", netlist)

    # Netlist with the clock pin of one functional flip-flop tied low
    # Take a reset synchronizer flip-flop, which has the spare flip-flops' master.
    tied, count = re.subn(r"(\\reset_sync\.release_stage\[1\]\$_DFF_PN0_ +\(\.CLK\()[^)]*\)", r"\g<1>1'b0)", original)
    if count != 1:
        fail("no clock pin of reset_sync.release_stage[1] in the netlist")
    write(os.path.join(out, "sdc_clock_tied"), "clid.v", tied)

    # Constraints that source the sign-off procedures, and constraints without one output's delays
    sdc = read(os.path.join(views, "clid_func.sdc"))
    write(os.path.join(out, "sdc_sourcing"), "clid_func.sdc",
          "source /opt/signoff/sdc.tcl\n" + sdc)
    sdc, count = re.subn(r"\nset_output_delay [^\n]*\[get_ports \{ahb_hresp\}\]", "", sdc)
    if not count:
        fail("no output delay on ahb_hresp")
    write(os.path.join(out, "sdc_output_unconstrained"), "clid_func.sdc", sdc)

    # Parasitics without the first net that has loads
    spef = read(os.path.join(views, "clid_max.spef"))
    for match in re.finditer(r"\*D_NET .*?\*END\n", spef, flags=re.S):
        connections = re.search(r"\*CONN\n(.*?)\n\*(CAP|RES|END)", match.group(), flags=re.S)
        if connections and len(connections.group(1).split("\n")) > 1:
            write(os.path.join(out, "spef_net_removed"), "clid_max.spef",
                  spef[:match.start()] + spef[match.end():])
            break
    else:
        fail("no net with loads in the parasitics")


if __name__ == "__main__":
    main()
