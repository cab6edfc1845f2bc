#!/usr/bin/env python3
"""Self-test of the reference model."""

import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from oleander import chain, rs, tmcc  # noqa: E402
from oleander.chip import ChipRun  # noqa: E402
from oleander.config import (PACKET_BYTES, SEGMENTS, Layer, RunConfig,  # noqa: E402
                             frequency_position, time_delay_index)
from oleander.receiver import decode_layer_blocks, soft_steps  # noqa: E402
from oleander.simulate import check_layer  # noqa: E402

QPSK, QAM16, QAM64 = 1, 2, 3
RESULTS = []


def test(function):
    began = time.time()
    try:
        detail = function()
        RESULTS.append(True)
        print(f"PASS {function.__name__}: {detail} ({time.time() - began:.1f} s)")
    except AssertionError as error:
        RESULTS.append(False)
        print(f"FAIL {function.__name__}: {error}")
    return function


@test
def rs_corrects_eight():
    rng = np.random.default_rng(1)
    codewords = chain.random_codewords(rng, 300)
    assert not rs.syndromes(codewords).any(), "codeword with a nonzero syndrome"
    failures = 0
    for count in range(17):
        for packet in codewords[count * 17:(count + 1) * 17]:
            received = packet.copy()
            positions = rng.choice(PACKET_BYTES, count, replace=False)
            received[positions] ^= rng.integers(1, 256, count, dtype=np.uint8)
            fixed, corrected, failed = rs.decode_packet(received)
            if count <= 8:
                assert not failed and corrected == count and (fixed == packet).all(), f"{count} errors"
            else:
                assert failed or corrected <= 8, "more than 8 corrections"
                failures += failed
    return f"0 to 8 errors corrected, {failures} of 136 packets with 9 to 16 errors flagged"


@test
def dispersal_sequence():
    first = chain.prbs_bytes(4).tolist()
    assert first == [0x03, 0xF6, 0x08, 0x34], first
    mask = chain.dispersal_mask(3)
    assert (mask[::PACKET_BYTES] == 0).all() and mask[1] == 0x03
    return "first bytes 03 f6 08 34, sync bytes untouched"


@test
def frequency_interleave_inverts():
    for mode, carriers in ((1, 96), (2, 192), (3, 384)):
        j = np.arange(SEGMENTS * carriers)
        position = frequency_position(j, carriers)
        inverse = np.argsort(position)
        assert (np.sort(position) == j).all(), f"mode {mode} not a permutation"
        assert (position[inverse] == j).all() and (inverse[position] == j).all()
        delays = time_delay_index(np.arange(carriers), carriers)
        assert sorted(delays[:96].tolist()) == list(range(96))
    return "a(j) is a permutation in modes 1 to 3"


@test
def byte_interleave_inverts():
    rng = np.random.default_rng(2)
    stream = rng.integers(0, 256, 20000, dtype=np.uint8)
    interleaved = chain.byte_interleave(stream)
    n = np.arange(len(stream))
    branch = n % 12
    delayed = np.zeros_like(stream)
    for k in range(12):
        chosen = branch == k
        depth = 17 * (11 - k) * 12
        source = n[chosen] - depth
        delayed[chosen] = np.where(source >= 0, interleaved[np.maximum(source, 0)], 0)
    tail = slice(4 * 2244, None)
    expected = np.concatenate([np.zeros(2244, dtype=np.uint8), stream[:-2244]])
    assert (delayed[tail] == expected[tail]).all()
    return "deinterleaver output is T[n - 2244]"


@test
def bit_interleave_and_puncture_invert():
    rng = np.random.default_rng(3)
    for modulation, bits, step in ((QPSK, 2, 120), (QAM16, 4, 40), (QAM64, 6, 24)):
        for rate_code in range(5):
            layer = Layer(13, modulation, rate_code, 0)
            period = layer.period_steps
            info = rng.integers(0, 2, 840 * period).astype(np.uint8)
            x, y = chain.convolutional_encode(info)
            sent = chain.puncture(x, y, rate_code)
            sent = sent[:len(sent) // bits * bits]
            labels = chain.bit_interleave(sent, bits, step)
            lanes = np.array([(labels >> lane) & 1 for lane in range(bits)]).T
            groups = np.zeros_like(lanes)
            for lane in range(bits):
                delay = (bits - 1 - lane) * step
                groups[delay:, lane] = lanes[:len(lanes) - delay, lane]
            recovered = groups[120:].reshape(-1)
            assert (recovered == sent[:len(recovered)]).all(), f"bit interleave {bits} {rate_code}"
            step_map, output_map = chain.puncture_map(rate_code, len(x))
            rebuilt = np.where(output_map == 0, x[step_map], y[step_map])
            assert (rebuilt == chain.puncture(x, y, rate_code)).all()
    return "every modulation and rate"


@test
def tmcc_code():
    generator = tmcc.generator_mask()
    assert tmcc.poly_mod((1 << 273) | 1, generator) == 0, "g(x) does not divide x^273 + 1"
    rng = np.random.default_rng(4)
    info = rng.integers(0, 2, tmcc.INFO_BITS).astype(np.uint8)
    codeword = 0
    for bit in list(info) + list(tmcc.parity(info)):
        codeword = codeword << 1 | int(bit)
    assert tmcc.poly_mod(codeword, generator) == 0
    return "g(x) divides x^273 + 1, information and parity form a codeword"


SMALL = RunConfig("selftest", [Layer(1, QAM64, 4, 0), Layer(6, QAM64, 4, 1), Layer(6, QAM64, 4, 0)], 618,
                  symbols=30, seed=5, byte_errors=(8, 8), noise=6)
SMALL_RUN = []


def small_run():
    if not SMALL_RUN:
        SMALL_RUN.append(ChipRun(SMALL))
    return SMALL_RUN[0]


@test
def tmcc_decisions():
    run = small_run()
    start = run.start
    frame = start // 204
    decided = [run.tmcc_decision(m) for m in range(1, 204)]
    sent = run.broadcast.tmcc_bits[frame, 1:].tolist()
    assert decided == sent, "decided TMCC bits differ from the frame"
    return "203 bits of a frame decided through noise"


@test
def viterbi_noise_margin():
    config = RunConfig("viterbi", [Layer(13, QAM64, 4, 0)], 206, symbols=8, seed=6, noise=6)
    run = ChipRun(config)
    geometry = config.geometry[0]
    stream = run.broadcast.layers[0]
    starts = [run.block_start(geometry, n) for n in range(1, 7)]
    errors = {}
    for start_rule in ("best", "zero"):
        decoded = decode_layer_blocks(run.broadcast, 0, starts, start_rule)
        errors[start_rule] = sum(int(np.count_nonzero(
            decoded[row] != stream.sent_info[start - 64:start - 64 + geometry.info_bits]))
            for row, start in enumerate(starts))
    soft_x, _, erase_x, _ = soft_steps(run.broadcast, 0, starts[0], starts[-1])
    hard = (soft_x >= 4)[~erase_x]
    x, _ = chain.convolutional_encode(stream.sent_info)
    assert (hard == x[starts[0]:starts[-1]][~erase_x]).all(), "hard decision error in the soft bits"
    assert errors["best"] == 0, f"{errors['best']} bit errors"
    return (f"64QAM 7/8 with noise: no errors from the best state, "
            f"{errors['zero']} of {6 * geometry.info_bits} bits wrong when every traceback starts in state 0")


@test
def rings_give_delayed_broadcast():
    run = small_run()
    broadcast = run.broadcast
    config = SMALL
    delay = config.delay
    span = delay + 1
    rows = config.receive_rows
    carriers = config.data_carriers
    j = np.arange(carriers)
    modulation = broadcast.modulation(j)

    # Receive ring returns pre-interleave symbol n - 95 I
    ring = {}
    for n in range(-95 * 4 - 2, 3):
        words, _, _ = broadcast.received(run.start + n)
        for carrier in range(carriers):
            ring[carrier * rows + n % rows] = (n, carrier)
        if n >= 0:
            for carrier in range(0, carriers, 7):
                geometry = config.geometry[broadcast.carrier_layer[carrier]]
                back = (95 - broadcast.delay_index[carrier]) * geometry.interleave
                symbol, _ = ring[carrier * rows + (n - back) % rows]
                assert symbol - broadcast.delay_index[carrier] * geometry.interleave == n - 95 * geometry.interleave

    # Transmit ring of an ideal chip that writes each point at its latest allowed time
    ring = {}
    compared = 0
    for clock in range(-delay - 40, config.symbols):
        for number, geometry in enumerate(config.geometry):
            symbol = clock - (geometry.delay_min - 2)
            base = (run.start + symbol) * geometry.carriers
            stream = broadcast.layers[number]
            for index in range(geometry.carriers):
                address = run.transmit_address(geometry, base + index)
                ring[address] = geometry.modulation << 6 | int(stream.regenerated_labels[base + index])
        if clock >= 0:
            row = (clock + 1) % span
            output = np.array([ring[carrier * span + row | (1 << 22)] for carrier in range(carriers)])
            expected = modulation << 6 | broadcast.labels(run.start + clock + 1 - delay, regenerated=True)
            assert (output == expected).all(), f"ring output differs at strobe {clock + 1}"
            compared += 1

    # Corrected packets re-encode to the clean broadcast
    for stream in broadcast.layers:
        assert not stream.failed.any() and stream.miscorrected == 0
        clean = chain.encode_stream(stream.clean, stream.geometry)
        assert (clean == stream.regenerated_labels).all()
    return f"{compared} output symbols equal the broadcast delayed by D, corrected packets equal clean ones"


@test
def reset_simulation_matches_expectations():
    configs = [
        SMALL,
        RunConfig("qpsk", [Layer(9, QPSK, 2, 0), Layer(4, QAM16, 4, 0)], 206, symbols=30, seed=7,
                  byte_errors=(9, 14)),
        RunConfig("mix", [Layer(5, QAM64, 0, 3), Layer(8, QAM16, 1, 1)], 1634, symbols=24, seed=8,
                  byte_errors=(2, 6)),
    ]
    written = 0
    for config in configs:
        run = small_run() if config is SMALL else ChipRun(config)
        for number in range(len(config.geometry)):
            problems = check_layer(run, number)
            assert not problems, f"{config.name}: {problems[:3]}"
            written += len(run.layers[number].writes)
    return f"{written} expected writes agree with a simulation from random memory contents"


if __name__ == "__main__":
    passed = sum(RESULTS)
    print(f"{passed} passed, {len(RESULTS) - passed} failed")
    sys.exit(0 if all(RESULTS) else 1)
