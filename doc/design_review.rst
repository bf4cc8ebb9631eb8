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

Review of the 1.25 GHz grade
----------------------------

The section Speed grade at 1.25 GHz was reviewed before layout by a reader
who had no part in it, from the specification and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - ``m_harq_tready`` is the worst path of the grade, 55.8 ps short at 111
       registers and at the enables of 46 clock gates. It has 236.1 ps of
       logic budget to cross 122.8 um, from its pin at 124.2 um to
       ``m_harq_tdata[0]`` at 1.4 um, where release 1.1 took 291.9 ps. The
       plan's fallback shrinks the HARQ controller's 445 ps, but the grade's
       locked limits keep the neighbours' delays in ns, and the pins and the
       Huancayo-CLID interface specification stay as they are. The fallback is
       therefore not open, and the worst path of the grade is left with SLVT
       and stronger drives as its only means, without an estimate of what they
       gain.
     - Serious
     - Drop the change of the interface from the plan and close the path within
       the fixed pins. Run the ready from its pin as a buffered SLVT
       spine along the edge on M6 and M7, and split the 46 gates into
       clones beside their runs of registers so that each clone's clock
       leads less. If that still falls short, clock the ``m_harq``
       output registers by load enable in place of gates, provided at
       least 90% of the flip-flops stay gated. Adopted: The pins and
       port delays stay. The flow's repair after the clock tree and on
       the global routes closed the path by sizing and SLVT, so neither
       the spine, the clones nor load enables were needed.
     - Sign-off ``slack`` of the grade (signoff-11): worst setup +4.0 ps at SS,
       and the ``m_harq_tready`` ends at +12.9 ps or more in the flow
       (``runs/grade-01-first-layout.rst``); gated flops 95.1%
   * - 33
     - The 128 entries of the hold buffer are exactly the 90 + 32 + 6 of
       section Stall limits, and the 90 is a group of 72 beats plus the 18
       cycles of weight latency. With the RTL changes the weight comes after
       up to 22 cycles, so at full LLR rate the buffer fills after 28 blocked
       cycles. A stall of ``m_harq_tready`` for 32 cycles then drops
       ``s_llr_tready``, which the specification says never happens within
       32. The changes keep the bound of 32 cycles but not the function at the
       ports, nor the release latency.
     - Serious
     - Take only RTL changes that leave the weight at 18 cycles. A stage added
       before the decision must be paid back later on the weight's path,
       for example by reading the counter word at the group's first RE-
       vector with a forward of the previous group's pending write.
       Otherwise the stage must stay off that path, as the threshold
       products do. Adopted: No RTL change was taken for the grade, so
       the weight stays at 18 cycles.
     - ``+test=stalls`` and ``+test=sustained`` at 0.800 ns in the grade's
       bench (signoff-11), latency 18 cycles
   * - 34
     - The added stage into ``detect.write_data``, and every stage added
       before the decision, move the baseline write-back later, by up to four
       cycles in all. Section Memories lets a source repeat a tag within one
       burst, and the later group then reads the entry as it stood before the
       earlier group's write-back. A group of tag X closes at cycle t, and after
       a pause a second group of tag X starts, whose baseline read falls in the
       cycles between the release write-back and the grade's. The release form
       reads the updated entry and the grade the old one, so the second group's
       distance, weight and mask bit can differ at the ports. The claim that the
       stage "costs no latency" is true, but it still changes the function.
     - Moderate
     - Keep the write-back at its release cycle. Close ``detect.scaled`` to
       ``detect.write_data`` by Vt and sizing rather than by a stage,
       and keep the path to the decision at its release length (row 33).
       Adopted: No stage was added, and the write-back stays at its
       release cycle.
     - The grade's bench at 0.800 ns, whose ``+test=gaps`` run passes
       (signoff-11), and the ``rtl`` check of the grade's netlist
       against release 1.2's RTL. The repeated-tag sweep that the row
       asks for was not written, because no stage was added
   * - 35
     - The re-timed figures come from release 1.1's routed database, while
       the grade builds release 1.2's function. Revision 2 adds a zero test on
       all 18 bits of the trace register and a gate at phase 7 that feeds both
       the flag and the baseline write-back enable, beside the 44-bit compare
       whose setup margin the review of revision 2 found thin. None of that
       logic is in the tables, so the detector's worst classes at 0.800 ns are
       not known. The plan also names release 1.1's netlist as what the
       parameter defaults keep, where the release form of the grade is release
       1.2's RTL.
     - Moderate
     - Re-time release 1.2's routed layout at 800 ps, or the grade's first
       synthesis, and add the decision and write-back enable classes to
       the table. Give every parameter the default of release 1.2, with
       ``VERSION`` reading revision 2. Adopted: The grade was
       synthesized from release 1.2's RTL at 0.800 ns with no parameter
       of its own, so the revision 2 logic was timed in every stage of
       the flow.
     - The grade's flow reports, where the detector's worst end is
       ``detect.square`` to ``detect.distance`` at +6.5 ps
       (``runs/grade-01-first-layout.rst``), and ``rtl`` and ``equiv``
       of signoff-11
   * - 36
     - The baseline macro read into ``detect.next_trace`` is 31.4 ps short,
       and no item of section Means reaches it. Most of its 243.3 ps of
       clock-to-output and setup is inside the macro, which neither SLVT nor
       sizing speeds, and the macros' 10% derate gives it the largest derate
       of any register class (56.6 ps). The added stage of the threshold
       products starts after ``detect.next_trace`` and does not help.
     - Moderate
     - Register the read data ahead of the trace add, behind the parameter.
       This costs no latency, because only the threshold products use
       the trace, and they have the 36 or more cycles of a well-formed
       group to form. Failing that, SLVT and sizing on the four-input
       trace add must gain the 31.4 ps. Adopted: No register was added.
       The repair met the class, which is not among the 200 worst ends
       of ``clk`` in the grade.
     - Sign-off ``slack`` of the grade (signoff-11), and
       ``final_slvt_paths.tsv`` of the grade's flow
   * - 37
     - ``s_harq_tvalid`` reaches the enable of ``u_harq_port_gate`` 20.5 ps
       short, because the gate's clock leads the mean by 146.3 ps and its ICG
       setup takes 49.6 ps. The lead is the depth of the subtree below the
       gate, which clocks the ``s_harq`` port registers along the same 122 um
       of the east edge as the ``m_harq`` registers. The plan only places the
       gate at its pin. That shortens the enable wire but not the subtree, and
       with the pin off the middle of the range it lengthens the subtree and
       the lead.
     - Moderate
     - Split the port gate into clones, each on its own buffer from the trunk
       beside a run of lanes, and fan ``s_harq_tvalid`` out to them
       along the edge, so that the lead drops by more than the enable
       wire grows. Each clone must keep its registers within the port
       register check. Adopted: No clones were made. The path is the
       worst of the grade and meets with 4.0 ps at SS after the repair.
     - Sign-off ``slack`` of the grade (signoff-11), setup 4.0 ps at SS on
       ``s_harq_tvalid`` to ``llr.u_harq_port_gate.gate/ENA``, and the
       clocks check, port registers within 20.4 ps at SS
   * - 38
     - Section Port register clocks aims the port gates at 15 ps ahead of the
       mean at FF and at most 20 ps at SS, and states that the leads grow by 20
       to 30 ps at SS from the tree to the routed layout. That gives 40 to
       50 ps at SS, at or above the 40.0 ps that the clocks check allows at
       0.800 ns. The plan's aim of 30 ps changes no target. Reaching 30 ps
       with that growth takes an SS target of 0 to 10 ps, and the FF lead falls
       with it, while each input needs about 35 ps at FF beyond its port
       buffer. The lost lead comes back as delay cells on some 680 input bits
       of ``s_iq``, ``s_llr`` and ``s_harq``, which neither the power nor the
       cell estimate carries.
     - Moderate
     - Give the grade its own port gate targets at SS and FF, derived from the
       growth that release 1.1 showed when it ended at 33.8 ps, and
       budget the hold cells at the inputs that the smaller lead costs.
       Check the spread after the clock tree and again after routing.
       Adopted: The grade keeps release 1.1's port gate targets. Its
       port registers ended 20.4 ps from the mean at SS, well inside the
       40.0 ps bound, and the flow placed 684 hold buffers on inputs
       against release 1.1's 1,013.
     - Clocks check of signoff-11 (port registers 20.4 ps at SS, 14.2 ps at
       FF), and ``make layout-hold-report`` of the grade
   * - 39
     - ``m_harq_tready`` has a minimum input delay of 0 from the mean clock,
       and its registers sit behind no port gate, so its own tree has to give
       the hold at FF, about 35 ps for a register at the mean. The plan speeds
       that tree with SLVT and stronger drives, and offers to clock
       ``llr.m_harq_tdata`` up to 15 ps later, which moves the worst of these
       registers from 15.0 ps ahead of the mean toward it. Both cut the hold
       at FF of the registers next to the pin (``m_harq_tdata[255]`` stands
       0.4 um from it), and a hold cell on the shared part of the tree adds to
       the 55.8 ps setup shortfall of the far registers.
     - Moderate
     - Pad hold only on the leaf nets near the pin. Keep the useful skew on
       ``llr.m_harq_tdata`` only while hold on ``m_harq_tready`` stays
       at or above 0 at FF in both modes, and time that hold before a Vt
       change on the tree is kept. Adopted: No useful skew was applied
       on ``llr.m_harq_tdata``.
     - Sign-off hold of signoff-11: +2.7 ps at FF in both modes, at
       ``scan_in[6]``, and no ``m_harq_tready`` end among the worst
   * - 40
     - Section Vt recovery lets at most 6% of the cells stay SLVT, and keeps a
       swap only while the worst setup at SS stays at 33 ps, the sign-off
       setup target of +30 ps with 3 ps in hand. The plan counts on up to 28%
       SLVT (about 12,800 cells, where 6% of 45,770 is 2,746) and budgets
       every class to a slack of 0. With the specification's settings the
       grade fails its own 6% rule. If the +30 ps target also holds for the
       grade, every shortfall grows by 30 ps, to 85.8 ps on ``m_harq_tready``
       and 80.2 ps on the accumulate loop.
     - Moderate
     - State the grade's own values: an SLVT ceiling of 28%, the sign-off setup
       target (0 ps as the grade's targets ask, or +30 ps), a recovery
       floor of that target plus 3 ps, and the repair targets after the
       clock tree. Work the shortfall tables to the chosen target.
       Adopted: The grade states its own values in its settings: an SLVT
       ceiling of 28% in the final check, a setup target of 0, and the
       Vt recovery floor of 33 ps kept from release 1.1.
     - SLVT share 7.0% (own check ``vt``) and sign-off setup +4.0 ps at SS
       (signoff-11)
   * - 41
     - The 2.0% on VDD is release 1.1's 1.81% scaled by the total power. The
       drop peaks at (94.8, 35.4) um beside the hold-buffer macros, inside the
       LLR strip, where the grade puts SLVT on up to 40% of the LLR multiply
       and add cells, together with the hold cells that faster registers
       bring. A scaling of the total cannot show a local rise there.
     - Minor
     - Run the grid analysis on the grade's first placement with its own
       activity, and report where the worst drop lies on each rail.
       Adopted: The grade's own sign-off ran the grid analysis with 3.34
       mW for each SRAM.
     - Static IR drop of signoff-11: 2.26% on VDD at (94.8, 34.3) um beside the
       hold-buffer macros, 1.10% on VSS
   * - 42
     - The RTL changes add registers that the plan does not cost. In
       carry-save form each of the 16 accumulators keeps a sum and a carry
       vector, so the column along each baseline macro grows from
       8 x 24 = 192 registers to about 8 x 47 = 376, more than the 311 rows of
       0.27 um along the macro's 84.0 um side, and the register column sites
       must be defined anew. The added registers toggle in every cycle of the
       sustained run, while the 2.2 mW left under 30.7 mW was set aside for
       synthesis, sizing and hold cells only.
     - Minor
     - Derive the column sites, the power and the cell count of each RTL change
       before it is taken, and measure the sustained power with the
       grade's parameters set. Adopted: No RTL change was taken, so no
       register was added.
     - Column-site check of the grade (0.000 um) and standard-cell power of
       29.05 mW at TT in ``+test=sustained`` at 0.800 ns (own check
       ``power``)

Review of the landscape derivative
----------------------------------

The section Derivative in a landscape outline was reviewed before the layout
was accepted, by a reader who had no part in it, from the specification and
the derivative's requirements alone. The review read the section's first
version, whose outline was 177.12 um by 126.36 um, and its figures are quoted
as they stood there. signoff-14 is the derivative's record run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - The ``s_llr`` pins of bits 0 to 99 stand at x 71.87 to 105.13 um on the north
       edge, directly above the baseline pair (x 71.854 to 105.434 um, y 40.176
       to 124.176 um). The Huancayo-CLID specification, section Derivative in a
       landscape outline, Port paths, sends them over the pair on M5 to M7, but
       its Power grid and IR drop subsection puts M5 to M8 straps over every
       macro, so those layers are partly taken for 84 um of each route. Bits 0
       to 63 must then reach the column of hold-buffer macro 0 at x 35.2 to
       43.5 um, which lies under the counter pair (x 13.102 to 46.682 um). They
       have to run 28 to 58 um west, either through the 2.16 um band between
       the hold-buffer row and the counter pair (y 37.056 to 39.216 um) or over
       the hold-buffer macros, where M4 is obstructed and M6 carries macro
       straps. The plan counts neither and gives no congestion figure for this
       area.
     - Serious
     - Clear macro 0's column from under the counter pair (No. 44), so that lanes 0 to
       63 enter it from above. Thin the M5 and M7 straps over the baseline pair
       to what its supply pins need, and reserve those tracks for the lanes.
       Report the global-route overflow over x 35 to 115 um and y 35 to 125 um
       from the first placement before the floorplan is accepted. Adopted: The
       baseline pair stays where it is, since global routing of the layout
       found no area above 98% of what detailed routing can fill and none over
       the capacity, and detailed routing left no violation. The lanes reach
       the west hold-buffer pair through the strip.
     - Global route of the fourth layout: tightest area 98% of what detailed routing
       can fill, no gcell edge short of tracks; detailed route left 0
       violations (``runs/wide-01-first-layout.rst``); ``routing`` of
       signoff-14
   * - 44
     - The counter pair spans x 13.102 to 46.682 um from y 39.216 um, and the west
       hold-buffer pair spans x 45.694 to 62.522 um up to y 37.056 um. The two
       pairs share the columns x 45.694 to 46.682 um, with nothing between them
       but their abutting keep-outs. The section Derivative in a landscape
       outline, Macros, says that this arrangement hides the mesh's M8 straps
       from the M9 straps and fails the floorplan's grid check, yet it applies
       the rule only to the baseline pair. The counter pair also starts 0.204
       um inside the strip (top at y 39.42 um) rather than above it. The 5.8 um
       of keep-out quoted beside the baseline pair does not match the
       coordinates, which leave gaps of 9.33 and 9.38 um.
     - Serious
     - Apply the rule to every pair of macros. Shift the counter pair 3.24 um west
       (register channel 8.78 um, east keep-out ending at 45.602 um) and raise
       it to y 40.5 um, or move the west hold-buffer pair 4.32 um east, which
       keeps its 0.39 um offset modulo 2.16 um. Run the grid check on the new
       floorplan and correct the gap figure. Adopted: The rule was stated
       precisely: an M9 strap joins the mesh only where no macro grid stands
       under it. The counter pair's straps have that stretch above the
       counters, so the pair stays. The gaps beside the baseline pair are given
       as 8.9 and 9.8 um between the macros.
     - Grid check of the floorplan (``make wide-floorplan``) and ``grid`` of
       signoff-14
   * - 45
     - The port-path slacks are taken with ideal clocks, which leave out what decided
       these paths in the speed grade. Its Port paths table charges the HARQ
       valid input 146.3 ps of port-gate clock lead and 27.2 ps of derates, so
       +298.6 ps is nearer +125 ps. ``m_harq_tready`` carries 15.0 ps of skew
       and 42.0 ps of derates there, and release 1.1 kept about +33 ps on it at
       888.8 ps (-55.8 ps re-timed plus 88.8 ps), so +95.5 ps shows no proven
       gain. Its 46 clock-gate enables, which meet a clock up to 76 ps ahead of
       their registers, are not listed. The text calls the ready tree less than
       half as long, but 55 + 38 = 93 um is 76% of release 1.1's 122 um. It
       says ``s_harq_tvalid`` enters 30 um from its port gate, while the table
       gives 67 um (29 um across, 38 um up). The register-to-port path that
       grew most, ``s_llr_tready`` from the strip to its north pin about 100 um
       away, is missing, and no port path has a hold figure at FF.
     - Moderate
     - Re-time the table on the first placement with a trial clock tree and the 5%
       derates, setup at SS and hold at FF. Add ``s_llr_tready``,
       ``s_harq_tready`` and the ``m_harq_tready`` clock-gate enables. Place
       ``u_harq_port_gate`` beside its pin at (91.2, 0.0) um rather than at
       (120.3, 38.3) um, as the section Means of Speed grade at 1.25 GHz does,
       and correct the two distances in the text. Adopted: The distances in the
       text were corrected, and the table states that its slacks are taken with
       ideal clocks. The port paths were timed again on the routed layout with
       the tree and the derates. The HARQ port gate was not moved, since the
       timing did not call for it.
     - Port paths of the routed layout in the flow's timing: ``m_harq_tready`` +79.2
       ps, ``s_harq_tvalid`` to its gate +35.6 ps, ``s_llr_tvalid`` to its gate
       +108.6 ps, ``m_mask_ready`` +36.2 ps at SS, input hold +6.1 ps at FF
       (``runs/wide-01-first-layout.rst``); ``slack`` of signoff-14
   * - 46
     - With its keep-outs the baseline pair is a wall 37.9 um wide (x 69.694 to
       107.594 um) from the strip to the north edge. The multipliers stand only
       west of it, while the accumulators of e8 to e15 stand along its east
       edge. Every pair multiplier feeds the east side, since pairs 0 to 3 give
       their real parts to e4 to e7 (west) and their imaginary parts to e10 to
       e13 (east), and pairs 4 and 5 feed e8, e9, e14 and e15 (east).
       ``cov.product_first``, whose fan-out to all 16 accumulators costs about
       100 ps and which kept only about 38.6 ps at 888.8 ps in release 1.1
       (-50.2 ps re-timed plus 88.8 ps), now has to reach both columns. The
       four shared squarers take half of their operands from the far side. The
       first placement already shows the worst path in ``cov.g_pair[5]``, whose
       results both go east, at +12.4 ps before any clock skew. The
       requirements ask for the column sites, yet the plan gives no coordinate,
       distance or slack for either accumulator column.
     - Moderate
     - Split each pair multiplier into its real and imaginary halves and place every
       half beside the column that it feeds, so that only the 64-bit quantized
       broadcast crosses the wall. Give ``product_first`` a copy on each side,
       which is one of the means already listed for the speed grade. State the
       column sites in coordinates and report the crossing paths (broadcast,
       squarer inputs, write data to macro 1) at propagated clocks. Adopted:
       The multipliers were not split, since the worst paths of the covariance
       unit keep +33.0 ps at the end of the flow. The column sites are given in
       coordinates.
     - Worst setup +33.0 ps at SS in the flow, on ``cov`` and ``detect`` paths
       (``runs/wide-01-first-layout.rst``); ``slack`` of signoff-14
   * - 47
     - The strip is 38.34 um high because of the 33.6 um macros, although by area it
       would be 25.9 um. It therefore holds about 2,334 um2 of cells and macros
       in 6,708 um2 and starts near 35%, while the region above holds about
       8,857 um2 in 15,021 um2 and starts near 59%. In release 1.1 the same
       count gives 52.5% for the region above. Most of that load lies west of
       the baseline pair (quantizer, ten multipliers, eight accumulators, most
       of the detector, the counter pair and the link controller), where the
       timing-critical IQ paths are. The plan places the register file in the
       strip's west end but gives no figure for either region.
     - Moderate
     - Move about 1,150 um2 of cells that have no north pins (register file, fabric,
       clock-domain crossing, weight FIFO and release control) into the strip,
       which brings both regions to about 52%. Report the density map of the
       first placement by region, with the IQ side west of the baseline pair
       given on its own. Adopted: The placer was left free to fill the strip,
       and the plan states the starting densities of both regions. The routed
       layout has no overflow.
     - Utilization 57.6% after routing (own check ``layout``), detailed route with 0
       violations
   * - 48
     - The section Derivative in a landscape outline, Power grid and IR drop, accepts
       parts of the grid that are fed only through their own M9 straps, about
       six per net between x 62.5 and 114.8 um. These parts supply the inner
       register columns, the HARQ handshake logic and the inner edges of the
       hold-buffer macros, where release 1.1 had its worst drop (1.81% on VDD
       beside those macros). The check passes only if the SoC lands its grid on
       every one of these straps, which the plan assumes but does not state as
       a condition of the slot. The requirements ask for the IR drop in the new
       orientation with 3 mW per SRAM, and the plan gives only the expectation
       that it stays at or below release 1.1's.
     - Moderate
     - Join the parts with M8 straps in the gaps beside the baseline pair and in the
       band between the hold-buffer row and the baseline pair, so that each
       rail is one connected grid. Run the IR analysis on the landscape
       floorplan with 3 mW per SRAM and report VDD and VSS against 3%. State
       the landing on every M9 strap as a requirement of the slot if the parts
       stay. Adopted: The parts stay, and the plan and the integration notes
       state that the SoC's grid must land on every M9 strap, as release 1.1
       already required. Sign-off measured the drop with 3 mW for each SRAM.
     - Static IR drop of signoff-14 with 3 mW for each SRAM
   * - 49
     - Of the 541 HARQ pins at 0.24 um, 70 stand under each hold-buffer pair (x 45.694
       to 62.522 um and 114.814 to 131.642 um), 140 in all, carrying bits 46 to
       81 and 176 to 210 of both buses. Their M5 routes cannot go north through
       the macros and must turn in the 3.456 um below the hold-buffer row.
       Registers at the foot of each column lie only a few um from their pins,
       so most of the roughly 270 ``s_harq`` inputs lose the wire delay that
       release 1.1's east-edge pins gave them. Each then needs most of the 35
       ps of input hold at FF (section Port register clocks) from delay cells
       in that same band. The plan expects the hold-buffer count near release
       1.1's 1,410 but gives no estimate against 1,410 and the grade's 1,696.
     - Moderate
     - Guide the 140 pins under the macros onto M4 and M6 below the hold-buffer row
       and keep placement rows free there for the delay cells. Count the hold
       buffers from a trial repair on the first placement and report the count
       against 1,410 and 1,696, with the HARQ inputs given separately. Adopted:
       No pin guides were added. The hold buffers are counted by class and
       reported against 1,410 and 1,696.
     - Hold buffers of the fourth layout: 2,398, of them 569 on inputs and 1,725 on
       register paths (``make wide-layout``, hold report)
   * - 50
     - The section Derivative in a landscape outline, Clock tree and hold, copies
       release 1.1's 272 ps insertion at SS, 49 ps skew and 34 ps slew, and
       gives no insertion, skew or hold at FF, which the requirements ask for.
       From the root at (177.08, 61.88) um the tree must give the four port
       gates the same lead of 15 ps at FF from very different places. The LLR
       and HARQ gates stand 59 and 80 um from the root, and the two gates of
       ``quant`` under the IQ pins stand about 170 to 230 um away at the far
       end of the trunk. The section Clocks, gating and idle power still says
       that both clocks enter on the south edge, against ``clk`` on the east
       and ``hclk`` on the west.
     - Moderate
     - Build a trial tree on the first placement and report insertion and skew at SS
       and FF, hold after the tree at FF, and the lead of each port gate and
       port register group against 44.4 ps. Give the new pin edges in Clocks,
       gating and idle power. Adopted: The plan names the new entry edges of
       both clocks. The insertion, skew and port-register leads come from the
       sign-off run.
     - Own check ``layout`` on the final layout: ``clk`` insertion 187.5 to 371.3 ps
       at SS and 111.5 to 217.4 ps at FF; ``clocks`` of signoff-14
   * - 51
     - The section RTL freeze makes the portrait outline a locked limit, with
       ``die_area_um2`` aimed at 22,275 um2 and the height held to 1.39 to 1.41
       times the width. The derivative's die is 177.12 um by 126.36 um (22,381
       um2, height 0.713 times the width), so a check against the locked limits
       fails both. The derivative section states no limits of its own, although
       the requirements set the width to 1.39 to 1.41 times the height and the
       die to at most 22,500 um2.
     - Moderate
     - Give ``clid_wide`` its own locked outline limits, namely ``die_area_um2`` at
       most 22,500 um2 with the goal at the chosen die, a width of 1.39 to 1.41
       times the height, and the derived core and die sizes. Adopted: The
       derivative's own locked limits (at most 22,500 um2, width 1.39 to 1.41
       times the height) are stated in the plan.
     - ``goals`` of signoff-14: die 22,177 um2, width 1.401 times the height
   * - 52
     - The outline is sized from the netlist that release 1.2 builds for its
       equivalence check (5,853.7 um2), not from the derivative's own
       synthesized netlist, as the requirements ask. The rounding also lands at
       51.5%. The height is rounded up to 124.2 um and the width is then taken
       from the die aspect and rounded up to 174.96 um, so the core (21,730
       um2) exceeds the 21,520 um2 that 52% needs by 210 um2. A core of 123.66
       um (458 rows) by 174.096 um (403 steps of 0.432 um) gives 51.98%, a die
       of 176.256 um by 125.82 um (22,177 um2) and a ratio of 1.401.
     - Minor
     - Synthesize ``clid_wide`` at 888.8 ps, size from that area, and take the row and
       grid counts nearest 52% within the aspect limits. With a 123.66 um core
       the region above the strip is 85.32 um, so the lower keep-out of the
       baseline pair reaches 0.84 um into the strip between the hold-buffer
       pairs, where the strip has room. Adopted: The netlist is the synthesis
       of the patched RTL at 888.8 ps, which is the derivative's own and is
       also used by release 1.2's equivalence check. The floorplan now takes
       the row count nearest 52%: 123.66 um by 174.096 um, 51.98%.
     - Own check ``layout``: 51.98% of the core by cells and macros at the floorplan
   * - 53
     - The derivative section does not say how it keeps the features that the
       requirements repeat from release 1.1. No place is given for the 480
       spare cells in 48 groups, in a core whose strip and region above start
       near 35% and 59% (No. 47). The check that register columns stay within 1
       um after routing and repair is not planned, though the HARQ inputs will
       draw delay cells to the column feet (No. 49). Targets leaves out the
       limit of 80,000 cells, the throughput of 367 M RE-vectors/s, the weight
       latency of 32 cycles, and setup and hold at SS and FF in both modes. It
       also calls 25.58 mW release 1.2's sustained power, while the section
       Power, IR drop and idle gives it as release 1.1's sign-off figure.
     - Moderate
     - Add a spare-cell grid (for example 8 by 6 groups, with the strip's groups
       between the macros), plan the 1 um column check on the routed and
       repaired layout, and list every target of the requirements in Targets
       with the source of its reference figure. Adopted: The plan gives the
       spare grid, with groups added at the free sites farthest from every
       group up to 48, the column check after routing and repair, and every
       target with its reference figure, and it names 25.58 mW as release 1.1's
       figure, which release 1.2 kept.
     - Spares report: 480 spare cells in 48 groups, every register within 14.88 um;
       own check ``columns``: 0.000 um
   * - 54
     - All 32 scan ports stand within 16.8 um of the east edge (``scan_in`` at y 54.20
       to 61.40 um, ``scan_out`` at 63.80 to 71.00 um), so the rule that each
       chain takes the port nearest its flops' centroid chooses nothing. Chains
       in the west half, among them the ``hclk`` chain of 273 flops beside the
       AHB pins, run their head and tail about 175 um across the core, and the
       plan names no port for the ``hclk`` chain. The Pins table spans also do
       not follow from count and pitch for the north edge (143 pins at 0.432 um
       from 5.10 um end at 66.44 um, not 66.59 um, and 271 at 0.336 um from
       71.87 um end at 162.59 um, not 162.51 um).
     - Minor
     - Fix the chain-to-port map in the plan, with the port of the ``hclk`` chain
       named, and stitch each chain so that both of its ends lie toward the
       east edge. Correct the two north spans. Adopted: The plan gives the
       chain-to-port order (``clk`` chains on indexes 0 to 14 from south to
       north, the ``hclk`` chain on 15) and the corrected spans. The chains'
       ends were not moved toward the east edge, since shift timing has ample
       room.
     - Own check ``scan``: 16 chains, 9,008 flops, shifted through

Review of the release 1.5 clock tree
------------------------------------

The section Clock tree of release 1.5 was reviewed in its first version, by a
reader who had no part in it, from the specification and the release targets
alone. The figures of each failing case are quoted as the review gave them.
The layouts named under Covered by are recorded in ``runs/clock-02-grade.rst``
and ``runs/clock-02-wide.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 55
     - The capture step clocks ``llr_skid_data0`` about 10 ps after the
       register files' ``wclk`` rather than 25 ps, so the write data get about
       44 ps against the macros' 50 ps hold plus uncertainty, derate and
       margin (69 ps), and all 256 bits need one or two delay cells.
     - Serious
     - Aim the register files' clocks about 35 ps ahead of the skid registers.
       Not adopted: the memories keep one lead for all eight macros. The
       release layouts place 206 (derivative) and 209 (grade) delay cells on
       write data, which stand as the class memory pin.
     - Grade and derivative layouts, class memory pin
   * - 56
     - The plan's class ranges add up to 800 to 1,260 hold buffers, and its
       inputs range lies over the cap of 400. No step of the plan reduces the
       input padding, and the ideal mode takes the driving cell's 8 to 12 ps
       from every input.
     - Serious
     - Count each class from trials. Adopted: every layout of the release was
       split by class after the tree and at the end, and the ideal mode's
       hold uncertainty was lowered so that it pads inputs only to the
       constraints' own hold (No. 70).
     - Class tables of every layout
   * - 57
     - The ideal mode times only the functional constraints, so it misses the
       scan inputs in shift mode and ``scan_en``.
     - Serious
     - Add a shift scene without driving cells. Not adopted: the hand-off's
       flat timing and the target are in mode ``func``, where the scan inputs
       are constrained too, and ``scan_in[6]``, the grade's worst ideal-input
       case, is a functional path there. Hold of the scan inputs in shift mode
       with ideal inputs is not checked.
     - Hand-off flat timing (func)
   * - 58
     - The grade keeps +4.0 ps of setup on ``s_harq_tvalid`` into
       ``llr.u_harq_port_gate``, 0.18 ps over 1.256 GHz, and a delay cell
       on its stem for hold in the ideal mode would cost 31 to 43 ps at SS.
     - Serious
     - Repair hold with the setup scenes active. Adopted: hold repair runs
       with every scene loaded, so it leaves setup in place, and the port
       gates are hung with BUFx4f to BUFx12f, since the strong memory cells
       clocked the HARQ port gate 7.5 ps earlier at SS and took its enable to
       -55 ps after the tree.
     - Grade layouts, setup at SS
   * - 59
     - The capture gates move 36 to 45 ps earlier at FF and their enables lose
       that much at SS against a 52 ps enable setup.
     - Serious
     - Time the enables before moving a gate. Adopted in effect: setup is
       repaired after the tree with the gates moved, and met at SS on every
       routed layout of the release.
     - Grade and derivative layouts, setup at SS
   * - 60
     - Hanging ``llr_gate`` at the mean moves the ``m_harq`` output registers
       earlier, which costs output hold and the ``m_harq_tready`` path.
     - Serious
     - Keep the output registers where they are. Not adopted: a trial that
       clocked the unit 5 ps after the mean (derivative) placed more hold
       buffers in all (1,557 against 1,183), so the unit stays at the mean.
       Output hold costs delay cells, listed as the class output port.
     - Derivative layouts 2 and 3
   * - 61
     - Port gates aimed at 20 ps at SS and leads that grow by 20 to 30 ps to
       routing land on the bound of 40.0 or 44.4 ps, and the routed ECO can
       only delay a register.
     - Serious
     - Count the cost of either aim. Adopted: the aim stays at 20 ps, and the
       routed ECO found no port register over the bound less 5 ps on the
       layouts of the release. A trial with 26 ps on the derivative placed
       more hold buffers and was dropped.
     - Sign-off check ``clocks``
   * - 62
     - Hanging ``llr_gate`` moves the mean by 7 to 14 ps, and every later aim
       counts from it.
     - Moderate
     - Fix the order. Adopted: the unit is hung first, the mean is taken
       again, and the memories, port gates and capture gates are aimed
       against the new mean in that order.
     - CTS logs
   * - 63
     - At SS a gate drives only about 0.62 of its TT load at 60 ps, the hung
       buffers load the nets that feed them, and no step repairs clock nets
       after the tree.
     - Serious
     - Build the tree to a tighter slew and size by the SS load. Adopted: the
       tree is built to 40 ps, a hung buffer's choice counts the slew at its
       input as well as at its pins, and after the hanging every tree buffer
       and gate whose loads exceed 50 ps at SS is sized up.
     - Own check ``clock_slew`` on every corner and mode
   * - 64
     - The new buffers may add 0.1 to 0.25 mW over the grade's 29.05 mW.
     - Serious
     - Balance the power and report leakage. Partly adopted: the own power
       check and the flow report the sustained run, the idle run and leakage
       on the layouts of the release. The sustained run reads 0.48 mW
       (derivative) and 0.49 mW (grade) over the releases' own figures, which
       stays open.
     - Own check ``power``
   * - 65
     - A memory buffer may be fed from a net outside the macro's own gate,
       which would change its gating.
     - Moderate
     - Feed only from the gate's own fan-out. No change: the candidates are
       the nets of the branch that clocked the memory before the tree, and
       the capture buffers are fed from the branch of their own gates, so no
       sink changes gate. Equivalence is proved on the routed netlist.
     - Sign-off check ``equiv``
   * - 66
     - The memories' lead is set at FF and comes out 5 to 7 ps larger at SS,
       which costs the write setup of the baseline and counter macros.
     - Minor
     - Aim and report the lead at SS too. Partly adopted: setup into the
       macros is met at SS on every layout, and the lead is reported at FF.
     - Grade and derivative layouts, setup at SS
   * - 67
     - The +10 ps budget of a port-to-capture path takes the SDFHx1 hold
       time (5.0 to 5.6 ps at FF) as zero.
     - Minor
     - Redo the budget. Adopted: the plan counts the hold time.
     - Plan, Port registers and their capture registers
   * - 68
     - Scan links that leave a moved capture gate for a later gate become
       hold paths with an early launch.
     - Moderate
     - Order the chains around the moved gates. Not adopted: the class scan
       shift grew from 104 to 172 on the derivative and from 114 to 232 on
       the grade.
     - Class scan shift
   * - 69
     - The plan's offsets come from the derivative, and the grade column of
       its table has no source.
     - Moderate
     - Measure the grade's own arrivals. Adopted: the grade's layouts were
       measured on their own.
     - Grade layouts
   * - 70
     - The ideal mode is repaired after the tree on estimates that read hold
       up to 27 ps off, and the routed ECO states no margin for it.
     - Moderate
     - Repair only where hold misses. Adopted: the ideal mode is timed with
       5 ps of hold uncertainty in place of 8, so that repair with the
       flow's margins leaves its inputs a few picoseconds over the
       constraints' own hold. The hand-off's flat timing with ideal inputs
       reads +1.77 ps at FF and +4.75 ps at SS on the grade, and +2.33 and
       +2.70 ps on the derivative.
     - Hand-off flat timing with ideal inputs
   * - 71
     - The new cells land beside the column registers, which may then move
       past 1 um.
     - Minor
     - Reserve sites. No change: the own column check passes on the layouts
       of the release.
     - Own check ``columns``

Review of the release 1.6 repairs
---------------------------------

Release 1.6 repairs four function defects: the list of undecided groups in
the release rule, the detector's baseline record after short groups, the
discard after a core reset, and a commit that ``hresetn`` ends. The changed
sections of the specification (Release rule, Memories, Configuration and
counters, Resets) were reviewed by a reader who had no part in them, from the
requirements and the specification alone, before the layouts of the release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 72
     - Read from the Latency table, a one-RE-vector group stays undecided for
       18 cycles, so at full rate 18 groups can be undecided against a list
       of 16, and a group dropped from the list at its compare, four cycles
       before its weight enters the FIFO, would release its beats late.
     - Serious
     - The specification now counts a group as decided when its weight
       enters the FIFO and states the list: a group is listed from the third
       cycle after its first RE-vector to that cycle, 15 cycles for a group
       of one RE-vector, so at most 15 are listed. A change that lengthens
       the pipeline must lengthen the list.
     - ``framing`` (40 one-RE-vector groups ahead of a group with beats)
   * - 73
     - Behind a clean group of 72, eight one-RE-vector groups remove its
       weight from the 8-entry FIFO within eight cycles, and its later beats
       leave with weight 0.
     - Serious
     - Not adopted: the FIFO's overflow rule is the specified one and this
       release adds no feature. The Stall limits bullet now says that short
       malformed groups can make eight decisions in eight cycles. Listed as
       open.
     - None
   * - 74
     - Two one-group bursts with one tag: the second group's beats match the
       first group's FIFO entry by step 1 while the second is undecided.
     - Minor
     - No change: step 1 takes the older entry of a tag, as the Release
       rule states.
     - None
   * - 75
     - One-RE-vector groups read the baseline every cycle, so a write-back
       is not "in the next cycle", and a later group of the same entry reads
       it before the write-back lands.
     - Serious
     - The Access order now says that a run of short malformed groups can
       hold the write-back until it ends, and the stale read is the one that
       the next bullet gives. The write-back keeps its place behind reads.
     - ``detector`` (9, 12 and 30 short groups)
   * - 76
     - The discard ended at the first beat with another tag, so after a
       reset with LLR beats lagging by up to three groups, the beats of the
       older lost groups left with weight 0 instead of being discarded.
     - Moderate
     - Adopted: every beat whose tag has not started since the clear is
       discarded, up to the first beat of a started group.
     - ``resets`` (beats of two lost groups)
   * - 77
     - A source that resumes the cut group after the clear starts a new
       group with its tag. Its remaining beats are kept and pair with old
       LLRs that the reset shifted.
     - Moderate
     - Adopted: a core reset notes the tags of the LLR and old-LLR beats
       that it loses, and after the clear every beat of a noted tag is
       discarded up to the first kept beat. The rest of a cut group is
       discarded whether the sources resume it or restart it, and the next
       group leaves with its weights and its own old LLRs.
     - ``resets`` (sources going on through a core reset)
   * - 78
     - The specification's wait rule for configuration writes left out the
       core reset, where the interface lets them complete.
     - Minor
     - The specification now says "while ``COMMIT_BUSY`` is high and the core
       is out of reset".
     - ``config``
   * - 79
     - The arrival bound of 4 ``hclk`` and 6 ``clk`` cycles is too short for
       a commit queued behind one in flight.
     - Minor
     - The bound now applies to a commit written while none is in flight.
     - ``config``
   * - 80
     - A commit in flight when ``rst_n`` falls reaches the core after the
       reset, ahead of the automatic commit, against "until the fabric's
       automatic commit arrives".
     - Minor
     - The Resets bullet now says "until the next commit arrives".
     - ``crossings``
   * - 81
     - The cycle in which the automatic commit starts after ``hresetn`` is not
       given, so a write in the first data phase after it either waits or
       lands before the copy.
     - Minor
     - Not adopted: either way the core takes one configuration whole.
     - ``resets``, ``make commit-check``
