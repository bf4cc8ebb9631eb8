repair-02: layouts of release 1.7, the discard after a core reset
==================================================================

Release 1.7 repairs the discard after a core reset (commit 0c3c4ef). The
rest of a group that the reset cut used to be kept as soon as a group with
its tag had started at the IQ input since the clear, and it then paired with
old LLRs of other beats. A core reset now notes the tags of the beats that
it loses, and after the clear every beat of a noted tag is discarded up to
the first kept beat. Every configuration carries the core, so the four
layouts were built anew with the flow of release 1.6. This record covers the
scratch builds, the one fix that they needed, and the release run.

Cause and repair
----------------

The release rule pairs the oldest held LLR beat with the next old-LLR beat
of its tag by order alone. A core reset empties the hold buffer and the
old-LLR buffer, so after the clear the LLR beats and old-LLR beats of a group
whose beats the core had taken no longer come in pairs. With three old-LLR
beats of group X taken ahead and lost, X's LLR beat k took old-LLR beat
k + 3, and X's last three beats waited for old-LLR beats that never came, so
the LLR path stopped until the next core reset. The bench's phase 10 of
``resets`` (case A) shows it on the RTL of commit e8bc3af::

    result with tag 640 ..., but no kept LLR beat in flight has that tag; the next is LLR beat 977 tag 641
    8 results missing, the first of LLR beat 977 tag 641

The core can tell a reset with beats in flight from one without only from
state that the reset leaves alone. The repair notes, at the reset's first
edge, the tag of the newest held LLR beat (the port register, else the
newest run of the hold buffer) and the tags of the held old-LLR beats (port
register and both buffer entries). Each port's valid flop keeps for one more
cycle a beat that the port takes at that edge, whose ready output was still
high, so that the beat is noted too. A reset that comes before the first
kept beat after the previous one moves the old-LLR notes into a second bank.
``hresetn``, registered on ``hclk`` and brought to ``clk`` by two flops
without the core reset, clears the notes during a core reset.

Synthesis of release 1.1 grew from 40,003 to 40,443 cells and from 9,328 to
9,449 flip-flops.

Tests
-----

The bench has new phases in ``resets`` (10 to 15) and ``harqsync`` (2 to
6). On the RTL of commit e8bc3af, ``resets`` fails in phase 10 and
``harqsync`` in phase 2, where each run stops, and phases 11 to 13 and
``harqsync`` 3 to 5 fail when run alone. Phase 14 (both resets together)
passes there, as it should. Phases 15 and ``harqsync`` 6 came later and were
not run alone on that RTL. Every run passes on 0c3c4ef. The first sign-off
bench on the repaired RTL caught 30 of 30 mutants and 19 of 20 in control logic::

    note: survivor 104 (control): rtl/clid_llr.sv:663: cdc.commit_request_sync.rst stuck at 0 in 'end else if (rst) begin', in the logic of llr.harq_note_tag

No phase took a beat at the reset's first edge with nothing else held. The
phases ``resets`` 15 and ``harqsync`` 6 do, and the bench fails them unless
the handshake completes at that edge. The survivor is caught since, and a
copy of the RTL without either note of that edge fails one of them.

Spare cells of the derivative
-----------------------------

The derivative's first scratch layout stopped in the spare report::

    spares: register llr.pick_old\[171\]$_DFFE_PP_ (group 11) is 15.12 um from the nearest group, over 15 um

The flow adds groups to the grid's 44 up to 48, each at the free site
farthest from every group, on a grid four rows apart. That grid skipped the
row just above the hold-buffer macros' halo, where the new netlist placed the
register. Sampled on every row, the farthest free site was 15.34 um from a
group with 48 groups, 15.28 um with 49 (the second hold-buffer pair mirrors
the first) and 14.17 um with 50. The flow now samples every row (commit
b7955e3) and the derivative takes 50 groups (commit 0f96813), 500 spare
cells. The other configurations place their groups on the grid alone and
are unchanged by it.

Scratch builds
--------------

A scratch checkout of commit e8bc3af with the repaired RTL, and the spare
fix for the derivative, built all four layouts. Sign-off's ``timing``,
``clocks``, ``electrical`` and ``crossings`` groups passed on release 1.1,
the grade and the derivative, the new synchronizer included.

Tree of release 1.1
-------------------

The first release build, a clean checkout of commit 0841527, stopped before
sign-off: sign-off refuses ``--record`` together with ``--release``, so the
figures are now recorded in runs of their own first. Its own checks passed
on the derivative, and failed once on each other layout. The clock slew of
release 1.1 and of its ECO failed on pins that no open row covers::

    clock_slew: mode func corner slow: tree cell pin clkbuf_1_0__f__10090_/A rise 83.3 ps over the bar 60
    clock_slew: mode func corner slow: tree cell pin clkbuf_1_1__f__10090_/A rise 77.2 ps over the bar 60
    clock_slew: mode func corner slow: tree cell pin decide_gate.gate/GCLK rise 76.8 ps over the bar 60

Release 1.1 keeps the tree of release 1.1, which has no slew target: the
tree builder left the detector branch's gate driving two leaf buffers and
three memory clock buffers over long wires, and one memory clock buffer's
output reached 162.6 ps. The same layout also placed 2,427 hold buffers,
1,198 of them on the paths from the LLR and old-LLR port registers into the
unit's buffers, because the port gates had hung on a tap that clocked the
old-LLR port registers 14 ps earlier at FF than in release 1.6.

Release 1.1's tree now takes the slew target of the revised tree (50 ps at
SS by the placement estimate), and keeps its own structure (commits a294791
and 1b79161). The tree stage then sizes the tree's buffers and gates, hangs
the memories and port gates only on taps that meet the target, and puts a
BUFx6f after the detector branch's gate. Rebuilt from the placed layout in
the scratch build:

==================================  ===============  ===============
Release 1.1, scratch build          tree of 1.1      with the target
==================================  ===============  ===============
Worst tree pin at SS                162.6 ps         54.8 ps
Worst memory clock pin at SS        88.4 ps          37.2 ps
Setup SS / hold FF (flow)           +33.0 / +6.2 ps  +33.0 / +6.0 ps
Hold buffers (inputs)               2,427 (994)      1,537 (1,041)
==================================  ===============  ===============

Every memory clock net is then within the bar, so releases 1.1 and 1.2 need
no open row for them, and the rows ``clock_slew_clid`` and
``clock_slew_clid_eco1`` are removed (commit fa81f41).

The grade's own layout check failed on its floorplan::

    layout: floorplan utilization 53.08%, planned 52%

The grade's netlist, synthesized for 0.800 ns, grew with the repair, and the
grade keeps release 1.1's frozen outline. The check now takes an open row
with a ceiling (commit fed7a9d), and the row ``utilization_grade`` lists the
miss.

Record runs
-----------

The layouts of commit c047307 were recorded one configuration at a time with
``signoff run signoff/NAME.toml -D build=build -j 8 --record``. The grade and
the derivative had been built on commit 0841527, and no input of theirs
changed afterwards; release 1.1 and its ECO were rebuilt from the tree stage
on c047307. The lines are in ``runs/excerpts/signoff-29-32-verdicts.txt``.

=====================================  =============  =============  =============  =============
Figure                                 signoff-31     signoff-32     signoff-29     signoff-30
                                       ``clid``       ``clid_eco1``  ``clid_1250``  ``clid_wide``
=====================================  =============  =============  =============  =============
Verdict                                PASS, 28       PASS, 30       PASS, 28       PASS, 28
Time (UTC)                             23:20-23:33    23:33-23:46    22:46-23:01    23:01-23:15
Setup SS / hold FF                     +35.6 / +2.8   +35.4 / +2.9   +16.3 / +5.9   +33.3 / +3.6
Port registers from the mean, SS       30.9 ps        30.9 ps        37.9 ps        32.6 ps
Skew on timed pairs, SS                50.0 ps        50.0 ps        84.3 ps        72.4 ps
Worst tree pin, SS (own check)         54.8 ps        54.8 ps        56.3 ps        51.1 ps
Hold buffers (on inputs)               1,537 (1,041)  1,537 (1,041)  1,640 (920)    1,389 (735)
Placed cells                           46,483         46,483         47,878         46,355
Sustained standard-cell power          25.85 mW       25.85 mW       29.98 mW       25.45 mW
=====================================  =============  =============  =============  =============

Release 1.6 read, in the same order: setup +36.5, +36.5, +7.9 and +25.4 ps,
hold +0.8, +1.7, +4.7 and +3.7 ps, worst tree pin 103.8 (memory nets, open),
103.8, 51.9 and 57.4 ps, 1,042, 1,042, 2,557 and 1,886 hold buffers, and
25.50, 25.50, 29.96 and 25.52 mW. The ECO uses 23 spare cells and a tie
cell, adds, removes, moves and resizes no cell, and reroutes 57 nets; no
worst slack of sign-off's slack items moves by more than 1.90 ps against
release 1.1 (``setup/shift/SS``). Every own check passed on release 1.1,
its ECO and the derivative. The grade's own checks on commit 0841527 failed
only its layout figures; on c047307 that check passed under its open row.

Release run
-----------

The release run signoff-33 of commit e2f972f, from a clean checkout, is in
``runs/signoff-33-release.rst``.

What was not run
----------------

* A reset of the core during a fabric reset with beats in flight, other than
  the bench's ``resets`` 14, where the sources restart. The notes are then
  cleared, as the specification states, and a resumed group pairs by order.
* Three or more core resets in a row, each before the first kept beat after
  the one before it.
* DRC on more windows than the record runs' 47 for any layout of release 1.7.
* The causes of release 1.1's 0.35 mW more sustained power than in release
  1.6 were not traced.
