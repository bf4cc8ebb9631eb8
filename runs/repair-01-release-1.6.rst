repair-01: layouts of the repaired RTL, release 1.6
====================================================

Release 1.6 repairs four function defects of the core (commit 0a99a5b): the
list of undecided groups that the release rule reads, the detector's record
of the next group after eight or more short groups, the discard of LLR beats
after a core reset, and a commit that ``hresetn`` ends. Every configuration
carries the core, so the four layouts were built anew from the repaired RTL
with the flow of release 1.5 and signed off again. This record covers what
the first builds found and what was changed before the record runs.

Outline
-------

The first layout of release 1.1 from the repaired RTL stopped in the
floorplan::

    [WARNING PSM-0039] Unconnected instance llr.gen_hold\[2\].u_hold.u_macro/VDD at location (80.450um, 20.400um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan sized the core from the netlist at 52% utilization. The
repairs add about 200 um2 of cells (6,053.5 against 5,853.0 um2), which grew
the die to 127.440 x 178.200 um, 22,710 um2, over the 22,275 um2 of the
frozen outline. The hold-buffer macros then moved by 0.86 um, and one of them
missed the M9 straps. The outline belongs to the integration, so the flow now
keeps release 1.1's core (123.984 x 174.420 um, LLR strip 38.34 um) for every
later netlist (commit ed934a7) and the derivative's (174.096 x 123.660 um) for
its own (commit 5f8c222). With the netlist of release 1.5 both floorplan DEFs
came out byte for byte. The repaired netlist starts at 52.7% utilization.

ECO of release 1.2
------------------

The ECO script of release 1.2 found the decision's load of phase 7 but not
the write-back's::

    Error: eco_rewire.tcl, 264 eco: phase 7 reaches the write-back through 0 pins

In the repaired netlist, the write-back takes phase 7 through a repair
inverter (``rebuffer355``) and two more cells, where the release 1.1 netlist
had one. The script now looks for the one load of each on either sense of
phase 7 within three cells and gates it by the busy trace with the gate of
its sense (commit 9097097). On the final layout below it used 24 spare cells
and one tie cell and changed 56 nets, against 22 spare cells and 56 nets on
release 1.1's earlier layout.

Reset crossing
--------------

The first record run of the grade, on commit 14cd1da, failed one check::

    FAIL  crossings    7 of 8 items passed, 224 s
            fail reset/rst_n: rst_n reaches decide_gate.gate.ENA, which is no flip-flop, rst_n reaches front_gate.gate.ENA, which is no flip-flop, rst_n reaches llr_gate.gate.ENA, which is no flip-flop and 2113 more

The derivative's failed the same way (2,437 endpoints). Synthesis had mapped
the test-mode bypass of the reset synchronizer as one OA222 cell whose third
OR term joins ``rst_n`` and the synchronized release. With ``test_mode`` at 0
that term is redundant and ``rst_n`` is masked only by absorption, so no
input at a constant blocks it, and it reaches the reset tree. The bypass is
now a kit cell of its own, ``AO22x1_ASAP7_75t_L``, in which ``test_mode`` at
0 holds the AND term of ``rst_n`` low (commit d3c8d7a). The four layouts were
built again on that commit.

Clock tree of release 1.1
-------------------------

Release 1.1's layout keeps the tree of releases 1.1 to 1.4. On the first
build of the repaired RTL the own check ``clock_slew`` failed on one buffer
input outside the memories' clock nets::

    clock_slew: mode shift corner slow: tree cell pin memory_clock_buffer_6/A rise 63.1 ps over the bar 60

A trial with the tree of release 1.5 (``CLOCK_REVISION=2``,
``CLOCK_TREE_PRUNE=1``, as on the grade) met the bar on the memory pins but
not on the capture buffers' net. The root buffer of the LLR unit's branch,
``clkbuf_0__09973_`` (BUFx24 at 52 um, 58 um), drives 11 loads, six of them
capture buffers 63 to 68 um east of it, and its wire read 88.8 ps at SS and
84.9 ps at FF at ``capture_clock_buffer_17/A``. The hanging step takes the
root of the branch for the capture buffers at this period, and no step puts
a repeater on such a wire. The trial was not taken, and release 1.1 and 1.2
keep their tree. On the layout of commit d3c8d7a below, release 1.1's own
check reads every pin outside the memories' clock nets under the bar, and
those nets within the ceilings of their pending row (``result OPEN``). The
grade and the derivative, which build the tree of release 1.5, show the same
fault as the trial at their capture buffers.

Record runs
-----------

On commit d3c8d7a the four layouts took 18 minutes, two at a time, and
``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` then signed them off
one at a time, with the own checks of each layout beside them (12:27 to
14:10 UTC)::

    SIGNOFF PASS clid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS clid_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF FAIL clid_1250 (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL clid_wide (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  =============  =============  =============  =============
Figure                                 ``clid``       ``clid_eco1``  ``clid_1250``  ``clid_wide``
                                       signoff-22     signoff-23     signoff-24     signoff-25
=====================================  =============  =============  =============  =============
Setup, func, SS                        +36.5 ps       +36.5 ps       +9.2 ps        +10.6 ps
Hold, func, FF                         +0.8 ps        +1.7 ps        +6.2 ps        +4.1 ps
Port registers from the mean, SS       24.4 ps        24.4 ps        54.5 ps        74.5 ps
                                                                     (bound 40.0)   (bound 44.4)
Clock skew on timed pairs, SS          45.7 ps        45.9 ps        124.7 ps       125.3 ps
Own check ``clock_slew``, worst at SS  OPEN, 103.8    OPEN, 103.8    FAIL, 81.0     FAIL, 108.3
                                       ps (pending)   ps (pending)   ps             ps
Sustained standard-cell power          25.50 mW       25.50 mW       29.78 mW       26.27 mW
Hold buffers (on inputs)               1,042 (824)    1,042 (824)    2,575 (981)    3,305 (868)
Placed cells                           45,724         45,724         48,427         48,195
=====================================  =============  =============  =============  =============

Release 1.5 read, for the grade (signoff-21) and the derivative (signoff-17):
setup +22.2 and +36.8 ps, hold +2.8 and +3.1 ps, port registers 25.8 and
38.8 ps, skew 62.7 and 86.2 ps, worst tree pin 56.9 and 51.2 ps, 29.22 and
25.51 mW, and 1,619 and 1,296 hold buffers. The ECO of release 1.2 added,
removed, moved and resized no cell and rerouted 58 nets (``frozen``), and
every worst slack moved by at most 1.86 ps against release 1.1. The grade's
electrical failure is ``s_llr_tvalid``, whose buffer the setup repair at
global route took off: from 7_groute on, the port's net holds a buffer and
the remapped OR gate ``remap10357`` of the LLR port gate's enable. The
worst port registers of the grade and the derivative are LLR registers
clocked 55 and 75 ps after the mean, the grade's the head of scan chain 5.
The lines are in ``runs/excerpts/signoff-22-26-verdicts.txt``.

``make handoff`` then wrote and read back the views of release 1.2, the grade
and the derivative. The grade's abstract equals release 1.2's (1,153 pins,
1,238 shapes) and the derivative's pins hold their edges (6 of 6). With ideal
inputs, flat hold at the pins reads -13.10 ps at SS and -8.58 ps at FF on
release 1.2, +11.17 and +6.18 ps on the grade, and +4.85 and +4.11 ps on the
derivative.

Tree of the grade and the derivative
------------------------------------

The faults of the grade and the derivative come from the capture buffers of
the revised tree. The hanging step picked each capture group's tap by the
arrival that it predicts, which counts little for wire, so an early net high
in the LLR branch won even when it stood far away. It tried only two taps and
placed the buffer at the group's centre, so the whole wire hung on the tree
net, and its slew test judged only the new buffer's own pins. On the grade,
``clknet_0__09973_`` fed five capture buffers 75 to 115 um away, and
``clknet_2_0__f__09973_`` carried eight hung buffers over 11 to 60 um. That
net also clocks ``llr.scale_product[57]``, the head of scan chain 5, which
read 58.3 ps after the mean at SS at the tree stage, the port-skew failure
of sign-off. The electrical failure began at global route: ``s_llr_tvalid``
drove only an inverter that the tree stage's repair had put in, and the setup
repair removed that pair and rebuilt the port gate's enable as an OR3 on the
port net.

Commit bde1cc9 makes each capture group try six taps, with its buffer at the
group's centre or beside the tap's driver, counts the slew of every pin
already on the tap net in each choice, and keeps the cells on the port nets
through the setup repair at global route. All three run only with the revised
tree, so release 1.1's tree is unchanged. Rebuilt from the tree stage:

=====================================  ===============  ===============  ===============  ===============
Figure                                 Grade before     Grade after      Derivative       Derivative
                                                                         before           after
=====================================  ===============  ===============  ===============  ===============
Own ``clock_slew``, worst at SS        81.0 ps, 46      51.9 ps, PASS    108.3 ps, 83     66.4 ps, 10
                                       pins over                         pins over        pins over
Longest wire from a tap to a capture   115 um           60 um            n/a              57 um
buffer
Port registers from the mean, SS       54.5 ps          32.6 ps          74.5 ps          not run
Clock skew on timed pairs, SS          124.7 ps         73.0 ps          125.3 ps         not run
``electrical``                         FAIL             PASS             PASS             not run
Setup SS, hold FF (sign-off)           +9.2, +6.2 ps    +7.9, +4.7 ps    +10.6, +4.1 ps   not run
Hold buffers                           2,575            2,557            3,305            2,887
=====================================  ===============  ===============  ===============  ===============

The derivative's ten pins over the bar are on the outputs of
``clockgate$_45`` and ``clockgate$_217``, ICGx5 gates at the top of the
sizing ladder that each drive four leaf BUFx4f at 61.8 to 66.4 ps; no hung
buffer is involved, and a buffer after such a gate was not tried. On the
grade, inputs now take 1,530 of the hold buffers (981 before), and those
placed at global route rose from 119 to 893; the cause was not traced.

The port-net step is a second mechanism beside the port buffers that the
tree stage already inserts and holds with dont_touch. ``s_llr_tvalid`` slipped
past that one: by the end of the tree stage its net held only an inverter of
the stage's own repair (``rebuffer6524``), which was not held; why its port
buffer was not the cell on the net was not traced. The step is keyed on ``CLOCK_REVISION`` only so that
release 1.1's signed-off layout stays as it is, and it leaves the port-net
cells dont_touch for every later stage. Holding every port net's first cell
in the tree stage, for all configurations, is the general form; it changes
release 1.1's layout and is left for its next rebuild.

Record run of the grade on commit bde1cc9
-----------------------------------------

The grade's layout of the trial above, built by the committed flow, was
signed off with ``make signoff-grade SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``
(signoff-26, 14:42 to 15:05 UTC), and its own checks ran after it::

    SIGNOFF PASS clid_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +7.9 ps at SS and +136.0 ps at FF, hold +4.7 ps at FF and +10.4 ps
at SS, the port registers 32.6 ps from the mean (``llr.m_harq_tdata[13]``),
the skew on timed pairs 73.0 ps and the static drop 2.17% on VDD. Every own
check passed: every tree pin at most 51.9 ps at SS, 42.7 ps at TT and 39.4 ps
at FF (``clockgate$_639/CLK``), the memory pins 37.4 ps, 29.96 mW sustained
(4.3% idle) and 4.7% SLVT. ``make grade-handoff`` passed, and
``scripts/compare_lef.py`` finds its abstract equal to release 1.2's (1,153
pins, 1,238 shapes). With ideal inputs, hold at the pins reads +10.59 ps at SS
and +4.71 ps at FF. Release 1.1's layout, rebuilt from the tree stage on the
same commit in a scratch build, gave every stage's DEF byte for byte (final
DEF ``7efaad15``), so signoff-22 and signoff-23 hold for commit bde1cc9.

Tree of the derivative
----------------------

On the derivative's layout of commit bde1cc9 two faults were left, each read
from the layout rather than tried by setting.

**Gates at the top of the ladder.** The tree builder moved
``clockgate$_45`` and sized it and ``clockgate$_217`` to ICGx5, each driving
four leaf BUFx4f in two clusters 95 and 112 um apart (half-perimeter of the
net). By the estimate at the tree stage those nets read 55.9 and 64.5 ps at
SS with no larger gate to take, and 61.8 to 66.4 ps once routed. A buffer
beside the gate that drives its loads, tried on the tree stage's database,
brought them to 31 and 38 ps (BUFx12f) for 5 to 6 ps more latency at FF. The
tree stage now puts such a buffer, of the smallest tree size that meets the
target, after any gate that still misses it at the top of its ladder
(``gate_clock_buffer_*``): a BUFx6f and a BUFx8 here, 46.4 and 48.9 ps by the
estimate. A sign-off run of the clocks, electrical and slack checks on that
layout then read 48.6 ps for the port registers at SS against 44.4, on 124 of
1,077, the worst ``llr.m_harq_tdata[127]`` at 349.4 ps against a mean of
300.8 ps, while the own ``clock_slew`` check passed at 49.6 ps.

**The LLR unit on a late tap.** The port registers over the bound were
output registers in the LLR unit's tree, which hangs on a buffer of its own
with no lead (``UNIT_CLOCK_GATES``). The tree stage's log read its registers
29.5 ps behind the mean at FF and 48.3 ps at SS, against 8.6 and 17.4 ps on
the layout of commit d3c8d7a. Each tap candidate was printed with its slews:
the tap near the root that the unit needs, ``clknet_leaf_0_clk``, driven by
a BUFx24 at the top of its ladder, read 55.0 ps by the estimate with the
unit's buffer off it and 52.3 ps with the buffer beside its driver. Either
way it is over the 50 ps target, so the slew test that commit bde1cc9 added
for tap nets barred it, and the unit took ``clknet_leaf_1_clk``, 25 ps later
at FF. Sizing the tree's buffers before
the gates hang alone did not change the choice. The derivative therefore
sets two options of the tree stage (``tools/wide.mk``): its buffers are
sized for slew before any gate hangs (``CLOCK_SIZE_FIRST``), and a tap net
may end at most 4 ps over the slew that it had before the buffer hung on
it, or at the target where that is higher (``CLOCK_TAP_SLEW_RISE``). The unit then takes
``clknet_leaf_0_clk``, its registers 7.7 ps behind the mean at FF and 15.8 ps
at SS. Neither option is set on the grade or release 1.1, whose tree-stage
DEFs came out byte for byte on the new flow in a scratch build.

=====================================  ===============  ===============  ===============
Figure                                 Commit bde1cc9   Gate buffers     Both options
                                       (trial)          only (trial)     (record layout)
=====================================  ===============  ===============  ===============
Own ``clock_slew``, worst at SS        66.4 ps, 10      49.6 ps, PASS    57.4 ps, PASS
                                       pins over
Port registers from the mean, SS       not run          48.6 ps, FAIL    36.8 ps, PASS
LLR unit behind the mean, FF / SS      29.5 / 48.3 ps   29.3 / 48.1 ps   7.7 / 15.8 ps
Setup SS, hold FF (sign-off)           not run          +23.0, +3.1 ps   +25.4, +3.7 ps
Hold buffers (inputs)                  2,887            not counted      1,886 (947)
Sustained standard-cell power          not run          not run          25.52 mW
=====================================  ===============  ===============  ===============

The worst tree pin of the record layout is ``memory_clock_buffer_4/A`` at
57.4 ps at SS: with the unit on the early tap the LLR memories hang on its
root net ``clknet_0__09973_`` to keep their lead. The layout, rebuilt in the
working build from the floorplan, gave every stage's DEF byte for byte
against the scratch build (final DEF ``75c9e6bb``).

Record run of the derivative on commit a184e68
----------------------------------------------

The layout above was signed off with ``make signoff-wide
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` (signoff-27, 16:37 to 17:03 UTC), and
its own checks ran after it::

    SIGNOFF PASS clid_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +25.4 ps at SS (``m_harq_tready`` into ``llr.m_harq_tdata[99]``)
and +204.0 ps at FF, hold +3.7 ps at FF (``link.weight_tag[5]`` into
``llr.weight_entry_tag[0][5]``) and +12.7 ps at SS, the port registers
36.8 ps from the mean at SS (``llr.m_harq_tdata[14]``), the skew on timed
pairs 79.6 ps (125.3 ps in signoff-25) and the static drop 2.52% on VSS.
Every own check passed: every tree pin at most 57.4 ps at SS, 49.8 ps at TT
and 47.7 ps at FF, the memory pins 36.7 ps, 25.52 mW sustained (5.0% idle)
and 2.8% SLVT. ``make wide-handoff`` passed, with hold at the pins with
ideal inputs +9.73 ps at SS and +3.66 ps at FF, and ``make wide-lef-sides``
finds the pins on their edges (6 of 6). The lines are in
``runs/excerpts/signoff-27-verdicts.txt``. The same commit gives release 1.1
and the grade the tree-stage DEFs of their record layouts byte for byte, and
no later stage's inputs change, so signoff-22, signoff-23 and signoff-26
hold for it.

DRC windows
-----------

Each sign-off run draws 47 of the die's 234 DRC windows. Seeded runs of the
``drc`` check alone, at three to seven jobs in the working build, drew more
windows of the record layouts, and ``scripts/drc_windows.py`` counted those
that hold column registers, spare cells, SLVT cells of the worst paths or
clock cells that the tree stage hung or sized:

=====================  ===================  ==============  ===================
Layout                 Runs                 Windows drawn   Needed windows
                                                            drawn
=====================  ===================  ==============  ===================
Derivative             signoff-27, seeds    171 of 234      127 of 139
                       1 to 16
Grade                  signoff-26, seeds    170 of 234      129 of 146
                       1 to 14
=====================  ===================  ==============  ===================

Every seeded run passed ``drc``: all of its 26,500 to 30,500 markers lie in
the 18 rules that stock blocks break too, which sign-off does not judge. The
windows still not drawn are listed by ``make wide-drc-windows
WIDE_DRC_SEEDS="$(seq -s ' ' 1 16)"`` and ``make grade-drc-windows
GRADE_DRC_SEEDS="$(seq -s ' ' 1 14)"``, which fail on them as they should.

What was not run
----------------

The derivative's layouts of commit bde1cc9 and of the gate buffers alone
were not signed off, only checked as the table above says. No seeded DRC
run was made on release 1.1's layout. A release run of commit 45b4890,
started before this work on release 1.5's layouts, was lost with its machine
and is not counted. The release run of release 1.6 is
``runs/signoff-28-release.rst``.
