Hold repair trials
==================

Eight trial layouts chose the hold repair that signoff-03 then ran from a
clean checkout. Each started from the synthesized netlist of signoff-02 and
ran the flow to the final stage with eight threads; the figures below are the
flow's own timing on its extraction (final stage), not sign-off's. The
layouts were built beside the main build and are not kept.

======  ==================================================  =======  =====  =====  =======  ========
Trial   Change against the flow of signoff-02               Setup    Hold   Hold   Hold     Cell
                                                            SS, ps   FF,    SS,    buffers  area um2
                                                                     ps     ps
======  ==================================================  =======  =====  =====  =======  ========
before  signoff-02                                          +24.4    +3.1   +12.4  5,207    7,221
1       chains ordered by leaf clock gate                   +17.9    +8.1   +21.1  5,015    7,237
2       1, hold margin 0 before routing, 5 in the ECO       +18.3    +8.0   +23.6  5,183    7,211
3       1, hold padded only where it misses, setup only on  +19.9    +5.2   +10.6  3,139    7,050
        the global routes, ECO margin 5
4       3, hold also repaired on the global routes          +19.4    +5.1   +10.9  3,262    7,061
5       3, no repair on the global routes while setup       +17.1    +5.1   +11.0  2,689    7,013
        meets its margin
6       5 with the chains of signoff-02                     +30.2    +5.1   +7.2   3,221    7,064
7       5 with the chains walked to the nearest gate and    +40.2    +5.1   +6.4   2,432    6,994
        flop, and buffers on links over 20 um
8       7 with an ECO margin of 10 ps                       +40.7    +9.1   +10.5  3,055    7,043
======  ==================================================  =======  =====  =====  =======  ========

Trials 1 and 2 showed that margins before routing decide little: the repair
also pads ends that meet the margin narrowly, and the global-route stage
alone added over a thousand buffers. Padding only missed ends (trial 3) cut
the count by 40%, and leaving hold on the global routes to the ECO (trial 5)
cut it further, since the ECO's extracted wires are within 5 ps of sign-off
where the global-route estimate is not.

The first ordering by clock gate (trials 1 to 5) lost up to 7 ps of setup
against signoff-02, and trial 6, with the old chains, did not. The placed
stage showed why: a scan link of 92 um loaded the output of
``detect.scaled[8][0]``, which starts a critical path, and its clock-to-output
grew to 122 ps, so the placed stage missed setup by 17 ps. Walking each
unit's gates and flops to the nearest one shortened the chains from
28.8 mm to 18.4 mm of links, and a buffer at the driver of each link over
20 um (130 of them) took the rest of the scan wire off the functional
outputs. Trial 7 became the flow of signoff-03. Trial 8 showed the cost of a
larger ECO margin, 623 buffers for 4 ps.

No trial broke a setup or hold end in the flow's timing, and every one routed
without a violation of the router.
