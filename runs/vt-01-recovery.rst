Vt recovery after the ECO
=========================

The layout flow gained a stage ``12_vt`` between the ECO and the final
database. It swaps SLVT cells to their LVT twins and then LVT cells to their
RVT twins, in groups, the cells with the most setup slack first, and takes a
group back when a scene loses setup under the 30 ps margin, hold under the
ECO's 6 ps, or a slew or load limit. RVT is now read by every stage but
barred from every repair before ``12_vt``. The run rebuilt the layout of
release 1.0 from the floorplan with ``NUM_CORES=4 ROUTE_CORES=4``, because
``flow/config.mk`` is part of every stage's sum and the release had been
routed with eight threads.

The rebuilt ECO stage differs from the release. Its worst setup at SS is
+29.05 ps in the flow's timing against +40.2 ps in release 1.0, so the stage
starts with one end 0.95 ps under its margin, which it may not make worse.
The placement already differs from the release's: a clean export of commit
6bf80df rebuilt 1_floorplan to 3_place byte for byte equal to the release,
while this flow, with RVT read and barred, gave 45,519 cells at 3_place
against 45,346. Reading RVT therefore changes the timing-driven placement,
even though no RVT cell reaches any stage before ``12_vt``.

First attempt
-------------

The first run took the pin property ``is_clock`` as the test for a clock
net. It is false on the tree's buffers, so 160 of the 384 tree buffers
became RVT, and so did the buffers of the scan enable tree. The stage's
incremental timing did not follow the tree's new delays: it reported
+29.29 ps setup and +6.01 ps hold at FF, while the same database loaded
afresh gave +23.23 ps and +3.00 ps. Sign-off on that layout::

    FAIL  electrical   11 of 13 items passed, 372 s
            fail slew/func/SS: 62 pins over; worst cov.pair_imag[5][16]$_DFFE_PP_/SE 0.4472 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 372 s
    figures: period_ns=0.8888 setup_slack_ns=0.028213 hold_slack_ns=0.003329

The flow's timer finds no slew violation there, because the scan enable is
held constant by case analysis in both modes. The stage now counts a pin as
clocked where the property ``clocks`` is set, leaves out every cell with a
pin held constant, checks the slew and load limits with each group, and
reads the parasitics again before its final figures and checks, so that
they come from a full update.

Result
------

==============================  ===================  ===================
Figure                          11_eco (rebuilt)     12_vt and final
==============================  ===================  ===================
SLVT cells                      4,976 (10.8%)        1,512 (3.3%)
LVT cells                       41,132 (89.2%)       18,716 (40.6%)
RVT cells                       0                    25,880 (56.1%)
Cell leakage at SS              0.697 mW             0.470 mW
Cell leakage at TT              0.086 mW             0.055 mW
Cell leakage at FF              0.051 mW             0.032 mW
Setup, func_slow (flow)         +29.05 ps            +29.33 ps
Setup, func_fast (flow)         +197.7 ps            +190.7 ps
Hold, func_slow / func_fast     +6.88 / +6.07 ps     +6.88 / +6.03 ps
==============================  ===================  ===================

The macros leak 1.031 mW at every corner, from their typical Liberty. The
swaps took 1,343 s of the stage: 3,464 of 4,632 SLVT candidates went to
LVT in 3,477 timing checks, and 25,880 of 32,707 LVT candidates went to RVT
in 17,898 checks. Left out were 8,652 cells on clock nets or sequential,
677 on constant nets and 2,536 marked dont_touch (the port buffers). Every
master had a twin of the same size, pins and routing obstructions in both
steps.

Sign-off on the final layout (``--only lvs,slack,electrical``)::

    PASS  lvs          7 of 7 items passed, 156 s
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 25 pins over; worst cov.pair_imag[5][16]$_DFFE_PP_/SE 0.3636 ns (at most 0.32)
    PASS  slack        45 of 45 items passed, 413 s
    figures: period_ns=0.8888 setup_slack_ns=0.030348 hold_slack_ns=0.002149

Sign-off accepts the RVT cells in LVS, but the kit has no LVS deck, so the
check traced metal to the cells' pins and compared no devices. Setup is
+30.3 ps at sign-off, only 1 ps above the flow's figure, not the 8 ps seen on
the release layout. Hold is +2.1 ps, inside the 5.1 ps gap that the ECO's
margin allows for. The 25 scan enable pins over the slew limit come from the rebuilt
ECO stage and not from the swaps: the same check on ``11_eco.def`` as the
final layout gave the same 25 pins at 0.3636 ns. Release 1.0 passed it, so
either the changed placement or the four routing threads caused it, and it
must be mended before the stage (the flow's timer does not see it under
case analysis).

Not run: the DRC check, which would show whether the RVT implant shapes
meet the rules beside the other thresholds, and the own power check.

Outcome
-------

The flow keeps only the step from SLVT to LVT (``VT_SWAPS = SL:L``) and reads
no RVT library. The step from LVT to RVT took 22 of the stage's 23 minutes
and saved 0.03 mW of cell leakage at TT, where the power target is measured,
while its DRC beside the other thresholds went unchecked. The scan enable
pins over the slew limit belong to the old scan enable net, which the
balanced tree of ``runs/shift-01-scan-enable.rst`` replaced.
