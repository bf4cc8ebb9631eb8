signoff-15: release 1.4 under the release bars
==============================================

Two clean checkouts of commit 15eeb59 rebuilt and checked release 1.4.

In the first, with an empty build folder, ``make signoff-wide
SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` synthesized the patched RTL, laid out
the derivative, signed it off and ran every own check on it. It started at
09:27 and its sign-off run ended at 10:20. The final DEF equals that of the
record run signoff-14 byte for byte (SHA-256 starting ``1890eb50943e``).

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS clid_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check then passed on that layout (``own-checks: PASS``), with the
figures of signoff-14's layout: 16 chains shifted, no unknown control
output, sustained standard-cell power 25.04 mW against 26.9 mW, idle 4.1%,
95.1% of the flip-flops gated, 3.5% SLVT, columns at 0.000 um and 51.98%
utilization at the floorplan. The whole target took 64 minutes.

In the second checkout, ``make signoff`` had built the layouts of releases
1.1, 1.3 and 1.4 from commit 1854137, two at a time in 35 minutes, before it
was stopped at its first sign-off run, because the derivative's layout then
had to change (``runs/wide-01-first-layout.rst``, Port register leads). At
15eeb59, ``make handoff`` ran the stages whose inputs had changed, built the
ECO of release 1.2 on release 1.1's layout, and wrote and read back the views
of releases 1.2, 1.3 and 1.4:

::

    handoff: PASS views in build/clid_1250/handoff
    compare_lef: PASS build/clid_1250/handoff/clid.lef matches build/clid_eco1/handoff/clid.lef: size 126.144 BY 176.58, 1153 pins, 1238 shapes
    handoff: PASS views in build/clid_wide/handoff
    pin_sides: 6 passed, 0 failed
    handoff: PASS views in build/clid_eco1/handoff

The final DEFs of that checkout equal those of signoff-08 (release 1.1),
signoff-09 (release 1.2), signoff-11 (release 1.3) and signoff-14 (release
1.4). With ideal inputs in place of the drivers, flat timing of the
derivative's views reads hold at -2.02 ps at FF and +1.66 ps at SS, as
release 1.2's read -4.40 ps at SS. The lines are in
``runs/excerpts/signoff-15-*``.

Not run
-------

``make signoff SIGNOFF_ARGS=--release`` over all four configurations from
one checkout was not run to its end. Releases 1.1 to 1.3 were last signed off
under the release bars by signoff-12 (commit 261c181), and their layouts
rebuild to the same DEFs from 15eeb59, but their sign-off runs were not
repeated on this commit.
