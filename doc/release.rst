Huancayo-CLID release 1.0
=========================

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
--------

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
-------------------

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
---------

The eight SRAMs are the kit's fake memories, with typical Liberty views
that stand for every corner. Every path into or out of a macro, at SS and
at FF, is therefore an estimate, though the constraints widen the derate on
the macros to 0.90 and 1.10. The macro power (Liberty's typical figure plus
3 mW each for the grid), the total power of 76.8 mW and the static drop are
estimates for the same reason. No arc of the block's Liberty views passes a
macro. Glitch power is left out, because the activity comes from a
simulation without cell delays.

Open items
----------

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
