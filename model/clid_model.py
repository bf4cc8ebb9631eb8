# CLID reference model

from dataclasses import dataclass, field

CARRIERS = 4
SYMBOLS = 14
SUBBANDS = 46
GROUP_LENGTH = 72
LAST_GROUP_LENGTH = 36
ELEMENTS = 16
COUNTER_LIMIT = 65535
WEIGHT_UNITY = 8
LANES = 32

# Pair antennas for e4 to e9 and e10 to e15
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat8(value):
    return max(-128, min(127, value))


def quantize(x16, shift):
    x = signed(x16, 16)
    if shift == 0:
        return sat8(x)
    return sat8((x + (1 << (shift - 1))) >> shift)


def weight_llr_beat(weight, llr256, harq256):
    result = 0
    for lane in range(LANES):
        y = signed(llr256 >> (8 * lane), 8)
        h = signed(harq256 >> (8 * lane), 8)
        z = sat8((y * weight + 4) >> 3)
        r = sat8(h + z)
        result |= (r & 0xFF) << (8 * lane)
    return result


def field_list(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def pack_list(values, width):
    mask = (1 << width) - 1
    word = 0
    for index, value in enumerate(values):
        word |= (value & mask) << (width * index)
    return word


@dataclass
class Config:
    shift: list = field(default_factory=lambda: [8] * CARRIERS)
    dist_threshold: list = field(default_factory=lambda: [64] * CARRIERS)
    energy_threshold: list = field(default_factory=lambda: [48] * CARRIERS)
    weights: list = field(default_factory=lambda: [8, 8, 6, 4, 3, 2, 1, 0])
    learn_shift: int = 3
    relearn: int = 0

    @classmethod
    def from_registers(cls, shift_reg, dist_reg, energy_reg, weight_reg,
                       learn_reg):
        return cls(
            shift=field_list(shift_reg, 4, CARRIERS),
            dist_threshold=field_list(dist_reg, 8, CARRIERS),
            energy_threshold=field_list(energy_reg, 8, CARRIERS),
            weights=[min(WEIGHT_UNITY, value)
                     for value in field_list(weight_reg, 4, 8)],
            learn_shift=learn_reg & 0x7,
            relearn=(learn_reg >> 8) & 0xF,
        )

    def registers(self):
        return {
            "SHIFT": pack_list(self.shift, 4),
            "DIST_THRESHOLD": pack_list(self.dist_threshold, 8),
            "ENERGY_THRESHOLD": pack_list(self.energy_threshold, 8),
            "WEIGHT_TABLE": pack_list(self.weights, 4),
            "LEARN": (self.learn_shift & 0x7) | ((self.relearn & 0xF) << 8),
        }

    def stored(self):
        words = self.registers()
        return Config.from_registers(
            words["SHIFT"], words["DIST_THRESHOLD"],
            words["ENERGY_THRESHOLD"], words["WEIGHT_TABLE"], words["LEARN"])


@dataclass
class Decision:
    tag: int
    carrier: int
    symbol: int
    subband: int
    wellformed: bool
    flagged: bool
    weight: int
    trace: int | None
    baseline_trace: int | None
    distance: int | None
    counter: int | None
    length: int = 0
    relearning: bool = False


@dataclass
class Mask:
    data: int
    carrier: int
    symbol: int


def split_tag(tag):
    return (tag >> 10) & 0x3, (tag >> 6) & 0xF, tag & 0x3F


class Group:
    def __init__(self, tag, config, relearning):
        self.tag = tag
        self.carrier, self.symbol, self.subband = split_tag(tag)
        self.config = config
        self.relearning = relearning
        self.length = 0
        self.sums = [0] * ELEMENTS

    def add(self, tdata):
        shift = self.config.shift[self.carrier]
        i = []
        q = []
        for antenna in range(4):
            i.append(quantize(tdata >> (32 * antenna), shift))
            q.append(quantize(tdata >> (32 * antenna + 16), shift))

        # Accumulate e0 to e15
        for a in range(4):
            self.sums[a] += i[a] * i[a] + q[a] * q[a]
        for index, (a, b) in enumerate(PAIRS):
            self.sums[4 + index] += i[a] * i[b] + q[a] * q[b]
            self.sums[10 + index] += q[a] * i[b] - i[a] * q[b]
        self.length += 1


class ClidModel:
    def __init__(self, stale_repeats=True):
        # A later group of one entry in the same burst reads the entry as it
        # stood before the burst's earlier write-backs when stale_repeats is
        # set, as the memory access order describes.
        self.stale_repeats = stale_repeats
        self.reset_core()

    # Clear as after a core reset
    def reset_core(self):
        self.config = Config().stored()
        self.marks = [False] * CARRIERS
        self.baselines = [[0] * ELEMENTS for _ in range(CARRIERS * SUBBANDS)]
        self.counter_memory = [0] * (CARRIERS * SYMBOLS * SUBBANDS)
        self.group = None
        self.burst_pending = True
        self.burst_relearning = False
        self.burst_reads = {}
        self.mask = 0
        self.counts = {"groups": 0, "flagged": 0, "framing": 0}

    def commit(self, config):
        self.config = config.stored()
        for carrier in range(CARRIERS):
            if (config.relearn >> carrier) & 1:
                self.marks[carrier] = True

    @property
    def counters(self):
        return dict(self.counts)

    def baseline(self, carrier, subband):
        return list(self.baselines[carrier * SUBBANDS + subband])

    def counter(self, carrier, symbol, subband):
        return self.counter_memory[(carrier * SYMBOLS + symbol) * SUBBANDS
                                   + subband]

    def count(self, name):
        self.counts[name] = min(COUNTER_LIMIT, self.counts[name] + 1)

    def re_vector(self, tdata, tuser, tlast):
        events = []
        tdata &= (1 << 128) - 1
        tuser &= 0xFFF

        # Close on a tag change
        if self.group is not None and self.group.tag != tuser:
            events.append(self.decide(self.group, closed_by_last=False))
            self.group = None

        # Start a burst
        if self.burst_pending:
            carrier = tuser >> 10
            self.burst_relearning = self.marks[carrier]
            self.marks[carrier] = False
            self.burst_reads = {}
            self.burst_pending = False

        # Start a group
        if self.group is None:
            self.group = Group(tuser, self.config, self.burst_relearning)

        self.group.add(tdata)

        # Close on length or last
        if self.group.length == GROUP_LENGTH or tlast:
            events.append(self.decide(self.group, closed_by_last=tlast))
            if tlast:
                events.append(Mask(self.mask, self.group.carrier,
                                   self.group.symbol))
                self.mask = 0
                self.burst_pending = True
            self.group = None
        return events

    def read_baseline(self, entry):
        if self.stale_repeats and entry in self.burst_reads:
            return list(self.burst_reads[entry])
        return list(self.baselines[entry])

    def write_baseline(self, entry, values):
        if entry not in self.burst_reads:
            self.burst_reads[entry] = list(self.baselines[entry])
        self.baselines[entry] = list(values)

    def decide(self, group, closed_by_last):
        config = group.config
        length_ok = (group.length == GROUP_LENGTH
                     or (closed_by_last and group.length == LAST_GROUP_LENGTH))
        wellformed = (length_ok and group.symbol < SYMBOLS
                      and group.subband < SUBBANDS)
        self.count("groups")

        # Weight malformed groups 0
        if not wellformed:
            self.count("framing")
            self.mask |= 1 << group.subband
            return Decision(group.tag, group.carrier, group.symbol,
                            group.subband, False, False, 0, None, None, None,
                            None, group.length, group.relearning)

        # Compare with the baseline
        entry = group.carrier * SUBBANDS + group.subband
        base = self.read_baseline(entry)
        scaled = [value >> 7 for value in group.sums]
        distance = 0
        for k in range(ELEMENTS):
            square = (scaled[k] - base[k]) ** 2
            distance += square if k < 4 else 2 * square
        trace = sum(scaled[:4])
        baseline_trace = sum(base[:4])
        dist_threshold = config.dist_threshold[group.carrier]
        energy_threshold = config.energy_threshold[group.carrier]
        learning = baseline_trace == 0 or group.relearning
        flagged = not learning and (
            256 * distance >= dist_threshold * baseline_trace ** 2
            or 16 * trace >= energy_threshold * baseline_trace)

        # Update the baseline
        if learning:
            self.write_baseline(entry, scaled)
        elif not flagged:
            shift = config.learn_shift
            self.write_baseline(entry, [b + ((s - b) >> shift)
                                        for s, b in zip(scaled, base)])

        # Step the counter
        index = ((group.carrier * SYMBOLS + group.symbol) * SUBBANDS
                 + group.subband)
        if flagged:
            level = min(7, self.counter_memory[index] + 2)
            self.count("flagged")
        else:
            level = max(0, self.counter_memory[index] - 1)
        self.counter_memory[index] = level
        weight = config.weights[level]

        if weight < WEIGHT_UNITY:
            self.mask |= 1 << group.subband
        return Decision(group.tag, group.carrier, group.symbol, group.subband,
                        True, flagged, weight, trace, baseline_trace,
                        distance, level, group.length, group.relearning)
