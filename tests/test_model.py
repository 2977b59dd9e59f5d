"""Checks of the reference model that the bench runs cannot make."""

import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
import gen_wrap  # noqa: E402
from grake_model import (  # noqa: E402
    CPICH, ModelError, Program, beat_word, clamped, read_hex, reciprocal, rls_update, rnd, run_program,
    sat, signed, REG_CONFIG, REG_ID, REG_STATUS, STATUS_OVERRUN, STATUS_SATURATED,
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


# Alpha clamp

def test_alpha_clamp():
    n = 12
    identity = [[(1 << 16, 0) if i == j else (0, 0) for j in range(n)] for i in range(n)]
    _, info = rls_update(identity, [(0, 0)] * n, 4)
    assert info["alpha"] == (1 << 14) - (1 << 10)

    full = [[((1 << 23) - 1, 0) if i == j else (0, 0) for j in range(n)] for i in range(n)]
    big = [((1 << 17) - 1, -(1 << 17))] * n
    _, info = rls_update(full, big, 8)
    assert info["alpha"] == (1 << 18) - 1
    assert info["q"] == 4096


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
                assert (1 << 22) <= model[silent][silent][0] < (1 << 22) * 17 // 16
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
        run_program([header, 0x0D << 56])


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


@pytest.mark.parametrize("fillers, data_window, listed", [(1, gen_wrap.DATA_WINDOW, [0x00]),
                                                          (9, 5, [0x0F, 0x00])])
def test_row_of_an_earlier_window_of_the_parity_is_not_combined(fillers, data_window, listed):
    rows = gen_wrap.wrap("wrap_row", fillers=fillers, data_window=data_window)
    assert [word >> 24 for _, word in rows.model.expect[16:]] == listed
    pieces = gen_wrap.wrap("wrap_pieces", fillers=fillers, data_window=data_window)
    assert len(pieces.model.expect) == 16
    assert pieces.model.dropped_symbols == len(listed) - 1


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
                assert (1 << 22) <= model[silent][silent][0] < (1 << 22) * 17 // 16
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
