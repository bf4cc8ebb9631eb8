Release run
===========

``make signoff SIGNOFF_ARGS=--release`` rebuilt commit 6bf80df from a clean
checkout with an empty build folder, to a routed, filled and merged GDS, and
ran the sign-off under the release bars. Verdict: SIGNOFF PASS, 29 checks
passing, five not applicable (no frozen design, no antenna rules in the kit,
no committed views, no hardened macro, no listed fault), and nothing
pending. ``record`` held the run's 23 figures within 2% of
``runs/signoff.csv``. Every own check passed on the final stage, and
``make handoff`` then wrote and read back every view. This is release 1.0.

The only change from signoff-04 is the ECO's hold margin, raised from 5 to
6 ps because signoff-04 measured a gap of up to 5.1 ps between the flow's
extraction and sign-off's. The layout is equal to signoff-04's up to the
ECO, which put in 336 hold buffers in place of 281.

The verdict lines and own checks are in
``runs/excerpts/signoff-05-verdicts.txt``, the hand-off lines in
``runs/excerpts/signoff-05-handoff.txt``, and the hold buffers, worst paths
and hold estimates in ``runs/excerpts/signoff-05-layout.txt``.

==============================  ===============================  ===============================
Figure                          signoff-04 (5 ps)                signoff-05 (6 ps)
==============================  ===============================  ===============================
Setup, SS / TT / FF             +48.6 / +164 / +209 ps           +48.6 / +165 / +211 ps
Hold, SS / TT / FF              +5.9 / +7.1 / +2.6 ps            +5.8 / +10.0 / +3.8 ps
Hold buffers                    2,432                            2,487
Placed cells, area              45,956, 6,994 um2                46,011, 6,999 um2 (57.0%)
Static IR drop                  1.57% VDD, 1.03% VSS             1.59% VDD (11.1 mV), 1.04% VSS
Power at TT                     76.8 mW                          76.8 mW, 51.4 mW in the macros
Idle standard-cell power        4.15% of sustained               4.15% (1.09 of 26.38 mW)
Clock skew, latency (SS)        34 ps, 287 ps                    34 ps, 287 ps
Coverage, mutants               99.4% / 97.4%, 30 of 30,         the same
                                20 of 20
Hand-off, Liberty against flat  within 20.2 ps at SS, 9.7 ps     within 20.2 ps at SS, 9.7 ps
                                at FF                            at FF, at most 0.3 ps optimistic
==============================  ===============================  ===============================

Hold buffers by the class of the worst hold path through them (``make
layout-hold-report``), before the hold repair and in the release. Nearly all
were needed by mode ``func`` at FF, where shift mode shares the functional
paths; none was needed at SS.

=========================  ===============  ===============
Hold buffers by class      signoff-02       signoff-05
=========================  ===============  ===============
Input ports                1,953            1,922
Functional, ``clk``        1,497            431
Scan shift                 1,757            134
All                        5,207            2,487
Placed after the tree      4,112            2,151
Placed on global routes    1,095            0
Placed by the ECO          0                336
=========================  ===============  ===============

The five worst setup paths at SS in mode ``func`` and the worst hold path at
FF in each mode, as the flow's timer reads them on sign-off's extraction
(``make signoff-worst-paths``). Times are in ps: the start's clock-to-output,
then the logic and wire delay, and the clock skew of capture against launch.

=====  =========  ================================  ================================  =====  ======  =====  ====  =====
Check  Slack      Start                             End                               Depth  Clk-Q   Logic  Wire  Skew
=====  =========  ================================  ================================  =====  ======  =====  ====  =====
setup  44.5       ``cov.g_power[2].in_a[0]``        ``cov.power[2][15]``              20     104.1   703.0  1.7   0.5
setup  46.9       ``cov.g_power[0].in_a[0]``        ``cov.power[0][15]``              20     102.2   701.3  1.6   -1.3
setup  48.5       ``cov.g_pair[3].in_b[2]``         ``cov.pair_imag[3][13]``          19     82.7    708.1  2.9   -1.5
setup  51.4       ``detect.scaled[0][0]``           ``detect.write_data[14]``         24     72.7    692.8  3.1   -18.1
setup  51.8       ``cov.g_pair[3].in_b[2]``         ``cov.pair_imag[3][10]``          20     82.7    705.1  2.7   -1.6
hold   3.9 func   ``llr.llr_port_data[76]``         ``llr.llr_skid_data1[76]``        1      18.2    16.0   0.4   11.0
hold   3.9 shift  ``llr.llr_port_data[76]``         ``llr.llr_skid_data1[76]``        1      18.2    16.0   0.4   11.0
=====  =========  ================================  ================================  =====  ======  =====  ====  =====

The setup paths are limited by logic, about 700 ps of the covariance sums and
the detector's multiply with 2 to 3 ps of wire; sign-off's own figure for the
worst is 48.6 ps. If that margin were needed, the power and pair sums of
``cov`` would take one more register stage, which the latency bound of 32
cycles allows (18 are used). The hold path is limited by clock skew: the
skid register's branch arrives 11 ps after the port register's. Putting the
LLR port and skid registers of a lane on one branch of the tree would remove
that skew.

The worst hold end is the same in both modes, a lane register of the LLR
port feeding its skid register. On this layout the flow's extraction read
hold at most 5.1 ps above sign-off's over 12,535 ends, within the 6 ps
margin.

With ideal inputs in place of the assumed BUFx2_ASAP7_75t_L drivers, hold at
the block's pins would miss by up to 5.2 ps at FF and 3.5 ps at SS. The
integration notes say so.

Not checked
-----------

DRC ran on 47 of the die's 234 windows, the sign-off default. The GDS of the
hand-off is a copy of the one that sign-off read and is not read back on its
own. The macro paths and power rest on typical-only Liberty views.
