# Huancayo-CLID

Huancayo-CLID is the cross-link interference detector and LLR weighting block
of a dynamic-TDD gNB uplink baseband. For every group of one symbol by six
PRBs on one carrier, it measures the 4x4 sample covariance of four receive
antennas, compares it with a learned baseline, keeps a hysteresis counter for
each carrier, symbol and subband, and scales the group's LLRs by a weight from
0 to 8 before they are added to the HARQ buffer. A 64-bit mask of suspect
subbands goes to the scheduler after every symbol. The block is one flat
level, `clid`, hardened on ASAP7 for 1.125 GHz at the SS corner with eight
SRAM macros.

<img src="doc/clid_placed.png" width="350" alt="Placed layout of clid">

The picture shows the placed trial netlist (commit f548bc7, written by
`flow/picture.tcl`): the hold-buffer row along the south edge, the two
baseline macros in the middle and the two counter macros at the north edge.

**Status: not signed off.** The trial netlist is placed. Clock trees,
routing, the GDS and the full sign-off run are open.

## Targets and results

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained IQ rate | at least 367 M RE-vectors/s | 1,125 M RE-vectors/s | bench `+test=sustained`, 49df36f |
| Weight latency | at most 32 cycles | 18 cycles | bench `+test=sustained`, 49df36f |
| Function against the model | every run passes | 12 of 12 runs pass on the RTL | `make bench`, 49df36f |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 in control | `make bench`, 89f526d |
| Cells | near 50,000 (ceiling 150,000) | 40,467 at NUM_CMUL 10, before scan | synthesis, 1b3c8a7 |
| Setup at SS, placed | within 5% of 888.8 ps (-44 ps) | +10.5 ps with ideal clocks | layout to detailed placement, f548bc7 |
| SLVT share of cells | at most 28% | 12.6% after placement | layout to detailed placement, f548bc7 |
| Flops behind clock gates | at least 90% | 95.6% after synthesis | synthesis, 1b3c8a7 |
| Utilization at the floorplan | 52%, height 1.4 times width | 51.7%, 124.4 x 175.0 um core | floorplan, edf0397 |
| Equivalence of the netlist | proved | proved | `make equivalence`, 1b3c8a7 |
| Setup and hold, all modes and corners | met after routing | open | not run |
| Static IR drop | at most 3% per rail | open | not run |
| Idle power | within 15% of the sustained run | open | not run |
| DRC, LVS, antennas | clean | open | not run |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`), the reference model, the full RTL, the
testbench with twelve runs, the constraints for modes `func` and `shift`, and
the flow through detailed placement with scan stitched into 16 chains.

Open:

- One mutant survives the bench: a hold-buffer read enable stuck at 1, which
  only reloads the macro's read register and changes no port, so only power
  shows it.
- The locked limits give the scan ports no budget in mode `func`; the SDC
  times them at a fifth of the core period. This stays in `signoff/pending`
  until the limits cover it.
- Clock trees, routing, the GDS, the full sign-off run and the project's own
  checks (scan shift, four-state simulation, idle power, slice placement).

## Running it

You need the ASAP7 kit and OpenROAD-flow-scripts of the machine
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
KLayout, Python 3, GNU make, and the `signoff` command, which is the
project's sign-off. The team's synthesis, layout, simulation and equivalence
tools are listed in `tools/README.rst`, which also says which runs each step.

| Command | What it does |
| --- | --- |
| `make check` | the tests: model self-test, bench with mutants, synthesis, equivalence, placement, the floorplan check and the early sign-off check; CI runs it |
| `make synth` | synthesis into `build/clid/synth/clid.v` |
| `make layout` | floorplan, scan, placement and stitching into `build/clid/layout/` |
| `make bench` | `signoff run signoff/clid.toml --only lock,design,bench,mutants` |
| `python3 tests/gen_vectors.py` | regenerates the testbench vectors from the model |

`build/` is best a link to a folder outside the checkout. Every stage reruns
only when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the SRAM models |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/` | testbench, vector generator and vectors |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, placement and scan scripts, settings |
| `tools/` | make includes and scripts of the team's tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table of runs and their records |
