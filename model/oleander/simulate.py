"""Stream-level simulation of the chip from reset, with random memory contents."""

import numpy as np

from . import rs
from .chain import convolutional_encode, puncture_map
from .config import BYTE_INTERLEAVE_DELAY, PACKET_BYTES, REPLAY_STEPS, TRACEBACK_DEPTH
from .receiver import soft_steps, viterbi_blocks


def simulate_layer(run, number, rng, lock_late):
    """Points that the chip writes in the run: {point: label}, and its packet outcomes."""
    geometry = run.config.geometry[number]
    stream = run.broadcast.layers[number]
    result = run.layers[number]
    length = run.length
    info_bits = geometry.info_bits

    # Viterbi blocks 0 .. L-1, the replay store and stale lanes random
    first = run.block_start(geometry, 0) - REPLAY_STEPS
    last = run.block_start(geometry, length)
    first_point = run.block_symbol(geometry, 0) * geometry.carriers
    soft_x, soft_y, erase_x, erase_y = soft_steps(run.broadcast, number, first, last, first_point, rng)
    soft_x[:REPLAY_STEPS] = rng.integers(0, 8, REPLAY_STEPS)
    soft_y[:REPLAY_STEPS] = rng.integers(0, 8, REPLAY_STEPS)
    erase_x[:REPLAY_STEPS] = rng.integers(0, 2, REPLAY_STEPS).astype(bool)
    erase_y[:REPLAY_STEPS] = False
    rows = np.array([np.arange(run.block_start(geometry, n) - REPLAY_STEPS - first,
                               run.block_start(geometry, n) + info_bits - first) for n in range(length)])
    decoded = viterbi_blocks(soft_x[rows], soft_y[rows], erase_x[rows], erase_y[rows])

    # Decoded bytes from block 1 on, the first partial byte filled at random
    bit_first = run.block_start(geometry, 1) - TRACEBACK_DEPTH
    bits = decoded[1:].reshape(-1)
    byte_first = bit_first // 8
    head = bit_first - 8 * byte_first
    bits = np.concatenate([rng.integers(0, 2, head).astype(np.uint8), bits])
    bits = bits[:len(bits) // 8 * 8]
    received = np.packbits(bits)
    byte_end = byte_first + len(received)

    # Byte deinterleave with stale branch contents
    packet_first = result.first_packet_late if lock_late else result.first_packet_early
    packet_last = result.last_packet
    corrected = {}
    regenerated = {}
    for packet in range(packet_first, packet_last + 1):
        y = np.arange(PACKET_BYTES * packet, PACKET_BYTES * (packet + 1))
        source = y + PACKET_BYTES * (y % 12)
        assert y[-1] + BYTE_INTERLEAVE_DELAY < byte_end
        values = np.where(source >= byte_first, received[np.maximum(source - byte_first, 0)],
                          rng.integers(0, 256, len(y))).astype(np.uint8)
        mask = stream.mask[y]
        fixed, count, failed = rs.decode_packet(values ^ mask)
        corrected[packet] = (count, failed)
        regenerated[packet] = fixed ^ mask

    # Byte interleave with stale branch contents
    x_first = PACKET_BYTES * packet_first
    x_end = PACKET_BYTES * (packet_last + 1)
    x = np.arange(x_first, x_end)
    source = x - PACKET_BYTES * (x % 12)
    interleaved = rng.integers(0, 256, len(x)).astype(np.uint8)
    for index in np.nonzero(source >= x_first)[0]:
        packet, offset = divmod(int(source[index]), PACKET_BYTES)
        interleaved[index] = regenerated[packet][offset]

    # Re-encoder: random register, period from the frame, random partial first group
    info = np.concatenate([rng.integers(0, 2, 6).astype(np.uint8), np.unpackbits(interleaved)])
    coded_x, coded_y = convolutional_encode(info)
    coded_x, coded_y = coded_x[6:], coded_y[6:]
    step_first = 8 * x_first
    step_end = 8 * x_end
    period_steps = geometry.layer.period_steps
    period_first = step_first // period_steps - 4
    period_end = step_end // period_steps
    step_map, output_map = puncture_map(geometry.rate_code, (period_end - period_first) * period_steps)
    step_map = step_map + period_first * period_steps
    sent_first = period_first * len(step_map) // (period_end - period_first)
    inside = step_map >= step_first
    safe = np.clip(step_map - step_first, 0, len(coded_x) - 1)
    sent = np.where(output_map == 0, coded_x[safe], coded_y[safe])
    sent = np.where(inside, sent, rng.integers(0, 2, len(sent))).astype(np.uint8)
    first_inside = int(np.argmax(inside)) + sent_first
    group_first = first_inside // geometry.bits
    offset = group_first * geometry.bits - sent_first
    group_count = (len(sent) - offset) // geometry.bits
    groups = sent[offset:offset + group_count * geometry.bits].reshape(group_count, geometry.bits)

    # Bit interleave with random delay lines
    labels = {}
    for index in range(group_count):
        label = 0
        for lane in range(geometry.bits):
            source_group = index - lane * geometry.lane_step
            bit = groups[source_group, lane] if source_group >= 0 else rng.integers(0, 2)
            label |= int(bit) << lane
        labels[group_first + index] = label
    return labels, corrected


def check_layer(run, number, seeds=(1, 2)):
    """Compare simulated writes and counts with the model's expectations; return problems."""
    geometry = run.config.geometry[number]
    result = run.layers[number]
    stream = run.broadcast.layers[number]
    problems = []
    if result.last_packet < result.first_packet_early:
        return problems
    possible = set(result.points[result.point_possible].tolist())
    certain = set(result.points[result.point_certain].tolist())
    for seed in seeds:
        for lock_late in (False, True):
            rng = np.random.default_rng(seed)
            labels, corrected = simulate_layer(run, number, rng, lock_late)
            missing = certain - set(labels)
            if missing:
                problems.append(f"layer {number}: {len(missing)} certain points not written")
            for point, label in labels.items():
                if point not in possible:
                    problems.append(f"layer {number} point {point} written but not expected")
                    continue
                address = run.transmit_address(geometry, point)
                value = geometry.modulation << 6 | label
                if address in result.writes:
                    mask, data = result.writes[address]
                    if (value ^ data) & mask:
                        problems.append(f"layer {number} point {point}: {value:#x} against {data:#x}/{mask:#x}")
                if label != stream.regenerated_labels[point] and point not in result.unknown_points:
                    problems.append(f"layer {number} point {point} differs but is not marked unknown")
            for packet, (count, failed) in corrected.items():
                if packet in result.packets_valid:
                    if count != stream.corrected[packet] or failed != stream.failed[packet]:
                        problems.append(f"layer {number} packet {packet}: outcome differs")
    return problems
