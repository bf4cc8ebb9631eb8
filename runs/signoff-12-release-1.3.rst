Release 1.3 run
===============

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6`` ran on a clean checkout
of commit 261c181 with an empty build folder (signoff-12), followed by ``make
handoff``. It rebuilt release 1.1, the ECO of release 1.2 on it and the
grade, and signed off each under the release bars, one run at a time:

===============  ==================================================  =========================
Configuration    Verdict                                             Final DEF
===============  ==================================================  =========================
``clid``         SIGNOFF PASS, 29 passed, ``record`` 23 of 23        equal to signoff-08's
``clid_eco1``    SIGNOFF PASS, 31 passed, ``record`` 23 of 23,       equal to signoff-09's
                 ``frozen`` and ``faults`` passing
``clid_1250``    SIGNOFF PASS, 29 passed, ``record`` 23 of 23        equal to signoff-11's
===============  ==================================================  =========================

Every own check passed on all three layouts, and ``make eco-quiet-runs``
again found release 1.1 failing the quiet groups and release 1.2 passing
them. Of the grade's 110 sign-off figures, all but the simulator's run time
equal those of signoff-11: setup +4.0 ps at SS, hold +2.7 ps at FF, IR drop
2.26% on VDD, port registers 20.4 ps from the mean and 85.0 mW in all at TT.
The whole run took 3 hours and 12 minutes.

``make handoff`` on the same build (14 minutes) wrote and read back the
views of release 1.2 and of the grade, found every check failing on its bad
view, and found the grade's abstract equal to release 1.2's in SIZE and in
all 1,238 shapes of its 1,153 pins. The grade's Liberty views follow flat
timing within 16.2 ps at SS and 9.3 ps at FF.

The shared scripts that the grade changed (the common constraints, the
floorplan, the synthesis script and the make includes) left releases 1.1 and
1.2 as they were: both final DEFs are byte for byte those of their release
runs, so every figure of theirs is as recorded.

Pending rows under ``--release``
--------------------------------

``signoff/pending`` held four rows of the project's own, each under the own
script that measures the missed target (``hold_breakdown``,
``check_handoff_timing``, ``spares_report``, ``drc_windows``). Under
``--release`` the sign-off command counted none of them as open: each
verdict is SIGNOFF PASS, and the ``lock`` check reports ``0 pending rows are
not on the locked list``. The rows stay in the file as the record of what is
missed, and the release notes give each figure and cause.

Excerpts are in ``runs/excerpts/signoff-12-*``.
