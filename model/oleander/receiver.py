"""Receive side of the chip: soft demap, bit deinterleave, depuncture, Viterbi."""

import numpy as np

from . import chain
from .broadcast import unpack_word
from .config import REPLAY_STEPS, TRACEBACK_DEPTH


def soft_demap(words, bits):
    """3-bit soft values (0 a sure 0, 7 a sure 1) of every lane, shape (points, bits)."""
    in_phase, quadrature, csi = unpack_word(words)
    shift = 3 - csi
    soft = np.zeros((len(in_phase), bits), dtype=np.int32)
    for lane in range(bits):
        x = in_phase if lane % 2 == 0 else quadrature
        level = lane // 2
        likelihood = x
        if level >= 1:
            likelihood = np.abs(x) - 32
        if level == 2:
            likelihood = np.abs(likelihood) - 16
        weighted = likelihood >> shift
        soft[:, lane] = np.clip(3 - (weighted >> 3), 0, 7)
    return soft


def layer_point_words(broadcast, number, first_point, last_point):
    """Received words of layer points first_point .. last_point - 1 after time deinterleave."""
    geometry = broadcast.config.geometry[number]
    points = np.arange(first_point, last_point)
    symbol, index = np.divmod(points, geometry.carriers)
    j = geometry.first_carrier + index
    received_symbol = symbol + broadcast.delay_index[j] * geometry.interleave
    words = np.zeros(len(points), dtype=np.uint16)
    for value in np.unique(received_symbol):
        chosen = received_symbol == value
        symbol_words, _, _ = broadcast.received(int(value))
        words[chosen] = symbol_words[broadcast.position[j[chosen]]]
    return words


def soft_steps(broadcast, number, first_step, last_step, received_from=None, rng=None):
    """Soft X, Y and erasures of trellis steps first_step .. last_step - 1.

    Lanes that come from points before received_from are drawn from rng instead, as
    the bit deinterleaver's memory holds after reset.
    """
    geometry = broadcast.config.geometry[number]
    bits = geometry.bits
    period_steps = geometry.layer.period_steps
    first_period = first_step // period_steps
    last_period = -(-last_step // period_steps)
    step_map, output_map = chain.puncture_map(geometry.rate_code, (last_period - first_period) * period_steps)
    sent_per_period = len(step_map) // (last_period - first_period)
    first_sent = first_period * sent_per_period
    last_sent = last_period * sent_per_period

    # Group c lane k comes from received point c + k * lane_step
    first_group = first_sent // bits
    last_group = -(-last_sent // bits)
    words = layer_point_words(broadcast, number, first_group, last_group + geometry.lane_step * (bits - 1))
    soft = soft_demap(words, bits)
    groups = np.zeros((last_group - first_group, bits), dtype=np.int32)
    for lane in range(bits):
        delay = lane * geometry.lane_step
        groups[:, lane] = soft[delay:delay + last_group - first_group, lane]
        if received_from is not None:
            stale = np.arange(first_group, last_group) + delay < received_from
            groups[stale, lane] = rng.integers(0, 8, int(stale.sum()))
    sent_soft = groups.reshape(-1)[first_sent - first_group * bits:last_sent - first_group * bits]

    count = (last_period - first_period) * period_steps
    soft_x = np.zeros(count, dtype=np.int32)
    soft_y = np.zeros(count, dtype=np.int32)
    erase_x = np.ones(count, dtype=bool)
    erase_y = np.ones(count, dtype=bool)
    is_x = output_map == 0
    soft_x[step_map[is_x]] = sent_soft[is_x]
    erase_x[step_map[is_x]] = False
    soft_y[step_map[~is_x]] = sent_soft[~is_x]
    erase_y[step_map[~is_x]] = False
    offset = first_step - first_period * period_steps
    span = slice(offset, offset + last_step - first_step)
    return soft_x[span], soft_y[span], erase_x[span], erase_y[span]


def _branch_bits():
    next_state = np.arange(64)
    expected = np.zeros((2, 64, 2), dtype=np.int32)
    for d in range(2):
        register = (next_state << 1) | d
        for output, taps in enumerate((0b1111001, 0b1011011)):
            value = register & taps
            parity = np.zeros(64, dtype=np.int32)
            for bit in range(7):
                parity ^= (value >> bit) & 1
            expected[output, :, d] = parity
    return expected


EXPECTED = _branch_bits()
PREDECESSOR = np.stack([((np.arange(64) & 31) << 1) | d for d in range(2)], axis=1)


def viterbi_blocks(soft_x, soft_y, erase_x, erase_y, start="best"):
    """Decode blocks in parallel, each row being replay steps and then new steps.

    Every block starts from equal metrics, as the chip's does, and gives the bits of its
    steps 64 .. N - 65. Each traceback starts from the state with the smallest metric
    (lowest state on a tie), as the specification says. With start="zero" it starts
    from state 0 instead, which leaves errors at rates 5/6 and 7/8 even without noise.
    """
    blocks, steps = soft_x.shape
    metric = np.zeros((blocks, 64), dtype=np.int64)
    decisions = np.zeros((steps, blocks, 64), dtype=np.uint8)
    best = np.zeros((steps, blocks), dtype=np.int64)
    expected_x = EXPECTED[0][None, :, :]
    expected_y = EXPECTED[1][None, :, :]
    for step in range(steps):
        vx = soft_x[:, step][:, None, None]
        vy = soft_y[:, step][:, None, None]
        cost_x = np.where(expected_x == 1, 7 - vx, vx) * (~erase_x[:, step])[:, None, None]
        cost_y = np.where(expected_y == 1, 7 - vy, vy) * (~erase_y[:, step])[:, None, None]
        candidate = metric[:, PREDECESSOR] + cost_x + cost_y
        choose_one = candidate[:, :, 1] < candidate[:, :, 0]
        metric = np.where(choose_one, candidate[:, :, 1], candidate[:, :, 0])
        decisions[step] = choose_one
        best[step] = np.argmin(metric, axis=1)

    decoded = np.zeros((blocks, steps), dtype=np.uint8)
    rows = np.arange(blocks)

    def traceback(newest, first_output, last_output):
        if start == "best":
            state = best[newest].copy()
        else:
            state = np.zeros(blocks, dtype=np.int64)
        for step in range(newest, first_output - 1, -1):
            if step < last_output:
                decoded[:, step] = state >> 5
            state = ((state & 31) << 1) | decisions[step, rows, state]

    sub_block = 1
    while TRACEBACK_DEPTH * sub_block + TRACEBACK_DEPTH - 1 <= steps - 1:
        end = TRACEBACK_DEPTH * sub_block + TRACEBACK_DEPTH - 1
        first = TRACEBACK_DEPTH * (sub_block - 1)
        traceback(end, first, first + TRACEBACK_DEPTH)
        sub_block += 1
    traceback(steps - 1, TRACEBACK_DEPTH * (sub_block - 1), steps - TRACEBACK_DEPTH)
    return decoded[:, TRACEBACK_DEPTH:steps - TRACEBACK_DEPTH]


def decode_layer_blocks(broadcast, number, block_starts, start="best"):
    """Chip's Viterbi output for blocks whose new steps start at the given info-bit positions."""
    geometry = broadcast.config.geometry[number]
    first = min(block_starts) - REPLAY_STEPS
    last = max(block_starts) + geometry.info_bits
    soft_x, soft_y, erase_x, erase_y = soft_steps(broadcast, number, first, last)
    width = REPLAY_STEPS + geometry.info_bits
    rows = [np.arange(start - REPLAY_STEPS - first, start - REPLAY_STEPS - first + width)
            for start in block_starts]
    rows = np.array(rows)
    return viterbi_blocks(soft_x[rows], soft_y[rows], erase_x[rows], erase_y[rows], start)
