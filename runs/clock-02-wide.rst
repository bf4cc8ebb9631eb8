Clock tree of the derivative, release 1.5
=========================================

Release 1.4 of ``clid_wide`` placed 2,398 hold buffers, and its memory clock
pins read up to 122 ps at SS. Of the hold buffers, 1,420 padded the paths from
the LLR and HARQ port registers to the skid and HARQ registers, which hung at
the bottom of the LLR unit's tree. At FF the LLR unit lagged the mean by 15 ps,
and the capture registers lagged the port registers by 26 ps on average. Six
of the eight memory clock buffers were BUFx4f, and three were fed from another
hung buffer, whose output reached them at 120 ps::

    release 1.4, final layout, SS, flow extraction
    llr.gen_hold[1]  wclk, rclk  memory_clock_buffer_5  BUFx4f   in 119.8  out 162.1  pin 122.1 ps  50.4 fF
    llr_skid_data1 at 210.7 ps, llr_port_data at 184.6 ps (FF, mean of 256)

Each layout below starts from release 1.4's placed database (``5_placed``),
which the revision leaves unchanged, and reruns the tree and every later
stage. The settings are those of ``flow/clock_tree.mk``, with the changes
named in the first column.

Layouts
-------

===================================  =====  =======  =====  ======  ======  ====  ========  ============
Layout                               Hold   Inputs   Logic  Memory  Output  Scan  Setup SS  Tree slew SS
===================================  =====  =======  =====  ======  ======  ====  ========  ============
Release 1.4 (signoff-16)             2,398  569      1,725  0       0       104   +33.0     162.2
1: capture gates only                n/a    n/a      n/a    n/a     n/a     n/a   n/a       not run
2: unit gate at the mean             1,183  450      394    13      139     187   +33.0     83.2
3: as 2, unit 5 ps late, 26 ps SS    1,557  496      681    169     3       208   +33.0     90.8
4: as 2, slew steps, ideal at 5 ps   1,488  612      348    331     0       197   +33.1     51.9
5: as 4, strong gate buffers         1,296  610      308    206     0       172   +33.0     51.2
===================================  =====  =======  =====  ======  ======  ====  ========  ============

Hold is the flow's count of delay cells on the final layout by class
(``make layout-hold-report``), setup the flow's worst slack at SS in ps and
tree slew the own check's worst clock-tree pin at SS in ps.

* Layout 1 hung the capture gates alone and was stopped after the tree. The
  capture registers reached 180 to 194 ps at FF against their aim of 180 ps,
  because the LLR unit's branch started too late for the gates to reach the
  port registers, so the unit's gate was hung first in every later layout.
* Layout 2 met the target for the port-to-capture paths. Its tree failed the
  slew bar on 16 pins at SS, the worst ``clkbuf_leaf_0_clk/A`` at 83.2 ps on a
  165 um net from the root buffer, which also fed the unit's hung buffer.
* Layout 3 clocked the unit 5 ps late and let the port gates lead 26 ps at SS.
  The capture gates then fell behind, and the memories' write data needed 169
  cells.
* Layout 4 added the slew steps: the tree built to 40 ps, each hung buffer
  judged at its input as well, and the tree's buffers and gates sized up by
  their load at SS. It passed the slew bar, with registers at 40.4 ps and
  memories at 36.8 ps. Its port gates hung on BUFx4f to BUFx12f, which clocked
  the port registers later at FF, so the inputs took 612 cells and the skid
  registers came within 15 ps of the memories' clock (331 write-data cells).
* Layout 5 hangs the port and unit gates on the memories' strong buffers, as
  layout 2 did. It is the release layout.

What limits the count
---------------------

The target of at most 1,000 hold buffers, 400 of them on inputs, was missed by
every layout. The inputs need padding at FF because the port registers lead
the mean by only 4 to 11 ps there, while the clocks check bounds their lead
at SS, where the gates already lead by about 20 ps. The skid registers must
launch at least about 45 ps after the register files' clock for the macros'
50 ps hold, and at most 10 ps before the port registers, which the single
memory lead of 35 ps cannot give both. Moving the capture gates also lengthens
scan links into later gates (172 against 104).

The release layout
------------------

signoff-17 (commit c6b118e) is the record run of layout 5. It gave SIGNOFF
PASS with 28 checks and wrote the derivative's rows of ``runs/signoff.csv``.
Every own check passed on the same layout, and ``make wide-handoff`` wrote
and read back its views. The layout built again from the placed database on
the same commit came out the same, stage by stage, byte for byte. The lines
below are from ``runs/excerpts/signoff-17-wide.txt`` and
``runs/excerpts/clock-02-wide.txt``::

    SIGNOFF PASS clid_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS: 0.036834 ns (at least 0), detect.next_low_square[10]$_DFFE_PP_/QN to detect.next_trace_square[35]$_DFFE_PP_/D
    slack hold/func/FF: 0.00313 ns (at least 0), llr.llr_skid_data0[252]$_DFFE_PP_/QN to llr.gen_hold[3].u_hold.u_macro/wdata_in[60]
    clocks port_skew/func/SS/clk: 0.038822 ns (at most 0.04444), llr.llr_skid_data1[80]$_DFFE_PP_/CLK at 0.2595, mean 0.2983
    timing ff flat: worst slack with ideal inputs, setup 202.85 ps, hold 2.33 ps
    timing ss flat: worst slack with ideal inputs, setup 36.83 ps, hold 2.70 ps

=========================================  ===============================  ===============================
Figure                                     Release 1.4 (signoff-16)         Release 1.5 (signoff-17)
=========================================  ===============================  ===============================
Worst clock-tree pin, SS, TT, FF (own)     162.2, 106.9, 77.4 ps            51.2, 48.5, 48.2 ps
                                           (``memory_clock_buffer_5/Y``)    (``clkbuf_leaf_0_clk/A``)
Worst memory clock pin, SS                 122.2 ps                         36.8 ps
Worst register clock pin, SS (own)         51.9 ps                          40.5 ps
Register clock slew at TT (sign-off)       34.0 ps                          28.0 ps
Hold buffers                               2,398                            1,296
Hold at the pins with ideal inputs         -2.02 ps FF, +1.66 ps SS         +2.33 ps FF, +2.70 ps SS
Setup at SS, hold at FF (sign-off)         +33.5 ps, +4.9 ps                +36.8 ps, +3.1 ps
Port registers from the mean at SS         35.5 ps                          38.8 ps (bound 44.4 ps)
Standard-cell power, sustained at TT       25.04 mW, 6.09 mW of clock       25.51 mW, 6.66 mW of clock
Idle against sustained                     4.1%                             4.6%
Cell leakage at TT (flow)                  0.073 mW                         0.078 mW
Placed cells, clock tree cells             46,482, 501                      45,502, 643
Mean ``clk`` insertion at SS (sign-off)    304 ps                           298 ps
=========================================  ===============================  ===============================

The figures of release 1.4's tree under the new bar come from the own check
of this release on the layouts of signoff-16: there 42 pin edges were over
60 ps at SS, on the memory clock nets and on ``llr_gate.gate/GCLK`` and
``front_gate.gate/GCLK`` (119.4 and 79.3 ps).

The sustained power misses the release's own figure of 25.04 mW by 0.48 mW.
The clock's share grew by 0.57 mW, from the 142 more tree cells of the build
to 40 ps and the 29 new hung buffers, while the 1,102 fewer delay cells saved
0.22 mW of logic power. The abstract equals release 1.4's in SIZE and every
pin shape (``scripts/compare_lef.py``), and the pins hold their edges
(``scripts/pin_sides.py``, 6 of 6).

DRC drew 111 of the 143 windows that hold column registers, spare cells, SLVT
cells of the worst paths or clock cells that the tree step hung or sized,
with the record run's draw and seeds 1 to 6 (``make wide-drc-windows
WIDE_DRC_SEEDS="1 2 3 4 5 6"``), 135 of the die's 234 in all, none with a
judged marker. Never drawn: (1,1) (1,5) (1,7) (1,9) (1,11) (2,8) (3,0) (3,11)
(4,0) (5,0) (5,5) (6,0) (7,5) (7,7) (7,9) (9,1) (10,5) (10,7) (10,9) (10,11)
(12,0) (13,12) (14,10) (14,11) (15,7) (15,10) (16,2) (16,3) (16,8) (16,9)
(16,11) (17,1).

Not run here: the release run of the four configurations from a clean
checkout. signoff-20 (commit 42b8b46, ``runs/signoff-20-release.rst``) later
repeated layout 5 under the release bars.
