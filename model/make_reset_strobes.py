#!/usr/bin/env python3
"""Write the case folder of the bench run test=reset_strobes under tests/cases/."""

import argparse
import os
import sys
import time
from dataclasses import dataclass
from math import ceil

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_directed import SYNC_END, DirectedRun  # noqa: E402
from oleander import rs, tmcc, vectors  # noqa: E402
from oleander.broadcast import Broadcast, LayerStream  # noqa: E402
from oleander.chain import encode_stream, byte_interleave  # noqa: E402
from oleander.chip import TMCC_BIT  # noqa: E402
from oleander.config import DECODE_BYTES, FRAME_SYMBOLS, PACKET_BYTES, Layer, RunConfig  # noqa: E402

QAM64 = 3
RATE_7_8 = 4
NAME = "reset_strobes"
SEED = 41
NOISE = 7

# Output symbols are fully predictable from 25 on, so the first event leaves 23 to 26 to be
# judged before it
FIRST_EVENT = 26

CARRIER_RESET = 1
BIST = 2
RELEASE_LAST_CYCLE = 3
RELEASE_FIRST_CYCLE = 4
VARYING = 0xFFFFFFFF

# Words of params.mem beyond those of model/make_cases.py
WORD_FIRST_WINDOW = 40
WORD_RESET_TIME = 41
WORD_BIST_LEAD = 42
WORD_EVENT_BASE = 43
EVENT_WORDS = 4

# Carrier resets are written and released this long after a strobe, once both bursts have
# ended, and the BIST start's last SCLK edge comes this long before a strobe
RESET_TIME_NS = 100000
BIST_LEAD_NS = 20000


@dataclass
class Event:
    """A carrier reset written during symbol `symbol` and released during symbol `release`,
    or a BIST run started in `symbol` and ended in `release`. Output symbols from strobe
    `window` on are the corrected broadcast, up to the next event."""

    kind: int
    symbol: int
    release: int
    window: int

    def dropped(self):
        """Symbol starts that the carrier FIFO does not deliver, known in advance."""
        if self.kind in (CARRIER_RESET, BIST):
            return list(range(self.symbol + 1, self.release + 1))
        return []

    def either(self):
        """Symbol starts at the carrier side's release, which may or may not be delivered."""
        if self.kind in (RELEASE_LAST_CYCLE, RELEASE_FIRST_CYCLE):
            return [self.release + 1]
        return []


class HalfErrorStream(LayerStream):
    """A layer whose packets carry 1 to 4 byte errors in exactly half of them."""

    def __init__(self, geometry, frames, rng):
        super().__init__(geometry, frames, rng, (0, 0))
        hit = rng.permutation(self.packets) < self.packets // 2
        self.errors = np.where(hit, rng.integers(1, 5, self.packets), 0)
        received = self.clean.reshape(self.packets, PACKET_BYTES).copy()
        for packet in np.nonzero(self.errors)[0]:
            count = int(self.errors[packet])
            positions = rng.choice(PACKET_BYTES, count, replace=False)
            received[packet, positions] ^= rng.integers(1, 256, count, dtype=np.uint8)
        self.received = received.reshape(-1)

        # Outer decoder on every packet
        regenerated = received.copy()
        undispersed = received ^ self.mask.reshape(self.packets, PACKET_BYTES)
        syndromes = rs.syndromes(undispersed)
        for packet in np.nonzero(syndromes.any(axis=1))[0]:
            decoded, count, failed = rs.decode_packet(undispersed[packet], syndromes[packet])
            regenerated[packet] = decoded ^ self.mask[packet * PACKET_BYTES:(packet + 1) * PACKET_BYTES]
            self.corrected[packet] = count
            self.failed[packet] = failed
        assert not self.failed.any()
        self.regenerated = regenerated.reshape(-1)
        assert (self.regenerated == self.clean).all()
        self.miscorrected = 0

        self.sent_labels = encode_stream(self.received, geometry)
        self.regenerated_labels = encode_stream(self.regenerated, geometry)
        self.sent_info = np.unpackbits(byte_interleave(self.received))


class HalfErrorBroadcast(Broadcast):
    """The broadcast with its layers built again with HalfErrorStream, from the same seeds."""

    def __init__(self, config, frames):
        super().__init__(config, frames)
        seeds = np.random.SeedSequence(config.seed).spawn(len(config.geometry) + 2)
        self.layers = [HalfErrorStream(geometry, frames, np.random.default_rng(seed))
                       for geometry, seed in zip(config.geometry, seeds)]


class ResetStrobeRun(DirectedRun):
    """A run from frame position 0 with carrier resets and a BIST run after the lock.

    Every symbol start gives one strobe, so the chip's symbol number and frame position
    follow the input. A dropped symbol has the TMCC bit 0, and the next received symbol's
    bit is decided against the last TMCC carriers received. Output symbols are judged
    before the first event and from 2D symbols after each release, where they are the
    corrected broadcast.
    """

    def __init__(self, config, events):
        self.byte_check = False
        self.config = config
        self.length = config.symbols
        self.delay = config.delay
        self.offset = 0
        self.events = events
        smallest_bytes = min(geometry.symbol_bytes for geometry in config.geometry)
        widest = max(geometry.interleave for geometry in config.geometry)
        history = self.delay + 95 * widest + ceil(2 * DECODE_BYTES / smallest_bytes) + 8
        frames_before = ceil(history / FRAME_SYMBOLS)
        if config.frame_parity >= 0 and frames_before % 2 != config.frame_parity:
            frames_before += 1
        self.start = frames_before * FRAME_SYMBOLS
        frames = frames_before + ceil((self.length + 4) / FRAME_SYMBOLS) + 1
        self.lock = SYNC_END
        self.broadcast = HalfErrorBroadcast(config, frames)
        self.layers = [self.analyse_layer(number) for number in range(len(config.geometry))]
        self.dropped = {symbol for event in events for symbol in event.dropped()}
        self.either = {symbol for event in events for symbol in event.either()}

    def decided_bits(self):
        """TMCC bit of each chip symbol, None where it depends on a symbol start at a release."""
        bits = {}
        last_received = -1
        for m in range(self.length):
            if m in self.dropped:
                bits[m] = 0
                continue
            if m in self.either or m - 1 in self.either:
                bits[m] = None
            else:
                _, before, _ = self.broadcast.received(self.start + last_received)
                _, now, _ = self.broadcast.received(self.start + m)
                bits[m] = tmcc.decide(before, now)
            last_received = m
        return bits

    def expected_writes(self):
        """TMCC-ring words with the decided bits. The word due at a strobe inside a BIST run is
        written by that strobe's pass once the run ends."""
        writes, _ = super().expected_writes()
        bits = self.decided_bits()
        listed = {}
        certain = 0
        for m in range(self.length - 1):
            address = self.tmcc_address(m)
            mask, word = writes[address]
            word &= ~(1 << TMCC_BIT)
            if bits[m] is None:
                mask &= ~(1 << TMCC_BIT)
            else:
                word |= bits[m] << TMCC_BIT
            listed[address] = (mask, word)
            certain += m <= self.length - 3
        return listed, certain

    def windows(self, first_window):
        """Output symbols judged: before the first event and from each window to the next event."""
        spans = [(first_window, self.events[0].symbol)]
        for event, following in zip(self.events, self.events[1:] + [None]):
            if event.window:
                spans.append((event.window, following.symbol if following else self.length - 1))
        return spans

    def expected_output_in(self, spans):
        lines, _, _ = super().expected_output()
        symbol_lines = lines.reshape(self.length - 1, -1)
        judged = np.zeros(self.length, dtype=bool)
        for first, last in spans:
            judged[first:last + 1] = True
        symbol_lines[~judged[1:]] &= ~(1 << 9)
        carriers = self.config.data_carriers
        flagged = (symbol_lines >> 9) & 1
        return lines, int(flagged[:, :carriers].sum()), int(flagged[:, carriers:].sum())


def events(delay):
    """The cases in order, each followed by 2D + 2 symbols: carrier resets across one and
    across two symbol starts, two releases next to a symbol start (its last car_clk cycle
    before the carrier side leaves the reset, then its first cycle after), and a BIST run
    across a symbol start."""
    tail = 2 * delay + 2
    plan = []
    symbol = FIRST_EVENT
    for held in (1, 2):
        plan.append(Event(CARRIER_RESET, symbol, symbol + held, symbol + held + 2 * delay))
        symbol += held + tail
    plan.append(Event(RELEASE_LAST_CYCLE, symbol, symbol, 0))
    symbol += 1
    plan.append(Event(RELEASE_FIRST_CYCLE, symbol, symbol, symbol + 2 * delay))
    symbol += tail
    plan.append(Event(BIST, symbol, symbol + 1, symbol + 1 + 2 * delay))
    return plan


def build(run, first_window):
    config = run.config
    spans = run.windows(first_window)
    output, checked_data, checked_tmcc = run.expected_output_in(spans)
    inputs = run.input_lines()
    preload = run.preload()
    writes, writes_certain = run.expected_writes()
    registers = config.layer_registers()
    values = {
        0: vectors.FORMAT_TAG, 1: config.mode, 2: registers[0], 3: registers[1], 4: registers[2],
        5: config.delay, 6: config.symbol_period, 7: config.symbol_carriers, 8: config.symbols,
        9: len(inputs), 10: 1, 11: config.symbols - 1, 12: config.symbol_carriers, 13: len(output),
        14: len(preload), 15: len(writes), 16: writes_certain, 17: run.start, 18: 0,
        19: config.delay_min, 20: config.receive_rows, 21: config.delay + 1, 35: 1,
        36: checked_data, 37: checked_tmcc, 38: config.seed, 39: VARYING,
        WORD_FIRST_WINDOW: first_window, WORD_RESET_TIME: RESET_TIME_NS,
        WORD_BIST_LEAD: BIST_LEAD_NS,
    }
    for number, event in enumerate(run.events):
        for index, word in enumerate([event.kind, event.symbol, event.release, event.window]):
            values[WORD_EVENT_BASE + EVENT_WORDS * number + index] = word
    params = [0] * vectors.PARAM_WORDS
    for index, value in values.items():
        params[index] = value
    return {"run": run, "params": params, "inputs": inputs, "output": output,
            "preload": sorted(preload.items()), "writes": sorted(writes.items()), "spans": spans}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases"))
    arguments = parser.parse_args()
    vectors.HEADER = "// generated by model/make_reset_strobes.py"

    began = time.time()
    layers = [Layer(13, QAM64, RATE_7_8, 0)]
    delay = RunConfig("probe", layers, 0).delay_min
    plan = events(delay)

    # The chip's frame 0 carries w0: after a lock on w1 the output TMCC phase of that frame is
    # inverted (weakness W6), which would hide what the events do to it. Noise of up to 7
    # levels, the most that keeps every hard decision of 64QAM, brings samples to one level
    # inside each lane's decision boundary, where the demapper's offsets decide the hard
    # decision; at rate 7/8 the decoded packets then depend on those soft values.
    config = RunConfig(NAME, layers, delay, symbols=plan[-1].window + 3, seed=SEED, byte_errors=(0, 0),
                       frame_parity=0, noise=NOISE)
    run = ResetStrobeRun(config, plan)
    for result in run.layers:
        if result.viterbi_errors:
            raise SystemExit(f"{NAME}: the Viterbi decoder left errors, reduce the noise")
    case = build(run, run.lock + delay)
    folder = os.path.join(arguments.output, NAME)
    vectors.write_case(case, folder)

    params = case["params"]
    stream = run.broadcast.layers[0]
    print(f"{NAME}: D {config.delay}, L {config.symbols}, lock on symbol {run.lock}, packets with errors "
          f"{int(np.count_nonzero(stream.errors))} of {stream.packets}")
    for event in run.events:
        print(f"  kind {event.kind}: written in symbol {event.symbol}, released in "
              f"symbol {event.release}, dropped {event.dropped()}, either {event.either()}, window from "
              f"{event.window or '-'}")
    print(f"  judged output symbols: {', '.join(f'{first} to {last}' for first, last in case['spans'])}")
    print(f"  lines: input {params[9]}, output {params[13]}, preload {params[14]}, writes {params[15]}, "
          f"checked {params[36]} data {params[37]} tmcc")
    print(f"  {vectors.folder_size(folder) / 1e6:.2f} MB in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
