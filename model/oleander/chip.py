"""What the chip does in one testbench run, and what the testbench checks."""

from dataclasses import dataclass, field
from math import ceil

import numpy as np

from . import tmcc
from .broadcast import Broadcast
from .chain import puncture_map
from .config import (BYTE_INTERLEAVE_DELAY, DECODE_BYTES, FRAME_SYMBOLS,
                     PACKET_BYTES, REPLAY_STEPS, TMCC_BASE, TMCC_ROWS, TRACEBACK_DEPTH,
                     TRANSMIT_BANK)
from .receiver import decode_layer_blocks

LOCK_SYMBOL = 16
TMCC_BIT = 13
TMCC_LOCK = 12
TMCC_FRAME_MASK = 0xF << 8


def ceil_div(a, b):
    return -(-a // b)


@dataclass
class LayerResult:
    valid_block: int = 0
    viterbi_bits: int = 0
    viterbi_errors: int = 0
    packets_certain: list = field(default_factory=list)
    packets_possible: list = field(default_factory=list)
    packets_valid: set = field(default_factory=set)
    unknown_points: set = field(default_factory=set)
    writes: dict = field(default_factory=dict)
    writes_certain: int = 0
    writes_full: int = 0
    first_packet_early: int = 0
    first_packet_late: int = 0
    last_packet: int = -1
    first_valid_byte: int = 0
    points: np.ndarray = None
    point_mask: np.ndarray = None
    point_possible: np.ndarray = None
    point_certain: np.ndarray = None


class ChipRun:
    """A run of L input symbols from reset, the chip's symbol 0 at frame position 0."""

    def __init__(self, config):
        self.config = config
        self.length = config.symbols
        self.delay = config.delay
        smallest_bytes = min(geometry.symbol_bytes for geometry in config.geometry)
        widest = max(geometry.interleave for geometry in config.geometry)
        history = self.delay + 95 * widest + ceil(2 * DECODE_BYTES / smallest_bytes) + 8
        frames_before = ceil(history / FRAME_SYMBOLS)
        if config.frame_parity >= 0 and frames_before % 2 != config.frame_parity:
            frames_before += 1
        self.start = frames_before * FRAME_SYMBOLS
        frames = frames_before + ceil((self.length + 4) / FRAME_SYMBOLS) + 1
        self.lock = LOCK_SYMBOL
        self.broadcast = Broadcast(config, frames)
        self.layers = [self.analyse_layer(number) for number in range(len(config.geometry))]

    # Receive side positions

    def block_symbol(self, geometry, n):
        return self.start + n - 95 * geometry.interleave

    def block_start(self, geometry, n):
        return self.block_symbol(geometry, n) * geometry.info_bits - geometry.lag_steps

    def first_bit_of_block(self, geometry, n):
        return self.block_start(geometry, n) - TRACEBACK_DEPTH

    def bit_block(self, geometry, position):
        shifted = position + TRACEBACK_DEPTH + geometry.lag_steps
        return shifted // geometry.info_bits - self.start + 95 * geometry.interleave

    def restart_bytes(self, geometry):
        """Byte with which the layer's deinterleaver last restarts, for the early and the
        late reading of the lock.

        After reset it restarts with the layer's first whole byte, which comes from block 1
        because block 0 gives no output.
        """
        first = ceil_div(self.first_bit_of_block(geometry, 1), 8)
        return first, first

    def analyse_layer(self, number):
        geometry = self.config.geometry[number]
        stream = self.broadcast.layers[number]
        length = self.length
        result = LayerResult()

        # Soft steps are valid from the first point received after reset
        first_valid_step = self.block_symbol(geometry, 0) * geometry.info_bits
        valid_block = 1
        while self.block_start(geometry, valid_block) - REPLAY_STEPS < first_valid_step:
            valid_block += 1
        result.valid_block = valid_block
        first_valid_byte = ceil_div(self.first_bit_of_block(geometry, valid_block), 8)

        # Viterbi on every valid block of the run
        starts = [self.block_start(geometry, n) for n in range(valid_block, length)]
        if starts:
            decoded = decode_layer_blocks(self.broadcast, number, starts)
            for row, start in enumerate(starts):
                sent = stream.sent_info[start - TRACEBACK_DEPTH:start - TRACEBACK_DEPTH + geometry.info_bits]
                result.viterbi_bits += len(sent)
                result.viterbi_errors += int(np.count_nonzero(decoded[row] != sent))

        # Packet start after lock, for both readings of the lock symbol's tag
        def byte_first_block(x):
            return self.bit_block(geometry, 8 * x)

        def byte_last_block(x):
            return self.bit_block(geometry, 8 * x + 7)

        def packet_done(packet):
            return byte_last_block(PACKET_BYTES * packet + PACKET_BYTES - 1 + BYTE_INTERLEAVE_DELAY)

        lock = self.lock
        packet = ceil_div(self.first_bit_of_block(geometry, lock - 1) // 8 - BYTE_INTERLEAVE_DELAY, PACKET_BYTES) - 2
        while byte_last_block(PACKET_BYTES * packet + BYTE_INTERLEAVE_DELAY) < lock:
            packet += 1
        early = packet
        while byte_first_block(PACKET_BYTES * packet + BYTE_INTERLEAVE_DELAY) < lock + 1:
            packet += 1
        late = packet

        # The RS decoder starts once the deinterleaver has taken 2,268 bytes since its
        # restart, so the first packet decoded is the first whose bytes all entered it
        # after the restart
        restart_early, restart_late = self.restart_bytes(geometry)
        early = max(early, ceil_div(restart_early, PACKET_BYTES))
        late = max(late, ceil_div(restart_late, PACKET_BYTES))
        last = early - 1
        while packet_done(last + 1) <= length - 1:
            last += 1
        result.packets_possible = list(range(early, last + 1))
        result.packets_certain = [p for p in range(late, last + 1) if packet_done(p) <= length - 3]
        result.packets_valid = {p for p in result.packets_possible if PACKET_BYTES * p >= first_valid_byte}
        result.first_packet_early = early
        result.first_packet_late = late
        result.last_packet = last
        result.first_valid_byte = first_valid_byte

        if last < early:
            return result
        self.analyse_reencoder(number, geometry, stream, result, early, late, last, first_valid_byte, packet_done)
        return result

    def analyse_reencoder(self, number, geometry, stream, result, early, late, last, first_valid_byte, packet_done):
        length = self.length
        bits = geometry.bits
        period_steps = geometry.layer.period_steps

        # Interleaved bytes: valid when their packet was decoded from valid bytes
        first_good_packet = max(late, ceil_div(first_valid_byte, PACKET_BYTES))
        margin = 2 * PACKET_BYTES
        x_low = PACKET_BYTES * early - margin
        x_high = PACKET_BYTES * (last + 1)
        x = np.arange(x_low, x_high)
        byte_valid = (x - PACKET_BYTES * (x % 12)) >= PACKET_BYTES * first_good_packet
        byte_block = np.array([packet_done(p) for p in range(early - 2, last + 1)])[(x - x_low) // PACKET_BYTES]
        byte_block[x < PACKET_BYTES * early] = length + 100

        # Encoder outputs need the newest seven information bits
        bit_valid = np.repeat(byte_valid, 8)
        step_valid = bit_valid.copy()
        for delay in range(1, 7):
            step_valid[delay:] &= bit_valid[:-delay]
            step_valid[:delay] = False

        # Sent bits and groups
        step_low = 8 * x_low
        first_period = ceil_div(step_low, period_steps)
        last_period = (8 * x_high) // period_steps
        step_map, _ = puncture_map(geometry.rate_code, (last_period - first_period) * period_steps)
        sent_per_period = len(step_map) // (last_period - first_period)
        step_map = step_map + first_period * period_steps
        first_sent = first_period * sent_per_period
        first_group = ceil_div(first_sent, bits)
        skip = first_group * bits - first_sent
        group_count = (len(step_map) - skip) // bits
        group_steps = step_map[skip:skip + group_count * bits].reshape(group_count, bits)
        lane_valid = step_valid[group_steps - step_low]
        newest_step = group_steps[:, -1]
        group_block = byte_block[newest_step // 8 - x_low]
        group_possible = newest_step >= 8 * PACKET_BYTES * early
        group_certain = group_steps[:, 0] >= 8 * PACKET_BYTES * late

        # Points: lane k from group p - k * lane_step
        points = np.arange(first_group, first_group + group_count)
        mask = np.zeros(group_count, dtype=np.int64)
        for lane in range(bits):
            delay = lane * geometry.lane_step
            valid = np.zeros(group_count, dtype=bool)
            valid[delay:] = lane_valid[:group_count - delay, lane]
            mask |= valid.astype(np.int64) << lane
        full = (1 << bits) - 1
        possible = group_possible & (group_block <= length - 1)
        certain = group_certain & (group_block <= length - 3)

        result.points = points
        result.point_mask = mask
        result.point_possible = possible
        result.point_certain = certain
        result.unknown_points = set(points[possible & (mask != full)].tolist())
        listed = possible & (mask != 0)
        labels = stream.regenerated_labels
        for index in np.nonzero(listed)[0]:
            point = int(points[index])
            address = self.transmit_address(geometry, point)
            assert address not in result.writes
            point_mask = 0xFFC0 | int(mask[index])
            data = geometry.modulation << 6 | int(labels[point])
            result.writes[address] = (point_mask, data)
            result.writes_certain += bool(certain[index])
            result.writes_full += int(mask[index]) == full

    # Addresses

    def transmit_address(self, geometry, point):
        symbol, index = divmod(point, geometry.carriers)
        j = geometry.first_carrier + index
        chip_symbol = symbol - self.start
        delay_index = int(self.broadcast.delay_index[j])
        row = (chip_symbol + delay_index * geometry.interleave + self.delay) % (self.delay + 1)
        return TRANSMIT_BANK | (j * (self.delay + 1) + row)

    def tmcc_address(self, symbol):
        return TRANSMIT_BANK | (TMCC_BASE + symbol % TMCC_ROWS)

    # TMCC

    def tmcc_decision(self, chip_symbol):
        symbol = self.start + chip_symbol
        _, before, _ = self.broadcast.received(symbol - 1)
        _, now, _ = self.broadcast.received(symbol)
        return tmcc.decide(before, now)

    def tmcc_word(self, chip_symbol):
        frame = (chip_symbol // FRAME_SYMBOLS) % 16
        position = chip_symbol % FRAME_SYMBOLS
        return self.tmcc_decision(chip_symbol) << TMCC_BIT | 1 << TMCC_LOCK | frame << 8 | position

    # Products for the testbench

    def input_lines(self):
        return np.concatenate([self.broadcast.input_lines(self.start + n) for n in range(self.length)])

    def preload(self):
        config = self.config
        broadcast = self.broadcast
        entries = {}
        carriers = config.data_carriers
        rows = config.receive_rows
        j_all = np.arange(carriers)
        modulation = broadcast.modulation(j_all)

        # Receive ring rows read during the run
        for number, geometry in enumerate(config.geometry):
            if geometry.interleave == 0:
                continue
            j = j_all[broadcast.carrier_layer == number]
            lag = (95 - broadcast.delay_index[j]) * geometry.interleave
            for n in range(self.length):
                received = n - lag
                chosen = received < 0
                for carrier, symbol in zip(j[chosen], received[chosen]):
                    words, _, _ = broadcast.received(self.start + int(symbol))
                    address = int(carrier) * rows + int(symbol) % rows
                    entries[address] = int(words[broadcast.position[carrier]])

        # Transmit ring rows and TMCC words read during symbols 0 .. L - 1
        span = self.delay + 1
        for n in range(self.length):
            row = (n + 1) % span
            symbol = n + 1 - self.delay
            labels = broadcast.labels(self.start + symbol, regenerated=True)
            data = (modulation << 6) | labels
            for carrier in range(carriers):
                entries[TRANSMIT_BANK | (carrier * span + row)] = int(data[carrier])
            if symbol < 0:
                entries[self.tmcc_address(symbol)] = self.tmcc_word(symbol)
        return entries

    def expected_writes(self):
        writes = {}
        certain = 0
        for result in self.layers:
            writes.update(result.writes)
            certain += result.writes_certain

        # TMCC ring words of the run's own input symbols
        for m in range(self.length - 1):
            mask = 0xFFFF
            word = self.tmcc_decision(m) << TMCC_BIT | m % FRAME_SYMBOLS
            if m == 0:
                mask &= ~(1 << TMCC_BIT)
            if m > LOCK_SYMBOL:
                word |= 1 << TMCC_LOCK
            if m == LOCK_SYMBOL:
                mask &= ~(1 << TMCC_LOCK)
            if m >= LOCK_SYMBOL:
                mask &= ~TMCC_FRAME_MASK
            address = self.tmcc_address(m)
            assert address not in writes
            writes[address] = (mask, word)
            certain += m <= self.length - 3
        return writes, certain

    def expected_output(self):
        """Lines {check, tmcc, mod, point} of the output symbols after strobes 1 .. L - 1."""
        config = self.config
        broadcast = self.broadcast
        carriers = config.data_carriers
        j_at = broadcast.carrier_at
        modulation = broadcast.modulation(j_at)
        tmcc_count = 13 * config.segment_tmcc
        lines = []
        checked_data = 0
        checked_tmcc = 0

        phase = 0
        phase_known = False
        info = {}
        for n in range(1, self.length):
            symbol = n - self.delay
            labels = broadcast.labels(self.start + symbol, regenerated=True)[j_at]
            check = np.ones(carriers, dtype=np.int64)
            for number, result in enumerate(self.layers):
                if not result.unknown_points:
                    continue
                chosen = np.nonzero(broadcast.carrier_layer[j_at] == number)[0]
                points = broadcast.point_index(self.start + symbol, j_at[chosen])
                unknown = np.isin(points, np.fromiter(result.unknown_points, dtype=np.int64))
                check[chosen[unknown]] = 0
            data = check << 9 | modulation << 6 | labels
            checked_data += int(check.sum())

            position = symbol % FRAME_SYMBOLS
            frame = symbol // FRAME_SYMBOLS
            received_bit = self.tmcc_decision(symbol) if symbol != 0 else None
            if position == 0:
                phase = 0
                phase_known = True
                info[frame] = []
            elif position < tmcc.PARITY_FIRST:
                if received_bit is None:
                    phase_known = False
                else:
                    phase ^= received_bit
                if tmcc.INFO_FIRST <= position and frame in info:
                    if len(info[frame]) == position - tmcc.INFO_FIRST and received_bit is not None:
                        info[frame].append(received_bit)
            else:
                bits = info.get(frame, [])
                if len(bits) == tmcc.INFO_BITS:
                    phase ^= int(tmcc.parity(np.array(bits))[position - tmcc.PARITY_FIRST])
                else:
                    phase_known = False
            tmcc_line = int(phase_known) << 9 | 1 << 8 | phase
            checked_tmcc += tmcc_count * int(phase_known)
            lines.append(np.concatenate([data, np.full(tmcc_count, tmcc_line, dtype=np.int64)]))
        return np.concatenate(lines), checked_data, checked_tmcc

    def counters(self):
        length = self.length
        bounds = {}
        packets = [0, 0]
        corrected = [0, 0]
        failed = [0, 0]
        relation = set()
        exact = True
        for number, result in enumerate(self.layers):
            stream = self.broadcast.layers[number]
            packets[0] += len(result.packets_certain)
            packets[1] += len(result.packets_possible)
            for packet in result.packets_certain:
                if packet in result.packets_valid:
                    corrected[0] += int(stream.corrected[packet])
                    failed[0] += int(stream.failed[packet])
            for packet in result.packets_possible:
                if packet in result.packets_valid:
                    corrected[1] += int(stream.corrected[packet])
                    failed[1] += int(stream.failed[packet])
                    if not stream.failed[packet]:
                        relation.add(int(stream.corrected[packet]))
                else:
                    corrected[1] += 8
                    failed[1] += 1
                    exact = False
        bounds["packets"] = packets
        bounds["corrected"] = corrected
        bounds["failed"] = failed
        if exact and len(relation) <= 1:
            bounds["relation"] = relation.pop() if relation else 0
        else:
            bounds["relation"] = 0xFFFFFFFF

        bits = [0, 0]
        steps = [0, 0]
        for geometry in self.config.geometry:
            bits[0] += geometry.info_bits * max(0, length - 3)
            bits[1] += geometry.info_bits * (length - 1)
            steps[0] += (REPLAY_STEPS + geometry.info_bits) * (length - 2)
            steps[1] += (REPLAY_STEPS + geometry.info_bits) * length
        bounds["bits"] = bits
        bounds["steps"] = steps
        return bounds
