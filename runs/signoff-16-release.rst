signoff-16: the four configurations under the release bars
============================================================

A clean checkout of commit 45890f2, with an empty build folder, ran::

    make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

It synthesized both netlists, built the layouts of releases 1.1, 1.3 and 1.4
two at a time and the ECO of release 1.2 on release 1.1's, then signed off
the four configurations one at a time while the own checks of each layout
ran beside them. Every configuration gave SIGNOFF PASS under the release bars,
and every own check passed on all four layouts. The target started at 12:28
and ended at 15:32, 3 hours 3 minutes in all.

======================  ===============  ===========  ==========================
Configuration           Sign-off run     Verdict      Final DEF (SHA-256), equal
                                                      to that of
======================  ===============  ===========  ==========================
``clid`` (1.1)          12:55 to 13:33   PASS, 29     ``9ebe9d07``, signoff-08
``clid_eco1`` (1.2)     13:33 to 14:13   PASS, 31     ``10950152``, signoff-09
``clid_1250`` (1.3)     14:13 to 15:04   PASS, 29     ``1ea96b59``, signoff-11
``clid_wide`` (1.4)     15:04 to 15:32   PASS, 29     ``1890eb50``, signoff-14
======================  ===============  ===========  ==========================

The layouts took 27 minutes (12:28 to 12:55). The sign-off runs took 2 hours
37 minutes, most of it in the single-threaded timing audits near the end of
each run. The own checks of all four layouts ended at 14:02, inside the
sign-off runs. The machine also ran the hand-off below, two seeded DRC runs
and the clock-slew checks during the sign-off runs, so the times are those
of a shared machine.

::

    SIGNOFF PASS clid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS clid_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS clid_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On each configuration the ``record`` check passed 23 of 23 items, every
figure within its tolerance of the recorded rows in ``runs/signoff.csv``.
The main figures:

==========================  =============  =============  =============  =============
Figure                      ``clid``       ``clid_eco1``  ``clid_1250``  ``clid_wide``
==========================  =============  =============  =============  =============
Setup, func, SS             +33.0 ps       +33.0 ps       +4.0 ps        +33.5 ps
Setup, func, FF             +205.8 ps      +207.8 ps      +127.0 ps      +202.2 ps
Hold, worst corner          +4.86 ps (FF)  +4.86 ps (FF)  +2.68 ps (FF)  +4.85 ps (FF)
Setup, shift, SS            +3.11 ns       +3.11 ns       +3.15 ns       +2.94 ns
Register clock-pin slew TT  34.0 ps        34.0 ps        33.1 ps        34.0 ps
Port registers, SS          33.8 ps        33.6 ps        20.4 ps        35.5 ps
IR drop, VDD and VSS        1.81%, 0.96%   1.81%, 0.96%   2.26%, 1.10%   1.08%, 1.55%
==========================  =============  =============  =============  =============

The check lines and verdicts are in ``runs/excerpts/signoff-16-verdicts.txt``.

Own checks
----------

Each layout's own checks passed (``own-checks: PASS`` in
``build/*/own/summary.txt``): 16 chains shifted, no unknown control output,
the 1,392 column registers at 0.000 um from their sites, and these figures:

=============================  ========  =============  =============  =============
Own check                      ``clid``  ``clid_eco1``  ``clid_1250``  ``clid_wide``
=============================  ========  =============  =============  =============
Sustained standard-cell power  25.58 mW  25.58 mW       29.05 mW       25.04 mW
Idle, share of sustained       4.5%      4.5%           4.4%           4.1%
Flip-flops gated               95.1%     95.1%          95.1%          95.1%
SLVT cells                     2.5%      2.5%           7.0%           3.5%
=============================  ========  =============  =============  =============

In this run the clock-slew check still passed with nothing to measure,
because the constraints set no clock-path limit. Commit e726391 gave it the
specification's bar of 60 ps on the registers' clock pins at every corner and
mode, and it was then run on the same four layouts (below).

What failed first
-----------------

The same command on commit cfba287 stopped at once::

    make[1]: *** No rule to make target 'build/clid_eco1/layout/0_start.def', needed by 'build/clid_eco1/layout/nets_rerouted.txt'.  Stop.

The ECO's start step copies release 1.1's final DEF beside its database, but
only the database was named as its target. Run alone, ``make signoff-eco``
reaches the list of rerouted nets after the copy has been made. In the
parallel layout step of ``make signoff`` it is reached first. Commit 45890f2
names the copied DEF as a target of the same rule.

Hand-off
--------

After the run, ``make handoff`` in the same checkout of 45890f2 wrote and
read back the views of releases 1.2, 1.3 and 1.4 in 15 minutes, with no
layout stage run again, and passed.

A second clean checkout, of commit d865603, was given a copy of the release
run's layouts (stages, netlists and parasitics, without the sign-off and
own-check folders) and ran ``make handoff`` in 29 minutes, beside the
sign-off runs. The ECO stage of releases 1.1, 1.3 and 1.4 ran again, since
its script had changed after 45890f2, and wrote the same DEFs, so no later
stage ran. Both hand-off runs printed the same lines::

    handoff: PASS views in build/clid_1250/handoff
    compare_lef: PASS build/clid_1250/handoff/clid.lef matches build/clid_eco1/handoff/clid.lef: size 126.144 BY 176.58, 1153 pins, 1238 shapes
    handoff: PASS views in build/clid_wide/handoff
    pin_sides: 6 passed, 0 failed
    handoff: PASS views in build/clid_eco1/handoff

With ideal inputs in place of the drivers, flat timing of the views reads
hold at the pins as follows (setup is met in every case):

===========  ========  ========
Views        SS        FF
===========  ========  ========
Release 1.2  -4.40 ps  +0.49 ps
Release 1.3  -7.81 ps  -4.23 ps
Release 1.4  +1.66 ps  -2.02 ps
===========  ========  ========

The figures of releases 1.2 and 1.4 are those of signoff-10 and signoff-15.
The grade's had not been written into the records before. The lines are in
``runs/excerpts/signoff-16-handoff.txt``.

Clock-pin slew at every corner and mode
---------------------------------------

The clock-slew check of commit d865603 holds the clock pins of the
flip-flops and latches to 60 ps at SS, TT and FF in modes ``func`` and
``shift``, and reports the memories' clock pins apart. On the four layouts
(the same final DEFs) it passed. The derivative's SS lines::

    clock_slew: 11976 clock pins, worst slew 162.2 at memory_clock_buffer_5/Y rise; 9010 register clock pins, worst slew 51.9 at llr.weight_entry_value[6][3]$_DFFE_PP_/CLK rise; 12 memory clock pins, worst slew 122.2 at llr.gen_hold[1].u_hold.u_macro/rclk rise; 0 over a limit
    clock_slew: PASS every clock pin within its limit in 6 mode and corner runs

The four tables are in ``runs/excerpts/signoff-16-clock-slew.txt``.

======================  ========  =============  =============  =============
Worst slew, ps          ``clid``  ``clid_eco1``  ``clid_1250``  ``clid_wide``
======================  ========  =============  =============  =============
Register clock pin, SS  50.8      50.8           49.9           51.9
Register clock pin, TT  35.2      35.2           34.0           35.1
Register clock pin, FF  27.6      27.6           26.0           26.6
Memory clock pin, SS    122.3     122.3          122.7          122.2
Memory clock pin, TT    81.2      81.2           81.7           81.0
======================  ========  =============  =============  =============

The memories' clock pins are not held to the bar, which the specification
and sign-off set on the registers' clock pins (sign-off counts 9,010 of them,
as the check does). Their slew is well over it. Each memory is clocked
through a buffer of its own, and each hold-buffer memory takes ``rclk`` and
``wclk`` from it. The worst are the two hold-buffer memories whose buffer the
flow sized as BUFx4f (the other two have a BUFx12f). That buffer's output
reads 107 ps at TT in release 1.1. The slew stays inside the memories'
Liberty limits, since the electrical check passes, but their views are
typical only, so the paths through them stay estimates.

Commits after the run
---------------------

==========  ==========================================  ==============================
Commit      Change                                      How it was checked
==========  ==========================================  ==============================
955e402,    One make function each for a                ``make -n`` of every sign-off
5c3eb70     configuration's sign-off and own checks     and own-check target gives the
                                                        same commands
49fae62     The timing ECO's port filter                11_eco of releases 1.1, 1.3 and
                                                        1.4 run again byte for byte,
                                                        in scratch and in the hand-off
ce70b52     One LEF reader for two checks               Same output and exit code on
                                                        every bad and good case, and
                                                        in the hand-off
e726391,    The clock-slew bar                          Its bad case, and the four
d865603                                                 layouts above
1911628     One function formats the clock-slew rows    The bad cases' and the
                                                        derivative's tables are the same
==========  ==========================================  ==============================

CI (``.ci/run`` on a clean clone of d865603, empty HOME) passed its 14
targets in 10 minutes 11 seconds, beside the sign-off runs.

Not run
-------

The whole of ``make signoff`` was not repeated on the last commit, d865603
or the documents after it. The own checks in this run are those of 45890f2,
so the clock-slew bar was run apart, as above.
