Huancayo-CLID design review
===========================

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. Each finding below was shown with
a concrete failing case. The table gives the case, its severity, the fix that
the specification adopted, and the testbench run (``+test=NAME``) or flow run
that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The last group of a burst (36 RE-vectors) is decided long before its
       first result can leave behind the 72 results of the group before it,
       so a port measurement reads 54 cycles against the bound of 32.
     - Serious
     - The latency figure counts only groups whose predecessor's results have
       all left, and measures the last group of each burst through
       ``m_mask_valid`` less the mask depth.
     - ``sustained`` (figure ``weight_latency_cycles``, with an assertion that
       the last group of every burst was measured)
   * - 2
     - Synchronous resets behind closed clock gates never act: ``hresetn``
       with the AHB idle leaves the thresholds unchanged, and the IQ input
       register keeps its valid bit after a burst, so the accumulators add the
       last RE-vector in every cycle.
     - Serious
     - The domain's reset is ORed into every gate enable, and valid and
       control bits are clocked on the previous valid, their own valid or the
       reset.
     - ``resets``, the end-of-burst checks of every run, the four-state
       simulation after reset, gate-level simulation from random starts
   * - 3
     - With every branch gate closed, the first RE-vector of a burst from idle
       arrives with no backpressure and a branch opened from the registered
       valid misses it.
     - Serious
     - The port input registers sit on leaf gates off the trunk enabled by the
       port valid; the branch gates open from the registered valid.
     - ``gaps`` (burst from long idle), placed timing of every gate enable
   * - 4
     - A two-flop synchronizer on ``hresetn`` keeps the slave in reset for two
       cycles after the bus releases it, so a write in the first cycle is
       dropped with an OKAY response.
     - Serious
     - ``hresetn`` is the fabric's synchronous reset, used directly and timed
       at the AHB budget.
     - ``resets`` (write and read in the first cycle after ``hresetn``)
   * - 5
     - The IQ never stalls, so in a slot with no LLR beats, or with
       ``m_harq_tready`` or ``m_mask_ready`` low, weights and masks overflow
       their FIFOs.
     - Serious
     - Weights leave the FIFO when a later beat reaches the head or when a
       newer weight needs the place; late beats get weight 0 and are counted;
       the specification states the lossless stalls and what is dropped
       beyond them.
     - ``noLLR``, ``stalls``
   * - 6
     - The IQ half was filled to 81% before scan and repair and the LLR half
       to 23%; a 2 by 2 block of hold-buffer macros forced a 70 um strip.
     - Serious
     - The LLR strip is sized by area, about 45 um, with the four hold-buffer
       macros in one row and the HARQ pins spread beyond the strip.
     - First placement run (utilization by region, congestion map)
   * - 7
     - The threshold products need the baseline trace before the baseline
       was read.
     - Moderate
     - The baseline entry is read at the group's first RE-vector.
     - ``sustained`` (latency figure), ``gaps`` (consecutive bursts of one
       carrier)
   * - 8
     - A single output register behind a registered ready loads the next beat
       over the one offered when ready falls.
     - Moderate
     - A two-entry skid buffer at every registered valid and ready pair.
     - ``stalls`` (random ``m_harq_tready`` and ``m_mask_ready``, varied
       ``s_harq_tvalid``)
   * - 9
     - The early SRAM clock was paid from the wrong paths.
     - Moderate
     - About 35 ps of early arrival at FF on the macro clock pins, paid from
       the write registers' input setup.
     - Hold at FF and the hold-buffer count of the first clock-tree run
   * - 10
     - The hold-buffer row draws 12 mW in about 1,100 um2, several times the
       logic's density.
     - Moderate
     - A denser M8 and M9 strap pitch over the row.
     - Static IR drop of the full sign-off run
   * - 11
     - The locked cell ceiling is twice the planned size.
     - Moderate
     - None. The ceiling only stops a runaway synthesis; ``NUM_CMUL`` brings
       the design near 50,000 cells, and every synthesis reports its count.
     - Synthesis records in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A burst starts just as the last group of the previous burst is decided,
       so the new group's baseline read and the old group's write-back meet
       on the single-port baseline macros.
     - Serious
     - The read goes first and the write-back follows in the next cycle,
       which is always free.
     - ``gaps`` (every gap from 0 to 40 cycles)
   * - 13
     - A first group with a rank-1 interferer (I = 64 on all antennas) is
       learned as the baseline. Every later clean group is then flagged
       (distance 84.77 M against 255.5/256 of the squared trace), and
       flagged groups never update the baseline.
     - Serious
     - ``LEARN.RELEARN`` marks a carrier, and its next burst relearns every
       entry.
     - ``relearn``
   * - 14
     - After a core reset alone, the HARQ controller still offers old LLRs of
       beats that the block lost, and without a tag the block pairs them with
       the wrong new LLRs.
     - Serious
     - ``s_harq_tuser`` carries the tag; after the reset the block discards
       LLR beats up to the next group start and old-LLR beats up to the
       matching tag.
     - ``harqsync``
   * - 15
     - ``rst_n`` falls just before a clock edge and the internal reset, which
       drives synchronous resets and clock-gate enables, changes at an
       arbitrary time.
     - Serious
     - The synchronizer is followed by a stage without reset on the free
       clock, so the internal reset changes only after an edge.
     - ``resets``, ``crossings``, timing of the reset distribution
   * - 16
     - Stalls within the limit, repeated in one burst at peak LLR rate, add up
       until the hold buffer overflows.
     - Serious
     - The limit counts blocked cycles less idle LLR cycles since the hold
       buffer was last empty; beyond it ``s_llr_tready`` falls and nothing is
       lost.
     - ``stalls`` (several separate stalls in one burst)

Findings after layout
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The routed layout of signoff-02 carries 5,207 hold buffers, a tenth of
       its placed cells, and still meets hold at FF by only 5.4 ps. Repair
       padded ends that already met its margin, once on the placement after
       the clock tree and again on the global-route estimate, which reads hold
       up to 14 ps below the extracted wires on some ends. Scan chains linked
       flip-flops of differently gated branches, which arrive up to 40 ps
       apart at FF.
     - Moderate
     - Chains are ordered by leaf clock gate, with a buffer on each link over
       20 um. Repair pads only the ends that miss its margin, and hold on the
       global routes is left to the ECO on the extracted wires, whose margin
       of 6 ps covers the 5.1 ps by which sign-off's extraction has read hold
       below the flow's.
     - signoff-03 (hold report by class, before and after), signoff-05
   * - 18
     - A hold-buffer read enable stuck at 1 survives the mutants check,
       because the extra reads change no port and cost only power.
     - Minor
     - The specification states when the hold buffer is read. The model of
       its macro flags a read of an entry that was never written, which the
       design never makes.
     - ``idle`` (mutants 30 of 30)
   * - 19
     - The locked limits gave ``scan_in`` and ``scan_out`` no budget in mode
       ``func``, so the constraint check stayed open on them.
     - Minor
     - The limits now give a fifth of the period of the chain's clock, which
       the constraints already applied.
     - ``sdc`` in signoff-03 and in the early check of every CI run

Findings on release 1.0
-----------------------

A reading of release 1.0 against its figures found four more cases. Each was
handled in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - 1,922 of the 2,487 hold buffers pad the inputs. Hold at an input
       compares the early arrival of the mean reference register with the
       late arrival of the port register, so each input asks for about 35 ps
       at FF, of which its port buffer gives 10 ps. With ideal inputs in
       place of the assumed drivers, hold at the pins misses by up to 5.2 ps.
     - Moderate
     - The four port gates are clocked 15 to 24 ps ahead of the mean at FF
       from buffers of their own, and hold is repaired with delay cells.
       The port to skid paths still take most of the padding, which a
       cause-level fix would move under the port gate in the RTL.
     - ``runs/clock-01-port-registers.rst``, ``make layout-hold-report`` and
       the ideal-input hold of ``make handoff`` in the release 1.1 run
   * - 21
     - Mode ``shift`` holds ``scan_en`` at 1 by case analysis, so the capture
       cycle with ``test_mode`` high and the ``scan_en`` net to 9,994 SE pins
       are timed in neither mode. The net itself was a chain of up to 20
       buffers with 228 ps of slew.
     - Moderate
     - Mode ``shift`` leaves ``scan_en`` free with the budget of every port
       in shift, and the layout builds a balanced tree for it.
     - ``make layout-shift-report``, which fails on an untimed class, and
       ``slack`` in mode ``shift``
   * - 22
     - The detector and the link controller each keep a 256-cycle clear
       counter with the same clock, reset and logic.
     - Minor
     - One counter in the detector drives both memory clears.
     - ``make equivalence``, the locked testbench, ``coverage`` and
       ``mutants``
   * - 23
     - Sign-off draws 47 of the die's 234 DRC windows, so most of the layout
       had never been checked against the deck.
     - Moderate
     - Further draws with ``--seed`` on the release layout, listed in the
       release notes with the windows that they cover.
     - ``drc`` with each seed of the release 1.1 record

Review of revision 2
--------------------

Revision 2 of the detector rule (a quiet group is clean and leaves its
baseline entry) was reviewed before any layout work by a reader who had no
part in it and who had only the requirements, the specification and the
change. The cases were worked by hand. The release 1.2 column of ``config``
(``+test=config`` in the patched copy, phases 6 to 17) covers them, and each
of its checks was seen to fail on release 1.1's RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - An entry learned from an interferer is marked for relearning, and the
       next burst of its carrier is a blanked symbol. The quiet relearning
       groups use up the mark and keep the bad baseline, so the entry flags
       every clean group until the next core reset, and software cannot
       tell from the registers.
     - Serious
     - The rule stands as the change asks, because keeping a learned entry
       through a muted symbol is its purpose. The integration notes tell
       software to write ``LEARN.RELEARN`` while the carrier carries signal,
       and again after a relearning burst that was muted.
     - ``config`` phase 9, where a later loud group is judged against the
       old baseline
   * - 25
     - The decision has three users: the counter (weight and mask bit), the
       write-back and ``COUNT_GROUPS``. Gating the flag alone would average a
       quiet group into its baseline. With ``LEARN.SHIFT`` 0, a learn, a
       quiet group and an interfered group would then give weights 8, 8 and
       8 in place of 8, 8 and 6.
     - Moderate
     - One gate on phase 7 of the decision feeds both the flag and the
       write-back enable, so every user sees the same result.
     - ``config`` phase 14, with a snapshot after the quiet group (decided
       up by one, flagged unchanged)
   * - 26
     - T runs from 0 to 73,728 and needs 17 bits. A zero test on 16 bits, or
       a signed compare, would take a clipped interferer (T = 65,536) as
       quiet and so as clean.
     - Moderate
     - The specification states that the whole of T is compared with 0. The
       RTL compares all 18 bits of the trace register, and the ECO's gate
       tree was checked by case analysis on each bit alone.
     - ``config`` phase 15: T of 65,536 and 73,728 flagged, diagonal sums of
       127 quiet and one of 128 flagged
   * - 27
     - Only digital zeros are quiet: below about 0.94 LSB RMS per component.
       A blanked symbol that still carries front-end noise is flagged, as
       under revision 1.
     - Moderate
     - The integration notes state that the exemption needs blanking to zero
       ahead of the block. A relative rule would need a new register field
       and was not taken.
     - Not testable at the ports beyond the boundary cases of row 26
   * - 28
     - A quiet group lowers its counter like any clean group, so a position
       interfered in one slot and quiet in the next two never gets a weight
       below 6.
     - Minor
     - Kept, as the change gives quiet groups the clean rule for counters.
       The specification says so under Link controller.
     - ``config`` phase 7 (quiet groups between flagged and clean groups of
       one subband)
   * - 29
     - With a distance or energy threshold of 0, revision 1 flags every
       group of a learned entry, and the text did not say whether a quiet
       group escapes.
     - Minor
     - A quiet group is clean whatever its distance, energy and thresholds.
     - ``config`` phases 12 and 16, with thresholds of 0 on three carriers
   * - 30
     - With broken framing, groups close every cycle. A quiet bit held in a
       register that the next group reloads would gate the wrong decision.
     - Minor
     - The gate reads the trace register at phase 7, as the energy compare
       already does, and only well-formed groups reach that phase, at least
       36 cycles apart. The gate sits on phase 7, not after the 44-bit
       compare, where setup margin is thin.
     - ``config`` phase 17 (quiet groups beside one-RE malformed groups),
       and the setup of the new paths in ``runs/eco-01-quiet-groups.rst``
   * - 31
     - Outside the change: section Memories says a read and write-back
       collision always finds the next cycle free because reads are at least
       36 cycles apart. With broken framing a group can start, and read its
       entry, every cycle.
     - Minor
     - Open. Malformed groups make no write-back, so no collision is known
       to occur, but the statement holds only for framed traffic and has no
       test of its own.
     - None yet
