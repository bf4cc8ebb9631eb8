Huancayo-CLID specification
===========================

Huancayo-CLID detects cross-link interference in the uplink of one sector of
a dynamic-TDD gNB and weights the demapper's LLRs by it. For every group of
one symbol by six PRBs (72 resource elements) on one carrier, it measures the
4x4 sample covariance of the four receive antennas, compares it with a learned
baseline, keeps a hysteresis counter for the group's carrier, symbol position
and subband, and scales the group's LLRs by a weight from 0 to 8 before they
are added to the HARQ buffer. A 64-bit mask of suspect subbands goes to the
scheduler after every symbol.

The block is one flat level, ``clid``, hardened on ASAP7 for 1.125 GHz at the
SS corner (0.63 V, 100 C). The baseband SoC carries four copies, one for each
sector of four 100 MHz carriers with four antennas. Ports and registers are
listed in the Huancayo-CLID interface specification. The reference model in
``model/`` is bit-exact with this page, and the RTL is checked against it.

Normal operation
----------------

You bring the block up as follows:

1. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``hresetn`` low for
   at least 2 ``hclk`` cycles, with both clocks running.
2. Release both resets. The core clears its baseline and state memories in
   256 cycles. ``s_iq_tready`` and ``s_llr_tready`` rise when the clear is
   done, at most 270 ``clk`` cycles after ``rst_n`` rises. ``STATUS.CORE_READY``
   shows the same state to software.
3. Program ``SHIFT``, ``DIST_THRESHOLD``, ``ENERGY_THRESHOLD``,
   ``WEIGHT_TABLE`` and ``LEARN`` over AHB, then write ``CTRL.COMMIT``. The
   reset values are usable without programming.
4. Send bursts. A burst is one symbol of one carrier: 273 PRBs in subcarrier
   order, 3,276 RE-vectors, that is 45 groups of 72 and a last group of 36,
   with ``s_iq_tlast`` on the last RE-vector.

Each baseline entry is learned, not judged, from its first group after the
memory clear that is not quiet (see Detector). Software should start
traffic, or write ``LEARN.RELEARN``, when the carrier is known to be free of
interference, because a baseline learned from an interfered group would flag
later clean groups (see Relearning).

Data path
---------

Input quantizer
~~~~~~~~~~~~~~~

Each RE-vector carries four antennas, with I of antenna *a* in
``s_iq_tdata[32a+15:32a]`` and Q in ``s_iq_tdata[32a+31:32a+16]``, each a
16-bit two's complement number *x*. With *s* the shift of the group's carrier
(``SHIFT``, 0 to 15), the quantized value is

* *q* = sat8(*x*) for *s* = 0,
* *q* = sat8((*x* + 2^(s-1)) >> *s*) for *s* > 0,

where >> is an arithmetic shift (floor) on a 17-bit sum and sat8 clamps to
-128 to 127. This rounds halves up, toward plus infinity.

With ``NUM_CMUL`` of 10 the block takes one RE-vector in every cycle. With a
value from 5 to 9 it takes one in every second cycle, and ``s_iq_tready`` is
low in the cycle after each accepted RE-vector. The source must not send
faster than one RE-vector every ``ceil(10/NUM_CMUL)`` cycles, and otherwise
never waits: ``s_iq_tready`` is low only in reset and in the memory clear.

Group framing
~~~~~~~~~~~~~

``s_iq_tuser`` is {carrier[1:0], symbol[3:0], subband[5:0]}, called the tag.
A group is a run of RE-vectors with one tag.

* A group starts with the first RE-vector after the memory clear, after an
  RE-vector with ``s_iq_tlast``, after a group that has closed, or with an
  RE-vector whose tag differs from that of the open group.
* A group closes with its 72nd RE-vector, with an RE-vector that carries
  ``s_iq_tlast``, or when an RE-vector with another tag arrives. In the last
  case the group closes before that RE-vector, which starts the next group.
* A group is well formed when it closes with 72 RE-vectors, or with exactly 36
  at ``s_iq_tlast``, and its symbol is 13 or less and its subband 45 or less.
  Every other group is malformed.

A malformed group is counted in ``COUNT_FRAMING`` and given weight 0. Its
mask bit is set. It changes neither the baseline nor the counter memory.

A group that stops without closing, because the source pauses in mid-group,
stays open until its next RE-vector or until a reset.

A burst starts with the first RE-vector after the memory clear or after an
RE-vector with ``s_iq_tlast``.

Covariance
~~~~~~~~~~

With *x_a* = I_a + jQ_a the quantized sample of antenna *a*, the unit sums
over the group's RE-vectors

* R_aa = sum (I_a^2 + Q_a^2) for the four diagonal elements,
* R_ab = sum x_a conj(x_b) for the six pairs *a* < *b*, so that
  Re R_ab = sum (I_a I_b + Q_a Q_b) and Im R_ab = sum (Q_a I_b - I_a Q_b).

The 16 real elements are numbered e0 to e15: e0 to e3 are R_00, R_11, R_22,
R_33; e4 to e9 are Re R_01, R_02, R_03, R_12, R_13, R_23; e10 to e15 are the
imaginary parts in the same order. Each sum is exact in a 24-bit signed
accumulator, since 72 products of at most 32,768 stay below 2^22.

Detector
~~~~~~~~

The detector scales the sums by 2^-7, S_k = e_k >> 7 (floor), which fits
16 bits signed. With B_k the stored baseline of the group's entry
(``carrier * 46 + subband``):

* distance D = sum over k < 4 of (S_k - B_k)^2 + 2 * sum over k >= 4 of
  (S_k - B_k)^2 (the off-diagonal terms count twice, for R_ab and R_ba),
* trace T = S_0 + S_1 + S_2 + S_3, baseline trace TB = B_0 + B_1 + B_2 + B_3.

D fits 36 bits and T and TB 17 bits. With the group's carrier thresholds
*d* (``DIST_THRESHOLD``, in 1/256) and *e* (``ENERGY_THRESHOLD``, in 1/16),
a well-formed group is flagged when

* 256 * D >= d * TB^2, or
* 16 * T >= e * TB.

A baseline entry whose trace TB is 0 is unlearned. A group of an unlearned
entry, or a relearning group, is clean and writes S as its baseline. Any
other clean group updates the baseline as B_k + ((S_k - B_k) >> L), with L
the learning shift (``LEARN.SHIFT``, 0 to 7) and >> a floor. A flagged group
leaves the baseline as it is.

A well-formed group whose trace T is 0 is a quiet group. The diagonal sums
are never negative, so T is 0 exactly when each of them is below 128, as in
a muted or blanked symbol. The detector rule has two revisions, which
``VERSION`` tells apart:

* Revision 1, kept by release 1.1 parts, applies the rules above to a quiet
  group as to any other.
* Revision 2, in release 1.2 parts, decides a quiet group as clean, whatever
  its distance and energy, and leaves its baseline entry as it is. This
  holds for a learned and an unlearned entry alike, and for a relearning
  group. The other rules of this section apply only to groups that are not
  quiet.

The quiet test of revision 2 compares the whole of T with 0 and has no
configuration field. Under revision 1 a quiet group on a learned entry is always flagged
when *d* is 64 or less, as it is at reset. With every diagonal S_k at 0,
D is at least the sum of B_k^2 over k < 4, which is at least TB^2 / 4, so
256 * D >= 64 * TB^2. A muted symbol then marks all 46 subbands as
interfered, weights its LLRs down and raises the counters of its symbol
position.

Under both revisions an unlearned entry stays unlearned through quiet
groups, and is learned from its first group that is not quiet. Revision 2
leaves the entry as it is, and revision 1 writes its scaled covariance,
whose trace is 0.

Relearning
~~~~~~~~~~

Writing a carrier's bit in ``LEARN.RELEARN`` and committing marks that carrier
for relearning. The next burst of that carrier that starts after the
configuration arrives is a relearning burst: each of its groups is treated
as unlearned and writes its scaled covariance as the baseline. The mark is
cleared when that burst starts. This recovers an entry learned from an
interfered group, which would otherwise flag every clean group until the
next core reset.

Under revision 2 a quiet group of a relearning burst keeps the old baseline
of its entry, like any other quiet group. The mark is still cleared when
the burst starts, so a relearning burst that is quiet throughout uses up
the mark and leaves every old baseline of its carrier in place. Under
revision 1 a quiet relearning group writes its scaled covariance, whose
trace is 0, so its entry becomes unlearned and is learned again from its
next group that is not quiet.

Link controller
~~~~~~~~~~~~~~~

The controller keeps a 3-bit counter *c* for each carrier, symbol (0 to 13)
and subband (0 to 45), one byte each in the counter memory, so that 2,576
bytes fill 322 words of eight. The word of a counter is
``(carrier * 14 + symbol) * 8 + subband / 8`` and its byte ``subband % 8``;
bits 7 to 3 of the byte are written as 0. After the memory clear every
counter is 0.

For each well-formed group:

* a flagged group sets *c* to min(7, *c* + 2),
* a clean group sets *c* to max(0, *c* - 1),
* the group's weight is entry *c* (the new value) of the weight table.

Under revision 2 a quiet group is a clean group here. It sets *c* to
max(0, *c* - 1), takes its weight and mask bit as any clean group does, and
counts in ``COUNT_GROUPS`` as decided and not flagged.

``WEIGHT_TABLE`` holds eight 4-bit entries. A value written above 8 is stored
as 8. Its reset value gives 8, 8, 6, 4, 3, 2, 1, 0 for counters 0 to 7, so
one flag weights a group down to 6, and the weight comes back to 8 after one
clean group.

Subband mask
~~~~~~~~~~~~

The controller ORs a bit for every decided group into a 64-bit mask: bit
*subband* is set when the group's weight is below 8 (malformed groups
included, whose weight is 0). When the group that closed at ``s_iq_tlast``
is decided, the mask is sent with that group's carrier and symbol, and a new
mask starts at 0. Groups of other carriers or symbols that are decided before
it, in a burst that breaks the framing, are merged into the same mask.

LLR weighting
~~~~~~~~~~~~~

Each 256-bit beat on ``s_llr`` holds 32 int8 LLRs, lane *k* in
``tdata[8k+7:8k]``, and the tag of its group in ``s_llr_tuser``. With *w* the
group's weight, *y* the LLR and *h* the old LLR from ``s_harq`` (same lane),
the result lane is

* *z* = sat8((*y* *w* + 4) >> 3), then
* *r* = sat8(*h* + *z*),

with >> a floor and sat8 as above. With *w* = 8 the LLR passes unchanged.
Each result carries the tag of its beat in ``m_harq_tuser``, and
``m_harq_tlast`` repeats the ``s_llr_tlast`` of its beat, which marks the last
LLR beat of a group. Each old-LLR beat on ``s_harq`` carries the tag of the
LLR beat that it belongs to in ``s_harq_tuser``.

Release rule
~~~~~~~~~~~~

LLR beats wait in a 128-entry hold buffer in arrival order. Decided weights
wait in an 8-entry weight FIFO with their tags, in decision order. The
oldest held beat, with tag *H*, is released as follows:

1. If a FIFO entry has tag *H*, every older entry is removed, and the beat is
   released with that entry's weight. The entry stays for the group's
   further beats. If two entries have tag *H*, the older one is taken.
2. Else, if a group with tag *H* has started at the IQ input and is not yet
   decided, the beat waits. A group counts as decided from the cycle in
   which its weight enters the FIFO.
3. Else the beat is released with weight 0 and counted in ``COUNT_LATE``. This
   covers a beat whose weight has been removed and a beat whose tag matches no
   group.

A release also needs an old-LLR beat. An ``s_harq`` beat whose tag differs
from *H* is taken and discarded, and counted in ``COUNT_HARQ_DISCARD``; the
release then waits for the next one. A release needs room in the
``m_harq`` output buffer.

When a weight arrives and the FIFO is full, the oldest entry is removed and
counted in ``COUNT_WEIGHT_DROP``. In a slot with no LLR beats this is normal.

For step 2 the block lists the started groups that are not yet decided, in
decision order, in 16 entries. A group is listed from the third cycle after
its first RE-vector is taken until its weight enters the FIFO. For a group of
one RE-vector that is 15 cycles, so at most 15 groups are listed at the full
input rate, and the list never fills. A change that lengthens the pipeline
must lengthen the list with it.

LLR beats of a group arrive in the same group order as the IQ, from the
group's first RE-vector on, and at most three groups after their own. A group
has at most 72 LLR beats and may have none.

Stall limits
~~~~~~~~~~~~

A release is blocked in any cycle in which a beat could leave but
``m_harq_tready`` or ``s_harq_tvalid`` holds it, or in which an old-LLR beat of
another tag is discarded. Blocked cycles add up over a
burst, and over back-to-back bursts, because at full rate one beat arrives
for each beat that leaves. They are paid back only by cycles in which no LLR
beat arrives.

* ``s_llr_tready`` never falls while the blocked cycles, less the cycles
  without an arriving LLR beat, counted from the last time the hold buffer was
  empty, stay at or below 32. At full LLR rate the hold buffer then stays at or
  below 90 + 32 + 6 entries.
* Beyond that, ``s_llr_tready`` falls while the hold buffer is full and the
  demapper waits. Nothing is lost.
* The hold buffer keeps the tags of its beats as runs of one tag, one run
  for each group, in a list of eight. ``s_llr_tready`` also falls while the
  held beats belong to seven groups, which never happens with well-formed
  groups within the limits above. Short malformed groups that carry LLR
  beats can reach it.
* ``s_harq_tready`` falls while three old-LLR beats wait for their release,
  so the HARQ controller is paced by the releases.
* A beat is released with weight 0 only when its weight has been removed from
  the FIFO, which takes eight later decisions. At full IQ rate with
  well-formed groups that is a continuous block of about 8 x 72 - 90 = 486
  cycles. Short malformed groups can make eight decisions in eight cycles.

The mask output buffer holds two masks. A mask is complete at most once per
burst, which lasts at least 3,276 cycles, so a stall of ``m_mask_ready`` of up
to 3,276 cycles loses nothing. When a mask is complete and the buffer is full,
the new mask is dropped and counted in ``COUNT_MASK_DROP``.

Latency
~~~~~~~

A group's weight is ready at most 32 cycles after its last RE-vector is taken
at the port, because the hold buffer covers no longer wait. The planned
pipeline takes 18:

==============================================  ==========================
Step                                            Cycles after the last RE
==============================================  ==========================
input register, quantizer, broadcast register,  1 to 5
multiply, accumulate
hand-over to the detector, subtract baseline    6 to 7
16 squares on four squarers, sum                8 to 13
compare with the threshold products             14
counter read, update, table look-up, weight     15 to 18
into the weight FIFO
==============================================  ==========================

The threshold products d * TB^2 and e * TB are formed from the baseline read
at the group's first RE-vector, while the group streams in.

Two depths fix how the latency is seen at the ports. The release depth is 3:
a beat of a group whose weight enters the FIFO in cycle *t* leaves with
``m_harq_tvalid`` high in cycle *t* + 3, when it is the oldest held beat, its
old LLR waits and ``m_harq_tready`` is high. The mask depth is 1: a mask
completed by a weight that enters the FIFO in cycle *t* shows
``m_mask_valid`` in cycle *t* + 1, when the mask buffer is empty.

The testbench measures the latency figure at the ports. For each group whose
predecessor's results have all left, it subtracts the release depth from the
cycle in which the group's first result leaves; for the last group of each
burst it also subtracts the mask depth from the cycle in which
``m_mask_valid`` rises. The figure is the largest difference to the cycle in
which the group's last RE-vector was taken.

Memories
--------

==================  ====================  =====  ===========================
Memory              Macro                 Count  Organization
==================  ====================  =====  ===========================
Baseline            fakeram_256x128       2      184 entries of e0 to e15,
                                                 16 bits each; macro 0 holds
                                                 e0 to e7, macro 1 e8 to e15
Counters            fakeram_256x64        2      448 words of eight bytes;
                                                 word bit 8 selects the macro
LLR hold buffer     fakeregfile_128x64    4      128 beats; macro *k* holds
                                                 lanes 8k to 8k+7
==================  ====================  =====  ===========================

Element e_k of a baseline word sits at bits 16(k mod 8)+15 to 16(k mod 8).
No memory has a reset. After ``rst_n`` the core writes zeros to all 256 words
of each single-port macro. One clear counter in the detector steps through the
addresses, and the link controller takes its address and its active bit, so
the baseline and counter macros are written in the same 256 cycles. The core
is ready in the cycle after the last of these writes.

Access order:

* A group reads its baseline entry in the cycle after its first RE-vector is
  taken, and writes it back when it is decided. If a read and a write-back
  fall in one cycle, as when a burst starts just as the last group of the
  previous burst is decided, the read goes first and the write follows in the
  next cycle without a read. Reads of well-formed groups are at least 36
  cycles apart, so that is the next cycle, but a run of short malformed
  groups, which read every cycle, can hold the write back until the run ends.
* A group that reads its entry before an earlier group's write-back of it
  has landed, from a tag repeated within a burst or from bursts of one
  group, reads the entry as it was before that write-back, and both write
  back in decision order.
* The link controller reads a group's counter word after the group is
  decided and writes it two cycles later. Consecutive subbands share a word;
  the previous group's write has landed by then because groups are at least
  36 cycles apart.
* The hold buffer is written and read at its own two pointers, and in one
  cycle it can be both written and read. It is written in each cycle in
  which a beat moves from the two-entry input skid buffer into it.
* The hold buffer is read only when a read can deliver a beat. Its read
  enable is high in a cycle exactly when it holds an entry that has not been
  read and the two-entry prefetch register, counting a read still in flight,
  has room for the data. An entry is read only after the cycle in which it
  was written, and only once. This is the power intent of the LLR path: with
  no LLR beat arriving, the four hold-buffer macros see no read once the
  held beats have moved to the prefetch register, and over a run that
  drains the buffer the macros are read exactly as often as they are
  written.

Configuration and counters
--------------------------

Software writes the configuration registers in the fabric domain and then
``CTRL.COMMIT``. The commit carries all of them to the core by a four-phase
request and acknowledge handshake. ``STATUS.COMMIT_BUSY`` is high until the
handshake is complete. A write to a configuration register while
``COMMIT_BUSY`` is high and the core is out of reset waits, with
``ahb_hreadyout`` low, until it is clear.
A commit written while one is in flight runs after it.

The core holds the configuration that arrived last. Each group takes all of
it, as it stands, in the cycle of the group's first RE-vector: the shift of
its carrier, its thresholds, the learning shift and the weight table. A
commit therefore takes effect at the first group that starts after the
configuration arrives, and never changes a group in progress. The
configuration arrives at most 4 ``hclk`` and 6 ``clk`` cycles after the
data phase of a ``CTRL.COMMIT`` write made while no commit is in flight.

The fabric starts a commit on its own after ``hresetn`` ends, and when it
sees the core leave reset, so that the core always works with the
configuration that software reads back. That commit arrives well within the
memory clear.

The status counters live in the core, are 16 bits wide, stop at 65,535 and
are cleared only by ``rst_n``. ``CTRL.SNAPSHOT`` copies all eight of them to
the counter registers by a second handshake. ``STATUS.SNAPSHOT_BUSY`` is high
until the handshake is complete. The counter registers take all eight new
counts at once while it is high, so read them after it clears.

Resets
------

``rst_n`` resets the core. It is asserted asynchronously and released through
a two-stage synchronizer, followed by one stage without reset on the free
``clk``, so that the internal reset changes only after a clock edge. Every
functional flip-flop of the core takes this reset synchronously, except the
notes of the discard described below and the synchronizer that brings
``hresetn`` to them, and every clock gate of the core is forced open while it
is asserted. ``rst_n`` must
stay low for at least 8 ``clk`` cycles, which covers the synchronizer, the
distribution stage, the clock gates and the handshake.

A reset of the core alone:

* empties the pipeline, the hold buffer, the weight FIFO and the mask buffer;
  held beats are lost,
* sets every port handshake output low (``s_iq_tready``, ``s_llr_tready``,
  ``s_harq_tready``, ``m_harq_tvalid``, ``m_mask_valid``) until the memory
  clear is done,
* returns the core's configuration to the reset values until the next
  commit arrives, which is a commit that was in flight at the reset or the
  fabric's automatic commit,
* clears the status counters,
* after the clear, discards the LLR beats of the groups that the reset cut
  and counts them in ``COUNT_LLR_DISCARD``, as described below.

A core reset notes the tags of the beats that it loses, in registers that
it leaves as they are: the tag of the newest LLR beat that was taken and not
released, and the tags of the old-LLR beats that were taken and not
released. A beat that either port takes at the clock edge at which the reset
takes effect, before its ready output falls, is lost and noted too. After
the clear, each LLR beat is discarded while its tag is noted, while no group
with its tag has started at the IQ input since the clear, or while its tag
equals that of the latest discarded beat. A group counts as started when its
first RE-vector was taken in the same cycle as the beat or earlier. The first
beat that is kept ends the discard, and no later beat is discarded. Old-LLR
beats of the cut groups are then discarded by the release rule, because their
tags differ from that of the oldest held beat. The sources can therefore go
on through a core reset:

* A group of which the core held LLR beats or old-LLR beats at the reset
  loses the rest of its beats, whether the sources resume it or restart it
  at its first RE-vector. The LLR path goes on with the next group, whose
  beats leave with their weights and their own old LLRs.
* A group that the reset cut while the core held none of its beats starts
  again with its remaining RE-vectors, as a malformed group. If the first of
  them is taken no later than the group's first LLR beat after the clear, its
  remaining beats are released with weight 0, each with its own old LLR.
  Otherwise that LLR beat is discarded, and with it every later beat of the
  group, whose old-LLR beats are then discarded by the release rule.
* After a reset with nothing in flight, as at bring-up, nothing is noted.
  A beat is then discarded only while no group with its tag has started
  since the clear, or after a discarded beat of its tag, so the first group
  is kept whole. A beat whose tag
  matches no group is discarded ahead of the first kept beat, and released
  with weight 0 under rule 3 after it.
* A new group whose tag equals a noted one loses its LLR beats up to the
  first kept beat, as a cut group would.
* A core reset that comes before the first kept beat after the previous one
  adds its notes to those of the previous reset. The old-LLR notes of two
  such resets are kept, and a third drops those of the oldest. The LLR note
  is replaced only by that of a newer lost LLR beat. The tag of the latest
  discarded beat is kept, so a group whose beats were being discarded at
  the reset loses the rest of them, even if its remaining RE-vectors come
  first.

``hresetn`` clears the notes while the core is in reset. At bring-up the two
resets must therefore be low together for at least 2 ``hclk`` cycles. A
fabric reset that overlaps a core reset makes it a reset with nothing in
flight, so the sources must then start afresh at a group boundary, as at
bring-up. A group that they resume would pair its LLR beats with the old
LLRs of other beats. A core reset from power-up without ``hresetn`` can
discard the LLR beats of any group up to the first kept beat.

AHB accesses during a core reset complete as usual. ``STATUS.CORE_READY`` is
0, a commit waits until the core leaves reset, and a snapshot waits until
the memory clear is done. A snapshot in flight when ``rst_n`` falls copies
the counts from before the reset or, if the core has not taken them yet,
those after the memory clear.

``hresetn`` resets the fabric. It is synchronous to ``hclk``, as AHB-Lite
defines it, and is used directly as the fabric's synchronous reset, so that
a transfer in the first cycle after it ends is served. It must stay low for
at least 2 ``hclk`` cycles. A reset of the fabric alone returns the registers
to their reset values, ends a handshake in flight, and then commits the reset
values to the core. The core keeps running. A commit that ``hresetn`` ends
reaches the core whole or not at all, and the automatic commit then carries
the reset values. The fabric keeps a copy of the configuration for this,
taken when a commit request rises and outside the fabric reset, and the core
loads the copy.

``SNAPSHOT_BUSY`` can read 1 for up to two ``hclk`` cycles after ``hresetn``
ends, while the core drops its acknowledge. The ended snapshot is not copied,
and the counter registers read 0 until the next one.

Clocks, gating and idle power
-----------------------------

``clk`` runs the core at 1.125 GHz and ``hclk`` the fabric at 400 MHz,
asynchronous to each other. Both enter on the south edge. In scan shift both
run at 200 MHz.

Clock gating has two levels. A branch gate near the root stops each of four
units when its pipeline is empty: quantizer and covariance, detector and link
controller, LLR path, and the register file. Leaf gates, instantiated or
inferred by synthesis, sit below them. The port input registers sit on leaf
gates directly off the trunk, enabled by the port's valid, so that the first
beat after idle is never lost. Each branch gate opens from the registered
valid of the stage before it; the LLR branch also opens when a weight enters
the weight FIFO. The domain's reset is ORed into every gate enable, because
the functional flip-flops reset synchronously. The gate of the detector and
the link controller also stays open while the memory clear runs. The valid
and control bits of a stage are clocked when the previous stage's valid, their
own valid or the reset is set, so that a pipeline drains and then stops.

Every gate is an ICG whose test enable is ``scan_en``. In the idle run only
the trunk up to the branch gates, the synchronizers and the wake-up logic
toggle. At least 90% of the flip-flops sit behind gates.

The SRAM clock pins (``clk`` of the single-port macros, ``rclk`` and ``wclk``
of the two-port ones) hang on the register tree with a planned early arrival
of about 35 ps at FF, which helps the macros' 50 ps input hold and their read
paths, and is paid from the input setup of the write registers.

Scan
----

Scan flip-flops replace every functional flip-flop after the floorplan,
since the kit's scan flip-flops have no asynchronous reset. Only the core
reset synchronizer keeps its asynchronous reset; with ``test_mode`` high it
passes ``rst_n`` through, and it stays out of the chains. The 16 chains are
shared between the clocks in proportion to their flip-flops (15 chains of
583 on ``clk`` and one of 273 on ``hclk``), never mix ``clk`` and ``hclk``
flip-flops, and never end on a synchronizer's first stage. They are stitched
after the first global placement. Within a chain, the flip-flops of one leaf
clock gate follow each other, leaf gates follow each other by unit gate, and
both follow a serpentine over the core. A link between two gated branches of
the tree needs hold buffers, because the branches arrive up to 40 ps apart at
FF, while neighbours on one leaf gate share its clock net. The scan ports stand in the RTL, with ``scan_out`` tied low
until the chains are stitched.

``scan_en`` drives the SE pin of every scan flip-flop and the test enable of
every clock gate. After stitching, the buffers that placement put on the net
are taken out and a balanced tree is built in their place. Each buffer drives
at most 32 pins and stands at their centroid. The leaves are BUFx4f, the
level above them BUFx8 and any higher level BUFx12f. For the 9,984 pins of
signoff-07 that gave 312, 10 and 1 buffers, three levels below the port.
The later repairs may add a buffer on a few of its nets for slew. The tree
must meet hold at FF without hold buffers. Its minimum input delay of 0
counts from the mean clock arrival, while the latest registers are clocked
about 40 ps after the mean at FF, so the tree's own delay has to cover that
skew and the hold margin.

Timing modes
------------

The constraints time the block in two modes, each at SS and FF. Both modes
read one common file and differ in their periods, port budgets and test
controls.

=========  ==========  ==========  ============  ==============  ===============================
Mode       ``clk``     ``hclk``    ``scan_en``   ``test_mode``   Port budgets outside the block
=========  ==========  ==========  ============  ==============  ===============================
``func``   888.8 ps    2.5 ns      held at 0     held at 0       by interface, in the interface
                                                                 specification
``shift``  5 ns        5 ns        timed         held at 1       a fifth of 5 ns, minimum 0, on
                                                                 every port
=========  ==========  ==========  ============  ==============  ===============================

Mode ``func`` holds both test controls low and times the functional paths.
Mode ``shift`` holds only ``test_mode`` high and leaves ``scan_en`` free, so
that one mode covers every cycle of a scan test at the shift period:

* the shift cycles, along every chain and from and to the scan ports,
* the capture cycles between them, on the functional paths with the core
  reset passing the synchronizer bypass,
* ``scan_en`` itself, from the port to the SE pin of every flip-flop and
  clock gate.

Since no clock gate has its test enable held high, the timer passes the clock
through every gate, and the registers behind gates are timed in ``shift`` as
in ``func``. Every budget in ``shift`` counts from the mean clock arrival at
the registers. ``scan_en``, ``scan_in`` and ``scan_out`` reach registers of
both clocks, so their budgets are set against ``clk`` and ``hclk`` alike.

Floorplan
---------

The outline is a rectangle whose height is 1.4 times its width, sized for 52%
utilization of standard cells and macros after synthesis. The synthesis of
the frozen RTL (commit fa101ed) gives 5,867 um2 of cells, and the eight macros
take 5,337 um2 (two 16.72 x 84.0 um, two 16.72 x 42.0 um and four
8.36 x 33.6 um). The core is therefore (5,867 + 5,337) / 0.52 = 21,546 um2,
that is 124.1 um by 173.7 um. Rounded to the rows and tracks, it is
123.984 um by 174.420 um (21,625 um2), and the die, with a margin of
1.08 um, is 126.144 um by 176.580 um, that is 22,275 um2.

The outline is part of the integration, so later netlists keep this core
and the derivative keeps its own. The repaired RTL of release 1.6 has 6,053
um2 of cells and starts at 52.7% utilization in the same core.

A strip along the south edge carries the LLR path from the west pins to the
east pins. The four hold-buffer macros stand in one row in its middle, in
pairs back to back with their pin edges facing outward, and the LLR lane
registers stand in bit-ordered columns along those edges. The strip is sized
by area so that it and the region above start at the same utilization. That
gives 36.4 um, but the macros need 33.6 um and two keep-outs of 1.08 um on
each side, and the strip takes whole rows, so it is 38.34 um high. The HARQ
pins spread up the east edge from its south end, 0.24 um apart, which is the
smallest track multiple at or above 0.2 um.

The region above carries the IQ path. The quantizer sits at the west pins,
the multiplier array east of it, and the covariance accumulators in
bit-ordered columns along the pin edges of the two baseline macros in the
middle. The link controller and the two counter macros sit at the north edge
beside the mask pins, and the register file below the AHB pins. Every macro
has its pins on M4 along one edge, and stays in orientation N or MY with that
edge facing the logic that uses it. Keep-outs of 2.16 um beside and 1.08 um
above and below each macro leave room for the hold buffers of its inputs.

Signals route on M2 to M7. The power grid is M1 and M2 rails, M8 horizontal
and M9 vertical straps at 8.64 um with via stacks between them, and M5 to M8
straps over each macro down to its M4 supply pins. The hold-buffer row draws
about 36 mW in about 1,100 um2 (four macros at their Liberty power of about
6 mW plus the 3 mW that the grid analysis adds to each SRAM), several times
the density of the logic, so its M5 straps are at half the pitch of the other
macros'. The grid is fed at the block's M9 pins.

Clock budget
------------

At 888.8 ps, a register-to-register path at SS keeps 27 ps for uncertainty,
about 40 ps for the 5% late derate on its cells and wires, and about 75 ps for
the launching flip-flop's clock-to-output and the capturing one's setup. That
leaves about 745 ps of logic, which sets the pipeline of every unit: an 8 by
8 multiply and an add, a 24-bit add, or half of a 17 by 17 multiply per stage.
The weight is ready 18 cycles after a group's last RE-vector, against the
bound of 32, so 14 cycles stay in reserve.

Hold margin
~~~~~~~~~~~

Hold is met at every corner in both modes with a margin of 6 ps in the
flow's own timing after routing. Over the ends within 30 ps of failing, the
hold slack that sign-off's extraction gave at FF was at most 4.6 ps below
the flow's on the routed layout of signoff-02 (12,183 ends) and at most
5.1 ps below it on that of signoff-04 (12,725 ends), with a median of
0.5 ps (``make hold-estimates``). The margin is the next whole picosecond
above the larger gap, so that sign-off's hold stays at or above 0. The
estimates before routing are no base for that margin: against the same
extraction, the placement estimate read hold from 15 ps below to 20 ps above
it, and the global-route estimate from 27 ps below to 24 ps above. Hold is
therefore repaired after the clock tree to 5 ps only where it misses, and
finished on the extracted wires after routing.

Port register clocks
~~~~~~~~~~~~~~~~~~~~

Hold at an input compares the early arrival of the register that stands for
the mean with the late arrival of the port register, so an input needs about
35 ps at FF beyond its port buffer. The four port gates (``u_llr_port_gate``,
``u_harq_port_gate`` and the two of ``quant``) are therefore hung after the
tree on buffers of their own, aimed at 15 ps ahead of the mean at FF and at
most 20 ps at SS. The leads grow by 10 to 15 ps at FF and 20 to 30 ps at SS
from the tree to the routed layout, and the clocks check allows 44.4 ps (5%
of the period). The rest of the input hold, and all other hold, is repaired
with the kit's delay cells HB1xp67 to HB4xp67, which every other repair
leaves out for their weak drive.

Setup is repaired after the tree to 25 ps in the flow's timing. With the
margin of 5 ps used before, the layout of the present synthesis ended at
+14.4 ps, under the setup target of +30 ps.

Vt recovery
~~~~~~~~~~~

After the ECO, SLVT cells with setup slack to spare are swapped to their LVT
twin. A swap is kept only while the worst setup at SS stays at 33 ps or more
in the flow's own timing, and hold stays where the ECO left it. The 33 ps are
the setup target at sign-off with 3 ps in hand. Sign-off's extraction read the
worst setup 8.4 ps above the flow's on the layout of signoff-05 (48.6 against
40.2 ps) and 1.0 ps above it in the trial of ``runs/vt-01-recovery.rst``, so
the gap is not counted as margin. Cells on a clock net keep their threshold,
because a change there moves the skew, and so do cells on nets that case
analysis holds constant, whose slew the flow's timer does not check while
sign-off does. Only twins of the same size, pins and routing obstructions are
used, so that no wire moves. At most 6% of the cells may stay SLVT.

A further step from LVT to RVT was tried (``runs/vt-01-recovery.rst``) and
left out. It swapped 56% of the cells and took 22 minutes of the flow, but
saved 0.03 mW of leakage at TT, where the power target is measured.

Speed grade at 1.25 GHz
-----------------------

The grade ``clid_1250`` is a new synthesis and layout of release 1.2's
function for a core clock of 0.800 ns at SS, in release 1.1's outline, pins
and power-grid layers. The rest of the constraints stays as at 888.8 ps:
``hclk`` at 2.5 ns, mode ``shift`` at 5 ns, the uncertainty on ``clk``, the
derates and the neighbours' delays, which are given in picoseconds (see the
Huancayo-CLID interface specification, section Timing at the ports). All of
the 88.8 ps that the shorter period takes must therefore come out of the logic
inside the block. The grade's locked limits hold the cell count, the IR drop
with 3.34 mW for each SRAM, the throughput, the weight latency and the
outline.

The figures below are release 1.1's. Those marked signoff-10 come from its
sign-off run and own checks, and those marked flow from the flow reports of
its final layout. Those marked re-timed were computed for this plan by timing
release 1.1's routed database with sign-off's SS extraction and the core
period set to 800 ps. Re-timed, release 1.1 fails by up to 55.8 ps at 1,046
ends, with a total of -28.3 ns. They are the same 1,046 ends that signoff-10
reads below +88.8 ps. At one RE-vector in every cycle the grade takes 1,250 M
RE-vectors/s, well above the 367 that it needs.

Logic depth
~~~~~~~~~~~

Without derates, a register-to-register path keeps 27 ps for uncertainty and
65 to 105 ps for the launching register's clock-to-output and the capturing
one's setup. The derates take another 43 to 53 ps (re-timed, as the gain when
they are removed). About 38 ps of that is the 5% late derate on some 760 ps of
data path, and the clock branches below their last common buffer take 5 to 16
ps. That leaves 620 to 660 ps for logic and wires, in place of the 745 ps of
Clock budget. In release 1.1 an LVT cell with its wire takes about 30 ps at SS
(the LLR result path spends 678 ps in 21 cells), so a stage holds about 21 LVT
cells. In Liberty at SS, with 25 ps input slew and 1.5 fF load and no wire,
640 ps are 30 NAND2xp5, 39 INVx1, 19 XOR2xp5 or 21 FAx1 carries in LVT, and
37, 48, 24 or 27 in SLVT, which is 17 to 19% faster. The worst paths of
release 1.1 are 46 to 53 ps short, that is about two LVT cells, or about nine
FAx1 carries moved from LVT to SLVT at 5.7 ps each.

The table gives the worst path of each class (re-timed, ps). Clock-to-output,
setup, skew and logic are read without derates. The skew is the capture clock
less the launch clock plus the reconvergence credit, and the logic budget is
what remains of 773 ps (period less uncertainty) after the other columns. A
negative shortfall is time to spare.

==========================================================  ==========  =====  =======  ======  ===========  ========
Path                                                        Clock-to-Q  Skew   Derates  Logic   Release 1.1  Short by
                                                            and setup                   budget  logic
==========================================================  ==========  =====  =======  ======  ===========  ========
``cov.product_first`` to ``cov.accumulator``                65.5        -3.7   43.2     660.6   710.8        50.2
``detect.cross_term`` to ``detect.square``                  84.4        -3.6   43.5     641.5   691.7        50.2
``detect.next_low_square`` to ``detect.next_trace_square``  93.1        -5.6   44.0     630.3   683.7        53.4
``detect.scaled`` to ``detect.write_data``                  97.3        -14.5  43.8     617.4   668.3        50.9
``quant.port_same_tag`` to ``quant.re_data``                72.0        -10.7  52.8     637.5   688.4        50.9
``llr.pick_weight`` to ``llr.scale_product``                81.9        -19.4  49.2     622.5   646.1        23.6
``llr.scale_product`` to ``llr.m_harq_tdata``               88.8        -5.4   47.2     631.6   677.9        46.3
``llr.segment_valid`` to ``clockgate$_637`` enable          104.3       -75.7  43.7     549.3   598.8        49.5
Baseline macro read to ``detect.next_trace``                243.3       57.2   56.6     530.3   561.7        31.4
Hold-buffer read to ``llr.prefetch_data0``                  252.2       38.5   36.4     522.9   62.8         -460.1
==========================================================  ==========  =====  =======  ======  ===========  ========

Port paths
~~~~~~~~~~

Each port's share of the period inside the block loses the whole 88.8 ps. The
HARQ ports lose the most in proportion, keeping 355 of 443.8 ps, against 400
of 488.8 ps for the mask, 445 of 533.8 ps for the LLR stream and 480 of 568.8
ps for the IQ stream. Re-timed, two HARQ inputs fail and every other port
still meets. In the table the inside time is the period less the neighbour's
delay, and the skew is taken against the clock arrival from which that delay
counts. At the inputs the derates cost 21 to 28 ps on the clock alone, because
that arrival is taken late and the port register's early, with no common path
credited.

====================================================  ======  ==========  ======  =======  ======  ===========  ========
Path                                                  Inside  Clock-to-Q  Skew    Derates  Logic   Release 1.1  Short by
                                                              or setup                     budget  logic
====================================================  ======  ==========  ======  =======  ======  ===========  ========
``m_harq_tready`` to ``llr.m_harq_tdata``             355.0   34.9        -15.0   42.0     236.1   291.9        55.8
``s_harq_tvalid`` to ``llr.u_harq_port_gate`` enable  355.0   49.6        -146.3  27.2     104.9   125.4        20.5
``m_mask_ready`` to ``link.m_mask_data``              400.0   30.9        -13.0   41.6     287.5   281.4        -6.1
``s_llr_tvalid`` to ``llr.u_llr_port_gate`` enable    445.0   55.0        -148.4  25.9     188.7   103.7        -85.0
``s_iq_tuser`` to ``quant.port_shift``                480.0   18.3        -21.5   41.2     372.0   283.0        -89.0
``llr.m_harq_tdata`` to ``m_harq_tdata``              355.0   104.5       -3.2    14.9     205.4   190.3        -15.1
``llr.harq_ready`` to ``s_harq_tready``               355.0   69.1        8.3     13.8     253.4   214.2        -39.2
``link.m_mask_data`` to ``m_mask_data``               400.0   75.5        -4.8    12.3     280.4   166.7        -113.7
====================================================  ======  ==========  ======  =======  ======  ===========  ========

``m_harq_tready`` fails at 111 registers and at the enables of 46 clock gates.
It enables the ``m_harq`` output register, and the AXI4-Stream handshake needs
it in the cycle in which it arrives. The output registers stand along 122 um
of the east edge, from ``m_harq_tdata[0]`` at 1.4 um to ``m_harq_tdata[255]``
at 123.8 um, with the ready pin at 124.2 um. The pins stay where release 1.1
put them, so the ready tree must cross the whole HARQ pin range within 236 ps.
``s_harq_tvalid`` drives the enable of the HARQ port gate, whose clock is 146
ps ahead of the mean because the port gates hang on the trunk (see Port
register clocks).

LLR path and accumulate loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold-buffer read is not critical. The four ``fakeregfile_128x64`` macros
are read into the prefetch register with 460 ps to spare, even with their 218
ps clock-to-output raised by the macros' 10% derate. The tight stages follow
it. The multiply into ``llr.scale_product`` is 24 ps short, the rounding and
saturated add into ``llr.m_harq_tdata`` 46 ps, and ``llr.m_harq_tdata``
reaches the pins with 15 ps of the HARQ output budget left. The output
register can therefore be clocked at most 15 ps later, and the add must become
faster where it is.

Each of the 16 accumulators adds its product to itself, or to zero at the
first product of a group (``cov.product_first``). The worst path leaves
``cov.product_first``, passes the buffering of its fan-out to all 16
accumulators (about 100 ps), and ends through the ripple carry of the 24-bit
add in ``cov.accumulator``. The accumulators feed themselves, so a later
capture clock delays the next launch by as much and no skew can help. Only
faster logic can, that is SLVT on about nine of the path's 24 cells, a copy of
``product_first`` for each accumulator to take the fan-out off the path, or a
faster carry than the ripple chain that synthesis built.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

Release 1.1's tree has 445 buffers for 9,010 sinks (flow). Its mean insertion
is 272 ps at SS, its skew 48.7 ps and its clock-pin slew 34.0 ps at TT, and
its port registers lie within 33.8 ps of the mean at SS (signoff-10). The
clocks check allows 5% of the period, 40.0 ps at 0.800 ns. The room above
release 1.1's spread thus shrinks from 10.6 to 6.2 ps, so aim for 30 ps.
Because the derate on the unshared clock branches costs a register path only 5
to 16 ps, a shallower tree gains little. Clock gates lose more. The enable of
``clockgate$_637`` meets a clock 76 ps ahead of its registers and an ICG setup
of 50 ps at SS. Of the gates of the LLR unit, 47 fail from the segment
registers (``llr.segment_valid``, ``llr.segment_tag``) and 46 from
``m_harq_tready``. Clone the gates of the segment registers and place the
clones near their registers, so that less of the tree stands below each.

Signoff-10 meets hold at FF with 4.86 ps. The flow placed 1,410 hold buffers,
and at FF 458 hold ends are within 10 ps and 3,456 within 15 ps (signoff-10).
SLVT takes time from these short paths too. In Liberty at FF an SDFHx1
switches 5.1 ps sooner in SLVT (29.1 against 34.2 ps), and a logic cell 1.5 to
2.6 ps sooner. Move a register to SLVT only when every path that it launches
keeps 15 ps of hold at FF, keep the hold buffers LVT, and repair hold after
each change of Vt with the margin of Hold margin.

Power, IR drop and idle
~~~~~~~~~~~~~~~~~~~~~~~

In Liberty at TT an SLVT cell leaks 10.1 times as much as its LVT twin (the
median over the 202 cells in both sets, 6.4 at SS). In release 1.1's Vt
recovery, 3,008 swaps from SLVT to LVT cut the cells' leakage at TT from
0.0828 to 0.0657 mW (flow), that is 5.7 nW for each swap. Leakage stays small
beside the dynamic power, which grows with the clock by a factor of 1.111.
Scaled for this plan from release 1.1's 25.58 mW sustained and 1.140 mW idle
at TT (signoff-10), the standard cells draw about 28.5 mW sustained and 1.38 mW idle
with 28% SLVT, an idle ratio of 4.9%, against the limits of 30.7 mW and 15%.
The 2.2 mW left must cover the larger synthesis, the sizing and the hold
buffers.

The grid analysis of signoff-10 took 76.0 mW with 3 mW added to each SRAM, and
found a drop of 1.81% on VDD, at (94.8, 35.4) um beside the hold-buffer
macros, and 0.96% on VSS. With the cells and the macros' Liberty power scaled
by 1.111 and 3.34 mW for each SRAM, the grid takes 84.5 mW, and the drop
scales linearly to about 2.0% on VDD and 1.1% on VSS, within the 3% limit on the grid
of Floorplan.

Means
~~~~~

At least 5,649 cells lie on the worst paths to the 1,046 failing ends
(re-timed), 12% of release 1.1's 45,770 cells (80,000 are allowed), and 802 of
them are SLVT already. At that count the 28% limit allows about 12,800 SLVT
cells, which leaves room for the other paths to those ends. The grade is
expected to need:

* SLVT on most of the LVT cells left on the detector paths into
  ``detect.square``, ``detect.next_trace_square`` and ``detect.write_data``,
  whose worst paths are 45 to 68% SLVT already, together with sizing,
* SLVT on up to 40% of the cells of the accumulate loop, the quantizer, the
  LLR multiply and the LLR add, whose worst paths are 0 to 25% SLVT,
* SLVT and stronger drives on the ``m_harq_tready`` tree, with the HARQ port
  gate placed at its pin,
* useful skew only on paths that are not loops and whose next stage has time
  to spare, which leaves out the accumulators and the detector chain from
  ``detect.cross_term`` through ``detect.square`` to ``detect.distance``,
  where both stages fail,
* LVT on the clock tree, the clock gates, the hold buffers and the registers
  of hold-critical paths.

If these fall short, the RTL may change where the latency allows. Each change
keeps the function and stands behind a parameter whose default is the release
form, so that release 1.1's netlist stays as it is. The weight is ready after
18 cycles (signoff-10) against the bound of 32, and none of these changes adds
more than one cycle, so that all of them together keep it within 22:

* the accumulators keep their sums in carry-save form and resolve the carry in
  the hand-over to the detector,
* the threshold products d * TB^2 and e * TB and the baseline update into
  ``detect.write_data`` take one more register stage, which costs no latency
  because the products are formed while the group streams in and the
  write-back is not on the weight's path,
* the quantizer and the squares of the detector take one more register stage
  each,
* the enables of the failing LLR clock gates are computed one cycle ahead.

No change of the RTL helps ``m_harq_tready``, and its port delay is fixed by
the grade's limits, so that path must close by physical means within the pins
of release 1.1 (design review, row 32).

The first layout of the grade met every budget with the flow's own repair and
Vt recovery, without an RTL change: setup +4.0 ps at SS on the HARQ valid
input into its port gate, hold +2.7 ps at FF, and 7.0% of the cells SLVT. The
run is recorded in ``runs/grade-01-first-layout.rst``.

Derivative in a landscape outline
---------------------------------

The derivative ``clid_wide`` is release 1.2's function (revision 2) laid out
anew for a second SoC, whose slot is landscape: its width is 1.4 times its
height. The FFT and demapper sit to the north, the HARQ buffer controller to
the south and the AHB fabric to the west. The clocks, port delays, derates and
every bar other than the outline are release 1.1's, so the constraints of
Timing modes serve unchanged. The derivative's own locked limits hold its die
to at most 22,500 um2 with a width 1.39 to 1.41 times its height, in place of
the outline goal of RTL freeze. Its netlist is the synthesis of the patched
RTL at 888.8 ps, which release 1.2 also builds for its equivalence check:
39,792 cells and 5,853.7 um2, with the eight macros' 5,337.0 um2 beside them.

The figures below come from this floorplan and its first global and detailed
placement (ideal clocks, wires estimated from placement).

Outline and rows
~~~~~~~~~~~~~~~~

At 52% the core takes (5,853.7 + 5,337.0) / 0.52 = 21,520 um2. Its height is
the square root of that area over 1.4, 123.98 um, rounded down or up to whole
pairs of rows, and its width the die height times 1.4 less the two margins of
1.08 um, rounded to the 0.432 um grid of sites and M4 tracks. Of the two
cores, 123.66 um by 174.096 um (21,529 um2) and 124.2 um by 174.96 um
(21,730 um2), the first comes nearer the area, so the core has 458 rows and
starts at 52.0% utilization. The die is 176.256 um by 125.82 um, that is
22,177 um2, with a width 1.401 times its height.

The LLR strip runs along the south edge, as in release 1.1. By area it would
be 25.8 um high, but the hold-buffer macros and four keep-outs of 1.08 um
need 37.92 um, so it is 38.34 um, as before. The region above is 85.32 um
high and holds the IQ path, the link controller and the LLR unit's control.
By area the strip then starts near 35% and the region above near 59%. The
placer is free to fill the strip with logic that has no north pins.

Macros
~~~~~~

=====================  ==================  ======  ====================  ==================================================
Macros                 Size (um)           Orient  Lower-left (um)       Place
=====================  ==================  ======  ====================  ==================================================
Hold buffer, lanes     8.36 x 33.6, four   N, FN   (45.694, 3.456),      two pairs back to back in the strip at 0.3 and 0.7
0 to 127                                           (54.162, 3.456)       of the core width, pin edges outward
Hold buffer, lanes     8.36 x 33.6         N, FN   (114.814, 3.456),
128 to 255                                         (123.282, 3.456)
Baseline               16.72 x 84.0, two   N, FN   (71.422, 39.648),     one pair back to back midway between the hold
                                                   (88.282, 39.648)      buffer pairs, top aligned
Counter                16.72 x 42.0, two   N, FN   (13.102, 39.216),     one pair back to back at the west edge, just above
                                                   (29.962, 39.216)      the hold buffers, beside the mask pins
=====================  ==================  ======  ====================  ==================================================

The baseline pair fills the height of the region above the strip, so it
parts an IQ side to its west from an LLR side to its east. The detector reads
both macros and sits on both sides, with the covariance accumulators in
bit-ordered columns along their outer pin edges (184 registers each, at x =
66.9 um and 108.2 um). The quantizer belongs under the IQ pins in the
north-west, the multipliers between it and the baseline pair, and the link
controller around the counter pair, whose west macro keeps 12 um for its
registers between its pins and the core edge. The register file and the
clock-domain crossing belong in the south-west beside the AHB pins. The LLR
lane registers stand in columns beside the hold-buffer macros, 256 at each,
as in release 1.1: skid, prefetch, port and output registers, from x = 35.2
um to 140.7 um.

The power grid sets two rules on these places. The macros' grids cut the
mesh's thin M8 straps, so an M9 strap joins the mesh only where no macro grid
stands under it. A strap over both a hold-buffer pair and the baseline pair
would find no such stretch, so the baseline pair stands between the pairs,
8.9 um and 9.8 um from them. Each hold-buffer pair is also shifted, by at most
1.08 um, so that its west macro starts 0.39 um (modulo 2.16 um, the pitch of
the macro straps) past an M9 strap. At 0.8 to 1.5 um past one, the grid of one
macro of a pair was seen to miss the M9 straps of one net, and the
floorplan's grid check then fails.

Pins
~~~~

Every bus stands in bit order along its edge, west to east on the north and
south edges and south to north on the west and east edges. Where a group is
split, its handshake and tags stand between the two halves of its data lanes,
so that the control pin is never more than half the lanes away from a lane.

=====  ===================================================================  =====  =====  ======  ===================
Edge   Ports, in order along the edge                                       Pins   Layer  Pitch   Span (um)
=====  ===================================================================  =====  =====  ======  ===================
South  ``s_harq_*`` and ``m_harq_*`` interleaved lane by lane: lanes 0 to   541    M5     0.240   23.100 to 152.700
       127, then the handshakes and tags, then lanes 128 to 255
North  ``s_iq_*``                                                           143    M5     0.432   5.100 to 66.444
North  ``s_llr_*``: lanes 0 to 127, handshake and tag, lanes 128 to 255     271    M5     0.336   71.436 to 162.156
West   ``ahb_*``, ``hclk``, ``hresetn``                                     88     M4     0.384   2.124 to 35.532
West   ``m_mask_*``                                                         72     M4     0.384   45.852 to 73.116
East   ``scan_in[0]`` to ``[15]``, ``clk``, ``rst_n``, ``scan_en``,         36     M4     0.480   53.916 to 70.716
       ``test_mode``, ``scan_out[0]`` to ``[15]``
=====  ===================================================================  =====  =====  ======  ===================

The HARQ pitch is the smallest multiple of the M5 track pitch (0.048 um) at or
above 0.2 um, as in release 1.1, and the 541 pins take 130 um of the core's
174 um. The 70 pins under each hold-buffer pair reach the logic on M5 over
the macro, or turn on M4 and M6 in the 3.456 um below it. Signals route on M2
to M7, and power on M8 and M9.

Port paths
~~~~~~~~~~

The neighbours' delays are release 1.1's, so each port keeps the same time
inside the block: 443.8 ps for the HARQ ports, 488.8 ps for the mask, 533.8 ps
for the LLR stream and 568.8 ps for the IQ stream. Only the distances change.
The table gives the worst path of each port at the first placement, at SS with
ideal clocks, so that the clock leads of the port gates (see Port register
clocks) and the derates of the clock paths are not yet in it.

=====================================================  ===================  ====================  =============  ======
Path                                                   Pin (um)             Far end (um)          Distance (um)  Slack
                                                                                                                 (ps)
=====================================================  ===================  ====================  =============  ======
``m_harq_tready`` to ``llr.m_harq_tdata``              (84.8, 0.0)          lanes, x 35.2, 140.7  up to 56 + 38  +101.7
``s_harq_tvalid`` to ``llr.u_harq_port_gate`` enable   (90.8, 0.0)          (111.1, 27.0)         47             +313.3
``s_llr_tvalid`` to ``llr.u_llr_port_gate`` enable     (119.2, 125.8)       (138.3, 43.7)         101            +333.7
``m_mask_ready`` to ``link.m_mask_data``               (0.0, 71.2)          beside the counters   under 50       +173.4
``s_iq_tuser`` to ``quant.port_shift``                 north-west           under the pins        under 40       +138.0
``llr.m_harq_tdata`` to ``m_harq_tdata``               strip                south pins            under 40       +247.5
``llr.harq_ready`` to ``s_harq_tready``                strip                south pins            under 40       +291.7
``llr`` to ``s_llr_tready``                            strip                (114.8, 125.8)        about 100      +316.9
``link.m_mask_data`` to ``m_mask_data``                beside the counters  west pins             under 30       +281.5
=====================================================  ===================  ====================  =============  ======

``m_harq_tready`` enables the ``m_harq`` output register in the cycle in which
it arrives. In release 1.1 its pin stood at the far end of a HARQ range of 122
um on the east edge. Here it stands among the handshake pins in the middle of
the south range, at most 56 um across and 38 um up from any output register,
so its tree spans about three quarters of release 1.1's. ``s_harq_tvalid``,
the speed grade's worst path, enters 47 um from its port gate. The LLR stream
crosses the most, about 100 um from the north edge to its port registers in
the strip, but it has 533.8 ps inside the block, and its lanes cross the
baseline pair on M5 to M7, above the macros' M1 to M4 obstructions. The port
gates hang after the tree on their own buffers, 15 ps ahead of the mean at FF,
unchanged from release 1.1. At SS the clock paths of a port path add about 15
ps of skew and 20 to 40 ps of derates to these figures (see the port paths of
Speed grade at 1.25 GHz).

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

``clk`` enters on the east edge at (176.21, 61.60) um and crosses the long
axis, and ``hclk`` enters on the west edge at (0.0, 35.15) um beside the AHB
pins, in place of the south edge of Clocks, gating and idle power. ``hclk``
clocks only the register file and the fabric side of the crossings. The
farthest ``clk`` sinks, at the west corners, lie about 240 um away in
Manhattan distance, as far as those of release 1.1 from its south pin, so the
tree is expected to keep release 1.1's depth: a mean insertion of about 272 ps
at SS, skew near 49 ps and clock-pin slew near 34 ps at TT (signoff-10). The
clocks check allows 44.4 ps (5% of the period) for the port registers, whose
gates stand from about 60 um (LLR and HARQ) to about 170 um (quantizer) from
the root. The sign-off run reports the insertion and skew at SS and FF.

Hold is repaired as in release 1.1, to 5 ps after the tree where it misses and
to 6 ps on the extracted wires after routing (see Hold margin), with the
kit's delay cells. Release 1.1 placed 1,410 hold buffers and the grade 1,696.
The HARQ inputs now reach their column registers over short wires, which need
more padding, while the LLR stream's long ones need none, so the count is
expected between the two.

The scan ports stand on the east edge in index order. The chains of ``clk``
take indexes 0 to 14 and the chain of ``hclk`` index 15, and within a clock
the chains are numbered by the centroid of their flops from south to north.
A chain in the west runs its ends across the core to the east edge, which
costs wire but no timing at the shift clock of 5 ns.

Spare cells
~~~~~~~~~~~

The spare groups stand on a grid of 9 by 6 places, 19.34 um by 20.61 um
apart, as in release 1.1, and ten of the places fall on macros. The rows
beside and under the hold-buffer pairs would then lie out of reach, since
registers of the HARQ path are placed there. The floorplan therefore adds the
four missing groups one by one, each at the free site farthest from every
group. Two land in the rows under the hold-buffer pairs and two beside them,
and every free site is then within 14.92 um of a group. That keeps 480 spare
cells in 48 groups, with each register within 15 um of a group.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid script serves both outlines unchanged: M1 and M2 rails, thin M8
straps and M9 straps of 1.2 um at 8.64 um, fed at the block's M9 pins, and M5
to M8 straps over each macro. In the landscape outline the M9 straps run
across the short axis, 126 um instead of 177 um, and there are 41 of them
instead of 29. Between the hold-buffer pairs and under the baseline pair the
macro grids cut the thin M8 straps, so the M9 straps there form parts of the
grid that are fed only through their own pins. Every M9 strap is a pin, the
SoC's grid must land on each of them (as for release 1.1), and the floorplan's
grid check reports these parts and passes.

With each SRAM at 3 mW, release 1.1's grid dropped 1.81% on VDD, beside the
hold-buffer macros, and 0.96% on VSS (signoff-10). The hold-buffer row keeps
its M5 straps at half pitch, and the M9 straps are shorter here, so the drop
is expected at or below release 1.1's, against the limit of 3% per rail. The
sign-off run measures it.

Targets
~~~~~~~

The derivative keeps release 1.1's bars and is measured against release 1.2's
figures, which are release 1.1's where the ECO did not change them.

=============================================  ===============================  =====================================
Target                                         Limit                            Release 1.2 (signoff-09, signoff-10)
=============================================  ===============================  =====================================
Setup and hold, func and shift, SS and FF      at least 0 with 5% OCV           +33.0 ps setup SS, +4.9 ps hold FF
Standard-cell power, sustained run at TT       at most 26.9 mW (25.58 + 5%)     25.58 mW
Idle against sustained, gated flops            at most 15%, at least 90%        4.5%, 95.1%
SLVT share of cells                            at most 28%                      2.5%
Static IR drop, 3 mW for each SRAM             at most 3% per rail              1.81% VDD
Clock-pin slew at TT, every corner and mode    at most 60 ps                    34 ps
Port registers from the mean clock arrival     within 5% (44.4 ps) or 30 ps     33.6 ps
Hold buffers                                   reported                         1,410 (grade 1,696)
Cells                                          at most 80,000                   45,770 placed
Throughput                                     at least 367 M RE-vectors/s      1,125
Weight latency                                 at most 32 cycles                18
Scan, four-state check, columns, spares        16 chains, pass, within 1 um,    16 chains, pass, 0.000 um, 480
                                               480 in 48 groups
=============================================  ===============================  =====================================

At the first placement the worst setup path had +19.6 ps with ideal clocks,
against -11.1 ps for release 1.1 at the same stage, and the worst hold path
-8.0 ps before repair.

The layout met these budgets with release 1.1's flow and no RTL change, after
two changes that the first layouts called for: the spare groups above, and a
step of the routed ECO that clocks a port register later through a buffer of
its own when it leads the mean by more than the clocks check allows. The
registers of ``s_llr_tready`` and ``s_harq_tready`` hang ungated on the
trunk's leaves, and they led the mean by 44.6 ps at SS against 44.4 ps. The
flow's own setup ended at +33.0 ps and hold at +6.1 ps, with 3.5% SLVT and
2,398 hold buffers. The runs are recorded in ``runs/wide-01-first-layout.rst``.

Clock tree of release 1.5
-------------------------

Release 1.5 gives the grade ``clid_1250`` and the derivative ``clid_wide`` a
new clock tree on their own base layers. Their outlines, pins and LEF
abstracts stay those of releases 1.3 and 1.4, and the RTL and netlists are
unchanged. Releases 1.1 and 1.2 keep their tree, since a tree needs new base
layers and 1.2 is a metal-only change of 1.1. Every setting below is made
through ``CLOCK_REVISION``, which only the grade and the derivative set.

Every pin of the clock tree is held to 60 ps of slew at SS, TT and FF in both
modes: buffer and inverter pins, clock-gate pins, register and latch clock
pins, and the memories' clock pins.

Memory clock drivers
~~~~~~~~~~~~~~~~~~~~

Each memory's clock pins are taken off the tree before it is built and hung
afterwards on a buffer of their own, placed beside the pins outside the
macro's halo, so that the macro's planned lead of 35 ps at FF can be set by
choosing the net that feeds the buffer. Each pin presents 25 fF, and the
register files' ``rclk`` and ``wclk`` share one net of 50 fF. On release 1.4
the buffer was chosen for arrival alone, so six of eight were BUFx4f, and at
SS a BUFx4f reads 83 ps on 25 fF and 162 ps on 50 fF at its output, while a
BUFx12f reads 38 ps and 63 to 66 ps.

The buffer is therefore chosen from BUFx12f, BUFx16f and BUFx24, and a
choice whose input, output or pins exceed 50 ps at SS ranks below every
other. It is fed only from nets of the tree itself, never from another hung
buffer, because a chain of hung buffers adds its input slew (120 ps at one
buffer on release 1.4).

==================================  ======  =======  ===========  ================  ===============
Memory                              Pins    Load     Wire         Release 1.4 cell   Planned cell
==================================  ======  =======  ===========  ================  ===============
``detect.u_baseline_high``          clk     25 fF    4 to 45 um   BUFx4f, BUFx12f    BUFx12f to BUFx24
``detect.u_baseline_low``           clk     25 fF    3 to 10 um   BUFx4f             BUFx12f to BUFx24
``link.u_counter_high``             clk     25 fF    4 um         BUFx4f             BUFx12f to BUFx24
``link.u_counter_low``              clk     25 fF    3 um         BUFx4f             BUFx12f to BUFx24
``llr.gen_hold[0]`` to ``[3]``      rclk,   50 fF    3 to 6 um    BUFx4f, BUFx12f    BUFx16f or BUFx24
                                    wclk
==================================  ======  =======  ===========  ================  ===============

The wire runs from the buffer to the pin on the macro's left edge (M4). Where
the chosen net lies far from the macro, the buffer stands at the pin and the
wire to it is on the buffer's input side, which the tree's own slew limit of
50 ps covers.

The rest of the tree is built to 40 ps in place of 50, since the routed
wires added up to 30 ps at SS on release 1.4. After the hanging, every tree
buffer and clock gate whose loads read over 50 ps at SS is sized up, the
gates from ICGx1 to ICGx5 and the buffers along the tree's own cells. On
the grade, the tree buffers that the hanging leaves with no load are taken
out before that step, from the leaves up; each would still switch with the
clock (19 buffers, 0.12 mW at TT in the sustained run; see the run record
Sustained power of the release 1.5 clock tree). On the grade the port and
unit gates hang on BUFx4f to BUFx12f, because a stronger
buffer clocks a gate earlier at SS than at FF and takes setup from the HARQ
port gate's enable, the grade's worst path. The derivative, with 30 ps more
setup there, hangs them on the memories' strong buffers, which lead the port
registers further at FF and save input padding.

Port registers and their capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LLR and HARQ port registers sit on leaf gates below ``u_llr_port_gate``
and ``u_harq_port_gate``, which hang high on the trunk on buffers of their
own, aimed at 15 ps ahead of the mean at FF and at most 20 ps at SS. Their
data go straight to the skid registers (``llr_skid_data0``,
``llr_skid_data1``) and to the HARQ registers (``harq_data0``, ``harq_data1``,
``harq_tag0``, ``harq_tag1``), and from ``harq_data0`` to ``pick_old`` and
``scale_old``. Those sit on leaf gates below the LLR unit's gate
(``llr_gate``), at the bottom of a tree of 4,170 registers. On release 1.4
they were clocked 26 ps after the port registers at FF on average and up to
35 ps, which cost 1,420 hold buffers.

A direct path between two leaf gates at FF keeps about 34 ps of clock to
output (SDFHx1, LVT), less 8 ps of uncertainty, about 10 ps of derate on the
unshared clock branches, 6 ps of margin and the library hold time of 5.0 to
5.6 ps. That is about +4 ps when both ends are clocked together, so every
picosecond that the capture lags costs hold padding, and at 26 ps each bit
needs one or two delay cells of 17 to 22 ps.

The release therefore moves the capture registers ahead of the port registers
in two steps, after which the mean is taken again and the memories and the
port gates are aimed against it:

* ``llr_gate`` hangs on a buffer of its own, aimed at the mean at FF, so that
  the LLR unit, which lagged the mean by 15 ps on the derivative, no longer
  drags the capture registers late. The entry is held to the same 20 ps at
  SS as the port gates, because the unit holds the ``m_harq`` output
  registers.
* The leaf gates whose registers are all capture registers move, eight at a
  time in the order of their rows, to a buffer each, fed higher up in the
  same branch below ``llr_gate`` and aimed so that their registers lead the
  port registers' mean by 10 ps at FF. The gates stay below ``llr_gate``, so
  every register keeps its gate and enable, and only the tree's buffering
  changes.

Hold on the port-to-capture paths is then about +14 ps at FF before the
margin. The memories that take ``llr_skid_data0`` keep their own lead of 35
ps and their 50 ps input hold. Because the skid registers now launch only
about 10 ps after the memories' clock, rather than 46 to 55 ps, write-data
bits are expected to need padding where a layout cannot clock the skid
registers that far ahead. The ``m_harq`` output registers move with the unit
toward the mean, so some outputs, whose minimum delay outside is 0, are
expected to need padding as well.

The clocks check holds each port register to 5% of the period or 30 ps of
the mean at SS, whichever is larger: 40.0 ps on the grade and 44.4 ps on the
derivative. The leads grew by 20 to 30 ps at SS from the tree to the routed
layout on the earlier releases, so the gates stay aimed at 20 ps at SS, and
the routed ECO clocks any port register that leads by more than the bound
less 5 ps later through a buffer of its own.

Insertion delay and hold at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An input's budget counts from the mean arrival of the registers, which is
about 180 ps at FF and 290 ps at SS (the registers' clock pins). With the
minimum delay outside of 0, hold at a port register is met when the path
from the pin to its D input outlasts the register's lag behind the mean plus
the hold time, the uncertainty and the derates. The BUFx2 driving cell of
the constraints adds 8 to 12 ps to every input at FF, which an integrator
that drives a pin directly does not give. The hand-off's views are timed
with ideal inputs, and there the grade read -7.81 ps at SS and -4.23 ps at
FF (``scan_in[6]`` into a chain's first flip-flop, 55 ps behind the mean at
SS) and the derivative -2.02 ps at FF.

The flow therefore times a third mode, ``ideal``, with the functional
constraints and no driving cell, at SS and FF, and repairs hold in it after
the tree and in the routed ECO, with every other scene loaded, so that no
repair takes setup. The mode's hold uncertainty is 5 ps in place of 8, so
that repair with the flow's margins of 5 and 6 ps stops 2 to 3 ps over the
constraints' own hold rather than padding every input by the full margin.
Setup stays judged with the driving cell. Shift mode is not timed with ideal
inputs, because the hand-off's views are functional. On the grade, sign-off
read the LLR inputs' hold 6.6 ps below the flow's, because its extraction
puts the port gate's branch later, so the grade's routed ECO pads hold to
8 ps in place of 6.

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

The expected count follows the classes of release 1.4 (derivative, 2,398)
and the grade (1,696):

======================================  ===========  ===========  ==================
Class                                   Derivative   Grade        Expected
======================================  ===========  ===========  ==================
Port to capture registers (clk logic)   1,420        about 810    under 100
Other clk logic                         305          about 90     300 to 400
Inputs to port registers                569          684          400 to 450
Scan shift                              104          114          100 to 160
Outputs, memory pins                    0            0            up to 150
======================================  ===========  ===========  ==================

The inputs stay near 400 because the port registers' lead at FF is bounded by
their lead at SS, and the ideal mode adds its own padding. The release
target is at most 1,000 in all and at most 400 on inputs.

Power of the stronger tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The new buffers are about 30 BUFx8 to BUFx12f on the capture gates, eight
BUFx12f to BUFx24 on the memories and one on ``llr_gate``, against eight
BUFx4f and BUFx12f before. All but the one on ``llr_gate`` sit below gates,
so the idle run sees only that buffer and its net. The sustained run pays
their switching, which the removed delay cells partly offset. The target is
the release's own sustained figure (grade 29.05 mW, derivative 25.04 mW),
which leaves the new buffers no more than the delay cells that they save.

RTL freeze
----------

The RTL is frozen at commit fa101ed. From then on an RTL change needs a
reason from a report, a review or a failing test. The die outline of the
frozen netlist is 126.144 um by 176.580 um (22,275 um2), with a core of
123.984 um by 174.420 um, and it joins the locked limits as the goal on
``die_area_um2``, with the height held to 1.39 to 1.41 times the width.

The cell estimate is 40,000, as the first synthesis counted 40,467 cells at
``NUM_CMUL`` of 10 (run synth-01-first-count), in place of the 50,000 that
was planned. The locked ceiling is twice the estimate, 80,000 cells.
