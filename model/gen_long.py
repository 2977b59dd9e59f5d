"""Writes the long paced full-load case, too long for the sign-off bench, into a build folder."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import ALL_CODES, Channel, finish, nominal_cycles, read_counters, send_window  # noqa: E402
from grake_model import CPICH, Program, write_hex  # noqa: E402

SYMBOLS_PER_WINDOW = 16 * len(ALL_CODES)


def long_rate(windows, seed):
    program = Program()
    channel = Channel(seed)
    program.idle(200)
    program.ready(1)

    # Rate over every window after the first two, counted at the input
    for window in range(windows):
        if window == 2:
            program.rate_start()
        send_window(program, channel, window, ALL_CODES)
    program.rate_stop()

    program.idle(12000)
    read_counters(program)
    return finish(program)


def check_stream(program, windows):
    """The listed stream must be every soft symbol of every window, with no marker."""
    listed = program.model.expect
    markers = sum((word >> 24) & 0xF == CPICH for _, word in listed)
    if markers:
        raise RuntimeError(f"the model lists {markers} markers")
    if len(listed) != windows * SYMBOLS_PER_WINDOW:
        raise RuntimeError(f"the model lists {len(listed)} soft symbols, "
                           f"expected {windows * SYMBOLS_PER_WINDOW}")
    if [count for count, _ in listed[::SYMBOLS_PER_WINDOW]] != list(range(windows)):
        raise RuntimeError("the listed windows are not 0 to the last in order")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(root, "build", "long", "tests", "cases", "long_rate"))
    parser.add_argument("--windows", type=int, default=320)
    parser.add_argument("--seed", type=int, default=113)
    arguments = parser.parse_args()
    if arguments.windows < 3:
        parser.error("--windows must be at least 3, since the rate is counted from window 2")

    program = long_rate(arguments.windows, arguments.seed)
    check_stream(program, arguments.windows)

    os.makedirs(arguments.out, exist_ok=True)
    words = program.program_words()
    expected = program.expect_words()
    write_hex(os.path.join(arguments.out, "program.hex"), words)
    write_hex(os.path.join(arguments.out, "expect.hex"), expected)
    print(f"long_rate {arguments.windows} windows, {len(words)} words, {len(expected)} expected, "
          f"{nominal_cycles(words)} cycles")


if __name__ == "__main__":
    main()
