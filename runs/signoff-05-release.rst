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

Hold holds in both modes, at the same end: a lane register of the LLR port
feeding its skid register, limited by the 11 ps by which the skid
register's branch of the tree arrives later. The five worst setup paths are
those of signoff-03, limited by the logic of the covariance sums (table in
``runs/signoff-03-hold-repair.rst``). On this layout the flow's extraction
read hold at most 5.1 ps above sign-off's over 12,535 ends, within the
6 ps margin.

With ideal inputs in place of the assumed BUFx2_ASAP7_75t_L drivers, hold at
the block's pins would miss by up to 5.2 ps at FF and 3.5 ps at SS. The
integration notes say so.

Not checked
-----------

DRC ran on 47 of the die's 234 windows, the sign-off default. The GDS of the
hand-off is a copy of the one that sign-off read and is not read back on its
own. The macro paths and power rest on typical-only Liberty views.
