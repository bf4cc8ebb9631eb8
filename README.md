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
its pins on other edges. Release 1.5 gives the grade and the derivative a new
clock tree, with their outlines, pins and abstracts unchanged. The table
shows each configuration at its latest release, and the release notes keep
the earlier figures.

<img src="doc/clid_routed.png" width="360" alt="Routed layout of clid">

The routed layout of release 1.1, drawn by `flow/picture.tcl` from the final
layout of signoff-07.

## Targets and results

Each figure is the sign-off command's unless the row names an own check or a
report of the flow.

| Target | Required | Release 1.1 (`clid`) | Release 1.2 (`clid_eco1`) | Release 1.5 grade (`clid_1250`) | Release 1.5 derivative (`clid_wide`) |
| --- | --- | --- | --- | --- | --- |
| Sustained IQ rate | at least 367 M RE-vectors/s | 1,125 M RE-vectors/s (bench `+test=sustained`) | 1,125 | 1,250 at 0.800 ns | 1,125 |
| Weight latency | at most 32 cycles | 18 cycles | 18 | 18 | 18 |
| Function against the model | every run passes | 12 of 12 runs on the RTL; 24 of 24 on both netlists | 12 of 12 with revision 2; 24 of 24 | 12 of 12 at 0.800 ns; 24 of 24 | 12 of 12 with revision 2; 24 of 24 |
| Quiet groups | clean under revision 2 | not (revision 1) | `+test=config` passes on the patched RTL and the ECO netlist, fails on release 1.1's (`make eco-quiet-runs`) | revision 2, as release 1.2 | revision 2, as release 1.2 |
| Coverage | 90% lines and branches | 99.4% lines, 97.4% branches | 99.4%, 97.4% | 99.4%, 97.4% | 99.4%, 97.4% |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 |
| Cells | at most 80,000 | 39,826 synthesized, 45,770 placed (45,194 without the 576 spare and tie cells) | 45,770 placed | 40,547 synthesized, 47,118 placed | 39,792 synthesized, 45,502 placed |
| Cells added, removed, moved, resized by the ECO | 0 | n/a | 0, 0, 0, 0 (`frozen`) | n/a | n/a |
| Nets rerouted by the ECO | at most 150 | n/a | 56 (`frozen`) | n/a | n/a |
| Outline | at most 22,275 um2, height 1.39 to 1.41 times width | 126.144 x 176.580 um, 22,275 um2, 1.40 | same | same as release 1.1; abstract's SIZE and pin shapes equal release 1.3's (`make grade-handoff`) | 176.256 x 125.820 um, 22,177 um2, width 1.401 times height; abstract's SIZE and pin shapes equal release 1.4's (`make wide-handoff`) |
| Setup, modes func and shift | at least 0 at SS and FF, 5% OCV | +33.0 ps SS, +206 ps FF; shift +3.1 ns | +33.0 ps SS, +208 ps FF; shift +3.1 ns | +22.2 ps SS, +142.5 ps FF at 0.800 ns; shift +3.07 ns | +36.8 ps SS, +197.5 ps FF; shift +3.03 ns |
| Fmax at SS | reported: the period less the worst setup slack | 1.168 GHz (855.8 ps) | 1.168 GHz | 1.286 GHz (777.8 ps), against 1.256 GHz in release 1.3 | 1.175 GHz (852.0 ps) |
| Hold, modes func and shift | at least 0 at SS and FF | +4.9 ps FF, +12.3 ps SS | +4.9 ps FF, +12.4 ps SS | +2.8 ps FF, +5.8 ps SS | +3.1 ps FF, +8.6 ps SS |
| Paths the ECO does not touch | worst slack within 2 ps of release 1.1 | n/a | within 1.96 ps in every mode and corner | n/a | n/a |
| Clock-tree slew | at most 60 ps at every pin of the tree, every corner and mode | 34 ps at TT on the register clock pins; memory clock nets up to 162.2 ps at SS, open (`signoff/pending`) | same | 26.3 ps at TT on the register clock pins; every tree pin at most 56.9 ps at SS, 52.5 at TT, 51.2 at FF, memory pins 36.9 ps at SS | 28.0 ps at TT on the register clock pins; every tree pin at most 51.2 ps at SS, 48.5 at TT, 48.2 at FF, memory pins 36.8 ps at SS |
| Port registers against the mean clock arrival | within 5% or 30 ps | 33.8 ps at SS (bound 44.4 ps) | 33.6 ps | 25.8 ps at SS (bound 40.0 ps) | 38.8 ps at SS (bound 44.4 ps) |
| Static IR drop, each SRAM at 3 mW | at most 3% per rail | 1.81% VDD (12.6 mV) | 1.81% | 2.02% VDD, 1.16% VSS, each SRAM at 3.34 mW | 1.08% VDD, 1.77% VSS |
| DRC, LVS, routing | clean | clean, 0 router violations | clean; DRC on all 35 windows of the ECO's changes (`runs/eco-01-quiet-groups.rst`) | clean in signoff-21; DRC windows of the columns, spares, SLVT paths and changed clock cells partly drawn (see below) | clean in signoff-17; DRC windows of the columns, spares, SLVT paths and changed clock cells partly drawn (see below) |
| SLVT share of cells | at most 6% | 2.5% (own check `vt`) | 2.5% | 5.6% (limit 28%) | 3.3% (limit 28%) |
| Flops behind clock gates | at least 90% | 95.1% (own check `gating`) | 95.1% | 95.1% | 95.1% |
| Standard-cell power, sustained run at TT | release 1.1: 3% under 26.38 mW; release 1.2: within 1% of 25.58 mW | 25.58 mW (own check `power`) | 25.58 mW (+0.006%) | 29.22 mW, over release 1.3's 29.05 mW | 25.51 mW, over release 1.4's 25.04 mW |
| Idle standard-cell power | within 15% of the sustained run at TT | 4.5%, 1.14 mW | 4.5%, 1.14 mW | 4.2%, 1.22 mW | 4.6%, 1.17 mW |
| Scan shift through 16 chains | every chain passes | 16 chains, 9,008 flops (own check `scan`) | same | 16 chains, 9,008 flops | 16 chains, 9,008 flops |
| Control outputs after reset | never unknown | none unknown on RTL and both netlists (own check `xcheck`) | same | none unknown | none unknown |
| Column registers on their sites | within 1 um | 0.000 um (own check `columns`) | 0.000 um | 0.000 um | 0.000 um |
| Hold buffers | at most 1,000 | 1,410, of them 1,013 on inputs (`make layout-hold-report`) | 1,410 | 1,619, of them 648 on inputs | 1,296, of them 610 on inputs |
| Hold at the pins with ideal inputs | at least 0 at SS and FF (hand-off views) | -4.60 ps SS, +0.2 ps FF | -4.40 ps SS, +0.49 ps FF | +2.61 ps FF, +7.00 ps SS (`make grade-handoff`) | +2.33 ps FF, +2.70 ps SS (`make wide-handoff`) |
| Spare cells | about 1% of cells, within 15 um of every register | 480 in 48 groups, farthest register 14.2 um (`make layout-spares`) | 22 in use, 458 tied (`make eco-spares`) | 480 in 48 groups (`make layout-spares`) | 480 in 48 groups, farthest register 14.88 um |
| Power at TT, sustained run | reported | 76.0 mW, 51.4 mW of it in the macros (estimate) | 76.0 mW | 85.2 mW (estimate) | 76.0 mW (estimate) |
| Clock skew and insertion (clk, SS) | reported | 48.7 ps on timed pairs; insertion 161 to 306 ps | 48.6 ps | 62.7 ps on timed pairs; mean insertion 262 ps | 86.2 ps; mean insertion 298 ps |

The figures come from these runs, and `runs/signoff.csv` holds the recorded
rows of each configuration:

| Release | Record run | Repeated by release run |
| --- | --- | --- |
| 1.1 | signoff-07 on commit fb3cd01 | signoff-08 on commit 484b25d, exactly |
| 1.2 | signoff-09 on commit bde48f1 (rows `clid_eco1`) | signoff-10 on commit 0367138 |
| 1.3 | signoff-11 on commit 81e39f9, with the own checks and `make handoff` on the same layout, at a core clock of 0.800 ns | signoff-12 on commit 261c181, the grade's layout byte for byte |
| 1.4 | signoff-14 on commit 88dbdbc, with the own checks on the same layout | signoff-15 on commit 15eeb59, the derivative alone under the release bars, rebuilt from a clean checkout with an empty build folder to the same final DEF |
| 1.5, grade | signoff-21 on commit 1e7ff1b, with the own checks and `make grade-handoff` on the same layout, after the tree buffers that drive nothing were taken out (`runs/power-01-clock-tree.rst`); before it signoff-19 on commit 9ccac77 (signoff-18 on commit c6b118e failed on hold at FF by 0.53 ps) | not yet for signoff-21's layout: signoff-20 on commit 42b8b46 repeated signoff-19's layout byte for byte, and a release run of commit 45b4890 had not ended when these figures were written |
| 1.5, derivative | signoff-17 on commit c6b118e, with the own checks and `make wide-handoff` on the same layout | signoff-20 on commit 42b8b46, the derivative's layout byte for byte |
| all four | | signoff-16 on commit 45890f2: `make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder, SIGNOFF PASS on `clid`, `clid_eco1`, `clid_1250` and `clid_wide`, every own check passing on the four layouts, whose final DEFs equal those of signoff-08, signoff-09, signoff-11 and signoff-14; `make handoff` in the same checkout, and again on commit d865603 |
| all four, release 1.5 | | signoff-20 on commit 42b8b46: `make signoff SIGNOFF_ARGS=--release` from a clean checkout with an empty build folder, SIGNOFF PASS on `clid`, `clid_eco1`, `clid_1250` and `clid_wide`, every own check passing on the four layouts, whose final DEFs equal those of signoff-08, signoff-09, signoff-19 and signoff-17; `make handoff` in the same checkout |

Every release run rebuilt its commit from a clean checkout and gave SIGNOFF
PASS under the release bars. The grade's column holds the figures of its
record run signoff-21 and the derivative's those of signoff-17, which
signoff-20 repeated on the same layout. The grade's layout of signoff-19,
which signoff-20 repeated, and the figures of releases 1.3 and 1.4 are in
the release notes. The clock-tree slew of releases 1.1 and 1.2 is the own
check of commit d865603 on the layouts of signoff-16, and that of release 1.5
the own check on the record layouts. How each release was built
and signed off is described in the [release notes](doc/release.rst), one
section for each release.

## What is closed and what is open

Closed:

- the specification and the interface specification, with both revisions of
  the detector rule and the budgets of the grade
- the design review, with the review of revision 2, of the grade (rows 32
  to 42) and of the derivative (rows 43 to 54)
- the reference model, the RTL with one memory clear counter, and the
  testbench with twelve runs (locked since release 1.0)
- the constraints for modes `func` and `shift`
- the layout flow from floorplan to GDS, with scan in 16 chains, spare cells
  and the Vt recovery
- the release 1.2 patch (`eco/quiet_groups.patch`) and its metal-only ECO on
  the spares
- the 1.25 GHz grade `clid_1250`
- the landscape derivative `clid_wide`, signed off by its record run
  signoff-14 with every own check passing on the same layout
- the clock tree of release 1.5 on the grade and the derivative, with the
  plan, its review (rows 55 to 71) and the record runs signoff-21 and
  signoff-17, and every own check passing on both layouts: every clock-tree
  pin, the memories' included, at or under 60 ps at every corner and mode
- the own check `clock_slew` on every pin of the tree, with bad cases for a
  memory pin and a buffer output over the bar
- `make signoff SIGNOFF_ARGS=--release` over all four configurations from
  one clean checkout of commit 42b8b46 (signoff-20, 2 hours 52 minutes), with
  the grade's layout of signoff-19, and `make handoff` after it
- the recorded figures of each configuration (`runs/signoff.csv`)
- the hand-off views of releases 1.2 to 1.4, their read-back, the comparison
  of the grade's abstract with release 1.2's and the pin edges of the
  derivative's (`make handoff`)
- the integration notes

The items below stay open. The release notes give the figure and cause of
each, under Open items of its release. The misses of release 1.1's own
targets are also rows of `signoff/pending`, which `--release` does not count
as open.

- The grade's layout of signoff-21 has no completed release run yet. The
  release run of commit 45b4890 from a clean checkout had not ended when
  these figures were written. signoff-20 passed on the grade's earlier
  layout (signoff-19), which the same flow built without taking out the
  tree buffers that drive nothing.
- The grade places 1,619 hold buffers and the derivative 1,296
  (648 and 610 on inputs), against at most 1,000 and 400.
- The sustained standard-cell power is 29.22 mW on the grade and 25.51 mW
  on the derivative, over the releases' own 29.05 and 25.04 mW. The capture
  registers' clock buffers take 0.63 and 0.49 mW of it. Of the trial layouts
  (`runs/power-01-clock-tree.rst`), the grade's layout takes out the tree
  buffers that drive nothing (0.32 mW less). The best trials came to 29.08 mW
  on the grade, at 1.5 ps more setup, and 25.23 mW on the derivative, at
  3.9 ps of setup, still over.
- The derivative's hold at FF is +3.1 ps, 1.8 ps under release 1.4's +4.9 ps.
- DRC has drawn 99 of the 145 windows that hold the grade's column
  registers, spares, SLVT cells of the worst paths and changed clock cells
  (record run and seeds 1 to 3), and 111 of the derivative's 143 (seeds 1
  to 6), none with a judged marker (`make grade-drc-windows`, `make
  wide-drc-windows`).
- Release 1.1 places 1,410 hold buffers against 1,000, 1,013 of them on
  inputs against 400, and 45,194 cells without the spares against 44,500.
- With ideal inputs, hold at the pins is -4.4 ps at SS on release 1.2
  (`make handoff`, flat timing). In the flow's timing only `scan_in[15]`
  misses.
- Releases 1.1 and 1.2 keep their memory clock nets over the 60 ps bar, up
  to 122.3 ps at the memory pins and 162.2 ps at their buffers at SS
  (`signoff/pending` rows `clock_slew_clid` and `clock_slew_clid_eco1`).
  Their base layers are frozen, and no spare cell is strong enough to bring
  them in.
- DRC has checked 168 of the die's 234 windows on release 1.1 and the 35
  windows of the ECO's changes on release 1.2. The windows over the SRAMs are
  never drawn.
- The macros' Liberty views are typical only, so paths through them, the
  macro power and the static drop are estimates.
- Sign-off's `equiv` check passes on every configuration, but notes that
  about 630 of its 28,422 compare points (`cov.pair_imag[0][10]` and kin)
  rest on 20,000 random cycles rather than a proof (signoff-20). The
  project's own proofs (`make equivalence`, `make equivalence-placed`)
  cover release 1.1's synthesized and placed netlists only.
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
| `make check` | the tests: model self-test, bench with coverage and mutants, synthesis, equivalence, placement, the floorplan check, the early sign-off check, the patched bench of release 1.2 (`make eco-bench`), for the grade the lock check and the early sign-off check of its placement (`make grade-lock grade-early`), and for the derivative the lock check, the early sign-off check, the floorplan check and the pin edges of its placement (`make wide-lock wide-early wide-check wide-pin-sides`), three at a time; CI runs it |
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
configurations in signoff-20, and then `make handoff`, which took 19
minutes more. `build/` is best a link to a folder outside the checkout. Every stage reruns only when the content of its
inputs changes.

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
