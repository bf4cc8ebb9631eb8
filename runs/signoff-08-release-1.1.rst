Release 1.1 runs
================

``make signoff SIGNOFF_ARGS=--record`` rebuilt commit fb3cd01 from a clean
checkout with an empty build folder and gave SIGNOFF PASS, 28 checks passing
and six not applicable (signoff-07). Its figures went into
``runs/signoff.csv`` with commit 484b25d. ``make signoff
SIGNOFF_ARGS=--release`` then rebuilt 484b25d from a clean checkout
(signoff-08) and gave SIGNOFF PASS under the release bars, 29 checks passing,
five not applicable and ``record`` holding all 23 figures to the recorded
ones. Its final DEF and every sign-off figure equal those of signoff-07. The
two runs build the same layout, since 484b25d changes only the recorded
figures. Every own check passed on the final layouts of signoff-07 and
signoff-08. ``make handoff`` on signoff-08 first failed its SDC read-back on
the 48 spare flip-flops, whose clock pins are tied low; the check now excuses
register clock pins held at a constant, and the second ``make handoff``
passed. Its Liberty views follow flat timing within 16.8 ps at SS and 9.1 ps
at FF, at most 0.24 ps optimistic.

An earlier candidate, c14b8ac, failed ``clocks`` in its record run
(signoff-06): its port registers were clocked 22 ps ahead of the mean at FF
after the tree, and on sign-off's extraction the IQ input registers read
59.6 ps ahead at SS, over the bound of 44.4 ps::

    FAIL  clocks       15 of 16 items passed, 2326 s
            fail port_skew/func/SS/clk: 0.059564 ns (at most 0.04444), quant.port_tlast$_DFF_P_/CLK at 0.2151, mean 0.2747; 163 of 1074 port registers over

The flow now aims the port gates at 15 ps at FF and never more than 20 ps at
SS right after the tree. signoff-07 read the port registers within 33.8 ps
of the mean at SS.

Figures
-------

Release 1.0 is signoff-05 on 6bf80df. Hold buffers come from ``make
layout-hold-report``, power from the own ``power`` check on the sustained and
idle runs at TT, and leakage from ``flow/leakage.tcl`` on the final
databases. Every other figure is sign-off's.

=======================================  ===========================  ===========================
Figure                                   Release 1.0                  Release 1.1 (signoff-07)
=======================================  ===========================  ===========================
Hold buffers, input ports                1,922                        1,013
Hold buffers, ``clk`` logic              431                          280
Hold buffers, scan shift                 134                          117
Hold buffers, all                        2,487 (BUFx2)                1,410 (delay cells and BUFx2)
Placed cells                             46,011                       45,770, 45,194 without the
                                                                      480 spares and 96 ties
Cell area                                6,999 um2                    7,007 um2
Standard-cell power, sustained at TT     26.38 mW                     25.58 mW (-3.0%)
Idle standard-cell power                 1.09 mW, 4.15%               1.14 mW, 4.5%
Leakage of the cells, SS / TT / FF       0.740 / 0.093 / 0.055 mW     0.578 / 0.066 / 0.037 mW
Total power at TT (macros estimated)     76.8 mW                      76.0 mW
SLVT share                               11.7%                        2.5%
Setup, ``func``, SS / TT / FF            +48.6 / +165 / +211 ps       +33.0 / +145 / +206 ps
Setup, ``shift``, SS / FF                +3.12 / +3.49 ns             +3.11 / +3.50 ns
Hold, both modes, SS / TT / FF           +5.8 / +10.0 / +3.8 ps       +12.3 / +9.7 / +4.9 ps
Clock skew, latency at SS                34 ps, 287 ps                48.7 ps, 272 ps
Port registers from the mean, SS         14.9 ps                      33.8 ps
Clock-pin slew at TT                     34 ps                        34 ps
Static IR drop, VDD                      1.59%                        1.81% (12.6 mV)
Synthesized cells, registers             39,990, 9,020                39,826, 9,010
=======================================  ===========================  ===========================

Leakage is the cells' alone. The macros add 1.03 mW at every corner, since
their Liberty is typical only. Before the Vt recovery of signoff-07 the
cells leaked 0.676 / 0.083 / 0.048 mW at SS, TT and FF with 9.1% SLVT; the
stage swapped 3,008 of 3,881 candidates to LVT in 154 s and left setup at
+33.0 ps in the flow.

Mode ``shift`` (``make layout-shift-report``, the flow's extraction): shift
hold +6.1 ps at FF, capture hold +6.1 ps, ``scan_en`` hold +79.1 ps at FF and
+133.4 ps at SS, ``scan_en`` setup +3,370 ps at SS. The enable reaches its
9,984 SE pins through 323 buffers in three levels, 181 to 303 ps after the
port at SS, with no hold buffer in the tree.

Worst paths
-----------

The five worst setup paths at SS in ``func`` and the worst hold path at FF,
on the flow's extraction of signoff-07 (``make layout-worst-paths``), in ps:

=====  =====  =======================================  =====================================  =====  ======  =====  ====  =====
Check  Slack  Start                                    End                                    Depth  Clk-Q   Logic  Wire  Skew
=====  =====  =======================================  =====================================  =====  ======  =====  ====  =====
setup  33.0   ``llr.hold_write_pointer[4]``            ``clockgate$_637/ENA``                 19     116.7   593.1  7.5   -67.3
setup  33.0   ``detect.cross_term[2][0]``              ``detect.square[2][27]``               27     102.6   713.2  2.3   -1.6
setup  33.0   ``llr.scale_product[171]``               ``llr.m_harq_tdata[136]``              19     98.0    697.9  7.4   -1.2
setup  33.0   ``cov.product_first``                    ``cov.accumulator[15][19]``            24     73.0    730.5  15.2  0.7
setup  33.1   ``detect.distance[1]``                   ``detect.decision_flagged``            22     104.9   701.9  2.5   0.0
hold   6.1    ``cov.hand_sum[186]``                    ``cov.hand_sum[184]/SI``               0      17.1    0.0    0.1   1.1
=====  =====  =======================================  =====================================  =====  ======  =====  ====  =====

The setup paths all end at 33 ps because the Vt recovery stops there. Each
is limited by logic of 19 to 27 levels, with little wire. The first ends at
a clock gate's enable, whose gate is clocked 67 ps before the launching
register. The worst hold path is a scan link between two neighbouring
flip-flops of the covariance hand-off.

With ideal inputs in place of the assumed drivers, the flow's timing of
signoff-07 meets hold at every input but one: ``scan_in[15]`` into
``cdc.commit_acknowledge_sync.stage`` misses by 3.2 ps at FF and 7.5 ps at
SS. Flat timing on sign-off's extraction in ``make handoff`` reads the worst
hold with ideal inputs at +0.23 ps at FF and -4.60 ps at SS (release 1.0:
-5.2 ps at FF and -3.5 ps at SS).

Tried and dropped
-----------------

* Port register leads of 20 to 33 ps, with the skid registers moved too, in
  five ways (``runs/clock-01-port-registers.rst``). Every one moved the
  padding onto the port to skid paths, or slowed the LLR branch.
* LVT to RVT after the ECO (``runs/vt-01-recovery.rst``): 22 minutes of the
  flow for 0.03 mW at TT.
* A scan enable tree of 16 pins to a BUFx2 leaf (669 buffers), replaced by 32
  pins to a BUFx4f leaf (323 buffers).
* A setup margin of 5 ps after the tree left the flow at +14.4 ps, under
  the target, on the new synthesis, so the margin is 25 ps.

Not checked
-----------

DRC ran on the 47 default windows in each run and on seven further seeds on
the layout of signoff-07, 164 of 234 windows in all (release notes, section
DRC windows). The 50 windows
that lie over the macros are never drawn. The macro paths and power rest on
typical-only Liberty views.
