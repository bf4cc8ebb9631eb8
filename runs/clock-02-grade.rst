Clock tree of the grade, release 1.5
====================================

Release 1.3 of ``clid_1250`` placed 1,696 hold buffers, 684 of them on inputs
and 805 on the paths from the LLR and HARQ port registers to the skid and HARQ
registers (``llr_skid_data0``/``1``, ``harq_data0``/``1``). Its memory clock
pins read up to 122.7 ps at SS on BUFx4f, and its worst setup at SS was
+4.0 ps in sign-off, on ``s_harq_tvalid`` into the enable of
``llr.u_harq_port_gate``. With ideal inputs, the hand-off's flat timing read
hold at -7.81 ps at SS and -4.23 ps at FF, on ``scan_in[6]`` into the first
flip-flop of a chain, which the tree clocked 55 ps after the mean::

    release 1.3, hand-off flat timing at SS, ideal inputs
      scan_in[6] external delay at the mean        245.3
      load_slew4826 (BUFx2)                        +41.6
      detect.square[2][3] SI                       +13.2    300.0 arrival
      clock at detect.square[2][3]                  300.2
      uncertainty, hold time                        +8.0 -0.4   307.8 required
      slack                                                       -7.8

Each layout below starts from release 1.3's placed database and reruns the
tree and every later stage. The grade's LLR strip lies along the south edge,
where ``clk`` enters, and its unit arrived only 5 ps after the mean at FF, so
the capture gates had less room to move than on the derivative.

Layouts
-------

===================================  =====  =======  =====  ======  ====  ========  ============
Layout                               Hold   Inputs   Logic  Memory  Scan  Setup SS  Tree slew SS
===================================  =====  =======  =====  ======  ====  ========  ============
Release 1.3 (signoff-16)             1,696  684      898    0       114   +4.3      162.6
1: capture gates only                2,555  n/a      n/a    499     n/a   n/a       not run
2: unit gate at the mean             1,303  n/a      n/a    n/a     n/a   -55       not run
3: as 2, small gate buffers          1,869  1,166    309    186     208   +29.8     not run
4: as 3, slew steps, ideal at 5 ps   1,399  783      268    182     166   +21.2     56.2
5: as 4, strong gate buffers         1,445  696      451    115     183   +17.8     not run
6: as 4, routed ECO to 8 ps          1,592  812      339    209     232   +21.2     56.2
===================================  =====  =======  =====  ======  ====  ========  ============

Hold is the flow's count of delay cells on the final layout by class, setup
the flow's worst slack at SS in ps, and tree slew the own check's worst
clock-tree pin at SS in ps. Layouts 1 and 2 were stopped after the tree, so
their figures are the tree stage's: hold buffers placed there, and for
layout 2 the worst setup after the tree's repair. A run of layout 4 with the sizing step stopped at
once on a ``dont_touch`` capture buffer (ODB-0368), which the step now
releases while it sizes.

* Layout 1 moved the capture gates without the unit gate. The skid registers
  then launched within a few picoseconds of the register files' clock, and
  499 write-data bits needed padding.
* Layout 2 hung the port gates on the memories' strong cells. A strong buffer
  clocks a gate earlier at SS than the BUFx4f of release 1.3 did (the HARQ
  port gate's registers led by 24.5 ps at SS against 17.0), which took the
  enable of ``llr.u_harq_port_gate`` to -147 ps before repair and -55 ps
  after it, against -38 ps on release 1.3 at the same stage.
* Layout 3 hung the gates on BUFx4f to BUFx12f. Setup recovered, but the
  ideal mode padded every input to the full margin (1,166 input cells, 405
  of them added at global route).
* Layout 4 lowered the ideal mode's hold uncertainty to 5 ps and added the
  slew steps. Its record run, signoff-18 (commit c6b118e), failed only the
  slack check: hold at FF read -0.53 ps on ``s_llr_tdata[76]`` into
  ``llr.llr_port_data[76]``, five ends missing by 0.97 ps in all, where the
  flow read +6.28 ps. Sign-off's extraction put the port gate's branch 4.8 ps
  later, and its budget counted from another register near the mean, 1.5 ps
  earlier. The grade's routed ECO therefore pads hold to 8 ps in place of 6.
  The same run read setup at SS at +25.7 ps, the clocks check's port
  registers within 28.0 ps of the mean (bound 40.0 ps) and register clock
  slew at 26.5 ps at TT.
* Layout 6 is layout 4 with the routed ECO at 8 ps. The ECO placed 392 delay
  cells in place of 199, and setup and the tree are unchanged. It is the
  release layout.
* Layout 5 tried the derivative's strong gate buffers. It cut the inputs to
  696 but raised the logic class to 451 and lost 3.4 ps of setup, so it was
  dropped.

What limits the count
---------------------

The target of at most 1,000 hold buffers, 400 of them on inputs, was missed by
every layout. The inputs need about one delay cell each at FF, where the port
registers lead the mean by only 4 to 8 ps. A larger lead costs the enable of
the HARQ port gate, whose setup is the grade's worst path. The skid registers
must launch well after the register files' clock for the macros' 50 ps hold,
which costs 182 write-data cells.

The release layout
------------------

signoff-19 (commit 9ccac77) is the record run of layout 6. It gave SIGNOFF
PASS with 28 checks and wrote the grade's rows of ``runs/signoff.csv``. Every
own check passed on the same layout, and ``make grade-handoff`` wrote and read
back its views. Layout 4, built again from the placed database on commit
c6b118e, came out the same, stage by stage, byte for byte. The lines below
are from ``runs/excerpts/signoff-19-grade.txt`` and
``runs/excerpts/clock-02-grade.txt``::

    SIGNOFF PASS clid_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS: 0.025432 ns (at least 0), s_harq_tvalid to llr.u_harq_port_gate.gate/ENA
    slack hold/func/FF: 0.001865 ns (at least 0), s_llr_tdata[123] to llr.llr_port_data[123]$_DFFE_PP_/D
    clocks port_skew/func/SS/clk: 0.028017 ns (at most 0.04), quant.s_iq_tready$_DFF_P_/CLK at 0.2379, mean 0.266
    timing ff flat: worst slack with ideal inputs, setup 152.65 ps, hold 1.77 ps
    timing ss flat: worst slack with ideal inputs, setup 34.30 ps, hold 4.75 ps

=========================================  ===============================  ===============================
Figure                                     Release 1.3 (signoff-16)         Release 1.5 (signoff-19)
=========================================  ===============================  ===============================
Worst clock-tree pin, SS, TT, FF (own)     162.6, 107.5, 77.8 ps            56.2, 45.3, 44.0 ps
                                           (``memory_clock_buffer_5/Y``)    (``clockgate$_856/CLK`` at SS)
Worst memory clock pin, SS                 122.7 ps                         36.8 ps
Worst register clock pin, SS (own)         49.9 ps                          39.8 ps
Register clock slew at TT (sign-off)       33.1 ps                          26.5 ps
Hold buffers                               1,696                            1,592
Hold at the pins with ideal inputs         -4.23 ps FF, -7.81 ps SS         +1.77 ps FF, +4.75 ps SS
Setup at SS, hold at FF (sign-off)         +4.0 ps, +2.7 ps                 +25.4 ps, +1.9 ps
Fmax at SS                                 1.256 GHz (796.0 ps)             1.291 GHz (774.6 ps)
Port registers from the mean at SS         20.4 ps                          28.0 ps (bound 40.0 ps)
Standard-cell power, sustained at TT       29.05 mW, 7.02 mW of clock       29.54 mW, 7.56 mW of clock
Idle against sustained                     4.4%                             4.3%
Cell leakage at TT (flow)                  0.096 mW                         0.095 mW
Placed cells, clock tree cells             47,401, 447                      47,176, 513
Mean ``clk`` insertion at SS (sign-off)    278 ps                           266 ps
=========================================  ===============================  ===============================

The worst setup path is still ``s_harq_tvalid`` into the enable of
``llr.u_harq_port_gate``, now with 25.4 ps at SS, because the HARQ port gate
hangs on a BUFx4f to BUFx12f with a lead of 1.4 ps at SS after the tree,
against 17.0 ps on release 1.3. The grade keeps 0.8 ps less hold at FF than
release 1.3, on an LLR input.

The sustained power misses the release's own figure of 29.05 mW by 0.49 mW,
with the clock's share 0.54 mW higher: 66 more tree cells from the build to
40 ps and 29 new hung buffers. The abstract equals release 1.3's in SIZE and
every pin shape (``scripts/compare_lef.py``).

DRC drew 93 of the 149 windows that hold column registers, spare cells, SLVT
cells of the worst paths or clock cells that the tree step hung or sized,
with the record run's draw and seeds 1 and 2 (``make grade-drc-windows
GRADE_DRC_SEEDS="1 2"``), 106 of the die's 234 in all, none with a judged
marker. Never drawn: (0,10) (1,1) (1,4) (1,5) (1,6) (1,7) (1,9) (1,10) (1,14)
(1,16) (2,8) (2,9) (2,12) (2,13) (3,2) (3,3) (3,4) (3,11) (4,3) (4,6) (4,14)
(5,0) (5,2) (5,5) (5,9) (5,10) (7,0) (7,4) (7,12) (8,3) (9,1) (9,4) (9,5) (9,7)
(9,8) (9,11) (9,12) (10,7) (10,9) (10,12) (10,13) (11,6) (11,8) (11,9) (11,10)
(11,11) (11,13) (11,14) (11,15) (11,16) (11,17) (12,4) (12,6) (12,7) (12,12)
(12,13).

Not run here: the release run of the four configurations from a clean
checkout. signoff-20 (commit 42b8b46, ``runs/signoff-20-release.rst``) later
repeated layout 6 under the release bars. The grade's layout was then rebuilt
with the tree buffers that drive nothing taken out, and signed off again as
signoff-21 (``runs/power-01-clock-tree.rst``).
