Release 1.2: quiet groups by a metal-only ECO
=============================================

Revision 2 of the detector rule takes a quiet group (trace 0) as clean and
leaves its baseline entry as it is. It was built as a metal-only ECO of the
release 1.1 layout. ``make eco-rewire`` loads the final database that
``make`` rebuilds for release 1.1, finds the nets by query, takes the nearest
free spare cells, rewires them and one tie cell, and routes the changed nets
globally. ``make eco-route`` routes them in detail. No cell was added,
removed, moved or resized, and no spare flip-flop was used.

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit
0367138 with an empty build folder (signoff-10) rebuilt release 1.1, whose
final DEF equals signoff-08's, and gave SIGNOFF PASS on ``clid`` (29 checks
passing). It then built the ECO, whose final DEF equals signoff-09's, and
gave SIGNOFF PASS on ``clid_eco1`` under the release bars: 31 checks passing,
``record`` holding all 23 items and ``faults`` catching the planted revision
1 rule. Every own check passed on both layouts, and every sign-off figure of
the ECO equals signoff-09's. ``make handoff`` then wrote release 1.2's views
from the ECO layout and read each back, and its SDC read-back rejected the
new bad view, a reset synchronizer flip-flop with its clock tied low.
Excerpts are in ``runs/excerpts/signoff-10-*``.

The record run signoff-09 was ``make signoff-eco SIGNOFF_ARGS=--record`` on
commit bde48f1, on the release 1.1 layout as that commit rebuilds it, whose
final DEF equals signoff-08's byte for byte. It gave SIGNOFF PASS with 30
checks passing and the four others not applicable, and every own check passed
on the ECO layout. Its figures are the rows ``clid_eco1`` of
``runs/signoff.csv`` (commit 0367138).

The change
----------

The RTL of revision 2 (``eco/quiet_groups.patch``) adds one term: a group is
quiet when the 18-bit trace register is 0, and a quiet group neither sets
``decision_flagged`` nor enables the write-back. In the netlist both take
phase 7 of the evaluation from ``detect.phase[7]``: its inverted output
reaches the flag through an OR5, and the inverter after it enables the
write-back through an AO33. The ECO gates that signal with the trace:

* a tree of 17 NAND2 and NOR2 spares reduces the 18 trace bits to one signal
  that is high when the trace is not 0. The trace registers have only an
  inverted output, so bits 8 to 15 are taken after the inverters that they
  already feed and the tree mixes both gates. Case analysis in the script
  shows the signal low on a zero trace and high on each bit alone;
* a NAND2 of phase 7 and that signal replaces the OR5's input, and an
  inverter after it replaces the AO33's input.

``VERSION[7:0]`` changes from 1 to 2. Synthesis had folded the revision into
the read multiplexer, so the script finds the decode of word 1 and the read
qualifier by case analysis over the address and access registers. It ties
the decode's pin in bit 0's cone (an OA211 input) to a spare tie-high cell,
and ORs a qualified VERSION read into bit 1 before its port buffer with two
NOR2 and an inverter. Case analysis reads revision 1 before the edits and
revision 2 after them.

Spare cells used
----------------

Distance is from the spare to the middle of the drivers of its inputs.

=====================  ======  ===========  ===================
Spare                  Group   Distance um  Drives
=====================  ======  ===========  ===================
spare_28_nand2x1_1     28      5.9          eco_quiet_1
spare_23_nand2x1_1     23      5.6          eco_quiet_2
spare_23_nand2x1_2     23      5.9          eco_quiet_3
spare_24_nand2x1_2     24      15.8         eco_quiet_4
spare_28_nand2x1_2     28      13.6         eco_quiet_5
spare_23_nor2x1_2      23      5.6          eco_quiet_6
spare_28_nor2x1_2      28      9.0          eco_quiet_7
spare_28_nor2x1_1      28      5.4          eco_quiet_8
spare_23_nor2x1_1      23      12.1         eco_quiet_9
spare_24_nand2x1_1     24      22.7         eco_quiet_10
spare_27_nand2x1_2     27      22.4         eco_quiet_11
spare_29_nor2x1_2      29      22.0         eco_quiet_12
spare_24_nor2x1_2      24      10.1         eco_quiet_13
spare_29_nand2x1_1     29      10.4         eco_quiet_14
spare_22_nor2x1_2      22      22.4         eco_quiet_15
spare_29_nor2x1_1      29      10.6         eco_quiet_16
spare_29_nand2x1_2     29      23.0         eco_quiet_17 (trace not 0)
spare_40_nand2x1_1     40      10.6         eco_quiet_phase_n
spare_39_invx1_1       39      9.3          eco_quiet_phase
spare_43_tiehi         43      8.3          ``_42725_/C`` (VERSION bit 0)
spare_43_nor2x1_1      43      9.5          eco_version_read
spare_43_nor2x1_2      43      9.6          eco_version_bit1_n
spare_43_invx1_2       43      9.6          eco_version_bit1
=====================  ======  ===========  ===================

That is 22 spare cells (10 NAND2, 10 NOR2, 2 INV) and one tie cell in nine
of the 48 groups. ``make eco-spares`` finds those 22 in use and the other 458
spares tied with their outputs open, and fails on a used list that leaves one
out and names a free one.

Nets and the frozen check
-------------------------

The script changed the pins of 55 nets: 22 new ones, the 18 trace outputs
and inverter outputs that feed the tree, phase 7 and its inverse, the VERSION
decode, the read qualifier, the old bit 1 data, the tie-high net that took
the OA211 input, and the nine tie-low nets whose spares left them. The router also moved one untouched net,
``_09483_`` (a baseline memory read bit), by a jog on M6 and M7 around a new
crossing. Detailed routing left no violation and took under a minute.

::

    PASS  frozen       14 of 14 items passed, 237 s
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=56

The layout has no metal fill, only filler cells, which belong to the base
layers and stay in place, so there was no fill to redo.

New paths
---------

``make eco-paths`` times every rerouted net on the flow's extraction. The
paths through the new gates, worst of each scene, in ps:

=====================  ========  ==========  ==========  ==========  ==========
Net                    Length    Setup SS    Hold SS     Setup FF    Hold FF
=====================  ========  ==========  ==========  ==========  ==========
eco_quiet_15           61.5 um   +215.2      +320.8      +538.1      +156.5
eco_quiet_17           40.1 um   +215.2      +196.6      +538.1      +96.8
eco_quiet_phase_n      28.4 um   +215.2      +167.0      +538.1      +81.7
eco_quiet_phase        10.9 um   +241.3      +180.8      +552.7      +87.4
eco_version_bit1       12.2 um   see below
=====================  ========  ==========  ==========  ==========  ==========

The quiet tree is five levels deep and meets setup at SS with 215 ps, because
the trace register holds still from phase 1 to phase 7. Mode ``shift``
times the same paths against 5 ns. The worst path through any rerouted net
is an old one: setup +127.6 ps at SS through the trace bit 0 output, and hold
+10.6 ps at FF through the inverted phase 7, which lost its OR5 load. The
VERSION paths are timed against ``hclk``, with at least 933 ps of setup at
SS and 66 ps of hold at FF in ``func``. The full table
is ``build/clid_eco1/layout/reports/eco_paths.txt``.

Release 1.1 against 1.2
-----------------------

Every figure is sign-off's, from signoff-08 and signoff-09, except power
and the SLVT and gating shares (own checks) and the hold buffers
(``make layout-hold-report`` and ``make eco-reports``).

=======================================  =====================  =====================
Figure                                   Release 1.1            Release 1.2
=======================================  =====================  =====================
Setup ``func`` SS / TT / FF              +33.0 / +145 / +206    +33.0 / +146 / +208
Setup ``shift`` SS / FF                  +3.112 / +3.497 ns     +3.112 / +3.499 ns
Hold, both modes, SS / TT / FF           +12.3 / +9.7 / +4.86   +12.4 / +9.7 / +4.86
Clock skew, port registers at SS         48.7 ps, 33.8 ps       48.6 ps, 33.6 ps
Standard-cell power, sustained at TT     25.58 mW               25.58 mW (+0.002 mW)
Idle power share                         4.5%                   4.5%
Total power at TT (macros estimated)     76.000 mW              76.001 mW
Static IR drop on VDD                    1.81%                  1.81%
SLVT share, gated flops                  2.5%, 95.1%            2.5%, 95.1%
Placed cells, cell area                  45,770, 7,007 um2      45,770, 7,007 um2
Wire length                              342,765 um             343,418 um (+0.19%)
Vias                                     435,110                435,476
Hold buffers                             1,410                  1,410
Clock-pin slew at TT                     34 ps                  34 ps
=======================================  =====================  =====================

The worst slacks of every mode and corner moved by at most 2.0 ps (setup at
FF, +1.96 ps), and none of the worst paths passes the ECO's nets. Sign-off
reads every other figure of release 1.1 unchanged: the bench figures,
coverage (99.4% lines, 97.4% branches), mutants (30 of 30, 20 of 20), the
outline, DRC, LVS and the router's violations.

Tests
-----

The twelve runs of the patched bench pass on the patched RTL and on both
netlists (``gatesim``, 24 of 24). The quiet groups and the review's cases run
inside ``+test=config``. ``make eco-quiet-runs`` runs it in four states on
release 1.1 and 1.2::

    eco-quiet-runs: +test=config on rtl_1.1, which must fail
    299.120 ns ERROR register 004 reads 00000a01, expected 00000002 (mask ffff00ff)
    5026.524 ns ERROR LLR beat 338 tag 040 weight 7: lane 0 is 23, expected 62 (LLR 7f, old LLR f3)
    eco-quiet-runs: +test=config on netlist_1.1, which must fail
    299.120 ns ERROR register 004 reads 00000a01, expected 00000002 (mask ffff00ff)
    5026.524 ns ERROR LLR beat 338 tag 040 weight 7: lane 0 is 23, expected 62 (LLR 7f, old LLR f3)
    eco-quiet-runs: +test=config on rtl_1.2, which must pass
    BENCH PASS
    eco-quiet-runs: +test=config on netlist_1.2, which must pass
    BENCH PASS

The fault ``revision1_rule`` drops the quiet gate from the patched RTL and
keeps VERSION at 2. Sign-off caught it in the bench::

    caught by bench:run/test=config: BENCH FAIL: 20 errors, after: 5026.524 ns
    ERROR LLR beat 338 tag 040 weight 7: lane 0 is 23, expected 62

Equivalence passed against the resynthesized patched RTL (``equiv``, 6 of 6)
and against the patched RTL (``rtl``, 7 of 7).

DRC windows
-----------

The changed wires and the spares used lie in 35 of the die's 234 DRC
windows. The default draw of signoff-09, which signoff-10 repeated window for
window, holds 13 of them. Five more draws,
``signoff run signoff/clid_eco1.toml --only drc --seed N`` on the ECO layout
(the GDS of signoff-09, whose shapes equal signoff-10's and which differs
only in the dates that the GDS writer stamps), hold the rest. Every draw
passed with no marker.

======  =======================  ==========================
Seed    Windows of the 35 added  Windows of the 35 covered
======  =======================  ==========================
none    13                       13
60      12                       25
55      3                        28
2       1                        29
19      3                        32
1       3                        35
======  =======================  ==========================

A window is placed on the grid of 13 by 18 windows by the middle of the
extents of its clipped layers. The seeds were chosen from draws of the same
die taken in release 1.1's work, and their windows were then read from the
runs themselves.

What failed or went unchecked
-----------------------------

* The first ECO sign-off configuration named the allowed layers under
  ``[frozen] layers``, which lists the layers that must not change, and
  failed on every layer; it now holds V0 and V7 to Pad.
* A thirteenth bench run for the quiet groups failed the design check, which
  allows twelve, so the groups moved into ``+test=config``.
* The first ECO report rule called the release flow's report targets with
  the ECO's folder as ``LAYOUT_DIR``. That made ``make`` copy the ECO's final
  database over the ECO's start before it stopped. The start is now copied
  from the release folder under a name of its own, and the reports of the
  ECO layout run directly.
* With ideal inputs, flat timing of the hand-off views reads the worst
  hold at -4.40 ps at SS and +0.49 ps at FF, against -4.60 and +0.23 ps on
  release 1.1. That open item of release 1.1 stands.
* A quiet group on an unlearned entry writes nothing under revision 2 and a
  trace-0 entry under revision 1, and the ports can't tell the two apart.
