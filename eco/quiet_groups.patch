Release 1.2: revision 2 of the detector rule, a quiet group (trace 0) is clean and
leaves its baseline entry. RTL, model, vector generator and testbench of the copy that
the ECO is built and signed off from; make applies it with patch -p1 to a copy in the
build folder.

diff --git a/model/clid_model.py b/model/clid_model.py
--- a/model/clid_model.py
+++ b/model/clid_model.py
@@ -11,6 +11,7 @@
 COUNTER_LIMIT = 65535
 WEIGHT_UNITY = 8
 LANES = 32
+REVISION = 2
 
 # Pair antennas for e4 to e9 and e10 to e15
 PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
@@ -109,6 +110,7 @@
     counter: int | None
     length: int = 0
     relearning: bool = False
+    quiet: bool = False
 
 
 @dataclass
@@ -149,11 +151,16 @@
 
 
 class ClidModel:
-    def __init__(self, stale_repeats=True):
+    def __init__(self, stale_repeats=True, revision=REVISION):
         # A later group of one entry in the same burst reads the entry as it
         # stood before the burst's earlier write-backs when stale_repeats is
         # set, as the memory access order describes.
         self.stale_repeats = stale_repeats
+
+        # Pass revision 1 for parts of release 1.1, which judge a quiet group
+        # like any other.
+        assert revision in (1, 2), revision
+        self.revision = revision
         self.reset_core()
 
     # Clear as after a core reset
@@ -262,18 +269,20 @@
         baseline_trace = sum(base[:4])
         dist_threshold = config.dist_threshold[group.carrier]
         energy_threshold = config.energy_threshold[group.carrier]
+        quiet = self.revision >= 2 and trace == 0
         learning = baseline_trace == 0 or group.relearning
-        flagged = not learning and (
+        flagged = not quiet and not learning and (
             256 * distance >= dist_threshold * baseline_trace ** 2
             or 16 * trace >= energy_threshold * baseline_trace)
 
-        # Update the baseline
-        if learning:
-            self.write_baseline(entry, scaled)
-        elif not flagged:
-            shift = config.learn_shift
-            self.write_baseline(entry, [b + ((s - b) >> shift)
-                                        for s, b in zip(scaled, base)])
+        # Update the baseline, except after a quiet group
+        if not quiet:
+            if learning:
+                self.write_baseline(entry, scaled)
+            elif not flagged:
+                shift = config.learn_shift
+                self.write_baseline(entry, [b + ((s - b) >> shift)
+                                            for s, b in zip(scaled, base)])
 
         # Step the counter
         index = ((group.carrier * SYMBOLS + group.symbol) * SUBBANDS
@@ -290,4 +299,5 @@
             self.mask |= 1 << group.subband
         return Decision(group.tag, group.carrier, group.symbol, group.subband,
                         True, flagged, weight, trace, baseline_trace,
-                        distance, level, group.length, group.relearning)
+                        distance, level, group.length, group.relearning,
+                        quiet)
diff --git a/model/test_clid_model.py b/model/test_clid_model.py
--- a/model/test_clid_model.py
+++ b/model/test_clid_model.py
@@ -6,8 +6,8 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
-from model.clid_model import (Config, ClidModel, Decision, Mask, quantize,
-                              weight_llr_beat)
+from model.clid_model import (REVISION, Config, ClidModel, Decision, Mask,
+                              quantize, weight_llr_beat)
 
 
 def tag(carrier, symbol, subband):
@@ -42,8 +42,8 @@
     return [event for event in events if isinstance(event, Mask)]
 
 
-def zero_shift_model():
-    model = ClidModel()
+def zero_shift_model(revision=REVISION):
+    model = ClidModel(revision=revision)
     model.commit(Config(shift=[0] * 4))
     return model
 
@@ -205,7 +205,7 @@
 def test_hysteresis_walk():
     model = zero_shift_model()
     learn_rank_one(model, subband=4)
-    flagged = [rank_one(0)] * 72
+    flagged = [rank_one(8)] * 72
     clean = [rank_one(64)] * 72
 
     # Flag five groups, then pass eight
@@ -284,7 +284,7 @@
     # Merge a clean, a malformed and a flagged group
     events = send(model, tag(3, 7, 0), [rank_one(64)] * 72, last=False)
     events += send(model, tag(3, 7, 3), [rank_one(64)] * 20, last=False)
-    events += send(model, tag(3, 7, 5), [rank_one(0)] * 72, last=False)
+    events += send(model, tag(3, 7, 5), [rank_one(8)] * 72, last=False)
     events += send(model, tag(2, 9, 40), [rank_one(64)] * 36)
     assert [type(event) for event in events] == [Decision] * 4 + [Mask]
     assert [d.weight for d in decisions(events)] == [8, 0, 6, 8]
@@ -394,15 +394,15 @@
     assert model.baseline(0, 1) == [9072] * 10 + [0] * 6
 
     # Leave a burst in progress alone
-    send(model, tag(0, 1, 1), [rank_one(0)] * 10, last=False)
+    send(model, tag(0, 1, 1), [rank_one(8)] * 10, last=False)
     model.commit(Config(shift=[0] * 4, relearn=0b0001))
-    decision = decisions(send(model, tag(0, 1, 1), [rank_one(0)] * 62))[0]
+    decision = decisions(send(model, tag(0, 1, 1), [rank_one(8)] * 62))[0]
     assert decision.flagged and not decision.relearning
 
     # Relearn from the next burst start
-    decision = decisions(send(model, tag(0, 2, 1), [rank_one(0)] * 72))[0]
+    decision = decisions(send(model, tag(0, 2, 1), [rank_one(8)] * 72))[0]
     assert decision.relearning and not decision.flagged
-    assert model.baseline(0, 1) == [0] * 16
+    assert model.baseline(0, 1) == [36] * 10 + [0] * 6
 
 
 def test_repeated_tag_reads_stale_entry():
@@ -438,7 +438,7 @@
 def test_reset_core():
     model = zero_shift_model()
     learn_rank_one(model)
-    send(model, tag(0, 0, 0), [rank_one(0)] * 72)
+    send(model, tag(0, 0, 0), [rank_one(8)] * 72)
     send(model, tag(0, 0, 1), [rank_one(0)] * 20, last=False)
     model.commit(Config(shift=[0] * 4, relearn=0b1111))
     model.reset_core()
@@ -453,6 +453,178 @@
     assert events[-1] == Mask(0, 0, 0)
 
 
+# Scaled sums of corner_vectors(63): x1 = -x0, x2 = conj(x0), x3 = -x2
+CORNER_SCALED = [0] * 4 + [-1, 0, 0, 0, 0, -1] + [0, 0, -1, -1, 0, 0]
+
+
+def corner_vectors(count):
+    # Give each antenna |x|^2 = 2, so that count 63 sums to 126 per diagonal
+    active = pack([(1, 1), (-1, -1), (1, -1), (-1, 1)])
+    return [active] * count + [0] * (72 - count)
+
+
+def test_quiet_group_on_learned_entry():
+    model = zero_shift_model()
+    learn_rank_one(model, carrier=2, subband=17)
+    decision = decisions(send(model, tag(2, 4, 17), [rank_one(8)] * 72))[0]
+    assert decision.flagged and (decision.counter, decision.weight) == (2, 6)
+
+    # Count a muted group down like a clean one, although D is far past d
+    events = send(model, tag(2, 4, 17), [rank_one(0)] * 72)
+    decision = decisions(events)[0]
+    assert decision.quiet and not decision.flagged
+    assert decision.trace == 0 and decision.baseline_trace == 9216
+    assert decision.distance == 16 * 2304 ** 2
+    assert 256 * decision.distance >= 64 * 9216 ** 2
+    assert (decision.counter, decision.weight) == (1, 8)
+    assert masks(events) == [Mask(0, 2, 4)]
+
+    # Keep the baseline, which a clean update at shift 3 would take to 2016
+    assert model.baseline(2, 17) == [2304] * 10 + [0] * 6
+    assert model.counters == {"groups": 3, "flagged": 1, "framing": 0}
+
+    # Stay clean with both thresholds at 0, where D = 0 is flagged
+    model.commit(Config(shift=[0] * 4, dist_threshold=[0] * 4,
+                        energy_threshold=[0] * 4))
+    decision = decisions(send(model, tag(2, 4, 17), [rank_one(0)] * 72))[0]
+    assert decision.quiet and not decision.flagged and decision.counter == 0
+    decision = decisions(send(model, tag(2, 5, 17), [rank_one(64)] * 72))[0]
+    assert decision.distance == 0 and decision.flagged
+    assert model.baseline(2, 17) == [2304] * 10 + [0] * 6
+
+    # Flag the muted group under revision 1
+    model = zero_shift_model(revision=1)
+    learn_rank_one(model, carrier=2, subband=17)
+    send(model, tag(2, 4, 17), [rank_one(8)] * 72)
+    events = send(model, tag(2, 4, 17), [rank_one(0)] * 72)
+    decision = decisions(events)[0]
+    assert not decision.quiet and decision.flagged
+    assert (decision.counter, decision.weight) == (4, 3)
+    assert masks(events) == [Mask(1 << 17, 2, 4)]
+
+
+def test_quiet_boundary():
+    model = zero_shift_model()
+    learn_rank_one(model, carrier=1, subband=30)
+
+    # Quiet at diagonal sums of 126, off-diagonal sums at +-126
+    # Off-diagonal sums stay within +-127 when every diagonal sum is below
+    # 128 (Cauchy-Schwarz), so a quiet group scales them to 0 or -1 only.
+    decision = decisions(send(model, tag(1, 6, 30), corner_vectors(63)))[0]
+    assert decision.quiet and not decision.flagged
+    assert decision.trace == 0 and decision.counter == 0
+    assert decision.distance == (4 * 2304 ** 2
+                                 + 2 * (2 * 2305 ** 2 + 4 * 2304 ** 2 + 2))
+    assert model.baseline(1, 30) == [2304] * 10 + [0] * 6
+
+    # Judge at diagonal sums of 128
+    decision = decisions(send(model, tag(1, 6, 30), corner_vectors(64)))[0]
+    assert not decision.quiet and decision.flagged
+    assert decision.trace == 4 and decision.counter == 2
+    assert decision.distance == (4 * 2303 ** 2
+                                 + 2 * (2 * 2305 ** 2 + 4 * 2304 ** 2 + 4))
+
+
+def test_quiet_group_on_unlearned_entry():
+    model = zero_shift_model()
+    events = send(model, tag(3, 0, 45), corner_vectors(63))
+    decision = decisions(events)[0]
+    assert decision.quiet and not decision.flagged
+    assert decision.baseline_trace == 0 and decision.distance == 2 * 4
+    assert (decision.counter, decision.weight) == (0, 8)
+    assert events[-1] == Mask(0, 3, 0)
+    assert model.baseline(3, 45) == [0] * 16
+
+    # Learn from the next group
+    decision = decisions(send(model, tag(3, 1, 45), [rank_one(64)] * 72))[0]
+    assert decision.baseline_trace == 0 and not decision.flagged
+    assert model.baseline(3, 45) == [2304] * 10 + [0] * 6
+
+    # Write S under revision 1, which leaves the entry unlearned
+    model = zero_shift_model(revision=1)
+    send(model, tag(3, 0, 45), corner_vectors(63))
+    assert model.baseline(3, 45) == CORNER_SCALED
+    decision = decisions(send(model, tag(3, 1, 45), [rank_one(64)] * 72))[0]
+    assert decision.baseline_trace == 0 and not decision.flagged
+
+
+def relearn_with_quiet_group(revision):
+    model = zero_shift_model(revision)
+    send(model, tag(1, 0, 9), [rank_one(64)] * 72, last=False)
+    send(model, tag(1, 0, 10), [rank_one(64)] * 72)
+    model.commit(Config(shift=[0] * 4, relearn=0b0010))
+
+    # Relearn subband 9 and mute subband 10
+    events = send(model, tag(1, 2, 9), [rank_one(48)] * 72, last=False)
+    events += send(model, tag(1, 2, 10), [rank_one(0)] * 72)
+    loud, quiet = decisions(events)
+    assert loud.relearning and quiet.relearning
+    assert not loud.flagged and not quiet.flagged
+    assert quiet.baseline_trace == 9216 and quiet.counter == 0
+    assert model.baseline(1, 9) == [1296] * 10 + [0] * 6
+    assert model.marks == [False] * 4
+    return model, quiet
+
+
+def test_quiet_relearning_burst():
+    model, quiet = relearn_with_quiet_group(REVISION)
+    assert quiet.quiet
+    assert model.baseline(1, 10) == [2304] * 10 + [0] * 6
+
+    # Judge a loud group against the old baseline, past 3 TB by energy
+    decision = decisions(send(model, tag(1, 3, 10), [rank_one(127)] * 72))[0]
+    assert not decision.relearning and decision.flagged
+    assert decision.baseline_trace == 9216 and decision.trace == 36288
+    assert model.baseline(1, 10) == [2304] * 10 + [0] * 6
+
+    # Learn the loud group under revision 1, since the quiet one wrote zeros
+    model, quiet = relearn_with_quiet_group(1)
+    assert not quiet.quiet
+    assert model.baseline(1, 10) == [0] * 16
+    decision = decisions(send(model, tag(1, 3, 10), [rank_one(127)] * 72))[0]
+    assert decision.baseline_trace == 0 and not decision.flagged
+
+
+def test_quiet_malformed_group():
+    model = zero_shift_model()
+    learn_rank_one(model, subband=5)
+
+    # Close 40 muted REs by a tag change
+    events = send(model, tag(0, 3, 5), [rank_one(0)] * 40, last=False)
+    events += send(model, tag(0, 3, 6), [rank_one(0)] * 36)
+    short, last = decisions(events)
+    assert not short.wellformed and not short.quiet and not short.flagged
+    assert short.weight == 0 and short.trace is None and short.counter is None
+    assert last.wellformed and last.quiet and last.weight == 8
+    assert events[-1] == Mask(1 << 5, 0, 3)
+    assert model.baseline(0, 5) == [2304] * 10 + [0] * 6
+    assert model.counter(0, 3, 5) == 0
+
+    # Reject a muted group of 72 at subband 46
+    events = send(model, tag(0, 3, 46), [rank_one(0)] * 72)
+    decision = decisions(events)[0]
+    assert not decision.wellformed and not decision.quiet
+    assert decision.weight == 0 and events[-1] == Mask(1 << 46, 0, 3)
+    assert model.counters == {"groups": 4, "flagged": 0, "framing": 2}
+
+
+def test_quiet_counts():
+    assert REVISION == 2 and ClidModel().revision == 2
+
+    # Count quiet groups as decided and not flagged, against three flags
+    # under revision 1
+    for revision, flagged in ((2, 1), (1, 3)):
+        model = zero_shift_model(revision)
+        learn_rank_one(model, subband=2)
+        send(model, tag(0, 1, 2), [rank_one(8)] * 72)
+        send(model, tag(0, 1, 2), [rank_one(0)] * 72)
+        send(model, tag(0, 1, 3), [rank_one(0)] * 72)
+        send(model, tag(0, 1, 2), corner_vectors(63))
+        send(model, tag(0, 1, 4), [rank_one(0)] * 50)
+        assert model.counters == {"groups": 6, "flagged": flagged,
+                                  "framing": 1}, revision
+
+
 def main():
     tests = [(name, function) for name, function in globals().items()
              if name.startswith("test_") and callable(function)]
diff --git a/rtl/clid_detect.sv b/rtl/clid_detect.sv
--- a/rtl/clid_detect.sv
+++ b/rtl/clid_detect.sv
@@ -427,10 +427,14 @@
   logic signed [25:0] energy_left;
   logic               dist_test;
   logic               energy_test;
+  logic               quiet;
   logic               write_enable;
 
   assign energy_left = {{4{trace[17]}}, trace, 4'd0};
 
+  // A quiet group (trace 0) is clean and leaves its baseline entry alone
+  assign quiet = trace == '0;
+
   assign dist_test = {distance, 8'd0} >= 45'(current_dist_product);
   assign energy_test = energy_left >= current_energy_product;
 
@@ -438,12 +442,12 @@
     if (rst)
       decision_flagged <= 1'b0;
     else if (stage_valid[DELAY - 2])
-      decision_flagged <= stage_wellformed[DELAY - 2] & phase[7] & ~learning
+      decision_flagged <= stage_wellformed[DELAY - 2] & phase[7] & ~quiet & ~learning
                           & (dist_test | energy_test);
   end
 
   // Queue the write-back of a clean group
-  assign write_enable = phase[7] & (learning | ~(dist_test | energy_test));
+  assign write_enable = phase[7] & ~quiet & (learning | ~(dist_test | energy_test));
 
   always_ff @(posedge gclk) begin
     if (rst)
diff --git a/rtl/clid_regs.sv b/rtl/clid_regs.sv
--- a/rtl/clid_regs.sv
+++ b/rtl/clid_regs.sv
@@ -52,7 +52,7 @@
   localparam logic [4:0] WORD_COUNT_DROPS = 5'h12;
   localparam logic [4:0] WORD_COUNT_DISCARDS = 5'h13;
 
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
   localparam logic [7:0] CMUL_COUNT = 8'(NUM_CMUL);
 
   logic         address_enable;
diff --git a/tb/clid_tb.sv b/tb/clid_tb.sv
--- a/tb/clid_tb.sv
+++ b/tb/clid_tb.sv
@@ -1770,11 +1770,13 @@
     rst_n = 1'b1;
 
     // Read the identity and pace
+    // Leave VERSION[7:0] to the runs that read VERSION, which expect the
+    // model's revision, so that the bench serves either revision.
     ahb_read(REG_ID, data);
     if (data !== ID_VALUE) fail($sformatf("ID reads %08h", data));
     ahb_read(REG_VERSION, data);
     num_cmul = int'(data[15:8]);
-    if (data[7:0] !== 8'd1 || data[31:16] !== 16'h0)
+    if ($isunknown(data[7:0]) || data[31:16] !== 16'h0)
       fail($sformatf("VERSION reads %08h", data));
     if (num_cmul < 5 || num_cmul > 10) begin
       fail($sformatf("NUM_CMUL %0d outside 5 to 10", num_cmul));
diff --git a/tests/gen_vectors.py b/tests/gen_vectors.py
--- a/tests/gen_vectors.py
+++ b/tests/gen_vectors.py
@@ -9,8 +9,8 @@
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, ROOT)
 
-from model.clid_model import (Config, ClidModel, Decision, Mask,  # noqa: E402
-                              weight_llr_beat)
+from model.clid_model import (REVISION, Config, ClidModel,  # noqa: E402
+                              Decision, Mask, weight_llr_beat)
 
 CASES = os.path.join(ROOT, "tests", "cases")
 GENERATED = "// generated by tests/gen_vectors.py, do not edit"
@@ -235,6 +235,7 @@
         self.commit_log = []
         self.foreign_tags = {LEADER_TAG}
         self.iq_tags = set()
+        self.replay_start = (0, 0, 0)
         self.notes = []
         self.quiet = True
 
@@ -1227,7 +1228,7 @@
                     (WEIGHT_TABLE, 0x01234688), (LEARN, 0x3)]
     for address, value in reset_values:
         run.read(address, value)
-    run.read(VERSION, 0x1, 0xFFFF00FF)
+    run.read(VERSION, REVISION, 0xFFFF00FF)
     for address in COUNTER_ADDRESSES:
         run.read(address, 0)
 
@@ -1250,7 +1251,7 @@
     for address in (ID, VERSION, STATUS) + COUNTER_ADDRESSES:
         run.op(OP_WRITE, address, 0xFFFFFFFF)
     run.read(ID, 0x434C4944)
-    run.read(VERSION, 0x1, 0xFFFF00FF)
+    run.read(VERSION, REVISION, 0xFFFF00FF)
     run.read(STATUS, 0x4)
     for address in COUNTER_ADDRESSES:
         run.read(address, 0)
@@ -1311,6 +1312,8 @@
     run.checkpoint()
     run.resume()
     run.burst(1, 2, SIX, llr=8)
+    quiet_groups(run, 6)
+    review_groups(run, 13)
     run.finish()
     return run
 
@@ -1955,6 +1958,322 @@
     print(f"detector: each tested field changes {min(report.values())} to "
           f"{max(report.values())} weights", flush=True)
 
+
+# Quiet groups
+ENDS = [0, 1, 2, 43, 44, 45]
+QUIET_SHIFT = 8
+
+# Draw faint noise within 6 sigma = 384, so that shift 8 quantizes it to
+# -1, 0 or +1 and no diagonal sum reaches 128.
+QUIET_KINDS = {"noise": {}, "loud": {"interferer": (BIG, 0)},
+               "muted": {"extreme": (0, 0)}, "faint": {"sigma": 64}}
+
+
+def corner_words(length, shift, edge=False):
+    """Return RE-vectors that quantize to x1 = -x0, x2 = conj(x0), x3 = -x2.
+
+    Each quantized sample is +-1 +-j, from raw values on the rounding tie
+    (+1) and one below the negative tie (-1). Sixty-three such RE-vectors
+    sum every diagonal to 126, the most a quiet group can hold, and the
+    off-diagonal sums to +-126. With edge set, one more RE-vector on
+    antenna 0 alone lifts its diagonal to 128, for a trace of 1.
+    """
+    plus = 1 << (shift - 1)
+    minus = -plus - 1
+
+    def word(pairs):
+        value = 0
+        for antenna, (i_value, q_value) in enumerate(pairs):
+            value |= ((i_value & 0xFFFF) | ((q_value & 0xFFFF) << 16)) << (
+                32 * antenna)
+        return value
+
+    corner = word([(plus, plus), (minus, minus), (plus, minus),
+                   (minus, plus)])
+    words = [corner] * min(63, length)
+    if edge:
+        words.append(word([(plus, plus), (0, 0), (0, 0), (0, 0)]))
+    assert len(words) <= length
+    return words + [0] * (length - len(words))
+
+
+def outcome_of(decision):
+    """Name a decision by one letter, as the quiet run lists them."""
+    if not decision.wellformed:
+        return "m"
+    if decision.quiet:
+        return "q"
+    if decision.flagged:
+        return "f"
+    if decision.baseline_trace == 0 or decision.relearning:
+        return "l"
+    return "c"
+
+
+def quiet_groups(run, first):
+    """Follow a run with quiet groups, from a core reset at a stop.
+
+    Phases are numbered from first. The source is reseeded (seed 13) so
+    that the random data here never depends on the run before it.
+    """
+    run.pause()
+    run.checkpoint()
+    run.phase(first, "core reset, revision, then carriers 0, 2 and 3 learned")
+    run.core_reset(8, [(STATUS, 0x0, 0x4)])
+    run.replay_start = (len(run.iq), len(run.commit_log), len(run.groups))
+    run.random = Random(13)
+    run.program({"SHIFT": 0x8888, "DIST_THRESHOLD": 0x00404040,
+                 "ENERGY_THRESHOLD": 0x00303030, "WEIGHT_TABLE": 0x01234578,
+                 "LEARN": 0x0})
+    run.commit()
+    run.read_config()
+    run.resume()
+    run.nomatch(1)
+    run.read(VERSION, REVISION, 0xFFFF00FF)
+
+    # Learning shift 0 makes a clean update copy S, so a quiet group that
+    # wrote its entry would leave it unlearned and the next loud group clean.
+    expected = []
+
+    def send(carrier, symbol, subband, kind, length=GROUP_LENGTH,
+             last=False, outcome="q"):
+        if kind in ("corner", "edge"):
+            options = {"data": corner_words(length, QUIET_SHIFT,
+                                            kind == "edge")}
+        else:
+            options = QUIET_KINDS[kind]
+        run.group(carrier, symbol, subband, length, last, 2, **options)
+        expected.append((run.groups[-1], outcome))
+
+    # Send one group for each subband of ENDS, noise unless kinds says else,
+    # and expect outcomes by letter: q quiet, f flagged, c clean after a
+    # judgement, l learned, m malformed
+    def burst(carrier, symbol, kinds, outcomes):
+        for position, subband in enumerate(ENDS):
+            final = position == len(ENDS) - 1
+            send(carrier, symbol, subband, kinds.get(subband, "noise"),
+                 LAST_LENGTH if final else GROUP_LENGTH, final,
+                 outcomes[position])
+
+    def relearn_carrier_2(number, note):
+        run.pause()
+        run.checkpoint()
+        run.phase(number, note)
+        run.write("LEARN", 0x400)
+        run.read(LEARN, 0x400)
+        run.commit()
+        run.resume()
+
+    for carrier in (0, 2, 3):
+        burst(carrier, 0, {}, "llllll")
+
+    run.phase(first + 1,
+              "quiet groups between flagged and clean ones, learned entries")
+    burst(0, 1, {0: "loud", 2: "loud", 45: "loud"}, "fcfccf")
+    burst(0, 1, {0: "muted", 1: "faint", 44: "loud", 45: "corner"}, "qqccfq")
+    burst(0, 1, {0: "faint", 1: "loud", 2: "corner", 45: "muted"}, "qfqccq")
+    burst(0, 1, {0: "loud", 1: "muted", 44: "faint", 45: "loud"}, "fqccqf")
+    burst(0, 1, {}, "cccccc")
+    stop_and_check(run)
+
+    run.phase(first + 2, "quiet malformed groups, then unlearned entries")
+    send(0, 3, 0, "muted", 40, outcome="m")
+    send(0, 3, 1, "muted")
+    send(0, 3, 46, "muted", outcome="m")
+    send(0, 3, 45, "muted", LAST_LENGTH, True)
+    burst(1, 0, {0: "muted", 2: "faint", 44: "corner", 45: "muted"},
+          "qlqlqq")
+    burst(0, 3, {}, "cccccc")
+    burst(1, 1, {0: "loud", 45: "loud"}, "lclcll")
+    burst(1, 2, {}, "fccccf")
+
+    relearn_carrier_2(first + 3,
+                      "a relearning burst of quiet groups only")
+    burst(2, 1, {0: "muted", 1: "faint", 2: "corner", 43: "faint",
+                 44: "muted", 45: "corner"}, "qqqqqq")
+    burst(2, 2, {0: "loud", 2: "loud", 45: "loud"}, "fcfccf")
+
+    relearn_carrier_2(first + 4, "quiet groups beside relearned ones")
+    burst(2, 3, {0: "muted", 1: "loud", 44: "loud", 45: "faint"}, "qllllq")
+    burst(2, 2, {}, "cfccfc")
+    run.pause()
+    run.checkpoint()
+
+    # Under revision 1 these quiet groups pass at d = 255 and copy S
+    run.phase(first + 5,
+              "quiet groups on learned entries with d = 255 on carrier 0")
+    run.write("DIST_THRESHOLD", 0x004040FF)
+    run.commit()
+    run.resume()
+    burst(0, 4, {0: "muted", 2: "corner", 45: "faint"}, "qcqccq")
+    burst(0, 4, {0: "loud", 2: "loud", 45: "loud"}, "fcfccf")
+    stop_and_check(run)
+
+    run.phase(first + 6,
+              "traces of 0 and 1 with both thresholds of carrier 3 at 0")
+    burst(3, 1, {0: "muted", 1: "edge", 2: "corner", 43: "faint",
+                 45: "corner"}, "qfqqfq")
+    burst(3, 1, {0: "edge", 1: "corner", 44: "muted"}, "fqffqf")
+
+    # Check every outcome that the bursts list
+    for group, outcome in expected:
+        assert group.decision is not None, (run.name, group.tag)
+        found = outcome_of(group.decision)
+        assert found == outcome, (run.name, hex(group.tag), found, outcome)
+
+
+def ramp_words(counts, ones):
+    """Return 72 RE-vectors whose quantized samples are 1 + j or 1.
+
+    Antenna k gets counts[k] samples of 1 + j and then ones[k] samples of
+    1 (at shift 8), so that its diagonal sum is 2 * counts[k] + ones[k].
+    """
+    words = []
+    for position in range(GROUP_LENGTH):
+        word = 0
+        for antenna in range(4):
+            if position < counts[antenna]:
+                pair = 256 | (256 << 16)
+            elif position < counts[antenna] + ones[antenna]:
+                pair = 256
+            else:
+                pair = 0
+            word |= pair << (32 * antenna)
+        words.append(word)
+    return words
+
+
+def corner_trace(length):
+    """Return RE-vectors at I = Q = -128 on every antenna, then zeros."""
+    word = 0
+    for antenna in range(4):
+        word |= (0x8000 | (0x8000 << 16)) << (32 * antenna)
+    return [word] * length + [0] * (GROUP_LENGTH - length)
+
+
+def review_groups(run, first):
+    """Send quiet groups with learning shift 0, wide traces, zero
+    thresholds and short malformed neighbours.
+
+    Every group here is listed with its expected letter and weight, and the
+    revision 1 replay prints those whose weight changes.
+    """
+    run.review = []
+    loud = {"interferer": (BIG, 0)}
+    zero = {"data": [0]}
+
+    def send(label, carrier, symbol, subband, options, outcome, weight,
+             length=GROUP_LENGTH, last=False):
+        run.group(carrier, symbol, subband, length, last, 2, **options)
+        group = run.groups[-1]
+        run.review.append((label, group, outcome, weight))
+
+    # Send one burst of 72 RE-vector groups, ending at tlast on the last one
+    def burst(label, carrier, symbol, groups):
+        for position, (subband, options, outcome, weight) in enumerate(
+                groups):
+            send(label, carrier, symbol, subband, options, outcome, weight,
+                 last=position == len(groups) - 1)
+
+    run.pause()
+    run.checkpoint()
+    run.phase(first, "review settings, entries learned")
+    run.program({"SHIFT": 0x8888, "DIST_THRESHOLD": 0x40002040,
+                 "ENERGY_THRESHOLD": 0x00303030, "WEIGHT_TABLE": 0x01234688,
+                 "LEARN": 0x0})
+    run.commit()
+    run.read_config()
+    run.resume()
+    burst("learn", 0, 8, [(subband, {}, "l", 8)
+                          for subband in (10, 20, 21, 22, 23)])
+    burst("learn", 1, 8, [(subband, {}, "l", 8)
+                          for subband in (10, 11, 12, 13)])
+    burst("learn", 2, 8, [(10, {}, "l", 8)])
+    burst("learn", 3, 8, [(10, {}, "l", 8)])
+    stop_and_check(run)
+
+    # With learning shift 0, a quiet group written back like a clean one
+    # would clear the entry, and the loud group would then learn at weight 8.
+    run.phase(first + 1, "learning shift 0, quiet group, then interference")
+    before = run.model.counters
+    burst("shift 0", 0, 9, [(10, zero, "q", 8)])
+    stop_and_check(run)
+    after = run.model.counters
+    assert after["groups"] == before["groups"] + 1, (before, after)
+    assert after["flagged"] == before["flagged"], (before, after)
+    burst("shift 0", 0, 10, [(10, loud, "f", 6)])
+
+    # A trace of 65,536 would read 0 in 16 bits
+    run.phase(first + 2, "traces of 65,536 and 73,728, then 127 and 128")
+    burst("width", 1, 9, [
+        (10, {"data": corner_trace(64)}, "f", 6),
+        (11, {"data": corner_trace(72)}, "f", 6),
+        (12, {"data": ramp_words([55] * 4, [17] * 4)}, "q", 8),
+        (13, {"data": ramp_words([56, 55, 55, 55], [16, 17, 17, 17])},
+         "f", 6)])
+    traces = [group.decision.trace for _, group, _, _ in run.review[-4:]]
+    assert traces == [65536, 73728, 0, 1], traces
+
+    run.phase(first + 3, "quiet groups with d = 0 on carrier 2, e = 0 on 3")
+    burst("zero threshold", 2, 9, [(10, zero, "q", 8)])
+    burst("zero threshold", 3, 9, [(10, zero, "q", 8)])
+    burst("zero threshold", 2, 10, [(10, {}, "f", 6)])
+    burst("zero threshold", 3, 10, [(10, {}, "f", 6)])
+
+    # Put single loud RE-vectors of other tags right after and right before
+    # quiet groups.
+    run.phase(first + 4, "quiet groups next to malformed groups of one RE")
+    short = {"extreme": (-32768, -32768)}
+    for subband, options, outcome, weight, length in (
+            (20, zero, "q", 8, GROUP_LENGTH), (30, short, "m", 0, 1),
+            (31, short, "m", 0, 1), (21, zero, "q", 8, GROUP_LENGTH),
+            (32, short, "m", 0, 1), (22, zero, "q", 8, GROUP_LENGTH),
+            (33, short, "m", 0, 1), (23, zero, "q", 8, GROUP_LENGTH)):
+        send("malformed", 0, 11, subband, options, outcome, weight, length,
+             last=subband == 23)
+    burst("malformed", 0, 12, [(subband, {}, "c", 8)
+                               for subband in (20, 21, 22, 23)])
+
+    for label, group, outcome, weight in run.review:
+        found = outcome_of(group.decision)
+        assert (found, group.decision.weight) == (outcome, weight), (
+            label, hex(group.tag), found, group.decision.weight, outcome,
+            weight)
+
+
+def revision_contrast(run):
+    """Replay a run under revision 1 from its core reset and compare."""
+    iq_start, commit_start, group_start = run.replay_start
+    model = ClidModel(revision=1)
+    commits = run.commit_log[commit_start:]
+    decided = [group for group in run.groups[group_start:]
+               if group.decision is not None]
+    old_weights = {}
+    ordinal = 0
+    for index in range(iq_start, len(run.iq)):
+        data, tag, last, *_ = run.iq[index]
+        while commits and commits[0][0] <= index:
+            model.commit(commits.pop(0)[1])
+        for event in model.re_vector(data, tag, last):
+            if isinstance(event, Decision):
+                old_weights[decided[ordinal].ordinal] = event.weight
+                ordinal += 1
+    assert ordinal == len(decided), (run.name, ordinal, len(decided))
+    changed = sum(old_weights[group.ordinal] != group.decision.weight
+                  for group in decided)
+    quiet_count = sum(group.decision.quiet for group in decided)
+    assert changed > 0, (run.name, "revision 1 gives the same weights")
+    print(f"{run.name}: {quiet_count} quiet groups, {changed} of "
+          f"{len(decided)} weights differ under revision 1", flush=True)
+
+    # Print the listed groups whose weight differs
+    for label, group, _, weight in getattr(run, "review", []):
+        old = old_weights[group.ordinal]
+        if old != weight:
+            print(f"{run.name}: {label} tag {group.tag:03x} weight {weight}, "
+                  f"revision 1 {old}", flush=True)
+
+
 RUNS = [sustained, idle, resets, crossings, config, stalls, no_llr, gaps,
         relearn, harqsync, framing, detector]
 
@@ -1968,6 +2287,8 @@
         run.write_files()
         if run.name == "detector":
             check_sensitivity(run)
+        if run.name == "config":
+            revision_contrast(run)
         print(f"{run.name}: {len(run.iq)} RE-vectors, {len(run.beats)} LLR "
               f"beats, {len(run.groups)} groups, {len(run.masks)} masks, "
               f"{len(run.checkpoints)} snapshots, {len(run.ops)} operations",
