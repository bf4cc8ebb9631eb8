signoff-20: the four configurations of release 1.5 under the release bars
==========================================================================

A clean checkout of commit 42b8b46, with an empty build folder, ran::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

It synthesized both netlists, built the layouts of release 1.1, the grade
and the derivative two at a time and the ECO of release 1.2 on release 1.1's,
then signed off the four configurations one at a time while the own checks
of each layout ran beside them. Every configuration gave SIGNOFF PASS under
the release bars, and every own check passed on all four layouts. The target
started at 22:43 and ended at 01:35 UTC, 2 hours 52 minutes in all.

======================  ===============  ===========  ==========================
Configuration           Sign-off run     Verdict      Final DEF (SHA-256), equal
                                                      to that of
======================  ===============  ===========  ==========================
``clid`` (1.1)          23:15 to 23:53   PASS, 29     ``9ebe9d07``, signoff-08
``clid_eco1`` (1.2)     23:53 to 00:28   PASS, 31     ``10950152``, signoff-09
``clid_1250`` (1.5)     00:28 to 00:58   PASS, 29     ``8fd676bf``, signoff-19
``clid_wide`` (1.5)     00:58 to 01:35   PASS, 29     ``ec2ec398``, signoff-17
======================  ===============  ===========  ==========================

The layouts took 32 minutes (22:43 to 23:15), and the sign-off runs 2 hours
20 minutes. The own checks of all four layouts ended at 00:58, inside the
sign-off runs. The machine also ran the trial layouts of
``power-01-clock-tree`` and their power and slack runs during the sign-off
runs, so the times are those of a shared machine.

::

    SIGNOFF PASS clid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS clid_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On each configuration the ``record`` check passed 23 of 23 items, every
figure within its tolerance of the recorded rows in ``runs/signoff.csv``.
The final DEFs of releases 1.1 and 1.2 are those of signoff-08 and
signoff-09, so the clock-tree revision leaves them as they were. The main
figures:

==========================  =============  =============  =============  =============
Figure                      ``clid``       ``clid_eco1``  ``clid_1250``  ``clid_wide``
==========================  =============  =============  =============  =============
Setup, func, SS             +33.0 ps       +33.0 ps       +25.4 ps       +36.8 ps
Setup, func, FF             +205.8 ps      +207.8 ps      +143.5 ps      +197.5 ps
Hold, worst corner          +4.86 ps (FF)  +4.86 ps (FF)  +1.87 ps (FF)  +3.13 ps (FF)
Setup, shift, SS            +3.11 ns       +3.11 ns       +3.10 ns       +3.03 ns
Register clock-pin slew TT  34.0 ps        34.0 ps        26.5 ps        28.0 ps
Port registers, func, SS    33.8 ps        33.6 ps        28.0 ps        38.8 ps
IR drop, worst rail         1.81%          1.81%          2.07%          1.77%
==========================  =============  =============  =============  =============

The check lines and verdicts are in ``runs/excerpts/signoff-20-verdicts.txt``.

Own checks
----------

Each layout's own checks passed (``own-checks: PASS`` in
``build/*/own/summary.txt``, commit 42b8b46): 16 chains shifted, no unknown
control output, the column registers at 0.000 um from their sites, and these
figures:

=============================  =============  =============  =============  =============
Own check                      ``clid``       ``clid_eco1``  ``clid_1250``  ``clid_wide``
=============================  =============  =============  =============  =============
Sustained standard-cell power  25.58 mW       25.58 mW       29.54 mW       25.51 mW
Idle, share of sustained       4.5%           4.5%           4.3%           4.6%
SLVT cells                     2.5%           2.5%           5.5%           3.3%
Clock-tree slew, worst at SS   OPEN (pending  OPEN (pending  56.2 ps        51.2 ps
                               row)           row)
=============================  =============  =============  =============  =============

On releases 1.1 and 1.2 the clock-slew check reports ``result OPEN`` under
the ``signoff/pending`` rows ``clock_slew_clid`` and ``clock_slew_clid_eco1``:
their memory clock nets stay over the bar within the rows' ceilings. The
grade's worst pin is ``clockgate$_856/CLK`` and the derivative's
``clkbuf_leaf_0_clk/A``, both at SS in both modes.

Hand-off
--------

After the run, ``make handoff`` in the same checkout wrote and read back the
views of release 1.2, the grade and the derivative in 19 minutes (01:35 to
01:54), with no layout stage run again, and passed. The grade's abstract
equals release 1.2's, and the derivative's pins hold their edges (6 of 6).
Against the hand-off of signoff-16, ``scripts/compare_lef.py`` finds the
grade's abstract equal to release 1.3's and the derivative's to release
1.4's, in SIZE and every pin shape (1,238 and 1,274 shapes). With ideal
inputs in place of the drivers, flat timing of the views reads hold at the
pins as follows (setup is met in every case):

===========  ========  ========
Views        SS        FF
===========  ========  ========
Release 1.2  -4.40 ps  +0.49 ps
Grade 1.5    +4.75 ps  +1.77 ps
Wide 1.5     +2.70 ps  +2.33 ps
===========  ========  ========

The lines are in ``runs/excerpts/signoff-20-handoff.txt``.

What ran first
--------------

The same command on commit 6442d99, from a clean checkout, rebuilt the four
layouts to the same final DEFs in 28 minutes and signed off ``clid`` (SIGNOFF
PASS, 29 checks). It was stopped while ``clid_eco1`` was being signed off, so
it is not counted as a release run.
