signoff-28: the four configurations of release 1.6 under the release bars
==========================================================================

A clean checkout of commit 7fa72a0, with an empty build folder, ran::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8
    make handoff

It synthesized both netlists, built the layouts of release 1.1, the grade
and the derivative two at a time and the ECO of release 1.2 on release 1.1's,
then signed off the four configurations one at a time while the own checks
of each layout ran beside them. Every configuration gave SIGNOFF PASS under
the release bars, with ``lock`` and ``record`` passing, and every own check
passed on all four layouts. The sign-off target started at 17:55 and ended
at 19:06 UTC, 1 hour 11 minutes in all; the layouts took 13 minutes (17:55
to 18:08).

======================  ===============  ===========  ==========================
Configuration           Sign-off run     Verdict      Final DEF (SHA-256), equal
                                                      to that of
======================  ===============  ===========  ==========================
``clid`` (1.1)          18:08 to 18:24   PASS, 29     ``7efaad15``, signoff-22
``clid_eco1`` (1.2)     18:24 to 18:37   PASS, 31     ``e6c5c89b``, signoff-23
``clid_1250``           18:37 to 18:52   PASS, 29     ``f0c1e13f``, signoff-26
``clid_wide``           18:52 to 19:06   PASS, 29     ``75c9e6bb``, signoff-27
======================  ===============  ===========  ==========================

::

    SIGNOFF PASS clid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS clid_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On each configuration the ``record`` check passed 23 of 23 items, every
figure within its tolerance of the recorded rows in ``runs/signoff.csv``,
and ``lock`` passed. Each final DEF equals that of the record run of the
working build, so the figures of signoff-22, signoff-23, signoff-26 and
signoff-27 in the README hold for commit 7fa72a0: setup +36.5, +36.5, +7.9
and +25.4 ps at SS, hold +0.8, +1.7, +4.7 and +3.7 ps at FF.

``make handoff`` then passed in 8 minutes (19:06 to 19:14) in the same
checkout. The grade's abstract equals release 1.2's (``compare_lef``, 1,153
pins, 1,238 shapes) and the derivative's pins hold their edges (6 of 6).
With ideal inputs, flat hold at the pins reads -13.10 ps at SS and -8.58 ps
at FF on release 1.2, +10.59 and +4.71 ps on the grade, and +9.73 and
+3.66 ps on the derivative, as in the working build. The lines are in
``runs/excerpts/signoff-28-release.txt``.

An earlier attempt on the same commit ran in a checkout outside the
project's parent folder, where sign-off found no lock to compare and
reported ``lock`` as not applicable. It passed release 1.1 and release 1.2
and was stopped during the grade; it is not counted.

The machine also ran the seeded DRC window runs of the derivative and the
grade at three or four jobs beside the sign-off runs, so the times are those
of a shared machine.

Commit df2039d, after this run, changes only comments of ``flow/cts.tcl``,
and commit b686fdc puts the naming of a net's pins into one procedure there.
The tree stage, rebuilt on each in the working build, gave release 1.1, the
grade and the derivative the same DEFs byte for byte, and no later stage ran
again.
