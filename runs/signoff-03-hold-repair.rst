Hold repair at its causes
=========================

The layout of signoff-02 met hold at FF by 5.4 ps with 5,207 hold buffers,
a tenth of its placed cells. This run rebuilt the frozen RTL from a clean
checkout of commit e0432fd with an empty build folder (``make signoff
SIGNOFF_ARGS=--record``) and wrote ``runs/signoff.csv``. Verdict: SIGNOFF
FAIL on ``gatesim`` and ``record``, 27 checks passing. The verdict lines and
the own checks are in ``runs/excerpts/signoff-03-verdicts.txt``.

Cause and fix
-------------

Each hold buffer was put in a class by the worst hold path through it
(``make layout-hold-report``), and by the stage that placed it. Nearly all
were needed by mode ``func`` at FF, and none by either mode at SS.

* Scan shift (1,757 buffers on 1,219 ends). The chains followed a serpentine
  by location, so neighbours mostly hung on different gated branches of the
  tree, which arrive up to 40 ps apart at FF, and each stage drives the next
  scan input directly. The chains now take the flip-flops of one leaf clock
  gate one after another, and these share one clock net. A link of more than
  20 um gets a buffer at its driver, because a long scan wire on a
  functional output cost up to 30 ps of setup on placement.
* Functional paths in ``clk`` (1,497 on 1,145 ends). The repair padded every
  end that met its margin narrowly, after the clock tree and again on the
  global routes. The global-route estimate reads hold up to 14 ps below
  sign-off's extraction on some ends (``make hold-estimates`` on
  signoff-02), so the second round padded ends that never failed. Repair
  now pads only ends that miss the margin, the global-route stage repairs
  setup only where it misses, and the ECO finishes hold on the extracted
  wires. Its margin of 5 ps is derived in the specification (section Hold
  margin) from the gap between the flow's extraction and sign-off's.
* Input ports (1,953 on 725 ends). The locked limits allow a minimum input
  delay of 0 against the clock pin nearest the mean arrival, and the port
  registers sit behind two levels of clock gates, about 15 ps after that pin
  at FF, with the 5% clock derates adding about 17 ps more. Each input
  therefore needs about 30 ps of delay, and this class stayed at its size.
  Clocking the input registers earlier only moves the same need to their
  successors, which are registers of the same lanes.

No buffer served a memory pin, an output port or ``hclk``.

=========================  ===============  ===============
Hold buffers by class      signoff-02       signoff-03
=========================  ===============  ===============
Input ports                1,953            1,910
Functional, ``clk``        1,497            400
Scan shift                 1,757            122
All                        5,207            2,432
Placed after the tree      4,112            2,151
Placed on global routes    1,095            0
Placed by the ECO          0                281
Scan link buffers          none             130
=========================  ===============  ===============

=========================  ===============  ===============
Figure                     signoff-02       signoff-03
=========================  ===============  ===============
Placed cells               48,643           45,956
Standard-cell area         7,221 um2        6,994 um2
Utilization                58.6%            57.0%
Setup, func, SS / TT / FF  +36.7 / +155 /   +48.6 / +164 /
                           +210 ps          +209 ps
Hold, func, SS / TT / FF   +14.0 / +9.4 /   +5.9 / +7.1 /
                           +5.4 ps          +2.6 ps
Hold, shift, SS / TT / FF  +14.0 / +9.4 /   +5.9 / +7.1 /
                           +5.4 ps          +2.6 ps
Power at TT, sustained     77.5 mW          76.8 mW
Standard cells, sustained  27.07 mW         26.36 mW
Standard cells, idle       1.15 mW (4.26%)  1.09 mW (4.15%)
SLVT share                 10.1%            11.7%
Static IR drop             1.68%            1.57%
=========================  ===============  ===============

Hold is now thinner at sign-off (+2.6 ps at FF against +5.4 ps). The worst
end is a lane register of the LLR port feeding its skid register, with no
buffer on it; the flow's extraction read it at +5.1 ps, within the 5 ps
margin, and sign-off's reads 2.5 ps less. Both modes share that end, since
shift mode times the functional paths too. The ECO at a 10 ps margin
(trial, not part of the flow) brought it to +9.1 ps in the flow's timing for
623 more buffers.

Worst paths
-----------

The five worst setup paths at SS in mode ``func``, and the worst hold path
at FF in each mode, as the flow's timer reads them on sign-off's extraction
(``make signoff-worst-paths``; sign-off's own figure for setup is 48.6 ps).
Depth counts cells, and the times are in ps, the start's clock-to-output
apart from the logic, with the clock skew between capture and launch.

=====  =========  ================================  ================================  =====  ======  =====  ====  =====
Check  Slack      Start                             End                               Depth  Clk-Q   Logic  Wire  Skew
=====  =========  ================================  ================================  =====  ======  =====  ====  =====
setup  44.5       ``cov.g_power[2].in_a[0]``        ``cov.power[2][15]``              20     104.1   703.0  1.7   0.5
setup  46.9       ``cov.g_power[0].in_a[0]``        ``cov.power[0][15]``              20     102.2   701.3  1.6   -1.3
setup  48.5       ``cov.g_pair[3].in_b[2]``         ``cov.pair_imag[3][13]``          19     82.7    708.1  2.9   -1.5
setup  51.4       ``detect.scaled[0][0]``           ``detect.write_data[14]``         24     72.7    692.8  3.1   -18.1
setup  51.8       ``cov.g_pair[3].in_b[2]``         ``cov.pair_imag[3][10]``          20     82.7    705.1  2.7   -1.6
hold   2.7 func   ``llr.llr_port_data[69]``         ``llr.llr_skid_data1[69]``        1      17.4    17.1   0.4   13.1
hold   2.7 shift  ``llr.llr_port_data[69]``         ``llr.llr_skid_data1[69]``        1      17.4    17.1   0.4   13.1
=====  =========  ================================  ================================  =====  ======  =====  ====  =====

Every setup path is limited by logic: the 8 by 8 products and sums of the
covariance unit and the 17 by 17 multiply of the detector, about 700 ps of
cells with wires of 2 to 3 ps. If that margin were needed, the next step
would be to split the power and pair sums of ``cov`` over one more register
stage, which the latency budget of 32 cycles allows (18 are used). The hold
path is limited by clock skew: the skid register's branch arrives 13 ps
after the port register's, against 35 ps of clock-to-output and logic. The
next step there would be to put the LLR port and skid registers on one
branch of the tree, or a delay cell on the lane. The full table, with the
paths of signoff-02 beside it, is in
``runs/excerpts/signoff-03-worst-paths.txt``.

What failed or went unchecked
-----------------------------

``gatesim`` failed in the runs from random start states. The model of the
hold-buffer macro flags a read of an entry that was never written, and from
a random state the hold buffer reads arbitrary entries until the core reset
reaches its pointers, within three core clock edges. The model now judges
reads from the ninth edge of its read clock (commit d4f56b9), and
``gatesim`` then passes 24 of 24 on this layout (``signoff run --only
gatesim``). ``record`` failed because its pending row was still listed;
this run wrote the figures. DRC ran on 47 of the die's 234 windows, the
sign-off default.
