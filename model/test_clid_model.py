#!/usr/bin/env python3
# CLID model self-test

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.clid_model import (Config, ClidModel, Decision, Mask, quantize,
                              weight_llr_beat)


def tag(carrier, symbol, subband):
    return (carrier << 10) | (symbol << 6) | subband


def pack(antennas):
    word = 0
    for index, (i, q) in enumerate(antennas):
        word |= (i & 0xFFFF) << (32 * index)
        word |= (q & 0xFFFF) << (32 * index + 16)
    return word


def rank_one(value):
    return pack([(value, 0)] * 4)


def send(model, tuser, vectors, last=True):
    events = []
    for index, tdata in enumerate(vectors):
        tlast = last and index == len(vectors) - 1
        events += model.re_vector(tdata, tuser, tlast)
    return events


def decisions(events):
    return [event for event in events if isinstance(event, Decision)]


def masks(events):
    return [event for event in events if isinstance(event, Mask)]


def zero_shift_model():
    model = ClidModel()
    model.commit(Config(shift=[0] * 4))
    return model


def learn_rank_one(model, carrier=0, subband=0, value=64):
    events = send(model, tag(carrier, 0, subband), [rank_one(value)] * 72)
    decision = decisions(events)[0]
    assert not decision.flagged and decision.baseline_trace == 0
    return decision


def test_quantize():
    # Saturate at shift 0
    assert quantize(5, 0) == 5
    assert quantize(127, 0) == 127
    assert quantize(128, 0) == 127
    assert quantize(-128, 0) == -128
    assert quantize(-129, 0) == -128
    assert quantize(0x7FFF, 0) == 127
    assert quantize(0x8000, 0) == -128
    assert quantize(0xFFFB, 0) == -5

    # Round halves up at shift 1
    assert quantize(1, 1) == 1
    assert quantize(-1, 1) == 0
    assert quantize(3, 1) == 2
    assert quantize(-3, 1) == -1
    assert quantize(254, 1) == 127
    assert quantize(255, 1) == 127
    assert quantize(-256, 1) == -128
    assert quantize(-258, 1) == -128

    # Round at shift 8
    assert quantize(127, 8) == 0
    assert quantize(128, 8) == 1
    assert quantize(-128, 8) == 0
    assert quantize(-129, 8) == -1
    assert quantize(384, 8) == 2
    assert quantize(32639, 8) == 127
    assert quantize(32767, 8) == 127
    assert quantize(-32768, 8) == -128
    assert quantize(-32640, 8) == -127

    # Round at shift 15
    assert quantize(16383, 15) == 0
    assert quantize(16384, 15) == 1
    assert quantize(32767, 15) == 1
    assert quantize(-16384, 15) == 0
    assert quantize(-16385, 15) == -1
    assert quantize(-32768, 15) == -1


def test_covariance_by_hand():
    # Quantize each RE at shift 2 to eight times (3,4) (1,-2) (0,5) (-6,0),
    # so 72 REs sum to exactly 36 * 128 times each product of one RE.
    per_re = [25, 5, 25, 36,
              -5, 20, -18, -10, -6, 0,
              10, -15, -24, -5, 12, -30]
    model = ClidModel()
    model.commit(Config(shift=[8, 2, 8, 8]))
    tdata = pack([(96, 128), (32, -64), (0, 160), (-192, 0)])
    events = send(model, tag(1, 3, 7), [tdata] * 72, last=False)
    assert len(events) == 1
    decision = events[0]
    assert decision.wellformed and not decision.flagged
    assert decision.trace == 36 * 91
    assert decision.baseline_trace == 0 and decision.counter == 0
    assert decision.weight == 8
    assert model.baseline(1, 7) == [36 * value for value in per_re]

    # Floor the scaling on the unscaled vector
    tdata = pack([(12, 16), (4, -8), (0, 20), (-24, 0)])
    send(model, tag(1, 3, 8), [tdata] * 72, last=False)
    assert model.baseline(1, 8) == [(72 * value) // 128 for value in per_re]
    assert model.baseline(1, 8)[:5] == [14, 2, 14, 20, -3]


def test_unlearned_group_learns():
    model = zero_shift_model()
    decision = learn_rank_one(model, carrier=2, subband=9)
    assert decision.trace == 9216 and decision.counter == 0
    assert decision.distance == 16 * 2304 ** 2
    assert model.baseline(2, 9) == [2304] * 10 + [0] * 6
    assert model.baseline(2, 8) == [0] * 16


def test_clean_group_updates_by_shift():
    model = zero_shift_model()
    learn_rank_one(model)

    # Step by floor(-279 / 8) at learning shift 3
    decision = decisions(send(model, tag(0, 0, 0), [rank_one(60)] * 72))[0]
    assert not decision.flagged
    assert decision.distance == 16 * 279 ** 2
    assert decision.trace == 8100 and decision.baseline_trace == 9216
    assert model.baseline(0, 0) == [2269] * 10 + [0] * 6

    # Take S at learning shift 0
    model.commit(Config(shift=[0] * 4, learn_shift=0))
    send(model, tag(0, 0, 0), [rank_one(68)] * 72)
    assert model.baseline(0, 0) == [2601] * 10 + [0] * 6

    # Step by floor(332 / 128) at learning shift 7
    model.commit(Config(shift=[0] * 4, learn_shift=7))
    send(model, tag(0, 0, 0), [rank_one(72)] * 72)
    assert model.baseline(0, 0) == [2603] * 10 + [0] * 6


def test_flag_by_distance():
    model = zero_shift_model()
    learn_rank_one(model)

    # Rotate one active antenna, giving S_aa = 324
    vectors = [pack([(48 if a == n % 4 else 0, 0) for a in range(4)])
               for n in range(72)]
    decision = decisions(send(model, tag(0, 0, 0), vectors))[0]
    assert decision.distance == 4 * 1980 ** 2 + 12 * 2304 ** 2
    assert decision.trace == 1296
    assert decision.flagged and decision.counter == 2 and decision.weight == 6
    assert model.baseline(0, 0) == [2304] * 10 + [0] * 6

    # Flag exactly at 256 D = d TB^2 with d = 49
    model = ClidModel()
    model.commit(Config(shift=[0] * 4, dist_threshold=[49] * 4))
    learn_rank_one(model)
    decision = decisions(send(model, tag(0, 0, 0), [rank_one(48)] * 72))[0]
    assert decision.distance == 16 * 1008 ** 2
    assert 256 * decision.distance == 49 * 9216 ** 2
    assert decision.flagged

    # Pass just below with d = 50
    model = ClidModel()
    model.commit(Config(shift=[0] * 4, dist_threshold=[50] * 4))
    learn_rank_one(model)
    decision = decisions(send(model, tag(0, 0, 0), [rank_one(48)] * 72))[0]
    assert not decision.flagged
    assert model.baseline(0, 0)[0] == 2304 + (-1008 >> 3)


def test_flag_by_energy():
    # Flag by energy alone, since 16 T = 186624 reaches 20 TB = 184320
    # while 256 D stays far below 64 TB^2.
    model = ClidModel()
    model.commit(Config(shift=[0] * 4, energy_threshold=[20] * 4))
    learn_rank_one(model)
    decision = decisions(send(model, tag(0, 5, 0), [rank_one(72)] * 72))[0]
    assert decision.trace == 11664
    assert 256 * decision.distance < 64 * 9216 ** 2
    assert decision.flagged and decision.counter == 2

    # Pass with e = 21
    model = ClidModel()
    model.commit(Config(shift=[0] * 4, energy_threshold=[21] * 4))
    learn_rank_one(model)
    decision = decisions(send(model, tag(0, 5, 0), [rank_one(72)] * 72))[0]
    assert not decision.flagged and decision.counter == 0


def test_hysteresis_walk():
    model = zero_shift_model()
    learn_rank_one(model, subband=4)
    flagged = [rank_one(0)] * 72
    clean = [rank_one(64)] * 72

    # Flag five groups, then pass eight
    walk = []
    for vectors in [flagged] * 5 + [clean] * 8:
        decision = decisions(send(model, tag(0, 2, 4), vectors))[0]
        walk.append((decision.counter, decision.weight))
    assert walk == [(2, 6), (4, 3), (6, 1), (7, 0), (7, 0),
                    (6, 1), (5, 2), (4, 3), (3, 4), (2, 6), (1, 8), (0, 8),
                    (0, 8)]
    assert model.counter(0, 2, 4) == 0
    assert model.counter(0, 0, 4) == 0
    assert model.counters == {"groups": 14, "flagged": 5, "framing": 0}

    # Follow a programmed table
    model.commit(Config(shift=[0] * 4, weights=[7, 6, 5, 4, 3, 2, 1, 9]))
    decision = decisions(send(model, tag(0, 2, 4), clean))[0]
    assert (decision.counter, decision.weight) == (0, 7)
    for expected in [(2, 5), (4, 3), (6, 1), (7, 8)]:
        decision = decisions(send(model, tag(0, 2, 4), flagged))[0]
        assert (decision.counter, decision.weight) == expected


def test_framing():
    model = zero_shift_model()
    vector = rank_one(64)

    # Close short on a tag change
    assert send(model, tag(0, 1, 2), [vector] * 10, last=False) == []
    events = model.re_vector(vector, tag(0, 1, 3), False)
    assert len(events) == 1
    short = events[0]
    assert short.tag == tag(0, 1, 2) and short.length == 10
    assert not short.wellformed and short.weight == 0 and short.counter is None
    assert model.baseline(0, 2) == [0] * 16
    assert model.counters == {"groups": 1, "flagged": 0, "framing": 1}

    # Accept 36 at tlast
    events = send(model, tag(0, 1, 3), [vector] * 35)
    assert [type(event) for event in events] == [Decision, Mask]
    assert events[0].wellformed and events[0].length == 36
    assert model.baseline(0, 3) == [1152] * 10 + [0] * 6
    assert events[1] == Mask(1 << 2, 0, 1)

    # Reject 36 closed by a tag change
    send(model, tag(0, 1, 4), [vector] * 36, last=False)
    short = decisions(send(model, tag(0, 1, 5), [vector] * 72, last=False))
    assert [d.subband for d in short] == [4, 5]
    assert not short[0].wellformed and short[1].wellformed

    # Reject a length other than 36 at tlast
    events = send(model, tag(0, 1, 6), [vector] * 50)
    assert not events[0].wellformed and events[0].length == 50

    # Split 144 REs of one tag into two groups
    events = send(model, tag(1, 0, 0), [vector] * 144, last=False)
    assert [d.length for d in decisions(events)] == [72, 72]
    assert all(d.wellformed for d in decisions(events))

    # Reject subband 46 and symbol 14
    bad_subband = decisions(send(model, tag(1, 0, 46), [vector] * 72))[0]
    bad_symbol = decisions(send(model, tag(1, 14, 1), [vector] * 72))[0]
    assert not bad_subband.wellformed and not bad_symbol.wellformed
    assert model.baseline(1, 1) == [0] * 16

    # Accept subband 45 and symbol 13
    good = decisions(send(model, tag(1, 13, 45), [vector] * 72))[0]
    assert good.wellformed
    assert model.counters == {"groups": 10, "flagged": 0, "framing": 5}


def test_mask():
    model = zero_shift_model()
    learn_rank_one(model, carrier=3, subband=5)

    # Merge a clean, a malformed and a flagged group
    events = send(model, tag(3, 7, 0), [rank_one(64)] * 72, last=False)
    events += send(model, tag(3, 7, 3), [rank_one(64)] * 20, last=False)
    events += send(model, tag(3, 7, 5), [rank_one(0)] * 72, last=False)
    events += send(model, tag(2, 9, 40), [rank_one(64)] * 36)
    assert [type(event) for event in events] == [Decision] * 4 + [Mask]
    assert [d.weight for d in decisions(events)] == [8, 0, 6, 8]
    assert events[-1] == Mask((1 << 3) | (1 << 5), 2, 9)

    # Start the next mask empty
    events = send(model, tag(3, 7, 1), [rank_one(64)] * 72)
    assert events[-1] == Mask(0, 3, 7)

    # Set bit 63 for a malformed subband
    events = send(model, tag(0, 0, 63), [rank_one(64)] * 72)
    assert events[-1] == Mask(1 << 63, 0, 0)


def lanes(values):
    return sum((value & 0xFF) << (8 * lane)
               for lane, value in enumerate(values))


def unpack_lanes(word):
    values = []
    for lane in range(32):
        value = (word >> (8 * lane)) & 0xFF
        values.append(value - 256 if value & 0x80 else value)
    return values


def test_llr_lanes():
    # Pass through at w = 8 and saturate
    llr = lanes([-128, 127, 0, -1] + [5] * 28)
    harq = lanes([-128, 127, 0, 100] + [-3] * 28)
    result = unpack_lanes(weight_llr_beat(8, llr, harq))
    assert result == [-128, 127, 0, 99] + [2] * 28

    # Keep the old LLR at w = 0
    result = unpack_lanes(weight_llr_beat(0, llr, harq))
    assert result == [-128, 127, 0, 100] + [-3] * 28

    # Round (y w + 4) >> 3 toward minus infinity
    cases = [(-1, 4, 0), (-3, 4, -1), (-5, 3, -2), (5, 3, 2), (-4, 1, 0),
             (-5, 1, -1), (-12, 1, -1), (-13, 6, -10), (-128, 1, -16),
             (-128, 6, -96), (127, 6, 95), (100, 6, 75)]
    llr = lanes([y for y, _, _ in cases] * 2 + [0] * 8)
    for weight in sorted({w for _, w, _ in cases}):
        result = unpack_lanes(weight_llr_beat(weight, llr, 0))
        for lane, (y, w, z) in enumerate(cases):
            if w == weight:
                assert result[lane] == z, (y, w, result[lane])
                assert result[lane + len(cases)] == z

    # Saturate the sum
    result = unpack_lanes(weight_llr_beat(6, lanes([100] * 32),
                                          lanes([100] * 32)))
    assert result == [127] * 32
    result = unpack_lanes(weight_llr_beat(4, lanes([-128] * 32),
                                          lanes([-100] * 32)))
    assert result == [-128] * 32


def test_worked_example_and_relearn():
    model = zero_shift_model()

    # Learn a rank-1 interferer as the baseline
    decision = learn_rank_one(model, carrier=1, subband=10)
    assert decision.trace == 9216
    assert model.baseline(1, 10) == [2304] * 10 + [0] * 6

    # Flag a clean group against it
    vectors = [pack([(48 if a == n % 4 else 0, 0) for a in range(4)])
               for n in range(72)]
    decision = decisions(send(model, tag(1, 1, 10), vectors))[0]
    assert decision.flagged and decision.baseline_trace == 9216

    # Mark carrier 1 and run a burst of carrier 0 first
    model.commit(Config(shift=[0] * 4, relearn=0b0010))
    decision = decisions(send(model, tag(0, 1, 10), vectors))[0]
    assert not decision.relearning
    assert model.baseline(1, 10) == [2304] * 10 + [0] * 6

    # Relearn in the next burst of carrier 1
    events = send(model, tag(1, 2, 9), vectors, last=False)
    events += send(model, tag(1, 2, 10), vectors)
    relearned = decisions(events)
    assert all(d.relearning and not d.flagged for d in relearned)
    assert relearned[1].baseline_trace == 9216
    assert model.baseline(1, 10) == [324] * 4 + [0] * 12

    # Stay clean afterwards with the mark cleared
    decision = decisions(send(model, tag(1, 3, 10), vectors))[0]
    assert not decision.relearning and not decision.flagged
    assert decision.distance == 0 and decision.trace == 1296
    assert decision.baseline_trace == 1296


def test_commit_timing():
    model = ClidModel()
    vector = rank_one(16384)

    # Keep the open group on its snapshot
    send(model, tag(0, 0, 0), [vector] * 10, last=False)
    model.commit(Config(shift=[0] * 4))
    send(model, tag(0, 0, 0), [vector] * 62, last=False)
    assert model.baseline(0, 0) == [2304] * 10 + [0] * 6

    # Apply at the next group, where 16384 saturates to 127
    send(model, tag(0, 0, 1), [vector] * 72)
    assert model.baseline(0, 1) == [9072] * 10 + [0] * 6

    # Leave a burst in progress alone
    send(model, tag(0, 1, 1), [rank_one(0)] * 10, last=False)
    model.commit(Config(shift=[0] * 4, relearn=0b0001))
    decision = decisions(send(model, tag(0, 1, 1), [rank_one(0)] * 62))[0]
    assert decision.flagged and not decision.relearning

    # Relearn from the next burst start
    decision = decisions(send(model, tag(0, 2, 1), [rank_one(0)] * 72))[0]
    assert decision.relearning and not decision.flagged
    assert model.baseline(0, 1) == [0] * 16


def test_repeated_tag_reads_stale_entry():
    model = zero_shift_model()
    vectors = [rank_one(64)] * 72 + [rank_one(60)] * 72
    events = send(model, tag(0, 0, 0), vectors)
    first, second = decisions(events)
    assert first.baseline_trace == 0 and second.baseline_trace == 0
    assert model.baseline(0, 0) == [2025] * 10 + [0] * 6

    # Read the written entry in the next burst
    decision = decisions(send(model, tag(0, 0, 0), [rank_one(60)] * 72))[0]
    assert decision.baseline_trace == 4 * 2025 and decision.distance == 0


def test_registers():
    words = Config().registers()
    assert words == {"SHIFT": 0x00008888, "DIST_THRESHOLD": 0x40404040,
                     "ENERGY_THRESHOLD": 0x30303030,
                     "WEIGHT_TABLE": 0x01234688, "LEARN": 0x00000003}
    assert Config.from_registers(*words.values()) == Config()

    config = Config.from_registers(0x0000F120, 0x01FF8000, 0x00000010,
                                   0xF9876543, 0xFFFFF5FF)
    assert config.shift == [0, 2, 1, 15]
    assert config.dist_threshold == [0, 128, 255, 1]
    assert config.energy_threshold == [16, 0, 0, 0]
    assert config.weights == [3, 4, 5, 6, 7, 8, 8, 8]
    assert config.learn_shift == 7 and config.relearn == 0b0101
    assert config.registers()["WEIGHT_TABLE"] == 0x88876543


def test_reset_core():
    model = zero_shift_model()
    learn_rank_one(model)
    send(model, tag(0, 0, 0), [rank_one(0)] * 72)
    send(model, tag(0, 0, 1), [rank_one(0)] * 20, last=False)
    model.commit(Config(shift=[0] * 4, relearn=0b1111))
    model.reset_core()
    assert model.baseline(0, 0) == [0] * 16 and model.counter(0, 0, 0) == 0
    assert model.counters == {"groups": 0, "flagged": 0, "framing": 0}

    # Drop the open group and return to shift 8
    events = send(model, tag(0, 0, 1), [rank_one(16384)] * 72)
    assert len(decisions(events)) == 1 and decisions(events)[0].length == 72
    assert not decisions(events)[0].relearning
    assert model.baseline(0, 1) == [2304] * 10 + [0] * 6
    assert events[-1] == Mask(0, 0, 0)


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    for name, function in tests:
        print(f"{name} ...", flush=True)
        function()
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
