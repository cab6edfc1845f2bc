#!/usr/bin/env python3
"""Write the case folders of the directed runs under tests/cases/ (directed_w2, w4, w6)."""

import argparse
import os
import sys
import time
from math import ceil

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from oleander import vectors  # noqa: E402
from oleander.broadcast import Broadcast  # noqa: E402
from oleander.chain import byte_interleave  # noqa: E402
from oleander.chip import TMCC_BIT, TMCC_FRAME_MASK, TMCC_LOCK, ChipRun, ceil_div  # noqa: E402
from oleander.config import (DECODE_BYTES, FRAME_SYMBOLS, PACKET_BYTES, TRANSMIT_BANK, Layer,  # noqa: E402
                             RunConfig)

QPSK, QAM16, QAM64 = 1, 2, 3
RATE_1_2, RATE_2_3, RATE_3_4, RATE_5_6, RATE_7_8 = range(5)
SYNC_END = 16

# Words of params.mem beyond those of model/make_cases.py
WORD_LOCK = 40
WORD_MISPLACED = 41
WORD_LOCK_FRAME = 42
WORD_BYTES_FIRST = 44
WORD_BYTES_COUNT = 47
WORD_BYTES_LOCK_FRAME = 50
WORD_FRAME_BYTES = 53


class RingWrites(dict):
    """Point writes of a run whose transmit rows are reused, which ChipRun takes as an error.

    The membership test answers no so that a row written for two symbols passes ChipRun's
    check, and the writes are not listed.
    """

    def __contains__(self, address):
        return False


class DirectedRun(ChipRun):
    """A run whose symbol 0 lies at frame position `offset`.

    The lock is found on the symbol that carries B16 of the first whole sync word. Before it
    a block's tag holds n mod 204, so a layer whose offset * Bsym is not a multiple of 12
    puts its bytes into the wrong deinterleaver branches. The chip restarts that layer's
    deinterleaver at the lock, and the layer decodes nothing until it has taken 2,268
    bytes from locked blocks.

    Where the delay is short against the run, the transmit ring is read after the chip has
    written it. The preload therefore holds only words that the chip does not write itself in
    the run, each with the value of its first read, so that a point written late or not at
    all shows at the output. Rows may be reused within the run, so no point write is listed
    by its address: the expected transmit writes are the TMCC-ring words alone.
    """

    def __init__(self, config, offset=0, byte_check=False):
        self.byte_check = byte_check
        self.config = config
        self.length = config.symbols
        self.delay = config.delay
        self.offset = offset
        smallest_bytes = min(geometry.symbol_bytes for geometry in config.geometry)
        widest = max(geometry.interleave for geometry in config.geometry)
        history = self.delay + 95 * widest + ceil(2 * DECODE_BYTES / smallest_bytes) + 8
        frames_before = ceil(history / FRAME_SYMBOLS)
        if config.frame_parity >= 0 and frames_before % 2 != config.frame_parity:
            frames_before += 1
        self.start = frames_before * FRAME_SYMBOLS + offset
        frames = frames_before + ceil((offset + self.length + 4) / FRAME_SYMBOLS) + 1
        self.lock = (SYNC_END - offset) % FRAME_SYMBOLS
        if self.lock < SYNC_END:
            self.lock += FRAME_SYMBOLS
        self.broadcast = Broadcast(config, frames)
        self.layers = [self.analyse_layer(number) for number in range(len(config.geometry))]

    def misplaced(self, geometry):
        return (self.offset * geometry.symbol_bytes) % 12 != 0

    def restart_bytes(self, geometry):
        """A misplaced layer's deinterleaver restarts again at the byte that holds the first
        bit of the first locked block, where the numbering moves its bytes onto other
        branches. That block is the lock symbol's or the next.
        """
        if not self.misplaced(geometry):
            return super().restart_bytes(geometry)
        return tuple(self.first_bit_of_block(geometry, block) // 8 for block in (self.lock, self.lock + 1))

    def analyse_reencoder(self, number, geometry, stream, result, *arguments):
        result.writes = RingWrites()
        super().analyse_reencoder(number, geometry, stream, result, *arguments)
        result.writes = {}

    def chip_written(self):
        """Points of each layer that the chip writes in full during the run."""
        written = []
        for geometry, result in zip(self.config.geometry, self.layers):
            if result.points is None:
                written.append(np.zeros(0, dtype=np.int64))
                continue
            full = (1 << geometry.bits) - 1
            written.append(result.points[result.point_possible & (result.point_mask == full)])
        return written

    def expected_bytes(self):
        """Interleaved bytes that the outer codec hands to the re-encoder, as {valid, byte}.

        Each layer's section runs from two packets before its first packet to the end of
        its last one. A byte is valid when its packet and every packet that its branch
        reaches back to was decoded from valid bytes. The section is placed by the offset of
        the first byte of the frame in which the lock is found.
        """
        lock_frame = (self.start + self.lock) // FRAME_SYMBOLS
        sections = []
        for geometry, result, stream in zip(self.config.geometry, self.layers, self.broadcast.layers):
            frame_bytes = FRAME_SYMBOLS * geometry.symbol_bytes
            first = PACKET_BYTES * (result.first_packet_early - 2)
            end = PACKET_BYTES * (result.last_packet + 1)
            x = np.arange(first, end)
            first_good = max(result.first_packet_late, ceil_div(result.first_valid_byte, PACKET_BYTES))
            valid = (x - PACKET_BYTES * (x % 12)) >= PACKET_BYTES * first_good
            interleaved = byte_interleave(stream.regenerated)[first:end]
            lines = valid.astype(np.int64) << 8 | interleaved.astype(np.int64)
            sections.append((lines, lock_frame * frame_bytes - first, frame_bytes))
        return sections

    # Products for the testbench

    def preload(self):
        entries = {}
        broadcast = self.broadcast
        written = self.chip_written()
        carriers = np.arange(self.config.data_carriers)
        modulation = broadcast.modulation(carriers)
        span = self.delay + 1
        for n in range(self.length):
            row = (n + 1) % span
            symbol = n + 1 - self.delay
            data = (modulation << 6) | broadcast.labels(self.start + symbol, regenerated=True)
            keep = np.ones(len(carriers), dtype=bool)
            for number in range(len(self.config.geometry)):
                chosen = carriers[broadcast.carrier_layer == number]
                points = broadcast.point_index(self.start + symbol, chosen)
                keep[chosen] = ~np.isin(points, written[number])
            for carrier in carriers[keep]:
                address = TRANSMIT_BANK | (int(carrier) * span + row)
                if address not in entries:
                    entries[address] = int(data[carrier])
            if symbol < 0:
                entries[self.tmcc_address(symbol)] = self.tmcc_word(symbol)
        return entries

    def expected_writes(self):
        writes = {}
        certain = 0

        # TMCC-ring words: n mod 204 and no lock before the lock symbol, the frame after it
        for m in range(self.length - 1):
            mask = 0xFFFF
            word = self.tmcc_decision(m) << TMCC_BIT
            if m < self.lock:
                word |= m % FRAME_SYMBOLS
            else:
                word |= 1 << TMCC_LOCK | (self.start + m) % FRAME_SYMBOLS
                mask &= ~TMCC_FRAME_MASK
            if m == 0:
                mask &= ~(1 << TMCC_BIT)
            if m == self.lock:
                mask &= ~(1 << TMCC_LOCK)
            writes[self.tmcc_address(m)] = (mask, word)
            certain += m <= self.length - 3
        return writes, certain

    def expected_output(self):
        """ChipRun's lines, less the points that the chip may write from stale interleaver bytes.

        The byte interleaver hands bytes on from the first arrival after the codec reset, so
        the chip writes every point from about symbol -1 on, and those ahead of the layer's
        first decoded packet come from stale BYI contents. The TMCC phase is judged only for
        a start at frame position 0.
        """
        lines, checked_data, checked_tmcc = super().expected_output()
        broadcast = self.broadcast
        carriers = self.config.data_carriers
        symbol_lines = lines.reshape(self.length - 1, -1)
        j_at = broadcast.carrier_at
        for number, result in enumerate(self.layers):
            possible = [] if result.points is None else result.points[result.point_possible]
            first_written = int(possible.min()) if len(possible) else None
            chosen = np.nonzero(broadcast.carrier_layer[j_at] == number)[0]
            for n in range(1, self.length):
                symbol = n - self.delay
                if symbol < -1:
                    continue
                points = broadcast.point_index(self.start + symbol, j_at[chosen])
                stale = chosen if first_written is None else chosen[points < first_written]
                symbol_lines[n - 1, stale] &= ~(1 << 9)
        checked_data = int(((symbol_lines[:, :carriers] >> 9) & 1).sum())
        if self.offset != 0:
            tmcc_lines = (lines >> 8) & 1 == 1
            lines[tmcc_lines] &= ~(1 << 9)
            checked_tmcc = 0
        return lines, checked_data, checked_tmcc


def build(run):
    config = run.config
    inputs = run.input_lines()
    output, checked_data, checked_tmcc = run.expected_output()
    preload = run.preload()
    writes, writes_certain = run.expected_writes()
    counters = run.counters()
    uniform_errors = config.uniform_errors()
    registers = config.layer_registers()
    misplaced = sum(1 << number for number, geometry in enumerate(config.geometry) if run.misplaced(geometry))

    values = {
        0: vectors.FORMAT_TAG, 1: config.mode, 2: registers[0], 3: registers[1], 4: registers[2],
        5: config.delay, 6: config.symbol_period, 7: config.symbol_carriers, 8: config.symbols,
        9: len(inputs), 10: 1, 11: config.symbols - 1, 12: config.symbol_carriers, 13: len(output),
        14: len(preload), 15: len(writes), 16: writes_certain, 17: run.start, 18: run.offset,
        19: config.delay_min, 20: config.receive_rows, 21: config.delay + 1,
        22: counters["packets"][0], 23: counters["packets"][1],
        24: counters["corrected"][0], 25: counters["corrected"][1],
        26: counters["failed"][0], 27: counters["failed"][1], 28: counters["relation"],
        29: counters["bits"][0], 30: counters["bits"][1], 31: counters["steps"][0], 32: counters["steps"][1],
        33: 0, 34: 0, 35: 1, 36: checked_data, 37: checked_tmcc, 38: config.seed,
        39: 0xFFFFFFFF if uniform_errors is None else uniform_errors,
        WORD_LOCK: run.lock, WORD_MISPLACED: misplaced, WORD_LOCK_FRAME: run.lock - SYNC_END,
    }
    byte_lines = []
    if run.byte_check:
        for number, (lines, lock_frame_offset, frame_bytes) in enumerate(run.expected_bytes()):
            values[WORD_BYTES_FIRST + number] = len(byte_lines)
            values[WORD_BYTES_COUNT + number] = len(lines)
            values[WORD_BYTES_LOCK_FRAME + number] = lock_frame_offset & 0xFFFFFFFF
            values[WORD_FRAME_BYTES + number] = frame_bytes
            byte_lines.extend(lines.tolist())
    params = [0] * vectors.PARAM_WORDS
    for index, value in values.items():
        params[index] = value
    return {"run": run, "params": params, "inputs": inputs, "output": output,
            "preload": sorted(preload.items()), "writes": sorted(writes.items()), "bytes": byte_lines}


def runs():
    """The three directed runs: config, frame position of symbol 0, byte check."""

    # W2: symbol 0 at frame position 190, lock on symbol 30. 190 * 160 bytes is not a
    # multiple of 12 (layer A misplaced), 190 * 180 is (layer B placed right)
    w2_layers = [Layer(10, QPSK, RATE_2_3, 0), Layer(3, QAM64, RATE_5_6, 0)]
    w2_delay = RunConfig("probe", w2_layers, 0).delay_min
    w2 = RunConfig("directed_w2", w2_layers, w2_delay, symbols=80, seed=31, byte_errors=(3, 3))

    # W4: output frame position 0 at strobe 1 from the preloaded TMCC ring, every frame with
    # its own information bits, so that the whole frame and its parity leave in the run
    w4_layers = [Layer(7, QAM64, RATE_7_8, 0), Layer(6, QAM16, RATE_3_4, 0)]
    w4_symbols = FRAME_SYMBOLS + 1
    w4_delay = RunConfig("probe", w4_layers, 0).delay_min + w4_symbols
    while w4_delay % FRAME_SYMBOLS != 1:
        w4_delay += 1
    w4 = RunConfig("directed_w4", w4_layers, w4_delay, symbols=w4_symbols, seed=32, byte_errors=(2, 2),
                   tmcc_change=True)

    # W6: symbol 0 at position 0 of a w1 frame and the least delay, so that the output
    # carries the whole frame in which the lock is found and the next frame's position 0
    w6_layers = [Layer(7, QAM64, RATE_7_8, 0), Layer(6, QAM16, RATE_3_4, 0)]
    w6_delay = RunConfig("probe", w6_layers, 0).delay_min
    w6 = RunConfig("directed_w6", w6_layers, w6_delay, symbols=w6_delay + FRAME_SYMBOLS + 1, seed=33,
                   byte_errors=(2, 2), frame_parity=1)

    return [(w2, 190, True), (w4, 0, False), (w6, 0, False)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "..", "tests", "cases"))
    parser.add_argument("--runs", nargs="*", help="names of the runs to write (default all)")
    arguments = parser.parse_args()
    vectors.HEADER = "// generated by model/make_directed.py"

    for config, offset, byte_check in runs():
        if arguments.runs and config.name not in arguments.runs:
            continue
        began = time.time()
        run = DirectedRun(config, offset, byte_check)
        for result in run.layers:
            if result.viterbi_errors:
                raise SystemExit(f"{config.name}: the Viterbi decoder left errors, reduce the noise")
        case = build(run)
        folder = os.path.join(arguments.output, config.name)
        vectors.write_case(case, folder)
        if case["bytes"]:
            vectors.write_hex(os.path.join(folder, "expect_bytes.mem"), case["bytes"], 3,
                              f"{config.name} interleaved bytes of the outer codec {{valid, byte}}")
        params = case["params"]
        print(f"{config.name}: D {config.delay} (D_min {config.delay_min}), L {config.symbols}, "
              f"frame position {offset}, lock on symbol {run.lock}")
        for number, (geometry, result) in enumerate(zip(config.geometry, run.layers)):
            restart_early, restart_late = run.restart_bytes(geometry)
            print(f"  layer {'ABC'[number]}: Bsym {geometry.symbol_bytes}, misplaced {run.misplaced(geometry)}, "
                  f"deinterleaver restart at byte {restart_early} or {restart_late}, packets "
                  f"{result.first_packet_early} or {result.first_packet_late} to {result.last_packet}, "
                  f"first valid byte {result.first_valid_byte} (packet "
                  f"{ceil_div(result.first_valid_byte, PACKET_BYTES)})")
        print(f"  lines: input {params[9]}, output {params[13]}, preload {params[14]}, writes {params[15]}, "
              f"checked {params[36]} data {params[37]} tmcc; packets {params[22]}..{params[23]}, "
              f"failed {params[26]}..{params[27]}")
        print(f"  {vectors.folder_size(folder) / 1e6:.2f} MB in {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
