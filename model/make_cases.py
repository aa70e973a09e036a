#!/usr/bin/env python3
import argparse
import os
import sys
import time
from contextlib import contextmanager
from dataclasses import dataclass

import numpy as np

import scppm as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
SEARCH_TRIES = 40
JUNK = 0xA5A5A5A5                           # set in bits the block must ignore


@dataclass
class Channel:
    signal: float                           # Ks, photons per pulse
    background: float                       # Kb, photons per slot
    spill_fraction: float

    def describe(self):
        return "Ks %.1f, Kb %.2f, f %.2f" % (self.signal, self.background, self.spill_fraction)


@dataclass
class Codeword:
    seed: int
    channel: Channel
    crc_error: int
    counts: np.ndarray

    @property
    def beats(self):
        return model.symbol_beats(self.counts)


CLEAR = Channel(8.0, 0.05, 0.10)
MODERATE = Channel(4.5, 0.20, 0.10)
WEAK = Channel(3.5, 0.30, 0.10)
SPREAD = Channel(4.5, 0.20, 0.20)
FAINT = Channel(2.5, 0.50, 0.10)
POOR = Channel(2.0, 0.50, 0.10)
MARGINAL = Channel(3.0, 0.40, 0.10)
HEAVY_SPILL = Channel(2.5, 0.50, 0.45)


def linear_table(weight):
    return [min(model.COUNT_MAX, int(weight * count + 0.5)) for count in range(16)]


WEIGHT_TWO = linear_table(2.0)
THRESHOLD = [0, 0] + [15] * 14
SOFT_LOW = [0, 1, 2, 3] + WEIGHT_TWO[4:]


# CODEWORDS

def payload_bits(seed):
    return np.random.RandomState(seed).randint(0, 2, model.PAYLOAD_BITS)


def make_codeword(seed, channel, crc_error=0):
    slots = model.encode(payload_bits(seed), crc_error)
    counts = model.channel(slots, channel.signal, channel.background,
                           channel.spill_fraction, seed + 50000)
    return Codeword(seed, channel, crc_error, counts)


def trial_decode(codeword, table, spill, limit):
    return model.decode(model.map_counts(codeword.counts, table), spill, limit)


def find_codeword(first_seed, channel, accept):
    for seed in range(first_seed, first_seed + SEARCH_TRIES):
        codeword = make_codeword(seed, channel)
        if accept(codeword):
            return codeword
    raise RuntimeError("no codeword from seed %d fits" % first_seed)


def passes_within(table, spill, limit, low, high):
    def accept(codeword):
        result = trial_decode(codeword, table, spill, limit)
        return result.crc_pass and low <= result.iterations <= high
    return accept


def fails(table, spill, limit):
    return lambda codeword: not trial_decode(codeword, table, spill, limit).crc_pass


def fails_then_passes(table, spill, limit, later_limit):
    def accept(codeword):
        return (not trial_decode(codeword, table, spill, limit).crc_pass
                and trial_decode(codeword, table, spill, later_limit).crc_pass)
    return accept


def crosses_seam(codeword):
    seam = payload_bits(codeword.seed)[1250:1270]
    return 0 < seam.sum() < len(seam)


# STREAM SENSITIVITY

def outputs_differ(beats, variant):
    expected = model.output_beats(beats)
    return model.output_beats(variant) != expected


def observable_table_write(codeword, old_table, new_table, spill, limit):
    old_values = model.map_counts(codeword.counts, old_table)
    new_values = model.map_counts(codeword.counts, new_table)
    decided = {}

    def decide(position):
        if position not in decided:
            values = np.concatenate([old_values[:position], new_values[position:]])
            decided[position] = model.decode(values, spill, limit).decided
        return decided[position]

    # a write one symbol early or late must change the decided bits
    for position in range(1000, 1100):
        if (np.any(decide(position) != decide(position - 1))
                and np.any(decide(position) != decide(position + 1))):
            return position
    raise RuntimeError("no table write position is observable")


def configuration(table, spill, limit, fixed=False):
    return model.table_beats(table) + [model.spill_beat(spill), model.limit_beat(limit, fixed=fixed)]


def iterations_change(beats, variant):
    expected = [result.iterations for result in model.run_stream(beats)[1]]
    found = [result.iterations for result in model.run_stream(variant)[1]]
    if found == expected:
        return "no"
    changed = "iterations %s become %s" % (", ".join(map(str, expected)), ", ".join(map(str, found)))
    if model.output_beats(variant) == model.output_beats(beats):
        return "no, but " + changed
    return "yes, " + changed


def without_fixed(beats):
    return [(tag, data & ~(1 << model.LIMIT_FIXED_BIT)) if tag == model.TAG_LIMIT else (tag, data)
            for tag, data in beats]


# DECODER VARIANTS
# A variant wraps one SISO of the model for the length of a with block, so
# that a case can show which arithmetic faults reach its output.

@contextmanager
def patched_siso(name, wrapper):
    original = getattr(model, name)
    setattr(model, name, wrapper(original))
    try:
        yield
    finally:
        setattr(model, name, original)


def six_bit(value):
    value &= 0x3F
    return value - 64 if value >= 32 else value


def reader_lane_fault(inner_siso):
    # bit 1 of the a-priori values of symbol 14 in every window 0 sub-window
    positions = [3 * (model.SUB_WINDOW * g + 14) + k for g in range(28) for k in range(3)]

    def faulty(lam, spill, apriori, boundaries, windows):
        apriori = np.array(apriori, dtype=np.int64)
        if np.any(apriori != 0):
            apriori[positions] = [six_bit(value ^ 2) for value in apriori[positions]]
        return inner_siso(lam, spill, apriori, boundaries, windows)
    return faulty


def extrinsic_offset(position):
    def wrapper(inner_siso):
        def faulty(lam, spill, apriori, boundaries, windows):
            extrinsic = inner_siso(lam, spill, apriori, boundaries, windows).copy()
            extrinsic[position] = model.saturate(extrinsic[position] + 1)
            return extrinsic
        return faulty
    return wrapper


# The inner SISO at WINDOWS = 3 with the backward metric carried across the
# second seam (the start of window 2) replaced before every half-iteration.
# The metric carried there ends window 1's backward recursion in the next
# half-iteration.
THREE_WINDOWS = model.Layout(model.SYMBOLS, 3)
SECOND_SEAM = int(THREE_WINDOWS.window_starts[2])               # symbol 1,120
LAST_SUB_WINDOW = int(THREE_WINDOWS.sub_window_starts[-1])      # symbol 1,660


def second_seam_metric(replacement):
    def wrapper(inner_siso):
        def faulty(lam, spill, apriori, boundaries, windows):
            if windows == 3 and boundaries.backward is not None:
                boundaries.backward = dict(boundaries.backward)
                boundaries.backward[SECOND_SEAM] = replacement(boundaries.backward)
            return inner_siso(lam, spill, apriori, boundaries, windows)
        return faulty
    return wrapper


# the metric of the start of window 2's last sub-window, the last one that
# window 2 writes in a half-iteration
SEAM_FROM_LAST_SUB_WINDOW = second_seam_metric(lambda backward: backward[LAST_SUB_WINDOW])
SEAM_CLEARED = second_seam_metric(lambda backward: np.zeros_like(backward[SECOND_SEAM]))


def outcome(result):
    return result.iterations, bool(result.crc_pass), result.decided.tolist()


# CASES

def clean_case():
    config = configuration(WEIGHT_TWO, 1, 8)
    codewords = [make_codeword(seed, CLEAR) for seed in (101, 102)]
    assert all(crosses_seam(codeword) for codeword in codewords)
    beats = config + codewords[0].beats + codewords[1].beats
    notes = "table weight 2, spill 1, limit 8; payload crosses the window seam"
    return beats, codewords, notes, []


def noisy_case():
    config = configuration(WEIGHT_TWO, 1, 8)
    codewords = [
        find_codeword(201, WEAK, passes_within(WEIGHT_TWO, 1, 8, 3, 6)),
        find_codeword(221, WEAK, passes_within(WEIGHT_TWO, 1, 8, 2, 6)),
    ]
    beats = config + codewords[0].beats + codewords[1].beats
    return beats, codewords, "table weight 2, spill 1, limit 8", []


def workload_case():
    config = configuration(WEIGHT_TWO, 1, 8)
    codewords = [make_codeword(seed, MODERATE, crc_error=1 << (seed % 32))
                 for seed in (301, 302, 303, 304)]
    beats = config + [beat for codeword in codewords for beat in codeword.beats]
    return beats, codewords, "table weight 2, spill 1, limit 8; CRC field wrong", []


def config_case():
    def needs_override(codeword):
        wanted = trial_decode(codeword, WEIGHT_TWO, 2, 6)
        stale = trial_decode(codeword, WEIGHT_TWO, 5, 2)
        return wanted.crc_pass and wanted.iterations >= 3 and not stale.crc_pass

    first = find_codeword(401, SPREAD, needs_override)
    second = make_codeword(421, FAINT)
    third = find_codeword(431, MODERATE, passes_within(SOFT_LOW, 1, 8, 2, 8))

    # spill 5 and limit 2 are overridden at symbol 700 of the first codeword
    head = configuration(WEIGHT_TWO, 5, 2)
    first_part = (first.beats[:700]
                  + [model.spill_beat(2, JUNK), model.limit_beat(6, JUNK)]
                  + first.beats[700:])
    third_part = ([model.spill_beat(1)]
                  + third.beats[:1679] + [model.limit_beat(8, JUNK)] + third.beats[1679:])

    def stream(second_part, third_part=third_part):
        return head + first_part + [model.limit_beat(1)] + second_part + third_part

    def with_table_write(position):
        table_write = model.table_beats(SOFT_LOW, JUNK)[0]
        return second.beats[:position] + [table_write] + second.beats[position:]

    position = observable_table_write(second, WEIGHT_TWO, SOFT_LOW, 2, 1)
    beats = stream(with_table_write(position))

    late_override = head + first.beats + [model.spill_beat(2), model.limit_beat(6)]
    checks = [
        ("override at symbol 700 ignored",
         outputs_differ(beats, late_override + [model.limit_beat(1)]
                        + with_table_write(position) + third_part)),
        ("table write ignored", outputs_differ(beats, stream(second.beats))),
        ("table write one symbol early",
         outputs_differ(beats, stream(with_table_write(position - 1)))),
        ("table write one symbol late",
         outputs_differ(beats, stream(with_table_write(position + 1)))),
        ("limit beat before the last symbol ignored",
         outputs_differ(beats, stream(with_table_write(position),
                                      [model.spill_beat(1)] + third.beats))),
    ]
    notes = ("spill 5, limit 2, then spill 2, limit 6 at symbol 700; limit 1 before the "
             "second codeword, table write (entries 0 to 3) at its symbol %s; spill 1 "
             "before the third, limit 8 before its last symbol" % "{:,}".format(position))
    return beats, [first, second, third], notes, checks


def seam_case():
    # Weak codewords that pass their CRC at WINDOWS = 3 and whose output there
    # changes when the metric carried across the second seam is that of the
    # start of window 2's last sub-window.
    def seam_decides(codeword):
        values = model.map_counts(codeword.counts, WEIGHT_TWO)
        result = model.decode(values, 1, 8, windows=3)
        if not result.crc_pass:
            return False
        with patched_siso("inner_siso", SEAM_FROM_LAST_SUB_WINDOW):
            return outcome(model.decode(values, 1, 8, windows=3)) != outcome(result)

    codewords = []
    seed = 1101
    for _ in range(4):
        codewords.append(find_codeword(seed, WEAK, seam_decides))
        seed = codewords[-1].seed + 1
    beats = configuration(WEIGHT_TWO, 1, 8) + [beat for codeword in codewords for beat in codeword.beats]

    expected, results = model.run_stream(beats, 3)
    checks = []
    for variant, wrapper in [
            ("at WINDOWS = 3, the inner backward metric carried across the second seam (symbol "
             "{:,}) taken from the start of window 2's last sub-window (symbol {:,})".format(
                 SECOND_SEAM, LAST_SUB_WINDOW), SEAM_FROM_LAST_SUB_WINDOW),
            ("at WINDOWS = 3, the same metric carried as 0", SEAM_CLEARED)]:
        with patched_siso("inner_siso", wrapper):
            output, changed_results = model.run_stream(beats, 3)
        differ = [index for index in range(len(codewords))
                  if output[index * model.BEATS_PER_CODEWORD:(index + 1) * model.BEATS_PER_CODEWORD]
                  != expected[index * model.BEATS_PER_CODEWORD:(index + 1) * model.BEATS_PER_CODEWORD]]
        if not differ:
            checks.append((variant, "no"))
            continue
        failing = sum(not result.crc_pass for result in changed_results)
        checks.append((variant, "yes, at %d of %d codewords: iterations %s become %s, %d failing "
                       "the CRC" % (len(differ), len(codewords),
                                    ", ".join(str(result.iterations) for result in results),
                                    ", ".join(str(result.iterations) for result in changed_results),
                                    failing)))
    notes = ("table weight 2, spill 1, limit 8; codewords chosen by decoding at WINDOWS = 3, "
             "where they take %s iterations" % ", ".join(str(result.iterations) for result in results))
    return beats, codewords, notes, checks


def limit1_case():
    codeword = find_codeword(501, WEAK, fails(WEIGHT_TWO, 1, 1))
    beats = configuration(WEIGHT_TWO, 1, 1) + codeword.beats
    return beats, [codeword], "table weight 2, spill 1, limit 1", []


@dataclass
class Unlit:
    """A codeword's worth of symbols with one count pattern in every symbol:
    a lost link (all 0), a saturated detector (all 15), one slot lit."""
    name: str
    pattern: int                            # in_data of every symbol
    crc_error: int = 0

    @property
    def counts(self):
        row = [(self.pattern >> (4 * slot)) & 0xF for slot in range(model.SLOTS)]
        return np.array([row] * model.SYMBOLS, dtype=np.int64)

    @property
    def beats(self):
        return model.symbol_beats(self.counts)


def dark_case():
    # Every branch ties on such input, ties decide 0, and the all-zero word
    # must fail the CRC: no codeword was sent. Reset settings (identity
    # table, spill 0, limit 8, early stop), then the same at spill 3.
    patterns = [Unlit("no light", 0x00000000), Unlit("saturated", 0xFFFFFFFF),
                Unlit("slot 7 lit", 0xF0000000)]
    beats = []
    for pattern in patterns:
        beats += pattern.beats
    beats.append(model.spill_beat(3))
    for pattern in patterns:
        beats += pattern.beats
    notes = "reset settings (identity table, spill 0, limit 8), then spill 3; every symbol alike"
    return beats, patterns + patterns, notes, []


def reset_pre_case():
    first = make_codeword(601, CLEAR)
    cut = make_codeword(602, CLEAR)
    beats = configuration(THRESHOLD, 1, 3) + first.beats + cut.beats[:900]
    notes = "threshold table, spill 1, limit 3; second codeword cut after 900 symbols"
    return beats, [first], notes, []


def reset_post_case():
    # The second codeword fails its CRC at the reset limit, so that the last
    # iteration's decisions go out and a wrong reset entry of the table
    # reaches them.
    codewords = [
        find_codeword(701, WEAK, passes_within(model.RESET_TABLE, 1, 8, 4, 8)),
        find_codeword(703, WEAK, fails(model.RESET_TABLE, 1, 8)),
    ]
    body = codewords[0].beats + codewords[1].beats
    beats = [model.spill_beat(1)] + body
    stale = configuration(THRESHOLD, 1, 3)
    wrong_entry = list(model.RESET_TABLE)
    wrong_entry[7] ^= 4
    checks = [
        ("settings of the cut stream kept", outputs_differ(beats, stale + beats)),
        ("limit of the cut stream kept",
         outputs_differ(beats, [model.limit_beat(3)] + beats)),
        ("table of the cut stream kept",
         outputs_differ(beats, model.table_beats(THRESHOLD) + beats)),
        ("bit 2 of reset entry 7 inverted (3 for 7)",
         outputs_differ(beats, model.table_beats(wrong_entry) + beats)),
    ]
    notes = "spill 1 only; identity table and limit 8 from reset"
    return beats, codewords, notes, checks


def hard_case():
    # Three codewords that still fail their CRC at the limit, so that the last
    # iteration's decisions go out and small arithmetic faults reach them.
    first = find_codeword(801, POOR, fails(WEIGHT_TWO, 1, 2))
    second = find_codeword(811, MARGINAL, fails_then_passes(WEIGHT_TWO, 1, 3, 8))
    third = find_codeword(821, HEAVY_SPILL, fails(WEIGHT_TWO, 7, 3))
    beats = (configuration(WEIGHT_TWO, 1, 2) + first.beats + [model.limit_beat(3)] + second.beats
             + [model.spill_beat(7)] + third.beats)
    expected = model.output_beats(beats)

    with patched_siso("inner_siso", reader_lane_fault):
        checks = [("bit 1 of the a-priori values of symbol 14 of each window 0 sub-window "
                   "inverted from the second iteration", model.output_beats(beats) != expected)]
    positions = range(252, model.CODED_BITS, 504)
    changed = 0
    for position in positions:
        with patched_siso("inner_siso", extrinsic_offset(position)):
            changed += model.output_beats(beats) != expected
    checks.append(("one inner extrinsic value off by one in every iteration, at bits 252 + 504 i",
                   "at %d of %d bits" % (changed, len(positions))))
    notes = ("table weight 2, spill 1, limit 2; limit 3 before the second codeword, spill 7 "
             "before the third")
    return beats, [first, second, third], notes, checks


def fixed_case():
    first, second, third, fourth, last = [make_codeword(seed, CLEAR) for seed in (901, 902, 903, 904, 905)]
    noisy = find_codeword(941, WEAK, passes_within(WEIGHT_TWO, 1, 6, 2, 4))
    fixed_six = model.limit_beat(6, fixed=True)
    clear = model.limit_beat(8)

    # The beat that clears bit 3 after the second codeword waits while the
    # first decodes and the second is full.
    def stream(before_last, after_last, head_end=()):
        return (configuration(WEIGHT_TWO, 1, 8, fixed=True) + first.beats + second.beats[:1679]
                + list(head_end) + second.beats[1679:] + [clear] + third.beats
                + [model.limit_beat(1, fixed=True)] + fourth.beats
                + [model.limit_beat(6)] + noisy.beats[:1679] + before_last + noisy.beats[1679:]
                + after_last + last.beats)

    beats = stream([fixed_six], [clear])
    checks = [
        ("bit 3 ignored (release 1.0)", iterations_change(beats, without_fixed(beats))),
        ("limit 8 after the second codeword taken before its last symbol",
         iterations_change(beats, stream([fixed_six], [clear], [clear]))),
        ("limit 6 fixed before the last symbol of the fifth codeword ignored",
         iterations_change(beats, stream([], [clear]))),
        ("limit 8 after the fifth codeword taken before its last symbol",
         iterations_change(beats, stream([fixed_six, clear], []))),
    ]
    notes = ("table weight 2, spill 1, limit 8 fixed; limit 8 after the second codeword; "
             "limit 1 fixed before the fourth; limit 6 before the fifth, limit 6 fixed before "
             "its last symbol and limit 8 after it")
    return beats, [first, second, third, fourth, noisy, last], notes, checks


def fixed_reset_pre_case():
    codeword = make_codeword(951, CLEAR)
    beats = configuration(WEIGHT_TWO, 1, 8, fixed=True) + codeword.beats + [model.limit_beat(8, fixed=True)]
    notes = "table weight 2, spill 1, limit 8 fixed; limit 8 fixed after the codeword"
    return beats, [codeword], notes, []


def fixed_reset_post_case():
    first = make_codeword(961, CLEAR)
    second = make_codeword(962, CLEAR)
    beats = first.beats + [model.limit_beat(3, fixed=True)] + second.beats
    checks = [("bit 3 of the cut stream kept",
               iterations_change(beats, [model.limit_beat(8, fixed=True)] + beats))]
    notes = "identity table, spill 0, limit 8 from reset; limit 3 fixed before the second codeword"
    return beats, [first, second], notes, checks


def order_case():
    # The first codeword's beat 78 is held in egress while the third fills
    # the freed buffer and stops after one iteration, so each of the three
    # counts differs from the other two.
    first, second, third = [make_codeword(seed, CLEAR) for seed in (1001, 1002, 1003)]
    beats = (configuration(WEIGHT_TWO, 1, 8, fixed=True) + first.beats
             + [model.limit_beat(5, fixed=True)] + second.beats
             + [model.limit_beat(8)] + third.beats)
    notes = ("table weight 2, spill 1, limit 8 fixed; limit 5 fixed before the second codeword, "
             "limit 8 before the third")
    return beats, [first, second, third], notes, []


CASE_MAKERS = [
    ("clean", clean_case),
    ("noisy", noisy_case),
    ("workload", workload_case),
    ("config", config_case),
    ("limit1", limit1_case),
    ("reset_pre", reset_pre_case),
    ("reset_post", reset_post_case),
    ("hard", hard_case),
    ("fixed", fixed_case),
    ("fixed_reset_pre", fixed_reset_pre_case),
    ("fixed_reset_post", fixed_reset_post_case),
    ("order", order_case),
    ("dark", dark_case),
    ("seam", seam_case),
]

TIMED_CASES = {"fixed", "fixed_reset_pre", "fixed_reset_post", "order"}


# README

README_HEAD = """\
Simulation cases
================

Each case is a stream of input beats and the output beats that the block
must produce for it, both computed by the reference model. The testbench
reads them with ``$readmemh``.

- ``NAME.beats.hex`` holds one input beat per line as nine hex digits
  (``{{2'b00, tag, data}}``).
- ``NAME.expect.hex`` holds one output beat per line as nine hex digits
  (``{{2'b00, out_crc_pass, out_last, out_data}}``). Bits 27:24 of each
  codeword's last beat hold the iterations that it took (release 1.5).
- ``NAME.timing.hex`` is written for the cases whose runs check timing. It
  holds one line per codeword as nine hex digits (``{{iterations, latency,
  spacing}}``, 4, 16 and 16 bits).
- Every file ends with the line ``fffffffff``.

The cases are made by ``python3 model/make_cases.py`` from fixed seeds, and
``python3 model/test_model.py`` checks that the files still match the model.

Channel
-------

Codewords are sent through a Poisson photon-counting channel. A pulse of
``Ks`` signal photons per symbol puts a fraction ``f`` of them into the next
slot (slot 0 of the next symbol for slot 7), every slot gets ``Kb``
background photons on average, and counts saturate at 15. The payload of
codeword seed ``s`` comes from ``numpy.random.RandomState(s)`` and the noise
from ``RandomState(s + 50000)``. The last symbol's spill is dropped. The
spill coefficient is set near ``f / (1 - f)`` in eighths (1 for ``f`` = 0.1,
2 for ``f`` = 0.2, 7 for ``f`` = 0.45).

The log-likelihood of a pulse grows linearly with the photon count on a
Poisson channel, by ``ln(1 + Ks/Kb)`` per photon (1.6 to 5.1 here), so the
tables are linear up to a ceiling of 15. The threshold table is a hard
decision, usable only on the clear channel.

.. list-table:: LLR tables (count 0 to 15)
   :header-rows: 1

   * - name
     - entries
{tables}

Iterations are those the model uses, and a codeword that fails its CRC is
marked "fail". In ``config`` the spill and limit beats at symbol 700, the
table write and the limit beat before the last symbol carry the pattern
``0xa5a5a5a5`` in every bit that the block must ignore.

.. list-table:: Cases
   :header-rows: 1

   * - case
     - beats
     - codewords (seed, channel, iterations)
     - configuration
{rows}
"""

README_TAIL = """
Timing is given in ``clk_dec`` cycles with ``out_ready`` held high. A
codeword is ready for egress ``latency`` cycles after the ``clk_in`` edge
that takes its last symbol, or ``spacing`` cycles after the codeword before
it was ready, whichever is later, and its ``out_last`` beat moves at the
first rising edge of ``clk_out`` at or after that time. The latency holds
only for a last symbol that finds the beat FIFO empty. An iteration takes
{iteration} cycles (900 inner and 1,301 outer at ``WINDOWS`` = 2), the
latency adds {latency} cycles for the buffer, the decoder start and egress,
and the spacing adds {handover} for the hand-over between codewords. The
latency was measured in simulation ({latency_one} at ``WINDOWS`` = 1 and
{latency_three} at 3), and the rest comes from the schedule.

The reset pair models a reset in mid-stream. ``reset_pre`` expects only the
first codeword's beats, because the cut codeword is dropped by the reset, and
the testbench decides whether the reset comes before those beats leave.
``reset_post`` is a fresh stream that relies on the reset values of the
table and the limit. Its second codeword fails its CRC at the limit of 8, so
the decided bits of the eighth iteration go out and a wrong reset entry of
the table reaches them.

``hard`` holds three codewords on channels too poor to converge within their
limits of 2 and 3. Their CRC fails, so the decided bits of the last iteration
go out, and these depend on the extrinsic values of every iteration before
it. The second codeword would pass at limit 8. The last one runs at the
largest spill coefficient.

``fixed`` sets bit 3 of the limit beat (release 1.1), so that a clean
codeword that would stop after one iteration takes all eight. The second
codeword keeps the bit, and the beat that clears it arrives while the first
decodes and the second waits, so the third codeword stops early again. The
fourth takes limit 1 with the bit set. The fifth, a noisy codeword that
would pass after three iterations, gets the bit only from a beat just before
its last symbol and loses it in the beat just after. ``fixed_reset_pre``
ends with a limit beat that sets the bit, and ``fixed_reset_post`` starts
after a reset without one, so its first codeword stops early. Release 1.0
ignores the bit and decodes these cases to the same decided bits, only
earlier and with other counts in the last beat.

``seam`` holds four codewords on the weak channel, chosen by decoding at
``WINDOWS`` = 3, where each passes its CRC after 5 to 7 iterations. At three
windows the inner backward metric of symbol 1,120, the start of window 2, is
carried by decode control to the end of window 1 for the next
half-iteration. The model's variant that carries the metric of the start of
window 2's last sub-window (symbol 1,660) instead changes the output of
every codeword at three windows; carried as 0, the metric changes none. At
one and two windows the codewords decode with no second seam.

``order`` has three clean codewords that take 8 iterations (fixed), 5
(fixed) and 1, so that every count differs from the other two. The
``backpressure`` run holds the first codeword's last beats at the port
while the third one fills the buffer that the first one freed and ends its
decode, so the first codeword's count must travel with it from the start of
its drain.

Some configuration beats are placed so that a misplaced or ignored beat
changes the output, and the ``hard`` case shows small faults in the decoder
arithmetic. The model shows this for the following variants:

.. list-table:: Sensitivity
   :header-rows: 1

   * - case
     - variant
     - output changes
{checks}
"""

TABLE_NAMES = [
    ("weight 2", WEIGHT_TWO),
    ("threshold", THRESHOLD),
    ("soft low", SOFT_LOW),
    ("identity (reset)", list(model.RESET_TABLE)),
]


def describe_codeword(codeword, result):
    outcome = "%d" % result.iterations
    if result.fixed:
        outcome += " fixed"
    if not result.crc_pass:
        outcome += ", fail"
    crc = ", CRC wrong" if codeword.crc_error else ""
    if isinstance(codeword, Unlit):
        return "%s (%08x in every symbol): %s" % (codeword.name, codeword.pattern, outcome)
    return "%d (%s%s): %s" % (codeword.seed, codeword.channel.describe(), crc, outcome)


def change_text(changed):
    if isinstance(changed, str):
        return changed
    return "yes" if changed else "no"


def write_readme(rows, checks, folder=CASES, windows=2):
    tables = "".join("   * - %s\n     - %s\n" % (name, " ".join(str(e) for e in entries))
                     for name, entries in TABLE_NAMES)
    row_text = ""
    for name, beat_count, codeword_text, notes in rows:
        row_text += "   * - ``%s``\n     - %d\n     - %s\n     - %s\n" % (
            name, beat_count, codeword_text, notes)
    check_text = "".join("   * - ``%s``\n     - %s\n     - %s\n" % (name, variant, change_text(changed))
                         for name, variant, changed in checks)
    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(README_HEAD.format(tables=tables, rows=row_text))
        handle.write(README_TAIL.format(
            checks=check_text, iteration="{:,}".format(model.ITERATION_CYCLES[2]),
            latency=model.OUT_LAST_LATENCY[2], latency_one=model.OUT_LAST_LATENCY[1],
            latency_three=model.OUT_LAST_LATENCY[3], handover=model.DECODE_HANDOVER))
        if windows != 2:
            handle.write(README_WINDOWS.format(windows=windows))


README_WINDOWS = """
These files were made with ``--windows {windows}``: the input streams are
those of ``WINDOWS`` = 2 (codewords are chosen by decoding at 2, those of
``seam`` at 3), and the expected beats and the iterations above come from
the model decoding with {windows} window(s).
"""


# MAIN

def arguments(argv):
    parser = argparse.ArgumentParser(description="Write the simulation cases from the model.")
    parser.add_argument("--windows", type=int, default=2,
                        help="windows of the decoder that the expected beats come from (default 2)")
    parser.add_argument("--out", default=CASES, help="folder of the case files (default tests/cases)")
    parser.add_argument("--only", default="",
                        help="comma-separated case names to write (default all)")
    return parser.parse_args(argv)


def main(argv=None):
    options = arguments(argv)
    folder = options.out
    wanted = [name for name in options.only.split(",") if name]
    unknown = sorted(set(wanted) - {name for name, _ in CASE_MAKERS})
    if unknown:
        raise SystemExit("unknown case(s): %s" % ", ".join(unknown))
    os.makedirs(folder, exist_ok=True)
    rows = []
    all_checks = []
    started = time.time()

    for name, maker in CASE_MAKERS:
        if wanted and name not in wanted:
            continue
        beats, codewords, notes, checks = maker()
        expected, results = model.run_stream(beats, options.windows)
        assert len(results) == len(codewords)
        model.write_beats(os.path.join(folder, name + ".beats.hex"), beats)
        model.write_expect(os.path.join(folder, name + ".expect.hex"), expected)
        if name in TIMED_CASES:
            model.write_timing(os.path.join(folder, name + ".timing.hex"), results, options.windows)

        summary = "; ".join(describe_codeword(codeword, result)
                            for codeword, result in zip(codewords, results))
        rows.append((name, len(beats), summary, notes))
        all_checks.extend((name, variant, changed) for variant, changed in checks)
        print("%-10s %5d beats, %3d out; %s" % (name, len(beats), len(expected), summary))
        for variant, changed in checks:
            if isinstance(changed, str):
                print("%-10s   %s: %s" % ("", variant, changed))
            else:
                print("%-10s   %s: output %s" % ("", variant, "changes" if changed else "SAME"))

    write_readme(rows, all_checks, folder, options.windows)
    print("cases written to %s in %.1f s" % (folder, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
