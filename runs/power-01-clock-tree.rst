Sustained power of the release 1.5 clock tree
=============================================

Release 1.5's record layouts missed each release's own figure for the
sustained standard-cell power at TT: the grade read 29.54 mW against
29.05 mW (signoff-19's layout), and the derivative 25.51 mW against
25.04 mW (signoff-17's). This record splits the clock tree's share by part,
and gives each attempt to bring the figure in, failed ones too. The grade
takes attempt B, with its own record run signoff-21; the figures still miss.

Every power figure below is the own check's ``power`` run on that layout's
final stage (``sustained`` and ``idle`` testbench runs, SPEF of the stage),
with ``OWN_POWER_CELLS=1`` for the table of every cell, which
``scripts/clock_power.py`` splits by part of the tree. The layouts of
releases 1.3 and 1.4 are those of signoff-16.

Where the clock's power goes
----------------------------

``clock_power.py`` on the sustained run, in mW (the switching figure of a
net belongs to the cell that drives it; the parts add up to the timer's clock
group, on release 1.4 within 0.003 mW):

=================================  ==============  ==============  ==============  ==============
Part of the tree                   Grade 1.3       Grade 1.5       Derivative 1.4  Derivative 1.5
=================================  ==============  ==============  ==============  ==============
Clock gates (976)                  1.864           1.882           1.710           1.678
Tree builder's buffers             4.954           4.790           4.192           4.246
Capture buffers (28)               none            0.635           none            0.492
Memory buffers (8)                 0.156           0.201           0.146           0.182
Port and unit buffers              0.044           0.055           0.034           0.058
Clock tree in all                  7.018           7.563           6.086           6.657
Tree buffers that drive nothing    4, 0.025        17, 0.118       1, 0.002        12, 0.056
=================================  ==============  ==============  ==============  ==============

* The capture buffers cost 0.635 and 0.492 mW. About a third of it is their
  own internal power (0.207 and 0.150 mW; 22 of the grade's are BUFx12f).
  The rest is the switching of the capture gates' clock pins and wires, which
  the tree's leaf buffers drove before.
* The tree builder's buffers, with the capture gates' pins no longer on
  their nets, still draw about as much as before: the tree built to 40 ps in
  place of 50 has more stages, and the capture buffers' inputs hang on it.
* When the tree step hangs a gate or a group of capture gates on a buffer of
  its own, the leaf buffer that drove them can be left with no load, and it
  still switches with the clock: 17 such buffers on the grade (one BUFx24,
  one BUFx16f, eleven BUFx12f) and 12 on the derivative.

Attempts
--------

Each layout starts from the release layout's placed database (layout 6 of
``clock-02-grade`` and layout 5 of ``clock-02-wide``) and reruns the tree and
every later stage, with the settings named::

    make grade-layout GRADE_DIR=FOLDER CLOCK_TREE_PRUNE=1 POWER_RECOVERY=100 POWER_RECOVERY_MARGIN=5
    make wide-layout WIDE_DIR=FOLDER CLOCK_TREE_PRUNE=1

Power is in mW, hold buffers are the flow's count on the final layout, and
setup and hold are sign-off's (``signoff run --only slack``) where it ran,
else the flow's worst setup at SS in brackets.

Grade, against 29.05 mW:

=====================================  ========  =====  ======  =====  ===============  =========  =========
Layout                                 Power     Clock  Seq.    Logic  Hold buffers     Setup SS   Hold
                                                                       (inputs)
=====================================  ========  =====  ======  =====  ===============  =========  =========
Release 1.5 (signoff-19)               29.54     7.56   12.82   9.16   1,592 (812)      +25.4      +1.9
A: power recovery at global route      29.31     7.55   12.69   9.06   1,589 (812)      (+13.0)    not run
B: tree buffers with no load out       29.22     7.39   12.79   9.04   1,619 (648)      +22.2      +2.8
C: as B, tree built to 45 ps           29.56     7.49   12.70   9.38   2,014 (1,137)    (+28.1)    not run
D: as B, with A                        29.08     7.38   12.73   8.97   1,626 (646)      +20.7      +1.9
E: as D, capture buffers BUFx8 only    29.22     7.35   12.73   9.15   1,920 (804)      +20.2      -0.3
=====================================  ========  =====  ======  =====  ===============  =========  =========

Derivative, against 25.04 mW:

=====================================  ========  =====  ======  =====  ===============  =========  =========
Layout                                 Power     Clock  Seq.    Logic  Hold buffers     Setup SS   Hold
                                                                       (inputs)
=====================================  ========  =====  ======  =====  ===============  =========  =========
Release 1.5 (signoff-17)               25.51     6.66   11.42   7.43   1,296 (610)      +36.8      +3.1
A: power recovery at global route      25.51     6.66   11.43   7.42   1,282 (594)      not run    not run
B: tree buffers with no load out       25.23     6.57   11.32   7.34   1,213 (611)      +32.9      +3.5
C: as B, tree built to 45 ps           25.31     6.45   11.31   7.55   1,790 (487)      not run    not run
=====================================  ========  =====  ======  =====  ===============  =========  =========

* **A, power recovery** (``POWER_RECOVERY=100``, ``POWER_RECOVERY_MARGIN=5``):
  after the global route's setup repair, the repair gives the spare slack of
  every path for power down to 5 ps on the flow's timing. On the grade it
  changed 6,577 cells (1,431 smaller, 4,834 to LVT, 312 larger) and took
  0.22 mW off, but the flow's worst setup at SS fell from +21.2 to +13.0 ps.
  On the derivative its sizing step was taken back as a whole (the repair
  marks such a step with x), after it lowered the repair's worst slack from
  39.3 to 31.6 ps, and only 217 cones of logic were rebuilt: no gain.
* **B, pruning** (``CLOCK_TREE_PRUNE=1``): after the hanging, the tree step
  takes out every tree buffer that drives nothing, from the leaves up (19 on
  the grade, 14 on the derivative). It takes 0.32 and 0.28 mW off. The
  derivative also placed 83 fewer hold buffers and kept hold at +3.5 ps,
  but its worst setup at SS fell from +36.8 to +32.9 ps, 0.6 ps under release
  1.4's +33.5 ps. The grade's worst setup is still ``s_harq_tvalid`` into
  the enable of ``llr.u_harq_port_gate``, at +22.2 ps against +25.4 ps.
* **C, a tree built to 45 ps** (``CTS_MAX_SLEW=45`` with B): fewer tree
  buffers save 0.1 mW of clock on the derivative, but the branches arrive
  further apart, and the hold buffers grow to 1,790 and 2,014. Their logic
  power outweighs the saving on both layouts.
* **D, pruning and power recovery** on the grade: 29.08 mW, 0.03 mW over.
  Sign-off reads setup at SS at +20.7 ps, 4.7 ps less than the release
  layout, on ``detect.low_square[0][10]`` to ``detect.square[0][26]``, a path
  whose cells the recovery made smaller (+21.3 ps on the HARQ port gate's
  enable). Hold at FF is +1.9 ps, as in the release layout.
* **E** adds ``CAPTURE_CLOCK_BUFFERS=BUFx8_ASAP7_75t_L`` to D, since 22 of
  the grade's 28 capture buffers were BUFx12f, whose internal power is about
  1.5 times a BUFx8's, and the hang still ranks a choice that misses 50 ps at
  SS below every other. The clock's share fell by 0.03 mW, but the capture
  registers were clocked later, 1,920 hold buffers were placed (617 of them
  on clock-gated logic against 339), and the logic's power rose by 0.18 mW.
  Sign-off read hold at FF at -0.3 ps, on ``s_llr_tdata[167]`` into
  ``llr.llr_port_data[167]``, so E fails.

What limits the figure
----------------------

Both layouts stay over their release's figure in every attempt. The best are
D on the grade, 0.03 mW over at the cost of 4.7 ps of setup, and B on the
derivative, 0.19 mW over. The revised tree costs 0.55 mW on the grade and 0.57 mW on the
derivative, of which the capture buffers take 0.64 and 0.49 mW. Those
buffers clock the capture registers ahead of the port registers, which the
hold-buffer target needs (``clock-02-grade``, ``clock-02-wide``). The
savings left on the tree itself are the 0.1 to 0.3 mW of the unloaded
buffers and the spare setup slack of the logic, the latter at the cost of
setup margin.

B is the better database on both layouts apart from setup. On the grade it
saves 0.32 mW, keeps hold at FF at +2.8 ps (over release 1.3's +2.7 ps, where
signoff-19's layout has +1.9) and pads 164 fewer inputs, for 3.2 ps of setup
(+22.2 ps against release 1.3's +4.0). On the derivative it saves 0.28 mW and
83 hold buffers, but its setup at SS of +32.9 ps is 0.6 ps under release
1.4's +33.5 ps, so the derivative keeps the layout of signoff-17.

The grade's layout
------------------

The grade takes B (``CLOCK_TREE_PRUNE=1`` in its settings, commit 1e7ff1b).
``make grade-layout`` rebuilt it from the placed database in the working
build, and every stage's DEF equals trial B's (final DEF ``c79b3108``). Its
record run signoff-21 (commit 1e7ff1b, ``make signoff-grade
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, 02:09 to 02:43 UTC) gave SIGNOFF PASS
with 28 checks and wrote the grade's rows of ``runs/signoff.csv``, and every
own check passed on the same layout. The lines below are from
``runs/excerpts/signoff-21-grade.txt``::

    SIGNOFF PASS clid_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS: 0.022167 ns (at least 0), s_harq_tvalid to llr.u_harq_port_gate.gate/ENA
    slack hold/func/FF: 0.002821 ns (at least 0), s_llr_tdata[191] to llr.llr_port_data[191]$_DFFE_PP_/D
    clocks port_skew/func/SS/clk: 0.025845 ns (at most 0.04), quant.port_tag[4]$_DFF_P_/CLK at 0.2363, mean 0.2622; 0 of 1076 port registers over

=========================================  ===============================  ===============================
Figure                                     signoff-19                       signoff-21
=========================================  ===============================  ===============================
Worst clock-tree pin, SS, TT, FF (own)     56.2, 45.3, 44.0 ps              56.9, 52.5, 51.2 ps
Worst memory clock pin, SS (own)           36.8 ps                          36.9 ps
Hold buffers (inputs)                      1,592 (812)                      1,619 (648)
Hold at the pins with ideal inputs         +4.75 ps SS, +1.77 ps FF         +7.00 ps SS, +2.61 ps FF
Setup at SS, hold at FF (sign-off)         +25.4 ps, +1.9 ps                +22.2 ps, +2.8 ps
Fmax at SS                                 1.291 GHz                        1.286 GHz
Standard-cell power, sustained at TT       29.54 mW, 7.56 mW of clock       29.22 mW, 7.39 mW of clock
Idle against sustained                     4.3%                             4.2%
Port registers from the mean at SS         28.0 ps                          25.8 ps (bound 40.0 ps)
Static IR drop, VDD                        2.07%                            2.02%
SLVT cells                                 5.5%                             5.6%
Placed cells                               47,176                           47,118
=========================================  ===============================  ===============================

The tree's worst pin at TT and FF is now ``clkbuf_leaf_2__10019_/A``, whose
slew barely changes from corner to corner (52.5 ps at TT, 51.2 ps at FF), as
on a net that its wire rather than its driver slows; it stays under the
60 ps bar with 7.5 ps to spare. ``make grade-handoff`` wrote and read back
the views, and ``scripts/compare_lef.py`` finds the abstract equal to
release 1.3's in SIZE and all 1,238 pin shapes.

DRC drew 99 of the 145 windows that hold column registers, spare cells, SLVT
cells of the worst paths or clock cells that the tree step hung or sized, with
the record run's draw and seeds 1 to 3 (``make grade-drc-windows
GRADE_DRC_SEEDS="1 2 3"``), 121 of the die's 234 in all, none with a judged
marker. Never drawn: (0,8) (0,10) (1,1) (1,3) (1,4) (1,6) (1,7) (1,9) (1,10)
(1,14) (1,16) (1,17) (2,12) (2,13) (3,2) (3,3) (3,4) (4,3) (4,14) (5,0) (5,2)
(5,5) (5,10) (7,0) (8,0) (8,12) (9,1) (9,5) (9,7) (9,11) (9,12) (10,9) (11,6)
(11,8) (11,9) (11,10) (11,11) (11,13) (11,14) (11,15) (11,16) (11,17) (12,4)
(12,6) (12,12) (12,13).

The release run signoff-20 (commit 42b8b46) passed on signoff-19's layout. A
release run of commit 45b4890, with this layout, was started from a clean
checkout and had not ended when this record was written.

Not run on the other trial layouts: the full sign-off, the own checks other
than ``power``, DRC and the hand-off. The flow's code for A and B is off by
default, and only the grade's settings turn B on (commit 1e7ff1b). Before
that, on commit f512bda, ``make grade-layout`` and ``make
wide-layout`` rebuilt both release layouts from their placements, and every
stage's DEF equals that of layout 6 of ``clock-02-grade`` and layout 5 of
``clock-02-wide``.
