First run under the release bars
================================

``make signoff SIGNOFF_ARGS=--release`` rebuilt commit 6c7065a from a clean
checkout with an empty build folder, to a routed, filled and merged GDS, and
ran the sign-off under the release bars. Verdict: SIGNOFF PASS, 29 checks
passing, five not applicable (no frozen design, no antenna rules in the kit,
no committed views, no hardened macro, no listed fault), and nothing
pending. ``record`` held the run's 23 figures within 2% of
``runs/signoff.csv``. Every own check passed on the final stage, and
``make handoff`` then wrote and read back every view. The verdict lines and
own checks are in ``runs/excerpts/signoff-04-release-bars-verdicts.txt``, the hand-off
lines in ``runs/excerpts/signoff-04-release-bars-handoff.txt``. The flow took about 7
minutes, the sign-off 45, the own checks 12 and the hand-off 5.

The layout is byte for byte that of signoff-03 (the final DEF is equal), since
only the model of the hold-buffer macro, the recorded figures and documents
changed between the two commits. The model now judges reads from the ninth
edge of its read clock, and ``gatesim`` passes 24 of 24 from both start
states.

==============================  ===============================
Figure                          signoff-04
==============================  ===============================
Setup, SS / TT / FF             +48.6 / +164 / +209 ps
Hold, SS / TT / FF              +5.9 / +7.1 / +2.6 ps, both modes
Static IR drop                  1.57% VDD (11.0 mV), 1.03% VSS
Clock skew, latency (SS)        34 ps, 287 ps
Clock-pin slew at TT            34 ps (limit 60)
Placed cells, area              45,956, 6,994 um2 (57.0%)
Hold buffers                    2,432
Power at TT                     76.8 mW, 51.4 mW in the macros
Idle standard-cell power        4.15% of sustained
Coverage, mutants               99.4% / 97.4%, 30 of 30 and
                                20 of 20
Hand-off, Liberty against flat  within 20.2 ps at SS, 9.7 ps at
                                FF, at most 0.3 ps optimistic
==============================  ===============================

The worst setup and hold paths are those of signoff-03 (the table is in
``runs/signoff-03-hold-repair.rst``): setup is limited by the logic of the
covariance sums, and hold by the clock skew between the LLR port and skid
registers.

Hold estimates
--------------

``make hold-estimates`` on this layout compared the hold slack at FF of the
12,725 ends within 30 ps of failing with sign-off's extraction:

=====================  ========  =======  ========
Source                 Lowest    Median   Highest
=====================  ========  =======  ========
Placement estimate     -15.0     +0.4     +19.5
Global-route estimate  -26.7     +0.3     +24.1
Flow's extraction      -4.0      +0.5     +5.1
=====================  ========  =======  ========

The flow's extraction read hold up to 5.1 ps above sign-off here, against
4.6 ps on signoff-02, from which the ECO margin of 5 ps was derived. The
worst end is not among those at the margin, so sign-off still reads +2.6 ps,
but the margin no longer covers the measured gap in full. The margin was
raised to 6 ps for the next run, signoff-05, which is the release.

Not checked
-----------

DRC ran on 47 of the die's 234 windows, the sign-off default. The GDS of the
hand-off is a copy of the one that sign-off read and is not read back on its
own. The macro paths and power rest on typical-only Liberty views.
