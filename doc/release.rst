Huancayo-CLID releases
======================

Release 1.8
-----------

Release 1.8 repairs one more case of the discard after a core reset in every
configuration: release 1.1 ``clid``, its metal-only ECO release 1.2
``clid_eco1``, the grade ``clid_1250`` and the derivative ``clid_wide``. The
outlines, pins and floorplans are those of release 1.7, and each layout is
built anew from the repaired RTL. Release 1.2 is again the metal-only ECO of
release 1.1's new layout on its spare cells. The rule is in the
specification (Resets), and the builds in ``runs/repair-03-release-1.8.rst``.

What changes
~~~~~~~~~~~~

* A group that a core reset cut at the IQ input, while the core held none
  of its beats, is discarded from its first LLR beat after the clear if that
  beat comes before the group's remaining RE-vectors. The core notes the tag
  of the latest discarded beat until the first kept beat and discards every
  beat of that tag. Before, the group's later beats were kept and each added
  the old LLR of an earlier beat. A group whose remaining RE-vectors come no
  later than its first LLR beat is still released with weight 0, each beat
  with its own old LLR.
* After a fabric reset that overlaps a core reset, the sources must start
  afresh at a group boundary, as at bring-up, since the notes are cleared.
* The synchronizer that brings ``hresetn`` to ``clk`` is the synchronizer
  wrapper with its reset tied low.

The registers, ports, latency and throughput are unchanged. The core has 13
more flip-flops, the tag and the flag of the latest discarded beat. The
testbench has cases for a group cut at the IQ input that resumes behind its
beats at three points, a second core reset while such a group is being
discarded, both resets in that state, and a beat of either port taken at
the edge at which the reset takes effect with only its own note to discard
the group.

How it was built
~~~~~~~~~~~~~~~~

The flows are those of release 1.7, with four changes that the new layouts
needed (``runs/repair-03-release-1.8.rst``):

* The release 1.2 ECO makes the true sense of phase 7 on a spare inverter
  where the netlist has none, as in the new layout of release 1.1.
* The flow reads the modes again whenever it times extracted wires, so that
  the port budgets count from the register at the mean clock arrival on
  those wires. The grade's reference register had stood 10.7 ps ahead of
  sign-off's, and its first sign-off run missed setup by 7.0 ps on
  ``m_harq_tready`` where the flow had read +1.2 ps.
* The ECO on the routed database repairs setup to 6 ps, and a clock gate
  whose enable still misses that takes its SLVT twin. On the grade two gates
  took it.
* The ECO sizes up a clock buffer whose loads slew over 55 ps at SS on the
  extracted wires. The grade's tree had left one leaf net at 63.0 ps.

The record runs on the layouts of commit 73f04c1 wrote the rows of
``runs/signoff.csv``: the grade (signoff-34), release 1.1 (signoff-35),
release 1.2 (signoff-36) and the derivative (signoff-37) gave SIGNOFF PASS
with 28, 28, 30 and 28 checks, and every own check passed on the same
layouts. The ECO of release 1.2 uses 24 spare cells and a tie cell, adds,
removes, moves and resizes no cell, and reroutes 56 nets, and no worst slack
of sign-off's slack items moves by more than 0.90 ps against release 1.1.

The release run signoff-38 of commit 94b56fb, from a clean checkout with an
empty build folder, gave SIGNOFF PASS under the release bars on all four
configurations (29, 31, 29 and 29 checks, ``lock`` and ``record`` passing),
every own check passed, and each final DEF equals its record run's. ``make
handoff`` passed after it (``runs/signoff-38-release.rst``).

.. figure:: clid_release_1.8.png
   :width: 300px
   :alt: Routed layout of release 1.1, release 1.8

   Release 1.1's routed layout of signoff-35, drawn by ``flow/picture.tcl``.

.. figure:: clid_eco1_changes_release_1.8.png
   :width: 300px
   :alt: Spares and nets of the release 1.2 ECO, release 1.8

   The ECO of release 1.2 on that layout, drawn by ``flow/eco_picture.tcl``
   from signoff-36.

.. figure:: clid_1250_release_1.8.png
   :width: 300px
   :alt: Routed layout of the grade, release 1.8

   The grade's routed layout of signoff-34, drawn by ``flow/picture.tcl``.

.. figure:: clid_wide_release_1.8.png
   :width: 360px
   :alt: Routed layout of the derivative, release 1.8

   The derivative's routed layout of signoff-37, drawn by ``flow/picture.tcl``.

What stays open in release 1.8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sustained standard-cell power: 26.64 mW on releases 1.1 and 1.2, against
  at most 25.59 mW and within 1% of 25.58 mW (+4.2%), 30.21 mW on the grade
  and 25.36 mW on the derivative, against 29.05 and 25.04 mW. Release 1.1's
  clock network reads 7.13 mW against 6.44 mW in release 1.7, and its tree
  has 615 buffers against 489. The tree builder made them from the new
  placement with the same settings, and the cause was not traced further.
* Hold buffers: 1,408 on releases 1.1 and 1.2 (911 on inputs), 1,963 on the
  grade (839) and 1,121 on the derivative (539), against 1,000 and 400.
* Placed cells without the spares: 46,135 on release 1.1, 48,003 on the
  grade and 45,443 on the derivative, against 44,500.
* The grade starts at 53.23% utilization in release 1.1's outline, over the
  plan of 52% within 1 point.
* With ideal inputs, flat hold at the pins of release 1.2 reads -10.19 ps at
  SS and -3.38 ps at FF (release 1.7: -14.51 and -4.02 ps), because release
  1.1's tree has no hold repair for ideal inputs. The grade reads +6.44 and
  +3.19 ps and the derivative +0.43 and +3.40 ps.
* The grade's setup at SS is +7.3 ps, on ``m_harq_tready`` into the enable
  of a clock gate that the ECO gave its SLVT twin, and the derivative's hold
  at the pins with ideal inputs is +0.43 ps at SS.
* DRC draws 47 of the die's 234 windows in a run, and the layouts of release
  1.8 were drawn on their record runs' windows only.
* The notes of lost beats hold the old-LLR tags of two resets that come
  before the first kept beat, and a third drops the oldest. A fabric reset
  that overlaps a core reset clears them, so the sources must then start
  afresh at a group boundary. A new group whose tag equals a noted one, or
  that of the latest discarded beat, loses its LLR beats up to the first
  kept beat.

Release 1.7
-----------

Release 1.7 repairs the discard after a core reset in every configuration:
release 1.1 ``clid``, its metal-only ECO release 1.2 ``clid_eco1``, the
grade ``clid_1250`` and the derivative ``clid_wide``. The outlines, pins,
floorplans and flows are those of release 1.6, and each layout is built anew
from the repaired RTL. Release 1.2 is again the metal-only ECO of release
1.1's new layout on its spare cells. The rule is in the specification
(Resets), and the builds in ``runs/repair-02-release-1.7.rst``.

What changes
~~~~~~~~~~~~

* The sources can go on through a core reset. A core reset notes the tags of
  the LLR and old-LLR beats that it loses, and after the clear every LLR beat
  of a noted tag is discarded up to the first kept beat. The rest of a group
  that the reset cut in its LLR or old-LLR beats is discarded, whether the
  sources resume it or restart it, and the next group leaves with its
  weights and its own old LLRs. Before, such a group's beats were kept and
  paired with old LLRs of other beats, and its last beats could wait for ever
  for an old-LLR beat that the reset had lost, which stopped the LLR path.
* ``hresetn`` clears the notes while the core is in reset, so that bring-up
  notes nothing. At bring-up the two resets must be low together for at
  least 2 ``hclk`` cycles.
* ``rtl/clid_llr.sv`` declares every name ahead of its first use, so the
  RTL reads in front ends that follow IEEE 1800-2017, section 6.5, and
  ``make check`` reads it that way (``make rtl-standard``).

The registers, ports, latency and throughput are unchanged. The core has
121 more flip-flops: the notes, the flop that finds the reset's first cycle,
and the synchronizer that brings ``hresetn`` to ``clk``. The synchronizer is
listed as a crossing in each sign-off configuration. The testbench has cases
for a reset with old-LLR beats taken ahead, a reset in mid-group with the
sources resuming, held old-LLR beats of two groups, a second reset before the
first kept beat, both resets together, a beat taken at the edge at which the
reset takes effect, and a sweep of the reset over a burst boundary.

How it was built
~~~~~~~~~~~~~~~~

The flows are those of release 1.6, with three changes that the new layouts
needed (``runs/repair-02-release-1.7.rst``):

* Release 1.1's tree takes the slew target of the revised tree and keeps its
  own structure. Its first layout of the repaired RTL left the detector
  branch's gate at 76.8 ps and a memory clock buffer at 162.6 ps at SS. With
  the target, every pin of its tree meets the 60 ps bar, the memory clock
  nets included, so releases 1.1 and 1.2 no longer keep those nets open.
* The derivative takes 50 spare groups in place of 48, and the flow samples
  every row when it adds groups, because a register of the new netlist sat
  15.12 um from its nearest group.
* The grade starts at 53.08% utilization in its frozen outline, over the
  plan of 52% within 1 point, and its own layout check takes the open row
  ``utilization_grade``.

The release 1.2 patch is rebased on the new vector generator, with the same
changes. Sign-off refuses ``--record`` with ``--release``, so the record
runs of each layout come first, in their own runs, and the release run
follows from a clean checkout.

The record runs on the layouts of commit c047307 wrote the rows of
``runs/signoff.csv``: the grade (signoff-29), the derivative (signoff-30),
release 1.1 (signoff-31) and release 1.2 (signoff-32) gave SIGNOFF PASS with
28, 28, 28 and 30 checks, and every own check passed on the same layouts.
The ECO of release 1.2 uses 23 spare cells and a tie cell, adds, removes,
moves and resizes no cell, and reroutes 57 nets, and no worst slack outside
it moves by more than 1.90 ps against release 1.1.

The release run signoff-33 of commit e2f972f, from a clean checkout with an
empty build folder, gave SIGNOFF PASS under the release bars on all four
configurations (29, 31, 29 and 29 checks, ``lock`` and ``record`` passing), every own
check passed, and each final DEF equals its record run's. A full disk
stopped the grade's sign-off run, and the grade's and the derivative's runs
and own checks ran again in the same checkout. ``make handoff`` passed after
them (``runs/signoff-33-release.rst``).

.. figure:: clid_release_1.7.png
   :width: 300px
   :alt: Routed layout of release 1.1, release 1.7

   Release 1.1's routed layout of signoff-31, drawn by ``flow/picture.tcl``.

.. figure:: clid_1250_release_1.7.png
   :width: 300px
   :alt: Routed layout of the grade, release 1.7

   The grade's routed layout of signoff-29, drawn by ``flow/picture.tcl``.

.. figure:: clid_wide_release_1.7.png
   :width: 360px
   :alt: Routed layout of the derivative, release 1.7

   The derivative's routed layout of signoff-30, drawn by ``flow/picture.tcl``.

What stays open in release 1.7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sustained standard-cell power: 25.85 mW on releases 1.1 and 1.2, against
  at most 25.59 mW and within 1% of 25.58 mW (+1.1%), 29.98 mW on the grade
  and 25.45 mW on the derivative, against 29.05 and 25.04 mW. Against
  release 1.6, release 1.1's flops read 0.19 mW more, its logic 0.10 mW and
  its clock 0.07 mW. The causes were not traced further.
* Hold buffers: 1,537 on releases 1.1 and 1.2 (1,041 on inputs), 1,640 on
  the grade (920) and 1,389 on the derivative (735), against 1,000 and 400.
* Placed cells without the spares: 45,907 on release 1.1, 47,302 on the
  grade and 45,755 on the derivative, against 44,500.
* The grade starts at 53.08% utilization in release 1.1's outline, over the
  plan of 52% within 1 point.
* With ideal inputs, flat hold at the pins of release 1.2 reads -14.51 ps at
  SS and -4.02 ps at FF (release 1.6: -13.10 and -8.58 ps), because release
  1.1's tree has no hold repair for ideal inputs. The grade reads +12.55 and
  +5.92 ps and the derivative +5.36 and +3.61 ps.
* Release 1.1's hold at FF is +2.8 ps, on ``s_llr_tdata[247]`` into its
  port register.
* DRC draws 47 of the die's 234 windows in a run, and the layouts of release
  1.7 were drawn on their record runs' windows only.
* The notes of lost beats hold the old-LLR tags of two resets that come
  before the first kept beat, and a third drops the oldest. A fabric reset
  that overlaps a core reset clears them, and a new group whose tag equals a
  noted one loses its LLR beats up to the first kept beat.

Release 1.6
-----------

Release 1.6 repairs four function defects of the core in every
configuration: release 1.1 ``clid``, its metal-only ECO release 1.2
``clid_eco1``, the grade ``clid_1250`` and the derivative ``clid_wide``.
The outlines, pins, floorplans and flows are those of release 1.5, and each
layout is built anew from the repaired RTL. Release 1.2 is again the
metal-only ECO of release 1.1's new layout on its spare cells. The rules are
in the specification (Release rule, Memories, Resets), the review in the
design review, section Review of the release 1.6 repairs, and the builds in
``runs/repair-01-release-1.6.rst``.

.. figure:: clid_routed.png
   :width: 300px
   :alt: Routed layout of release 1.1, release 1.6

   Release 1.1's routed layout of signoff-22, drawn by ``flow/picture.tcl``.

What changes
~~~~~~~~~~~~

* A group that starts while four or more groups are undecided keeps its LLR
  beats waiting for its weight. The block lists the undecided groups in 16
  entries, enough for groups of one RE-vector at the full input rate.
* The detector judges every group against its own entry after any number of
  short groups. Before, eight or more short groups left a stale record in
  place, and every later group was compared with it and wrote into its entry.
* After the memory clear, only the LLR beats of groups that the reset cut are
  discarded. Bring-up and a reset with nothing in flight lose no group.
* A commit that ``hresetn`` ends reaches the core whole or not at all. The
  fabric copies the configuration when a commit request rises, outside its
  reset, and the core loads the copy.

The registers, ports, latency and throughput are unchanged. For software,
the discard after a core reset and the configuration after a fabric reset
during a commit now follow the specification's Resets section. The
testbench has a case for each defect, and ``make commit-check`` holds the
configuration at the crossing from the request's rise to the core's load.

How it was built
~~~~~~~~~~~~~~~~

The repaired netlist has about 200 um2 more cells, so the flow now keeps
release 1.1's core for every later netlist, and the derivative its own,
instead of sizing the core from the netlist (``runs/repair-01-release-1.6.rst``).
Release 1.1's layout starts at 52.7% utilization. The ECO script of release
1.2 now finds the loads of the decision and the write-back on either sense of
phase 7, and uses 24 spare cells and a tie cell. The test-mode bypass of the reset
synchronizer is a kit cell, because the mux that synthesis built let
``rst_n`` reach the reset tree with ``test_mode`` at 0, which failed the
reset crossing.

The record runs of commit d3c8d7a wrote the rows of ``runs/signoff.csv``.
Release 1.1 (signoff-22) and release 1.2 (signoff-23) gave SIGNOFF PASS with
28 and 30 checks, every own check passed on both layouts, and the ECO changed
no cell and rerouted 58 nets. The grade (signoff-24) failed the ``clocks``
and ``electrical`` checks and the derivative (signoff-25) the ``clocks``
check, and both missed the slew bar of the own check ``clock_slew``. The
revised tree hung the capture buffers on far taps, so their wires loaded the
tree's nets. Commit bde1cc9 lets each capture group take a nearer tap or a
buffer beside the tap's driver, counts the slew of the tap net's own pins,
and keeps the cells on the port nets through the setup repair at global
route. Release 1.1's layout comes out byte for byte on that commit. The
grade's record run signoff-26 on it gave SIGNOFF PASS with 28 checks, every
own check passed on the same layout, and ``make grade-handoff`` passed with
the abstract equal to release 1.2's. ``make handoff`` on commit d3c8d7a wrote
and read back the views of release 1.2.

The derivative needed two more changes of the tree stage. The tree builder
left two clock gates driving leaf buffers 95 and 112 um apart, beyond what
the largest gate drives within the slew target, and the stage now puts a
buffer after such a gate. The LLR unit's registers came 48 ps late at SS,
because the tap near the root that the unit needs was over the target by
the placement estimate and so barred. The derivative therefore sizes its
tree before the gates hang and lets a tap net end up to 4 ps over its own
slew. Release 1.1 and the grade come out byte for byte. The derivative's
record run signoff-27 on commit a184e68 gave SIGNOFF PASS with 28 checks,
every own check passed on the same layout, and ``make wide-handoff`` passed
with the pins on their edges.

The release run signoff-28 of commit 7fa72a0, from a clean checkout with an
empty build folder, gave SIGNOFF PASS under the release bars on all four
configurations (29, 31, 29 and 29 checks, ``lock`` and ``record`` passing),
every own check passed, and each final DEF equals its record run's. ``make
handoff`` passed after it (``runs/signoff-28-release.rst``). The README's
table holds the figures of the four layouts.

.. figure:: clid_1250_release_1.6.png
   :width: 300px
   :alt: Routed layout of the grade, release 1.6

   The grade's routed layout of signoff-26, drawn by ``flow/picture.tcl``.

.. figure:: clid_wide_release_1.6.png
   :width: 360px
   :alt: Routed layout of the derivative, release 1.6

   The derivative's routed layout of signoff-27, drawn by ``flow/picture.tcl``.

What stays open in release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sustained standard-cell power: 29.96 mW on the grade and 25.52 mW on the
  derivative, against 29.05 and 25.04 mW. Release 1.1 reads 25.50 mW against
  25.59 mW and release 1.2 25.50 mW, within 1% of 25.58 mW.
* Hold buffers: 1,042 on releases 1.1 and 1.2 (824 on inputs), 2,557 on the
  grade (1,530) and 1,886 on the derivative (947), against 1,000 and 400.
* The grade's setup at SS is +7.9 ps (release 1.5: +22.2 ps), on
  ``s_harq_tvalid`` into the HARQ port gate.
* Releases 1.1 and 1.2 keep the tree of release 1.1. Their memory clock nets
  read up to 88.4 ps at the memory pins and 103.8 ps at the buffers at SS,
  under the pending rows, and hold at the pins with ideal inputs reads
  -13.10 ps at SS and -8.58 ps at FF on release 1.2. The tree of release 1.5
  on release 1.1's new layout left the capture buffers' net at 88.8 ps at
  SS, so it was not taken (``runs/repair-01-release-1.6.rst``).
* Release 1.1's hold at FF is +0.8 ps, on ``s_harq_tdata[8]`` into its port
  register.
* The derivative's worst tree pin is 57.4 ps at SS, 2.6 ps under the bar, at
  the input of an LLR memory's clock buffer on the unit's root net. Its tap
  allowance lets a tap net end over the 50 ps target of the placement
  estimate, which holds margin for routing.
* DRC draws 47 of the die's 234 windows in a run. The derivative's record
  run and seeds 1 to 16 drew 127 of the 139 windows that hold its column
  registers, spares, SLVT paths and changed clock cells, and the grade's
  record run and seeds 1 to 14 drew 129 of its 146, none with a judged
  marker. Release 1.1's layout was drawn on 47 windows only.
* ``rtl/clid_llr.sv`` reads ``llr_skid_enter`` ahead of its declaration,
  which synthesis reports as a warning.

Release 1.5
-----------

Release 1.5 gives the grade ``clid_1250`` and the derivative ``clid_wide`` a
new clock tree. Their netlists, outlines, pins, floorplans and placements are
those of releases 1.3 and 1.4, and the RTL was not changed. The tree is
rebuilt from the placed database, so the base layers are new. Releases 1.1
and 1.2 keep their tree, because a tree needs new base layers and 1.2 is a
metal-only change of 1.1, and their final DEFs stay those of signoff-08 and
signoff-09. The plan is in the specification, section Clock tree of release
1.5, the review in the design review, section Review of the release 1.5 clock
tree, and the layouts in ``runs/clock-02-grade.rst`` and
``runs/clock-02-wide.rst``.

.. figure:: clid_1250_release_1.5.png
   :width: 300px
   :alt: Routed layout of the grade, release 1.5

   The grade's routed layout of signoff-21, drawn by ``flow/picture.tcl``.

.. figure:: clid_wide_release_1.5.png
   :width: 360px
   :alt: Routed layout of the derivative, release 1.5

   The derivative's routed layout of signoff-17, drawn by ``flow/picture.tcl``.

Three faults of the earlier tree are mended:

* Each memory's clock pins hang on a BUFx12f, BUFx16f or BUFx24 of their own,
  chosen for 50 ps of slew at SS before arrival, and fed only from the tree.
  The memory clock pins read at most 36.8 ps at SS, against 122.7 ps before.
* The LLR unit's gate hangs at the mean, and the leaf gates of the registers
  that take the LLR and HARQ port registers' data hang higher in the same
  branch, about 10 ps ahead of the port registers at FF. The gates stay below
  ``llr_gate``, so every register keeps its gate and enable.
* Hold is also repaired in a mode with ideal inputs, without the driving cell
  of the constraints.

The tree is built to 40 ps, and every tree buffer and clock gate whose loads
read over 50 ps at SS is sized up. The own check ``clock_slew`` now holds every
pin of the clock tree to 60 ps at SS, TT and FF in both modes: buffers,
inverters, gates, register and latch clock pins and the memories' clock pins.

The record run of the derivative, signoff-17 (commit c6b118e), gave SIGNOFF
PASS with 28 checks passing and wrote its rows of ``runs/signoff.csv``, and
every own check passed on the same layout. The grade's first record run,
signoff-18 (commit c6b118e), failed only on hold at FF, by 0.53 ps on five LLR
inputs, and the grade's routed ECO now pads hold to 8 ps. Its record run
signoff-19 (commit 9ccac77) gave SIGNOFF PASS with 28 checks, wrote its rows,
and every own check passed on the same layout. ``make grade-handoff`` and
``make wide-handoff`` wrote and read back both layouts' views, and each
abstract equals that of release 1.3 or 1.4 in SIZE and every pin shape.
The release run signoff-20 ran ``make signoff SIGNOFF_ARGS=--release`` from a
clean checkout of commit 42b8b46 with an empty build folder, in 2 hours 52
minutes. It gave SIGNOFF PASS on all four configurations, every own check
passed on all four layouts, and the final DEFs equal those of signoff-08 and
signoff-09 for releases 1.1 and 1.2, and those of signoff-19 and signoff-17
for the grade and the derivative. ``make handoff`` then passed in the same
checkout (``runs/signoff-20-release.rst``).

After signoff-20, the grade's tree step also takes out the tree buffers that
the hanging leaves with no load (``CLOCK_TREE_PRUNE=1``, commit 1e7ff1b): 19
buffers that drew 0.12 mW. It was the best of the power trials in
``runs/power-01-clock-tree.rst`` that gives no margin away against release
1.3: the sustained power fell from 29.54 to 29.22 mW, hold at FF rose from
+1.9 to +2.8 ps (release 1.3: +2.7 ps), and the inputs take 164 fewer hold
cells, for 3.2 ps of setup at SS on the same path (+22.2 ps, release 1.3:
+4.0 ps). Its record run signoff-21 (commit 1e7ff1b) gave SIGNOFF PASS with
28 checks and wrote the grade's rows, every own check passed on the same
layout, and ``make grade-handoff`` passed, its abstract equal to release
1.3's. The grade's column below holds its figures. A release run of the four
configurations with this layout (commit 45b4890) was lost with its machine
before it ended. The derivative keeps the layout of signoff-17, since
the same step would take its setup at SS 0.6 ps under release 1.4's.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

=============================================  =============================  ==============================  ==============================
Target                                         Required                       Grade (signoff-21)              Derivative (signoff-17)
=============================================  =============================  ==============================  ==============================
Sign-off                                       SIGNOFF PASS                   PASS, 28 checks                 PASS, 28 checks
Clock-tree slew, every pin, corner and mode    at most 60 ps                  56.9 ps at SS, 52.5 at TT,      51.2 ps at SS, 48.5 at TT,
                                                                              51.2 at FF (own check)          48.2 at FF (own check)
Memory clock pins                              at most 60 ps                  36.9 ps at SS                   36.8 ps at SS
Hold buffers                                   at most 1,000, 400 on inputs   1,619, 648 on inputs            1,296, 610 on inputs
                                               (1,696 and 2,398 before)
Hold at the pins with ideal inputs             at least 0 at SS and FF        +7.00 ps at SS, +2.61 ps at FF  +2.70 ps at SS, +2.33 ps at FF
Setup, func and shift, SS and FF               at least 0                     +22.2 ps at SS, +142.5 ps at    +36.8 ps at SS, +197.5 ps at
                                                                              FF; shift +3.07 ns              FF; shift +3.03 ns
Hold, func and shift, SS and FF                at least 0                     +2.8 ps at FF, +5.8 ps at SS    +3.1 ps at FF, +8.6 ps at SS
Fmax at SS                                     reported against 1.256 GHz     1.286 GHz (777.8 ps)            1.175 GHz (852.0 ps)
Standard-cell power, sustained run at TT       at most 29.05 and 25.04 mW     29.22 mW (missed)               25.51 mW (missed)
Cell leakage at TT                             reported                       0.093 mW (flow)                 0.078 mW (flow)
Idle against sustained, gated flops            at most 15%, at least 90%      4.2%, 95.1%                     4.6%, 95.1%
Port registers from the mean at SS             within 40.0 and 44.4 ps        25.8 ps (``port_tag``)          38.8 ps (``llr_skid_data1``)
Static IR drop, 3 mW (3.34 mW) for each SRAM   at most 3% per rail            2.02% VDD, 1.16% VSS            1.08% VDD, 1.77% VSS
SLVT share of cells                            at most 28%                    5.6%                            3.3%
Cells                                          at most 80,000                 47,118 placed (47,401 before)   45,502 placed (46,482 before)
Throughput, weight latency                     367 M RE-vectors/s, 32 cycles  1,250, 18                       1,125, 18
Function, equivalence                          bench passes, proved           pass (``bench``, ``gatesim``,   pass (``bench``, ``gatesim``,
                                                                              ``equiv``, ``rtl``)             ``equiv``, ``rtl``)
Scan, columns, spares                          16 chains, 1 um, 480 in 48     16 chains, 0.000 um, 480        16 chains, 0.000 um, 480
=============================================  =============================  ==============================  ==============================

The own checks' figures are from the record layouts. Release 1.5's grade
layout of signoff-19, repeated by signoff-20, read: setup +25.4 ps at SS and
hold +1.9 ps at FF, 29.54 mW sustained (4.3% idle), clock-tree pins at most
56.2, 45.3 and 44.0 ps at SS, TT and FF, 1,592 hold buffers (812 on inputs),
ideal-input hold +4.75 and +1.77 ps, port registers 28.0 ps from the mean and
47,176 placed cells. The hold-buffer counts
are the flow's (``make layout-hold-report``), split by class in the run
records.

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

One checkout rebuilds all four configurations at their latest release: 1.1,
1.2 and release 1.5 of the grade and the derivative. From a clean checkout
of commit 42b8b46 with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` took 2 hours 52 minutes in
signoff-20 on the machine's 15 cores, beside trial layouts. The layouts took
32 minutes and the four sign-off runs 2 hours 20 minutes. ``make handoff``
then took 19 minutes in the same checkout. Later commits add only
settings that are off by default, the power check's cell table and records:
the grade and the derivative, rebuilt from their placements on commit
f512bda, gave every stage's DEF byte for byte.

What stays open in release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The release run of the grade's layout of signoff-21 (commit 45b4890) was
  lost with its machine before it ended, and release 1.6 builds the grade
  anew; signoff-20 covers the layout of signoff-19.
* Hold buffers: the grade places 1,619 (648 on inputs) and the derivative
  1,296 (610 on inputs), against at most 1,000 and 400. Six layouts of the
  grade and five of the derivative were tried in ``runs/clock-02-*.rst``,
  and five and three more in ``runs/power-01-clock-tree.rst``. The inputs need padding at FF
  because the port registers lead the mean there by only 4 to 11 ps, while the
  clocks check bounds their lead at SS. The skid registers must launch about
  45 ps after the register files' clock for the macros' 50 ps hold, which the
  single memory lead of 35 ps cannot give together with an early capture. The
  scan links that leave the moved gates add 68 cells on the derivative and
  118 on the grade.
* Standard-cell power: the sustained run reads 29.22 mW on the grade and 25.51
  mW on the derivative, 0.17 and 0.48 mW over the releases' own figures. On
  the layouts of signoff-19 and signoff-17 the clock's share had grown by 0.55
  and 0.57 mW. The 28 buffers that clock the
  capture registers take 0.64 and 0.49 mW, and the leaf buffers that the
  hanging leaves with no load 0.12 and 0.06 mW, while the removed delay cells
  saved 0.1 to 0.2 mW. Five trial layouts of the grade and three of the
  derivative (``runs/power-01-clock-tree.rst``) tried power recovery on the
  global routes, taking out the unloaded tree buffers, a tree built to 45 ps
  and smaller capture buffers. The best came to 29.08 mW on the grade (4.7 ps
  of setup given up against signoff-19) and 25.23 mW on the derivative, both
  still over. Taking out the unloaded buffers (``CLOCK_TREE_PRUNE=1``) saves
  0.32 and 0.28 mW and pads fewer inputs, at 3.2 and 3.9 ps of setup. The
  grade takes it; the derivative does not, since its setup would fall 0.6 ps
  under release 1.4's.
* DRC has drawn 99 of the 145 windows that hold the grade's column
  registers, spares, SLVT cells of the worst paths and changed clock cells,
  with the record run's draw and seeds 1 to 3, and 111 of the derivative's
  143 with seeds 1 to 6, none with a judged marker (``make grade-drc-windows
  GRADE_DRC_SEEDS="1 2 3"``, ``make wide-drc-windows WIDE_DRC_SEEDS="1 2 3 4 5
  6"``). The windows never drawn are listed in the run records.
* The derivative's hold at FF is +3.1 ps, 1.8 ps under release 1.4's +4.9 ps,
  on ``llr.llr_skid_data0[252]`` into a register file's write data. Trial B
  of ``runs/power-01-clock-tree.rst`` read +3.5 ps there, but its setup at SS
  fell to +32.9 ps, 0.6 ps under release 1.4's, so it was not taken.
* Sign-off's ``equiv`` check passes on all four configurations, but notes in
  signoff-20 that 629 to 634 of its 28,422 compare points
  (``cov.pair_imag[0][10]`` and kin) rest on 20,000 random cycles rather than
  a proof. The project's own proofs cover release 1.1's synthesized and
  placed netlists only.

Releases 1.1 and 1.2 keep their memory clock nets over the bar, as the rows
``clock_slew_clid`` and ``clock_slew_clid_eco1`` of ``signoff/pending`` state.
A later metal-only change on the spares could not bring them in. The
strongest spare cell is a BUFx2, which reads 148 ps at SS on one memory clock
pin (25 fF) and 293 ps on a register file's pair (50 fF), against 77 and 150
ps for the BUFx4f that drives them now. 60 ps at SS needs about a BUFx8 on
25 fF (46 ps) and a BUFx12f on 50 fF (58 ps), which only new base layers can
place.

Release 1.4
-----------

Release 1.4 is the derivative ``clid_wide``: release 1.2's function, revision
2 of the detector rule, laid out anew for a landscape slot at the mission
clock of 1.125 GHz. Its die is 176.256 um by 125.82 um (22,177 um2, width
1.401 times the height), against at most 22,500 um2 and a ratio of 1.39 to
1.41 in its own locked limits. The IQ and LLR streams enter on the north edge,
the HARQ ports stand on the south edge, the AHB port, ``hclk``, ``hresetn``
and the mask on the west edge, and ``clk``, ``rst_n`` and the test ports on
the east edge. The netlist is the synthesis of the patched RTL at 888.8 ps,
the same that release 1.2 builds for its equivalence check, and the
constraints, testbench, model and vectors are release 1.2's. The RTL was not
changed. The floorplan and budgets are in the specification, section
Derivative in a landscape outline, the review in the design review, section
Review of the landscape derivative, and the runs in
``runs/wide-01-first-layout.rst``. The integration guide has a section on
the slot.

.. figure:: clid_wide_routed.png
   :width: 360px
   :alt: Routed layout of the landscape derivative

   The derivative's routed layout, drawn by ``flow/picture.tcl`` from the
   layout of signoff-14.

The record run signoff-14 (commit 88dbdbc) gave SIGNOFF PASS on the derivative
with 28 checks passing, and every own check passed on the same layout. It
wrote the derivative's rows of ``runs/signoff.csv``. The record run before it,
signoff-13 on the layout without the port-register step of the ECO, failed
only the clocks check, on one port register that led the mean by 44.6 ps
against 44.4 ps. ``make signoff-wide SIGNOFF_ARGS=--release`` from a clean
checkout of commit 15eeb59 with an empty build folder (signoff-15) rebuilt the
derivative to the same final DEF, byte for byte, and gave SIGNOFF PASS under
the release bars with 29 checks passing and ``record`` holding 23 of 23
figures. Every own check then passed on that layout, with the same figures as
on signoff-14's. The target took 64 minutes. ``make handoff`` in a second
clean checkout of 15eeb59 wrote and read back the views of releases 1.2, 1.3
and 1.4 and passed. There the grade's abstract equalled release 1.2's, and the
derivative's held its pins on their edges in bit order, with SIZE 176.256 BY
125.82. The record is ``runs/signoff-15-release-1.4.rst``.

The release run of all four configurations, signoff-16, ran ``make signoff
SIGNOFF_ARGS=--release`` from a clean checkout of commit 45890f2 with an
empty build folder. It gave SIGNOFF PASS on ``clid``, ``clid_eco1``,
``clid_1250`` and ``clid_wide``, and every own check passed on the four
layouts, whose final DEFs equal those of signoff-08, signoff-09, signoff-11
and signoff-14. The target took 3 hours 3 minutes. ``make handoff`` then
passed in the same checkout, and again in a clean checkout of commit d865603
that was given a copy of those layouts. The record is ``runs/signoff-16-release.rst``.

How it is built
~~~~~~~~~~~~~~~

``make wide-layout`` runs release 1.1's flow on that netlist into
``build/clid_wide/``, with four settings of its own: ``FLOORPLAN_OUTLINE``
set to ``landscape``, the baseline macros at half the core width, 48 spare
groups and an SLVT ceiling of 28% in the final check. The floorplan script
serves both outlines and finds the macros and ports by query. In the
landscape outline it sizes the core at the row count nearest 52%, places the
hold-buffer pairs at 0.3 and 0.7 of the core width on the phase of the M9
straps that reaches both of their macros, stands the baseline pair between
them, top aligned, and the counter pair at the west edge, and spreads each
pin group in bit order with its handshake between the halves of its lanes.
The scan chains are numbered along the edge of their ports. The spare groups
that the macros displace are added at the free sites farthest from every
group. The routed ECO clocks a port register later through a buffer of its
own when it leads the mean by more than the clocks check allows, which the
derivative needed for ``s_llr_tready`` and ``s_harq_tready``. ``make
signoff-wide`` signs it off with ``signoff/clid_wide.toml`` and runs every
own check on it, with the sustained power held to 26.9 mW.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

=============================================  ===============================  =====================================
Target                                         Required                         Release 1.4 (signoff-14)
=============================================  ===============================  =====================================
Setup, func and shift, SS to FF, 5% OCV        at least 0                       +33.5 ps at SS in func, on
                                                                                ``s_harq_tvalid`` into its port gate
Hold, func and shift, SS to FF                 at least 0                       +4.9 ps at FF
SLVT share of cells                            at most 28%                      3.5% (1,608 cells)
Standard-cell power, sustained at TT           at most 26.9 mW                  25.04 mW (release 1.2: 25.58 mW)
Idle against sustained                         at most 15%                      4.1%
Flops behind clock gates                       at least 90%                     95.1%
Static IR drop, 3 mW for each SRAM             at most 3% per rail              1.08% VDD, 1.55% VSS
Clock-pin slew at TT, every corner and mode    at most 60 ps                    34.0 ps at TT; 51.9 ps at SS and
                                                                                26.6 ps at FF (own check, signoff-16)
Port registers from the mean clock arrival     within 5% (44.4 ps) or 30 ps     35.5 ps at SS
Hold buffers                                   reported (1,410 and 1,696)       2,398: 569 on inputs, 1,725 on
                                                                                register paths, 104 on scan paths
Cells                                          at most 80,000                   39,792 synthesized, 46,482 placed
Throughput                                     at least 367 M RE-vectors/s      1,125
Weight latency                                 at most 32 cycles                18
Scan, four-state check, columns, spares        16 chains, pass, 1 um, 480       16 chains, pass, 0.000 um, 480 in
                                                                                48 groups
Equivalence (``equiv``, ``rtl``)               against the patched RTL          pass
Die                                            at most 22,500 um2, width 1.39   22,177 um2, 1.401
                                               to 1.41 times height
Abstract                                       read back, SIZE of the die,      read back, SIZE 176.256 BY 125.82
                                               pins on their edges
=============================================  ===============================  =====================================

The derivative meets 1.169 GHz at SS (888.8 ps less 33.5 ps), as release 1.1
does. Cell leakage at TT is 0.073 mW in the flow, against 0.066 mW in release
1.1's.

Rebuilding the releases
~~~~~~~~~~~~~~~~~~~~~~~

One checkout rebuilds all four. ``make signoff SIGNOFF_ARGS=--release``
builds the layouts of releases 1.1, 1.3 and 1.4 two at a time and the ECO of
release 1.2 on release 1.1's, then runs the four sign-off runs one at a
time, while the own checks of each layout run beside them. ``make handoff``
then writes and reads back the views of releases 1.2, 1.3 and 1.4. The
changes to the common scripts leave releases 1.1 to 1.3 as they were.
From a clean checkout with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` took 3 hours 3 minutes in
signoff-16 on the machine's 15 cores. The layouts took 27 minutes and the
four sign-off runs 2 hours 37 minutes, most of each in its single-threaded
timing audits. The own checks ran beside the first two sign-off runs.
``make handoff`` then took 15 minutes in the same checkout. The final DEFs
of releases 1.1 to 1.4 equal those of signoff-08, signoff-09, signoff-11 and
signoff-14.

Open items of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~

* The derivative places 2,398 hold buffers, against 1,410 in release 1.1
  and 1,696 in the grade. Of them, 1,420 pad the short paths from the LLR and
  HARQ port registers, which are clocked ahead of the mean, to the registers
  after them, about 50 ps later at FF. A lower lead of those port gates was
  not tried. It places 45,906 cells without its spares, above release 1.1's
  own target of 44,500.
* DRC has drawn 111 of the 135 windows that hold the derivative's column
  registers, spare cells and SLVT cells of the worst paths, with the default
  draw of signoff-14 and seeds 1 to 10, none with a judged marker (``make
  wide-drc-windows WIDE_DRC_SEEDS="1 2 3 4 5 6 7 8 9 10"``). The same draws
  cover 146 of the die's 234 windows. The 24 others of the 135 are listed in
  ``runs/wide-01-first-layout.rst``.
* With ideal inputs in place of the drivers, flat timing of the
  derivative's views reads hold at -2.02 ps at FF and +1.66 ps at SS
  (signoff-15's and signoff-16's ``make handoff``), as release 1.2's read
  -4.40 ps at SS.
* The memories' clock pins read about 81 ps of slew at TT and 122 ps at SS
  in all four layouts, against the 60 ps that sign-off and the own check set
  on the registers' clock pins only. The worst are the hold-buffer memories
  whose own clock buffer is a BUFx4f. The slew is inside the memories'
  Liberty limits, whose views are typical only.
* Every open item of release 1.2 on the function and the macros' views
  stands for the derivative too.

Release 1.3
-----------

Release 1.3 is the 1.25 GHz speed grade ``clid_1250``: release 1.2's
function, revision 2 of the detector rule, synthesized and laid out anew for
a core clock of 0.800 ns at SS. It keeps release 1.1's outline, pins, pin
layers and power grid, so the SoC can take either grade in the same slot.
``hclk`` stays at 400 MHz and mode ``shift`` at 200 MHz. The RTL is release
1.2's patched copy, with no change for the grade, and the testbench runs at
0.800 ns. The first layout met every target of the grade. The record is
``runs/grade-01-first-layout.rst``, and the budgets are in the
specification, section Speed grade at 1.25 GHz.

.. figure:: clid_1250_routed.png
   :width: 360px
   :alt: Routed layout of the 1.25 GHz grade

   The grade's routed layout, drawn by ``flow/picture.tcl`` from the layout
   of signoff-11, with the macros where release 1.1 places them.

The record run signoff-11 (commit 81e39f9) gave SIGNOFF PASS on the grade,
every own check passed on its layout, and it wrote the grade's rows of
``runs/signoff.csv``. ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit 261c181 with an empty build folder (signoff-12) rebuilt
release 1.1, the ECO of release 1.2 and the grade, each final DEF equal to
that of its record run, the grade's byte for byte. It gave SIGNOFF PASS on
all three under the release bars, on the grade with 29 checks passing and
``record`` holding 23 of 23 figures. Every own check passed on all three
layouts, and ``make handoff`` passed for releases 1.2 and 1.3. The record is
``runs/signoff-12-release-1.3.rst``.

``signoff/pending`` lists the targets of release 1.1 that releases 1.2 and
1.3 keep missing, each under the own script that measures it. signoff-12
showed that ``--release`` does not count those rows as open.

How it is built
~~~~~~~~~~~~~~~

``make grade-layout`` synthesizes the patched copy against
``constraints/clid_1250_func.sdc`` and runs release 1.1's flow into
``build/clid_1250/``. Three settings differ: ``FLOORPLAN_CORE`` holds release
1.1's core (123.984 x 174.420 um with a 38.34 um LLR strip), which gives the
same outline, pin places and macro places, the final check allows 28% SLVT,
and synthesis reads the grade's constraints. The grade has the same scan
chains, clock gates, register columns and 480 spare cells in 48 groups as
release 1.1, so it can take metal ECOs in the same way. ``make
signoff-grade`` signs it off with ``signoff/clid_1250.toml`` and runs every
own check on it with the grade's constraints and clock.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

=============================================  =============================  ==================================
Target                                         Required                       Release 1.3 (signoff-11)
=============================================  =============================  ==================================
Setup, func and shift, SS to FF, 5% OCV        at least 0                     +4.0 ps at SS in func
Hold, func and shift, SS to FF                 at least 0                     +2.7 ps at FF
SLVT share of cells                            at most 28%                    7.0%
Standard-cell power, sustained at TT           at most 30.7 mW                29.05 mW
Idle against sustained                         at most 15%                    4.43%
Flops behind clock gates                       at least 90%                   95.1%
Static IR drop, 3.34 mW for each SRAM          at most 3% per rail            2.26% VDD, 1.10% VSS
Clock-pin slew at TT                           at most 60 ps                  33.1 ps
Port registers from the mean clock arrival     within 5% (40 ps) or 30 ps     20.4 ps at SS
Cells                                          at most 80,000                 40,547 synthesized, 47,401 placed
Throughput at 0.800 ns                         at least 367 M RE-vectors/s    1,250
Weight latency                                 at most 32 cycles              18
Scan, four-state check, columns, spares        as release 1.1                 16 chains, pass, 0.000 um, 480
Equivalence (``equiv``, ``rtl``)               against the patched RTL        pass
Abstract                                       SIZE and pins of release 1.1   equal (``make handoff``)
=============================================  =============================  ==================================

Release 1.1 meets 1.168 GHz at SS (888.8 ps less its 33.0 ps of setup
slack) and the grade 1.256 GHz (800 ps less 4.0 ps). Cell leakage at TT is
0.096 mW in the grade's flow, against 0.066 mW in release 1.1's.

Rebuilding the releases
~~~~~~~~~~~~~~~~~~~~~~~

One checkout rebuilds all three. ``make signoff SIGNOFF_ARGS=--release``
builds and signs off release 1.1 (``build/clid/layout``), the ECO of release
1.2 on it (``build/clid_eco1/layout``) and the grade
(``build/clid_1250/layout``), each with every own check. ``make handoff``
then writes release 1.2's views into ``build/clid_eco1/handoff`` and the
grade's into ``build/clid_1250/handoff``, reads each back, and compares the
grade's abstract with release 1.2's. The grade's changes to the common flow
scripts leave releases 1.1 and 1.2 as they were: their final DEFs equal
those of signoff-08 and signoff-09.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

* Setup at SS keeps 4.0 ps and hold at FF 2.7 ps, less than release 1.1's
  33.0 and 4.9 ps.
* The grade places 1,696 hold buffers and 47,401 cells, more than release
  1.1, whose own targets on both were already missed.
* DRC has drawn 89 of the 92 windows that hold the column registers and the
  SLVT cells of the worst paths, with the default draw and seeds 1 to 17, all
  without a judged marker (``make grade-drc-windows``). Windows (9,1), (11,8)
  and (12,13) were never drawn.
* With ideal inputs in place of the drivers, flat timing of the grade's
  views reads hold at -7.81 ps at SS and -4.23 ps at FF (the hand-off of
  signoff-16). It had not been recorded before.
* Every open item of release 1.2 on the function and the macros' views
  stands for the grade too.

Release 1.2
-----------

Release 1.2 of ``clid`` is release 1.1 with revision 2 of the detector rule,
made by a change in metal only: 22 spare cells and one spare tie cell that
release 1.1 already holds are rewired, and 56 nets are routed again. No cell
was added, removed, moved or resized, and the base layers, the pins and the
clock tree are those of release 1.1. The record is
``runs/eco-01-quiet-groups.rst``.

.. figure:: clid_eco1_changes.png
   :width: 360px
   :alt: Spares and nets of the release 1.2 ECO

   The ECO on release 1.1's layout, drawn by ``flow/eco_picture.tcl`` from
   signoff-09. It shows the 22 spare cells in use and the 56 rerouted nets,
   most of them between the detector's trace registers and its decision
   logic west of the baseline macros.

``make signoff`` rebuilds release 1.1, signs it off with
``signoff/clid.toml``, builds the ECO on the database that it just rebuilt,
and signs that off with ``signoff/clid_eco1.toml``, each with every own
check. The record run signoff-09 (commit bde48f1) gave SIGNOFF PASS on the
ECO with every own check passing, and its figures are the ``clid_eco1`` rows
of ``runs/signoff.csv``. ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of commit 0367138 with an empty build folder (signoff-10) gave
SIGNOFF PASS under the release bars on both configurations, with the same
layouts and figures and every own check passing on both, and ``make
handoff`` wrote and read back release 1.2's views.

What changes for software
~~~~~~~~~~~~~~~~~~~~~~~~~

A quiet group, a well-formed group whose trace is 0 as in a muted or blanked
symbol, is decided as clean and leaves its baseline entry as it is, also in a
relearning burst. ``VERSION[7:0]`` reads 2. Everything else is as in release
1.1: the ports, the registers and their reset values, malformed groups, the
LLR path and the latency bound. The integration notes, section Detector
revisions, say what a muted symbol did under revision 1 and when to write
``LEARN.RELEARN`` again.

How it was built
~~~~~~~~~~~~~~~~

The change to the RTL, the model, the vector generator and the testbench is
one patch, ``eco/quiet_groups.patch``. ``make eco-source`` applies it to a
copy in the build folder and fails if it does not apply exactly, so the
committed sources stay those of release 1.1. The ECO stages run on the final
database of release 1.1 as ``make`` rebuilds it, never on a committed one:
``flow/eco_rewire.tcl`` finds the nets by query and case analysis, takes the
nearest free spares, rewires them and routes the changed nets globally, and
``flow/eco_route.tcl`` routes them in detail. Sign-off's frozen check holds
the ports, pins, pin order, outline, placement, base layers, clock tree and
the layers below M1 and above M7 to release 1.1's final DEF.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

=======================================  ===========================  =====================================
Target                                   Required                     Release 1.2 (signoff-09)
=======================================  ===========================  =====================================
Cells added, removed, moved, resized     0                            0, 0, 0, 0, met
Base layers, pins, clock tree            unchanged                    unchanged, met
Nets rerouted                            at most 150                  56, met
Setup and hold, both modes, SS and FF    at least 0                   +33.0 ps setup at SS, +4.86 ps hold
                                                                      at FF, met
Worst slack of untouched paths           within 2 ps of release 1.1   within 1.96 ps, met
Standard-cell power, sustained at TT     within 1% of 25.58 mW        25.58 mW (+0.006%), met
Idle share, gated flops, SLVT, IR drop,  no worse than release 1.1    4.5%, 95.1%, 2.5%, 1.81%,
column sites                                                          0.000 um, met
Quiet case on release 1.1                fails                        fails on RTL and netlist
Every case on the patched RTL and both   passes                       12 of 12, 24 of 24, met
netlists
Coverage, mutants                        as release 1.1               99.4%, 97.4%, 30 of 30, 20 of 20
=======================================  ===========================  =====================================

Every other figure of release 1.1 is unchanged in the ECO's sign-off, which
the record compares side by side.

DRC windows of the ECO
~~~~~~~~~~~~~~~~~~~~~~

The changed wires and the spares used lie in 35 DRC windows. The default
draw and the seeds 60, 55, 2, 19 and 1 on the ECO layout cover all 35, with
no marker. The record lists each seed's windows.

Rebuilding release 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are rebuilt from one checkout. ``make signoff SIGNOFF_ARGS=--release``
gives both layouts, ``build/clid/layout`` (release 1.1) and
``build/clid_eco1/layout`` (release 1.2). ``make handoff`` writes release
1.2's views into ``build/clid_eco1/handoff``, and ``make handoff
HANDOFF_LAYOUT=build/clid/layout`` writes release 1.1's into
``build/clid/handoff``. A checkout of 484b25d rebuilds release 1.1 alone, as
it was released.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

* Every open item of release 1.1 stands, with the same figures, except that
  flat timing with ideal inputs now reads hold at -4.40 ps at SS and +0.49
  ps at FF (``make handoff`` on signoff-10).
* A quiet relearning burst uses up the relearn mark and keeps an old
  baseline, which may have been learned from an interferer (design review
  24). Software must write the mark again.
* The statement that a read and write-back collision always finds the next
  cycle free holds only for framed traffic (design review 31). No test
  covers broken framing there.
* A quiet group on an unlearned entry writes nothing under revision 2, and
  the ports can't show it.

Release 1.1
-----------

Release 1.1 of ``clid`` is the block as signed off by run signoff-08 on commit
484b25d. Its function and ports are those of release 1.0. It recovers power
and area that the hold and timing repair left behind, adds spare cells for
metal-only changes, and closes three holes found in release 1.0: the input
hold, the untimed capture cycle and ``scan_en``, and the duplicate clear
counter. ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit fb3cd01 wrote release 1.1's figures into ``runs/signoff.csv`` (run
signoff-07), and ``make signoff SIGNOFF_ARGS=--release`` from a clean
checkout of 484b25d gave SIGNOFF PASS under the release bars, with every own
check passing and ``record`` holding all 23 figures to the recorded ones.
``make handoff`` then wrote and read back every view, once its SDC read-back
excused register clock pins tied to a constant (the 48 spare flip-flops), on
which its first try failed. The record is
``runs/signoff-08-release-1.1.rst``.

.. figure:: clid_floorplan.png
   :width: 360px
   :alt: Floorplan of clid

   The floorplan of release 1.1 without wires, drawn by
   ``flow/floorplan_picture.tcl`` from the final layout of signoff-07. The
   LLR strip runs along the south edge with the four hold-buffer macros and
   the lane registers in columns (red) beside them. The two baseline macros
   sit in the middle with the covariance accumulators in columns along their
   pin edges, and the two counter macros sit at the north edge. The standard
   cells are coloured by unit.

What changed
~~~~~~~~~~~~

=============================  ===============================================  =============================
Change                         Reason                                           Record
=============================  ===============================================  =============================
One memory clear counter       the detector and the link controller kept two    ``make equivalence``, bench
                               equal 256-cycle counters (design review 22)
Port register gates clocked    input hold needed about 35 ps at FF from the     ``runs/clock-01-port-registers.rst``
ahead, hold repaired with      mean arrival (design review 20)
delay cells
Mode ``shift`` times capture   ``scan_en`` was held at 1, so neither mode       ``runs/shift-01-scan-enable.rst``
and ``scan_en``, balanced      timed it (design review 21)
``scan_en`` tree
SLVT recovered to LVT after    11.7% SLVT left leakage that setup did not need  ``runs/vt-01-recovery.rst``
the ECO
480 spare cells in 48 groups   metal-only changes after tape-out                integration notes, section
                                                                                Spare cells
DRC over further windows       sign-off draws 47 of 234 windows (design review  this file, section DRC windows
                               23)
=============================  ===============================================  =============================

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of both releases stand side by side in
``runs/signoff-08-release-1.1.rst``. The main ones:

=======================================  ===========================  ===========================
Figure                                   Release 1.0 (signoff-05)     Release 1.1 (signoff-07)
=======================================  ===========================  ===========================
Hold buffers: inputs, ``clk``, scan      1,922, 431, 134 (2,487)      1,013, 280, 117 (1,410)
Placed cells                             46,011                       45,770, of them 576 spare
                                                                      and tie cells
Standard-cell power, sustained at TT     26.38 mW                     25.58 mW
Idle standard-cell power                 1.09 mW, 4.15%               1.14 mW, 4.5%
Cell leakage at SS / TT / FF             0.740 / 0.093 / 0.055 mW     0.578 / 0.066 / 0.037 mW
SLVT share                               11.7%                        2.5%
Setup at SS in ``func``                  +48.6 ps                     +33.0 ps
Hold at FF, both modes                   +3.8 ps                      +4.9 ps
Port registers from the mean, SS         14.9 ps                      33.8 ps
Clock skew on timed pairs, SS            34 ps                        48.7 ps
=======================================  ===========================  ===========================

Targets of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

=======================================  ===========================  =====================================
Target                                   Required                     Release 1.1
=======================================  ===========================  =====================================
Standard-cell power, sustained at TT     at most 25.59 mW (-3%)       25.58 mW, met
Idle power                               within 15% of sustained      4.5%, met
Placed cells without spares              at most 44,500               45,194, missed
Hold buffers on inputs                   at most 400                  1,013, missed
Hold buffers in all                      at most 1,000                1,410, missed
Hold at the pins, ideal inputs           at least 0                   +0.2 ps at FF, -4.6 ps at SS
                                                                      (``make handoff``, flat), missed
SLVT share                               at most 6%                   2.5%, met
Setup at SS in ``func``                  at least +30 ps              +33.0 ps, met
Every target of release 1.0              as release 1.0               met
=======================================  ===========================  =====================================

The hold targets were missed after eight trials of the port register clocks
(``runs/clock-01-port-registers.rst``). A lead at the input moves the padding
onto the port to skid paths, which are one gate deep and behind another
gate, and the clocks check bounds the lead at SS. The placed cells follow
from the hold buffers, the 323 buffers of the ``scan_en`` tree (263 in
release 1.0) and the setup repair to 25 ps after the tree, which the new
synthesis needed to reach the setup target.

DRC windows
~~~~~~~~~~~

Each sign-off run draws 47 of the die's 234 DRC windows of about 9.7 by
9.8 um. Eight further draws ran with ``signoff run signoff/clid.toml --only
drc --seed N``, each with its own ``--out``, on the layout of signoff-07,
whose DEF equals that of signoff-08. Every run passed with no marker.

======  =================  ========================
Seed    Windows            Windows covered in all
======  =================  ========================
none    47 (signoff-08)    47
15      47                 84
21      47                 106
11      47                 127
4       46                 136
42      47                 148
5       47                 157
31      47                 164
24      47                 168
======  =================  ========================

The windows are placed on the grid by the extent of the shapes in each
window file. 168 of the 234 windows have been checked, seed 24 having
finished after the release. In 60 draws taken
before the runs (seeds 1 to 60 on the layouts of release 1.0), no window
lying on a macro was ever drawn, so about 50 windows over the SRAMs can't be
reached with ``--seed``. About ten more seeds would be needed for the
remaining 20 windows away from the macros.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

* 1,013 hold buffers pad the inputs and 280 more the port to skid paths.
  A fix at the cause puts the skid registers under the port gate in the RTL.
* With ideal inputs, flat timing on sign-off's extraction reads the worst
  hold at +0.2 ps at FF and -4.6 ps at SS (``make handoff``). In the flow's
  timing only ``scan_in[15]`` into ``cdc.commit_acknowledge_sync.stage``
  misses. Drive the scan inputs through the assumed BUFx2_ASAP7_75t_L or a
  slower cell.
* Hold at FF is +4.9 ps inside the block. Time the instances flat at the
  top.
* DRC has checked 168 of the 234 windows. The windows over the SRAMs are
  never drawn by ``--seed``, and about 16 others remain for further seeds.
* The macros' Liberty views are typical only, so macro paths, macro power
  and the static drop are estimates.
* The hold-buffer read rule is checked in the model of its macro, which
  flags only a read of an entry that was never written.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays rebuildable from its commit. Check out 6bf80df into a
clean folder with an empty build folder, then run ``make signoff
SIGNOFF_ARGS=--release`` and ``make handoff``. Its section below describes
it as it was released.

Release 1.0
-----------

Release 1.0 of ``clid`` is the block as signed off by run signoff-05 on
commit 6bf80df: the frozen RTL of commit fa101ed, laid out on ASAP7 for
1.125 GHz at SS, with its hand-off views. Chip integration places it four
times, one instance per sector, as the integration notes describe.

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of that commit,
with an empty build folder, rebuilt the block from RTL to GDS and gave
SIGNOFF PASS under the release bars, with nothing open. Every own check
passed on the final layout. ``make handoff`` then wrote and read back every
view. The record of the run is ``runs/signoff-05-release.rst``.

Contents
~~~~~~~~

===========================  ==================================================
Item                         Where
===========================  ==================================================
Specification                ``doc/plan.rst``, ``doc/interface.rst``
Design review                ``doc/design_review.rst``
Integration notes            ``doc/integration.rst``
RTL and SRAM models          ``rtl/``, ``rtl/macros/``
Reference model              ``model/``
Testbench and vectors        ``tb/``, ``tests/``
Constraints                  ``constraints/``, modes ``func`` and ``shift``
Layout flow                  ``flow/``, ``tools/``, ``Makefile``
Sign-off configuration       ``signoff/``, with ``runs/signoff.csv``
Run records                  ``runs/``
Hand-off views               built by ``make handoff`` in
                             ``build/clid/handoff/``: GDS, LEF, Liberty at SS
                             and FF, netlist with and without taps and fill,
                             SPEF at max and min RC, SDC by mode
===========================  ==================================================

No layout, netlist or parasitics file is committed. You rebuild the release
with ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``; every
stage repeats exactly at its pinned thread count.

Targets and figures
~~~~~~~~~~~~~~~~~~~

==========================================  ===========================  ====================================
Target                                      Required                     signoff-05
==========================================  ===========================  ====================================
Sustained IQ rate                           at least 367 M RE-vectors/s  1,125 M RE-vectors/s
Weight latency                              at most 32 cycles            18 cycles
Setup, ``func`` and ``shift``, SS and FF    at least 0, 5% OCV           +48.6 ps at SS, +211 ps at FF
Hold, ``func`` and ``shift``, SS and FF     at least 0                   +3.8 ps at FF, +5.8 ps at SS
Static IR drop, each SRAM at 3 mW           at most 3% per rail          1.59% on VDD, 1.04% on VSS
SLVT share                                  at most 28% of cells         11.7%
Flops behind clock gates                    at least 90%                 95.6%
Idle standard-cell power                    within 15% of sustained      4.15%
Column registers on their sites             within 1 um                  0.000 um
Outline                                     22,275 um2, aspect 1.4       126.144 x 176.580 um
Cells                                       at most 80,000               39,990 synthesized, 46,011 placed
DRC, LVS, routing                           clean                        clean
Scan                                        16 chains shift              16 chains, 9,018 flops
==========================================  ===========================  ====================================

Estimates
~~~~~~~~~

The eight SRAMs are the kit's fake memories, with typical Liberty views
that stand for every corner. Every path into or out of a macro, at SS and
at FF, is therefore an estimate, though the constraints widen the derate on
the macros to 0.90 and 1.10. The macro power (Liberty's typical figure plus
3 mW each for the grid), the total power of 76.8 mW and the static drop are
estimates for the same reason. No arc of the block's Liberty views passes a
macro. Glitch power is left out, because the activity comes from a
simulation without cell delays.

Open items
~~~~~~~~~~

* Hold at FF is +3.8 ps inside the block, on a lane register of the LLR port
  feeding its skid register. The hold margin of the flow (specification,
  section Hold margin) keeps sign-off's hold at or above 0, but leaves
  little for the top. Time the instances flat at the top.
* 1,922 of the 2,487 hold buffers serve input ports. The port registers sit
  behind two levels of clock gates, and the minimum input delay of 0 is
  taken from the mean clock arrival, so each input needs about 30 ps of
  delay at FF.
* The block's input hold relies on the BUFx2_ASAP7_75t_L driver that the
  locked limits assume. With ideal inputs, hold at the pins misses by up to
  5.2 ps at FF.
* DRC ran on 47 of the die's 234 windows, the sign-off default. A run with
  another ``--seed`` draws other windows.
* The hold-buffer read rule is checked in the model of its macro, which
  flags a read of an entry that was never written. It does not see a second
  read of an entry, nor a read that comes later than it could.
* A capture cycle with ``test_mode`` high is timed by neither mode.
* The detector and the link controller each keep their own 256-cycle clear
  counter, which is duplicate logic in the frozen RTL.
