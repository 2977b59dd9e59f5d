"""Bit-exact transaction-level reference model of the Burin-GRAKE path combiner."""

import sys

NUM_DELAYS = 6
SLOT_CYCLES = 576
CPICH = 15

# Register map
REG_ID = 0x00
REG_CODE_MASK = 0x04
REG_CONFIG = 0x08
REG_P_INIT = 0x0C
REG_COMMAND = 0x10
REG_STATUS = 0x14
REG_DROPPED_SYMBOLS = 0x18
REG_DROPPED_BEATS = 0x1C
REG_WINDOW_COUNT = 0x20
REG_UPDATE_COUNT = 0x24
REG_UPDATE_CYCLES = 0x28
REG_WEIGHT_LATENCY = 0x2C
REG_UPDATE_SKIPS = 0x30

# STATUS bits
STATUS_OVERRUN = 1 << 0
STATUS_SATURATED = 1 << 3

# Range of a soft symbol part, sat_12
SOFT_MAX = 2047
SOFT_MIN = -2048

RESET_CODE_MASK = 0x7FFF
RESET_CONFIG = 0x00008340
RESET_P_INIT = 0x010000
CONFIG_BITS = 0xF7F1

# Program operations
OP_HEADER = 0x00
OP_BEAT = 0x01
OP_IDLE = 0x02
OP_CFG_WRITE = 0x03
OP_CFG_READ = 0x04
OP_FIGURE = 0x05
OP_CORE_RESET = 0x06
OP_READY = 0x07
OP_DRAIN = 0x08
OP_RATE_START = 0x09
OP_RATE_STOP = 0x0A
OP_CFG_RESET = 0x0B
OP_CFG_READ_EITHER = 0x0C
OP_CORE_RESET_AT = 0x0D
OP_CFG_READ_ACROSS = 0x0E
OP_END = 0xFF

# Timing bounds
#
# The model does not count RTL cycles. It carries every event time as a range
# and refuses a stimulus whose result depends on where in the range the event
# falls. These bounds are deliberately wider than the design's figures (an
# update of 346 cycles at six delays and 178 at four, a register access of
# about ten clk_cfg cycles). The shortest update, initialisation and soft
# symbol follow the delay count: an initialisation writes one matrix word a
# cycle and a soft symbol takes one product a cycle for each finger.
UPDATE_START_MAX = 16
UPDATE_MIN = {4: 150, 5: 220, 6: 300}
UPDATE_MAX = 550
INIT_MAX = 100
INIT_START_MAX = 5
CFG_EFFECT_MIN = 2
CFG_EFFECT_MAX = 60
CFG_OP_MIN = 16
CFG_OP_MAX = 150
CFG_RESET_OP_MIN = 10
CFG_RESET_OP_MAX = 180
CORE_RESET_EXTRA = 250
CONTROL_OP_MAX = 2
TIMER_HOLD_MAX = 572
TIMER_FIRE_MIN = 580
WEIGHT_SET_MAX = 20
COMBINE_SYMBOL_MAX = 18
COMBINE_OVERHEAD_MAX = 300
NEVER = 1 << 50

# Combiner walk under a demapper stall
#
# A predicted stall is followed one bank read at a time. The combiner fills
# the 16-entry FIFO, reads the code pair of the next symbol and waits, so
# which pair it waits on follows from the FIFO depth alone. A row that the
# window after next claims is dropped from its next read on. The claim
# reaches the record a few cycles after its beat, and a row takes at most
# COMBINE_ROW_MAX cycles beyond its symbols.
FIFO_DEPTH = 16
CLAIM_MIN = 1
CLAIM_MAX = 6
RELEASE_MAX = 8
COMBINE_ROW_MAX = 24


class ModelError(Exception):
    """Stimulus whose expected result the model cannot give."""


# Number formats

def sat(value, bits):
    if bits < 1:
        raise ValueError("width must be at least 1")
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd(value, shift):
    if shift < 0:
        raise ValueError("shift must not be negative")
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reciprocal(alpha):
    """18-bit restoring division, floor(2^30 / alpha)."""
    if not (1 << 12) < alpha < (1 << 18):
        raise ValueError("alpha outside the divider's range")
    remainder = 1 << 12
    quotient = 0
    for _ in range(18):
        remainder <<= 1
        bit = remainder >= alpha
        if bit:
            remainder -= alpha
        quotient = (quotient << 1) | bit
    return quotient


def forgetting_k(k_field):
    return min(8, max(4, k_field))


# Event times

class When:
    """Event time as the base of the fastest and slowest scenario plus an extra range."""

    __slots__ = ("lo", "hi", "emin", "emax")

    def __init__(self, lo, hi, emin=0, emax=0):
        self.lo = lo
        self.hi = hi
        self.emin = emin
        self.emax = emax

    def plus(self, low, high):
        return When(self.lo, self.hi, self.emin + low, self.emax + high)

    def advance(self, low, high):
        return When(self.lo + low, self.hi + high)

    def __repr__(self):
        return f"When({self.lo}, {self.hi}, {self.emin}, {self.emax})"


def span(later, earlier):
    """Range of later - earlier over every scenario."""
    first = later.lo - earlier.lo
    second = later.hi - earlier.hi
    return (min(first, second) + later.emin - earlier.emax,
            max(first, second) + later.emax - earlier.emin)


def later_of(event, other):
    """Conservative max(event, other), expressed relative to event."""
    if other is None:
        return event
    low, high = span(other, event)
    return event.plus(max(0, low), max(0, high))


# Window state

class Row:
    __slots__ = ("count", "codes", "mask", "samples")

    def __init__(self, count):
        self.count = count
        self.codes = set()
        self.mask = set()
        self.samples = {}


class Slot:
    def __init__(self, parity, symbol, window):
        self.parity = parity
        self.symbol = symbol
        self.window = window
        self.seen = set()
        self.u = {}


class Window:
    def __init__(self, count, parity, shift):
        self.count = count
        self.parity = parity
        self.shift = shift
        self.final = False


class WindowResult:
    def __init__(self, count, shift, rows, total, h):
        self.count = count
        self.shift = shift
        self.rows = rows
        self.total = total
        self.h = h
        self.weights = None
        self.sums = None
        self.core_resets = 0
        self.timed = True
        self.lossy = False
        self.first = None
        self.end = None
        self.free_before = None
        self.prompt = False
        self.block = None
        self.dropped = set()


class Request:
    def __init__(self, u, result, start):
        self.u = u
        self.result = result
        self.start = start


class Job:
    def __init__(self, kind, start, end, value=None, result=None):
        self.kind = kind
        self.start = start
        self.end = end
        self.value = value
        self.result = result


# Model

class Grake:
    def __init__(self, delays=NUM_DELAYS):
        if not 4 <= delays <= 6:
            raise ValueError("four to six delays are accepted")
        self.delays = delays
        self.fingers = 2 * delays
        self.update_min = UPDATE_MIN[delays]
        self.init_min = self.fingers * (self.fingers + 1) // 2
        self.symbol_min = self.fingers
        self.expect = []
        self.now = When(0, 0)
        self.combine_timing = True
        self.lossy = False
        self.lossy_from = None
        self.stall = None
        self.trace = []
        # Every window given weights, in order, across core resets (for the generator's checks)
        self.windows = []
        self.core_resets = 0
        self.armed_reset = None
        self.across = {}
        self._reset_core(When(0, 0))

    # Core reset state

    def _reset_core(self, release):
        self.code_mask = frozenset([RESET_CODE_MASK])
        self.config = frozenset([RESET_CONFIG])
        self.p_init = frozenset([RESET_P_INIT])
        self.overrun = False
        self.saturated_flag = False
        self.saturation_pending = []
        self.dropped_symbols = 0
        self.dropped_beats = 0
        self.window_count = 0
        self.update_total = 0
        self.update_skips = 0
        self.weight_sets = 0
        self.drop_since_marker = 0

        self.slot = None
        self.last_closed = None
        self.last_parity = None
        self.last_accept = None
        self.window = None
        self.record = [[None] * 16, [None] * 16]
        self.h = [(0, 0)] * self.fingers

        self.waiting = None
        self.results = []
        self.emitted = []
        self.combine_free = None
        self.last_result = None

        start = release.plus(0, INIT_START_MAX)
        self.jobs = [Job("init", start, start.plus(self.init_min, INIT_MAX), RESET_P_INIT)]
        self.P = self._diagonal(RESET_P_INIT)

    def _diagonal(self, value):
        n = self.fingers
        return [[(value, 0) if i == j else (0, 0) for j in range(n)] for i in range(n)]

    # Register fields

    @staticmethod
    def _unique(candidates, what):
        if len(candidates) != 1:
            raise ModelError(f"{what} is not known after a register-port reset")
        return next(iter(candidates))

    def _field(self, shift, width, what):
        values = {(value >> shift) & ((1 << width) - 1) for value in self.config}
        return self._unique(values, what)

    def _k(self):
        return forgetting_k(self._field(4, 4, "CONFIG.K"))

    # Timed events

    def _settle(self, time, timer=False, engine=False):
        while True:
            if self.slot is not None:
                low, high = span(time, self.last_accept)
                if low >= TIMER_FIRE_MIN:
                    self._close(self.last_accept.plus(SLOT_CYCLES, SLOT_CYCLES), None)
                    continue
                if high > TIMER_HOLD_MAX and timer:
                    raise ModelError("slot timer may or may not have fired")
            if self.waiting is not None:
                low, high = span(time, self.waiting.start)
                if low > 0:
                    self._start_update()
                    continue
                if high > 0 and engine:
                    raise ModelError("update may or may not have started")
            return

    def _engine_free(self):
        return self.jobs[-1].end if self.jobs else None

    def _jobs_at(self, time):
        running = []
        for job in self.jobs[-4:]:
            low_end, high_end = span(time, job.end)
            low_start, high_start = span(time, job.start)
            if low_end > 0 or high_start < 0:
                continue
            if low_start > 0 and high_end < 0:
                running.append(job)
                continue
            raise ModelError(f"{job.kind} may or may not be running")
        return running

    # Finger beats

    def beat(self, data, idle=0):
        if not 0 <= idle <= 255:
            raise ValueError("idle count outside 0 to 255")
        time = self.now
        self.now = self.now.advance(1 + idle, 1 + idle)

        code = (data >> 32) & 0xF
        delay = (data >> 36) & 0x7
        symbol = (data >> 39) & 0xF
        parity = (data >> 43) & 0x1
        samples = ((signed(data >> 8, 8), signed(data, 8)),
                   (signed(data >> 24, 8), signed(data >> 16, 8)))

        # A late beat is dropped whether or not the timer has closed slot 15 yet
        late = self._late(parity, symbol)
        self._settle(time, timer=not late)

        name = (parity, symbol)
        new_slot = self.slot is None or name != (self.slot.parity, self.slot.symbol)

        # Drops that never touch the slot state
        if late:
            self._drop_beat("late")
            return
        if delay >= self.delays:
            reason = "delay"
        elif code != CPICH:
            enabled = {(mask >> code) & 1 for mask in self.code_mask}
            reason = None if self._unique(enabled, "CODE_MASK") else "masked"
        else:
            reason = None
        if reason is not None:
            if new_slot and name != self.last_closed:
                raise ModelError(f"{reason} beat would be the first of a slot")
            self._drop_beat(reason)
            return

        if new_slot:
            if name == self.last_closed:
                self._drop_beat("closed slot")
                return
            if self.slot is not None:
                self._close(time, parity)
            self._open(parity, symbol, time)

        slot = self.slot
        if (delay, code) in slot.seen:
            self._drop_beat("repeat")
            return
        slot.seen.add((delay, code))
        self.last_accept = time

        if code == CPICH:
            self._piece(slot, delay, samples)
            return
        window = slot.window
        row = self.record[parity][symbol]
        if row is None or row.count != window.count:
            if row is not None and self.combine_timing:
                self._overwrite(symbol, row, time.plus(CLAIM_MIN, CLAIM_MAX))
            row = Row(window.count)
            self.record[parity][symbol] = row
        row.codes.add(code)
        row.samples[(delay, code)] = samples

    def _late(self, parity, symbol):
        """Beat of the window's parity after its final close, or one that would make it."""
        if self.window is None or parity != self.last_parity:
            return False
        if self.window.final:
            return True
        return self.slot is not None and self.slot.symbol == 15 and symbol != 15

    def _drop_beat(self, reason):
        self.dropped_beats = min(0xFFFF, self.dropped_beats + 1)
        self.trace.append(("drop", reason))

    def _open(self, parity, symbol, time):
        if self.last_parity is None or parity != self.last_parity:
            self._end_window(time)
            shift = self._field(12, 4, "CONFIG.OUT_SHIFT")
            self.window = Window(self.window_count, parity, shift)
            self.window_count += 1
        self.last_parity = parity
        self.slot = Slot(parity, symbol, self.window)

    def _end_window(self, time):
        window = self.window
        if window is None or window.final:
            return
        total = self._window_total(window)
        self.trace.append(("window lost", window.count, total))
        self._add_dropped(total, time)

    def _window_total(self, window):
        rows = self.record[window.parity]
        return sum(len(row.codes) for row in rows if row is not None and row.count == window.count)

    def _add_dropped(self, count, time):
        if count == 0:
            return
        self._emit_ready(time)
        if self.waiting is not None and self.waiting.result is not None:
            earliest = self.waiting.start.plus(self.update_min, self.update_min)
            if span(time, earliest)[1] > 0:
                raise ModelError("symbol drop may land after a waiting window's first symbol")
        self.dropped_symbols = min(0xFFFF, self.dropped_symbols + count)
        self.drop_since_marker += count

    # Estimator

    def _piece(self, slot, delay, samples):
        m = self._field(8, 3, "CONFIG.M")
        for antenna in (0, 1):
            finger = 2 * delay + antenna
            p_i, p_q = samples[antenna]
            x_i = p_i + p_q
            x_q = p_q - p_i
            h_i, h_q = self.h[finger]
            e_i = (x_i << 8) - h_i
            e_q = (x_q << 8) - h_q
            slot.u[finger] = (sat(e_i, 18), sat(e_q, 18))
            self.h[finger] = (sat(h_i + rnd(e_i, m), 18), sat(h_q + rnd(e_q, m), 18))

    def _close(self, time, by_parity):
        slot = self.slot
        self.slot = None
        self.last_closed = (slot.parity, slot.symbol)
        window = slot.window

        row = self.record[slot.parity][slot.symbol]
        if row is not None and row.count == window.count:
            row.mask = {delay for delay in range(self.delays)
                        if all((delay, code) in row.samples for code in row.codes)}

        final = slot.symbol == 15 or (by_parity is not None and by_parity != slot.parity)
        result = None
        if final:
            window.final = True
            rows = {symbol: row for symbol, row in enumerate(self.record[slot.parity])
                    if row is not None and row.count == window.count}
            total = sum(len(row.codes) for row in rows.values())
            result = WindowResult(window.count, window.shift, rows, total, list(self.h))
        self.trace.append(("close", slot.parity, slot.symbol, final, by_parity is None))

        u = [slot.u.get(finger, (0, 0)) for finger in range(self.fingers)]
        if self._field(0, 1, "CONFIG.UPDATE_PER_WINDOW") == 0 or final:
            self._request_update(time, u, result)

    # RLS engine

    def _request_update(self, close, u, result):
        if self.waiting is not None:
            low, high = span(close, self.waiting.start)
            if low > 0:
                self._start_update()
            elif high < 0:
                lost = self.waiting.result
                if lost is not None:
                    if result is None:
                        raise ModelError("a close that is not final would replace a waiting final vector")
                    self.trace.append(("weights lost", lost.count, lost.total))
                    self._add_dropped(lost.total, close)
                self.update_skips = min(0xFFFF, self.update_skips + 1)
                self.trace.append(("skip",))
                self.waiting = Request(u, result, self.waiting.start)
                return
            else:
                raise ModelError("slot close may meet a waiting vector")
        start = later_of(close, self._engine_free()).plus(0, UPDATE_START_MAX)
        self.waiting = Request(u, result, start)

    def _start_update(self):
        request = self.waiting
        self.waiting = None
        start = request.start
        end = start.plus(self.update_min, UPDATE_MAX)
        self.jobs.append(Job("update", start, end, result=request.result))
        self.update_total += 1
        self.P, _ = rls_update(self.P, request.u, self._k())
        if request.result is not None:
            self._weights(request.result, end)

    def _restart(self, effect):
        self._settle(effect, timer=True, engine=True)
        if self.waiting is not None:
            raise ModelError("restart while a vector waits")
        value = self._unique(self.p_init, "P_INIT")
        inits = [job for job in self.jobs if job.kind == "init"]
        if inits:
            low, high = span(effect, inits[-1].end)
            if high < 0:
                return
            if low <= 0 and inits[-1].value != value:
                raise ModelError("restart may fall inside an initialisation with another P_INIT")
        start = later_of(effect, self._engine_free()).plus(0, INIT_START_MAX)
        self.jobs.append(Job("init", start, start.plus(self.init_min, INIT_MAX), value))
        self.P = self._diagonal(value)

    # Weights and combiner

    def _weights(self, result, update_end):
        n = self.fingers
        weights = []
        for i in range(n):
            acc_i = acc_q = 0
            for j in range(n):
                p_i, p_q = entry(self.P, i, j)
                h_i, h_q = result.h[j]
                acc_i += p_i * h_i - p_q * h_q
                acc_q += p_i * h_q + p_q * h_i
            weights.append((sat(rnd(acc_i, 20), 18), sat(rnd(acc_q, 20), 18)))
        result.weights = weights
        self.weight_sets += 1

        # The engine runs one update at a time, so a set is ready at least one
        # shortest update after the previous set's update ended. A previous set
        # that the combiner took as soon as it was ready is then surely taken,
        # even where the time ranges alone overlap.
        ready = update_end.plus(0, WEIGHT_SET_MAX)
        previous = self.last_result
        if previous is not None and self.combine_timing:
            if span(ready, previous.first)[0] <= 0 and not (previous.prompt and self.update_min > WEIGHT_SET_MAX):
                raise ModelError("a weight set may be replaced before the combiner takes it")
        result.prompt = self.combine_free is None or span(self.combine_free, ready)[1] <= 0
        result.free_before = self.combine_free
        result.first = later_of(ready, self.combine_free)
        result.end = result.first.plus(self.symbol_min * result.total,
                                       COMBINE_SYMBOL_MAX * result.total + COMBINE_OVERHEAD_MAX)
        if self.stall is not None and self.combine_timing:
            self._stall_block(result)
        self.combine_free = result.end
        self.last_result = result
        self.results.append(result)

        result.core_resets = self.core_resets
        result.timed = self.combine_timing
        result.lossy = self.lossy
        self.windows.append(result)
        if clamped_symbols(result, self.delays):
            self.saturation_pending.append(result)

    def _emit_ready(self, time):
        while self.results:
            result = self.results[0]
            low, high = span(time, result.first)
            if low > 0:
                self._emit(self.results.pop(0))
            elif high < 0:
                return
            else:
                raise ModelError("symbol drop may land before or after a window's first symbol")

    def _emit(self, result):
        self.emitted = self.emitted[-3:] + [result]
        first = True
        for row_index in range(16):
            row = result.rows.get(row_index)
            if row is None:
                continue
            for code in sorted(row.codes):
                if (row_index, code) in result.dropped:
                    continue
                if first and self.drop_since_marker:
                    marker = (min(4095, self.drop_since_marker)
                              | ((result.count & 0xFFF) << 12) | (CPICH << 24))
                    self.expect.append((result.count & 0xFFFF, marker))
                    self.drop_since_marker = 0
                first = False
                soft_i, soft_q = soft_symbol(result, row_index, code, self.delays)
                word = (soft_i & 0xFFF) | ((soft_q & 0xFFF) << 12) | (code << 24) | (row_index << 28)
                self.expect.append((result.count & 0xFFFF, word))

        # The window's drops are counted at its end, ahead of the next window's marker
        if result.dropped:
            self.dropped_symbols = min(0xFFFF, self.dropped_symbols + len(result.dropped))
            self.drop_since_marker += len(result.dropped)
            self.overrun = True

    # Overrun

    def _stall_block(self, result):
        """Where a window that starts combining inside the stall waits for the demapper."""
        start, release = self.stall
        previous = self.last_result
        if span(result.first, release)[0] >= 0 or (previous is not None and previous.block is not None):
            return
        if span(result.first, start)[0] <= 0:
            raise ModelError("a window may start combining before the stall")
        marker_due = self.drop_since_marker > 0 or any(other.dropped for other in self.results)
        symbols = [(row_index, code) for row_index in sorted(result.rows)
                   for code in sorted(result.rows[row_index].codes)]
        waiting = FIFO_DEPTH - int(marker_due)
        if len(symbols) <= waiting:
            raise ModelError("a predicted stall must find a window that fills the FIFO")
        filled = result.first.plus(0, (FIFO_DEPTH + 1) * COMBINE_SYMBOL_MAX + COMBINE_OVERHEAD_MAX)
        if span(release, filled)[0] <= 0:
            raise ModelError("the stall may end before the FIFO is full")

        # The pair of the first symbol that finds no room has been read
        row_index, code = symbols[waiting]
        pair = code // 2
        read = set(symbols[:waiting])
        read |= {(row_index, other) for other in result.rows[row_index].codes if other // 2 == pair}
        after = [item for item in symbols if item not in read]
        tail = sum(1 for other in result.rows[row_index].codes if other // 2 == pair and other >= code)
        result.block = {"read": read, "after": after, "tail": tail, "filled": filled, "release": release}
        result.end = release.plus(self.symbol_min * tail,
                                  RELEASE_MAX + COMBINE_SYMBOL_MAX * (tail + len(after))
                                  + COMBINE_ROW_MAX * len({item[0] for item in after})
                                  + COMBINE_OVERHEAD_MAX)
        self.trace.append(("stall wait", result.count, row_index, code))

    def _row_reads(self, result, symbol):
        """Range from the first to the last bank read of row symbol that is still to come."""
        if result.block is None:
            order = [row_index for row_index in sorted(result.rows) if row_index <= symbol]
            ahead = sum(len(result.rows[row_index].codes) for row_index in order if row_index < symbol)
            through = ahead + len(result.rows[symbol].codes)
            return result.first.plus(self.symbol_min * ahead,
                                     COMBINE_SYMBOL_MAX * through + COMBINE_ROW_MAX * len(order)
                                     + COMBINE_OVERHEAD_MAX)
        block = result.block
        after = block["after"]
        sent_ahead = sum(1 for item in after if item[0] < symbol and item not in result.dropped)
        through = sum(1 for item in after if item[0] <= symbol and item not in result.dropped)
        rows = len({item[0] for item in after if item[0] <= symbol})
        return block["release"].plus(self.symbol_min * (block["tail"] + sent_ahead),
                                     RELEASE_MAX + COMBINE_SYMBOL_MAX * (block["tail"] + through)
                                     + COMBINE_ROW_MAX * rows)

    def _overwrite(self, symbol, old, claim):
        """Row symbol of a combined window is claimed by the window after next."""
        result = next((item for item in self.results + self.emitted if item.rows.get(symbol) is old), None)
        if result is None:
            return
        block = result.block
        if block is not None and any(item[0] == symbol for item in block["read"]):
            if span(claim, block["filled"])[0] <= 0:
                raise ModelError("a row may be claimed before the combiner has read its first pairs")
        if block is not None and not any(item[0] == symbol for item in block["after"]):
            return
        reads = self._row_reads(result, symbol)
        if span(claim, reads)[0] > 0:
            return
        if span(reads, claim)[0] <= 0:
            raise ModelError("a row may be claimed while the combiner reads it")
        if block is None or result not in self.results:
            raise ModelError("a row is claimed before it is read, outside a predicted stall")
        lost = {item for item in block["after"] if item[0] == symbol}
        result.dropped |= lost
        self.trace.append(("overrun", result.count, symbol, sorted(code for _, code in lost)))

    def _settle_drops(self, effect):
        """Count the drops of every stalled window that has surely ended before a register read."""
        for index, result in enumerate(self.results):
            if result.block is None:
                continue
            if span(effect, result.end)[0] > 0:
                for _ in range(index + 1):
                    self._emit(self.results.pop(0))
                return self._settle_drops(effect)
            if span(result.block["release"], effect)[0] <= 0:
                raise ModelError("register read while a stalled window may be dropping symbols")
            return None
        return None

    def _go_lossy(self, start):
        """From a stall the model does not follow, soft symbols are compared lossily."""
        while self.results and span(start, self.results[0].end)[0] > FIFO_DEPTH:
            self._emit(self.results.pop(0))
        for result in self.results:
            if span(result.first, start)[0] <= 0:
                raise ModelError("a window may be combining when a lossy stall starts")
        if self.lossy_from is None:
            if self.drop_since_marker or any(result.dropped for result in self.results):
                raise ModelError("drops still to be reported when the compare turns lossy")
            self.lossy_from = len(self.expect)
        for result in self.results:
            result.lossy = True
        self.lossy = True
        self.overrun = None

    # Register port

    def _write(self, address, data, effect, certain):
        data &= 0xFFFFFFFF
        if address == REG_CODE_MASK:
            value = data & 0x7FFF
            self.code_mask = frozenset([value]) if certain else self.code_mask | {value}
        elif address == REG_CONFIG:
            value = data & CONFIG_BITS
            old_k = {forgetting_k((c >> 4) & 0xF) for c in self.config}
            old_rate = {c & 1 for c in self.config}
            changes_k = old_k != {forgetting_k((value >> 4) & 0xF)}
            changes_rate = old_rate != {value & 1}
            if changes_k or changes_rate:
                if not certain:
                    raise ModelError("uncertain write to CONFIG.K or UPDATE_PER_WINDOW")
                self._settle(effect, timer=changes_rate, engine=changes_k)
            self.config = frozenset([value]) if certain else self.config | {value}
        elif address == REG_P_INIT:
            value = data & 0x7FFFFF
            if value not in self.p_init or len(self.p_init) > 1:
                self._p_init_change(effect, certain, value)
            self.p_init = frozenset([value]) if certain else self.p_init | {value}
        elif address == REG_COMMAND:
            if not certain:
                raise ModelError("uncertain RESTART")
            if data & 1:
                self._restart(effect)
        elif address == REG_STATUS:
            if data & (STATUS_OVERRUN | STATUS_SATURATED) and not certain:
                raise ModelError("uncertain STATUS write")
            if data & STATUS_SATURATED:
                # A saturated symbol in the cycle of the write keeps the bit
                # set, so the write clears it only when no window may be
                # sending a saturated symbol at its effect
                self._settle(effect, timer=True, engine=True)
                self._take_in_saturation(effect, clearing=True)
                self.saturated_flag = False
            if data & STATUS_OVERRUN:
                self.overrun = False

    def _p_init_change(self, effect, certain, value):
        for job in self.jobs:
            if job.kind != "init":
                continue
            low, high = span(effect, job.start)
            if low > 0:
                continue
            if high < 0 and certain:
                self.P = self._diagonal(value)
                job.value = value
                continue
            raise ModelError("P_INIT written while an initialisation may be starting")

    def read(self, address, effect):
        if address == REG_ID:
            return 0x47524B00 | self.delays
        if address == REG_CODE_MASK:
            return self._unique(self.code_mask, "CODE_MASK")
        if address == REG_CONFIG:
            return self._unique(self.config, "CONFIG")
        if address == REG_P_INIT:
            return self._unique(self.p_init, "P_INIT")
        if address == REG_STATUS:
            value, unknown = self._status(effect)
            return None if unknown else value
        # The cycle figures are 0 until the first update, and the model does not
        # count them after it. A read then returns None and takes the caller's
        # value, so no timing of a later close or start is judged here.
        if address in (REG_UPDATE_CYCLES, REG_WEIGHT_LATENCY):
            def started():
                done = self.update_total if address == REG_UPDATE_CYCLES else self.weight_sets
                return done > 0 or self.waiting is not None

            self._settle(effect)
            if not started():
                self._settle(effect, timer=True, engine=True)
            return None if started() else 0
        if address in (REG_UPDATE_COUNT, REG_UPDATE_SKIPS):
            self._settle(effect, timer=True, engine=True)
        if address == REG_DROPPED_SYMBOLS and self.combine_timing:
            self._settle_drops(effect)
        if address == REG_UPDATE_COUNT:
            running = self._jobs_at(effect)
        if address == REG_DROPPED_SYMBOLS:
            return None if self.lossy else self.dropped_symbols
        if address == REG_DROPPED_BEATS:
            return self.dropped_beats
        if address == REG_WINDOW_COUNT:
            return self.window_count & 0xFFFF
        if address == REG_UPDATE_COUNT:
            busy = sum(job.kind == "update" for job in running)
            return (self.update_total - busy) & 0xFFFF
        if address == REG_UPDATE_SKIPS:
            return self.update_skips
        return 0

    def _status(self, effect):
        """STATUS at a read's effect, and a mask of the bits that the model can't give."""
        self._settle(effect, timer=True, engine=True)
        if self.combine_timing:
            self._settle_drops(effect)
        running = self._jobs_at(effect)
        saturation_known = self._take_in_saturation(effect, clearing=False)
        busy = any(job.kind == "update" for job in running)
        init = any(job.kind == "init" for job in running)
        value = (int(bool(self.overrun)) | (busy << 1) | (init << 2)
                 | (STATUS_SATURATED if self.saturated_flag and saturation_known else 0))
        unknown = ((STATUS_OVERRUN if self.overrun is None else 0)
                   | (0 if saturation_known else STATUS_SATURATED))
        return value, unknown

    # Saturation
    #
    # A window sends its soft symbols between its first and its end. Each
    # STATUS access first takes in the windows that have surely ended, whose
    # symbols have reached the FIFO. A window that may be sending at the
    # access and holds a saturated symbol leaves the bit unknown there: the
    # model refuses such an access, unless it is a read and the bit is
    # already set. Once the compare is lossy, a window's symbols may be
    # dropped and its timing is not followed, so a read then leaves the bit
    # to the caller's expected value.

    def _take_in_saturation(self, effect, clearing):
        """Take in every window that has surely sent its symbols by effect. False when the bit is unknown."""
        known = True
        for result in list(self.saturation_pending):
            if not clamped_symbols(result, self.delays):
                # Its saturated symbols were all dropped, and drops are never undone
                self.saturation_pending.remove(result)
                continue
            if result.timed and not result.lossy and span(effect, result.end)[0] > 0:
                self.saturation_pending.remove(result)
                self.saturated_flag = True
                continue
            if span(result.first, effect)[0] > 0:
                continue
            if self.saturated_flag and not clearing:
                continue
            if result.lossy and not clearing:
                known = False
                continue
            what = "clearing STATUS write" if clearing else "STATUS read"
            raise ModelError(f"{what} while window {result.count} may be sending a saturated symbol")
        return known

    def _register_op(self, op_max=CFG_OP_MAX, op_min=CFG_OP_MIN):
        effect = self.now.plus(CFG_EFFECT_MIN, CFG_EFFECT_MAX)
        self.now = self.now.advance(op_min, op_max)
        return effect

    def cfg_write(self, address, data):
        if self.armed_reset is not None:
            self._write_across(address, data)
            return
        effect = self._register_op()
        self._write(address, data, effect, True)

    def cfg_read(self, address, expected=None):
        """The value a read returns. Where the model can't give it, the caller's expected value is
        taken, and for STATUS only in the bits that the model can't give."""
        self._check_unarmed()
        effect = self._register_op()
        if address != REG_STATUS:
            value = self.read(address, effect)
            if value is None:
                if expected is None:
                    raise ModelError(f"read of 0x{address:02X} cannot be predicted")
                return expected
            return value
        value, unknown = self._status(effect)
        if not unknown:
            return value
        if expected is None:
            raise ModelError(f"STATUS bits 0x{unknown:X} cannot be predicted")
        if (expected ^ value) & ~unknown & 0xFFFFFFFF:
            raise ModelError(f"expected STATUS 0x{expected:X} disagrees with the model's 0x{value:X} "
                             f"outside bits 0x{unknown:X}")
        if unknown & STATUS_OVERRUN:
            self.overrun = bool(expected & STATUS_OVERRUN)
        if unknown & STATUS_SATURATED:
            self.saturated_flag = bool(expected & STATUS_SATURATED)
        return expected

    def cfg_read_either(self, address):
        self._check_unarmed()
        self._register_op()
        pools = {REG_CODE_MASK: self.code_mask, REG_CONFIG: self.config, REG_P_INIT: self.p_init}
        if address not in pools:
            raise ModelError("CFG_READ_EITHER is used on CODE_MASK, CONFIG and P_INIT")
        values = sorted(pools[address])
        if len(values) > 2:
            raise ModelError("more than two possible values")
        return values[0], values[-1]

    def cfg_reset(self, address, data, phase):
        if not 0 <= phase <= 3:
            raise ValueError("phase outside 0 to 3")
        if address not in (REG_CODE_MASK, REG_CONFIG, REG_P_INIT):
            raise ModelError("register-port reset is modelled on CODE_MASK, CONFIG and P_INIT")
        self._check_unarmed()
        effect = self._register_op(CFG_RESET_OP_MAX, CFG_RESET_OP_MIN)
        self._write(address, data, effect, phase >= 2)

    def figure(self, address):
        self._register_op()

    # Register access cut by a core reset
    #
    # The bench asserts rst_n a given number of clk cycles after cfg_req rises,
    # or after cfg_ack rises while the host holds cfg_req. The model can't tell
    # on which side of the reset the port acknowledges, so it gives a value
    # for each side. A write acknowledged before the assertion is undone by the
    # reset, and one acknowledged after the release holds.

    ACROSS_REGISTERS = (REG_CODE_MASK, REG_CONFIG, REG_P_INIT)

    def arm_core_reset(self, delay, hold, held):
        if self.armed_reset is not None:
            raise ModelError("a core reset is already armed")
        if not 0 <= delay < 1 << 16 or not 0 < hold < 1 << 15:
            raise ValueError("core reset delay or hold out of range")
        self.armed_reset = (delay, hold, held)

    def _check_unarmed(self):
        if self.armed_reset is not None:
            raise ModelError("an armed core reset applies to a write or to CFG_READ_ACROSS")

    def _access_across_reset(self):
        delay, hold, held = self.armed_reset
        self.armed_reset = None
        if held:
            self.now = self.now.advance(CFG_OP_MIN + delay, CFG_OP_MAX + delay + 1)
        else:
            self.now = self.now.advance(delay, delay + 1)
        self.core_reset(hold)
        self.now = self.now.advance(CFG_OP_MIN, CFG_OP_MAX)

    def _write_across(self, address, data):
        if address not in self.ACROSS_REGISTERS:
            raise ModelError("a write cut by a core reset is modelled on CODE_MASK, CONFIG and P_INIT")
        self._access_across_reset()
        effect = self.now
        reset_value = self._unique(self._pool(address), "register")
        self._write(address, data, effect, False)
        written = self._pool(address) - {reset_value}
        self.across[address] = (reset_value, next(iter(written)) if written else reset_value)

    def _pool(self, address):
        return {REG_CODE_MASK: self.code_mask, REG_CONFIG: self.config, REG_P_INIT: self.p_init}[address]

    def cfg_read_across(self, address):
        """Values of a read acknowledged before the core reset and after it, either the read's own
        reset or that of the write before it."""
        if address not in self.ACROSS_REGISTERS:
            raise ModelError("CFG_READ_ACROSS is used on CODE_MASK, CONFIG and P_INIT")
        if self.armed_reset is None:
            if address not in self.across or self._pool(address) != set(self.across[address]):
                raise ModelError("CFG_READ_ACROSS without a core reset follows no write cut by one")
            self._register_op()
            return self.across[address]
        before = self._unique(self._pool(address), "register")
        self._access_across_reset()
        after = self._unique(self._pool(address), "register")
        return before, after

    # Bench control

    def idle(self, cycles):
        self.now = self.now.advance(cycles, cycles)

    def ready(self, mode, argument, predicted=False):
        if mode not in (0, 1, 2):
            raise ValueError("READY mode outside 0 to 2")
        start = self.now.plus(1, 1 + CONTROL_OP_MAX)
        self.now = self.now.advance(0, CONTROL_OP_MAX)
        if predicted:
            if mode != 2 or not self.combine_timing or self.stall is not None:
                raise ModelError("only one stall is predicted, with the demapper ready before it")
            for result in self.results:
                if span(start, result.end)[0] <= FIFO_DEPTH:
                    raise ModelError("a window may still be combining when the stall starts")
            self.stall = (start, start.plus(argument, argument))
            return
        if mode != 0:
            # The demapper may hold the combiner from now on, so a window that
            # may not have ended yet sends its symbols at times the model no
            # longer bounds from above
            for result in self.saturation_pending:
                if span(start, result.end)[0] <= 0:
                    result.timed = False
            self.combine_timing = False
        if mode == 2:
            self._go_lossy(start)

    def rate(self):
        self.now = self.now.advance(0, CONTROL_OP_MAX)

    def drain(self, cycles):
        self.now = self.now.advance(0, cycles)

    def core_reset(self, cycles):
        time = self.now
        self._settle(time, timer=True)

        # An update or initialisation cut by the reset leaves nothing behind.
        # A window whose final update is cut loses its weights with it.
        if self.waiting is not None and self.waiting.result is not None:
            raise ModelError("core reset while a final vector waits")
        for job in self.jobs[-4:]:
            if job.result is None:
                continue
            low, high = span(time, job.end)
            if high < 0:
                self._cut_weights(job.result)
            elif low <= 0:
                raise ModelError("core reset may land before or after a window's weights")
        if self.results and not self.combine_timing:
            raise ModelError("core reset with combiner timing unknown")
        if self.combine_free is not None and span(time, self.combine_free)[0] <= 0:
            raise ModelError("core reset while the combiner may be busy")
        self._emit_ready(time)
        release = time.advance(cycles, cycles)
        self.now = time.advance(cycles, cycles + CORE_RESET_EXTRA)
        self.core_resets += 1
        self._reset_core(release)

    def _cut_weights(self, result):
        if result not in self.results:
            return
        self.results.remove(result)
        if self.last_result is result:
            self.combine_free = result.free_before
        self.trace.append(("weights cut", result.count))

    def end(self):
        self._settle(When(NEVER, NEVER), timer=True, engine=True)
        while self.results:
            self._emit(self.results.pop(0))


# Windup guard level of a diagonal entry, 15 x 2^19 (specification, RLS update)
WINDUP_LEVEL = 15 << 19

# The rank-one term is formed with g' shifted down by PRODUCT_SHIFT bits, so that g' fits 18 bits
# wherever P does (specification, RLS update).
PRODUCT_SHIFT = 3


def entry(P, i, j):
    if i <= j:
        return P[i][j]
    value_i, value_q = P[j][i]
    return value_i, -value_q


def rls_update(P, u, k):
    """One RLS update. Returns the new upper triangle and the intermediate values."""
    n = len(u)
    gain = []
    overflow = False
    for i in range(n):
        acc_i = acc_q = 0
        for j in range(n):
            p_i, p_q = entry(P, i, j)
            u_i, u_q = u[j]
            acc_i += p_i * u_i - p_q * u_q
            acc_q += p_i * u_q + p_q * u_i
        g_i, g_q = rnd(acc_i, 16), rnd(acc_q, 16)
        overflow = overflow or sat(g_i, 24) != g_i or sat(g_q, 24) != g_q
        gain.append((sat(g_i, 24), sat(g_q, 24)))

    # Halving step
    if overflow:
        new = [[(0, 0)] * n for _ in range(n)]
        for i in range(n):
            for j in range(i, n):
                p_i, p_q = P[i][j]
                new[i][j] = (rnd(p_i, 1), 0 if i == j else rnd(p_q, 1))
        return new, {"g": gain, "halved": True}

    # Column operands with the shared exponent c
    c = 0
    while any(sat(part, 18 + c) != part for pair in gain for part in pair):
        c += 1
    column = [(sat(rnd(g_i, c), 18), sat(rnd(g_q, c), 18)) for g_i, g_q in gain]

    t = sum(u_i * g_i + u_q * g_q for (u_i, u_q), (g_i, g_q) in zip(u, gain))
    lam = (1 << 14) - (1 << (14 - k))
    a = lam + max(0, rnd(t, 16))
    if a < (1 << 18):
        e = 0
        alpha = a
    else:
        e = a.bit_length() - 17
        alpha = (a >> e) + 1
    q = reciprocal(alpha)
    shift = 16 + e + PRODUCT_SHIFT - c
    scaled = [(sat(rnd(g_i * q, shift), 18), sat(rnd(g_q * q, shift), 18)) for g_i, g_q in gain]
    hold = [P[i][i][0] >= WINDUP_LEVEL for i in range(n)]

    new = [[(0, 0)] * n for _ in range(n)]
    for i in range(n):
        a_i, a_q = scaled[i]
        for j in range(i, n):
            b_i, b_q = column[j]
            p_i, p_q = P[i][j]
            d_i = (p_i << 14) - ((a_i * b_i + a_q * b_q) << PRODUCT_SHIFT)
            d_q = (p_q << 14) - ((a_q * b_i - a_i * b_q) << PRODUCT_SHIFT)
            if not (hold[i] or hold[j]):
                d_i = d_i + (d_i >> k) + (d_i >> (2 * k)) + (d_i >> (3 * k))
                d_q = d_q + (d_q >> k) + (d_q >> (2 * k)) + (d_q >> (3 * k))
            new[i][j] = (sat(rnd(d_i, 14), 24), 0 if i == j else sat(rnd(d_q, 14), 24))
    return new, {"g": gain, "halved": False, "c": c, "column": column, "t": t, "a": a, "e": e,
                 "alpha": alpha, "q": q, "g_scaled": scaled, "hold": hold}


def combine_sum(weights, row, code, delays):
    """z = sum_f conj(w_f) y_f of one soft symbol, exact."""
    acc_i = acc_q = 0
    for delay in range(delays):
        if delay not in row.mask:
            continue
        samples = row.samples[(delay, code)]
        for antenna in (0, 1):
            w_i, w_q = weights[2 * delay + antenna]
            y_i, y_q = samples[antenna]
            acc_i += w_i * y_i + w_q * y_q
            acc_q += w_i * y_q - w_q * y_i
    return acc_i, acc_q


def combine(weights, row, code, shift, delays):
    acc_i, acc_q = combine_sum(weights, row, code, delays)
    return sat(rnd(acc_i, shift), 12), sat(rnd(acc_q, shift), 12)


def clamped(value, shift):
    """sat_12 changes rnd(value, shift)."""
    return not SOFT_MIN <= rnd(value, shift) <= SOFT_MAX


def window_sums(result, delays):
    """z of every symbol that a window's record holds, {(row, code): (z_i, z_q)}."""
    if result.sums is None:
        result.sums = {(row_index, code): combine_sum(result.weights, row, code, delays)
                       for row_index, row in result.rows.items() for code in row.codes}
    return result.sums


def soft_symbol(result, row_index, code, delays):
    z_i, z_q = window_sums(result, delays)[(row_index, code)]
    return sat(rnd(z_i, result.shift), 12), sat(rnd(z_q, result.shift), 12)


def clamped_symbols(result, delays):
    """(row, code, I clamped, Q clamped) of each symbol that a window sends with a clamped part, in
    stream order. Symbols that the window drops are left out, as they are never sent."""
    listed = []
    for (row_index, code), (z_i, z_q) in sorted(window_sums(result, delays).items()):
        if (row_index, code) in result.dropped:
            continue
        parts = (clamped(z_i, result.shift), clamped(z_q, result.shift))
        if any(parts):
            listed.append((row_index, code) + parts)
    return listed


# Program files

def beat_word(parity, symbol, delay, code, samples, reserved=0):
    (i0, q0), (i1, q1) = samples
    return ((q0 & 0xFF) | ((i0 & 0xFF) << 8) | ((q1 & 0xFF) << 16) | ((i1 & 0xFF) << 24)
            | (code << 32) | (delay << 36) | (symbol << 39) | (parity << 43) | (reserved << 44))


class Program:
    """Program words built in step with a model, which supplies every expected value."""

    def __init__(self, delays=NUM_DELAYS):
        self.model = Grake(delays)
        self.words = []

    def _op(self, op, fields=0):
        if self.model.armed_reset is not None and op != OP_CORE_RESET_AT:
            raise ModelError("an armed core reset applies to a write or to CFG_READ_ACROSS")
        self.words.append((op << 56) | fields)

    def beat(self, data, idle=0):
        self.model.beat(data, idle)
        self._op(OP_BEAT, (idle << 48) | data)

    def idle(self, cycles):
        self.model.idle(cycles)
        self._op(OP_IDLE, cycles)

    def cfg_write(self, address, data):
        self.model.cfg_write(address, data)
        self._op(OP_CFG_WRITE, (address << 32) | (data & 0xFFFFFFFF))

    def cfg_read(self, address, expected=None):
        value = self.model.cfg_read(address, expected)
        self._op(OP_CFG_READ, (address << 32) | value)
        return value

    def figure(self, address, number):
        self.model.figure(address)
        self._op(OP_FIGURE, (address << 32) | number)

    def core_reset(self, cycles):
        self.model.core_reset(cycles)
        self._op(OP_CORE_RESET, cycles)

    def ready(self, mode, argument=0, predicted=False):
        self.model.ready(mode, argument, predicted)
        self._op(OP_READY, (int(predicted) << 36) | (mode << 32) | argument)

    def drain(self, cycles):
        self.model.drain(cycles)
        self._op(OP_DRAIN, cycles)

    def rate_start(self):
        self.model.rate()
        self._op(OP_RATE_START)

    def rate_stop(self):
        self.model.rate()
        self._op(OP_RATE_STOP)

    def cfg_reset(self, address, data, phase):
        self.model.cfg_reset(address, data, phase)
        self._op(OP_CFG_RESET, (phase << 40) | (address << 32) | (data & 0xFFFFFFFF))

    def cfg_read_either(self, address):
        first, second = self.model.cfg_read_either(address)
        self._op(OP_CFG_READ_EITHER, (address << 48) | (first << 24) | second)
        return first, second

    def core_reset_at(self, delay, hold, held=False):
        self.model.arm_core_reset(delay, hold, held)
        self._op(OP_CORE_RESET_AT, (int(held) << 32) | (hold << 16) | delay)

    def cfg_read_across(self, address):
        before, after = self.model.cfg_read_across(address)
        self._op(OP_CFG_READ_ACROSS, (address << 48) | (before << 24) | after)
        return before, after

    def end(self):
        self.model.end()
        self._op(OP_END)

    def expect_words(self):
        listed = self.model.expect
        cut = self.model.lossy_from
        if cut is not None:
            listed = listed[:cut] + [item for item in listed[cut:] if (item[1] >> 24) & 0xF != CPICH]
        return [(count << 32) | word for count, word in listed]

    def program_words(self):
        cut = self.model.lossy_from
        header = (OP_HEADER << 56) | len(self.expect_words())
        if cut is not None:
            header |= (cut << 36) | (1 << 32)
        return [header] + self.words


def run_program(words, delays=NUM_DELAYS):
    """Execute program words on a fresh model. Returns the expected words and read mismatches."""
    header = words[0]
    if header >> 56 != OP_HEADER:
        raise ModelError("program does not start with HEADER")
    program = Program(delays)
    model = program.model
    mismatches = []
    for index, word in enumerate(words[1:], start=1):
        op = word >> 56
        address = (word >> 32) & 0xFF
        if op == OP_BEAT:
            model.beat(word & ((1 << 48) - 1), (word >> 48) & 0xFF)
        elif op == OP_IDLE:
            model.idle(word & 0xFFFFFFFF)
        elif op == OP_CFG_WRITE:
            model.cfg_write(address, word & 0xFFFFFFFF)
        elif op == OP_CFG_READ:
            expected = word & 0xFFFFFFFF
            value = model.cfg_read(address, expected)
            if value != expected:
                mismatches.append((index, address, expected, value))
        elif op == OP_FIGURE:
            model.figure(address)
        elif op == OP_CORE_RESET:
            model.core_reset(word & 0xFFFFFFFF)
        elif op == OP_READY:
            model.ready((word >> 32) & 0xF, word & 0xFFFFFFFF, bool((word >> 36) & 1))
        elif op == OP_DRAIN:
            model.drain(word & 0xFFFFFFFF)
        elif op in (OP_RATE_START, OP_RATE_STOP):
            model.rate()
        elif op == OP_CFG_RESET:
            model.cfg_reset(address, word & 0xFFFFFFFF, (word >> 40) & 0xF)
        elif op == OP_CFG_READ_EITHER:
            allowed = ((word >> 24) & 0xFFFFFF, word & 0xFFFFFF)
            values = model.cfg_read_either((word >> 48) & 0xFF)
            if sorted(values) != sorted(allowed):
                mismatches.append((index, (word >> 48) & 0xFF, allowed, values))
        elif op == OP_CORE_RESET_AT:
            model.arm_core_reset(word & 0xFFFF, (word >> 16) & 0xFFFF, bool((word >> 32) & 1))
        elif op == OP_CFG_READ_ACROSS:
            listed = ((word >> 24) & 0xFFFFFF, word & 0xFFFFFF)
            values = model.cfg_read_across((word >> 48) & 0xFF)
            if values != listed:
                mismatches.append((index, (word >> 48) & 0xFF, listed, values))
        elif op == OP_END:
            model.end()
            break
        else:
            raise ModelError(f"unknown operation 0x{op:02X} at word {index}")
    return program.expect_words(), mismatches


def read_hex(path):
    with open(path) as stream:
        return [int(line, 16) for line in stream if line.strip()]


def write_hex(path, words):
    with open(path, "w") as stream:
        for word in words:
            stream.write(f"{word:016x}\n")


if __name__ == "__main__":
    program_words = read_hex(sys.argv[1])
    expect, errors = run_program(program_words)
    for word in expect:
        print(f"{word:016x}")
    for error in errors:
        print("read mismatch", error, file=sys.stderr)
    sys.exit(1 if errors else 0)
