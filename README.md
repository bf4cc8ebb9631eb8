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

<img src="doc/clid_routed.png" width="350" alt="Routed layout of clid">

The picture shows the routed layout of the second full sign-off run (commit
c134204 with the stages of 9562525, drawn by `flow/picture.tcl`): the
hold-buffer row along the south edge, the two baseline macros in the middle
and the two counter macros at the north edge.

**Status: not signed off.** The RTL is frozen (commit fa101ed). The last full
run of `make signoff` gave SIGNOFF FAIL on the `record` check alone, with the
scan-port budgets of mode `func` open, and every own check passing.

## Targets and results

Figures come from the second full sign-off run (`runs/signoff-02-clean-pass.rst`)
unless the row says otherwise.

| Target | Required | Measured | Run, commit |
| --- | --- | --- | --- |
| Sustained IQ rate | at least 367 M RE-vectors/s | 1,125 M RE-vectors/s | bench `+test=sustained`, c134204 |
| Weight latency | at most 32 cycles | 18 cycles | bench `+test=sustained`, c134204 |
| Function against the model | every run passes | 12 of 12 on RTL; gate-level from four starts on both netlists | signoff-02, c134204 |
| Coverage | 90% lines and branches | 99.4% lines, 97.4% branches | signoff-02, c134204 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | signoff-02, c134204 |
| Cells | near 50,000 (ceiling 150,000 synthesized) | 39,990 synthesized, 48,643 placed | signoff-02, c134204 |
| Setup, modes func and shift | at least 0 at SS and FF, 5% OCV | +36.7 ps SS, +210 ps FF; shift +3.1 ns | signoff-02, c134204 |
| Hold | at least 0 | +5.4 ps at FF | signoff-02, c134204 |
| Clock-pin slew at TT | at most 60 ps | 33 ps | signoff-02, c134204 |
| Port registers against the mean arrival | within 5% or 30 ps | 12.6 ps | signoff-02, c134204 |
| Static IR drop | at most 3% per rail | 1.68% (11.7 mV) | signoff-02, c134204 |
| DRC, LVS, routing | clean | clean, 0 router violations | signoff-02, c134204 |
| SLVT share of cells | at most 28% | 10.1% | own check `vt`, signoff-02 |
| Flops behind clock gates | at least 90% | 95.6% | own check `gating`, signoff-02 |
| Idle standard-cell power | within 15% of the sustained run at TT | 4.26% (1.15 of 27.07 mW) | own check `power`, signoff-02 |
| Scan shift through 16 chains | every chain passes | 16 chains, 9,018 flops | own check `scan`, signoff-02 |
| Control outputs after reset | never unknown | none unknown on RTL and both netlists | own check `xcheck`, signoff-02 |
| Column registers on their sites | within 1 um | 0.000 um | own check `columns`, signoff-02 |
| Outline | 52%, height 1.4 times width | 51.8%, die 126.144 x 176.580 um | floorplan, signoff-02 |
| Utilization after routing | reported | 58.6% | signoff-02, c134204 |
| Clock skew and insertion (clk, SS) | reported | 77 ps skew, 208 to 316 ps | own check `layout`, signoff-02 |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design
review (`doc/design_review.rst`), the reference model, the frozen RTL, the
testbench with twelve runs, the constraints for modes `func` and `shift`,
the layout flow from floorplan to GDS with scan in 16 chains, `make signoff`,
and the project's own checks of the targets that sign-off does not measure.

Open:

- `record`: `runs/signoff.csv` has no figures yet; a whole sign-off run with
  `--record` writes them. Listed in `signoff/pending`.
- The locked limits give `scan_in` and `scan_out` no budget in mode `func`;
  the SDC times them at a fifth of their clock's period, as in shift. Listed
  in `signoff/pending` until the limits cover them.
- The locked limits do not yet hold the die outline as a goal on
  `die_area_um2`; the specification states it (section RTL freeze).
- Hold margin is thin (+5.4 ps at FF), repair adds about 5,200 hold buffers,
  and DRC ran on 47 of the die's 234 windows (the sign-off default).
- One mutant survives: a hold-buffer read enable stuck at 1, which only
  reloads the macro's read register, so no port shows it.
- The Liberty views of the macros are typical only, so paths through them
  and their power are estimates.
- The hand-off views (LEF, Liberty for SS and FF, SPEF, SDC) are not yet
  written by make; the GDS and the final netlist are.

## Running it

You need the ASAP7 kit and OpenROAD-flow-scripts of the machine
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
KLayout, Python 3, GNU make, and the `signoff` command, which is the
project's sign-off. The team's synthesis, layout, simulation and equivalence
tools are listed in `tools/README.rst`, which also says which runs each step.

| Command | What it does |
| --- | --- |
| `make check` | the tests: model self-test, bench with coverage and mutants, synthesis, equivalence, placement, the floorplan check and the early sign-off check; CI runs it |
| `make synth` | synthesis into `build/clid/synth/clid.v` |
| `make layout` | floorplan, scan, placement and stitching into `build/clid/layout/` |
| `make signoff` | rebuilds to GDS, runs `signoff run signoff/clid.toml` and the own checks (about 50 minutes) |
| `make own-checks` | the project's own checks on the last stage (see `scripts/README.rst`) |
| `make bench` | `signoff run signoff/clid.toml --only lock,design,bench,coverage,mutants` |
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
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO and GDS scripts, settings |
| `scripts/` | the project's own checks |
| `tools/` | make includes and scripts of the team's tools |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table of runs and their records |
