"""Long scrambling code and the jump unit's matrices."""

import functools

import numpy as np

import fde_params as prm

STATE_BITS = 18
X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)
STEPS = 2 * prm.CODE_CHIPS


def x_initial(seed):
    seed &= (1 << STATE_BITS) - 1
    if seed == 0:
        seed = 1
    return seed


Y_INITIAL = (1 << STATE_BITS) - 1


def step_state(state, taps):
    """One step: bit k of the state is s(i + k)."""
    feedback = 0
    for tap in taps:
        feedback ^= (state >> tap) & 1
    return (state >> 1) | (feedback << (STATE_BITS - 1))


def run_sequence(initial, taps, length):
    """Bits s(0) to s(length - 1)."""
    bits = np.zeros(length + STATE_BITS, dtype=np.uint8)
    for k in range(STATE_BITS):
        bits[k] = (initial >> k) & 1
    for i in range(length):
        value = 0
        for tap in taps:
            value ^= bits[i + tap]
        bits[i + STATE_BITS] = value
    return bits[:length]


@functools.lru_cache(maxsize=4)
def code_chips(seed):
    """Sign bits of c(u) for one code period: (neg_i, neg_q), 1 meaning -1."""
    x = run_sequence(x_initial(seed), X_TAPS, STEPS)
    y = run_sequence(Y_INITIAL, Y_TAPS, STEPS)
    z = x ^ y
    return z[0::2].copy(), z[1::2].copy()


def code_values(seed, start, count):
    """Code chips c(start) to c(start + count - 1) modulo the period, as complex ints."""
    neg_i, neg_q = code_chips(seed)
    index = (start + np.arange(count)) % prm.CODE_CHIPS
    return (1 - 2 * neg_i[index].astype(np.int64)), (1 - 2 * neg_q[index].astype(np.int64))


def window_code_start(code_index):
    """First code chip u0 of the pilot pass and despreader for a group's code index."""
    return (prm.GROUP_CHIPS * code_index - prm.OVERLAP_CHIPS) % prm.CODE_CHIPS


# GF(2) matrices as lists of row masks: new bit r = parity(row[r] & state)
def step_matrix(taps):
    rows = []
    for r in range(STATE_BITS - 1):
        rows.append(1 << (r + 1))
    last = 0
    for tap in taps:
        last ^= 1 << tap
    rows.append(last)
    return rows


def apply_matrix(rows, state):
    result = 0
    for r, row in enumerate(rows):
        result |= (bin(row & state).count("1") & 1) << r
    return result


def multiply(left, right):
    """Matrix product left * right (right applied first)."""
    rows = []
    for row in left:
        value = 0
        for k in range(STATE_BITS):
            if (row >> k) & 1:
                value ^= right[k]
        rows.append(value)
    return rows


def power(rows, exponent):
    result = [1 << r for r in range(STATE_BITS)]
    base = rows
    while exponent:
        if exponent & 1:
            result = multiply(base, result)
        base = multiply(base, base)
        exponent >>= 1
    return result


@functools.lru_cache(maxsize=None)
def jump_matrices(taps):
    """A^768 (one group) and A^512 (offset of code index 1) for one sequence."""
    step = step_matrix(tuple(taps))
    return power(step, 2 * prm.GROUP_CHIPS), power(step, 2 * (prm.GROUP_CHIPS - prm.OVERLAP_CHIPS))


def jump_state(initial, taps, code_index):
    """State at u0 by the jump unit's rule, one matrix product a cycle."""
    group_matrix, offset_matrix = jump_matrices(tuple(taps))
    state = apply_matrix(offset_matrix, initial)
    for _ in range((code_index - 1) % prm.CODE_GROUPS):
        state = apply_matrix(group_matrix, state)
    return state
