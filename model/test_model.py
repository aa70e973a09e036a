#!/usr/bin/env python3
import glob
import os
import sys
import traceback

import numpy as np

import scppm as model
from make_cases import SEAM_FROM_LAST_SUB_WINDOW, patched_siso

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ["clean", "noisy", "workload", "config", "limit1", "reset_pre", "reset_post", "hard",
              "fixed", "fixed_reset_pre", "fixed_reset_post", "order", "dark", "seam"]
TIMED_CASES = ["fixed", "fixed_reset_pre", "fixed_reset_post", "order"]
WEIGHT_TWO = [min(15, 2 * count) for count in range(16)]

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def payload(seed):
    return np.random.RandomState(seed).randint(0, 2, model.PAYLOAD_BITS)


def received(seed, signal, background, spill_fraction, crc_error=0):
    slots = model.encode(payload(seed), crc_error)
    counts = model.channel(slots, signal, background, spill_fraction, seed + 50000)
    return model.map_counts(counts, WEIGHT_TWO)


# STEP-BY-STEP SISO
# Written apart from the vectorized model, one branch at a time, so that the
# two can be compared bit for bit.

def plain_recursions(branches, states, start, end, windows, memory):
    steps = len(branches)
    length = steps // windows
    forward = [None] * steps
    backward = [None] * steps
    window_ends = {}
    sub_window_starts = {}

    for window in range(windows):
        first = window * length
        if window == 0:
            metrics = list(start)
        elif memory.get("forward") is None:
            metrics = [0] * states
        else:
            metrics = list(memory["forward"][first])
        for t in range(first, first + length):
            forward[t] = metrics
            following = [None] * states
            for source, target, metric, _ in branches[t]:
                candidate = metrics[source] + metric
                if following[target] is None or candidate > following[target]:
                    following[target] = candidate
            metrics = following
        window_ends[first + length] = metrics

        for sub_first in range(first, first + length, model.SUB_WINDOW):
            sub_last = min(sub_first + model.SUB_WINDOW, first + length)
            if sub_last == steps:
                metrics = list(end)
            elif memory.get("backward") is None:
                metrics = [0] * states
            else:
                metrics = list(memory["backward"][sub_last])
            for t in range(sub_last - 1, sub_first - 1, -1):
                backward[t] = metrics
                preceding = [None] * states
                for source, target, metric, _ in branches[t]:
                    candidate = metric + metrics[target]
                    if preceding[source] is None or candidate > preceding[source]:
                        preceding[source] = candidate
                metrics = preceding
            sub_window_starts[sub_first] = metrics

    memory["forward"] = {point: [m - v[0] for m in v]
                         for point, v in window_ends.items() if point < steps}
    memory["backward"] = {point: [m - v[0] for m in v]
                          for point, v in sub_window_starts.items() if point > 0}
    return forward, backward


def plain_label_differences(branches, forward, backward, labels):
    differences = []
    for t, step_branches in enumerate(branches):
        best = [[None, None] for _ in range(labels)]
        for source, target, metric, bits in step_branches:
            total = forward[t][source] + metric + backward[t][target]
            for k, bit in enumerate(bits):
                if best[k][bit] is None or total > best[k][bit]:
                    best[k][bit] = total
        differences.append([best[k][0] - best[k][1] for k in range(labels)])
    return differences


def plain_inner(lam, spill, apriori, windows, memory):
    accumulator = [0, 1, 1]
    spill_flag = [0, 0, 1]
    branches = []
    for n in range(model.SYMBOLS):
        scaled = [(spill * int(value)) >> 3 for value in lam[n]] + [0]
        step_branches = []
        for state in range(3):
            for slot in range(8):
                b0, b1, b2 = (slot >> 2) & 1, (slot >> 1) & 1, slot & 1
                bits = (accumulator[state] ^ b0, b0 ^ b1, b1 ^ b2)
                metric = int(lam[n][slot]) + scaled[slot + 1] + spill_flag[state] * scaled[0]
                metric += sum(int(apriori[3 * n + k]) for k in range(3) if bits[k] == 0)
                target = 2 if slot == 7 else b2
                step_branches.append((state, target, metric, bits))
        branches.append(step_branches)
    forward, backward = plain_recursions(
        branches, 3, [0, -256, -256], [0, 0, 0], windows, memory)
    extrinsic = []
    for n, difference in enumerate(plain_label_differences(branches, forward, backward, 3)):
        for k in range(3):
            extrinsic.append(max(-31, min(31, difference[k] - int(apriori[3 * n + k]))))
    return np.array(extrinsic)


def plain_outer(apriori, windows, memory):
    branches = []
    for t in range(model.DECIDED_BITS):
        step_branches = []
        for state in range(4):
            for bit in (0, 1):
                c0 = bit ^ (state & 1)
                c1 = bit ^ (state >> 1) ^ (state & 1)
                metric = (int(apriori[2 * t]) if c0 == 0 else 0) + \
                         (int(apriori[2 * t + 1]) if c1 == 0 else 0)
                step_branches.append((state, 2 * bit + (state >> 1), metric, (c0, c1, bit)))
        branches.append(step_branches)
    ruled_out = [0, -256, -256, -256]
    forward, backward = plain_recursions(branches, 4, ruled_out, ruled_out, windows, memory)
    extrinsic = []
    decided = []
    for t, difference in enumerate(plain_label_differences(branches, forward, backward, 3)):
        for k in range(2):
            extrinsic.append(max(-31, min(31, difference[k] - int(apriori[2 * t + k]))))
        decided.append(1 if difference[2] < 0 else 0)
    return np.array(extrinsic), np.array(decided)


def plain_decode(lam, spill, iterations, windows):
    inner_memory = {}
    outer_memory = {}
    inner_apriori = np.zeros(model.CODED_BITS, dtype=np.int64)
    records = []
    for _ in range(iterations):
        inner_extrinsic = plain_inner(lam, spill, inner_apriori, windows, inner_memory)
        outer_apriori = np.empty(model.CODED_BITS, dtype=np.int64)
        outer_apriori[model.INTERLEAVER] = inner_extrinsic
        outer_extrinsic, decided = plain_outer(outer_apriori, windows, outer_memory)
        inner_apriori = outer_extrinsic[model.INTERLEAVER]
        records.append((inner_extrinsic, outer_extrinsic, decided))
    return records


# CODE

def permutation_problems(permutation):
    problems = []
    if sorted(permutation) != list(range(model.WORDS)):
        problems.append("not a permutation of 0..503")
    half = model.WORDS // 2
    for q in range(half):
        if permutation[q + half] != (permutation[q] + half) % model.WORDS:
            problems.append("pi(%d) != pi(%d) + 252" % (q + half, q))
            break
    return problems


@test
def permutation_is_valid():
    permutation = model.word_permutation()
    assert permutation_problems(permutation) == []
    assert permutation == model.stepped_permutation()


@test
def corrupted_permutation_is_caught():
    repeated = model.word_permutation()
    repeated[7] = repeated[8]
    swapped = model.word_permutation()
    swapped[3], swapped[4] = swapped[4], swapped[3]
    assert permutation_problems(repeated)
    assert permutation_problems(swapped)


@test
def interleaver_round_trip():
    assert sorted(model.INTERLEAVER.tolist()) == list(range(model.CODED_BITS))
    values = np.random.RandomState(3).randint(-31, 32, model.CODED_BITS)
    assert np.array_equal(model.interleave(model.deinterleave(values)), values)
    assert np.array_equal(model.deinterleave(model.interleave(values)), values)


@test
def interleaver_lanes():
    permutation = model.word_permutation()
    for row in model.LANE_MAP:
        assert sorted(row) == list(range(model.LANES)), row
    for g, j, lane in [(0, 0, 0), (3, 5, 7), (55, 8, 9)]:
        offset = j + 9 * model.LANE_MAP[j][lane]
        assert model.INTERLEAVER[90 * g + offset] == 10 * permutation[9 * g + j] + lane


# Lowest PPM symbol distance over every pair of input errors. With the same
# lanes in every word, errors at steps t = t' (mod 5) in one sub-window change
# only five symbols (2,520 such pairs).
WEIGHT_TWO_DISTANCE = 12
SAME_LANES = [list(range(model.LANES))] * 9


def distance_problems(interleaver):
    lowest, count = model.weight_two_spectrum(interleaver)
    if lowest < WEIGHT_TWO_DISTANCE:
        return ["two input errors change only %d symbols (%d pairs)" % (lowest, count)]
    return []


@test
def symbol_distance_matches_encoder():
    generator = np.random.RandomState(81)
    for lane_map in (model.LANE_MAP, SAME_LANES):
        interleaver = model.interleaver_map(lane_map=lane_map)
        for trial in range(60):
            weight = 1 + trial % 4
            steps = np.sort(generator.choice(model.SYNDROME_BITS, weight, replace=False))
            if trial % 2:
                steps = generator.randint(0, model.SYNDROME_BITS - 12) + np.sort(
                    generator.choice(12, weight, replace=False))
            u = np.zeros(model.DECIDED_BITS, dtype=np.int64)
            u[steps] = 1
            slots = model.accumulate_and_map(model.outer_encode(u)[interleaver])
            found = model.symbol_distances([steps], interleaver)[0]
            assert found == np.count_nonzero(slots), (steps, found)


@test
def weight_two_distance():
    assert distance_problems(model.INTERLEAVER) == []


@test
def same_lanes_distance_is_caught():
    interleaver = model.interleaver_map(lane_map=SAME_LANES)
    assert model.symbol_distances([[1006, 1801]], interleaver)[0] == 5
    assert distance_problems(interleaver)


@test
def crc_known_answer():
    bits = [int(b) for byte in b"123456789" for b in format(byte, "08b")]
    # The check value of CRC-32/MPEG-2
    assert model.crc32(bits) == 0x0376E6E7


@test
def all_zero_word_fails():
    assert model.syndrome(np.zeros(model.DECIDED_BITS, dtype=np.int64)) != 0
    assert model.syndrome(np.ones(model.DECIDED_BITS, dtype=np.int64)) != 0


@test
def syndrome_of_codeword():
    u = model.codeword_bits(payload(11))
    assert model.syndrome(u) == 0
    for position in (0, 1259, 1260, 2485, 2486, 2517):
        flipped = u.copy()
        flipped[position] ^= 1
        assert model.syndrome(flipped) != 0, position


@test
def encoder_ends_in_state_zero():
    u = model.codeword_bits(payload(12))
    assert u[-2:].tolist() == [0, 0]
    slots = model.encode(payload(12))
    assert slots.shape == (model.SYMBOLS,) and slots.min() >= 0 and slots.max() <= 7


# DECODER

@test
def clean_codeword_two_windows():
    result = model.decode(received(21, 8.0, 0.05, 0.1), 1, 8, windows=2)
    assert result.crc_pass and result.iterations == 1
    assert np.array_equal(result.decided, model.codeword_bits(payload(21)))


@test
def clean_codeword_one_window():
    result = model.decode(received(21, 8.0, 0.05, 0.1), 1, 8, windows=1)
    assert result.crc_pass and result.iterations == 1
    assert np.array_equal(result.decided, model.codeword_bits(payload(21)))


@test
def clean_codeword_short_sub_windows():
    # 1,680 / 3 and 2,520 / 5 leave a last sub-window shorter than 30
    for windows in (3, 5):
        result = model.decode(received(22, 8.0, 0.05, 0.1), 1, 8, windows=windows)
        assert result.crc_pass and result.iterations == 1, windows


@test
def noisy_codeword_improves():
    sent = model.codeword_bits(payload(31), crc_error=1)
    result = model.decode(received(31, 3.5, 0.3, 0.1, crc_error=1), 1, 8)
    errors = [int(np.sum(record.decided != sent)) for record in result.history]
    assert result.iterations == 8
    assert errors[0] > 0 and errors[-1] < errors[0], errors


@test
def wrong_crc_never_passes():
    result = model.decode(received(41, 8.0, 0.05, 0.1, crc_error=0x80), 1, 8)
    assert not result.crc_pass and result.iterations == 8
    assert np.array_equal(result.decided, model.codeword_bits(payload(41), crc_error=0x80))


@test
def limit_stops_decoding():
    result = model.decode(received(51, 3.5, 0.3, 0.1, crc_error=1), 1, 3)
    assert result.iterations == 3 and len(result.history) == 3


@test
def fixed_takes_every_iteration():
    lam = received(21, 8.0, 0.05, 0.1)
    early = model.decode(lam, 1, 8)
    fixed = model.decode(lam, 1, 8, fixed=True)
    assert early.iterations == 1 and fixed.iterations == 8 and fixed.crc_pass
    assert np.array_equal(fixed.decided, early.decided)
    assert all(record.syndrome == 0 for record in fixed.history)


@test
def fixed_at_limit_one():
    result = model.decode(received(21, 8.0, 0.05, 0.1), 1, 1, fixed=True)
    assert result.iterations == 1 and result.crc_pass


@test
def fixed_reports_last_syndrome():
    result = model.decode(received(51, 3.5, 0.3, 0.1, crc_error=1), 1, 3, fixed=True)
    assert result.iterations == 3 and not result.crc_pass


@test
def limit_beat_bit_three():
    codeword = [model.symbol_beat(row) for row in
                model.channel(model.encode(payload(21)), 8.0, 0.05, 0.1, 21 + 50000)]
    table = model.table_beats(WEIGHT_TWO) + [model.spill_beat(1)]
    assert model.limit_beat(3, fixed=True) == (model.TAG_LIMIT, 0xA)
    assert model.limit_beat(3, 0xFFFFFFFF) == (model.TAG_LIMIT, 0xFFFFFFF2)
    stream = (table + [model.limit_beat(8, fixed=True)] + codeword + codeword
              + [model.limit_beat(8, 0xFFFFFFF0)] + codeword)
    iterations = [result.iterations for result in model.run_stream(stream)[1]]
    assert iterations == [8, 8, 1], iterations
    assert [result.iterations for result in model.run_stream(table + codeword)[1]] == [1]


@test
def timing_follows_schedule():
    # decode starts 8 x 2,201 + 3 cycles apart at two windows, as planned
    spacing = {windows: model.queued_spacing(8, windows) for windows in (1, 2, 3)}
    assert spacing == {1: 34411, 2: 17611, 3: 12755}, spacing
    assert model.idle_latency(8) - model.idle_latency(1) == 7 * 2201
    result = model.DecodeResult(decided=None, crc_pass=True, iterations=6, spill=1, limit=6)
    assert model.timing_word(result) == (6 << 32) | ((334 + 6 * 2201) << 16) | (3 + 6 * 2201)


@test
def wrap_check_catches_spread():
    model.checked_max(np.array([[0, 2047]]))
    try:
        model.checked_max(np.array([[0, 2048]]))
    except model.WrapError:
        return
    raise AssertionError("a spread of 2,048 passed")


@test
def matches_step_by_step_siso():
    lam = received(61, 3.5, 0.3, 0.2, crc_error=1)
    for windows in (1, 2, 3):
        history = model.decode(lam, 3, 2, windows=windows).history
        plain = plain_decode(lam, 3, 2, windows)
        for record, (inner, outer, decided) in zip(history, plain):
            assert np.array_equal(record.inner_extrinsic, inner), windows
            assert np.array_equal(record.outer_extrinsic, outer), windows
            assert np.array_equal(record.decided, decided), windows


@test
def windows_change_hard_case_output():
    # The converging cases decode to the same bits at every WINDOWS value, so
    # bench runs at another value are told apart by the hard case.
    beats = model.read_beats(os.path.join(CASES, "hard.beats.hex"))
    outputs = {windows: model.output_beats(beats, windows) for windows in (1, 2, 3)}
    assert outputs[1] != outputs[2] and outputs[3] != outputs[2] and outputs[1] != outputs[3]
    assert all(len(output) == 3 * model.BEATS_PER_CODEWORD for output in outputs.values())


@test
def seam_case_shows_the_second_seam_metric():
    # At three windows every codeword of the seam case decodes otherwise when
    # the metric carried across the second seam is that of window 2's last
    # sub-window start.
    beats = model.read_beats(os.path.join(CASES, "seam.beats.hex"))
    expected, results = model.run_stream(beats, 3)
    assert all(result.crc_pass for result in results)
    with patched_siso("inner_siso", SEAM_FROM_LAST_SUB_WINDOW):
        output, _ = model.run_stream(beats, 3)
    size = model.BEATS_PER_CODEWORD
    assert len(output) == len(expected) == 4 * size
    assert all(output[k * size:(k + 1) * size] != expected[k * size:(k + 1) * size] for k in range(4))


# BEATS AND CASES

@test
def egress_packing():
    bits = np.random.RandomState(71).randint(0, 2, model.DECIDED_BITS)
    beats = model.egress_beats(bits, True, 5)
    assert len(beats) == model.BEATS_PER_CODEWORD
    assert [last for _, last, _ in beats] == [0] * 78 + [1]
    assert all(crc_pass == 1 for _, _, crc_pass in beats)
    assert beats[-1][0] >> 24 == 5
    unpacked = [(data >> bit) & 1 for data, _, _ in beats for bit in range(32)]
    assert unpacked[:model.DECIDED_BITS] == bits.tolist()
    assert unpacked[model.DECIDED_BITS:] == [1, 0, 1, 0, 0, 0, 0, 0]


@test
def last_beat_carries_iterations():
    codeword = [model.symbol_beat(row) for row in
                model.channel(model.encode(payload(21)), 8.0, 0.05, 0.1, 21 + 50000)]
    noisy = [model.symbol_beat(row) for row in
             model.channel(model.encode(payload(31), crc_error=1), 3.5, 0.3, 0.1, 31 + 50000)]
    table = model.table_beats(WEIGHT_TWO) + [model.spill_beat(1)]
    stream = (table + codeword + [model.limit_beat(1)] + noisy + [model.limit_beat(8, fixed=True)]
              + codeword + [model.limit_beat(5)] + noisy + [model.limit_beat(8)] + noisy)
    output, results = model.run_stream(stream)
    counts = [data >> model.ITERATIONS_SHIFT for data, last, _ in output if last]
    assert counts == [1, 1, 8, 5, 8], counts
    assert counts == [result.iterations for result in results]
    plain = [beat for result in results for beat in model.egress_beats(result.decided, result.crc_pass, 0)]
    assert [beat for beat in output if not beat[1]] == [beat for beat in plain if not beat[1]]


@test
def case_files_are_well_formed():
    found = sorted(os.path.basename(path).split(".")[0]
                   for path in glob.glob(os.path.join(CASES, "*.beats.hex")))
    assert found == sorted(CASE_NAMES), found
    timed = sorted(os.path.basename(path).split(".")[0]
                   for path in glob.glob(os.path.join(CASES, "*.timing.hex")))
    assert timed == sorted(TIMED_CASES), timed
    for name in CASE_NAMES:
        for kind in ("beats", "expect", "timing") if name in TIMED_CASES else ("beats", "expect"):
            path = os.path.join(CASES, "%s.%s.hex" % (name, kind))
            assert os.path.getsize(path) < 1 << 20, path
            lines = open(path).read().split()
            assert lines[-1] == model.SENTINEL and lines.count(model.SENTINEL) == 1, path
            assert all(len(line) == 9 for line in lines), path


def case_test(name):
    def check():
        beats = model.read_beats(os.path.join(CASES, name + ".beats.hex"))
        expected = model.read_expect(os.path.join(CASES, name + ".expect.hex"))
        output, results = model.run_stream(beats)
        assert output == expected, "%s differs from the model" % name
        counts = [data >> model.ITERATIONS_SHIFT for data, last, _ in expected if last]
        assert counts == [result.iterations for result in results], name
        assert all(1 <= count <= 8 for count in counts), name
        if name in TIMED_CASES:
            timing = model.read_timing(os.path.join(CASES, name + ".timing.hex"))
            assert timing == [(result.iterations, model.idle_latency(result.iterations),
                               model.queued_spacing(result.iterations)) for result in results], name
    check.__name__ = "case_%s_matches_model" % name
    return check


for case_name in CASE_NAMES:
    test(case_test(case_name))


# MAIN

def main():
    if not __debug__:
        print("0 passed, 1 failed (assertions are off under -O)")
        return 1
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=3, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
        sys.stdout.flush()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
