repair-03: layouts of release 1.8, a group cut at the IQ input
===============================================================

Release 1.8 repairs one more case of the discard after a core reset (commit
4c6e084). A group that the reset cut at the IQ input, while the core held
none of its beats, paired its LLR beats with the old LLRs of other beats when
some of its LLR beats came back after the clear ahead of its remaining
RE-vectors. Every configuration carries the core, so the four layouts were
built anew with the flow of release 1.7, and the builds found three more
faults of the flow, which this record covers with the record runs.

Cause and repair
----------------

After the clear an LLR beat is discarded while its tag is noted or while no
group with its tag has started at the IQ input since the clear. The beats of
the cut group that came ahead of its remaining RE-vectors were discarded for
the second reason. Its later beats were kept once those RE-vectors started a
group with its tag, and the release rule paired them by order with the
group's old-LLR beats, of which the first belonged to the discarded beats.
Phase 16 of ``resets`` shows it on the RTL of commit de2b822::

    phase 16: result with tag b00 tlast 0 lane 0 94, but no kept LLR beat in flight has that tag; the next is LLR beat 1069 tag b01
    phase 16: COUNT_LLR_DISCARD 3, expected 8

The core now notes the tag of the latest discarded beat until the first kept
beat, and discards every beat of that tag as well. The note takes no reset,
so it outlasts a further core reset before a kept beat, and ``hresetn``
during a core reset clears it with the other notes. The synchronizer that
brings ``hresetn`` to ``clk`` is now the ``clid_sync`` wrapper with its reset
tied low, in place of two flops written out beside it. Synthesis of release
1.1 grew from 40,443 to 40,663 cells and from 9,449 to 9,462 flip-flops.

Tests
-----

Phases 16 to 18 of ``resets`` cut a group at the IQ input with none of its
beats held and resume its RE-vectors in the 4th, 7th and 12th cycle after
the clear, behind its LLR and old-LLR beats. Phase 19 resets the core again
after three of the group's beats were discarded, and phase 20 resets both
sides in that state. On the RTL of commit de2b822, phases 16, 17 and 19 fail,
and phases 18 and 20 pass, as they should. Every run passes on the repaired
RTL with ``NUM_CMUL`` at 10 and at 5.

The first sign-off run of the grade left one mutant alive::

    note: survivor 97 (control): .../clid_llr.sv:680: cdc.commit_request_sync.rst inverted as the condition of 'end else if (rst) begin', in the logic of llr.llr_note_tag

That branch notes an LLR beat that the port takes at the edge at which the
reset takes effect. The beat is also discarded in the reset and so becomes
the latest discarded beat, whose tag then covered the group in every phase
that took such a beat. Phase 21 discards a beat of a foreign tag after the
clear, so that only the note of the beat at the edge can discard the group,
and phase 22 does the same for an old-LLR beat at the edge. A copy of the RTL
with the mutant, and one without the LLR half of the branch, fail phase 21.

ECO of release 1.2
------------------

The ECO script stopped on the new layout of release 1.1::

    Error: eco_rewire.tcl, 260 eco: phase 7 has no inverter

The new netlist uses phase 7 only on its inverted output, and the script
gated the decision and the write-back with the true sense from the inverter
after it. Where there is none, a spare inverter now makes it (commit
b0be0d2). The ECO then uses 24 spare cells and a tie cell, and sign-off
counts 56 rerouted nets.

Grade
-----

The grade's first sign-off run failed setup by 7.0 ps at SS, from
``m_harq_tready`` to the enable of a clock gate in the LLR unit, where the
flow had read +1.2 ps::

    fail setup/func/SS: -0.007017 ns (at least 0), m_harq_tready to clockgate$_383/ENA; 2 of 20677 endpoints miss, by 0.0079 ns in all

The constraints count the port budgets from the register nearest the mean
clock arrival, which they pick when they are read. The flow read them before
the extracted wires, and its reference register then stood 10.7 ps ahead of
the one that sign-off picks on its own extraction (293.0 against 303.7 ps).
The flow now reads the modes again whenever it times extracted wires (commit
acb0069). Its reference then came within 5.7 ps of sign-off's, and sign-off
still read -2.6 ps where the flow read +0.68 ps. Sign-off times each corner
alone, so at SS it takes the register nearest the SS mean, where the flow
takes the one that suits both corners. The ECO on the routed database now
repairs setup to 6 ps in place of 0 (commit 73cba6c).

That margin did not move the path: the ECO left the gate's enable at +0.46
ps. The path runs from the port buffer through two inverters, two OR2x6 and
an inverter, all SLVT but the port buffer, and the ICGx2 takes 51.7 ps of
setup. The ECO now gives a clock gate whose enable still misses the margin
its SLVT twin, which has the same pins and size and a shorter setup time
(commit 73f04c1). On the grade it swapped two gates::

    11_eco: clock gate clockgate$_383 to ICGx2_ASAP7_75t_SL, its enable at -1.18 ps
    11_eco: clock gate llr.u_harq_port_gate.gate to ICGx3_ASAP7_75t_SL, its enable at 0.22 ps

and the flow then read +8.76 ps of setup at SS. The other layouts have no
enable under the margin, and their final DEFs stayed byte for byte the same.

The grade's own check of the clock tree failed on one pin::

    clock_slew: mode func corner slow: tree cell pin capture_clock_buffer_5/A rise 63.0 ps over the bar 60

The tree stage had hung two memory clock buffers (BUFx24) and a capture
clock buffer on one leaf net driven by a BUFx12f, within its 50 ps target by
the placement estimate. The ECO on the routed database now sizes up a clock
buffer whose loads slew over 55 ps at SS on the extracted wires (commit
acb0069). On the grade it took that leaf buffer to BUFx24, and its loads
then read 55.2 ps in the flow.

Record runs
-----------

The layouts of commit 73f04c1 were recorded one configuration at a time with
``make NAME-signoff-run SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, while the own
checks of each layout ran beside them. Release 1.1, its ECO and the
derivative had been built on commit 73cba6c, and their final DEFs did not
change with 73f04c1. The lines are in
``runs/excerpts/signoff-34-37-verdicts.txt``.

=====================================  =============  =============  =============  =============
Figure                                 signoff-35     signoff-36     signoff-34     signoff-37
                                       ``clid``       ``clid_eco1``  ``clid_1250``  ``clid_wide``
=====================================  =============  =============  =============  =============
Verdict                                PASS, 28       PASS, 30       PASS, 28       PASS, 28
Time (UTC)                             03:41-03:53    03:53-04:07    03:26-03:41    04:07-04:21
Setup SS / hold FF                     +35.1 / +4.6   +35.0 / +4.3   +7.3 / +5.9    +37.6 / +5.4
Port registers from the mean, SS       19.6 ps        19.7 ps        29.7 ps        26.2 ps
Skew on timed pairs, SS                31.1 ps        31.2 ps        76.9 ps        64.6 ps
Worst tree pin, SS (own check)         55.8 ps        55.8 ps        56.1 ps        52.3 ps
Hold buffers (on inputs)               1,408 (911)    1,408 (911)    1,963 (839)    1,121 (539)
Placed cells                           46,711         46,711         48,579         46,043
Sustained standard-cell power          26.64 mW       26.64 mW       30.21 mW       25.36 mW
=====================================  =============  =============  =============  =============

Release 1.7 read, in the same order: setup +35.6, +35.4, +16.3 and +33.3 ps,
hold +2.8, +2.9, +5.9 and +3.6 ps, worst tree pin 54.8, 54.8, 56.3 and 51.1
ps, 1,537, 1,537, 1,640 and 1,389 hold buffers, and 25.85, 25.85, 29.98 and
25.45 mW. Release 1.1's clock network reads 7.13 mW of its 26.64 mW against
6.44 mW in release 1.7, and the tree builder made 578 buffers on the new
placement where it had made 445, so the final tree has 615 buffers against
489. Its settings did not change, and the cause was not traced. The ECO of
release 1.2 adds, removes, moves and resizes no cell, and no worst slack of
sign-off's slack items moves by more than 0.90 ps against release 1.1
(``recovery/shift/TT``). No mutant survived in any of the four runs.

Release run
-----------

The release run signoff-38 of commit 94b56fb, from a clean checkout, is in
``runs/signoff-38-release.rst``.

What was not run
----------------

* The phases 16 to 20 were written from the rule of the Resets section while
  the repaired RTL already stood in the same checkout. Phases 21 and 22
  were written from the surviving mutant's report.
* A second core reset while a group cut at the IQ input is being discarded
  with its old-LLR beats already taken; phase 19 holds them back.
* ``hresetn`` alone after beats were discarded, which leaves the tag of the
  latest discarded beat in place.
* Three or more core resets in a row, each before the first kept beat.
* DRC on more windows than the record runs' 47 for any layout of release 1.8.
* The cause of release 1.1's larger clock tree was not traced.
