Huancayo-CLID integration guide
===============================

``clid`` is a hard block of 126.144 um by 176.580 um on ASAP7 that detects
cross-link interference in the uplink of one sector and weights its LLRs.
The baseband SoC carries four instances, one for each sector, and each
instance has its own clock and reset pins, streams, AHB select and scan
chains. The function, ports and registers are in the Huancayo-CLID
specification and the Huancayo-CLID interface specification.

Each figure from a run names that run. signoff-07 is the record run of
release 1.1 (commit fb3cd01), and signoff-08 the release run (commit
484b25d), which builds the same layout. The hand-off views are written from
the layout of signoff-08. Release 1.0 was signed off by signoff-05.

.. figure:: clid_floorplan.png
   :width: 640

   Final layout of signoff-07, drawn by ``flow/floorplan_picture.tcl``
   without wires. Standard cells are coloured by the unit that they belong
   to: ``llr`` green, ``quant`` yellow, ``cov`` cyan, ``detect`` magenta,
   ``link`` blue, ``regs`` dark green and ``cdc`` dark magenta. The column
   registers beside the macro pin edges are red, and the macros are pale
   green: the LLR hold buffers in the strip along the south edge, the
   baseline memories in the middle and the counter memories at the north
   edge. Only registers carry their unit in their names, and the script
   gives every other cell the unit of most of its neighbours.

Outline and placement
---------------------

======================  ========================================
Item                    Value
======================  ========================================
Die                     126.144 um x 176.580 um (22,275 um2)
Core                    123.984 um x 174.420 um, 1.08 um inside
                        the die on every side
Standard-cell rows      646 rows of 0.27 um, sites of 0.054 um
Macros                  8 SRAMs inside the block, 5,337 um2
Utilization             57.6% after routing (signoff-07)
======================  ========================================

The die is a whole number of sites, rows and M4 and M5 tracks. Place each
instance in orientation R0 with its origin on a multiple of 0.048 um in x
and y. Its pins then sit on the M4 and M5 tracks of the top, which the
platform starts 0.012 um from the origin. A mirrored instance keeps its pins
on track only with its origin shifted off that grid, by 0.024 um in x for MY
and 0.036 um in y for MX. Never turn the block by 90 degrees, because its M4
pins would then lie on edges along which M4 runs, and its M9 straps would
cross those of the top.

Every metal layer from M1 to M9 is used inside the outline, by signal wires
(M2 to M7) and by the power grid (M1, M2 and M5 to M9), so top-level wires
must not cross the block. Keep top-level standard cells 2.16 um away from
the west and east edges and 1.08 um away from the north and south edges.
These are the keep-outs that the block uses around its own macros, and they
leave room for the buffers that the top adds at the pins.

Pins
----

Signal pins are 0.084 um deep and 0.024 um wide, at the die edge, on M4 on
the west and east edges and on M5 on the north and south edges. Each group
is spread in name and bit order, bit 0 first, from south to north or from
west to east. Positions are measured from the die's lower left corner in
the DEF of signoff-07.

=====  ===========================================  =====  =====  ==================  ==========
Edge   Ports                                        Pins   Layer  Span (um)           Pitch (um)
=====  ===========================================  =====  =====  ==================  ==========
West   ``s_llr_*``                                  271    M4     1.116 to 52.956     0.192
West   ``s_iq_*``                                   143    M4     57.324 to 111.852   0.384
East   ``s_harq_*`` and ``m_harq_*``, alternating   541    M4     1.116 to 130.716    0.240
       bit by bit
North  ``ahb_*``                                    86     M5     7.308 to 56.268     0.576
North  ``m_mask_*``                                 72     M5     81.948 to 109.212   0.384
South  ``scan_in``, ``clk``, ``rst_n``,             38     M5     44.076 to 79.596    0.960
       ``test_mode``, ``hclk``, ``hresetn``,
       ``scan_en``, ``scan_out``
=====  ===========================================  =====  =====  ==================  ==========

That makes 1,151 signal pins and two supply ports. The clock pins lie in
the middle of the south edge, ``clk`` at x = 59.436 um and ``hclk`` at
x = 62.316 um.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Both are pins
on M9, each a set of vertical straps 1.2 um wide that run the full height
of the die and end at the north and south edges.

=====  ======  =====================================================
Net    Straps  Strap centres (x, um)
=====  ======  =====================================================
VDD    14      6.40 to 118.72, every 8.64 um
VSS    15      2.08 to 123.04, every 8.64 um
=====  ======  =====================================================

Below M9 the block carries M8 straps at the same pitch, denser M5 to M8
straps over each memory, and M1 and M2 rails. The static drop was measured
with every M9 strap held at the supply over its whole length. Your grid
must therefore reach every strap of both nets, for example with straps on
the layer above M9 that cross them with vias at each crossing. Any drop in
your grid adds to the figures below.

==========================  ===============================  ==========
Figure                      Value                            Run
==========================  ===============================  ==========
Power at TT, sustained run  76.0 mW, about 109 mA at 0.70 V  signoff-07
Of it in the macros         51.4 mW (27.4 mW from Liberty,   signoff-07
                            24 mW assumed)
Static drop, VDD            1.81% (12.6 mV), at a cell at    signoff-07
                            (94.8, 35.4) um
Static drop, VSS            0.96% (6.7 mV)                   signoff-07
Limit of the block          3% of the supply on each net     locked
==========================  ===============================  ==========

The SRAMs are fakes with typical Liberty only. For the grid, sign-off adds
3 mW to each of the eight SRAMs on top of its Liberty power, so that the
memories count 24 mW more than their views state. Dynamic drop and current
density were not analysed.

Clocks
------

``clk`` runs the core and ``hclk`` the AHB fabric. The two are asynchronous
to each other, and you may take them from unrelated sources. Every signal
that crosses between them passes a two-stage synchronizer or is held still
under a four-phase handshake. The block's constraints bound each crossing to
one period of the receiving clock and drop hold on it. Declare the two
clocks asynchronous at the top as well.

======  =========  ========  ===============  ==============  ===============================
Clock   Function   Period    Scan shift       Uncertainty,    Mean arrival at the registers,
                                              setup and hold  SS, TT and FF (signoff-07)
======  =========  ========  ===============  ==============  ===============================
clk     1.125 GHz  888.8 ps  200 MHz (5 ns)   27 ps, 8 ps     272, 205 and 167 ps
hclk    400 MHz    2.5 ns    200 MHz (5 ns)   75 ps, 8 ps     202, 152 and 124 ps
======  =========  ========  ===============  ==============  ===============================

The tree of ``clk`` reaches its registers between 161 and 306 ps after the
pin at SS (own ``layout`` check, signoff-07). The input port registers are
clocked up to 34 ps ahead of the mean on purpose, to meet input hold with
fewer buffers. The port budgets below count from the mean arrival,
so balance your clock tree against it. The Liberty views include the
arrival in their arcs. Inside the block, setup slack is +33.0 ps at SS and
hold slack +4.9 ps at FF (signoff-07), which leaves little for flat timing
at the top to take away. Time the four instances flat with their parasitics
before you sign off the top, because the clock arrival and the wires around
the block there change its hold.

Resets
------

You bring an instance up as follows, with both clocks running:

1. Hold ``rst_n`` and ``hresetn`` low, each for at least its minimum length
   below, and both together for at least 2 ``hclk`` cycles.
2. Release both. The order does not matter.
3. Wait for ``s_iq_tready`` and ``s_llr_tready`` to rise, which takes at
   most 270 ``clk`` cycles after ``rst_n`` rises while the core clears its
   memories. Software sees the same state in ``STATUS.CORE_READY``.

===========  ======================  ===================================  =================
Reset        Assertion               Release                              Minimum low
===========  ======================  ===================================  =================
``rst_n``    asynchronous, any time  through a two-stage synchronizer     8 ``clk`` cycles
                                     and one more stage on ``clk``
``hresetn``  synchronous to          synchronous to ``hclk``, timed as    2 ``hclk`` cycles
             ``hclk``                an AHB input
===========  ======================  ===================================  =================

Either reset can be asserted alone. A core reset loses the groups and LLR
beats in flight. The sources can go on through it, resuming the groups that it
cut or restarting at the next group boundary. The block discards the remaining
LLR and old-LLR beats of every group of which it held beats at the reset, and
goes on with the next group. A cut group of which it held no beat is released
with weight 0 if its remaining RE-vectors arrive no later than its first LLR
beat after the clear, and is otherwise discarded from that beat on. Every
result that leaves adds its own old LLR.

The fabric reset at bring-up clears the core's record of the lost beats, so a
fabric reset that overlaps a core reset makes the block take it as a reset
with nothing in flight. The sources must then start afresh at a group
boundary, as at bring-up, because a group that they resume would pair its LLR
beats with the old LLRs of other beats. A fabric reset returns the registers
to their reset values and commits them to the core, and a commit that it ends
reaches the core whole or not at all. With ``test_mode`` high, ``rst_n``
passes straight to the core, and the synchronizer is bypassed.

Port budgets
------------

Every port is registered next to its pins. A budget is the delay outside
the block: for an input, from the clock edge at the mean arrival of the
block's registers to the pin, and for an output, from the pin to the
capturing edge. The minimum delay outside is 0 on every port. The block was
closed with a BUFx2_ASAP7_75t_L driving every input and 4 fF on every
output. With ideal inputs in place of that driver, flat timing of the block
reads the worst hold at +0.2 ps at FF and -4.6 ps at SS (signoff-08), on
``scan_in[15]``. Drive the scan inputs through a cell of at least the
driver's delay, or add that delay at the top.

===============================  ======  ===================  ============================
Interface                        Clock   Ports                Budget outside the block
===============================  ======  ===================  ============================
IQ stream from the FFT           clk     ``s_iq_*``           320 ps
LLR stream from the demapper     clk     ``s_llr_*``          355 ps
HARQ buffer controller           clk     ``s_harq_*``,        445 ps
                                         ``m_harq_*``
Subband mask to the scheduler    clk     ``m_mask_*``         400 ps
AHB-Lite and its reset           hclk    ``ahb_*``,           1.0 ns
                                         ``hresetn``
Scan, chains 0 to 14, function   clk     ``scan_in[14:0]``,   177.8 ps, a fifth of the
                                         ``scan_out[14:0]``   period
Scan, chain 15, function         hclk    ``scan_in[15]``,     500 ps, a fifth of the period
                                         ``scan_out[15]``
Core reset                       clk     ``rst_n``            asynchronous, with the path
                                                              inside held to one period
Every port in scan shift         both    all                  1.0 ns, a fifth of 5 ns
===============================  ======  ===================  ============================

Scan and test
-------------

Every functional flip-flop but the two stages of the core reset
synchronizer sits on one of 16 scan chains. A chain holds flip-flops of one
clock only, so you can shift both clocks from one tester clock.

=========  ======  =====================  ============
Chains     Clock   Length, each           Run
=========  ======  =====================  ============
0 to 14    clk     582 or 583 flip-flops  signoff-07
15         hclk    273 flip-flops         signoff-07
=========  ======  =====================  ============

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan
flip-flops pass on their inverted output, so every ``scan_out`` shows the
complement of what entered its ``scan_in`` one chain length earlier, as the
project's scan check measured on the final netlist of signoff-07. The order
of every chain is in ``chains.tsv`` of the layout folder. A full load at
200 MHz takes 583 cycles, 2.9 us.

To shift, drive ``scan_en`` and ``test_mode`` high and both clocks at
200 MHz. ``scan_en`` is also the test enable of every clock gate (976 in the
final netlist of signoff-07), so with it high every clock gate is open and
every chain shifts. ``test_mode`` passes ``rst_n`` to the core past its
synchronizer, so that the tester controls the core reset. In functional
mode hold both low, because a high ``scan_en`` turns every flip-flop into a
shift stage and opens every clock gate. Mode ``shift`` of the constraints
times the shift cycles, the capture cycles between them with ``test_mode``
high, and ``scan_en`` to every SE pin, all at 5 ns. ``scan_en`` has the
budget of every port in shift, against either clock.

Spare cells
-----------

The block carries 480 spare cells for changes in metal alone, in 48 groups
of ten. The groups stand on a grid of 20.66 um by 19.38 um, six columns by
nine rows over the core, and the six grid points that fall on a macro get
no group. Each group is placed around its grid point, off the macros and
their keep-outs, the register columns and the supply via stacks through M3
and M4, and its cells are fixed from global placement on. In the final
layout every register is within 14.4 um of the centre of a group.

==========  ===========================  =========  ========
Kind        Cell                         Per group  In block
==========  ===========================  =========  ========
Inverter    ``INVx1_ASAP7_75t_L``        2          96
Buffer      ``BUFx2_ASAP7_75t_L``        1          48
NAND2       ``NAND2x1_ASAP7_75t_L``      2          96
NOR2        ``NOR2x1_ASAP7_75t_L``       2          96
XOR2        ``XOR2x1_ASAP7_75t_L``       1          48
Mux         ``AO22x1_ASAP7_75t_L``       1          48
Flip-flop   ``DFFASRHQNx1_ASAP7_75t_L``  1          48
Tie         ``TIELOx1_ASAP7_75t_L``,     1 each     96
            ``TIEHIx1_ASAP7_75t_L``
==========  ===========================  =========  ========

The library has no 2-input multiplexer, so the AO22 serves as one, with a
spare inverter on its select. The flip-flop has an active-low asynchronous
set (``SETN``) and reset (``RESETN``) and an inverted output (``QN``).

Every input of a group is tied to the group's TIELO cell, except ``SETN``
and ``RESETN``, which are tied to its TIEHI cell, and every output is left
open. The flip-flops' clock pins are therefore low and on no clock net, so
the clock tree does not reach them and no scan chain holds them. To use a
spare, you take its inputs off the tie net and connect them in metal. A
spare flip-flop that you put into use needs a branch of the clock tree, and
its clock arrival must be checked against the register that it serves.

Instances are named ``spare_GG_KIND_N``, with the group ``GG``, the cell in
lower case and a count within the group (``spare_07_nand2x1_2``). The tie
cells of a group are ``spare_GG_tielo`` and ``spare_GG_tiehi``, on the nets
``spare_GG_low`` and ``spare_GG_high``. The spare and tie cells are left out
of no view, so the hand-off netlists and the placed-cell count hold them:
the final layout has 46,318 placed cells, 45,742 of them without the spare
and tie cells.

``make layout-spares`` finds the spares in the final database as the cells
named so whose inputs are all on a tie cell's net and whose outputs are all
open. It compares each with its planned site in
``build/clid/layout/spares.tsv``, and writes the master, group and place of
every spare and tie cell into ``build/clid/layout/reports/spares.tsv``. It
fails if a spare is gone, resized, moved or no longer fixed, if an input has
lost its tie or an output drives a net, or if a register is more than 15 um
from every group. A broken copy of the database, with one spare moved, one
removed, one output connected and one input untied, must fail the same
check.

Registers
---------

Each instance is an AHB-Lite slave with its own ``ahb_hsel`` and a 12-bit
byte address, and takes a 4 KiB window in your map. The registers are
listed in the Huancayo-CLID interface specification, section Registers.
Only aligned word transfers are served, and an unlisted address gets an
ERROR response. The four instances read the same ``ID`` and ``VERSION``
values, and software tells them apart by their base addresses alone.

Detector revisions
------------------

Release 1.1 parts decide groups by revision 1 of the detector rule, and
release 1.2 parts by revision 2. Release 1.2 is made from the release 1.1
layout by a change in metal only. The figures on this page are those of the
release 1.1 runs. To tell the two apart, read ``VERSION[7:0]``, which is 1
on release 1.1 and 2 on release 1.2. ``VERSION[15:8]`` gives ``NUM_CMUL`` on
both.

The revisions differ only for a quiet group, a well-formed group whose trace
is 0. Every diagonal sum of such a group's covariance is below 128, as in a
muted or blanked symbol. The table shows a quiet group on a learned baseline
entry, with the counter *c* of its carrier, symbol and subband, at the reset
thresholds and weight table.

==================  ===========================  ===========================
Quiet group         Revision 1                   Revision 2
==================  ===========================  ===========================
Decision            flagged                      clean
Baseline entry      left as it is                left as it is
Counter             min(7, *c* + 2)              max(0, *c* - 1)
Weight              6 or less                    from the table, 8 when the
                                                 counter is 0 or 1
Mask bit            set                          set only for a weight
                                                 below 8
``COUNT_GROUPS``    decided and flagged          decided, not flagged
==================  ===========================  ===========================

Under revision 1 a muted symbol therefore marks all 46 subbands in its mask,
weights its LLRs down and raises the counters of its symbol position. This
holds on every carrier whose ``DIST_THRESHOLD`` byte is 0x40 or less, the
reset value included. A clean group lowers a counter by one only, so a
symbol position that has been muted for four or more slots holds its
counters at 7, and its next six clean groups get weights 1, 2, 3, 4, 6 and
8. Under revision 2 the groups of a muted symbol are clean. They lower
their counters and take their weights and mask bits from the table as any
clean group does.

Only a group whose four diagonal sums are each below 128 is quiet, which
takes samples at or next to zero after quantization. A blanked symbol that
still carries front-end noise of more than about 0.94 LSB RMS per component
is judged by the normal rules under both revisions, and against a learned
baseline it is flagged at the reset thresholds. Blank muted symbols to zero
ahead of the block if they must be clean.

An unlearned entry stays unlearned through quiet groups under either
revision, and is learned from its first group that is not quiet. Write
``LEARN.RELEARN`` while the carrier carries signal. Under revision 2 the
next burst of the carrier uses up the mark even when it is quiet, and each
quiet group in it keeps the old baseline of its entry, so you must write
the mark again after a relearning burst that was muted. Under revision 1
each quiet group of that burst leaves its entry unlearned, and the entry is
then learned from its next group that is not quiet, which may be
interfered.

Malformed groups are handled alike under both revisions, whatever their
trace: they count in ``COUNT_FRAMING``, get weight 0, set their mask bit
and change no memory. The LLR path, the release rule and its stall limits,
the latency bound of 32 cycles, the ports, the other registers and their
reset values, and every other rule of the Huancayo-CLID specification are
also the same.

Estimates
---------

The eight SRAMs are the kit's fake memories, whose Liberty views are
typical only and stand for every corner. The constraints widen the derate
on them to 0.90 early and 1.10 late. Every timing path into or out of a
macro, at SS and at FF, is therefore an estimate, and so is every arc of the
block's Liberty views that passes a macro. The macro power is an estimate
too (Liberty's typical figure plus the assumed 3 mW each), and with it the
total power and the static drop. Glitch power is left out, because the
activity comes from a simulation without cell delays.

Hand-off views
--------------

``make signoff`` builds the routed layout, and ``make handoff`` then writes
its views into ``build/clid/handoff/`` and reads each one back. Every view
comes from the routed database of the same build, never from a committed
file.

===================  ========================================  ============================================
View                 Files                                     Content
===================  ========================================  ============================================
Layout               ``clid.gds``                              the merged and filled layout that sign-off
                                                               read, with no layout inside the eight
                                                               SRAMs, whose layout you merge at the top
Abstract             ``clid.lef``                              CLASS BLOCK of the die's size, every signal
                                                               pin on its layer and edge, ``VDD`` and
                                                               ``VSS`` on the M9 straps, obstructions over
                                                               M1 to M9
Timing               ``clid_ss.lib``, ``clid_ff.lib``          mode ``func`` at SS (0.63 V, 100 C, max RC)
                                                               and FF (0.77 V, 0 C, min RC), each written
                                                               in a run of its own and without input
                                                               drivers
Netlist              ``clid.v``                                without taps and fill, for timing and
                                                               simulation
Netlist, physical    ``clid_physical.v``                       with taps and fill, for LVS at the top
Parasitics           ``clid_max.spef``, ``clid_min.spef``      max and min RC, extracted as sign-off
                                                               extracts them; the two are equal, because
                                                               the kit's extraction rules hold one model
Constraints          ``clid_func.sdc``, ``clid_shift.sdc``     each mode as the timer holds it, reading
                                                               alone
===================  ========================================  ============================================

The constraints time every port budget from the clock pin of one register
near the mean arrival (``-reference_pin``), so the budgets follow the
block's own tree at every corner. The timing views leave out the input
drivers, because a timing model would count the clock port's driver into
every arc, and their setup and hold values hold the block's 5% derates. Apply
your own derates to the instance's delays alone. The core reset ``rst_n`` has
a setup arc only, since its bound inside the block is an exception that a
timing model can't hold.

Each view is read back in the tool that takes it, and ``make handoff`` also
shows that each check fails on a view with a fault put in (a pin, a port or
a net taken out, an SDC that sources another file, clock-to-output halved):

* The abstract is read in OpenROAD, and every pin must match the final DEF
  in direction, layer, shape and edge.
* Each timing view is read in OpenSTA, and must hold every port with its
  bus and direction, setup and hold at the inputs and clock-to-output at the
  outputs against ``clk`` or ``hclk``.
* Both netlists are linked with the kit's and the macros' Liberty, and must
  hold every port.
* Each SDC is read alone on the netlist, and ``check_setup`` must be clean
  with every port constrained.
* The parasitics are read with the netlist, and every loaded net must have
  them.
* At each corner the times of the timing view at its ports are compared with
  flat timing of the netlist, parasitics and SDC. The check fails if the
  view is more than 1 ps optimistic or more than 30 ps pessimistic.

Figures of the release run.

=================  ==============================================  ==========
View               Figure                                          signoff-08
=================  ==============================================  ==========
Abstract           signal pins that match the final DEF            1,151 of
                                                                   1,151
Timing, SS         largest difference to flat timing (view minus   -16.8 ps
                   flat, earliest output, ``ahb_hrdata[15]``)
Timing, FF         largest difference to flat timing               -9.1 ps
Timing, SS and FF  most that the view is optimistic                under 1 ps
Netlist            cells, taps and fill left out                   45,778
Netlist, physical  cells                                           329,772
Constraints        ports constrained in ``func`` and ``shift``     1,151 of
                                                                   1,151
=================  ==============================================  ==========

No data port has a combinational path to or from a macro pin, so no arc of
the timing views passes a macro. The GDS is only copied from the layout that
sign-off's DRC and LVS read, and is not read back on its own.

The landscape derivative clid_wide
----------------------------------

Release 1.4 is ``clid`` laid out anew for a landscape slot, with the FFT and
demapper to its north, the HARQ buffer controller to its south and the AHB
fabric to its west. Its function, ports, registers, clocks, resets, port
budgets and timing modes are release 1.2's, and so are the sections above on
them. What differs for the SoC is the outline, the pin edges and order, the
power straps and the figures of its own runs. signoff-14 is its record run
(commit 88dbdbc).

.. figure:: clid_wide_floorplan.png
   :width: 640

   Final layout of the derivative, drawn by ``flow/floorplan_picture.tcl``
   as for release 1.1: the LLR strip with the hold-buffer pairs along the
   south edge, the baseline pair in the middle, top aligned, and the counter
   pair at the west edge.

======================  ========================================
Item                    Value
======================  ========================================
Die                     176.256 um x 125.820 um (22,177 um2),
                        width 1.401 times the height
Core                    174.096 um x 123.660 um, 1.08 um inside
                        the die on every side
Standard-cell rows      458 rows of 0.27 um, sites of 0.054 um
Macros                  8 SRAMs inside the block, 5,337 um2
Utilization             52.0% at the floorplan, 57.6% after
                        routing (own check ``layout``)
======================  ========================================

Place the instance in orientation R0 with its origin on a multiple of 0.048
um, as for release 1.1. Never turn it by 90 degrees into a portrait slot: its
M4 pins would then lie on edges along which M4 runs. The keep-outs for
top-level cells are release 1.1's, 2.16 um from the west and east edges and
1.08 um from the north and south edges.

Each group is spread in bit order from west to east on the north and south
edges and from south to north on the west and east edges. Where a data bus
is split, its handshake and tags stand between lanes 127 and 128. Positions
are measured from the die's lower left corner in the final DEF.

=====  ===========================================  =====  =====  ==================  ==========
Edge   Ports                                        Pins   Layer  Span (um)           Pitch (um)
=====  ===========================================  =====  =====  ==================  ==========
North  ``s_iq_*``                                   143    M5     5.100 to 66.444     0.432
North  ``s_llr_*``, lanes 0 to 127, handshake and   271    M5     71.436 to 162.156   0.336
       tag, lanes 128 to 255
South  ``s_harq_*`` and ``m_harq_*``, alternating   541    M5     23.100 to 152.700   0.240
       bit by bit, handshakes and tags between
       lanes 127 and 128
West   ``ahb_*``, ``hclk``, ``hresetn``             88     M4     2.124 to 35.532     0.384
West   ``m_mask_*``                                 72     M4     45.852 to 73.116    0.384
East   ``scan_in``, ``clk``, ``rst_n``,             36     M4     53.916 to 70.716    0.480
       ``scan_en``, ``test_mode``, ``scan_out``
=====  ===========================================  =====  =====  ==================  ==========

``clk`` lies on the east edge at y = 61.596 um and ``hclk`` on the west edge
at y = 35.148 um.

=====  ======  =====================================================
Net    Straps  Strap centres (x, um)
=====  ======  =====================================================
VDD    20      6.40 to 170.56, every 8.64 um
VSS    21      2.08 to 174.88, every 8.64 um
=====  ======  =====================================================

The M9 straps run the full height of the die. Inside the block the macro
grids cut the M8 straps between the hold-buffer pairs and under the baseline
pair, so some of the M9 straps there are joined to the rest only through your
grid. Your grid must land on every strap of both nets, as for release 1.1.

==========================  ===============================  ==========
Figure                      Value                            Run
==========================  ===============================  ==========
Power at TT, sustained run  75.5 mW, 51.4 mW of it in the    signoff-14
                            macros (estimate)
Static drop, VDD            1.08% (7.6 mV), at (2.268,       signoff-14
                            48.33) um
Static drop, VSS            1.55% (10.9 mV), at (134.838,    signoff-14
                            35.64) um
Mean ``clk`` arrival at     304 ps at SS                     signoff-14
the registers
Setup and hold inside the   +33.5 ps at SS, +4.9 ps at FF    signoff-14
block
==========================  ===============================  ==========

The tree of ``clk`` crosses the long axis from the east edge and reaches its
registers between 188 and 371 ps after the pin at SS (own check ``layout``),
about 57 ps later on the mean than release 1.1's. The port budgets count from
the mean arrival, so balance your tree against it as for release 1.1. The
derivative's hand-off views are written by ``make handoff`` into
``build/clid_wide/handoff/``, with the same content and read-back as release
1.2's, and its abstract is also held to the pin edges and bit order above.

Clock tree of release 1.5
-------------------------

Release 1.5 gives the grade ``clid_1250`` and the derivative ``clid_wide`` a
new clock tree on the same outlines, pins and abstracts as releases 1.3 and
1.4, so either drops into its slot unchanged. What changes for the SoC is
the timing at the pins and the slew at the memories. Releases 1.1 and 1.2
keep their tree.

Every pin of the tree, the memories' clock pins included, stays at or under
60 ps of slew at SS, TT and FF in both modes, and you can rely on that inside
the block. The memories' clock pins are each driven by a BUFx12f, BUFx16f or
BUFx24 of their own beside the macro. On releases 1.1 and 1.2 the memories'
clock pins read up to 122 ps at SS and 81 ps at TT, which the macros' typical
views accept but the 60 ps bar does not.

With ideal inputs in place of the BUFx2 driving cell, flat timing of the
hand-off netlist and parasitics reads the hold at the pins below. Drive each
input through at least a wire, and give the scan inputs of releases 1.1 and
1.2 the delay of a BUFx2 as before.

=======================================  ======================  ======================  ======================
Figure                                   Releases 1.1 and 1.2    Grade, release 1.5      Derivative, release 1.5
=======================================  ======================  ======================  ======================
Memory clock pins, worst slew at SS      122.3 ps                36.9 ps                 36.8 ps
Every tree pin, worst slew at SS         162.2 ps (memory        56.9 ps                 51.2 ps
                                         clock buffer)
Hold at the pins, ideal inputs, SS       -4.60, -4.40 ps         +7.00 ps                +2.70 ps
Hold at the pins, ideal inputs, FF       +0.2, +0.49 ps          +2.61 ps                +2.33 ps
Mean ``clk`` arrival at the registers,   272, 205, 167 ps        262, 198, 162 ps        298, 226, 184 ps
SS, TT and FF
Setup and hold inside the block          +33.0 ps at SS, +4.9    +22.2 ps at SS, +2.8    +36.8 ps at SS, +3.1
                                         ps at FF                ps at FF                ps at FF
=======================================  ======================  ======================  ======================

The slews are the own check ``clock_slew`` on the record layouts. The hold at
the pins comes from ``make handoff`` (``make grade-handoff`` and ``make
wide-handoff`` for release 1.5), and the arrivals and slacks from the record runs, signoff-07
and signoff-09 for releases 1.1 and 1.2, signoff-21 for the grade and
signoff-17 for the derivative. The port budgets still count from the mean
arrival, which moved with the new tree, so balance your tree against the
figures of the release that you integrate.

Release 1.6
-----------

Release 1.6 repairs four function defects of the core in every
configuration. The outlines, pins and abstracts stay those of release 1.5,
so each configuration drops into its slot unchanged. For the SoC, the discard
after a core reset and a fabric reset during a commit now behave as the
Resets section of the specification states, and the timing at the pins
moves with the new layouts:

=======================================  ======================  ======================  ======================
Figure                                   Releases 1.1 and 1.2    Grade                   Derivative
=======================================  ======================  ======================  ======================
Hold at the pins, ideal inputs, SS       -13.10 ps (1.2)         +10.59 ps               +9.73 ps
Hold at the pins, ideal inputs, FF       -8.58 ps (1.2)          +4.71 ps                +3.66 ps
Mean ``clk`` arrival at the registers,   277, 208, 169 ps        291, 220, 179 ps        288, 219, 179 ps
SS, TT and FF
Setup and hold inside the block          +36.5 ps at SS, +0.8    +7.9 ps at SS, +4.7     +25.4 ps at SS, +3.7
                                         ps at FF (1.1)          ps at FF                ps at FF
=======================================  ======================  ======================  ======================

The hold at the pins comes from ``make handoff``, ``make grade-handoff`` and
``make wide-handoff``, and the arrivals and slacks from the record runs
signoff-22 and signoff-23, signoff-26 for the grade and signoff-27 for the
derivative. Give every input of releases
1.1 and 1.2 at least the delay of a BUFx2, since their hold at the pins with
ideal inputs is negative.
