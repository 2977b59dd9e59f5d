"""Soft symbols crafted to fall at or beyond the limits of sat_12, for the STATUS.SATURATED cases.

The weights of a window depend on its pilots alone. A first pass of a run
gives the weights of each window, and the second pass replaces the data
beats of a chosen symbol with samples that put its sums z where wanted.
"""

import numpy as np

from grake_model import SOFT_MAX, SOFT_MIN, beat_word, clamped_symbols, window_sums


def target_range(kind, shift):
    """Range of an unclamped sum z for a kind of part at a shift of at least 1."""
    unit = 1 << shift
    half = unit >> 1
    if kind == "top":
        # Rounds to 2047 from above 2047 x 2^shift, so it is not clamped
        return SOFT_MAX * unit + 1, SOFT_MAX * unit + half - 1
    if kind == "bottom":
        # Rounds to -2048 from below -2048 x 2^shift, so it is not clamped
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
    """Samples of the fingers whose sums fall in both ranges.

    The minimum-norm real solution for the middle of the ranges, rounded,
    fixes all fingers but two, and a search over every sample pair of the two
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


def first_windows(program):
    """Windows given weights before the first core reset, by window count."""
    return {result.count: result for result in program.model.windows if result.core_resets == 0}


def craft(first_pass, designs):
    """Samples for each designed symbol, (window, row, code) -> the fingers' samples.

    designs maps (window, row, code) to the kinds of its I and Q parts.
    """
    results = first_windows(first_pass)
    crafted = {}
    for (window, row, code), (kind_i, kind_q) in sorted(designs.items()):
        result = results[window]
        seed = (window << 8) | (row << 4) | code
        crafted[(window, row, code)] = solve(result.weights, target_range(kind_i, result.shift),
                                             target_range(kind_q, result.shift), seed)
    return crafted


def with_samples(word, window, crafted):
    """A data beat of window with the crafted samples of its symbol, if it has any."""
    symbol = (word >> 39) & 0xF
    code = (word >> 32) & 0xF
    delay = (word >> 36) & 0x7
    samples = crafted.get((window, symbol, code))
    if samples is None:
        return word
    parity = (word >> 43) & 1
    return beat_word(parity, symbol, delay, code, (samples[2 * delay], samples[2 * delay + 1]))


def check_designs(program, designs):
    """Each designed symbol is sent with its sums in the ranges of its kinds."""
    delays = program.model.delays
    results = first_windows(program)
    for (window, row, code), kinds in designs.items():
        result = results[window]
        if (row, code) in result.dropped or (row, code) not in window_sums(result, delays):
            raise RuntimeError(f"crafted symbol {window}/{row}/{code} is not sent")
        for kind, value in zip(kinds, window_sums(result, delays)[(row, code)]):
            low, high = target_range(kind, result.shift)
            if not low <= value <= high:
                raise RuntimeError(f"crafted symbol {window}/{row}/{code} misses its {kind} range")


def saturated_by_window(program):
    """(core resets, window count) -> the window's sent symbols with a clamped part."""
    delays = program.model.delays
    return {(result.core_resets, result.count): clamped_symbols(result, delays)
            for result in program.model.windows}
