"""Transmitted-signal chain of one layer, steps 1 to 7."""

import numpy as np

from . import rs
from .config import PACKET_BYTES, PUNCTURE

SYNC_BYTE = 0x47
PRBS_INIT = "100101010000000"
BRANCHES = 12

X_TAPS = (0, 1, 2, 3, 6)
Y_TAPS = (0, 2, 3, 5, 6)


def prbs_bytes(count):
    """Dispersal bytes, MSB first, from a freshly loaded generator."""
    stages = [int(c) for c in PRBS_INIT]
    output = np.zeros(count, dtype=np.uint8)
    for index in range(count):
        value = 0
        for _ in range(8):
            bit = stages[13] ^ stages[14]
            stages = [bit] + stages[:-1]
            value = (value << 1) | bit
        output[index] = value
    return output


def dispersal_mask(packets_per_frame):
    """XOR mask over one frame of packets: the sync bytes are left alone."""
    sequence = prbs_bytes(packets_per_frame * (PACKET_BYTES - 1))
    mask = np.zeros((packets_per_frame, PACKET_BYTES), dtype=np.uint8)
    mask[:, 1:] = sequence.reshape(packets_per_frame, PACKET_BYTES - 1)
    return mask.reshape(-1)


def random_codewords(rng, count):
    messages = rng.integers(0, 256, (count, 188), dtype=np.uint8)
    messages[:, 0] = SYNC_BYTE
    return rs.encode(messages)


def byte_interleave(stream):
    """X[n] = T[n - 204 * (n mod 12)], with zeros before the stream's start."""
    index = np.arange(len(stream))
    source = index - PACKET_BYTES * (index % BRANCHES)
    output = np.zeros_like(stream)
    valid = source >= 0
    output[valid] = stream[source[valid]]
    return output


def convolutional_encode(bits):
    """X and Y of every information bit, the register starting from zero."""
    padded = np.concatenate([np.zeros(6, dtype=np.uint8), bits])
    count = len(bits)

    def tap(delay):
        return padded[6 - delay:6 - delay + count]

    x = np.zeros(count, dtype=np.uint8)
    y = np.zeros(count, dtype=np.uint8)
    for delay in X_TAPS:
        x ^= tap(delay)
    for delay in Y_TAPS:
        y ^= tap(delay)
    return x, y


def puncture_map(rate_code, steps):
    """Step and output (0 X, 1 Y) of every sent bit for a whole number of periods."""
    pattern = PUNCTURE[rate_code]
    period_steps = max(offset for offset, _ in pattern) + 1
    assert steps % period_steps == 0
    periods = steps // period_steps
    offsets = np.array([offset for offset, _ in pattern])
    outputs = np.array([output for _, output in pattern])
    step = (np.arange(periods)[:, None] * period_steps + offsets[None, :]).reshape(-1)
    output = np.tile(outputs, periods)
    return step, output


def puncture(x, y, rate_code):
    step, output = puncture_map(rate_code, len(x))
    return np.where(output == 0, x[step], y[step]).astype(np.uint8)


def bit_interleave(sent, bits, lane_step):
    """Point labels: lane k of point p is lane k of group p - k * lane_step."""
    groups = sent.reshape(-1, bits)
    points = groups.shape[0]
    labels = np.zeros(points, dtype=np.uint8)
    for lane in range(bits):
        delay = lane * lane_step
        lane_bits = np.zeros(points, dtype=np.uint8)
        lane_bits[delay:] = groups[:points - delay, lane]
        labels |= lane_bits << lane
    return labels


def axis_level(bits, s_bits):
    """Level on one axis from the axis's lanes, first lane first."""
    signs = [1 - 2 * s_bits[index].astype(np.int32) for index in range(bits // 2)]
    if bits == 2:
        return 32 * signs[0]
    if bits == 4:
        return signs[0] * (32 + 16 * signs[1])
    return signs[0] * (32 + signs[1] * (16 + 8 * signs[2]))


def map_points(labels, bits):
    labels = labels.astype(np.int32)
    lanes = [(labels >> lane) & 1 for lane in range(bits)]
    in_phase = axis_level(bits, lanes[0::2])
    quadrature = axis_level(bits, lanes[1::2])
    return in_phase, quadrature


def encode_stream(stream, geometry):
    """Packet stream (dispersed) to point labels, steps 3 to 6."""
    interleaved = byte_interleave(stream)
    info = np.unpackbits(interleaved)
    x, y = convolutional_encode(info)
    sent = puncture(x, y, geometry.rate_code)
    return bit_interleave(sent, geometry.bits, geometry.lane_step)
