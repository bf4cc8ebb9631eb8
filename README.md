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
clock tree. Release 1.6 repaired four function defects of the core, and
release 1.7 repaired the discard after a core reset, so that the sources can
go on through it. Release 1.8 repairs one more case of it, a group cut at the
IQ input whose LLR beats come back ahead of its remaining RE-vectors. Each of
the four configurations is laid out anew from the repaired RTL in its outline
and pins. The table shows the layouts of release 1.8, and the release notes
keep the earlier figures.

<img src="doc/clid_release_1.8.png" width="360" alt="Routed layout of clid">

The routed layout of release 1.1 in release 1.8, drawn by `flow/picture.tcl`
from the final layout of signoff-35.

## Targets and results

| Target | Required | Release 1.1 (`clid`) | Release 1.2 (`clid_eco1`) | Grade (`clid_1250`) | Derivative (`clid_wide`) |
| --- | --- | --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | PASS, 28 checks (signoff-35) | PASS, 30 checks (signoff-36) | PASS, 28 checks (signoff-34) | PASS, 28 checks (signoff-37) |
| Sustained IQ rate | at least 367 M RE-vectors/s | 1,125 M RE-vectors/s (bench `+test=sustained`) | 1,125 | 1,250 at 0.800 ns | 1,125 |
| Weight latency | at most 32 cycles | 18 cycles | 18 | 18 | 18 |
| Function against the model | every run passes | 12 of 12 runs on the RTL; 24 of 24 on both netlists | 12 of 12 with revision 2; 24 of 24 | 12 of 12 at 0.800 ns; 24 of 24 | 12 of 12 with revision 2; 24 of 24 |
| Quiet groups | clean under revision 2 | not (revision 1) | `+test=config` passes on the patched RTL and the ECO netlist, fails on release 1.1's (`make eco-quiet-runs`) | revision 2, as release 1.2 | revision 2, as release 1.2 |
| Coverage | 90% lines and branches | 99.4% lines, 97.5% branches | 99.4%, 97.5% | 99.4%, 97.5% | 99.4%, 97.5% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Cells | at most 80,000 | 40,663 synthesized, 46,711 placed (46,135 without the 576 spare and tie cells) | 46,711 placed | 41,739 synthesized, 48,579 placed (48,003 without the 576 spare and tie cells) | 40,358 synthesized, 46,043 placed (45,443 without the 600 spare and tie cells) |
| Cells added, removed, moved, resized by the ECO | 0 | n/a | 0, 0, 0, 0 (`frozen`) | n/a | n/a |
| Nets rerouted by the ECO | at most 150 | n/a | 56 (`frozen`) | n/a | n/a |
| Outline | at most 22,275 um2, height 1.39 to 1.41 times width, 52% starting utilization | 126.144 x 176.580 um, 22,275 um2, 1.40; starts at 52.7% | same | same as release 1.1, abstract's SIZE and pin shapes equal release 1.2's (`make handoff`); starts at **53.2%** | 176.256 x 125.820 um, 22,177 um2, width 1.401 times height; starts at 52.8%; pins on their edges (`make handoff`, 6 of 6) |
| Setup, modes func and shift | at least 0 at SS and FF, 5% OCV | +35.1 ps SS, +205.0 ps FF; shift +3.02 ns | +35.0 ps SS, +204.5 ps FF; shift +3.02 ns | +7.3 ps SS, +135.8 ps FF at 0.800 ns; shift +3.17 ns | +37.6 ps SS, +220.9 ps FF; shift +3.10 ns |
| Fmax at SS | reported: the period less the worst setup slack | 1.171 GHz (853.7 ps) | 1.171 GHz | 1.262 GHz (792.7 ps) | 1.175 GHz (851.2 ps) |
| Hold, modes func and shift | at least 0 at SS and FF | +4.6 ps FF, +9.8 ps SS | +4.3 ps FF, +10.7 ps SS | +5.9 ps FF, +10.4 ps SS | +5.4 ps FF, +8.0 ps SS |
| Paths the ECO does not touch | worst slack within 2 ps of release 1.1 | n/a | within 0.90 ps in every mode and corner | n/a | n/a |
| Clock-tree slew | at most 60 ps at every pin of the tree, every corner and mode | 33.7 ps at TT on the register clock pins; every tree pin at most 55.8 ps at SS, 50.6 at TT, 48.6 at FF, memory pins 38.0 ps at SS (own check `clock_slew`) | same | 26.8 ps at TT on the register clock pins; every tree pin at most 56.1 ps at SS, 50.0 at TT, 48.7 at FF, memory pins 37.6 ps at SS | 28.8 ps at TT on the register clock pins; every tree pin at most 52.3 ps at SS, 45.2 at TT, 43.3 at FF, memory pins 36.8 ps at SS |
| Port registers against the mean clock arrival | within 5% or 30 ps | 19.6 ps at SS (bound 44.4 ps) | 19.7 ps | 29.7 ps at SS (bound 40.0 ps) | 26.2 ps at SS (bound 44.4 ps) |
| Static IR drop, each SRAM at 3 mW | at most 3% per rail | 1.41% VDD (9.9 mV), 1.02% VSS | 1.41%, 1.02% | 1.65% VDD, 1.20% VSS, each SRAM at 3.34 mW | 1.08% VDD, 1.94% VSS |
| DRC, LVS, routing | clean | clean, 0 router violations; DRC on 47 of the die's 234 windows | clean; 47 windows | clean; 47 windows | clean; 47 windows |
| Port buffers | every digital port buffered | met (`electrical`) | met | met | met |
| SLVT share of cells | at most 6% (release 1.1) | 2.9% (own check `vt`) | 2.9% | 5.9% (limit 28%) | 2.3% (limit 28%) |
| Flops behind clock gates | at least 90% | 95.3% (own check `gating`) | 95.3% | 95.3% | 95.3% |
| Standard-cell power, sustained run at TT | release 1.1: 3% under 26.38 mW; release 1.2: within 1% of 25.58 mW | **26.64 mW** (own check `power`), over 25.59 mW | **26.64 mW** (+4.2%) | **30.21 mW**, over release 1.3's 29.05 mW | **25.36 mW**, over release 1.4's 25.04 mW |
| Idle standard-cell power | within 15% of the sustained run at TT | 4.6%, 1.24 mW | 4.6%, 1.24 mW | 4.5%, 1.35 mW | 4.5%, 1.14 mW |
| Scan shift through 16 chains | every chain passes | 16 chains, 9,460 flops (own check `scan`) | same | 16 chains | 16 chains |
| Control outputs after reset | never unknown | none unknown on RTL and both netlists (own check `xcheck`) | same | none unknown | none unknown |
| Column registers on their sites | within 1 um | 0.000 um (own check `columns`) | 0.000 um | 0.000 um | 0.000 um |
| Hold buffers | at most 1,000 | **1,408**, of them 911 on inputs (`make layout-hold-report`) | 1,408 | **1,963**, of them 839 on inputs | **1,121**, of them 539 on inputs |
| Hold at the pins with ideal inputs | at least 0 at SS and FF (hand-off views) | views not built | **-10.19 ps SS, -3.38 ps FF** (`make handoff`) | +6.44 ps SS, +3.19 ps FF (`make grade-handoff`) | +0.43 ps SS, +3.40 ps FF (`make wide-handoff`) |
| Spare cells | about 1% of cells, within 15 um of every register | 480 in 48 groups, farthest register 14.36 um (`make layout-spares`) | 24 in use with a tie cell, the rest tied (`make eco-spares`) | 480 in 48 groups, 14.38 um | 500 in 50 groups, 14.10 um |
| Power at TT, sustained run | reported | 77.1 mW, 51.4 mW of it in the macros (estimate) | 77.1 mW | 86.2 mW, 57.1 mW in the macros (estimate) | 75.9 mW (estimate) |
| Clock skew and insertion (clk, SS) | reported | 31.1 ps on timed pairs; mean insertion 304 ps | 31.2 ps; 304 ps | 76.9 ps; mean insertion 279 ps | 64.6 ps; mean insertion 279 ps |

Bold marks a missed target. Each figure is the sign-off command's unless the
row names an own check or a report of the flow. The figures come from the
record runs signoff-34 (grade), signoff-35 (release 1.1), signoff-36 (release
1.2) and signoff-37 (derivative) on the layouts of commit 73f04c1
(`runs/repair-03-release-1.8.rst`), the own checks and flow reports of the
same layouts, and `make handoff` in the release run; `runs/signoff.csv` holds
the recorded rows of each configuration. The release run signoff-38 of commit
94b56fb from a clean checkout rebuilt all four layouts to the same final DEFs
and passed under the release bars. Later commits change documents and give two
waits of the testbench one task (commit f01d222), with every run passing as
before. The earlier releases' runs and figures are in the [release
notes](doc/release.rst), one section for each release.

## What is closed and what is open

Release 1.1, its ECO release 1.2, the grade and the derivative are signed
off in release 1.8: each by a record run, and all four again by the release
run signoff-38 from a clean checkout of commit 94b56fb.

Closed:

- the specification and the interface specification, with both revisions of
  the detector rule, the budgets of the grade and the rules of the release
  1.6 to 1.8 repairs
- the design review, with the reviews of revision 2, of the grade (rows 32 to
  42), of the derivative (rows 43 to 54), of the release 1.5 clock tree (rows
  55 to 71) and of the release 1.6 repairs (rows 72 to 81)
- the reference model and the RTL with one memory clear counter, the repairs
  of release 1.6 (the list of undecided groups, the detector's record after
  short groups, the discard after a core reset and a commit that `hresetn`
  ends), of release 1.7 (a core reset notes the tags of the beats that it
  loses, and the discard after the clear takes every beat of a noted tag)
  and of release 1.8 (the discard also takes every beat of the tag of the
  latest discarded beat, and the `hresetn` synchronizer is behind the
  synchronizer wrapper)
- the RTL read by a front end that follows IEEE 1800-2017 (`make
  rtl-standard`, with its bad case)
- the testbench with twelve runs, each repair with a case that fails on the
  RTL before it, and the crossing check `make commit-check` with its bad case
- the constraints for modes `func` and `shift`
- the layout flow from floorplan to GDS, with scan in 16 chains, spare cells
  and the Vt recovery, keeping the frozen outlines for later netlists;
  release 1.1's tree takes the slew target of the revised tree; the timing of
  extracted wires counts the port budgets from those wires, and the ECO on
  the routed database sizes up slow clock buffers and gives a clock gate
  whose enable misses setup its SLVT twin
- the release 1.2 patch (`eco/quiet_groups.patch`) and its metal-only ECO on
  the spares of release 1.1's new layout
- the four configurations in release 1.8: record runs signoff-34 to
  signoff-37 on the layouts of commit 73f04c1, SIGNOFF PASS with 28, 28, 30
  and 28 checks, and every own check passing on the same layouts
- the hand-off views of release 1.2, the grade and the derivative of release
  1.8, their read-back, the comparison of the grade's abstract with release
  1.2's and the pin edges of the derivative's (`make handoff`)
- the release run signoff-38 of commit 94b56fb from a clean checkout with
  an empty build folder: SIGNOFF PASS under the release bars on all four
  configurations (29, 31, 29 and 29 checks, `lock` and `record` passing), every
  own check passing, each final DEF equal to its record run's, and `make
  handoff` passing after it (`runs/signoff-38-release.rst`)
- the recorded figures of each configuration (`runs/signoff.csv`)
- the integration notes

The items below stay open. The release notes give the figure and cause of
each, under the open items of their release. The misses of release 1.1's own
targets are also rows of `signoff/pending`, which `--release` does not count
as open.

- Hold buffers: release 1.1 and 1.2 place 1,408 (911 on inputs), the grade
  1,963 (839) and the derivative 1,121 (539), against at most 1,000 and 400.
- Placed cells without the spares: 46,135 on release 1.1, 48,003 on the
  grade and 45,443 on the derivative, against at most 44,500.
- The sustained standard-cell power is 26.64 mW on releases 1.1 and 1.2,
  against at most 25.59 mW and within 1% of 25.58 mW (+4.2%), 30.21 mW on the
  grade and 25.36 mW on the derivative, over the releases' own 29.05 and
  25.04 mW. Release 1.1's clock network reads 7.13 mW against 6.44 mW in
  release 1.7: its tree has 615 buffers against 489, built by the tree
  builder from the new placement. The cause was not traced further.
- The grade starts at 53.23% utilization in release 1.1's frozen outline,
  against 52% within 1 point (`signoff/pending` row `utilization_grade`).
- With ideal inputs, hold at the pins of release 1.2 is -10.19 ps at SS and
  -3.38 ps at FF (`make handoff`, flat timing). Release 1.1's tree keeps its own structure, whose
  hold repair has no mode with ideal inputs.
- The grade's setup at SS is +7.3 ps, on `m_harq_tready` into a clock gate's
  enable, which the ECO gave the gate's SLVT twin. The derivative's hold at
  the pins with ideal inputs is +0.43 ps at SS (`make wide-handoff`).
- DRC draws 47 of the die's 234 windows in a run, and the layouts of release
  1.8 were drawn on their record runs' 47 windows only.
- The discard after a core reset keeps the old-LLR notes of two resets that
  come before the first kept beat; a third such reset drops the oldest. A
  fabric reset that overlaps a core reset clears the notes, so the sources
  must then start afresh at a group boundary. A new group whose tag equals a
  noted one, or that of the latest discarded beat, loses its LLR beats up to
  the first kept beat.
- The macros' Liberty views are typical only, so paths through them, the
  macro power and the static drop are estimates.
- Sign-off's `rtl` check passes on every configuration, but notes that 629
  to 632 of its 29,778 compare points (`cov.pair_imag[0][10]` and kin) rest
  on 20,000 random cycles rather than a proof.
  The project's own proofs (`make equivalence`, `make equivalence-placed`)
  cover release 1.1's synthesized and placed netlists only.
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
| `make check` | the tests: model self-test, the RTL read by a front end that follows IEEE 1800-2017 (`make rtl-standard`), bench with coverage and mutants, the commit crossing check (`make commit-check`), synthesis, equivalence, placement, the floorplan check, the early sign-off check, the patched bench of release 1.2 (`make eco-bench`), for the grade the lock check and the early sign-off check of its placement (`make grade-lock grade-early`), and for the derivative the lock check, the early sign-off check, the floorplan check and the pin edges of its placement (`make wide-lock wide-early wide-check wide-pin-sides`), three at a time; CI runs it |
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
took 19 minutes more. Sign-off refuses `--record` together with
`--release`, so the figures of a changed layout are recorded first, with
`SIGNOFF_ARGS=--record`, in a build of the same commit. In release 1.8 the
four record runs took 13 to 15 minutes each. In the release run the layouts
took 16 minutes, two at a time, the four sign-off runs 53 minutes with the
own checks beside them, and `make handoff` 8 minutes.
`build/` is best a link to a folder outside the checkout. Every stage reruns only when the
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
