#!/usr/bin/env python3
# Cell models for gate-level runs

import argparse
import pathlib
import re
import sys

VT_SUFFIXES = ("R", "L", "SL")
MODEL_GLOB = "asap7sc7p5t_*_RVT_TT_*.v"


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models for every Vt, with a clock-to-output delay")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--delay-ns", type=float, default=0.01, help="clock-to-output delay of flops and latches")
    parser.add_argument("--out", required=True, help="file to write")
    options = parser.parse_args()

    # Find the models
    kit = pathlib.Path(options.kit)
    sources = sorted(kit.glob(MODEL_GLOB))
    if not sources:
        print(f"cell_models: FAIL no {MODEL_GLOB} in {kit}")
        return 1
    print(f"cell_models: {len(sources)} model files from {kit}")

    # Copy each file once for each Vt
    # The kit ships RVT models only, and the other flavors differ in timing alone. A flop's
    # output gets a small delay, because a zero-delay flop races the flops behind clock gates.
    output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
    text = []
    modules = 0
    delayed = 0
    for source in sources:
        body = source.read_text()
        body, count = output_buffer.subn(rf"\1buf #{options.delay_ns} (\2, \3);", body)
        for vt in VT_SUFFIXES:
            text.append(f"// {source.name}, {vt} flavor\n")
            text.append(body.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{vt} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{vt}("))
            modules += len(re.findall(r"^module ", body, re.MULTILINE))
            delayed += count

    # Add empty fill, tap and decap cells
    for vt in VT_SUFFIXES:
        for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4",
                     "DECAPx6", "DECAPx10"):
            text.append(f"module {cell}_ASAP7_75t_{vt}; endmodule\n")

    out = pathlib.Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(text))
    print(f"cell_models: {modules} cell models, {delayed} outputs delayed by {options.delay_ns} ns, into {out}")
    print("cell_models: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
