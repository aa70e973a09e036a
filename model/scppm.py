from dataclasses import dataclass, field

import numpy as np

PAYLOAD_BITS = 2486
CRC_BITS = 32
DECIDED_BITS = 2520
SYNDROME_BITS = PAYLOAD_BITS + CRC_BITS
CODED_BITS = 5040
SYMBOLS = 1680
SLOTS = 8
LANES = 10
WORDS = 504
SUB_WINDOW = 30
COUNT_MAX = 15

CRC_POLYNOMIAL = 0x04C11DB7
CRC_INITIAL = 0xFFFFFFFF                    # CRC-32/MPEG-2
RULED_OUT = -256
WRAP_LIMIT = 2048
EXTRINSIC_MAX = 31

BEAT_BITS = 32
BEATS_PER_CODEWORD = 79
TAG_SYMBOL = 0
TAG_TABLE = 1
TAG_SPILL = 2
TAG_LIMIT = 3

RESET_TABLE = tuple(range(16))
RESET_SPILL = 0
RESET_LIMIT = 8
RESET_FIXED = False
LIMIT_FIXED_BIT = 3                         # release 1.1
ITERATIONS_SHIFT = 24                       # release 1.5: bits 27:24 of the last beat


# CRC

def crc32(bits):
    """CRC-32/MPEG-2: polynomial 0x04C11DB7, register preset to all ones,
    no reflection, no final XOR. The all-zero word is not a codeword."""
    register = CRC_INITIAL
    for bit in bits:
        feedback = ((register >> 31) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFFFFFF
        if feedback:
            register ^= CRC_POLYNOMIAL
    return register


def crc_bits(value):
    return [(value >> (CRC_BITS - 1 - k)) & 1 for k in range(CRC_BITS)]


def syndrome(decided):
    return crc32(decided[:SYNDROME_BITS])


# ENCODER

def outer_encode(u):
    v = np.zeros(2 * len(u), dtype=np.int64)
    previous = 0
    before_previous = 0
    for t, bit in enumerate(u):
        v[2 * t] = bit ^ before_previous
        v[2 * t + 1] = bit ^ previous ^ before_previous
        before_previous = previous
        previous = bit
    return v


def word_permutation():
    return [(31 * q + 84 * q * q) % WORDS for q in range(WORDS)]


def stepped_permutation():
    words = []
    address = 0
    step = 115
    for _ in range(WORDS):
        words.append(address)
        address = (address + step) % WORDS
        step = (step + 168) % WORDS
    return words


# lane l of word j holds inner offset j + 9 * LANE_MAP[j][l]
LANE_MAP = (
    (7, 2, 5, 1, 9, 0, 4, 8, 6, 3),
    (3, 6, 9, 2, 8, 1, 4, 0, 5, 7),
    (1, 4, 7, 8, 9, 2, 3, 6, 5, 0),
    (1, 4, 3, 6, 7, 5, 0, 2, 8, 9),
    (2, 5, 0, 7, 8, 1, 6, 9, 3, 4),
    (9, 1, 2, 6, 3, 0, 7, 4, 8, 5),
    (0, 2, 5, 4, 3, 9, 8, 6, 1, 7),
    (6, 3, 0, 8, 2, 5, 9, 4, 1, 7),
    (5, 4, 1, 2, 3, 9, 0, 7, 8, 6),
)


def interleaver_map(permutation=None, lane_map=LANE_MAP):
    if permutation is None:
        permutation = word_permutation()
    lane_of_row = np.argsort(np.asarray(lane_map), axis=1)
    i = np.arange(CODED_BITS)
    sub_window = i // 90
    word = i % 9
    row = (i % 90) // 9
    return LANES * np.asarray(permutation)[9 * sub_window + word] + lane_of_row[word, row]


INTERLEAVER = interleaver_map()


def interleave(outer_values):
    return np.asarray(outer_values)[INTERLEAVER]


def deinterleave(inner_values):
    outer_values = np.empty(CODED_BITS, dtype=np.int64)
    outer_values[INTERLEAVER] = inner_values
    return outer_values


def accumulate_and_map(x):
    a = np.bitwise_xor.accumulate(np.asarray(x, dtype=np.int64))
    triples = a.reshape(SYMBOLS, 3)
    return 4 * triples[:, 0] + 2 * triples[:, 1] + triples[:, 2]


def codeword_bits(payload, crc_error=0):
    payload = [int(bit) for bit in payload]
    assert len(payload) == PAYLOAD_BITS
    check = crc32(payload) ^ crc_error
    return np.array(payload + crc_bits(check) + [0, 0], dtype=np.int64)


def encode(payload, crc_error=0):
    u = codeword_bits(payload, crc_error)
    return accumulate_and_map(interleave(outer_encode(u)))


# CODE DISTANCE

SINGLE_ERROR = np.array([0, 1, 3, 4, 5])    # coded bits 2t + k changed by input bit t


def inner_positions(interleaver=None):
    if interleaver is None:
        interleaver = INTERLEAVER
    positions = np.empty(CODED_BITS, dtype=np.int64)
    positions[interleaver] = np.arange(CODED_BITS)
    return positions


def symbol_distances(steps, interleaver=None):
    # rows of input error positions, all below the tail bits
    steps = np.asarray(steps, dtype=np.int64)
    coded = (2 * steps[:, :, None] + SINGLE_ERROR).reshape(len(steps), -1)
    flips = inner_positions(interleaver)[coded]

    # an odd count leaves the accumulator changed up to the last symbol
    if flips.shape[1] % 2:
        flips = np.concatenate([flips, np.full((len(flips), 1), CODED_BITS)], axis=1)
    flips = np.sort(flips, axis=1)

    # accumulator bits differ on [flips[2k], flips[2k+1]), repeated flips cancel
    start = flips[:, 0::2]
    stop = flips[:, 1::2]
    first = start // 3
    last = (stop - 1) // 3
    present = stop > start
    span = np.where(present, last - first + 1, 0)
    reached = np.maximum.accumulate(np.where(present, last, -1), axis=1)
    reached = np.concatenate([np.full((len(flips), 1), -1), reached[:, :-1]], axis=1)
    shared = present & (reached == first)
    return span.sum(axis=1) - shared.sum(axis=1)


def weight_two_spectrum(interleaver=None, chunk=500000):
    first, second = np.triu_indices(SYNDROME_BITS, 1)
    distances = np.empty(len(first), dtype=np.int64)
    for start in range(0, len(first), chunk):
        steps = np.stack([first[start:start + chunk], second[start:start + chunk]], axis=1)
        distances[start:start + chunk] = symbol_distances(steps, interleaver)
    lowest = int(distances.min())
    return lowest, int(np.sum(distances == lowest))


# CHANNEL

def channel(slots, signal, background, spill_fraction, seed):
    generator = np.random.RandomState(seed)
    mean = np.full(SYMBOLS * SLOTS, float(background))
    pulse = np.arange(SYMBOLS) * SLOTS + np.asarray(slots)
    mean[pulse] += signal * (1.0 - spill_fraction)

    # slot 7 spills into slot 0 of the next symbol, past the end it is lost
    spill = pulse + 1
    spill = spill[spill < SYMBOLS * SLOTS]
    mean[spill] += signal * spill_fraction

    counts = generator.poisson(mean)
    return np.minimum(counts, COUNT_MAX).reshape(SYMBOLS, SLOTS)


def map_counts(counts, table):
    return np.asarray(table, dtype=np.int64)[np.asarray(counts)]


# DECODER ARITHMETIC

class WrapError(Exception):
    pass


def checked_max(candidates, axis=-1):
    high = candidates.max(axis=axis)
    low = candidates.min(axis=axis)
    if np.any(high - low >= WRAP_LIMIT):
        raise WrapError("metric comparison spans %d" % int((high - low).max()))
    return high


def checked_difference(first, second):
    difference = first - second
    if np.any(np.abs(difference) >= WRAP_LIMIT):
        raise WrapError("metric difference reaches %d" % int(np.abs(difference).max()))
    return difference


def saturate(values):
    return np.clip(values, -EXTRINSIC_MAX, EXTRINSIC_MAX)


def stored_form(metrics):
    return checked_difference(metrics, metrics[..., :1])


@dataclass
class Trellis:
    states: int
    branch_from: np.ndarray         # per branch
    branch_to: np.ndarray
    edge_from: np.ndarray           # per (from, to) pair that has a branch
    edge_to: np.ndarray
    start: np.ndarray               # forward metrics at step 0
    end: np.ndarray                 # backward metrics after the last step

    def __post_init__(self):
        self.predecessor_edge = np.array(
            [np.flatnonzero(self.edge_to == state) for state in range(self.states)])
        self.predecessor_state = self.edge_from[self.predecessor_edge]
        self.successor_edge = np.array(
            [np.flatnonzero(self.edge_from == state) for state in range(self.states)])
        self.successor_state = self.edge_to[self.successor_edge]


# INNER TRELLIS

INNER_ACCUMULATOR = np.array([0, 1, 1])     # S0, S1, S2
INNER_SPILL = np.array([0, 0, 1])


def inner_next_state(slot):
    if slot == 7:
        return 2
    return slot & 1


def inner_branch_bits():
    bits = np.zeros((3, 3, SLOTS), dtype=np.int64)
    for state in range(3):
        for slot in range(SLOTS):
            b0 = (slot >> 2) & 1
            b1 = (slot >> 1) & 1
            b2 = slot & 1
            bits[0, state, slot] = INNER_ACCUMULATOR[state] ^ b0
            bits[1, state, slot] = b0 ^ b1
            bits[2, state, slot] = b1 ^ b2
    return bits.reshape(3, 3 * SLOTS)


INNER_BITS = inner_branch_bits()            # [k, branch], branch = 8 * from + slot

INNER_TRELLIS = Trellis(
    states=3,
    branch_from=np.repeat(np.arange(3), SLOTS),
    branch_to=np.tile([inner_next_state(slot) for slot in range(SLOTS)], 3),
    edge_from=np.repeat(np.arange(3), 3),
    edge_to=np.tile(np.arange(3), 3),
    start=np.array([0, RULED_OUT, RULED_OUT]),
    end=np.zeros(3, dtype=np.int64),
)


def channel_metrics(lam, spill):
    lam = np.asarray(lam, dtype=np.int64)
    scaled = np.zeros((len(lam), SLOTS + 1), dtype=np.int64)
    scaled[:, :SLOTS] = (spill * lam) >> 3
    metric = np.empty((len(lam), 2, SLOTS), dtype=np.int64)
    metric[:, 0, :] = lam + scaled[:, 1:]
    metric[:, 1, :] = metric[:, 0, :] + scaled[:, :1]
    return metric                           # [symbol, sp, slot]


def inner_branch_metrics(lam, spill, apriori):
    channel_part = channel_metrics(lam, spill)[:, INNER_SPILL, :].reshape(-1, 3 * SLOTS)
    apriori = np.asarray(apriori, dtype=np.int64).reshape(-1, 3)
    apriori_part = apriori @ (1 - INNER_BITS)
    return channel_part + apriori_part       # [symbol, branch]


def inner_edge_metrics(branch_metrics):
    edges = np.empty((len(branch_metrics), 9), dtype=np.int64)
    for edge in range(9):
        parallel = ((INNER_TRELLIS.branch_from == INNER_TRELLIS.edge_from[edge])
                    & (INNER_TRELLIS.branch_to == INNER_TRELLIS.edge_to[edge]))
        edges[:, edge] = checked_max(branch_metrics[:, parallel], axis=1)
    return edges


# OUTER TRELLIS

def outer_branch_table():
    branch_from = np.repeat(np.arange(4), 2)
    inputs = np.tile([0, 1], 4)
    previous = branch_from >> 1
    before_previous = branch_from & 1
    c0 = inputs ^ before_previous
    c1 = inputs ^ previous ^ before_previous
    branch_to = 2 * inputs + previous
    return branch_from, branch_to, inputs, np.stack([c0, c1])


OUTER_FROM, OUTER_TO, OUTER_INPUT, OUTER_BITS = outer_branch_table()

OUTER_TRELLIS = Trellis(
    states=4,
    branch_from=OUTER_FROM,
    branch_to=OUTER_TO,
    edge_from=OUTER_FROM,
    edge_to=OUTER_TO,
    start=np.array([0, RULED_OUT, RULED_OUT, RULED_OUT]),
    end=np.array([0, RULED_OUT, RULED_OUT, RULED_OUT]),
)


def outer_branch_metrics(apriori):
    apriori = np.asarray(apriori, dtype=np.int64).reshape(-1, 2)
    return apriori @ (1 - OUTER_BITS)        # [step, branch]


# WINDOWS AND BOUNDARIES

@dataclass
class Layout:
    steps: int
    windows: int

    def __post_init__(self):
        if self.windows < 1 or self.steps % self.windows:
            raise ValueError("%d windows do not divide %d steps" % (self.windows, self.steps))
        self.window_length = self.steps // self.windows
        self.window_starts = np.arange(self.windows) * self.window_length
        starts = []
        ends = []
        for window_start in self.window_starts:
            window_end = window_start + self.window_length
            for start in range(window_start, window_end, SUB_WINDOW):
                starts.append(start)
                ends.append(min(start + SUB_WINDOW, window_end))
        self.sub_window_starts = np.array(starts)
        self.sub_window_ends = np.array(ends)


@dataclass
class Boundaries:
    forward: dict = None                    # point -> stored differences
    backward: dict = None


def window_start_metrics(trellis, layout, boundaries):
    metrics = np.zeros((layout.windows, trellis.states), dtype=np.int64)
    metrics[0] = trellis.start
    if boundaries.forward is not None:
        for window in range(1, layout.windows):
            metrics[window] = boundaries.forward[layout.window_starts[window]]
    return metrics


def sub_window_end_metrics(trellis, layout, boundaries):
    metrics = np.zeros((len(layout.sub_window_ends), trellis.states), dtype=np.int64)
    for index, end in enumerate(layout.sub_window_ends):
        if end == layout.steps:
            metrics[index] = trellis.end
        elif boundaries.backward is not None:
            metrics[index] = boundaries.backward[end]
    return metrics


def forward_recursion(trellis, layout, edge_metrics, start_metrics):
    forward = np.empty((layout.steps, trellis.states), dtype=np.int64)
    metrics = start_metrics
    for offset in range(layout.window_length):
        steps = layout.window_starts + offset
        forward[steps] = metrics
        candidates = (metrics[:, trellis.predecessor_state]
                      + edge_metrics[steps][:, trellis.predecessor_edge])
        metrics = checked_max(candidates, axis=2)
    return forward, metrics


def backward_recursion(trellis, layout, edge_metrics, end_metrics):
    backward = np.empty((layout.steps, trellis.states), dtype=np.int64)
    metrics = end_metrics.copy()
    lengths = layout.sub_window_ends - layout.sub_window_starts
    for offset in range(lengths.max()):
        active = offset < lengths
        steps = layout.sub_window_ends[active] - 1 - offset
        backward[steps] = metrics[active]
        candidates = (edge_metrics[steps][:, trellis.successor_edge]
                      + metrics[active][:, trellis.successor_state])
        metrics[active] = checked_max(candidates, axis=2)
    return backward, metrics


def store_boundaries(layout, boundaries, window_end_metrics, sub_window_start_metrics):
    boundaries.forward = {}
    for window in range(1, layout.windows):
        point = layout.window_starts[window]
        boundaries.forward[point] = stored_form(window_end_metrics[window - 1])
    boundaries.backward = {}
    for index, start in enumerate(layout.sub_window_starts):
        if start > 0:
            boundaries.backward[start] = stored_form(sub_window_start_metrics[index])


def branch_totals(trellis, layout, boundaries, branch_metrics, edge_metrics):
    forward, window_ends = forward_recursion(
        trellis, layout, edge_metrics, window_start_metrics(trellis, layout, boundaries))
    backward, sub_window_starts = backward_recursion(
        trellis, layout, edge_metrics, sub_window_end_metrics(trellis, layout, boundaries))
    store_boundaries(layout, boundaries, window_ends, sub_window_starts)
    return (forward[:, trellis.branch_from] + branch_metrics
            + backward[:, trellis.branch_to])


def bit_metric_difference(totals, bit_of_branch):
    zero = checked_max(totals[:, bit_of_branch == 0], axis=1)
    one = checked_max(totals[:, bit_of_branch == 1], axis=1)
    return checked_difference(zero, one)


# SISOS

def inner_siso(lam, spill, apriori, boundaries, windows):
    layout = Layout(SYMBOLS, windows)
    branch_metrics = inner_branch_metrics(lam, spill, apriori)
    edge_metrics = inner_edge_metrics(branch_metrics)
    totals = branch_totals(INNER_TRELLIS, layout, boundaries, branch_metrics, edge_metrics)
    apriori = np.asarray(apriori, dtype=np.int64).reshape(-1, 3)
    extrinsic = np.empty((SYMBOLS, 3), dtype=np.int64)
    for k in range(3):
        difference = bit_metric_difference(totals, INNER_BITS[k])
        extrinsic[:, k] = saturate(difference - apriori[:, k])
    return extrinsic.reshape(-1)


def outer_siso(apriori, boundaries, windows):
    layout = Layout(DECIDED_BITS, windows)
    branch_metrics = outer_branch_metrics(apriori)
    totals = branch_totals(OUTER_TRELLIS, layout, boundaries, branch_metrics, branch_metrics)
    apriori = np.asarray(apriori, dtype=np.int64).reshape(-1, 2)
    extrinsic = np.empty((DECIDED_BITS, 2), dtype=np.int64)
    for k in range(2):
        difference = bit_metric_difference(totals, OUTER_BITS[k])
        extrinsic[:, k] = saturate(difference - apriori[:, k])
    decided = (bit_metric_difference(totals, OUTER_INPUT) < 0).astype(np.int64)
    return extrinsic.reshape(-1), decided


# ITERATIONS

@dataclass
class IterationRecord:
    inner_extrinsic: np.ndarray             # inner bit order
    outer_extrinsic: np.ndarray             # outer bit order
    decided: np.ndarray
    syndrome: int


@dataclass
class DecodeResult:
    decided: np.ndarray
    crc_pass: bool
    iterations: int
    spill: int
    limit: int
    fixed: bool = False
    history: list = field(default_factory=list)


def decode(lam, spill, limit, windows=2, fixed=False):
    if not 1 <= limit <= 8:
        raise ValueError("iteration limit %d outside 1..8" % limit)
    inner_boundaries = Boundaries()
    outer_boundaries = Boundaries()
    inner_apriori = np.zeros(CODED_BITS, dtype=np.int64)
    history = []

    for iteration in range(1, limit + 1):
        inner_extrinsic = inner_siso(lam, spill, inner_apriori, inner_boundaries, windows)
        outer_extrinsic, decided = outer_siso(
            deinterleave(inner_extrinsic), outer_boundaries, windows)
        inner_apriori = interleave(outer_extrinsic)
        check = syndrome(decided)
        history.append(IterationRecord(inner_extrinsic, outer_extrinsic, decided, check))
        if check == 0 and not fixed:
            break

    return DecodeResult(decided=decided, crc_pass=(check == 0), iterations=iteration,
                        spill=spill, limit=limit, fixed=fixed, history=history)


# TIMING
# Cycles of clk_dec with out_ready held high. An iteration is one inner and
# one outer half-iteration of the schedule. out_last is taken at the first
# rising edge of clk_out at or after the time given here.

ITERATION_CYCLES = {1: 1740 + 2561, 2: 900 + 1301, 3: 700 + 894}
DECODE_HANDOVER = 3
OUT_LAST_LATENCY = {1: 334, 2: 334, 3: 346}   # measured in simulation, less the iterations


def decode_cycles(iterations, windows=2):
    return iterations * ITERATION_CYCLES[windows]


def idle_latency(iterations, windows=2):
    # From the clk_in edge that takes the last symbol, which must find the
    # beat FIFO empty. A symbol queued behind others reaches its buffer later.
    return OUT_LAST_LATENCY[windows] + decode_cycles(iterations, windows)


def queued_spacing(iterations, windows=2):
    # from the previous codeword's time, when this one waited for the decoder
    return DECODE_HANDOVER + decode_cycles(iterations, windows)


# BEATS

def symbol_beat(counts):
    data = 0
    for slot, count in enumerate(counts):
        data |= int(count) << (4 * slot)
    return (TAG_SYMBOL, data)


def symbol_beats(counts):
    return [symbol_beat(row) for row in counts]


def table_beats(table, ignored=0):
    beats = []
    for quarter in range(4):
        data = quarter | (ignored & 0xFF0000FC)
        for entry in range(4):
            data |= int(table[4 * quarter + entry]) << (8 + 4 * entry)
        beats.append((TAG_TABLE, data))
    return beats


def spill_beat(spill, ignored=0):
    return (TAG_SPILL, (spill & 7) | (ignored & ~7 & 0xFFFFFFFF))


def limit_beat(limit, ignored=0, fixed=False):
    data = ((limit - 1) & 7) | (int(fixed) << LIMIT_FIXED_BIT)
    return (TAG_LIMIT, data | (ignored & ~0xF & 0xFFFFFFFF))


def egress_beats(decided, crc_pass, iterations):
    beats = []
    for index in range(BEATS_PER_CODEWORD):
        data = 0
        for bit in range(BEAT_BITS):
            position = BEAT_BITS * index + bit
            if position < DECIDED_BITS:
                data |= int(decided[position]) << bit
        last = index == BEATS_PER_CODEWORD - 1
        if last:
            data |= iterations << ITERATIONS_SHIFT
        beats.append((data, int(last), int(crc_pass)))
    return beats


def run_stream(beats, windows=2):
    table = list(RESET_TABLE)
    spill = RESET_SPILL
    limit = RESET_LIMIT
    fixed = RESET_FIXED
    symbols = []
    results = []
    output = []

    for tag, data in beats:
        if tag == TAG_SYMBOL:
            counts = [(data >> (4 * slot)) & 0xF for slot in range(SLOTS)]
            symbols.append([table[count] for count in counts])
            if len(symbols) == SYMBOLS:
                result = decode(np.array(symbols), spill, limit, windows, fixed)
                results.append(result)
                output.extend(egress_beats(result.decided, result.crc_pass, result.iterations))
                symbols = []
        elif tag == TAG_TABLE:
            quarter = data & 3
            for entry in range(4):
                table[4 * quarter + entry] = (data >> (8 + 4 * entry)) & 0xF
        elif tag == TAG_SPILL:
            spill = data & 7
        elif tag == TAG_LIMIT:
            limit = (data & 7) + 1
            fixed = bool((data >> LIMIT_FIXED_BIT) & 1)
        else:
            raise ValueError("beat tag %r" % tag)

    return output, results


def output_beats(beats, windows=2):
    return run_stream(beats, windows)[0]


# CASE FILES

SENTINEL = "fffffffff"


def write_beats(path, beats):
    with open(path, "w") as handle:
        for tag, data in beats:
            handle.write("%09x\n" % ((tag << 32) | data))
        handle.write(SENTINEL + "\n")


def timing_word(result, windows=2):
    return ((result.iterations << 32) | (idle_latency(result.iterations, windows) << 16)
            | queued_spacing(result.iterations, windows))


def write_timing(path, results, windows=2):
    with open(path, "w") as handle:
        for result in results:
            handle.write("%09x\n" % timing_word(result, windows))
        handle.write(SENTINEL + "\n")


def write_expect(path, beats):
    with open(path, "w") as handle:
        for data, last, crc_pass in beats:
            handle.write("%09x\n" % ((crc_pass << 33) | (last << 32) | data))
        handle.write(SENTINEL + "\n")


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line == SENTINEL:
                return values
            if line:
                values.append(int(line, 16))
    raise ValueError("%s has no end line" % path)


def read_beats(path):
    return [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(path)]


def read_timing(path):
    return [(value >> 32, (value >> 16) & 0xFFFF, value & 0xFFFF) for value in read_hex(path)]


def read_expect(path):
    return [(value & 0xFFFFFFFF, (value >> 32) & 1, (value >> 33) & 1)
            for value in read_hex(path)]
