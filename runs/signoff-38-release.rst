signoff-38: the four configurations of release 1.8 under the release bars
==========================================================================

A clean checkout of commit 94b56fb, beside the project's folder and with an
empty build folder, ran::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8
    make handoff

It synthesized the netlists and built the four layouts in 16 minutes (04:21
to 04:37 UTC), two at a time, then signed off the four configurations one at
a time while the own checks of each layout ran beside them. Each gave
SIGNOFF PASS under the release bars, with ``lock`` and ``record`` passing,
and every own check of every layout passed, so no configuration's marker of
failure was left and ``make signoff`` ended with status 0 at 05:31.

======================  ===============  ===========  ==========================
Configuration           Sign-off run     Verdict      Final DEF (SHA-256), equal
                                                      to that of
======================  ===============  ===========  ==========================
``clid`` (1.1)          04:37 to 04:51   PASS, 29     ``ffe010b6``, signoff-35
``clid_eco1`` (1.2)     04:51 to 05:05   PASS, 31     ``57239100``, signoff-36
``clid_1250``           05:05 to 05:18   PASS, 29     ``d1220317``, signoff-34
``clid_wide``           05:18 to 05:30   PASS, 29     ``6485ed7d``, signoff-37
======================  ===============  ===========  ==========================

::

    SIGNOFF PASS clid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS clid_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On each configuration the ``record`` check passed 23 of 23 items, every
figure within its tolerance of the rows that signoff-34 to signoff-37
recorded, and ``lock`` passed.

Each final DEF equals that of the record run, so the figures of signoff-34
to signoff-37 in the README hold for commit 94b56fb. ``make handoff`` then passed in the same checkout (05:31 to 05:39). The
grade's abstract equals release 1.2's (``compare_lef``, 1,153 pins, 1,238
shapes) and the derivative's pins hold their edges (6 of 6). With ideal
inputs, flat hold at the pins reads -10.19 ps at SS and -3.38 ps at FF on
release 1.2, +6.44 and +3.19 ps on the grade, and +0.43 and +3.40 ps on the
derivative. The
lines are in ``runs/excerpts/signoff-38-release.txt``.

Not run: seeded DRC on windows beyond each run's 47.
