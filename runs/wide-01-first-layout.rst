Derivative clid_wide: first layouts in the landscape outline
============================================================

The derivative is release 1.2's patched RTL, synthesized at 888.8 ps (the
netlist that ``make eco-synth`` writes, 39,792 cells), laid out anew by
``make wide-layout`` into ``build/clid_wide/``. The flow is release 1.1's,
with four settings of its own: the landscape outline
(``FLOORPLAN_OUTLINE``), the baseline macros at half the core width
(``BASELINE_CENTER``), 48 spare groups (``SPARE_GROUPS``) and an SLVT
ceiling of 28% in the final check. The constraints are release 1.1's. The
RTL was not changed.

Five layouts were built. The first three taught the floorplan and the spare
groups, the fourth met every target of the flow's own checks, and the fifth
mended the one item that sign-off failed on the fourth.

Floorplan
---------

The first floorplan run stopped in the grid check. Its baseline pair stood
over the west hold-buffer pair, and the two macro grids hid the mesh's M8
straps from the M9 straps between them, so those straps fed no macro. With
the baseline pair midway between the hold-buffer pairs, one hold-buffer
macro of a pair still lost the M9 straps of one net. Eight trial floorplans,
which shifted both pairs by -3.24 to +4.32 um, showed that this happens when
the pair's west macro starts 0.8 to 1.5 um (modulo 2.16 um) past an M9 strap.
The floorplan now shifts each pair so that this offset is 0.39 um.

Layouts
-------

=======  ========================================  ==========  ==========  ========================================
Layout   Outline and spares                        Setup SS    Hold FF     Result
                                                   (ps)        (ps)
=======  ========================================  ==========  ==========  ========================================
1        core 174.96 x 124.2 um (51.5%), spare     +33.0       +6.04       spare check fails: 44 groups, a register
         places on macros dropped                                          21.97 um from the nearest group
2        core 174.096 x 123.66 um (52.0%), places  +33.0       +6.05       spare check fails: a register under the
         on macros moved beside them                                       east hold-buffer pair 19.47 um away
3        as 2, moved west or east, farthest from   +33.0       +6.05       spare check fails: 16.61 um
         other groups first
4        as 2, groups added at the free sites      +33.0       +6.13       every flow check passes
         farthest from every group
=======  ========================================  ==========  ==========  ========================================

The first outline rounded the core height up, to 124.2 um. A review of the
plan showed that rounding down to 123.66 um comes nearer 52%, and the
floorplan now takes whichever of the two does. The spare grid of 9 by 6
places loses ten of them to macros. Registers placed in the four rows
beside and under the hold-buffer pairs were then out of reach. Only the
fourth scheme, which adds the groups at the free sites farthest from every
group, brought every register within 15 um. Two of its groups stand in the
rows under the hold-buffer pairs and two beside them:

::

    44 of 54 group places clear of the macros, 19.34 x 20.61 um apart
    group added at 126.90 1.22 um, the free site farthest from every group (21.78 um)
    group added at 49.14 1.22 um, the free site farthest from every group (21.59 um)
    group added at 42.66 21.73 um, the free site farthest from every group (16.22 um)
    group added at 134.46 21.73 um, the free site farthest from every group (15.56 um)
    every free site within 14.92 um of a group

Timing through the flow
-----------------------

Worst slack of mode ``func`` in the fourth layout, in ps, from the flow's
reports:

========================================  ===========  ===========
Stage                                     Setup, SS    Hold, FF
========================================  ===========  ===========
Placement (``5_placed``, ideal clocks)    +19.6        -8.0
Clock tree and repair (``6_cts``)         +26.4        +5.0
Global route and repair (``7_groute``)    +25.6        -16.2
Detailed route (``8_route``)              +35.1        -7.2
ECO on the routed database (``11_eco``)   +35.1        +6.1
Final, after Vt recovery                  +33.0        +6.1
========================================  ===========  ===========

Global routing ended with 24 tracks over the adjusted capacity on 24 gcell
edges and none short of tracks. The tightest area, at (117.4, 23.9) um
beside the east hold-buffer pair, was 98% full, and detailed routing left no
violation. The Vt recovery swapped 4,095 of 5,127 SLVT cells to LVT, which
left 1,610 SLVT cells (3.5%) and cut the cells' leakage at TT from 0.0959 to
0.0731 mW.

The worst setup paths at the end are register paths inside the covariance
unit and the detector, at +33.0 ps, which is the floor of the Vt recovery.
No port path is among them. On the 602 worst setup paths
(``reports/final_slvt_paths.tsv``), 899 of the 3,320 cells are SLVT (27.1%).
The paths that need SLVT end in the detector (68 paths, about half of their
cells SLVT), the covariance unit (57, about 40%) and the quantizer (37, about
30%). The register file and the crossings, whose paths also count among the
602, have none.

Clock-pin slew
--------------

Sign-off reads the clock-pin slew at TT, 34.0 ps in both modes (signoff-14).
At the other corners the flow's timing of the final layout reads it at the
clock pins of the 10,034 registers and clock gates: 51.9 ps at SS
(``llr.weight_entry_tag[6][0]``) and 33.0 ps at FF (``clockgate$_42``), the
same in modes ``func`` and ``shift``. All are under the 60 ps of the bar.
The clock pins of the hold-buffer macros, which the bar leaves out, read 122
ps at SS.

Hold buffers
------------

The layout places 2,398 hold buffers, against 1,410 in release 1.1 and
1,696 in the grade: 569 on input ports, 104 on scan paths and 1,725 on
register paths. Of the register paths, 1,420 end at the LLR stream's skid
registers (``llr.llr_skid_data0`` and ``1``) and at the HARQ data registers
(``llr.harq_data0`` and ``1``), which take the data from the port registers.
The port gates are clocked ahead of the mean, and the registers that follow
them hang on the LLR unit's gates. At FF, ``llr.llr_port_data[100]`` is
clocked at 158.1 ps and ``llr.llr_skid_data1[100]``, which takes its data,
at 208.3 ps (final layout, flow timing), so each of these short paths needs
about 50 ps of padding. Release 1.1 padded the same paths with 211 buffers.
The input ports need 444 buffers fewer than in release 1.1.

Port register leads
-------------------

The record run signoff-13 (``signoff run signoff/clid_wide.toml --record`` on
commit 1854137, the fourth layout) failed one item of ``clocks``, with every
other check passing::

    fail port_skew/func/SS/clk 0.044631 ns (at most 0.04444), llr.llr_ready$_DFF_P_/CLK at 0.2594, mean 0.304; 1 of 1076 port registers over
    SIGNOFF FAIL clid_wide (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``llr.llr_ready`` drives ``s_llr_tready``. It is ungated and hangs alone on a
leaf buffer of the trunk, while the mean at SS (304 ps) counts the gated
registers, whose clock comes later through two levels of clock gates. The
routed ECO now finds the port registers of ``clk`` whose clock leads the mean
at SS by more than the bound less 5 ps (39.4 ps), and clocks each through a
buffer of its own (``PORT_BUFFER``). In the fifth layout it found two:

::

    11_eco: port register llr.harq_ready$_DFF_P_ leads the mean by 45.7 ps at func_slow, over 39.4 ps
    11_eco: port register llr.llr_ready$_DFF_P_ leads the mean by 46.0 ps at func_slow, over 39.4 ps
    11_eco: 1049 port registers of clk, 0 leading by more than 39.4 ps

The last line is release 1.1's ECO stage, run again with the new step. Its
DEF, and the grade's (bound 35.0 ps), came out byte for byte as before. The
fifth layout keeps the fourth's flow figures: setup +33.0 ps at SS, hold
+6.13 ps at FF, 1,608 SLVT cells and 2,398 hold buffers.

DRC windows
-----------

The column registers, the 576 spare and tie cells and the SLVT cells of the
602 worst setup paths lie in 135 of the die's 234 DRC windows (18 by 13, each
9.79 by 9.68 um). The default draw of signoff-14 checked 36 of them. Seeds 1
to 6 (``make wide-drc-windows WIDE_DRC_SEEDS="1 2 3 4 5 6"``, each run with
``--only drc --seed N``) brought that to 105, and seeds 7 and 8 to 110,
with 142 windows in all and no judged marker in any run. Seeds 9 and 10,
run later on the same layout, added window (6,0), for 111 of the 135 and 146
windows in all, again with no judged marker::

    drc_windows: 146 of 234 windows checked by 11 runs
    drc_windows: FAIL 24 needed windows not covered: (1,1) (1,5) (1,7) (1,9) (1,11) (3,11) (4,0) (7,7) (7,9) (10,5) (10,7) (10,9) (10,11) (12,0) (13,12) (14,10) (14,11) (15,7) (15,10) (16,2) (16,3) (16,8) (16,9) (16,11)

A seed cannot be aimed at given windows.

Not done
--------

A lower lead for the LLR and HARQ port gates, which would trade input
padding for the padding of these register paths, was not tried.
