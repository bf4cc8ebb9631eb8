# Huancayo-CLID

Huancayo-CLID is the cross-link interference detector and LLR weighting block
of a dynamic-TDD gNB uplink baseband. For every group of one symbol by six
PRBs on one carrier, it measures the 4x4 sample covariance of four receive
antennas, compares it with a learned baseline, keeps a hysteresis counter for
each carrier, symbol and subband, and scales the group's LLRs by a weight from
0 to 8 before they are added to the HARQ buffer. A 64-bit mask of suspect
subbands goes to the scheduler after every symbol. The block is one flat
level, `clid`, hardened on ASAP7 for 1.125 GHz at the SS corner with eight
SRAM macros. Release 1.2 (`clid_eco1`) is a metal-only ECO of it that decides
quiet groups as clean, release 1.3 is the speed grade `clid_1250` for
1.25 GHz in the same outline and pins, and release 1.4 is the derivative
`clid_wide`, release 1.2's function laid out anew in a landscape outline with
its pins on other edges. Release 1.5 gave the grade and the derivative a new
clock tree. Release 1.6 repairs four function defects of the core in all four
configurations, each laid out anew from the repaired RTL in its outline and
pins. The table shows the layouts of release 1.6, and the release notes keep
the earlier figures.

<img src="doc/clid_routed.png" width="360" alt="Routed layout of clid">

The routed layout of release 1.1 in release 1.6, drawn by `flow/picture.tcl`
from the final layout of signoff-22.

## Targets and results

| Target | Required | Release 1.1 (`clid`) | Release 1.2 (`clid_eco1`) | Grade (`clid_1250`) | Derivative (`clid_wide`) |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 28 checks (signoff-22) | PASS, 30 checks (signoff-23) | PASS, 28 checks (signoff-26) | PASS, 28 checks (signoff-27) |
| Sustained IQ rate | at least 367 M RE-vectors/s | 1,125 M RE-vectors/s (bench `+test=sustained`) | 1,125 | 1,250 at 0.800 ns | 1,125 |
| Weight latency | at most 32 cycles | 18 cycles | 18 | 18 | 18 |
| Function against the model | every run passes | 12 of 12 runs on the RTL; 24 of 24 on both netlists | 12 of 12 with revision 2; 24 of 24 | 12 of 12 at 0.800 ns; 24 of 24 | 12 of 12 with revision 2; 24 of 24 |
| Quiet groups | clean under revision 2 | not (revision 1) | `+test=config` passes on the patched RTL and the ECO netlist, fails on release 1.1's (`make eco-quiet-runs`) | revision 2, as release 1.2 | revision 2, as release 1.2 |
| Coverage | 90% lines and branches | 99.4% lines, 97.6% branches | 99.4%, 97.6% | 99.4%, 97.6% | 99.4%, 97.6% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Cells | at most 80,000 | 40,003 synthesized, 45,724 placed (45,148 without the 576 spare and tie cells) | 45,724 placed | 40,964 synthesized, 48,314 placed | 39,949 synthesized, 46,450 placed (45,874 without the 576 spare and tie cells) |
| Cells added, removed, moved, resized by the ECO | 0 | n/a | 0, 0, 0, 0 (`frozen`) | n/a | n/a |
| Nets rerouted by the ECO | at most 150 | n/a | 58 (`frozen`) | n/a | n/a |
| Outline | at most 22,275 um2, height 1.39 to 1.41 times width | 126.144 x 176.580 um, 22,275 um2, 1.40; the repaired netlist starts at 52.7% | same | same as release 1.1; abstract's SIZE and pin shapes equal release 1.2's (`make handoff`) | 176.256 x 125.820 um, 22,177 um2, width 1.401 times height; pins on their edges (`make handoff`, 6 of 6) |
| Setup, modes func and shift | at least 0 at SS and FF, 5% OCV | +36.5 ps SS, +195.7 ps FF; shift +3.10 ns | +36.5 ps SS, +196.7 ps FF; shift +3.10 ns | +7.9 ps SS, +136.0 ps FF at 0.800 ns; shift +3.11 ns | +25.4 ps SS, +204.0 ps FF; shift +2.94 ns |
| Fmax at SS | reported: the period less the worst setup slack | 1.173 GHz (852.3 ps) | 1.173 GHz | 1.263 GHz (792.1 ps) | 1.158 GHz (863.4 ps) |
| Hold, modes func and shift | at least 0 at SS and FF | +0.8 ps FF, +5.8 ps SS | +1.7 ps FF, +7.4 ps SS | +4.7 ps FF, +10.4 ps SS | +3.7 ps FF, +12.7 ps SS |
| Paths the ECO does not touch | worst slack within 2 ps of release 1.1 | n/a | within 1.86 ps in every mode and corner | n/a | n/a |
| Clock-tree slew | at most 60 ps at every pin of the tree, every corner and mode | 33.9 ps at TT on the register clock pins; memory clock nets up to 103.8 ps at SS, open (`signoff/pending`) | same | 27.3 ps at TT on the register clock pins; every tree pin at most 51.9 ps at SS, 42.7 at TT, 39.4 at FF, memory pins 37.4 ps at SS (own check `clock_slew`) | 35.4 ps at TT on the register clock pins; every tree pin at most 57.4 ps at SS, 49.8 at TT, 47.7 at FF, memory pins 36.7 ps at SS (own check `clock_slew`) |
| Port registers against the mean clock arrival | within 5% or 30 ps | 24.4 ps at SS (bound 44.4 ps) | 24.4 ps | 32.6 ps at SS (bound 40.0 ps) | 36.8 ps at SS (bound 44.4 ps) |
| Static IR drop, each SRAM at 3 mW | at most 3% per rail | 1.44% VDD (10.1 mV), 1.00% VSS | 1.44%, 1.00% | 2.17% VDD, 1.34% VSS, each SRAM at 3.34 mW | 1.10% VDD, 2.52% VSS |
| DRC, LVS, routing | clean | clean, 0 router violations; DRC on 47 of the die's 234 windows | clean; 47 windows | clean; 47 windows | clean; 47 windows |
| Port buffers | every digital port buffered | met (`electrical`) | met | met | met |
| SLVT share of cells | at most 6% (release 1.1) | 3.2% (own check `vt`) | 3.2% | 4.7% (limit 28%) | 2.8% (limit 28%) |
| Flops behind clock gates | at least 90% | 95.3% (own check `gating`) | 95.3% | 95.3% | 95.3% |
| Standard-cell power, sustained run at TT | release 1.1: 3% under 26.38 mW; release 1.2: within 1% of 25.58 mW | 25.50 mW (own check `power`) | 25.50 mW (-0.3%) | **29.96 mW**, over release 1.3's 29.05 mW | **25.52 mW**, over release 1.4's 25.04 mW |
| Idle standard-cell power | within 15% of the sustained run at TT | 4.6%, 1.17 mW | 4.6%, 1.17 mW | 4.3%, 1.29 mW | 5.0%, 1.28 mW |
| Scan shift through 16 chains | every chain passes | 16 chains, 9,326 flops (own check `scan`) | same | 16 chains | 16 chains |
| Control outputs after reset | never unknown | none unknown on RTL and both netlists (own check `xcheck`) | same | none unknown | none unknown |
| Column registers on their sites | within 1 um | 0.000 um (own check `columns`) | 0.000 um | 0.000 um | 0.000 um |
| Hold buffers | at most 1,000 | **1,042**, of them 824 on inputs (`make layout-hold-report`) | 1,042 | **2,557**, of them 1,530 on inputs | **1,886**, of them 947 on inputs |
| Hold at the pins with ideal inputs | at least 0 at SS and FF (hand-off views) | views not built | **-13.10 ps SS, -8.58 ps FF** (`make handoff`) | +10.59 ps SS, +4.71 ps FF (`make grade-handoff`) | +9.73 ps SS, +3.66 ps FF (`make wide-handoff`) |
| Spare cells | about 1% of cells, within 15 um of every register | 480 in 48 groups, farthest register 14.35 um (`make layout-spares`) | 24 in use, 456 tied (`make eco-spares`) | 480 in 48 groups, 14.36 um | 480 in 48 groups, 14.83 um |
| Power at TT, sustained run | reported | 76.0 mW, 51.4 mW of it in the macros (estimate) | 76.0 mW | 85.9 mW, 57.1 mW in the macros (estimate) | 76.0 mW (estimate) |
| Clock skew and insertion (clk, SS) | reported | 45.7 ps on timed pairs; mean insertion 277 ps | 45.9 ps; 277 ps | 73.0 ps; mean insertion 291 ps | 79.6 ps; mean insertion 288 ps |

Bold marks a missed target. Each figure is the sign-off command's unless the
row names an own check or a report of the flow. The figures come from the
record runs signoff-22 and signoff-23 on commit d3c8d7a, signoff-26 of the
grade on commit bde1cc9 and signoff-27 of the derivative on commit a184e68
(`runs/repair-01-release-1.6.rst`), the own checks and flow reports of the
same layouts and `make handoff`, `make grade-handoff` and `make
wide-handoff` after them; `runs/signoff.csv` holds the recorded rows of each
configuration. Commit bde1cc9 rebuilds release 1.1's layout byte for byte.
On commit a184e68 the tree stage gives release 1.1 and the grade the same
DEF byte for byte and no later stage's inputs change, so signoff-22,
signoff-23 and signoff-26 hold for it. The release run signoff-28 of commit
7fa72a0 from a clean checkout rebuilt all four layouts to the same final
DEFs and passed under the release bars. Later commits change comments and
documents or restructure the tree stage's code; on commits df2039d and
b686fdc the tree stage gave release 1.1, the grade and the derivative the same
DEFs byte for byte, and no later stage ran again. The earlier releases' runs and figures are in the
[release notes](doc/release.rst), one section for each release.

## What is closed and what is open

Release 1.1, its ECO release 1.2, the grade and the derivative are signed
off in release 1.6: each by a record run in the working build, and all four
again by the release run signoff-28 from a clean checkout of commit
7fa72a0.

Closed:

- the specification and the interface specification, with both revisions of
  the detector rule, the budgets of the grade and the rules of the release
  1.6 repairs
- the design review, with the reviews of revision 2, of the grade (rows 32 to
  42), of the derivative (rows 43 to 54), of the release 1.5 clock tree (rows
  55 to 71) and of the release 1.6 repairs (rows 72 to 81)
- the reference model and the RTL with one memory clear counter, the four
  repairs of release 1.6 included: the list of undecided groups, the
  detector's record after short groups, the discard after a core reset and a
  commit that `hresetn` ends
- the testbench with twelve runs, each repair with a case that fails on the
  RTL before it, and the crossing check `make commit-check` with its bad case
- the constraints for modes `func` and `shift`
- the layout flow from floorplan to GDS, with scan in 16 chains, spare cells
  and the Vt recovery, keeping the frozen outlines for later netlists
- the release 1.2 patch (`eco/quiet_groups.patch`) and its metal-only ECO on
  the spares of release 1.1's new layout
- releases 1.1 and 1.2 in release 1.6: record runs signoff-22 and
  signoff-23 on commit d3c8d7a, SIGNOFF PASS with 28 and 30 checks, and every
  own check passing on the same layouts
- the grade in release 1.6: record run signoff-26 on commit bde1cc9, SIGNOFF
  PASS with 28 checks, every own check passing on the same layout, every pin
  of the tree at most 51.9 ps at SS, and `make grade-handoff` with its
  abstract equal to release 1.2's
- the derivative in release 1.6: record run signoff-27 on commit a184e68,
  SIGNOFF PASS with 28 checks, every own check passing on the same layout,
  every pin of the tree at most 57.4 ps at SS, port registers 36.8 ps from
  the mean at SS, and `make wide-handoff` with its pins on their edges
  (6 of 6); the tree stage puts a buffer after a clock gate that misses the
  slew target at the top of its sizing ladder, and the derivative sizes its
  tree before the gates hang
- the hand-off views of release 1.2, the grade and the derivative of release
  1.6, their read-back, the comparison of the grade's abstract with release
  1.2's and the pin edges of the derivative's (`make handoff`)
- the release run signoff-28 of commit 7fa72a0 from a clean checkout with
  an empty build folder: SIGNOFF PASS under the release bars on all four
  configurations (29, 31, 29 and 29 checks, `lock` and `record` passing),
  every own check passing, each final DEF equal to its record run's, and
  `make handoff` passing after it (`runs/signoff-28-release.rst`)
- the recorded figures of each configuration (`runs/signoff.csv`)
- the integration notes

The items below stay open. The release notes give the figure and cause of
each, under the open items of their release. The misses of release 1.1's own
targets are also rows of `signoff/pending`, which `--release` does not count
as open.

- Hold buffers: release 1.1 and 1.2 place 1,042 (824 on inputs), the grade
  2,557 (1,530) and the derivative 1,886 (947), against at most 1,000 and 400.
- The sustained standard-cell power is 29.96 mW on the grade and 25.52 mW on
  the derivative, over the releases' own 29.05 and 25.04 mW.
- The grade's setup at SS is +7.9 ps, against +22.2 ps in release 1.5, on
  `s_harq_tvalid` into the HARQ port gate.
- With ideal inputs, hold at the pins of release 1.2 is -13.10 ps at SS and
  -8.58 ps at FF (`make handoff`, flat timing). Releases 1.1 and 1.2 keep the
  tree of release 1.1, whose hold repair has no mode with ideal inputs.
- Releases 1.1 and 1.2 keep their memory clock nets over the 60 ps bar, up to
  88.4 ps at the memory pins and 103.8 ps at their buffers at SS
  (`signoff/pending` rows `clock_slew_clid` and `clock_slew_clid_eco1`). The
  tree of release 1.5 on release 1.1's layout left the capture buffers' net
  at 88.8 ps, so it was not taken; that trial came before the tree fix of
  commit bde1cc9 and was not repeated.
- Release 1.1's hold at FF is +0.8 ps in sign-off, on `s_harq_tdata[8]` into
  its port register, against +4.9 ps in release 1.1's earlier layout.
- The derivative's worst tree pin is 57.4 ps at SS, 2.6 ps under the bar, at
  the input of an LLR memory's clock buffer on the LLR unit's root net. The
  tap allowance that put the unit on its early tap lets a tap net end over
  the 50 ps target of the placement estimate, which holds margin for
  routing.
- DRC draws 47 of the die's 234 windows in a run. On the derivative, its
  record run and seeds 1 to 16 drew 171 windows, 127 of the 139 that hold
  its column registers, spares, SLVT paths and changed clock cells; on the
  grade, its record run and seeds 1 to 14 drew 170, 129 of its 146 (`make
  wide-drc-windows`, `make grade-drc-windows`). None had a judged marker.
  Release 1.1's layout was drawn on its record runs' 47 windows only.
- `rtl/clid_llr.sv` reads `llr_skid_enter` in the discard logic ahead of its
  declaration, which synthesis reports as a warning. The netlists
  are proved equal to the RTL, and the order is to be mended with the next
  change of the RTL.
- The macros' Liberty views are typical only, so paths through them, the
  macro power and the static drop are estimates.
- Sign-off's `rtl` check passes on every configuration, but notes that 629
  to 634 of its 29,376 compare points (`cov.pair_imag[0][10]` and kin) rest
  on 20,000 random cycles rather than a proof. The project's own proofs
  (`make equivalence`, `make equivalence-placed`) cover release 1.1's
  synthesized and placed netlists only.
- Short malformed groups can make eight decisions in eight cycles, and so
  remove a weight from the FIFO while its beats still arrive (design review
  73).
- The hold-buffer model check catches reads of never-written entries only.
- A quiet relearning burst uses up the relearn mark and keeps an old
  baseline (design review 24), and software must write the mark again.
- The memory's collision rule is shown for framed traffic only (design
  review 31).

## Running it

You need the ASAP7 kit and OpenROAD-flow-scripts of the machine
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator,
KLayout, Python 3, GNU make, and the `signoff` command, which is the
project's sign-off. The team's synthesis, layout, simulation and equivalence
tools are described in `tools/`, whose README gives their versions and which
of them runs each step.

| Command | What it does |
| --- | --- |
| `make check` | the tests: model self-test, bench with coverage and mutants, the commit crossing check (`make commit-check`), synthesis, equivalence, placement, the floorplan check, the early sign-off check, the patched bench of release 1.2 (`make eco-bench`), for the grade the lock check and the early sign-off check of its placement (`make grade-lock grade-early`), and for the derivative the lock check, the early sign-off check, the floorplan check and the pin edges of its placement (`make wide-lock wide-early wide-check wide-pin-sides`), three at a time; CI runs it |
| `make signoff` | builds the layouts of release 1.1 (`build/clid/`), the grade (`build/clid_1250/`) and the derivative (`build/clid_wide/`) two at a time and the release 1.2 ECO on release 1.1's (`build/clid_eco1/`), then signs off the four one at a time (`signoff/clid.toml`, `clid_eco1.toml`, `clid_1250.toml`, `clid_wide.toml`) while the own checks of each run beside them; `SIGNOFF_ARGS=--record` writes `runs/signoff.csv`, `SIGNOFF_ARGS=--release` applies the release bars |
| `make handoff` | after `make signoff`: writes the hand-off views of release 1.2 into `build/clid_eco1/handoff/`, of the grade into `build/clid_1250/handoff/` and of the derivative into `build/clid_wide/handoff/`, reads each back, compares the grade's abstract with release 1.2's and holds the derivative's to its pin edges; `HANDOFF_LAYOUT=build/clid/layout` gives release 1.1's in `build/clid/handoff/` |
| `make grade-layout`, `make signoff-grade` | the grade's synthesis and layout into `build/clid_1250/`, and its sign-off with the own checks |
| `make wide-layout`, `make signoff-wide` | the derivative's layout into `build/clid_wide/`, and its sign-off with the own checks |
| `make wide-drc-windows WIDE_DRC_SEEDS="1 2"` | seeded DRC runs on the derivative and the windows that they cover, against those that hold the column registers, the spares, the SLVT cells of the worst paths and the clock cells that the tree step hung or sized |
| `make grade-drc-windows GRADE_DRC_SEEDS="1 2"` | seeded DRC runs on the grade and the windows that they cover, against those that hold the column registers, the spares, the SLVT cells of the worst paths and the clock cells that the tree step hung or sized |
| `make eco-rewire`, `make eco-route` | the ECO stages of release 1.2 on the rebuilt release 1.1 database, into `build/clid_eco1/layout/` |
| `make eco-quiet-runs` | the quiet groups on release 1.1 and 1.2, as RTL and netlist, which must fail and pass |
| `make synth` | synthesis into `build/clid/synth/clid.v` |
| `make layout` | floorplan, scan, placement and stitching into `build/clid/layout/` |
| `make own-checks` | the project's own checks on the last stage (see `scripts/README.rst`) |
| `make bench` | `signoff run signoff/clid.toml --only lock,design,bench,coverage,mutants` |
| `python3 tests/gen_vectors.py` | regenerates the testbench vectors from the model |

A release is rebuilt from a clean checkout of its commit with `make signoff
SIGNOFF_ARGS=--release`, which took 2 hours 52 minutes for all four
configurations in signoff-20 (release 1.5), and then `make handoff`, which
took 19 minutes more. In release 1.6 the four layouts took 18 minutes, two
at a time, and the four record runs 20 to 32 minutes each. `build/` is best
a link to a folder outside the checkout. Every stage reruns only when the
content of its inputs changes.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes, release notes, pictures |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` the SRAM models |
| `model/` | bit-exact Python reference model and its tests |
| `tb/`, `tests/` | testbench, vector generator, vectors and bad cases of the own checks |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, ECO, Vt recovery, GDS, report and hand-off scripts, settings |
| `scripts/` | the project's own checks and the read-back of the hand-off views |
| `tools/` | make includes and scripts of the team's tools |
| `eco/` | the patch of release 1.2 and its planted fault |
| `signoff/` | sign-off configurations of releases 1.1 to 1.4, locked limits, pending list |
| `runs/` | table of runs, their records, excerpts and the recorded figures |
