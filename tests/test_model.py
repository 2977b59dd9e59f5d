"""Checks of the reference model that the bench runs cannot make."""

import os
import random
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from grake_model import (  # noqa: E402
    CPICH, ModelError, Program, beat_word, read_hex, reciprocal, rls_update, rnd, run_program,
    sat, signed, REG_CONFIG,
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
