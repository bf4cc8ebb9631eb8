Grade clid_1250: first layout at 0.800 ns
=========================================

The 1.25 GHz grade is a new synthesis and layout of release 1.2's RTL (the
patched copy that ``make eco-source`` writes) with the core clock at 800 ps.
``constraints/clid_1250_func.sdc`` sets the period and reads the common
constraints, and mode ``shift`` uses release 1.1's file unchanged.
``make grade-layout`` runs the same flow as release 1.1 into
``build/clid_1250/``, with three settings of its own: the core of release
1.1 (``FLOORPLAN_CORE``, which gives its outline, pins and macro places), an
SLVT ceiling of 28% in the final check, and synthesis against the grade's
constraints. The RTL was not changed for the grade.

The first layout met every target of the grade. No second attempt was
needed, so the means of the plan beyond the flow's own repair and Vt
recovery (useful skew, clones of the port gates, RTL stages) were not tried.

Runs
----

The layout was built on commit ab549df, and ``make grade-layout`` on
81e39f9 rebuilt it byte for byte (the final DEF's SHA-256 starts
``1ea96b593c7e``). On it ran:

* ``signoff run signoff/clid_1250.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir``
  into ``build/signoff/grade-timing1``: 10 checks passed;
* ``make grade-own-checks``: every own check passed;
* the record run signoff-11, ``signoff run signoff/clid_1250.toml --record``
  on 81e39f9, which gave ``SIGNOFF PASS clid_1250: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record`` and wrote
  the ``clid_1250`` rows of ``runs/signoff.csv``. Its timing, power and IR
  figures equal those of the partial run.
* ``make handoff``, which wrote and read back the grade's views and release
  1.2's, and found the grade's abstract equal to release 1.2's in SIZE and in
  all 1,238 shapes of its 1,153 pins.

The first own-check run failed in its self-test. The SLVT bad case expected
the line ``above 6%``, and the grade checks against 28%. The pattern now
accepts any limit. A stray command that rebuilt the grade's stages without the
grade's settings also overwrote the database once during that run. The
layout was built again with ``make grade-layout``, which gave the same DEF,
and the own checks were run again on it.

Timing through the flow
-----------------------

Worst setup at SS in mode ``func``, in ps, from the flow's reports and from
sign-off:

========================================  =========  ================================================
Stage                                     Worst      Path
========================================  =========  ================================================
Synthesis (ideal clocks, no buffering)    -173.2     detector products
Placement (``5_placed``)                  -46.0      ``detect.lane_difference`` to ``detect.cross_term``
Clock tree and repair (``6_cts``)         -39.0      ``m_harq_tready`` to ``clockgate$_360`` enable
Global route and repair (``7_groute``)    -12.6      ``s_harq_tvalid`` to the HARQ port gate
Detailed route (``8_route``)              +4.25      ``s_harq_tvalid`` to the HARQ port gate
Final, after Vt recovery                  +4.2       ``s_harq_tvalid`` to the HARQ port gate
Sign-off (extracted)                      +4.0       ``s_harq_tvalid`` to ``llr.u_harq_port_gate.gate/ENA``
========================================  =========  ================================================

Global routing ended with a congestion total of 119 (release 1.1: 233), and
detailed routing left 0 violations.

Synthesis against 800 ps gave 40,547 cells (release 1.1: 39,826), 19.4%
of them SLVT (14.1%), and 5,929 um2 (5,853). The repair after the tree and on
the global routes took the rest, mostly by sizing and SLVT on the HARQ port
paths. The Vt recovery then swapped 4,689 of 6,150 SLVT cells back to LVT
where setup kept 33 ps in the flow's extraction, which left 3,340 SLVT cells,
7.0% of the logic (release 1.1: 2.5%).

The worst ends of the final layout (flow, ``final_worst_paths.txt`` and
``final_slvt_paths.tsv``):

======================================================  =====  =====  ====
Path                                                    Slack  Cells  SLVT
======================================================  =====  =====  ====
``s_harq_tvalid`` to the HARQ port gate enable          4.2    5      5
``detect.square`` to ``detect.distance``                6.5    22     9
``cov.g_pair[1].in_a`` to ``cov.pair_imag``             6.7    20     12
``detect.lane_difference`` to ``detect.cross_term``     10.0   21     10
``m_harq_tready`` to ``llr.m_harq_tlast``               12.9   12     10
``m_harq_tready`` to ``clockgate$_360`` enable          16.7   7      6
``m_harq_tready`` to ``llr.m_harq_tdata``               19.6   10     9
``llr.scale_product`` to ``llr.m_harq_tdata``           25.0   18     2
``detect.scaled`` to ``detect.write_data``              25.3   24     12
======================================================  =====  =====  ====

The accumulate loop (``cov.product_first`` to ``cov.accumulator``) and the
quantizer are not among the 200 worst ends of ``clk``. On the 602 worst paths
of the three path groups, 515 of 1,811 cells are SLVT (28.4%), and
``final_slvt_cells.txt`` lists them. The HARQ ready and valid paths, which
the plan expected to be the hardest, are nearly all SLVT. They were closed by
the repair alone, without a change to the port delays.

Hold is met at FF with 2.7 ps (``scan_in[6]`` to ``detect.square[2][3]``,
both modes). The flow placed 1,696 hold buffers (release 1.1: 1,410), 684 of
them on inputs (1,013) and 898 on logic paths of ``clk`` (280), because the
faster cells shorten the short paths too.

Figures
-------

================================================  ===========================  ============================
Figure                                            Release 1.1 (signoff-07)     Grade (signoff-11)
================================================  ===========================  ============================
Core clock                                        0.8888 ns                    0.800 ns
Setup, func, SS / TT / FF                         +33.0 / +145 / +206 ps       +4.0 / +86.4 / +127.0 ps
Setup, shift, SS                                  +3.1 ns                      +3.15 ns
Hold, FF, both modes                              +4.9 ps                      +2.7 ps
Fmax at SS (period less worst setup slack)        1.168 GHz (855.8 ps)         1.256 GHz (796.0 ps)
Cells, synthesized / placed                       39,826 / 45,770              40,547 / 47,401
Standard-cell area                                7,007 um2                    7,131 um2
SLVT share of cells                               2.5%                         7.0%
Cell leakage at TT (flow)                         0.066 mW                     0.096 mW
Standard-cell power, sustained at TT              25.58 mW                     29.05 mW
Idle against sustained                            4.46%                        4.43%
Flops behind clock gates                          95.1%                        95.1%
Static IR drop, VDD / VSS                         1.81% / 0.96% (3 mW SRAM)    2.26% / 1.10% (3.34 mW)
Clock-pin slew at TT                              34 ps                        33.1 ps
Port registers from the mean, SS                  33.8 ps (bound 44.4)         20.4 ps (bound 40.0)
Clock skew on timed pairs, SS                     48.7 ps                      36.7 ps
Throughput, ``+test=sustained``                   1,125 M RE-vectors/s         1,250 M RE-vectors/s
Weight latency                                    18 cycles                    18 cycles
Hold buffers, all / on inputs                     1,410 / 1,013                1,696 / 684
================================================  ===========================  ============================

The standard-cell power and the idle ratio are the own check ``power`` at
TT with the grade's clock (``+period_ns=0.800``), SLVT share and gating the
own checks ``vt`` and ``gating``. The worst IR drop on VDD sits at
(94.8, 34.3) um beside the hold-buffer macros, where release 1.1's was.

DRC windows
-----------

Each sign-off run checks 47 of the die's 234 DRC windows, drawn at random and
weighted by their wires, and ``--seed`` draws others. The column registers
(1,392) and the 515 SLVT cells of the worst paths lie in 92 windows. ``make
grade-drc-windows`` maps each run's cut-outs to their windows with
``scripts/drc_windows.py`` and lists those that no run drew. The full run of
signoff-11 and ``signoff run signoff/clid_1250.toml --only drc --seed N`` for
seeds 1 to 8, each with its own ``--out``, found no marker beyond the kit's
stock ones. Together they drew 156 of the 234 windows and 87 of the 92:

========================  ===============  =====================================
Window (column, row)      Box, um          Instances in it, drawn by no run
========================  ===============  =====================================
(1,17)                    9.7 to 19.4,     1
                          166.8 to 176.6
(2,12)                    19.4 to 29.1,    2
                          117.7 to 127.5
(9,1)                     87.3 to 97.0,    1
                          9.8 to 19.6
(11,8)                    106.7 to 116.4,  7
                          78.5 to 88.3
(12,13)                   116.4 to 126.1,  1
                          127.5 to 137.3
========================  ===============  =====================================

The table of every window with the runs that drew it is
``build/clid_1250/layout/reports/drc_windows.tsv``. Seeds 9 and later were
still running when this record was written.

Not done
--------

* Five of the 92 DRC windows that hold column registers or SLVT cells of the
  worst paths have not been drawn.
* No second or third attempt was made, because the first met the targets.
  Setup at SS keeps only 4.0 ps, on the HARQ valid input into its port
  gate.
* The placed cells grew by 1,631 over release 1.1, of them 286 hold
  buffers. The targets of release 1.1 on hold buffers and placed cells were
  not set for the grade, and they are not met here either.
