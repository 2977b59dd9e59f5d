"""Writes the bench cases of the STATUS.SATURATED test into a build folder."""

import argparse
import os
import sys
from functools import partial

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from grake_model import (  # noqa: E402
    NUM_DELAYS, SLOT_CYCLES, Grake, ModelError, Program, beat_word, combine, rnd, sat, span,
    write_hex, REG_CONFIG, REG_DROPPED_SYMBOLS, REG_STATUS,
)
from gen_cases import (  # noqa: E402
    ALL_CODES, ROW_CUT_RELEASE, Channel, config, nominal_cycles, send, slot_beats, spread,
)

SATURATED = 1 << 3
SOFT_MAX = 2047
SOFT_MIN = -2048

# Beats of a slot sent before a register access placed in it. A read after
# BUSY_READ_BEATS beats of a window's first slot falls inside the RLS update
# that the window's first beat started, so it sees RLS_BUSY.
ACCESS_AFTER_BEATS = 3
BUSY_READ_BEATS = 20

# OUT_SHIFT of the crafted windows. At the reset value of 8 the weights of
# the first windows are too small for both parts of a symbol to reach a limit.
WORKING_SHIFT = 6


# Model with the trial bit

class SaturationModel(Grake):
    """The reference model with a sticky STATUS.SATURATED on top.

    A window's soft symbols leave somewhere between the first and the end of
    its combining, so a STATUS access that may fall inside a window with a
    saturated symbol is refused, unless the bit is already set for a read.
    """

    def __init__(self, delays=NUM_DELAYS):
        self.epoch = -1
        self.combined = []
        super().__init__(delays)

    def _reset_core(self, release):
        super()._reset_core(release)
        self.epoch += 1
        self.saturated = False
        self.unsent = []

    def _weights(self, result, update_end):
        super()._weights(result, update_end)
        result.epoch = self.epoch
        self.combined.append(result)
        self.unsent.append(result)

    def _settle_saturation(self, effect, clearing):
        for result in list(self.unsent):
            if span(effect, result.end)[0] > 0:
                self.unsent.remove(result)
                if saturated_symbols(result, self.delays):
                    self.saturated = True
            elif span(result.first, effect)[0] > 0:
                continue
            elif saturated_symbols(result, self.delays) and (clearing or not self.saturated):
                raise ModelError(f"STATUS access while window {result.count} may be sending "
                                 "a saturated symbol")

    def read(self, address, effect):
        value = super().read(address, effect)
        if address == REG_STATUS and value is not None:
            self._settle_saturation(effect, clearing=False)
            value |= SATURATED if self.saturated else 0
        return value

    def _write(self, address, data, effect, certain):
        if address == REG_STATUS and data & SATURATED:
            if not certain:
                raise ModelError("uncertain STATUS write")
            self._settle_saturation(effect, clearing=True)
            self.saturated = False
        super()._write(address, data, effect, certain)


def saturation_program():
    program = Program()
    program.model = SaturationModel()
    return program


# Soft symbols before the clamp

def unclamped(weights, row, code, delays=NUM_DELAYS):
    acc_i = acc_q = 0
    for delay in range(delays):
        if delay not in row.mask:
            continue
        for antenna in (0, 1):
            w_i, w_q = weights[2 * delay + antenna]
            y_i, y_q = row.samples[(delay, code)][antenna]
            acc_i += w_i * y_i + w_q * y_q
            acc_q += w_i * y_q - w_q * y_i
    return acc_i, acc_q


def symbols(result, delays=NUM_DELAYS):
    """Every sent soft symbol of a window as (row, code, z_i, z_q, soft_i, soft_q), unclamped."""
    listed = []
    for row_index in sorted(result.rows):
        row = result.rows[row_index]
        for code in sorted(row.codes):
            if (row_index, code) in result.dropped:
                continue
            z_i, z_q = unclamped(result.weights, row, code, delays)
            soft_i, soft_q = rnd(z_i, result.shift), rnd(z_q, result.shift)
            if (sat(soft_i, 12), sat(soft_q, 12)) != combine(result.weights, row, code, result.shift, delays):
                raise RuntimeError("unclamped sum disagrees with the model's soft symbol")
            listed.append((row_index, code, z_i, z_q, soft_i, soft_q))
    return listed


def is_saturated(value):
    return not SOFT_MIN <= value <= SOFT_MAX


def saturated_symbols(result, delays=NUM_DELAYS):
    return [item for item in symbols(result, delays) if is_saturated(item[4]) or is_saturated(item[5])]


# Crafted symbols
# The weights depend on the pilots alone, so a first pass of a run gives the
# weights of each window, and the second replaces the data beats of a chosen
# symbol with samples that put its sums where wanted.

def target_range(kind, shift):
    """Range of an unclamped sum for a kind of part at a shift of at least 1."""
    unit = 1 << shift
    half = unit >> 1
    if kind == "top":
        # Rounds to 2047 from above 2047 x 2^shift
        return SOFT_MAX * unit + 1, SOFT_MAX * unit + half - 1
    if kind == "bottom":
        # Rounds to -2048 from below -2048 x 2^shift
        return SOFT_MIN * unit - half, SOFT_MIN * unit - 1
    if kind == "over":
        return 2100 * unit, 2400 * unit
    if kind == "under":
        return -2400 * unit, -2100 * unit
    if kind == "inside":
        return -1500 * unit, 1500 * unit
    raise ValueError(kind)


SAMPLES = np.arange(-128, 128, dtype=np.int64)
GRID_I, GRID_Q = (axis.ravel() for axis in np.meshgrid(SAMPLES, SAMPLES, indexing="ij"))


def finger_sums(weight):
    w_i, w_q = weight
    return w_i * GRID_I + w_q * GRID_Q, w_i * GRID_Q - w_q * GRID_I


def solve(weights, range_i, range_q, seed):
    """Samples of the twelve fingers whose sums fall in both ranges.

    The minimum-norm real solution for the middle of the ranges, rounded,
    fixes ten fingers, and a search over every sample pair of the two
    strongest fingers puts both sums inside.
    """
    n = len(weights)
    centre = complex((range_i[0] + range_i[1]) / 2, (range_q[0] + range_q[1]) / 2)
    power = sum(w_i * w_i + w_q * w_q for w_i, w_q in weights)
    fingers = sorted(range(n), key=lambda f: -(weights[f][0] ** 2 + weights[f][1] ** 2))
    first, second = fingers[0], fingers[1]

    samples = []
    for w_i, w_q in weights:
        value = complex(w_i, w_q) * centre / power
        samples.append((max(-128, min(127, round(value.real))), max(-128, min(127, round(value.imag)))))
    rest_i = rest_q = 0
    for finger in fingers[2:]:
        (w_i, w_q), (y_i, y_q) = weights[finger], samples[finger]
        rest_i += w_i * y_i + w_q * y_q
        rest_q += w_i * y_q - w_q * y_i

    first_i, first_q = finger_sums(weights[first])
    second_i, second_q = finger_sums(weights[second])
    order = np.argsort(second_i, kind="stable")
    sorted_i, sorted_q = second_i[order], second_q[order]
    low = np.searchsorted(sorted_i, range_i[0] - rest_i - first_i, "left")
    high = np.searchsorted(sorted_i, range_i[1] - rest_i - first_i, "right")
    candidates = np.nonzero(high > low)[0]
    np.random.default_rng(seed).shuffle(candidates)
    for index in candidates:
        sums_q = sorted_q[low[index]:high[index]] + first_q[index] + rest_q
        hits = np.nonzero((sums_q >= range_q[0]) & (sums_q <= range_q[1]))[0]
        if hits.size:
            other = order[low[index] + hits[0]]
            samples[first] = (int(GRID_I[index]), int(GRID_Q[index]))
            samples[second] = (int(GRID_I[other]), int(GRID_Q[other]))
            return samples
    raise RuntimeError("no samples put the symbol's sums in range")


def craft(first_pass, designs):
    """Samples for each designed symbol, (window, row, code) -> twelve finger samples."""
    results = {result.count: result for result in first_pass.model.combined if result.epoch == 0}
    crafted = {}
    for (window, row, code), (kind_i, kind_q) in sorted(designs.items()):
        result = results[window]
        seed = (window << 8) | (row << 4) | code
        crafted[(window, row, code)] = solve(result.weights, target_range(kind_i, result.shift),
                                             target_range(kind_q, result.shift), seed)
    return crafted


def with_samples(word, window, crafted):
    symbol = (word >> 39) & 0xF
    code = (word >> 32) & 0xF
    delay = (word >> 36) & 0x7
    samples = crafted.get((window, symbol, code))
    if samples is None:
        return word
    parity = (word >> 43) & 1
    return beat_word(parity, symbol, delay, code, (samples[2 * delay], samples[2 * delay + 1]))


# Stimulus

def send_window(program, channel, window, crafted, actions=None, slots=16, codes=ALL_CODES):
    """A window of slots with register accesses, keyed by slot or by slot and beats sent ahead."""
    placed = {}
    for key, listed in (actions or {}).items():
        slot, ahead = key if isinstance(key, tuple) else (key, ACCESS_AFTER_BEATS)
        placed.setdefault(slot, []).append((ahead, listed))
    for symbol in range(slots):
        beats = [with_samples(word, window, crafted) for word in slot_beats(channel, window & 1, symbol, codes)]
        idles = spread(len(beats), SLOT_CYCLES)
        sent = 0
        for ahead, listed in sorted(placed.get(symbol, []), key=lambda item: item[0]):
            send(program, beats[sent:ahead], idles=idles[sent:ahead])
            sent = ahead
            for action in listed:
                action()
        send(program, beats[sent:], idles=idles[sent:])


def finish(program):
    program.drain(20000)
    program.end()
    return program


# Runs
# Each run takes the crafted samples and returns its program. RUNS names the
# symbols to craft in each, by window, row and code, with the kind of each part.

def sat_sticky(crafted):
    program = saturation_program()
    channel = Channel(301)
    status = partial(program.cfg_read, REG_STATUS)

    def write(value):
        return partial(program.cfg_write, REG_STATUS, value)

    program.idle(200)
    status()
    program.cfg_write(REG_CONFIG, config(update_per_window=1, out_shift=WORKING_SHIFT))

    # Window 0 has symbols at both limits, window 1 saturates its last symbol in Q alone
    send_window(program, channel, 0, crafted, {12: [status]})
    send_window(program, channel, 1, crafted, {12: [status]})

    # Held over reads and over windows 2 and 3, which do not saturate
    send_window(program, channel, 2, crafted, {(0, BUSY_READ_BEATS): [status], 11: [status], 12: [status]})
    send_window(program, channel, 3, crafted, {(0, BUSY_READ_BEATS): [status], 11: [status]})

    # Writes of 0, of OVERRUN and of every other bit leave it set, and a write of 1 clears it
    send_window(program, channel, 4, crafted, {
        11: [status, write(0x0), status],
        12: [write(0x1), status],
        13: [write(0xFFFFFFF7), status],
        14: [write(SATURATED), status],
    })

    # Window 5 saturates its last symbol in both parts. Window 6 has no final
    # close and is dropped, so window 7 starts with a marker, which comes
    # right after that symbol.
    send_window(program, channel, 5, crafted, {12: [status]})
    send_window(program, channel, 6, crafted, {11: [status], 12: [write(SATURATED)], 13: [status]}, slots=15)
    program.idle(1000)
    send_window(program, channel, 7, crafted, {12: [status]})

    # Window 8 saturates one symbol in I alone, then a core reset clears the bit
    send_window(program, channel, 8, crafted, {11: [status]})
    program.idle(6000)
    status()
    program.core_reset(40)
    program.idle(300)
    status()
    return finish(program)


def sat_never(crafted):
    program = saturation_program()
    channel = Channel(302)
    status = partial(program.cfg_read, REG_STATUS)
    reads = {(0, BUSY_READ_BEATS): [status], 2: [status], 6: [status], 10: [status], 14: [status]}

    program.idle(200)
    status()
    program.cfg_write(REG_CONFIG, config(update_per_window=1, out_shift=WORKING_SHIFT))
    for window in range(4):
        send_window(program, channel, window, crafted, reads)

    # Window 4 is dropped, so window 5 starts with a marker
    send_window(program, channel, 4, crafted, reads, slots=15)
    program.idle(1000)
    for window in (5, 6):
        send_window(program, channel, window, crafted, reads)
    program.idle(6000)
    status()
    program.cfg_read(REG_DROPPED_SYMBOLS)
    return finish(program)


def sat_overrun(crafted):
    """The predicted stall of the bench's stall run, with every window at shift 3."""
    program = saturation_program()
    channel = Channel(106)
    program.idle(200)
    program.cfg_write(REG_CONFIG, config(out_shift=3))
    program.cfg_read(REG_STATUS)

    # The demapper stops in slot 15 of window 0 and starts again 128 cycles
    # after window 2 claims row 1, so codes 2 to 14 of that row are dropped.
    # The claim is counted from the first beat, because the register accesses
    # ahead of it take a time that the bench does not fix.
    opening = program.model.now.lo
    claim = opening + (2 * 16 + 1) * SLOT_CYCLES
    for window in range(3):
        for symbol in range(16):
            beats = slot_beats(channel, window & 1, symbol, ALL_CODES)
            idles = spread(len(beats), SLOT_CYCLES)
            if (window, symbol) == (0, 15):
                send(program, beats[:48], idles=idles[:48])
                start = program.model.now.lo + 1
                program.ready(2, claim + ROW_CUT_RELEASE - start, predicted=True)
                send(program, beats[48:], idles=idles[48:])
            else:
                send(program, beats, idles=idles)
    program.idle(6000)
    program.cfg_read(REG_DROPPED_SYMBOLS)

    # Each bit clears alone
    program.cfg_read(REG_STATUS)
    program.cfg_write(REG_STATUS, SATURATED)
    program.cfg_read(REG_STATUS)
    program.cfg_write(REG_STATUS, 0x1)
    program.cfg_read(REG_STATUS)
    return finish(program)


RUNS = {
    "sat_sticky": (sat_sticky, {
        (0, 3, 4): ("top", "bottom"),
        (0, 9, 10): ("bottom", "top"),
        (1, 15, 14): ("inside", "under"),
        (5, 15, 14): ("under", "over"),
        (8, 7, 3): ("over", "inside"),
    }),
    "sat_never": (sat_never, {
        (1, 2, 0): ("top", "inside"),
        (1, 5, 7): ("inside", "bottom"),
        (2, 8, 1): ("bottom", "top"),
        (3, 0, 0): ("top", "top"),
        (3, 15, 14): ("bottom", "bottom"),
        (5, 0, 0): ("top", "bottom"),
    }),
    "sat_overrun": (sat_overrun, {}),
}


# What each run must show, checked on the model's own account

def check_designs(program, designs):
    results = {result.count: result for result in program.model.combined if result.epoch == 0}
    for (window, row, code), kinds in designs.items():
        found = [item for item in symbols(results[window]) if item[:2] == (row, code)]
        if len(found) != 1:
            raise RuntimeError(f"crafted symbol {window}/{row}/{code} is not sent")
        _, _, z_i, z_q, _, _ = found[0]
        shift = results[window].shift
        for kind, value in zip(kinds, (z_i, z_q)):
            low, high = target_range(kind, shift)
            if not low <= value <= high:
                raise RuntimeError(f"crafted symbol {window}/{row}/{code} misses its {kind} range")


def saturation_by_window(program):
    return {(result.epoch, result.count): saturated_symbols(result) for result in program.model.combined}


def check_sat_sticky(program):
    # Window -> the one saturated symbol and its saturated parts
    expected = {1: (15, 14, (False, True)), 5: (15, 14, (True, True)), 8: (7, 3, (True, False))}
    for (_, window), listed in saturation_by_window(program).items():
        if window not in expected:
            if listed:
                raise RuntimeError(f"window {window} saturates")
            continue
        row, code, parts = expected[window]
        if [(item[0], item[1]) for item in listed] != [(row, code)]:
            raise RuntimeError(f"window {window} does not saturate row {row}, code {code} alone")
        if tuple(is_saturated(value) for value in listed[0][4:]) != parts:
            raise RuntimeError(f"window {window} saturates the wrong part")
    markers = [word for count, word in program.model.expect if (word >> 24) & 0xF == 15]
    if markers != [(15 << 24) | (7 << 12) | 15 * len(ALL_CODES)]:
        raise RuntimeError("window 7 does not start with the marker of window 6")


def check_sat_never(program):
    listed = [item for items in saturation_by_window(program).values() for item in items]
    if listed:
        raise RuntimeError("sat_never saturates a symbol")
    limits = [item for result in program.model.combined for item in symbols(result)
              if {item[4], item[5]} & {SOFT_MAX, SOFT_MIN}]
    if len(limits) < 6:
        raise RuntimeError("sat_never has fewer than six symbols at a limit")
    if not any((word >> 24) & 0xF == 15 for _, word in program.model.expect):
        raise RuntimeError("sat_never has no marker")


def check_sat_overrun(program):
    if not any(event[0] == "overrun" for event in program.model.trace):
        raise RuntimeError("sat_overrun has no overrun")
    if not all(saturated_symbols(result) for result in program.model.combined):
        raise RuntimeError("a window of sat_overrun does not saturate")


CHECKS = {"sat_sticky": check_sat_sticky, "sat_never": check_sat_never, "sat_overrun": check_sat_overrun}


def build(name):
    run, designs = RUNS[name]
    crafted = craft(run({}), designs) if designs else {}
    program = run(crafted)
    check_designs(program, designs)
    CHECKS[name](program)
    return program


def status_reads(words):
    return sum(1 for word in words if word >> 56 == 0x04 and (word >> 32) & 0xFF == REG_STATUS)


def write_run(name, program, folder):
    os.makedirs(folder, exist_ok=True)
    words = program.program_words()
    write_hex(os.path.join(folder, "program.hex"), words)
    write_hex(os.path.join(folder, "expect.hex"), program.expect_words())
    lines = []
    for result in program.model.combined:
        for row, code, _, _, soft_i, soft_q in saturated_symbols(result):
            lines.append(f"window {result.count:2d} row {row:2d} code {code:2d} shift {result.shift:2d} "
                         f"I {soft_i:6d} Q {soft_q:6d}")
    with open(os.path.join(folder, "saturated.txt"), "w") as stream:
        stream.write("".join(line + "\n" for line in lines))
    return words, len(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder that receives NAME/program.hex and expect.hex")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    for name in arguments.runs:
        program = build(name)
        words, saturated = write_run(name, program, os.path.join(arguments.out, name))
        print(f"{name:12s} {len(words):6d} words {len(program.expect_words()):5d} expected "
              f"{nominal_cycles(words):7d} cycles {status_reads(words):3d} STATUS reads "
              f"{saturated:4d} saturated symbols")


if __name__ == "__main__":
    main()
