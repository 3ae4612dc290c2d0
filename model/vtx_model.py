#!/usr/bin/env python3
import math
import sys
from dataclasses import dataclass, field

# WORD KINDS
KIND_RESERVED = 0
KIND_HEADER = 1
KIND_CLUSTER = 2
KIND_CONFIG = 3

# CONFIGURATION REGISTERS
Z_MIN = 0
Z_MAX = 1
VERTEX_TOLERANCE = 2
TIME_TOLERANCE = 3
CLUSTER_THRESHOLD = 4
EVENT_THRESHOLD = 5

REGISTER_WIDTH = {
    Z_MIN: 16,
    Z_MAX: 16,
    VERTEX_TOLERANCE: 16,
    TIME_TOLERANCE: 8,
    CLUSTER_THRESHOLD: 14,
    EVENT_THRESHOLD: 18,
}

REGISTER_RESET = {
    Z_MIN: 9000,
    Z_MAX: 18000,
    VERTEX_TOLERANCE: 300,
    TIME_TOLERANCE: 6,
    CLUSTER_THRESHOLD: 250,
    EVENT_THRESHOLD: 5000,
}

# ARITHMETIC CONSTANTS
SCALE = 49719
PION_MASS = 134.9768
MAX_SHIFT = 11
RESULT_SATURATED = 0xFFFE
RESULT_NO_VERTEX = 0xFFFF
LARGEST_DISTANCE = 0xFFFD

# EVENT LIMITS
MAX_CLUSTERS = 16
PAIRINGS = ((0, 5), (1, 4), (2, 3))
NO_PAIRING = 3

# STEP OPERATIONS
OP_SEND = 0x0
OP_IDLE = 0x1
OP_RESET = 0x2
OP_DRAIN = 0x3
OP_ALMOST_FULL_RULE = 0x4
OP_END = 0xF

WORD_MASK = (1 << 64) - 1


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    if value >> (width - 1):
        return value - (1 << width)
    return value


# CLUSTERS AND WORDS

@dataclass(frozen=True)
class Cluster:
    energy: int
    x: int
    y: int
    time: int


def cluster_from_field(value):
    return Cluster(
        energy=bits(value, 45, 32),
        x=signed(bits(value, 31, 20), 12),
        y=signed(bits(value, 19, 8), 12),
        time=bits(value, 7, 0),
    )


def cluster_field(cluster):
    assert 0 <= cluster.energy < (1 << 14)
    assert -2048 <= cluster.x <= 2047 and -2048 <= cluster.y <= 2047
    assert 0 <= cluster.time < 256
    return (cluster.energy << 32) | ((cluster.x & 0xFFF) << 20) | ((cluster.y & 0xFFF) << 8) | cluster.time


def header_word(event, count):
    assert 0 <= event < (1 << 16) and 0 <= count < 32
    return (KIND_HEADER << 62) | (count << 16) | event


def cluster_word(cluster):
    return (KIND_CLUSTER << 62) | cluster_field(cluster)


def config_word(address, value):
    assert 0 <= address < 8 and 0 <= value < (1 << 18)
    return (KIND_CONFIG << 62) | (address << 48) | value


def word_kind(word):
    return bits(word, 63, 62)


# PAIR ARITHMETIC

def separation_squared(a, b):
    dx = a.x - b.x
    dy = a.y - b.y
    assert -4096 <= dx < 4096 and -4096 <= dy < 4096
    d2 = dx * dx + dy * dy
    assert d2 < (1 << 26)
    return d2


def energy_product(a, b):
    product = a.energy * b.energy
    assert product < (1 << 28)
    return product


def normalize(product):
    for shift in range(MAX_SHIFT + 1):
        mantissa = product >> (2 * shift)
        if mantissa < (1 << 32):
            return shift, mantissa
    raise ValueError("product wider than 54 bits")


def floor_sqrt(mantissa):
    root = math.isqrt(mantissa)
    assert root < (1 << 16)
    return root


def scale_distance(root, shift):
    product = root * SCALE
    assert product < (1 << 32)
    return (product + (1 << (23 - shift))) >> (24 - shift)


def saturate(distance):
    if distance > LARGEST_DISTANCE:
        return RESULT_SATURATED
    return distance


def time_difference(t1, t2):
    u = (t1 - t2) % 256
    return min(u, 256 - u)


@dataclass(frozen=True)
class PairTrace:
    d2: int
    energy: int
    product: int
    shift: int
    mantissa: int
    root: int
    distance: int
    result: int


def trace_pair(a, b):
    d2 = separation_squared(a, b)
    energy = energy_product(a, b)
    product = d2 * energy
    assert product < (1 << 54)
    shift, mantissa = normalize(product)
    root = floor_sqrt(mantissa)
    distance = scale_distance(root, shift)
    return PairTrace(d2, energy, product, shift, mantissa, root, distance, saturate(distance))


def pair_result(a, b, time_tolerance):
    if time_difference(a.time, b.time) > time_tolerance:
        return RESULT_NO_VERTEX
    return trace_pair(a, b).result


def result_slot(i, j):
    assert 0 <= i < j
    return j * (j - 1) // 2 + i


def event_results(clusters, time_tolerance):
    results = []
    for j in range(1, len(clusters)):
        for i in range(j):
            assert result_slot(i, j) == len(results)
            results.append(pair_result(clusters[i], clusters[j], time_tolerance))
    return results


# COMBINER

def in_window(result, registers):
    return result < RESULT_SATURATED and registers[Z_MIN] <= result <= registers[Z_MAX]


def results_match(first, second, registers):
    if first >= RESULT_SATURATED or second >= RESULT_SATURATED:
        return False
    return abs(first - second) <= registers[VERTEX_TOLERANCE]


@dataclass
class Decision:
    event: int
    count: int
    in_window_count: int = 0
    vertex: int = RESULT_NO_VERTEX
    window_pass: int = 0
    pairing_pass: int = 0
    pairing: int = NO_PAIRING
    energy_pass: int = 0
    truncated: int = 0
    overflow: int = 0
    orphan: int = 0
    match_count: int = 0
    results: list = field(default_factory=list, repr=False)

    # The lost field (bits 11:7) stays zero, because the model has no store
    # that can run out of slots.
    def word(self):
        return (
            (self.event << 48)
            | (self.count << 43)
            | (self.in_window_count << 36)
            | (self.vertex << 20)
            | (self.window_pass << 19)
            | (self.pairing_pass << 18)
            | (self.pairing << 16)
            | (self.energy_pass << 15)
            | (self.truncated << 14)
            | (self.overflow << 13)
            | (self.orphan << 12)
            | (self.match_count << 5)
        )


def window_check(decision, results, registers):
    decision.vertex = results[0]
    decision.window_pass = int(in_window(results[0], registers))


def pairing_check(decision, results, registers):
    matched = [results_match(results[slot_a], results[slot_b], registers) for slot_a, slot_b in PAIRINGS]
    decision.match_count = sum(matched)
    if decision.match_count:
        pairing = matched.index(True)
        first, second = (results[slot] for slot in PAIRINGS[pairing])
        decision.pairing = pairing
        decision.pairing_pass = 1
        decision.vertex = (first + second) // 2


def combine(event, registers):
    results = event_results(event.clusters, registers[TIME_TOLERANCE])
    decision = Decision(
        event=event.number,
        count=len(event.clusters),
        in_window_count=sum(in_window(result, registers) for result in results),
        energy_pass=int(event.energy_sum >= registers[EVENT_THRESHOLD]),
        truncated=int(event.truncated),
        overflow=int(event.overflow),
        orphan=int(event.orphan),
        results=results,
    )

    if decision.count == 2:
        window_check(decision, results, registers)
    elif decision.count == 4:
        pairing_check(decision, results, registers)
    return decision


# EVENT ASSEMBLY

@dataclass
class OpenEvent:
    number: int
    announced: int
    orphan: bool
    received: int = 0
    clusters: list = field(default_factory=list)
    energy_sum: int = 0
    truncated: bool = False

    @property
    def overflow(self):
        return self.announced > MAX_CLUSTERS


class VertexModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.registers = dict(REGISTER_RESET)
        self.event = None
        self.orphan_pending = False

    def push(self, word):
        decisions = []
        kind = word_kind(word)
        if kind == KIND_HEADER:
            self.close_truncated(decisions)
            self.open_event(word, decisions)
        elif kind == KIND_CLUSTER:
            self.take_cluster(word, decisions)
        elif kind == KIND_CONFIG and bits(word, 50, 48) in REGISTER_WIDTH:
            self.close_truncated(decisions)
            self.write_register(bits(word, 50, 48), bits(word, 17, 0))
        return decisions

    def open_event(self, word, decisions):
        self.event = OpenEvent(number=bits(word, 15, 0), announced=bits(word, 20, 16), orphan=self.orphan_pending)
        self.orphan_pending = False
        if self.event.announced == 0:
            self.close_event(decisions)

    def take_cluster(self, word, decisions):
        if self.event is None:
            self.orphan_pending = True
            return

        cluster = cluster_from_field(bits(word, 45, 0))
        self.event.received += 1
        if cluster.energy >= self.registers[CLUSTER_THRESHOLD] and len(self.event.clusters) < MAX_CLUSTERS:
            self.event.clusters.append(cluster)
            self.event.energy_sum += cluster.energy
        if self.event.received == self.event.announced:
            self.close_event(decisions)

    def close_truncated(self, decisions):
        if self.event is not None:
            self.event.truncated = True
            self.close_event(decisions)

    def close_event(self, decisions):
        assert self.event.energy_sum < (1 << 18)
        decisions.append(combine(self.event, self.registers))
        self.event = None

    def write_register(self, address, value):
        if address in REGISTER_WIDTH:
            self.registers[address] = value & ((1 << REGISTER_WIDTH[address]) - 1)


# STEP FILES

def read_steps(path):
    steps = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            value = int(text, 16)
            steps.append((value >> 64, value & WORD_MASK))
    return steps


def run_decisions(steps):
    model = VertexModel()
    decisions = []
    for op, data in steps:
        if op == OP_SEND:
            decisions += model.push(data)
        elif op == OP_RESET:
            model.reset()
        elif op == OP_END:
            break
        elif op not in (OP_IDLE, OP_DRAIN, OP_ALMOST_FULL_RULE):
            raise ValueError(f"unknown step operation {op:X}")
    return decisions


def run_steps(steps):
    return [decision.word() for decision in run_decisions(steps)]


def main(arguments):
    if len(arguments) != 1:
        print("usage: vtx_model.py CASE.in.hex", file=sys.stderr)
        return 2
    for word in run_steps(read_steps(arguments[0])):
        print(f"{word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
