"""Checks of the reference model that the bench runs cannot make."""

import functools
import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import grake_model  # noqa: E402
import gen_wrap  # noqa: E402
from grake_model import (  # noqa: E402
    CPICH, ModelError, Program, beat_word, clamped, read_hex, reciprocal, rls_update, rnd, run_program,
    sat, signed, REG_CODE_MASK, REG_CONFIG, REG_ID, REG_STATUS, STATUS_OVERRUN, STATUS_SATURATED, WINDUP_LEVEL,
)

CASES = os.path.join(ROOT, "tests", "cases")


# Number formats

@pytest.mark.parametrize("value, bits, expected", [
    (127, 8, 127), (128, 8, 127), (-128, 8, -128), (-129, 8, -128),
    (2047, 12, 2047), (2048, 12, 2047), (-2049, 12, -2048),
    ((1 << 17) - 1, 18, (1 << 17) - 1), (1 << 17, 18, (1 << 17) - 1), (-(1 << 40), 18, -(1 << 17)),
    ((1 << 23), 24, (1 << 23) - 1), (-(1 << 23) - 1, 24, -(1 << 23)),
])
def test_sat(value, bits, expected):
    assert sat(value, bits) == expected


@pytest.mark.parametrize("value, shift, expected", [
    (5, 0, 5), (-5, 0, -5),
    (1, 1, 1), (-1, 1, 0), (3, 1, 2), (-3, 1, -1),
    (0x7FFF, 16, 0), (0x8000, 16, 1), (-0x8000, 16, 0), (-0x8001, 16, -1),
    (3 << 13, 14, 2), (-(3 << 13), 14, -1),
    ((1 << 40) + (1 << 19), 20, (1 << 20) + 1),
])
def test_rnd_rounds_half_up(value, shift, expected):
    assert rnd(value, shift) == expected


def test_helpers_reject_bad_arguments():
    with pytest.raises(ValueError):
        sat(3, 0)
    with pytest.raises(ValueError):
        rnd(3, -1)
    assert signed(0x80, 8) == -128
    assert signed(0x17F, 8) == 127


# Restoring division

def test_reciprocal_matches_integer_division():
    lowest = (1 << 14) - (1 << 10)
    alphas = list(range(lowest, 1 << 18, 3))
    alphas += [lowest, lowest + 1, (1 << 14) - (1 << 6), 1 << 14, 1 << 17, (1 << 18) - 2, (1 << 18) - 1]
    alphas += random.Random(3).sample(range(lowest, 1 << 18), 2000)
    for alpha in alphas:
        assert reciprocal(alpha) == (1 << 30) // alpha, alpha
    assert reciprocal(lowest) < 1 << 17


def test_reciprocal_rejects_alpha_outside_range():
    with pytest.raises(ValueError):
        reciprocal(1 << 12)
    with pytest.raises(ValueError):
        reciprocal(1 << 18)


# Alpha normalisation and the halving step

def test_alpha_normalisation():
    n = 12
    identity = [[(1 << 16, 0) if i == j else (0, 0) for j in range(n)] for i in range(n)]
    _, info = rls_update(identity, [(0, 0)] * n, 4)
    assert info["alpha"] == (1 << 14) - (1 << 10)
    assert info["e"] == 0

    # u^H P u far above the divider's range: alpha is taken down by e bits and rounded up
    strong = [((1 << 17) - 1, -(1 << 17))] * n
    _, info = rls_update(identity, strong, 8)
    assert info["a"] >= 1 << 18
    assert info["a"] < 1 << (17 + info["e"])
    assert info["alpha"] == (info["a"] >> info["e"]) + 1
    assert (1 << 16) < info["alpha"] <= 1 << 17
    assert info["alpha"] << info["e"] >= info["a"]


def test_gain_overflow_halves_the_matrix():
    n = 12
    full = [[((1 << 23) - 1, 0) if i == j else ((i - j) * 1001, -j * 77) if i < j else (0, 0)
             for j in range(n)] for i in range(n)]
    big = [((1 << 17) - 1, -(1 << 17))] * n
    new, info = rls_update(full, big, 8)
    assert info["halved"]
    for i in range(n):
        for j in range(i, n):
            assert new[i][j] == (rnd(full[i][j][0], 1), 0 if i == j else rnd(full[i][j][1], 1))


# Windup guard

def test_windup_guard_keeps_live_fingers_at_steady_state():
    n, live, k, p_init = 12, 10, 4, 1 << 16
    rng = random.Random(7)
    coupling = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.3 for _ in range(live)]
    model = [[(p_init, 0) if i == j else (0, 0) for j in range(n)] for i in range(n)]
    reference = np.eye(live, dtype=complex) * p_init
    lam = 1 - 2.0 ** -k
    worst = 0.0
    for step in range(3000):
        common = complex(rng.gauss(0, 1), rng.gauss(0, 1))
        u = [(0, 0)] * n
        for finger in range(live):
            value = (complex(rng.gauss(0, 1), rng.gauss(0, 1)) + common * coupling[finger]) * 3000
            u[finger] = (round(value.real), round(value.imag))
        model, info = rls_update(model, u, k)

        # Floating-point RLS of the live fingers, kept Hermitian
        vector = np.array([complex(*part) for part in u[:live]])
        gain = reference @ vector
        alpha = lam + (vector.conj() @ gain).real / 2.0 ** 46
        reference = (reference - np.outer(gain, gain.conj()) / (2.0 ** 46 * alpha)) / lam
        reference = (reference + reference.conj().T) / 2

        if step >= 200 and step % 100 == 0:
            diagonal = np.array([model[i][i][0] for i in range(live)])
            expected = reference.diagonal().real
            worst = max(worst, float(np.max(np.abs(diagonal - expected) / expected)))
            for silent in (10, 11):
                assert WINDUP_LEVEL <= model[silent][silent][0] < WINDUP_LEVEL * 17 // 16
            assert info["alpha"] >= (1 << 14) - (1 << 10)
    assert worst < 0.01


# Slot behaviour

def two_windows(order_seed=None):
    program = Program()
    channel = gen_cases.Channel(11)
    rng = random.Random(order_seed)
    program.idle(200)
    for window in range(2):
        for symbol in range(16):
            beats = gen_cases.slot_beats(channel, window & 1, symbol, [0, 3, 7])
            if order_seed is not None:
                rest = beats[1:]
                rng.shuffle(rest)
                beats = beats[:1] + rest
            gen_cases.send(program, beats)
    program.end()
    return program.expect_words()


def test_beat_order_within_a_slot_is_free():
    ordered = two_windows()
    assert len(ordered) == 2 * 16 * 3
    assert two_windows(order_seed=5) == ordered
    assert two_windows(order_seed=6) == ordered


def test_missing_piece_gives_zero_impairment():
    program = Program()
    program.idle(200)
    program.beat(beat_word(0, 0, 0, CPICH, ((10, 5), (-3, 4))))
    estimate = program.model.h[0]
    program.idle(570)
    program.beat(beat_word(0, 1, 1, CPICH, ((8, 8), (8, 8))))
    u = program.model.waiting.u
    assert u[0] != (0, 0) and u[1] != (0, 0)
    assert u[2:] == [(0, 0)] * 10
    program.idle(570)
    program.beat(beat_word(0, 2, 1, CPICH, ((8, 8), (8, 8))))
    assert program.model.h[0] == estimate
    assert program.model.waiting.u[0] == (0, 0)
    program.end()


def test_timer_boundary_is_refused():
    program = Program()
    program.idle(200)
    program.beat(beat_word(0, 0, 0, CPICH, ((1, 1), (1, 1))))
    program.idle(575)
    with pytest.raises(ModelError):
        program.beat(beat_word(0, 0, 1, CPICH, ((1, 1), (1, 1))), 0)


def test_late_slot_is_dropped_without_effect():
    program = Program()
    program.idle(200)
    for symbol in range(16):
        program.beat(beat_word(0, symbol, 0, 0, ((1, 2), (3, 4))), 10)
        program.beat(beat_word(0, symbol, 0, CPICH, ((5, 5), (5, 5))))
        if symbol < 15:
            program.idle(560)
    model = program.model
    estimate = list(model.h)
    record = [row.codes if row is not None else None for row in model.record[0]]

    # Slot 15 is still open, and a beat of another symbol neither closes it nor restarts its timer
    program.idle(400)
    program.beat(beat_word(0, 3, 0, 1, ((9, 9), (9, 9))))
    assert model.slot.symbol == 15 and not model.window.final
    program.idle(400)
    program.beat(beat_word(0, 1, 0, CPICH, ((9, 9), (9, 9))), 10)
    assert model.slot is None and model.window.final
    program.beat(beat_word(0, 1, 1, 2, ((9, 9), (9, 9))), 10)
    assert model.dropped_beats == 3
    assert model.h == estimate
    assert [row.codes if row is not None else None for row in model.record[0]] == record
    assert [event[1] for event in model.trace if event[0] == "drop"] == ["late"] * 3
    program.end()


def test_unknown_operation_is_rejected():
    header = 0
    with pytest.raises(ModelError):
        run_program([header, 0x0F << 56])


# Register accesses cut by a core reset

def test_read_across_a_core_reset_gives_both_sides():
    program = Program()
    program.idle(200)
    program.cfg_write(REG_CODE_MASK, 0x2A55)
    program.core_reset_at(15, 60)
    assert program.cfg_read_across(REG_CODE_MASK) == (0x2A55, 0x7FFF)
    assert program.cfg_read(REG_CODE_MASK) == 0x7FFF
    assert program.model.core_resets == 1


def test_write_across_a_core_reset_holds_only_after_the_release():
    program = Program()
    program.idle(200)
    program.core_reset_at(15, 60)
    program.cfg_write(REG_CODE_MASK, 0x1234)
    assert program.cfg_read_across(REG_CODE_MASK) == (0x7FFF, 0x1234)
    with pytest.raises(ModelError, match="not known"):
        program.cfg_read(REG_CODE_MASK)
    program.cfg_write(REG_CODE_MASK, 0x00FF)
    assert program.cfg_read(REG_CODE_MASK) == 0x00FF


def test_armed_core_reset_applies_only_to_a_write_or_read_across():
    program = Program()
    program.idle(200)
    program.core_reset_at(10, 40)
    with pytest.raises(ModelError, match="armed"):
        program.cfg_read(REG_CODE_MASK)
    with pytest.raises(ModelError, match="follows no write"):
        Program().cfg_read_across(REG_CODE_MASK)


def test_config_write_near_update_start_is_refused():
    program = Program()
    program.idle(200)
    program.beat(beat_word(0, 0, 0, CPICH, ((1, 1), (1, 1))), 5)
    program.beat(beat_word(0, 1, 0, CPICH, ((1, 1), (1, 1))), 0)
    with pytest.raises(ModelError):
        program.cfg_write(REG_CONFIG, 0x8380)


# Window record

def test_row_written_again_keeps_the_delays_of_every_code():
    program = Program()
    program.idle(200)
    program.cfg_write(REG_CONFIG, gen_cases.config(update_per_window=1))
    for delay in (0, 1):
        for code in (0, 1):
            program.beat(beat_word(0, 3, delay, code, ((delay + 1, code + 1), (3, 4))), 10)
    for symbol in (7, 9):
        program.idle(100)
        program.beat(beat_word(0, symbol, 0, 0, ((9, 9), (9, 9))), 10)
    program.idle(100)
    program.beat(beat_word(0, 3, 0, 1, ((5, 6), (7, 8))), 10)
    program.idle(100)
    program.beat(beat_word(0, 11, 0, 0, ((9, 9), (9, 9))), 10)
    row = program.model.record[0][3]
    assert row.codes == {0, 1}
    assert row.mask == {0, 1}
    assert row.samples[(1, 1)] == ((2, 2), (3, 4))
    assert row.samples[(0, 1)] == ((5, 6), (7, 8))
    program.end()


def test_rewritten_row_counts_delay_1_in_both_symbols():
    program = gen_cases.rewritten_row()
    assert [word >> 24 for _, word in program.model.expect] == [0x30, 0x31, 0x70, 0x90]


def test_rewritten_later_row_keeps_both_codes():
    program = gen_cases.rewritten_later_row()
    assert [word >> 24 for _, word in program.model.expect] == [0x20, 0x50, 0x51, 0x70, 0x90]


def test_held_request_marks_only_register_accesses():
    program = gen_cases.held_request()
    held = [word for word in program.words if (word >> 48) & 0xFF]
    assert len(held) == 2 * len(gen_cases.HOLD_CYCLES) + 1
    assert all(word >> 56 in (0x03, 0x04) for word in held)
    assert all((word >> 40) & 0xFF != REG_ID for word in held)


@pytest.mark.parametrize("fillers, data_window, listed", [(1, gen_wrap.DATA_WINDOW, [0x00]),
                                                          (9, 5, [0x0F, 0x00])])
def test_row_of_an_earlier_window_of_the_parity_is_not_combined(fillers, data_window, listed):
    rows = gen_wrap.wrap("wrap_row", fillers=fillers, data_window=data_window)
    assert [word >> 24 for _, word in rows.model.expect[16:]] == listed
    pieces = gen_wrap.wrap("wrap_pieces", fillers=fillers, data_window=data_window)
    assert len(pieces.model.expect) == 16
    assert pieces.model.dropped_symbols == len(listed) - 1


def test_window_count_is_read_before_the_last_filler_and_after_the_wrap():
    program = gen_wrap.wrap("wrap_pieces", fillers=9, data_window=5)
    reads = [word & 0xFFFF for word in program.words
             if word >> 56 == grake_model.OP_CFG_READ and (word >> 32) & 0xFF == grake_model.REG_WINDOW_COUNT]
    assert reads == [9, 11]


def test_window_count_is_compared_beyond_16_bits():
    program = Program()
    channel = gen_cases.Channel(12)
    program.idle(200)
    for symbol in range(16):
        gen_cases.send(program, gen_cases.slot_beats(channel, 0, symbol, [0]))
    program.idle(1000)

    # The count jumps over the windows between, which make count-wrap sends in full
    program.model.window_count += gen_wrap.WRAP - 2
    gen_cases.send(program, gen_cases.slot_beats(channel, 1, 0, []))
    program.idle(1000)
    gen_cases.send(program, gen_cases.slot_beats(channel, 0, 0, [1]))
    gen_cases.send(program, gen_cases.slot_beats(channel, 0, 15, []))
    program.idle(1000)
    program.end()
    assert [(count, word >> 24) for count, word in program.model.expect[16:]] == [(0, 0x01)]


# Overrun under a predicted stall

def stalled_windows(release_after_claim):
    """Three windows with the demapper stopped from slot 15 of window 0 until
    the given number of cycles after window 2 claims row 1."""
    program = Program()
    channel = gen_cases.Channel(12)
    program.idle(200)
    claim = 200 + 33 * gen_cases.SLOT_CYCLES
    for window in range(3):
        for symbol in range(16):
            beats = gen_cases.slot_beats(channel, window & 1, symbol, gen_cases.ALL_CODES)
            idles = gen_cases.spread(len(beats), gen_cases.SLOT_CYCLES)
            if (window, symbol) == (0, 15):
                gen_cases.send(program, beats[:48], idles=idles[:48])
                start = program.model.now.lo + 1
                program.ready(2, claim + release_after_claim - start, predicted=True)
                gen_cases.send(program, beats[48:], idles=idles[48:])
            else:
                gen_cases.send(program, beats, idles=idles)
    program.end()
    return program.model


def overruns(model):
    return [event[2:] for event in model.trace if event[0] == "overrun"]


def test_stall_cuts_a_row_after_its_read_pair():
    model = stalled_windows(128)
    assert overruns(model) == [(1, list(range(2, 15)))]
    assert model.dropped_symbols == 13
    marker = (CPICH << 24) | (1 << 12) | 13
    assert model.expect[227] == (1, marker)
    assert [word >> 24 for _, word in model.expect[14:17]] == [0x0E, 0x10, 0x11]


def test_stall_past_several_claims_drops_whole_rows():
    model = stalled_windows(1300)
    assert overruns(model) == [(1, list(range(2, 15))), (2, list(range(15))), (3, list(range(15)))]
    assert model.dropped_symbols == 43


def test_stall_ending_near_a_claim_is_refused():
    for release_after_claim in (-4, -100, 500):
        with pytest.raises(ModelError):
            stalled_windows(release_after_claim)
    assert overruns(stalled_windows(-300)) == []


# Final updates

def first_window(program):
    return [word for count, word in program.model.expect if count == 0]


@pytest.mark.parametrize("delays", [4, 6])
def test_final_update_keeps_its_own_snapshot(monkeypatch, delays):
    monkeypatch.setattr(gen_cases, "DELAYS", delays)
    monkeypatch.setattr(gen_cases, "check_final_snapshot", lambda program: None)
    listed = []
    for gap, sample in ((20, 120), (20, 60), (gen_cases.UPDATE_CYCLES[delays] + 14, 120)):
        monkeypatch.setattr(gen_cases, "FINAL_GAPS", {delays: (gap,)})
        monkeypatch.setattr(gen_cases, "STRONG_SAMPLE", sample)
        program = gen_cases.final_snapshot()
        assert [result.count for result in program.model.windows] == [0, 1]
        listed.append(first_window(program))
    assert len(listed[0]) == 8
    assert listed[1] == listed[0] and listed[2] == listed[0]


def test_final_snapshot_rounds_alternate_parity_and_gap():
    program = gen_cases.final_snapshot()
    results = program.model.windows
    assert [result.total for result in results] == [8, 0] * len(gen_cases.FINAL_GAPS[6])
    assert len(program.model.expect) == 8 * len(gen_cases.FINAL_GAPS[6])
    assert program.model.dropped_symbols == 0 and program.model.update_skips == 0
    with pytest.raises(RuntimeError):
        gen_cases.check_replaced_final(program)


@pytest.mark.parametrize("delays", [4, 6])
def test_replaced_final_vector_loses_its_window(monkeypatch, delays):
    monkeypatch.setattr(gen_cases, "DELAYS", delays)
    program = gen_cases.replaced_final()
    model = program.model
    assert ("weights lost", 0, 2) in model.trace
    assert model.dropped_symbols == 2 and model.update_skips == 1
    assert model.expect[0] == (1, (CPICH << 24) | (1 << 12) | 2)
    assert [count for count, _ in model.expect] == [1, 1, 2, 2]
    with pytest.raises(RuntimeError):
        gen_cases.check_final_snapshot(program)


@pytest.mark.parametrize("delays, update", [(4, 178), (5, 254), (6, 346)])
def test_latency_of_an_overtaken_final_update(monkeypatch, delays, update):
    monkeypatch.setattr(gen_cases, "DELAYS", delays)
    last_write = update + 2
    assert gen_cases.final_latencies(4) == (update + 8, 2 * update + 5)
    assert gen_cases.final_latencies(last_write) == (update + 8, update + 7)
    assert gen_cases.final_latencies(last_write + 1) == (update + 8, update + 8)
    with pytest.raises(RuntimeError, match="waiting vector"):
        gen_cases.final_latencies(3)


def test_cycle_figures_take_the_given_value_after_the_first_update():
    program = Program()
    channel = gen_cases.Channel(16)
    program.idle(200)
    assert program.cfg_read(grake_model.REG_WEIGHT_LATENCY) == 0
    gen_cases.send(program, gen_cases.slot_beats(channel, 0, 15, [0]))
    program.idle(600)
    with pytest.raises(ModelError, match="cannot be predicted"):
        program.cfg_read(grake_model.REG_WEIGHT_LATENCY)
    assert program.cfg_read(grake_model.REG_WEIGHT_LATENCY, 354) == 354
    assert program.cfg_read(grake_model.REG_UPDATE_CYCLES, 346) == 346


def test_latency_overlap_reads_both_sets_in_every_round():
    program = gen_cases.latency_overlap()
    reads = [word & 0xFFFFFFFF for word in program.words
             if word >> 56 == 0x04 and (word >> 32) & 0xFF == grake_model.REG_WEIGHT_LATENCY]
    assert reads == [354, 684, 354, 505, 354, 415, 354, 375, 354, 360, 354, 355, 354, 354]
    assert program.model.update_skips == 0 and program.model.dropped_symbols == 0


def test_close_without_final_mark_over_a_waiting_final_vector_is_refused():
    program = Program()
    channel = gen_cases.Channel(14)
    program.idle(200)
    gen_cases.send(program, gen_cases.slot_beats(channel, 0, 2, [0, 1]), idles=[1] * 18)
    program.beat(beat_word(0, 3, 0, CPICH, ((10, 10), (10, 10))), 80)
    program.beat(beat_word(1, 0, 0, CPICH, ((10, 10), (10, 10))), 80)
    with pytest.raises(ModelError, match="not final"):
        program.beat(beat_word(1, 1, 0, CPICH, ((10, 10), (10, 10))))


def test_weight_set_that_may_be_replaced_while_the_combiner_is_busy_is_refused():
    program = Program()
    channel = gen_cases.Channel(15)
    program.idle(200)
    gen_cases.send_window(program, channel, 0, gen_cases.ALL_CODES)
    program.beat(beat_word(1, 15, 0, CPICH, ((10, 10), (10, 10))))
    program.idle(600)
    program.beat(beat_word(0, 15, 0, CPICH, ((10, 10), (10, 10))))
    with pytest.raises(ModelError, match="replaced before the combiner"):
        program.idle(1000)
        program.end()


# STATUS.SATURATED

@pytest.mark.parametrize("value, shift, expected", [
    (2047, 0, False), (2048, 0, True), (-2048, 0, False), (-2049, 0, True),
    (2047 * 64 + 31, 6, False), (2047 * 64 + 32, 6, True),
    (-2048 * 64 - 32, 6, False), (-2048 * 64 - 33, 6, True),
    (2400 * 64, 6, True), (-2100 * 64, 6, True), (1500 * 64, 6, False),
])
def test_clamped_after_rounding(value, shift, expected):
    assert clamped(value, shift) == expected
    assert clamped(value, shift) == (sat(rnd(value, shift), 12) != rnd(value, shift))


def saturating_start(ready_mode=None):
    """Window 0 at OUT_SHIFT 0, where nearly every symbol is clamped."""
    program = Program()
    channel = gen_cases.Channel(21)
    program.idle(200)
    program.cfg_write(REG_CONFIG, gen_cases.config(out_shift=0))
    if ready_mode is not None:
        program.ready(ready_mode)
    gen_cases.send_window(program, channel, 0, gen_cases.ALL_CODES)
    return program, channel


def send_window(program, channel, window, actions=None):
    gen_cases.send_crafted_window(program, channel, window, {}, actions)


def status(program, expected=None):
    return program.cfg_read(REG_STATUS, expected)


def test_saturation_is_read_once_its_window_has_surely_ended():
    program, channel = saturating_start()
    seen = []
    refused = []

    def read():
        seen.append(status(program) & (STATUS_OVERRUN | STATUS_SATURATED))

    def read_refused():
        with pytest.raises(ModelError, match="may be sending a saturated symbol"):
            status(program)
        refused.append(True)

    # Before window 0's weights, and once it has been combined
    send_window(program, channel, 1, {0: [read], 12: [read]})
    assert seen == [0, STATUS_SATURATED]
    assert len(program.model.windows[0].sums) == 16 * 15

    # While window 1 may be combining, a read of the set bit is taken
    send_window(program, channel, 2, {1: [read], 12: [read]})
    assert seen[2:] == [STATUS_SATURATED, STATUS_SATURATED]

    # A clear after window 2 has ended holds until window 3 combines, and a read
    # while it may be combining is refused
    program.cfg_write(REG_STATUS, STATUS_SATURATED)
    send_window(program, channel, 3, {0: [read], 1: [read_refused]})
    assert seen[4:] == [0] and refused == [True]


def test_clear_while_a_window_may_send_a_saturated_symbol_is_refused():
    program, channel = saturating_start()
    send_window(program, channel, 1, {12: [lambda: status(program)]})
    beats = gen_cases.slot_beats(channel, 0, 0, gen_cases.ALL_CODES)
    gen_cases.send(program, beats)
    gen_cases.send(program, gen_cases.slot_beats(channel, 0, 1, gen_cases.ALL_CODES)[:3])
    # A write of 0 or of OVERRUN alone does not clear, so it is taken
    program.cfg_write(REG_STATUS, STATUS_OVERRUN)
    with pytest.raises(ModelError, match="clearing STATUS write while window 1"):
        program.cfg_write(REG_STATUS, STATUS_SATURATED)


def test_core_reset_clears_saturation():
    program, channel = saturating_start()
    send_window(program, channel, 1)
    program.idle(6000)
    assert status(program) == STATUS_SATURATED
    program.core_reset(40)
    program.idle(300)
    assert status(program) & STATUS_SATURATED == 0
    assert [result.core_resets for result in program.model.windows] == [0, 0]


def test_paced_demapper_leaves_the_end_of_a_saturated_window_open():
    program, channel = saturating_start(ready_mode=1)
    send_window(program, channel, 1)
    program.idle(12000)
    with pytest.raises(ModelError, match="may be sending a saturated symbol"):
        status(program)


def lossy_saturation():
    """Window 0 sets the bit and a clear follows. A stall that the model does not follow starts with
    window 2, so window 1's saturated symbols may or may not be sent."""
    program, channel = saturating_start()
    send_window(program, channel, 1, {12: [lambda: status(program)],
                                      13: [lambda: program.cfg_write(REG_STATUS, STATUS_SATURATED)]})
    program.ready(2, 30000)
    for window in (2, 3, 4):
        send_window(program, channel, window)
    program.idle(40000)
    return program


def test_lossy_saturation_is_taken_from_the_expected_value():
    program = lossy_saturation()
    with pytest.raises(ModelError, match="STATUS bits 0x9 cannot be predicted"):
        status(program)

    program = lossy_saturation()
    with pytest.raises(ModelError, match="disagrees"):
        status(program, expected=STATUS_OVERRUN | STATUS_SATURATED | 0x2)

    # A set bit stays set, and a clear is refused while lossy windows may still send
    program = lossy_saturation()
    assert status(program, expected=STATUS_OVERRUN | STATUS_SATURATED) == STATUS_OVERRUN | STATUS_SATURATED
    assert status(program) == STATUS_OVERRUN | STATUS_SATURATED
    with pytest.raises(ModelError, match="may be sending a saturated symbol"):
        program.cfg_write(REG_STATUS, STATUS_SATURATED)

    # A read of 0 leaves the next read open again
    program = lossy_saturation()
    assert status(program, expected=STATUS_OVERRUN) == STATUS_OVERRUN
    with pytest.raises(ModelError, match="STATUS bits 0x8 cannot be predicted"):
        status(program)


def status_accesses(program):
    listed = []
    for word in program.program_words()[1:]:
        if (word >> 32) & 0xFF == REG_STATUS and word >> 56 in (0x03, 0x04):
            listed.append(("R" if word >> 56 == 0x04 else "W", word & 0xFFFFFFFF))
    return listed


def test_saturation_runs_read_the_bit_where_their_stimulus_sets_it():
    sticky = [("R", 0x0), ("R", 0x0), ("R", 0x0), ("R", 0x2), ("R", 0x8), ("R", 0x8), ("R", 0xA),
              ("R", 0x8), ("R", 0x8), ("W", 0x0), ("R", 0x8), ("W", 0x1), ("R", 0x8),
              ("W", 0xFFFFFFF7), ("R", 0x8), ("W", 0x8), ("R", 0x0), ("R", 0x0), ("R", 0x8), ("W", 0x8),
              ("R", 0x0), ("R", 0x0), ("R", 0x0), ("R", 0x8), ("R", 0x0)]
    assert status_accesses(gen_cases.RUNS["sat_sticky"]()) == sticky
    never = status_accesses(gen_cases.RUNS["sat_never"]())
    assert len(never) == 37 and all(value & STATUS_SATURATED == 0 for _, value in never)
    assert status_accesses(gen_cases.RUNS["sat_overrun"]()) == [
        ("R", 0x0), ("R", 0x9), ("W", 0x8), ("R", 0x1), ("W", 0x1), ("R", 0x0)]
    # The released runs whose symbols saturate
    assert status_accesses(gen_cases.stall()) == [("R", 0x1), ("W", 0x1), ("R", 0x0), ("R", 0x9),
                                                  ("W", 0x1), ("R", 0x8)]
    assert status_accesses(gen_cases.windup()) == [("R", 0x8)]
    assert status_accesses(gen_cases.bad_beats()) == [("R", 0x8)]


# Committed cases

def test_cases_replay_from_their_programs():
    names = sorted(os.listdir(CASES)) if os.path.isdir(CASES) else []
    runs = [name for name in names if os.path.isdir(os.path.join(CASES, name))]
    assert sorted(runs) == sorted(gen_cases.RUNS)
    for name in runs:
        program = read_hex(os.path.join(CASES, name, "program.hex"))
        expect = read_hex(os.path.join(CASES, name, "expect.hex"))
        replayed, mismatches = run_program(program)
        assert program[0] & 0xFFFFFFFF == len(expect), name
        assert replayed == expect, name
        assert mismatches == [], name


def test_bad_beats_reach_every_drop_rule():
    model = gen_cases.bad_beats().model
    kinds = {}
    for event in model.trace:
        key = event[1] if event[0] == "drop" else event[0]
        kinds[key] = kinds.get(key, 0) + 1
    assert kinds["delay"] == 3
    assert kinds["masked"] == 36
    assert kinds["repeat"] == 2
    assert kinds["closed slot"] == 3
    assert kinds["window lost"] == 1
    assert kinds["skip"] == 1
    assert kinds["late"] == 2 * 6 * 16
    timer_closes = [event for event in model.trace if event[0] == "close" and event[4]]
    assert [(event[2], event[3]) for event in timer_closes] == [(15, True), (14, False), (15, True),
                                                                 (15, True)]
    window_4 = [word for count, word in model.expect if count == 4]
    assert len(window_4) == 15 * 4
    assert all(word >> 28 != 1 for word in window_4)


def test_generator_is_reproducible(tmp_path):
    for name, build in gen_cases.RUNS.items():
        program = build()
        for file_name, words in (("program.hex", program.program_words()),
                                 ("expect.hex", program.expect_words())):
            path = tmp_path / f"{name}.{file_name}"
            gen_cases.write_hex(str(path), words)
            with open(os.path.join(CASES, name, file_name), "rb") as stream:
                assert path.read_bytes() == stream.read(), f"{name}/{file_name}"


# Four delays (grake4)

CASES_4 = os.path.join(ROOT, "tests", "grake4", "cases")


@pytest.fixture
def four_delays(monkeypatch):
    monkeypatch.setattr(gen_cases, "DELAYS", 4)


def test_four_delay_model_reads_its_identity():
    program = Program(4)
    program.idle(200)
    assert program.cfg_read(REG_ID) == 0x47524B04
    model = program.model
    assert model.fingers == 8 and len(model.P) == 8 and len(model.h) == 8
    assert (model.init_min, model.symbol_min, model.update_min) == (36, 8, 150)


def test_four_delay_beats_of_delays_four_to_seven_are_dropped():
    program = Program(4)
    program.idle(200)
    program.beat(beat_word(0, 0, 3, CPICH, ((10, 5), (-3, 4))), 5)
    for delay in (4, 5, 6, 7):
        program.beat(beat_word(0, 0, delay, 0, ((20, 20), (20, 20))), 5)
        program.beat(beat_word(0, 0, delay, CPICH, ((30, 30), (30, 30))), 5)
    model = program.model
    assert model.dropped_beats == 8
    assert [event[1] for event in model.trace if event[0] == "drop"] == ["delay"] * 8
    assert sorted(model.slot.u) == [6, 7]
    assert model.record[0][0] is None
    program.end()


def test_four_delay_dropped_beat_leaves_the_slot_timer_running():
    program = Program(4)
    program.idle(200)
    program.beat(beat_word(0, 0, 0, 0, ((1, 2), (3, 4))))
    program.idle(299)
    program.beat(beat_word(0, 0, 4, 1, ((5, 6), (7, 8))))
    program.idle(399)
    program.beat(beat_word(0, 0, 0, 1, ((5, 6), (7, 8))))
    assert [event[1] for event in program.model.trace if event[0] == "drop"] == ["delay", "closed slot"]
    assert program.model.record[0][0].codes == {0}
    program.end()


def test_four_delay_rls_tracks_floating_point():
    n, live, k, p_init = 8, 6, 4, 1 << 16
    rng = random.Random(8)
    coupling = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * 0.3 for _ in range(live)]
    model = [[(p_init, 0) if i == j else (0, 0) for j in range(n)] for i in range(n)]
    reference = np.eye(live, dtype=complex) * p_init
    lam = 1 - 2.0 ** -k
    worst = 0.0
    for step in range(1500):
        common = complex(rng.gauss(0, 1), rng.gauss(0, 1))
        u = [(0, 0)] * n
        for finger in range(live):
            value = (complex(rng.gauss(0, 1), rng.gauss(0, 1)) + common * coupling[finger]) * 3000
            u[finger] = (round(value.real), round(value.imag))
        model, _ = rls_update(model, u, k)

        vector = np.array([complex(*part) for part in u[:live]])
        gain = reference @ vector
        alpha = lam + (vector.conj() @ gain).real / 2.0 ** 46
        reference = (reference - np.outer(gain, gain.conj()) / (2.0 ** 46 * alpha)) / lam
        reference = (reference + reference.conj().T) / 2

        if step >= 200 and step % 100 == 0:
            diagonal = np.array([model[i][i][0] for i in range(live)])
            expected = reference.diagonal().real
            worst = max(worst, float(np.max(np.abs(diagonal - expected) / expected)))
            for silent in (6, 7):
                assert WINDUP_LEVEL <= model[silent][silent][0] < WINDUP_LEVEL * 17 // 16
    assert worst < 0.01


def test_four_delay_bad_beats_reach_every_drop_rule(four_delays):
    program = gen_cases.bad_beats()
    model = program.model
    kinds = {}
    for event in model.trace:
        key = event[1] if event[0] == "drop" else event[0]
        kinds[key] = kinds.get(key, 0) + 1
    assert kinds["delay"] == 7
    assert kinds["masked"] == 24
    assert kinds["repeat"] == 2
    assert kinds["closed slot"] == 4
    assert kinds["window lost"] == 1
    assert kinds["skip"] == 1
    assert kinds["late"] == 2 * 4 * 16
    bad = {(word >> 36) & 0x7 for word in program.words if word >> 56 == 0x01 and (word >> 36) & 0x7 >= 4}
    assert bad == {4, 5, 6, 7}
    timer_closes = [event for event in model.trace if event[0] == "close" and event[4]]
    assert [(event[2], event[3]) for event in timer_closes] == [(15, True), (14, False), (15, True),
                                                                 (15, True)]
    window_4 = [word for count, word in model.expect if count == 4]
    assert len(window_4) == 15 * 4
    assert all(word >> 28 != 1 for word in window_4)


def test_four_delay_saturation_runs_read_as_at_six(monkeypatch):
    six = status_accesses(gen_cases.RUNS["sat_sticky"]())
    monkeypatch.setattr(gen_cases, "DELAYS", 4)
    assert status_accesses(gen_cases.RUNS["sat_sticky"]()) == six
    assert status_accesses(gen_cases.RUNS["sat_overrun"]()) == [
        ("R", 0x0), ("R", 0x9), ("W", 0x8), ("R", 0x1), ("W", 0x1), ("R", 0x0)]


def test_four_delay_cases_replay_from_their_programs():
    names = sorted(os.listdir(CASES_4)) if os.path.isdir(CASES_4) else []
    runs = [name for name in names if os.path.isdir(os.path.join(CASES_4, name))]
    assert sorted(runs) == sorted(gen_cases.RUNS)
    for name in runs:
        program = read_hex(os.path.join(CASES_4, name, "program.hex"))
        expect = read_hex(os.path.join(CASES_4, name, "expect.hex"))
        replayed, mismatches = run_program(program, delays=4)
        assert program[0] & 0xFFFFFFFF == len(expect), name
        assert replayed == expect, name
        assert mismatches == [], name
    registers = read_hex(os.path.join(CASES_4, "registers", "program.hex"))
    reads = [word for word in registers if word >> 56 == 0x04 and (word >> 32) & 0xFF == REG_ID]
    assert reads and {word & 0xFFFFFFFF for word in reads} == {0x47524B04}


def test_four_delay_generator_is_reproducible(tmp_path, four_delays):
    for name, build in gen_cases.RUNS.items():
        program = build()
        for file_name, words in (("program.hex", program.program_words()),
                                 ("expect.hex", program.expect_words())):
            path = tmp_path / f"{name}.{file_name}"
            gen_cases.write_hex(str(path), words)
            with open(os.path.join(CASES_4, name, file_name), "rb") as stream:
                assert path.read_bytes() == stream.read(), f"{name}/{file_name}"


def test_four_delay_half_step_readout_sits_on_rounding_steps(four_delays):
    model = gen_cases.config_change().model
    result = model.windows[-1]
    assert result.count == 7 and all(model.P[f][f] == (4096, 0) for f in range(8))
    for h_i, h_q in result.h:
        assert (4096 * h_i) % (1 << 20) == 1 << 19
        assert (4096 * h_q) % (1 << 20) == 1 << 19


def test_four_delay_early_pieces_close_right_after_the_last_data_beat(four_delays):
    program = gen_cases.early_pieces()
    beats = [word for word in program.words if word >> 56 == 0x01]
    for last, following in zip(beats, beats[1:]):
        if (last >> 39) & 0x1F != (following >> 39) & 0x1F:
            assert (last >> 48) & 0xFF == 0 and (following >> 32) & 0xF == CPICH


# RLS engine against a floating-point RLS

RLS_P_INIT = 0x010000


def hermitian(P):
    n = len(P)
    matrix = np.zeros((n, n), dtype=complex)
    for i in range(n):
        for j in range(i, n):
            matrix[i, j] = complex(*P[i][j])
            matrix[j, i] = matrix[i, j].conjugate()
    return matrix


def smallest_eigenvalue(P):
    return float(np.linalg.eigvalsh(hermitian(P))[0])


def rls_run(seed, k, m, noise, updates, fingers=12, channel=40.0):
    """Pilots through the estimator's filter into rls_update, beside a floating-point RLS on the same u.
    Returns the smallest eigenvalue of P and the correlation of w = P h with the floating-point weights,
    after every update."""
    rng = np.random.default_rng(seed)
    gains = channel * (rng.standard_normal(fingers) + 1j * rng.standard_normal(fingers))
    lam = 1 - 2.0 ** -k
    model = [[(RLS_P_INIT, 0) if i == j else (0, 0) for j in range(fingers)] for i in range(fingers)]
    reference = np.eye(fingers, dtype=complex) * RLS_P_INIT
    h = [(0, 0)] * fingers
    smallest, correlation = [], []
    for _ in range(updates):
        u = []
        for finger in range(fingers):
            pilot = gains[finger] * (1 + 1j) + noise * complex(*rng.standard_normal(2))
            p_i, p_q = (max(-128, min(127, int(np.floor(part + 0.5)))) for part in (pilot.real, pilot.imag))
            h_i, h_q = h[finger]
            e_i = ((p_i + p_q) << 8) - h_i
            e_q = ((p_q - p_i) << 8) - h_q
            u.append((sat(e_i, 18), sat(e_q, 18)))
            h[finger] = (sat(h_i + rnd(e_i, m), 18), sat(h_q + rnd(e_q, m), 18))
        model, _ = rls_update(model, u, k)

        vector = np.array([complex(*part) for part in u])
        gain = reference @ vector
        alpha = lam + (vector.conj() @ gain).real / 2.0 ** 46
        reference = (reference - np.outer(gain, gain.conj()) / (2.0 ** 46 * alpha)) / lam
        reference = (reference + reference.conj().T) / 2

        matrix = hermitian(model)
        smallest.append(float(np.linalg.eigvalsh(matrix)[0]))
        estimate = np.array([complex(*part) for part in h])
        weights, expected = matrix @ estimate, reference @ estimate
        correlation.append(abs(np.vdot(weights, expected)) / (np.linalg.norm(weights) * np.linalg.norm(expected)))
    return np.array(smallest), np.array(correlation)


# Twelve fingers with channel parts of standard deviation 40, at pilot noise 3 with M 7 and K 4, and at
# every K and M with pilot noise 40 to 60. The default run takes the first seed of each, --full-rls all four.
LOW_NOISE = [(seed, 4, 7, 3.0) for seed in (1, 2, 3, 4)]
HIGH_NOISE = [(seed, k, m, noise) for seed in (13, 10, 11, 12)
              for k in (4, 6, 8) for m in (3, 5, 7) for noise in (40.0, 50.0, 60.0)]
TRACKING_BOUND = 0.99


def rls_params(settings):
    first = settings[0][0]
    return [setting if setting[0] == first else pytest.param(*setting, marks=pytest.mark.full_rls)
            for setting in settings]


@functools.lru_cache(maxsize=None)
def cached_rls_run(seed, k, m, noise):
    return rls_run(seed, k, m, noise, updates=400)


def check_positive_definite(smallest):
    lost = np.flatnonzero(smallest <= 0)
    assert lost.size == 0, f"P not positive definite after update {lost[0]} (smallest eigenvalue {smallest[lost[0]]:.4g})"


def check_tracking(correlation):
    below = np.flatnonzero(correlation <= TRACKING_BOUND)
    assert below.size == 0, (f"w = P h has a correlation of {TRACKING_BOUND} or less with the floating-point "
                             f"weights in {below.size} of {correlation.size} updates, from update {below[0]}, "
                             f"lowest {correlation.min():.4f}")


@pytest.mark.parametrize("seed, k, m, noise", rls_params(LOW_NOISE) + rls_params(HIGH_NOISE))
def test_rls_update_keeps_p_positive_definite(seed, k, m, noise):
    check_positive_definite(cached_rls_run(seed, k, m, noise)[0])


@pytest.mark.parametrize("seed, k, m, noise", rls_params(HIGH_NOISE))
def test_rls_weights_track_floating_point_at_high_noise(seed, k, m, noise):
    check_tracking(cached_rls_run(seed, k, m, noise)[1])


@pytest.mark.parametrize("seed, k, m, noise", rls_params(LOW_NOISE))
def test_rls_weights_track_floating_point_at_low_noise(seed, k, m, noise):
    check_tracking(cached_rls_run(seed, k, m, noise)[1])


# RLS cases: the generator refuses a case with a wrong sign, and P must stay positive definite at every update

@pytest.fixture
def checked_updates(monkeypatch):
    smallest = []
    original = grake_model.rls_update

    def checked(P, u, k):
        new, info = original(P, u, k)
        smallest.append(smallest_eigenvalue(new))
        return new, info

    monkeypatch.setattr(grake_model, "rls_update", checked)
    return smallest


@pytest.mark.parametrize("delays", [6, 4])
@pytest.mark.parametrize("name, updates", [("rls_long", 320), ("rls_strong", 144)])
def test_rls_cases_keep_signs_and_p_positive_definite(monkeypatch, checked_updates, delays, name, updates):
    monkeypatch.setattr(gen_cases, "DELAYS", delays)
    sent = {}
    monkeypatch.setattr(gen_cases, "check_signs", lambda program, known, _: sent.update(known))
    program = gen_cases.RUNS[name]()
    assert len(checked_updates) == updates
    assert min(checked_updates) > 0
    errors = gen_cases.sign_errors(program, sent)
    assert sorted(errors) == list(range(gen_cases.RLS_WINDOWS if name == "rls_long" else 9))
    assert sum(errors.values()) == 0, errors


def test_rls_case_refused_on_a_wrong_sign(monkeypatch):
    check_signs = gen_cases.check_signs
    sent = {}
    monkeypatch.setattr(gen_cases, "check_signs", lambda program, known, _: sent.update(known))
    program = gen_cases.rls_strong()
    key = next(iter(sent))
    sent[key] = -sent[key]
    with pytest.raises(RuntimeError, match=r"rls_strong: wrong soft-symbol signs by window \{0: \d+"):
        check_signs(program, sent, "rls_strong")
