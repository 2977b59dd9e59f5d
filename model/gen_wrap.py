"""Writes the cases of a window count 65,536 windows on, too long for the sign-off bench, into a build folder."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import Channel, config, finish, nominal_cycles, send, slot_beats  # noqa: E402
from grake_model import (  # noqa: E402
    COMBINE_OVERHEAD_MAX, CPICH, NUM_DELAYS, UPDATE_MAX, UPDATE_MIN, UPDATE_START_MAX, WEIGHT_SET_MAX, Program,
    beat_word, write_hex,
    REG_COMMAND, REG_CONFIG, REG_DROPPED_SYMBOLS, REG_STATUS, REG_WINDOW_COUNT,
)

WRAP = 1 << 16

# Window spacing
# Each window between the two of parity 0 holds slot 15 alone, which the
# timer closes as the window's final close, so each one asks for an update
# and is given weights. The model bounds an update and a window's combining
# only to ranges, and it refuses a weight set that may come before the
# combiner has taken the one ahead, so the windows stand far enough apart for
# the longest update and combining ahead of the shortest next update: 600
# cycles at six delays and 750 at four.
SPACING_MARGIN = 14
PIECE_GAP = 3
FILLER_SLOT = 15


def filler_cycles(delays):
    longest = UPDATE_START_MAX + UPDATE_MAX + WEIGHT_SET_MAX + COMBINE_OVERHEAD_MAX
    return longest - UPDATE_MIN[delays] + SPACING_MARGIN


# The one window with a data beat writes a row of parity 1 and ends at a
# timer close that is not a final close. Its symbol is counted as dropped and
# reported by the marker ahead of the next window that sends a symbol.
DATA_WINDOW = 40001
DATA_ROW = 5

CASES = ("wrap_row", "wrap_pieces")


def filler(program, channel, window, with_data):
    parity = window & 1
    delays = gen_cases.DELAYS
    if with_data:
        channel.new_slot([0])
        beats = [beat_word(parity, DATA_ROW, 0, 0, channel.data(0, 0)),
                 beat_word(parity, DATA_ROW, 0, CPICH, channel.piece(0))]
    else:
        channel.new_slot([])
        pieces = [window % delays, (window + 1) % delays][:1 + window % 2]
        beats = [beat_word(parity, FILLER_SLOT, delay, CPICH, channel.piece(delay)) for delay in pieces]
    for word in beats[:-1]:
        program.beat(word, PIECE_GAP - 1)
    program.beat(beats[-1])
    program.idle(filler_cycles(delays) - PIECE_GAP * (len(beats) - 1) - 1)


def wrap(name, fillers=WRAP - 1, data_window=DATA_WINDOW, seed=121):
    """Window 0 writes code 0 in every row of parity 0, window fillers + 1 of the same parity writes row 0
    alone (wrap_row) or sends CPICH pieces alone (wrap_pieces). WINDOW_COUNT is read once before the last
    filler, at 0xFFFF by default, and again at the end, after the wrap."""
    if fillers % 2 == 0 or data_window % 2 == 0:
        raise ValueError("the windows between and the one with a data beat must leave parity 0 to the last")
    program = Program(gen_cases.DELAYS)
    channel = Channel(seed)
    program.idle(200)

    program.cfg_write(REG_CONFIG, config(update_per_window=1))
    for symbol in range(16):
        send(program, slot_beats(channel, 0, symbol, [0]))
    program.idle(1000)
    program.cfg_write(REG_CONFIG, config())

    for window in range(1, fillers + 1):
        filler(program, channel, window, window == data_window)
        if window == fillers - 1:
            highest = program.cfg_read(REG_WINDOW_COUNT)
            if highest != fillers & 0xFFFF:
                raise RuntimeError(f"WINDOW_COUNT reads {highest} ahead of the last filler, expected {fillers}")

    program.idle(1000)
    program.cfg_write(REG_CONFIG, config(update_per_window=1))
    program.cfg_write(REG_COMMAND, 1)
    program.idle(300)

    codes = [0] if name == "wrap_row" else []
    send(program, slot_beats(channel, 0, 0, codes))
    send(program, slot_beats(channel, 0, 15, []))
    program.idle(5000)
    for address in (REG_WINDOW_COUNT, REG_DROPPED_SYMBOLS, REG_STATUS):
        program.cfg_read(address)
    finish(program)
    check_stream(program, name, fillers + 1, data_window)
    return program


def check_stream(program, name, last, data_window):
    """Window 0's sixteen rows, and for wrap_row the marker of the lost window and row 0 of the last."""
    listed = program.model.expect
    if [(count, word >> 24) for count, word in listed[:16]] != [(0, row << 4) for row in range(16)]:
        raise RuntimeError("window 0 does not send code 0 of its sixteen rows")
    expected = []
    if name == "wrap_row":
        if data_window < last:
            expected.append((last & 0xFFFF, (CPICH << 24) | ((last & 0xFFF) << 12) | 1))
        expected.append((last & 0xFFFF, 0x00))
    tail = [(count, word if word >> 24 == CPICH else word >> 24) for count, word in listed[16:]]
    if tail != expected:
        raise RuntimeError(f"{name} lists {tail} after window 0, expected {expected}")
    if program.model.window_count != last + 1:
        raise RuntimeError(f"the model counts {program.model.window_count} windows, expected {last + 1}")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", type=int, choices=(4, NUM_DELAYS), default=NUM_DELAYS)
    parser.add_argument("--out", default=os.path.join(root, "build", "count_wrap", "grake", "tests", "cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    gen_cases.DELAYS = arguments.delays

    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"no case {name}")
        program = wrap(name)
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        words = program.program_words()
        expected = program.expect_words()
        write_hex(os.path.join(folder, "program.hex"), words)
        write_hex(os.path.join(folder, "expect.hex"), expected)
        print(f"{name} at {arguments.delays} delays: {len(words)} words, {len(expected)} expected, "
              f"{nominal_cycles(words)} cycles")


if __name__ == "__main__":
    main()
