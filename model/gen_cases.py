"""Writes tests/cases/NAME/program.hex and expect.hex from the reference model, or with --delays 4 the
cases of grake4 into tests/grake4/cases."""

import argparse
import math
import os
import random
import sys
from functools import partial

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import grake_model  # noqa: E402
from grake_model import (  # noqa: E402
    CPICH, NUM_DELAYS, SLOT_CYCLES, SOFT_MAX, SOFT_MIN, Program, Row, beat_word, combine, rnd, signed, window_sums,
    write_hex,
    REG_ID, REG_CODE_MASK, REG_CONFIG, REG_P_INIT, REG_COMMAND, REG_STATUS,
    REG_DROPPED_SYMBOLS, REG_DROPPED_BEATS, REG_WINDOW_COUNT, REG_UPDATE_COUNT,
    REG_UPDATE_CYCLES, REG_WEIGHT_LATENCY, REG_UPDATE_SKIPS, STATUS_OVERRUN, STATUS_SATURATED, WINDUP_LEVEL,
)

from saturation import check_designs, craft, saturated_by_window, with_samples  # noqa: E402

ALL_CODES = list(range(15))
ALL_REGISTERS = [REG_ID, REG_CODE_MASK, REG_CONFIG, REG_P_INIT, REG_COMMAND, REG_STATUS,
                 REG_DROPPED_SYMBOLS, REG_DROPPED_BEATS, REG_WINDOW_COUNT, REG_UPDATE_COUNT,
                 REG_UPDATE_CYCLES, REG_WEIGHT_LATENCY, REG_UPDATE_SKIPS]
FIGURE_UPDATE_CYCLES = 0
FIGURE_WEIGHT_LATENCY = 1

# Delays per antenna of the block the cases are written for, set by --delays
DELAYS = NUM_DELAYS


def config(update_per_window=0, k=4, m=3, out_shift=8):
    return update_per_window | (k << 4) | (m << 8) | (out_shift << 12)


# Channel

class Channel:
    """Static multipath channel seen by the finger bank, with a common interferer."""

    def __init__(self, seed, path_gains=(1.0, 0.75, 0.5, 0.35, 0.2, 0.08), amplitude=20.0,
                 pilot=20.0, noise=10.0, interference=8.0, silent=(), twins=()):
        self.rng = random.Random(seed)
        self.amplitude = amplitude
        self.pilot_amplitude = pilot
        self.noise = noise
        self.silent = set(silent)
        self.twins = set(twins)
        self.gain = []
        self.coupling = []
        for delay in range(DELAYS):
            for _ in range(2):
                phase = self.rng.uniform(0.0, 2.0 * math.pi)
                magnitude = path_gains[delay] * self.rng.uniform(0.7, 1.2)
                self.gain.append(complex(magnitude * math.cos(phase), magnitude * math.sin(phase)))
                self.coupling.append(interference * self._complex_normal())
        self.interferer = {}

    def _normal(self):
        first = self.rng.random()
        second = self.rng.random()
        return math.sqrt(-2.0 * math.log(1.0 - first)) * math.cos(2.0 * math.pi * second)

    def _complex_normal(self):
        return complex(self._normal(), self._normal()) / math.sqrt(2.0)

    def new_slot(self, codes):
        self.interferer = {code: self._complex_normal() for code in list(codes) + [CPICH]}
        self.symbol = {code: complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1))) / math.sqrt(2.0)
                       for code in codes}

    @staticmethod
    def _quantize(value):
        def part(x):
            return max(-128, min(127, math.floor(x + 0.5)))
        return part(value.real), part(value.imag)

    def _finger(self, finger, wanted, code):
        noise = self.noise * self._complex_normal()
        return wanted * self.gain[finger] + self.interferer[code] * self.coupling[finger] + noise

    def _beat(self, delay, wanted, code):
        if delay in self.silent:
            return (0, 0), (0, 0)
        first = self._quantize(self._finger(2 * delay, wanted, code))
        if delay in self.twins:
            return first, first
        return first, self._quantize(self._finger(2 * delay + 1, wanted, code))

    def data(self, delay, code):
        return self._beat(delay, self.amplitude * self.symbol[code], code)

    def piece(self, delay):
        return self._beat(delay, self.pilot_amplitude * complex(1, 1), CPICH)


# Slots

def slot_beats(channel, parity, symbol, codes, order="delay", delays=None, rng=None):
    delays = range(DELAYS) if delays is None else delays
    channel.new_slot(codes)
    beats = []
    if order == "pieces_first":
        beats += [beat_word(parity, symbol, delay, CPICH, channel.piece(delay)) for delay in delays]
    for delay in delays:
        for code in codes:
            beats.append(beat_word(parity, symbol, delay, code, channel.data(delay, code)))
        if order != "pieces_first":
            beats.append(beat_word(parity, symbol, delay, CPICH, channel.piece(delay)))
    if order == "shuffle":
        first = beats[0]
        rest = beats[1:]
        rng.shuffle(rest)
        beats = [first] + rest
    return beats


def spread(count, cycles):
    """Idle counts that place count beats evenly over cycles."""
    return [(index + 1) * cycles // count - index * cycles // count - 1 for index in range(count)]


def send(program, beats, cycles=SLOT_CYCLES, idles=None):
    idles = idles if idles is not None else spread(len(beats), cycles)
    for word, idle in zip(beats, idles):
        program.beat(word, idle)


def send_window(program, channel, window, codes, order="delay", rng=None):
    for symbol in range(16):
        send(program, slot_beats(channel, window & 1, symbol, codes, order, rng=rng))


def read_counters(program, lossy=False):
    for address in (REG_WINDOW_COUNT, REG_UPDATE_COUNT, REG_DROPPED_BEATS, REG_UPDATE_SKIPS):
        program.cfg_read(address)
    if not lossy:
        program.cfg_read(REG_DROPPED_SYMBOLS)
        program.cfg_read(REG_STATUS)


def finish(program):
    program.drain(20000)
    program.end()
    return program


# Runs

def workload():
    program = Program(DELAYS)
    channel = Channel(101)
    program.idle(200)
    for window in range(13):
        if window == 3:
            program.rate_start()
        if window == 9:
            program.rate_stop()
        send_window(program, channel, window, ALL_CODES)
    program.idle(5000)
    program.figure(REG_UPDATE_CYCLES, FIGURE_UPDATE_CYCLES)
    program.figure(REG_WEIGHT_LATENCY, FIGURE_WEIGHT_LATENCY)
    read_counters(program)
    return finish(program)


def five_codes():
    program = Program(DELAYS)
    channel = Channel(102)
    program.idle(200)
    program.cfg_write(REG_CODE_MASK, 0x001F)
    for window in range(3):
        send_window(program, channel, window, list(range(5)))
    program.idle(5000)
    read_counters(program)
    return finish(program)


def idle():
    program = Program(DELAYS)
    channel = Channel(103)
    program.idle(200)
    program.cfg_write(REG_CODE_MASK, 0)
    program.cfg_write(REG_CONFIG, config(update_per_window=1))
    for window in range(3):
        send_window(program, channel, window, [])
    program.idle(3000)
    read_counters(program)
    return finish(program)


def early_pieces():
    program = Program(DELAYS)
    channel = Channel(104)
    program.idle(200)

    # Pieces back to back at the head of every slot, data spread over the rest
    idles = [0] * DELAYS + spread(DELAYS * 15, SLOT_CYCLES - DELAYS)
    if DELAYS < NUM_DELAYS:
        # The next slot's first piece follows the last data beat at once, so
        # the slot closes in the cycle after that beat's decode
        idles[-2] += idles[-1]
        idles[-1] = 0
    for window in range(3):
        for symbol in range(16):
            beats = slot_beats(channel, window & 1, symbol, ALL_CODES, "pieces_first")
            send(program, beats, idles=idles)
    program.idle(6000)
    read_counters(program)
    return finish(program)


def paced():
    program = Program(DELAYS)
    channel = Channel(105)
    program.idle(200)
    program.ready(1)
    for window in range(4):
        send_window(program, channel, window, ALL_CODES)
    program.idle(12000)
    read_counters(program)
    return finish(program)


ROW_CUT_RELEASE = 128


def stall():
    program = Program(DELAYS)
    channel = Channel(106)
    program.idle(200)

    # Row 1 of window 0 cut between two bank reads. The combiner fills the
    # FIFO during the stall and waits with pair 0 of row 1 read, and the stall
    # ends 128 cycles after window 2 claims row 1.
    claim = 200 + (2 * 16 + 1) * SLOT_CYCLES
    for window in range(3):
        for symbol in range(16):
            beats = slot_beats(channel, window & 1, symbol, ALL_CODES)
            idles = spread(len(beats), SLOT_CYCLES)
            if (window, symbol) == (0, 15):
                half = len(beats) // 2
                send(program, beats[:half], idles=idles[:half])
                start = program.model.now.lo + 1
                program.ready(2, claim + ROW_CUT_RELEASE - start, predicted=True)
                send(program, beats[half:], idles=idles[half:])
            else:
                send(program, beats, idles=idles)
    program.idle(2000)
    read_counters(program)
    program.cfg_write(REG_STATUS, STATUS_OVERRUN)
    program.cfg_read(REG_STATUS)

    # A stall that outlasts two windows, so rows of window 4 are certainly overwritten
    for window in range(3, 9):
        if window == 5:
            program.ready(2, 22000)
        send_window(program, channel, window, ALL_CODES)
    program.idle(6000)
    read_counters(program, lossy=True)
    # The model follows neither the drops nor the timing of the lossy part,
    # so this read gives the bits it can't: OVERRUN, as the stall outlasts two
    # windows, and SATURATED, which two symbols of window 6 set at six delays
    # and none at four
    saturated = STATUS_SATURATED if any(saturated_by_window(program).values()) else 0
    program.cfg_read(REG_STATUS, expected=STATUS_OVERRUN | saturated)
    program.cfg_write(REG_STATUS, STATUS_OVERRUN)
    program.cfg_read(REG_STATUS)
    finish(program)
    check_row_cut(program)
    return program


def check_row_cut(program):
    model = program.model
    if [event for event in model.trace if event[0] == "overrun"] != [("overrun", 0, 1, list(range(2, 15)))]:
        raise RuntimeError("the stall does not cut row 1 of window 0 after code 1")
    window_0 = [word for count, word in model.expect if count == 0]
    if len(window_0) != 16 * len(ALL_CODES) - 13 or (window_0[15] >> 24, window_0[16] >> 24) != (0x10, 0x11):
        raise RuntimeError("window 0 does not send row 1 up to code 1")
    if model.expect[len(window_0)] != (1, (CPICH << 24) | (1 << 12) | 13):
        raise RuntimeError("no marker of 13 dropped symbols ahead of window 1")


def config_change():
    program = Program(DELAYS)
    channel = Channel(107)
    program.idle(200)

    def group(beats, delay):
        size = len(beats) // DELAYS
        return beats[:size * delay], beats[size * delay:]

    # Window 0 at reset values
    send_window(program, channel, 0, ALL_CODES)

    # Window 1: five codes and shift 7 from its first beat, bank still sends 15 codes for a while
    program.cfg_write(REG_CODE_MASK, 0x001F)
    program.cfg_write(REG_CONFIG, config(out_shift=7))
    for symbol in range(16):
        codes = ALL_CODES if symbol < 4 or symbol >= 8 else list(range(5))
        beats = slot_beats(channel, 1, symbol, codes)
        idles = spread(len(beats), SLOT_CYCLES)
        if symbol == 5:
            head, tail = group(beats, 3)
            send(program, head, idles=idles[:len(head)])
            program.cfg_write(REG_CONFIG, config(m=2, out_shift=7))
            send(program, tail, idles=idles[len(head):])
        elif symbol == 8:
            head, tail = group(beats, 3)
            send(program, head, idles=idles[:len(head)])
            program.cfg_write(REG_CODE_MASK, 0x7FFF)
            send(program, tail, idles=idles[len(head):])
        else:
            send(program, beats, idles=idles)

    # Window 2: shift change after window 1 ended, k change during an update, mask cut in slot 15
    for symbol in range(16):
        beats = slot_beats(channel, 0, symbol, ALL_CODES)
        idles = spread(len(beats), SLOT_CYCLES)
        if symbol == 0:
            send(program, beats[:1], idles=idles[:1])
            program.cfg_write(REG_CONFIG, config(m=2, out_shift=9))
            send(program, beats[1:], idles=idles[1:])
        elif symbol == 7:
            send(program, beats[:3], idles=idles[:3])
            program.cfg_write(REG_CONFIG, config(k=6, m=2, out_shift=9))
            send(program, beats[3:], idles=idles[3:])
        elif symbol == 15:
            head, tail = group(beats, 3)
            send(program, head, idles=idles[:len(head)])
            program.cfg_write(REG_CODE_MASK, 0x0F0F)
            send(program, tail, idles=idles[len(head):])
        else:
            send(program, beats, idles=idles)

    # Window 3: shift written mid-window, then twice around the next boundary
    for symbol in range(16):
        beats = slot_beats(channel, 1, symbol, ALL_CODES)
        idles = spread(len(beats), SLOT_CYCLES)
        if symbol == 7:
            head, tail = group(beats, 2)
            send(program, head, idles=idles[:len(head)])
            program.cfg_write(REG_CONFIG, config(k=6, m=2, out_shift=6))
            send(program, tail, idles=idles[len(head):])
        else:
            send(program, beats, idles=idles)
    program.cfg_write(REG_CONFIG, config(k=6, m=2, out_shift=8))
    program.cfg_write(REG_CODE_MASK, 0x7FFF)

    # Window 4 keeps shift 8, window 5 takes 10
    for symbol in range(16):
        beats = slot_beats(channel, 0, symbol, ALL_CODES)
        idles = spread(len(beats), SLOT_CYCLES)
        if symbol == 0:
            send(program, beats[:1], idles=idles[:1])
            program.cfg_write(REG_CONFIG, config(k=6, m=2, out_shift=10))
            send(program, beats[1:], idles=idles[1:])
        else:
            send(program, beats, idles=idles)
    send_window(program, channel, 5, ALL_CODES)

    # Window 6 reads the weights out at shift 0
    program.cfg_write(REG_CONFIG, config(update_per_window=1, m=0, out_shift=0))
    window = weight_readout(program, 0)
    if DELAYS < NUM_DELAYS:
        half_step_window = weight_readout(program, 1, HALF_STEP_P_INIT, half_step=True)
    program.idle(6000)
    read_counters(program)
    finish(program)
    check_readout(program, window)
    if DELAYS < NUM_DELAYS:
        check_readout(program, half_step_window, half_step=True)
    return program


# Readout window. With one update a window, a restart from P_INIT 0x167F in
# slot 13 and no pieces in slot 15, the final update sees u = 0 and leaves
# P = diag(6143). With m = 0 every estimate is 256 x, so each weight part is
# rnd(6143 x / 4096), which for an odd x from 1 to 127 lies 256 x below a
# rounding step. A rounding constant 2^15 or more too large raises every weight.
READOUT_P_INIT = 0x167F
READOUT_DIAGONAL = 6143
READOUT_PILOTS = ((0, 1), (1, 2), (-1, 2), (2, 3), (-2, 3), (5, 10),
                  (-5, 10), (20, 43), (-20, 43), (30, 97), (-30, 97), (0, 9))

# Half-step readout, at four delays. P_INIT 3840 gives P = diag(4096) after
# the final update at k = 4. Slot 14 sends every pilot with its Q part one
# higher at m = 1, so x becomes x + 1 and h = 128 (2x + 1). Every weight sum
# 4096 h then lies exactly on a rounding step of rnd(., 20), and a weight lane
# that loses as little as 1 in a sum gives x instead of x + 1.
HALF_STEP_P_INIT = 3840
HALF_STEP_DIAGONAL = 4096


def weight_readout(program, parity, p_init=READOUT_P_INIT, half_step=False):
    """A window whose soft symbols are its own weights, one finger at a time."""
    for symbol in range(16):
        beats = []
        for delay in range(DELAYS):
            for code in ALL_CODES:
                samples = [(0, 0), (0, 0)]
                finger = (symbol + code) % (2 * DELAYS)
                if finger // 2 == delay:
                    samples[finger % 2] = (1, 0) if code % 2 == 0 else (0, 1)
                beats.append(beat_word(parity, symbol, delay, code, samples))
            if symbol < 15:
                pilots = (READOUT_PILOTS[2 * delay], READOUT_PILOTS[2 * delay + 1])
                if half_step and symbol == 14:
                    pilots = tuple((pilot_i, pilot_q + 1) for pilot_i, pilot_q in pilots)
                beats.append(beat_word(parity, symbol, delay, CPICH, pilots))
        idles = spread(len(beats), SLOT_CYCLES)
        send(program, beats[:3], idles=idles[:3])
        if symbol == 12:
            program.cfg_write(REG_P_INIT, p_init)
        if symbol == 13:
            program.cfg_write(REG_COMMAND, 1)
        if half_step and symbol == 14:
            program.cfg_write(REG_CONFIG, config(update_per_window=1, m=1, out_shift=0))
        send(program, beats[3:], idles=idles[3:])
    return program.model.window.count


def check_readout(program, window, half_step=False):
    weights = []
    for pilot_i, pilot_q in READOUT_PILOTS[:2 * DELAYS]:
        for x in (pilot_i + pilot_q, pilot_q - pilot_i):
            if x % 2 == 0 or not 0 < x < 128:
                raise RuntimeError("readout pilot outside the rounding band")
            weights.append(x + 1 if half_step else (READOUT_DIAGONAL * x + 2048) >> 12)
    if half_step:
        result = next(item for item in program.model.windows if item.count == window)
        if any(part % 256 != 128 for h in result.h for part in h):
            raise RuntimeError("half-step readout estimates are not 128 (2x + 1)")
        if any(program.model.P[f][f] != (HALF_STEP_DIAGONAL, 0) for f in range(2 * DELAYS)):
            raise RuntimeError("half-step readout does not end with P = diag(4096)")
    listed = [word for count, word in program.model.expect if count == window]
    if len(listed) != 16 * len(ALL_CODES):
        raise RuntimeError("readout window is not complete")
    for word in listed:
        symbol, code = word >> 28, (word >> 24) & 0xF
        finger = (symbol + code) % (2 * DELAYS)
        w_i, w_q = weights[2 * finger], weights[2 * finger + 1]
        expected = (w_i, -w_q) if code % 2 == 0 else (w_q, w_i)
        if (signed(word, 12), signed(word >> 12, 12)) != expected:
            raise RuntimeError("readout window does not give its weights")


def windup():
    program = Program(DELAYS)
    silent = DELAYS - 1
    channel = Channel(108, silent=(silent,), twins=(2,))
    codes = [0, 1, 2]
    program.idle(200)
    program.cfg_write(REG_P_INIT, 0x040000)
    program.cfg_write(REG_COMMAND, 1)
    program.idle(200)
    for window in range(5):
        send_window(program, channel, window, codes)
    guard_k4 = [program.model.P[f][f][0] for f in range(2 * DELAYS)]

    # Switch to k = 8 and restart from a diagonal just under the guard level
    switch = {
        13: lambda: program.cfg_write(REG_CONFIG, config(k=8)),
        14: lambda: program.cfg_write(REG_P_INIT, 0x6A0000),
        15: lambda: program.cfg_write(REG_COMMAND, 1),
    }
    for symbol in range(16):
        beats = slot_beats(channel, 1, symbol, codes)
        idles = spread(len(beats), SLOT_CYCLES)
        send(program, beats[:3], idles=idles[:3])
        if symbol in switch:
            switch[symbol]()
        send(program, beats[3:], idles=idles[3:])
    for window in range(6, 12):
        send_window(program, channel, window, codes)
    program.idle(5000)
    read_counters(program)
    finish(program)
    guard_k8 = [program.model.P[f][f][0] for f in range(2 * DELAYS)]
    # Twins reach the guard at k = 4, the silent delay in both phases
    silent_fingers = (2 * silent, 2 * silent + 1)
    reached = [guard_k4[f] for f in (4, 5) + silent_fingers] + [guard_k8[f] for f in silent_fingers]
    if min(reached) < WINDUP_LEVEL:
        raise RuntimeError("windup run does not reach the guard level")
    return program


def bad_beats():
    program = Program(DELAYS)
    channel = Channel(109)
    rng = random.Random(209)
    codes = list(range(6))
    program.idle(200)

    # Window 0: missing pieces, a missing data beat, repeats, bad delays, late beats, masked codes
    for symbol in range(16):
        beats = slot_beats(channel, 0, symbol, codes, "shuffle", rng=rng)
        is_piece = [(word >> 32) & 0xF == CPICH for word in beats]
        delay_of = [(word >> 36) & 0x7 for word in beats]
        code_of = [(word >> 32) & 0xF for word in beats]
        if symbol == 2:
            beats = [w for w, p, d in zip(beats, is_piece, delay_of) if not (p and d == 1)]
        elif symbol == 3:
            beats = [w for w, p, d in zip(beats, is_piece, delay_of) if not (p and d in (0, DELAYS - 2))]
        elif symbol == 4:
            beats = [w for w, c, d in zip(beats, code_of, delay_of) if (c, d) != (2, 3)]
        elif symbol == 5:
            repeat_data = beat_word(0, 5, 2, 1, ((55, -60), (-70, 12)))
            repeat_piece = beat_word(0, 5, 0, CPICH, ((100, -100), (-90, 90)))
            beats = beats + [repeat_data, repeat_piece]
        elif symbol == 6:
            beats = beats[:5] + [beat_word(0, 6, DELAYS, 0, ((10, 20), (30, 40))),
                                 beat_word(0, 6, DELAYS + 1, CPICH, ((90, 90), (90, 90))),
                                 beat_word(0, 6, 7, 3, ((-5, 5), (5, -5)))] + beats[5:]
            beats[1] |= 0xA << 44
            beats[9] |= 0x5 << 44
            if DELAYS < NUM_DELAYS:
                beats += [beat_word(0, 6, DELAYS, CPICH, ((-90, 80), (70, -60))),
                          beat_word(0, 6, DELAYS + 1, 2, ((15, -25), (35, -45))),
                          beat_word(0, 6, 6, 5, ((3, 3), (-3, -3)))]
        elif symbol == 7:
            late = [beat_word(0, 6, 0, 4, ((1, 2), (3, 4))),
                    beat_word(0, 6, DELAYS - 1, CPICH, ((60, 60), (60, 60)))]
            beats = beats[:3] + late + beats[3:]
        if symbol == 9:
            program.cfg_write(REG_CODE_MASK, 0x7FFF & ~0x000A)
        if symbol == 12:
            program.cfg_write(REG_CODE_MASK, 0x7FFF)
        send(program, beats)

    # Slot 15 is closed by the timer and is still the window's final close
    if DELAYS < NUM_DELAYS:
        # A beat of a missing delay 300 cycles into the timer does not restart
        # it, so a new code of slot 15 after 700 cycles is dropped
        program.idle(280)
        program.beat(beat_word(0, 15, DELAYS, 7, ((40, -40), (-40, 40))))
        program.idle(400)
        program.beat(beat_word(0, 15, 0, 7, ((50, 50), (-50, -50))))
        program.idle(300)
    else:
        program.idle(1000)

    # Window 1: slot 15 missing, the timer closes slot 14, a late beat of slot 14 follows
    for symbol in range(15):
        send(program, slot_beats(channel, 1, symbol, codes, "shuffle", rng=rng))
    program.idle(1000)
    program.beat(beat_word(1, 14, 3, 2, ((7, 7), (7, 7))), 20)

    # Window 2: two short slots make one skipped update, one delay silent in slot 10.
    # Both close while the update of slot 4 runs, which takes 178 cycles at four delays.
    short = 120 if DELAYS == NUM_DELAYS else 60
    for symbol in range(16):
        beats = slot_beats(channel, 0, symbol, codes, "shuffle", rng=rng)
        if symbol in (5, 6):
            beats = [w for w in beats if (w >> 36) & 0x7 < 2 and (w >> 32) & 0xF != CPICH]
            send(program, beats, short)
            continue
        if symbol == 10:
            beats = [w for w in beats if (w >> 36) & 0x7 != DELAYS - 2]
        send(program, beats)

    send_window(program, channel, 3, codes, "shuffle", rng=rng)

    # Window 4 sends four codes and skips row 1, whose record entry is still
    # window 2's. Slots of its parity for row 1 and then row 3 follow slot 15,
    # and every beat of them is late. The timer closes slot 15 near the end of
    # the row 1 slot.
    for symbol in range(16):
        if symbol != 1:
            send(program, slot_beats(channel, 0, symbol, codes[:4], "shuffle", rng=rng))
    program.cfg_read(REG_DROPPED_BEATS)
    send(program, slot_beats(channel, 0, 1, ALL_CODES))
    send(program, slot_beats(channel, 0, 3, ALL_CODES))
    program.cfg_read(REG_DROPPED_BEATS)
    program.cfg_read(REG_WINDOW_COUNT)

    send_window(program, channel, 5, codes, "shuffle", rng=rng)
    program.idle(5000)
    read_counters(program)
    return finish(program)


# Beats from the final close to the second core reset, which then falls in
# the update pass: about 280 of 346 cycles at six delays and 130 of 178 at
# four
SECOND_RESET_BEATS = {4: 10, 6: 32}


def core_reset():
    program = Program(DELAYS)
    channel = Channel(110)
    codes = list(range(10))
    program.idle(200)
    program.cfg_write(REG_CONFIG, config(m=2, out_shift=7))
    for window in range(2):
        send_window(program, channel, window, codes)

    # Reset in slot 10 of window 2, the beats of its 40 cycles are lost
    for symbol in range(10):
        send(program, slot_beats(channel, 0, symbol, codes))
    beats = slot_beats(channel, 0, 10, codes)
    idles = spread(len(beats), SLOT_CYCLES)
    send(program, beats[:30], idles=idles[:30])
    program.core_reset(40)
    send(program, beats[36:], idles=[0] + idles[37:])
    for symbol in range(11, 16):
        send(program, slot_beats(channel, 0, symbol, codes))
    program.cfg_read(REG_CONFIG)
    program.cfg_read(REG_P_INIT)
    for window in (3, 4):
        send_window(program, channel, window, codes)

    # Second reset 32 beats (about 280 cycles) after the final close of window
    # 4, in the update pass of its final update, while the weight lane is busy.
    # Window 4 loses its weights, and the next window must come out clean.
    beats = slot_beats(channel, 1, 0, codes)
    idles = spread(len(beats), SLOT_CYCLES)
    cut = SECOND_RESET_BEATS[DELAYS]
    send(program, beats[:cut], idles=idles[:cut])
    program.core_reset(40)
    send(program, beats[cut + 6:], idles=[0] + idles[cut + 7:])
    for symbol in range(1, 16):
        send(program, slot_beats(channel, 1, symbol, codes))
    send_window(program, channel, 6, codes)
    program.idle(5000)
    read_counters(program)
    return finish(program)


def cfg_reset():
    program = Program(DELAYS)
    channel = Channel(111)
    codes = list(range(8))
    program.idle(200)

    def window_with(window, actions):
        for symbol in range(16):
            beats = slot_beats(channel, window & 1, symbol, codes)
            idles = spread(len(beats), SLOT_CYCLES)
            if symbol in actions:
                send(program, beats[:3], idles=idles[:3])
                actions[symbol]()
                send(program, beats[3:], idles=idles[3:])
            else:
                send(program, beats, idles=idles)

    def phase0():
        program.cfg_reset(REG_CODE_MASK, 0x00FF, 0)
        program.cfg_read_either(REG_CODE_MASK)
        program.cfg_write(REG_CODE_MASK, 0x00FF)

    def phase1():
        program.cfg_reset(REG_CONFIG, config(out_shift=7), 1)
        program.cfg_read_either(REG_CONFIG)
        program.cfg_write(REG_CONFIG, config(out_shift=7))

    def phase2():
        program.cfg_reset(REG_P_INIT, 0x018000, 2)
        program.cfg_read_either(REG_P_INIT)
        program.cfg_write(REG_P_INIT, 0x018000)

    def restart():
        program.cfg_write(REG_COMMAND, 1)

    def phase3():
        program.cfg_reset(REG_CODE_MASK, 0x003F, 3)
        program.cfg_read_either(REG_CODE_MASK)
        program.cfg_write(REG_CODE_MASK, 0x003F)

    def widen():
        program.cfg_write(REG_CODE_MASK, 0x00FF)
        program.cfg_read(REG_CODE_MASK)

    window_with(0, {2: phase0, 6: phase1, 10: phase2, 12: restart})
    window_with(1, {4: phase3})
    window_with(2, {3: widen})
    program.idle(5000)
    for address in (REG_CODE_MASK, REG_CONFIG, REG_P_INIT):
        program.cfg_read(address)
    read_counters(program)
    return finish(program)


# Register accesses cut by a core reset. rst_n falls at each clk cycle of an
# access, from before the port takes the request to after cfg_ack falls, and
# is held for 40 to 80 cycles. In the held runs the host keeps cfg_req up from
# the acknowledge through the reset.
ACROSS_DELAYS = range(41)
ACROSS_HOLDS = (40, 60, 80)
HELD_DELAYS = range(2, 13)


def access_reset():
    program = Program(DELAYS)
    program.idle(200)

    # Reads
    for delay in ACROSS_DELAYS:
        for hold in ACROSS_HOLDS:
            program.cfg_write(REG_CODE_MASK, 0x2A00 | (delay << 2) | ACROSS_HOLDS.index(hold))
            program.core_reset_at(delay, hold)
            program.cfg_read_across(REG_CODE_MASK)

    # Writes, each read back
    for delay in ACROSS_DELAYS:
        hold = ACROSS_HOLDS[delay % len(ACROSS_HOLDS)]
        program.core_reset_at(delay, hold)
        program.cfg_write(REG_CODE_MASK, 0x1500 | delay)
        program.cfg_read_across(REG_CODE_MASK)

    # Reads held through the reset
    for delay in HELD_DELAYS:
        program.cfg_write(REG_CODE_MASK, 0x3300 | delay)
        program.core_reset_at(delay, 40 + 4 * delay, held=True)
        program.cfg_read_across(REG_CODE_MASK)

    program.cfg_write(REG_CODE_MASK, 0x0FFF)
    program.cfg_read(REG_CODE_MASK)
    program.idle(300)
    read_counters(program)
    return finish(program)


def registers():
    program = Program(DELAYS)
    channel = Channel(112)
    codes = list(range(10))
    program.idle(200)

    # Reset values
    for address in ALL_REGISTERS + [0x34, 0x80, 0xFC]:
        program.cfg_read(address)

    # Read and write, unused bits and read-only registers
    for address, value in ((REG_CODE_MASK, 0xFFFFFFFF), (REG_CODE_MASK, 0x12345A5A),
                           (REG_CONFIG, 0xFFFFFFFF), (REG_CONFIG, 0x00000000),
                           (REG_P_INIT, 0xFFFFFFFF), (REG_P_INIT, 0x00A5A5A5),
                           (REG_ID, 0x00000000), (REG_STATUS, 0xFFFFFFFF), (REG_COMMAND, 0),
                           (REG_DROPPED_SYMBOLS, 0xFFFF), (REG_DROPPED_BEATS, 0xFFFF),
                           (REG_WINDOW_COUNT, 0xFFFF), (REG_UPDATE_COUNT, 0xFFFF),
                           (REG_UPDATE_CYCLES, 0x3FF), (REG_WEIGHT_LATENCY, 0x3FFF),
                           (REG_UPDATE_SKIPS, 0xFFFF), (0x34, 0xFFFFFFFF)):
        program.cfg_write(address, value)
        program.cfg_read(address)

    program.cfg_write(REG_CODE_MASK, 0x03FF)
    program.cfg_write(REG_CONFIG, config(k=5))
    program.cfg_write(REG_P_INIT, 0x00C000)
    program.cfg_write(REG_COMMAND, 1)
    program.cfg_read(REG_COMMAND)
    program.idle(300)

    def window_with(window, actions):
        for symbol in range(16):
            beats = slot_beats(channel, window & 1, symbol, codes)
            idles = spread(len(beats), SLOT_CYCLES)
            if symbol in actions:
                send(program, beats[:3], idles=idles[:3])
                actions[symbol]()
                send(program, beats[3:], idles=idles[3:])
            else:
                send(program, beats, idles=idles)

    def new_p_init():
        program.cfg_write(REG_P_INIT, 0x020000)

    def restart():
        program.cfg_write(REG_COMMAND, 1)

    def restart_twice():
        program.cfg_write(REG_COMMAND, 1)
        program.cfg_write(REG_COMMAND, 1)

    window_with(0, {3: new_p_init, 6: restart})
    window_with(1, {4: restart_twice})
    program.idle(5000)
    for address in ALL_REGISTERS:
        if address not in (REG_UPDATE_CYCLES, REG_WEIGHT_LATENCY):
            program.cfg_read(address)
    program.cfg_write(REG_WINDOW_COUNT, 0)
    program.cfg_read(REG_WINDOW_COUNT)
    return finish(program)


# Overlapping final updates
#
# An update takes 346 cycles at six delays and 178 at four. In each round
# window A's slot 15 is closed by the timer, window B sends one strong CPICH
# piece from every delay, and a piece of A's parity makes B's final close a
# given number of cycles after A's. A's final update may still be running
# then, and A must keep the weights of its own snapshot.
UPDATE_CYCLES = {4: 178, 5: 254, 6: 346}
FINAL_GAPS = {
    4: (20, 28, 50, 80, 100, 118, 140, 158, 166, 173, 180, 200),
    6: (20, 60, 100, 140, 180, 196, 230, 260, 286, 310, 326, 341, 346, 360),
}

# B's first piece comes four cycles after A's timer close, outside the band
# in which the model can't tell whether the timer has fired
TIMER_WAIT = 580
ROUND_CYCLES = 1500
STRONG_SAMPLE = 120


def strong_pieces(rng, parity, symbol):
    return [beat_word(parity, symbol, delay, CPICH,
                      [(rng.choice((-STRONG_SAMPLE, STRONG_SAMPLE)), rng.choice((-STRONG_SAMPLE, STRONG_SAMPLE)))
                       for _ in range(2)])
            for delay in range(DELAYS)]


def final_snapshot():
    program = Program(DELAYS)
    channel = Channel(113, amplitude=8.0, noise=3.0, interference=3.0)
    rng = random.Random(213)
    program.idle(200)
    program.cfg_write(REG_CONFIG, config(update_per_window=1))

    for index, gap in enumerate(FINAL_GAPS[DELAYS]):
        parity = index & 1

        # Window A, its slot 15 closed by the timer
        for symbol in (0, 1, 2, 15):
            beats = slot_beats(channel, parity, symbol, [0, 1])
            send(program, beats, idles=[1] * (len(beats) - 1) + [0])
        program.idle(TIMER_WAIT - 1)

        # Window B, then the piece that makes its final close
        pieces = strong_pieces(rng, 1 - parity, 0)
        rest = gap - (TIMER_WAIT - SLOT_CYCLES) - 2 * len(pieces)
        if rest < 0:
            raise RuntimeError(f"a gap of {gap} cycles is shorter than window B's pieces")
        send(program, pieces, idles=[1] * len(pieces))
        program.idle(rest)
        program.beat(beat_word(parity, 0, 0, CPICH, channel.piece(0)))
        program.idle(ROUND_CYCLES - gap - 1)

        # B's strong impairment can take P out of its positive definite range,
        # so every round starts again from P_INIT
        program.cfg_write(REG_COMMAND, 1)
        program.idle(200)

    program.idle(3000)
    read_counters(program)
    finish(program)
    check_final_snapshot(program)
    return program


def check_final_snapshot(program):
    results = program.model.windows
    if len(results) != 2 * len(FINAL_GAPS[DELAYS]):
        raise RuntimeError("a window of final_snapshot has no weights")
    for first, second in zip(results[0::2], results[1::2]):
        if first.total != 8 or second.total != 0 or second.count != first.count + 1:
            raise RuntimeError(f"window {first.count} is not followed by a window of pieces alone")
        if any(max(abs(a - b) for a, b in zip(h_a, h_b)) < 1 << 12 for h_a, h_b in zip(first.h, second.h)):
            raise RuntimeError(f"the snapshots of windows {first.count} and {second.count} are too close")


# A final vector replaced while it waits
#
# The first beat of window R makes window Q's final close while an update
# runs, so Q's vector waits. The first beat of window S makes R's final close
# before that update ends, and R's vector replaces Q's. Q loses its weights
# and its two symbols are counted as dropped.
def replaced_final():
    program = Program(DELAYS)
    channel = Channel(114)
    quarter = UPDATE_CYCLES[DELAYS] // 4
    program.idle(200)

    # Window Q: slot 2, then a piece of slot 3 that closes it and starts an update
    beats = slot_beats(channel, 0, 2, [0, 1])
    send(program, beats, idles=[1] * len(beats))
    program.beat(beat_word(0, 3, 0, CPICH, channel.piece(0)), quarter - 1)

    # Windows R and S, a quarter of an update apart
    channel.new_slot([0])
    program.beat(beat_word(1, 0, 0, 0, channel.data(0, 0)), quarter - 1)
    program.beat(beat_word(0, 0, 0, CPICH, channel.piece(0)))
    program.idle(499)
    beats = slot_beats(channel, 0, 15, [0, 1])
    send(program, beats, idles=[1] * len(beats))
    program.idle(3000)
    read_counters(program)
    finish(program)
    check_replaced_final(program)
    return program


def check_replaced_final(program):
    model = program.model
    if [event for event in model.trace if event[0] == "weights lost"] != [("weights lost", 0, 2)]:
        raise RuntimeError("window 0 of replaced_final does not lose its weights")
    if [result.count for result in model.windows] != [1, 2]:
        raise RuntimeError("windows 1 and 2 of replaced_final do not both get weights")
    marker = (CPICH << 24) | (1 << 12) | 2
    if model.expect[0] != (1, marker) or model.expect[1][0] != 1:
        raise RuntimeError("window 1 does not start with the marker of window 0")
    if (model.dropped_symbols, model.update_skips) != (2, 1):
        raise RuntimeError("replaced_final does not count two dropped symbols and one skip")


# Latency of a final update that another final close overtakes
#
# The rounds are those of final_snapshot with ordinary pieces in window B, and
# WEIGHT_LATENCY is read once between A's set and B's set and once after B's.
# Each set must carry the latency from its own window's final close. The model
# does not count cycles, so the figures come from the timing of the
# specification (section "Update rate"), in cycles from A's final close:
#
#   A's take       3, as the engine is idle
#   A's last write 3 + update - 1, since the take is the first cycle that
#                  UPDATE_CYCLES counts
#   B's take       two cycles after A's last write if B closes up to then,
#                  else three cycles after B's close
#   a set          update + 5 cycles after its take, so that an idle engine
#                  gives update + 8
#
# A beat closes a slot in the cycle in which it is kept, the frame in which the
# timer closes A's slot in the 576th cycle after its last beat, so the gap is
# B's close less A's. B's close can't come before A's take, because the model
# refuses B's first beat within 580 cycles of A's last and a close that may
# meet A's waiting vector (up to 16 cycles after A's close).
LATENCY_GAPS = {
    4: (17, 28, 118, 158, 173, 178, 192),
    5: (17, 104, 194, 234, 249, 254, 268),
    6: (17, 196, 286, 326, 341, 346, 360),
}
IDLE_TAKE = 3
WAITING_TAKE = 2
SET_AFTER_TAKE = 5
READ_MARGIN = 8
LATENCY_ROUND_REST = 1000


def final_latencies(gap):
    """WEIGHT_LATENCY of A's set and of B's, with B's final close gap cycles after A's."""
    update = UPDATE_CYCLES[DELAYS]
    if gap <= IDLE_TAKE:
        raise RuntimeError(f"at a gap of {gap} cycles B's close meets A's waiting vector")
    last_write = IDLE_TAKE + update - 1
    take = last_write + WAITING_TAKE if gap <= last_write else gap + IDLE_TAKE
    return IDLE_TAKE + update + SET_AFTER_TAKE, take + update + SET_AFTER_TAKE - gap


def latency_overlap():
    program = Program(DELAYS)
    channel = Channel(115)
    update = UPDATE_CYCLES[DELAYS]
    program.idle(200)
    program.cfg_write(REG_CONFIG, config(update_per_window=1))

    for index, gap in enumerate(LATENCY_GAPS[DELAYS]):
        parity = index & 1
        first, second = final_latencies(gap)

        # Window A, its slot 15 closed by the timer
        for symbol in (0, 1, 2, 15):
            beats = slot_beats(channel, parity, symbol, [0, 1])
            send(program, beats, idles=[1] * (len(beats) - 1) + [0])
        program.idle(TIMER_WAIT - 1)

        # Window B, then the piece that makes its final close
        pieces = slot_beats(channel, 1 - parity, 0, [])
        rest = gap - (TIMER_WAIT - SLOT_CYCLES) - 2 * len(pieces)
        if rest < 0:
            raise RuntimeError(f"a gap of {gap} cycles is shorter than window B's pieces")
        send(program, pieces, idles=[1] * len(pieces))
        program.idle(rest)
        program.beat(beat_word(parity, 0, 0, CPICH, channel.piece(0)))

        # Reads between the two sets and after B's, in cycles from A's close
        first_read = max(first, gap) + READ_MARGIN
        second_set = gap + second
        if first_read + grake_model.CFG_EFFECT_MAX >= second_set:
            raise RuntimeError(f"at a gap of {gap} cycles B's set may come before the first read")
        program.idle(first_read - gap - 1)
        program.cfg_read(REG_WEIGHT_LATENCY, first)
        program.idle(second_set + READ_MARGIN - first_read - grake_model.CFG_OP_MIN)
        program.cfg_read(REG_WEIGHT_LATENCY, second)
        program.cfg_read(REG_UPDATE_CYCLES, update)
        program.idle(LATENCY_ROUND_REST)

    program.idle(3000)
    read_counters(program)
    finish(program)
    check_latency_overlap(program)
    return program


def check_latency_overlap(program):
    results = program.model.windows
    if [(result.total, result.count) for result in results] != \
            [(total, 3 * index + offset) for index in range(len(LATENCY_GAPS[DELAYS]))
             for total, offset in ((8, 0), (0, 1))]:
        raise RuntimeError("latency_overlap's windows A and B do not all get weights")
    reads = [word & 0xFFFFFFFF for word in program.words
             if word >> 56 == 0x04 and (word >> 32) & 0xFF == REG_WEIGHT_LATENCY]
    if reads != [value for gap in LATENCY_GAPS[DELAYS] for value in final_latencies(gap)]:
        raise RuntimeError("latency_overlap's WEIGHT_LATENCY reads are not the figures of its gaps")


# Row written again
#
# Slot 3 of window 0 sends codes 0 and 1 from every delay, and after slots 7
# and 9 it comes again with code 1 from every delay but delay 1. Delay 1 has
# then delivered both codes of the row, so its samples count in both symbols.
# They are set apart from the channel's, so that a mask without delay 1 gives
# other soft symbols.
REWRITTEN_ROW = 3
REWRITTEN_DELAY = 1
REWRITTEN_SAMPLES = {0: ((45, -38), (-27, 51)), 1: ((-56, 33), (29, 62))}


def rewritten_row():
    program = Program(DELAYS)
    channel = Channel(113)
    program.idle(200)

    first = slot_beats(channel, 0, REWRITTEN_ROW, [0, 1])
    for index, word in enumerate(first):
        code, delay = (word >> 32) & 0xF, (word >> 36) & 0x7
        if delay == REWRITTEN_DELAY and code in REWRITTEN_SAMPLES:
            first[index] = beat_word(0, REWRITTEN_ROW, delay, code, REWRITTEN_SAMPLES[code])
    send(program, first)
    send(program, slot_beats(channel, 0, 7, [0]))
    send(program, slot_beats(channel, 0, 9, [0]))
    again = slot_beats(channel, 0, REWRITTEN_ROW, [1])
    send(program, [word for word in again
                   if (word >> 32) & 0xF == CPICH or (word >> 36) & 0x7 != REWRITTEN_DELAY])
    send(program, slot_beats(channel, 0, 15, []))

    program.idle(5000)
    read_counters(program)
    finish(program)
    check_rewritten_row(program)
    return program


def check_rewritten_row(program):
    result = program.model.windows[-1]
    row = result.rows.get(REWRITTEN_ROW)
    if sorted(result.rows) != [REWRITTEN_ROW, 7, 9] or row is None or row.codes != {0, 1}:
        raise RuntimeError("the rewritten row does not hold codes 0 and 1 beside rows 7 and 9")
    if row.mask != set(range(DELAYS)):
        raise RuntimeError("the rewritten row does not keep every delay in its mask")
    narrowed = Row(row.count)
    narrowed.codes = row.codes
    narrowed.samples = row.samples
    narrowed.mask = row.mask - {REWRITTEN_DELAY}
    for code in (0, 1):
        if combine(result.weights, row, code, result.shift, DELAYS) == \
                combine(result.weights, narrowed, code, result.shift, DELAYS):
            raise RuntimeError(f"code {code} of the rewritten row comes out the same without delay 1")


# A later row written twice
#
# The window opens at slot 2, so its first beat claims another row than the
# one written twice. Row 5 comes again after two other slots, since a beat
# of the last closed slot is dropped. Its second slot sends code 1 alone, and
# the close must keep code 0 from the first slot as well.
LATER_ROW = 5


def rewritten_later_row():
    program = Program(DELAYS)
    channel = Channel(114)
    program.idle(200)

    send(program, slot_beats(channel, 0, 2, [0]))
    send(program, slot_beats(channel, 0, LATER_ROW, [0, 1]))
    send(program, slot_beats(channel, 0, 7, [0]))
    send(program, slot_beats(channel, 0, 9, [0]))
    send(program, slot_beats(channel, 0, LATER_ROW, [1]))
    send(program, slot_beats(channel, 0, 15, []))

    program.idle(5000)
    read_counters(program)
    finish(program)
    check_rewritten_later_row(program)
    return program


def check_rewritten_later_row(program):
    result = program.model.windows[-1]
    row = result.rows.get(LATER_ROW)
    if sorted(result.rows) != [2, LATER_ROW, 7, 9] or row is None or row.codes != {0, 1}:
        raise RuntimeError("row 5 does not keep codes 0 and 1 beside rows 2, 7 and 9")


# Register port with the request held
#
# The host may keep cfg_req high after cfg_ack for as long as it likes, and
# may change its other inputs once cfg_ack has risen. Bits [55:48] of a
# CFG_WRITE or CFG_READ give the clk_cfg cycles that the bench holds cfg_req
# after cfg_ack, and bits [47:40] the address that it drives meanwhile (with
# the inverted data for a write). The port must take no second access.
HOLD_CYCLES = (3, 8, 12, 20, 40)


def hold_last_access(program, cycles, address):
    program.words[-1] |= (cycles << 48) | (address << 40)


def held_request():
    program = Program(DELAYS)
    program.idle(200)

    # Writes held with inverted data
    for index, cycles in enumerate(HOLD_CYCLES):
        value = 0x010000 + 0x1111 * (index + 1)
        program.cfg_write(REG_P_INIT, value)
        hold_last_access(program, cycles, REG_P_INIT)
        program.cfg_read(REG_P_INIT)
    program.cfg_write(REG_CODE_MASK, 0x7FFF)
    hold_last_access(program, 20, REG_CODE_MASK)
    program.cfg_read(REG_CODE_MASK)

    # Reads held with another address
    for cycles in HOLD_CYCLES:
        program.cfg_read(REG_ID)
        hold_last_access(program, cycles, REG_P_INIT)

    program.cfg_write(REG_P_INIT, 0x010000)
    program.cfg_read(REG_P_INIT)
    program.idle(300)
    read_counters(program)
    return finish(program)


# STATUS.SATURATED
#
# Three cases of crafted and channel symbols at OUT_SHIFT 6, where the
# weights of the first windows let both parts of a symbol reach a limit
# (at the reset value of 8 they are too small). A crafted "top" or "bottom"
# part rounds to 2047 or -2048 from beyond the limit and is not clamped, so a
# bit that compares the output with the limits, or the sum before rounding
# with the limit, is caught. The model refuses a STATUS access that may fall
# while a window may be sending a saturated symbol, unless it is a read of a
# set bit, so the accesses stand in the last slots of the next window, after
# the window before has certainly been combined.

WORKING_SHIFT = 6

# Beats of a slot sent before a register access placed in it. A read after
# BUSY_READ_BEATS beats of a window's first slot falls inside the RLS update
# that the window's first beat started, so it sees RLS_BUSY. At four delays
# the update is over after about 20 beats, so the read comes after 8.
ACCESS_AFTER_BEATS = 3
BUSY_READ_BEATS = {4: 8, 6: 20}


def send_crafted_window(program, channel, window, crafted, actions=None, slots=16, codes=ALL_CODES):
    """A window of slots with crafted symbols and register accesses, keyed by slot or by slot and beats
    sent ahead."""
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


def sat_sticky(crafted):
    program = Program(DELAYS)
    channel = Channel(301)
    status = partial(program.cfg_read, REG_STATUS)

    def write(value):
        return partial(program.cfg_write, REG_STATUS, value)

    program.idle(200)
    status()
    program.cfg_write(REG_CONFIG, config(update_per_window=1, out_shift=WORKING_SHIFT))

    # Window 0 has symbols at both limits, window 1 saturates its last symbol in Q alone
    send_crafted_window(program, channel, 0, crafted, {12: [status]})
    send_crafted_window(program, channel, 1, crafted, {12: [status]})

    # Held over reads and over windows 2 and 3, which do not saturate
    busy = (0, BUSY_READ_BEATS[DELAYS])
    send_crafted_window(program, channel, 2, crafted, {busy: [status], 11: [status], 12: [status]})
    send_crafted_window(program, channel, 3, crafted, {busy: [status], 11: [status]})

    # Writes of 0, of OVERRUN and of every other bit leave it set, and a write of bit 3 clears it
    send_crafted_window(program, channel, 4, crafted, {
        11: [status, write(0x0), status],
        12: [write(STATUS_OVERRUN), status],
        13: [write(0xFFFFFFFF & ~STATUS_SATURATED), status],
        14: [write(STATUS_SATURATED), status],
    })

    # Window 5 saturates its last symbol in both parts. Window 6 has no final
    # close and is dropped, so window 7 starts with a marker, which comes
    # right after that symbol.
    send_crafted_window(program, channel, 5, crafted, {12: [status]})
    send_crafted_window(program, channel, 6, crafted, {11: [status], 12: [write(STATUS_SATURATED)], 13: [status]},
                        slots=15)
    program.idle(1000)
    send_crafted_window(program, channel, 7, crafted, {12: [status]})

    # Window 8 saturates one symbol in I alone, then a core reset clears the bit
    send_crafted_window(program, channel, 8, crafted, {11: [status]})
    program.idle(6000)
    status()
    program.core_reset(40)
    program.idle(300)
    status()
    return finish(program)


def sat_never(crafted):
    program = Program(DELAYS)
    channel = Channel(302)
    status = partial(program.cfg_read, REG_STATUS)
    reads = {(0, BUSY_READ_BEATS[DELAYS]): [status], 2: [status], 6: [status], 10: [status], 14: [status]}

    program.idle(200)
    status()
    program.cfg_write(REG_CONFIG, config(update_per_window=1, out_shift=WORKING_SHIFT))
    for window in range(4):
        send_crafted_window(program, channel, window, crafted, reads)

    # Window 4 is dropped, so window 5 starts with a marker
    send_crafted_window(program, channel, 4, crafted, reads, slots=15)
    program.idle(1000)
    for window in (5, 6):
        send_crafted_window(program, channel, window, crafted, reads)
    program.idle(6000)
    status()
    program.cfg_read(REG_DROPPED_SYMBOLS)
    return finish(program)


def sat_overrun(crafted):
    """The predicted stall of the stall run, with every window at shift 3."""
    program = Program(DELAYS)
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
                half = len(beats) // 2
                send(program, beats[:half], idles=idles[:half])
                start = program.model.now.lo + 1
                program.ready(2, claim + ROW_CUT_RELEASE - start, predicted=True)
                send(program, beats[half:], idles=idles[half:])
            else:
                send(program, beats, idles=idles)
    program.idle(6000)
    if DELAYS < NUM_DELAYS:
        # The shorter update widens the model's range for the start of window
        # 2, which may then still be combining at the clear below
        program.idle(1000)
    program.cfg_read(REG_DROPPED_SYMBOLS)

    # Each bit clears alone
    program.cfg_read(REG_STATUS)
    program.cfg_write(REG_STATUS, STATUS_SATURATED)
    program.cfg_read(REG_STATUS)
    program.cfg_write(REG_STATUS, STATUS_OVERRUN)
    program.cfg_read(REG_STATUS)
    return finish(program)


# What each run must show, on the model's own account

def check_sat_sticky(program):
    # Window -> its one saturated symbol and which parts are clamped
    expected = {1: (15, 14, False, True), 5: (15, 14, True, True), 8: (7, 3, True, False)}
    for (resets, window), listed in saturated_by_window(program).items():
        if resets != 0:
            raise RuntimeError("sat_sticky combines a window after its core reset")
        if listed != ([expected[window]] if window in expected else []):
            raise RuntimeError(f"window {window} saturates {listed}, not {expected.get(window)}")
    markers = [word for _, word in program.model.expect if (word >> 24) & 0xF == CPICH]
    if markers != [(CPICH << 24) | (7 << 12) | 15 * len(ALL_CODES)]:
        raise RuntimeError("window 7 does not start with the marker of window 6")


def check_sat_never(program):
    if any(saturated_by_window(program).values()):
        raise RuntimeError("sat_never saturates a symbol")
    limits = [key for result in program.model.windows for key, (z_i, z_q) in window_sums(result, DELAYS).items()
              if key not in result.dropped and {rnd(z_i, result.shift), rnd(z_q, result.shift)} & {SOFT_MAX, SOFT_MIN}]
    if len(limits) < 6:
        raise RuntimeError("sat_never has fewer than six symbols at a limit")
    if not any((word >> 24) & 0xF == CPICH for _, word in program.model.expect):
        raise RuntimeError("sat_never has no marker")


def check_sat_overrun(program):
    if not any(event[0] == "overrun" for event in program.model.trace):
        raise RuntimeError("sat_overrun has no overrun")
    if not all(saturated_by_window(program).values()):
        raise RuntimeError("a window of sat_overrun does not saturate")


# Run -> stimulus, the symbols to craft by window, row and code with the kind of each part, and the check
SATURATION_RUNS = {
    "sat_sticky": (sat_sticky, {
        (0, 3, 4): ("top", "bottom"),
        (0, 9, 10): ("bottom", "top"),
        (1, 15, 14): ("inside", "under"),
        (5, 15, 14): ("under", "over"),
        (8, 7, 3): ("over", "inside"),
    }, check_sat_sticky),
    "sat_never": (sat_never, {
        (1, 2, 0): ("top", "inside"),
        (1, 5, 7): ("inside", "bottom"),
        (2, 8, 1): ("bottom", "top"),
        (3, 0, 0): ("top", "top"),
        (3, 15, 14): ("bottom", "bottom"),
        (5, 0, 0): ("top", "bottom"),
    }, check_sat_never),
    "sat_overrun": (sat_overrun, {}, check_sat_overrun),
}


def saturation_run(name):
    """A first pass gives the weights, the second sends the crafted symbols."""
    run, designs, check = SATURATION_RUNS[name]
    crafted = craft(run({}), designs) if designs else {}
    program = run(crafted)
    check_designs(program, designs)
    check(program)
    return program


# RLS engine
#
# Each finger sees a fixed channel, and every part carries Gaussian noise of
# standard deviation 3 only, so every soft symbol must keep the sign of the
# QPSK symbol sent in both its I and Q parts. The generator refuses a case in
# which one of them does not.

RLS_CONFIG = config(k=4, m=7, out_shift=8)
RLS_CODES = [0, 1]
RLS_CODE_MASK = 0x0003
RLS_WINDOWS = 20
LARGE_P_INIT = 0x7FFFFF
RESTART_SHIFT = 15


class FixedChannel:
    """A fixed gain for each finger, with amplitude and phase drawn once."""

    def __init__(self, seed, low=12.0, high=40.0, noise=3.0, aligned=False):
        self.rng = random.Random(seed)
        self.noise = noise
        self.gain = []
        for _ in range(2 * DELAYS):
            if aligned:
                # c (1 + j) on a diagonal puts pilot and data parts near full scale
                phase = self.rng.choice((0.0, 0.5, 1.0, 1.5)) * math.pi + self.rng.uniform(-0.05, 0.05)
            else:
                phase = self.rng.uniform(0.0, 2.0 * math.pi)
            self.gain.append(self.rng.uniform(low, high) * complex(math.cos(phase), math.sin(phase)))
        self.symbol = {}

    def new_slot(self, codes):
        self.symbol = {code: complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1))) for code in codes}

    def _part(self, value):
        return max(-128, min(127, math.floor(value + self.rng.gauss(0.0, self.noise) + 0.5)))

    def _beat(self, delay, wanted):
        samples = []
        for finger in (2 * delay, 2 * delay + 1):
            value = wanted * self.gain[finger]
            samples.append((self._part(value.real), self._part(value.imag)))
        return tuple(samples)

    def data(self, delay, code):
        return self._beat(delay, self.symbol[code])

    def piece(self, delay):
        return self._beat(delay, complex(1, 1))


def send_known_window(program, channel, window, sent, actions=None):
    """A window of RLS_CODES whose QPSK symbols go into sent by window, row and code."""
    for symbol in range(16):
        beats = slot_beats(channel, window & 1, symbol, RLS_CODES)
        for code, value in channel.symbol.items():
            sent[(window, symbol, code)] = value
        idles = spread(len(beats), SLOT_CYCLES)
        if actions and symbol in actions:
            send(program, beats[:ACCESS_AFTER_BEATS], idles=idles[:ACCESS_AFTER_BEATS])
            actions[symbol]()
            send(program, beats[ACCESS_AFTER_BEATS:], idles=idles[ACCESS_AFTER_BEATS:])
        else:
            send(program, beats, idles=idles)


def sign_errors(program, sent):
    """Wrong I and Q signs of the soft symbols, by window. A part of 0 counts as wrong."""
    errors = {window: 0 for window, _, _ in sent}
    listed = [(count, word) for count, word in program.model.expect if (word >> 24) & 0xF != CPICH]
    if sorted((count, word >> 28, (word >> 24) & 0xF) for count, word in listed) != sorted(sent):
        raise RuntimeError("the soft symbols are not exactly those sent")
    for count, word in listed:
        value = sent[(count, word >> 28, (word >> 24) & 0xF)]
        soft_i, soft_q = signed(word, 12), signed(word >> 12, 12)
        errors[count] += (soft_i * value.real <= 0) + (soft_q * value.imag <= 0)
    return errors


def check_signs(program, sent, name):
    wrong = {window: count for window, count in sign_errors(program, sent).items() if count}
    if wrong:
        raise RuntimeError(f"{name}: wrong soft-symbol signs by window {wrong}")


def rls_long():
    program = Program(DELAYS)
    channel = FixedChannel(133)
    sent = {}
    program.idle(200)
    program.cfg_write(REG_CONFIG, RLS_CONFIG)
    program.cfg_write(REG_CODE_MASK, RLS_CODE_MASK)
    for window in range(RLS_WINDOWS):
        send_known_window(program, channel, window, sent)
    program.idle(5000)
    read_counters(program)
    finish(program)
    check_signs(program, sent, "rls_long")
    return program


def rls_strong():
    program = Program(DELAYS)
    channel = FixedChannel(122, low=112.0, high=120.0, aligned=True)
    sent = {}
    program.idle(200)
    program.cfg_write(REG_CODE_MASK, RLS_CODE_MASK)

    # From the reset value, again from it by a restart, and from a large P_INIT
    for window in range(3):
        send_known_window(program, channel, window, sent)
    # From window 3 on z passes 2^23, and at OUT_SHIFT 15 most soft symbols of
    # windows 3 to 5 stay clear of the limits
    program.cfg_write(REG_CONFIG, config(out_shift=RESTART_SHIFT))
    restart = partial(program.cfg_write, REG_COMMAND, 1)
    for window in range(3, 6):
        send_known_window(program, channel, window, sent, {2: restart} if window == 3 else None)
    large = partial(program.cfg_write, REG_P_INIT, LARGE_P_INIT)
    for window in range(6, 9):
        send_known_window(program, channel, window, sent, {1: large, 2: restart} if window == 6 else None)
    program.idle(5000)
    program.cfg_read(REG_P_INIT)
    read_counters(program)
    finish(program)
    check_signs(program, sent, "rls_strong")
    return program


# Halving step
# With M at 0 each estimate takes its whole piece, so a piece whose sign turns
# gives an impairment near 2^17. Signs drawn afresh for every finger keep the
# impairment out of the directions that P has already learned, and with P_INIT
# at 0x7FFFFF the gain then overflows its 24 bits and P is halved.
HALVING_PILOTS = ((127, 127), (-128, -128))
HALVING_DATA = ((61, -47), (-38, 90))


def rls_halving():
    halved = []
    original = grake_model.rls_update

    def counted(P, u, k):
        new, info = original(P, u, k)
        halved.append(info["halved"])
        return new, info

    grake_model.rls_update = counted
    try:
        program = Program(DELAYS)
        program.idle(200)
        program.cfg_write(REG_CODE_MASK, RLS_CODE_MASK)
        program.cfg_write(REG_CONFIG, config(k=4, m=0, out_shift=RESTART_SHIFT))
        program.cfg_write(REG_P_INIT, LARGE_P_INIT)
        program.cfg_write(REG_COMMAND, 1)
        program.idle(200)
        rng = random.Random(331)
        for window in range(3):
            for symbol in range(16):
                beats = []
                for delay in range(DELAYS):
                    pilots = [rng.choice(HALVING_PILOTS) for _ in range(2)]
                    beats.append(beat_word(window & 1, symbol, delay, CPICH, pilots))
                    for code in RLS_CODES:
                        sample = HALVING_DATA[(delay + code) & 1]
                        beats.append(beat_word(window & 1, symbol, delay, code, [sample, sample]))
                send(program, beats)
        program.idle(5000)
        program.cfg_read(REG_P_INIT)
        read_counters(program)
        finish(program)
    finally:
        grake_model.rls_update = original
    if not any(halved):
        raise RuntimeError("rls_halving: no update halves P")
    if all(halved):
        raise RuntimeError("rls_halving: P is halved at every update")
    return program


def nominal_cycles(words):
    """Bench time with a register access of about ten clk_cfg cycles and 2,000 cycles after END."""
    cycles = 0
    for word in words[1:]:
        op = word >> 56
        if op == 0x01:
            cycles += 1 + ((word >> 48) & 0xFF)
        elif op == 0x02:
            cycles += word & 0xFFFFFFFF
        elif op in (0x03, 0x04, 0x05, 0x0B, 0x0C, 0x0E):
            cycles += 50
        elif op == 0x0D:
            cycles += (word & 0xFFFF) + ((word >> 16) & 0xFFFF)
        elif op == 0x06:
            cycles += (word & 0xFFFFFFFF) + 50
        elif op == 0xFF:
            cycles += 2000
    return cycles


RUNS = {
    "workload": workload,
    "five_codes": five_codes,
    "idle": idle,
    "early_pieces": early_pieces,
    "paced": paced,
    "stall": stall,
    "config_change": config_change,
    "windup": windup,
    "bad_beats": bad_beats,
    "core_reset": core_reset,
    "cfg_reset": cfg_reset,
    "registers": registers,
    "access_reset": access_reset,
    "rewritten_row": rewritten_row,
    "sat_sticky": partial(saturation_run, "sat_sticky"),
    "sat_never": partial(saturation_run, "sat_never"),
    "sat_overrun": partial(saturation_run, "sat_overrun"),
    "rls_long": rls_long,
    "rls_strong": rls_strong,
    "rls_halving": rls_halving,
    "final_snapshot": final_snapshot,
    "replaced_final": replaced_final,
    "latency_overlap": latency_overlap,
    "rewritten_later_row": rewritten_later_row,
    "held_request": held_request,
}


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--delays", type=int, choices=(4, NUM_DELAYS), default=NUM_DELAYS,
                        help="delays per antenna: 6 for grake, 4 for grake4")
    parser.add_argument("--out", help="default tests/cases, or tests/grake4/cases at four delays")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()

    global DELAYS
    DELAYS = arguments.delays
    if arguments.out is None:
        folder = ["cases"] if DELAYS == NUM_DELAYS else [f"grake{DELAYS}", "cases"]
        arguments.out = os.path.join(root, "tests", *folder)

    total = 0
    for name in arguments.runs:
        program = RUNS[name]()
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        words = program.program_words()
        write_hex(os.path.join(folder, "program.hex"), words)
        write_hex(os.path.join(folder, "expect.hex"), program.expect_words())
        cycles = nominal_cycles(words)
        total += cycles
        reads = [word & 0xFFFFFFFF for word in words if word >> 56 == 0x04 and (word >> 32) & 0xFF == REG_STATUS]
        saturated = sum(len(listed) for listed in saturated_by_window(program).values())
        print(f"{name:14s} {len(words):6d} words {len(program.expect_words()):5d} expected {cycles:7d} cycles "
              f"{saturated:4d} saturated symbols {len(reads):3d} STATUS reads, "
              f"{sum(1 for value in reads if value & STATUS_SATURATED):2d} with SATURATED")
    print(f"{'total':14s} {total:33d} cycles")


if __name__ == "__main__":
    main()
