Second full sign-off run
========================

``make signoff`` rebuilt the frozen RTL (commit c134204, with the routing
stages that landed in commit 9562525) from an empty build folder to a
routed, filled and merged GDS in about 5 minutes, and the sign-off took
45 minutes more. Verdict: SIGNOFF FAIL, on ``record`` alone: 27 checks pass,
``sdc`` is open on the listed scan-port budgets, and ``runs/signoff.csv``
does not exist yet. The verdict lines are in
``runs/excerpts/signoff-02-verdicts.txt`` and the own checks in
``runs/excerpts/signoff-02-own-checks.txt``.

Three causes of the first run's failures were mended before it:

- The memory grids reached M9 through one via stack per net and macro, so the
  hold-buffer row saw most of the drop, and the stacks broke M7's width rule.
  The grids now step M6, M7, M8 to M9 with straps reaching 2 um beside each
  macro.
- The merge placed flipped cells wrongly because it read the DEF without the
  cell sizes, so DRC and LVS compared another layout. The merge now reads the
  DEF with every LEF by full path.
- The west-facing hold-buffer macros had no M5 track inside their pin edges,
  which left 661 router markers there. Each pair is shifted so that a track
  lies 14 nm inside the edge.

==============================  ==================  ==================
Figure                          First run           Second run
==============================  ==================  ==================
Setup slack, SS / TT / FF       +34 / +159 / +209   +37 / +155 / +210 ps
Hold slack, SS / TT / FF        +19 / +11 / +5      +14 / +9 / +5 ps
Static IR drop                  9.36%               1.68% (11.7 mV)
DRC                             fail (merge)        pass, 47 of 234
                                                    windows
LVS                             fail (merge)        pass
Crossings, structure            fail                pass
Clock skew, latency (SS)        61 ps, 261 ps       26 ps, 286 ps
Clock-pin slew at TT            37 ps               33 ps (limit 60)
Placed cells, utilization       50,149, 58.5%       48,643, 58.6%
Die                             126.6 x 177.1 um    126.1 x 176.6 um
Power at TT                     76.6 mW             77.5 mW, 51.4 mW in
                                                    the macros
==============================  ==================  ==================

The own checks on the final stage all pass: 16 chains shift 9,018 flops with
the listed lengths and polarity, no control output is unknown after reset on
the RTL, the synthesized and the final netlist, idle standard-cell power is
4.26% of the sustained run at TT (1.15 against 27.07 mW, clock tree
included), 95.6% of flops sit behind clock gates, 10.1% of cells are SLVT,
every column register is on its site, and the SDC sets no clock-path slew
limit.

Left open: the hold margin is thin (+5.4 ps at FF), DRC ran on the default
sample of windows, and about 5,200 hold buffers went in because repair pads
ends that already meet the margin. The figures of this run are still to be
written to ``runs/signoff.csv`` by a whole run with ``--record``.
