signoff-33: the four configurations of release 1.7 under the release bars
==========================================================================

A clean checkout of commit e2f972f, beside the project's folder and with an
empty build folder, ran::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8
    make handoff

It synthesized both netlists and built the four layouts in 14 minutes (23:47
to 00:01 UTC), two at a time, then signed off release 1.1 (23:58 to 00:10)
and release 1.2 (00:10 to 00:22) while the own checks of each layout ran
beside them. Both gave SIGNOFF PASS under the release bars, with ``lock`` and
``record`` passing, and every own check of both layouts passed.

The machine's disk then filled, with the build folders of earlier sessions
and two seeded DRC runs that had been started beside the release run. The
grade's sign-off run stopped four minutes in::

    OSError: [Errno 28] No space left on device

and its own checks, the derivative's sign-off run and own checks, and ``make
handoff`` failed the same way. After the old build folders were removed, the
same checkout ran the rest::

    make grade-signoff-run SIGNOFF_ARGS=--release SIGNOFF_JOBS=8
    make wide-signoff-run SIGNOFF_ARGS=--release SIGNOFF_JOBS=8
    make grade-own-checks-run wide-own-checks-run     (beside them)
    make handoff

The grade (00:40 to 00:55) and the derivative (00:55 to 01:08) then gave
SIGNOFF PASS under the release bars, with ``lock`` and ``record`` passing,
and every own check of both layouts passed, so no configuration's marker of
failure was left.

======================  ===============  ===========  ==========================
Configuration           Sign-off run     Verdict      Final DEF (SHA-256), equal
                                                      to that of
======================  ===============  ===========  ==========================
``clid`` (1.1)          23:58 to 00:10   PASS, 29     ``201bed65``, signoff-31
``clid_eco1`` (1.2)     00:10 to 00:22   PASS, 31     ``481e22fe``, signoff-32
``clid_1250``           00:40 to 00:55   PASS, 29    ``82200538``, signoff-29
``clid_wide``           00:55 to 01:08   PASS, 29    ``eb00d453``, signoff-30
======================  ===============  ===========  ==========================

::

    SIGNOFF PASS clid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS clid_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On each configuration the ``record`` check passed 23 of 23 items, every
figure within its tolerance of the rows that signoff-29 to signoff-32
recorded, and ``lock`` passed.

Each final DEF equals that of the record run, so the figures of signoff-29
to signoff-32 in the README hold for commit e2f972f. ``make handoff`` then
passed in the same checkout (01:08 to 01:16). The grade's abstract equals
release 1.2's (``compare_lef``, 1,153 pins, 1,238 shapes) and the
derivative's pins hold their edges (6 of 6). With ideal inputs, flat hold at
the pins reads -14.51 ps at SS and -4.02 ps at FF on release 1.2, +12.55 and
+5.92 ps on the grade, and +5.36 and +3.61 ps on the derivative. The
lines are in ``runs/excerpts/signoff-33-release.txt``.

Not run: the two seeded DRC runs on the grade and the derivative beside the
release run passed ``drc`` on seed 1 each, in the record build, and were
deleted in the clean-up before their windows were counted; the later seeds
failed on the full disk. The layouts of release 1.7 therefore
count their record runs' 47 windows only.
