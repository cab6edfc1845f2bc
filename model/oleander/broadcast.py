"""Broadcast builder: layers, TMCC and the received carriers after the channel."""

import numpy as np

from . import chain, rs, tmcc
from .config import FRAME_SYMBOLS, PACKET_BYTES, SEGMENTS, frequency_position, time_delay_index


class LayerStream:
    """One layer from the broadcast's first frame: packets, errors, decoding, labels."""

    def __init__(self, geometry, frames, rng, byte_errors):
        self.geometry = geometry
        self.frames = frames
        self.symbols = frames * FRAME_SYMBOLS
        packets_per_frame = geometry.symbol_bytes
        self.packets = packets_per_frame * frames

        codewords = chain.random_codewords(rng, self.packets)
        mask = np.tile(chain.dispersal_mask(packets_per_frame), frames)
        self.mask = mask
        self.clean = codewords.reshape(-1) ^ mask

        # Byte errors after RS encoding
        low, high = byte_errors
        self.errors = rng.integers(low, high + 1, self.packets) if high > 0 else np.zeros(self.packets, dtype=int)
        received = self.clean.reshape(self.packets, PACKET_BYTES).copy()
        for packet in np.nonzero(self.errors)[0]:
            count = int(self.errors[packet])
            positions = rng.choice(PACKET_BYTES, count, replace=False)
            received[packet, positions] ^= rng.integers(1, 256, count, dtype=np.uint8)
        self.received = received.reshape(-1)

        # Outer decoder on every packet
        self.corrected = np.zeros(self.packets, dtype=int)
        self.failed = np.zeros(self.packets, dtype=bool)
        regenerated = received.copy()
        undispersed = received ^ mask.reshape(self.packets, PACKET_BYTES)
        syndromes = rs.syndromes(undispersed)
        for packet in np.nonzero(syndromes.any(axis=1))[0]:
            decoded, count, failed = rs.decode_packet(undispersed[packet], syndromes[packet])
            regenerated[packet] = decoded ^ mask[packet * PACKET_BYTES:(packet + 1) * PACKET_BYTES]
            self.corrected[packet] = count
            self.failed[packet] = failed
        self.regenerated = regenerated.reshape(-1)
        self.miscorrected = int(np.count_nonzero(
            (~self.failed) & (self.regenerated != self.clean).reshape(self.packets, -1).any(axis=1)))

        self.sent_labels = chain.encode_stream(self.received, geometry)
        self.regenerated_labels = chain.encode_stream(self.regenerated, geometry)
        self.sent_info = np.unpackbits(chain.byte_interleave(self.received))


class Broadcast:
    """Every layer and the TMCC from broadcast symbol 0 on."""

    def __init__(self, config, frames):
        self.config = config
        self.frames = frames
        self.symbols = frames * FRAME_SYMBOLS
        seeds = np.random.SeedSequence(config.seed).spawn(len(config.geometry) + 2)
        self.layers = [LayerStream(geometry, frames, np.random.default_rng(seed), config.layer_errors(number))
                       for number, (geometry, seed) in enumerate(zip(config.geometry, seeds))]
        self.noise_seed = seeds[-1]

        tmcc_rng = np.random.default_rng(seeds[-2])
        fixed_info = tmcc_rng.integers(0, 2, tmcc.INFO_BITS).astype(np.uint8)
        self.tmcc_bits = np.zeros((frames, FRAME_SYMBOLS), dtype=np.uint8)
        for frame in range(frames):
            info = tmcc_rng.integers(0, 2, tmcc.INFO_BITS).astype(np.uint8) if config.tmcc_change else fixed_info
            self.tmcc_bits[frame] = tmcc.frame_bits(frame, info)
        tmcc_carriers = SEGMENTS * config.segment_tmcc
        self.tmcc_reference = tmcc_rng.integers(0, 2, tmcc_carriers).astype(np.uint8)

        # Deinterleaved carrier j: layer, index in layer, delay index and position
        carriers = config.data_carriers
        self.carrier_layer = np.zeros(carriers, dtype=int)
        self.carrier_index = np.zeros(carriers, dtype=int)
        for number, geometry in enumerate(config.geometry):
            span = slice(geometry.first_carrier, geometry.first_carrier + geometry.carriers)
            self.carrier_layer[span] = number
            self.carrier_index[span] = np.arange(geometry.carriers)
        j = np.arange(carriers)
        self.delay_index = time_delay_index(j, config.segment_carriers)
        self.position = frequency_position(j, config.segment_carriers)
        self.carrier_at = np.argsort(self.position)
        assert (self.position[self.carrier_at] == np.arange(carriers)).all()
        self._received = {}

    def point_index(self, symbol, j):
        """Layer points carried by carriers j (all of one layer) of a broadcast symbol."""
        j = np.asarray(j)
        numbers = np.unique(self.carrier_layer[j])
        assert len(numbers) == 1
        geometry = self.config.geometry[numbers[0]]
        pre = symbol - self.delay_index[j] * geometry.interleave
        return np.where(pre >= 0, pre * geometry.carriers + self.carrier_index[j], -1)

    def labels(self, symbol, regenerated):
        """Labels of the deinterleaved carriers j of one broadcast symbol."""
        j = np.arange(self.config.data_carriers)
        output = np.zeros(len(j), dtype=np.uint8)
        for number, layer in enumerate(self.layers):
            chosen = self.carrier_layer == number
            points = self.point_index(symbol, j[chosen])
            source = layer.regenerated_labels if regenerated else layer.sent_labels
            output[chosen] = np.where(points >= 0, source[np.maximum(points, 0)], 0)
        return output

    def modulation(self, j):
        return np.array([self.config.geometry[n].modulation for n in self.carrier_layer[j]])

    def tmcc_phase(self, symbol):
        frame, position = divmod(symbol, FRAME_SYMBOLS)
        toggles = int(np.bitwise_xor.reduce(self.tmcc_bits[frame, 1:position + 1])) if position else 0
        return self.tmcc_reference ^ toggles

    def received(self, symbol):
        """Carrier words of one broadcast symbol: data by position, then TMCC levels and words."""
        if symbol not in self._received:
            self._received[symbol] = self._receive(symbol)
        return self._received[symbol]

    def _receive(self, symbol):
        config = self.config
        rng = np.random.default_rng([self.noise_seed.entropy, symbol])
        carriers = config.data_carriers
        labels = self.labels(symbol, regenerated=False)
        in_phase = np.zeros(carriers, dtype=np.int32)
        quadrature = np.zeros(carriers, dtype=np.int32)
        for number, geometry in enumerate(config.geometry):
            chosen = self.carrier_layer == number
            in_phase[chosen], quadrature[chosen] = chain.map_points(labels[chosen], geometry.bits)
        amplitude = config.noise
        in_phase += rng.integers(-amplitude, amplitude + 1, carriers)
        quadrature += rng.integers(-amplitude, amplitude + 1, carriers)
        if config.csi_spread:
            csi = rng.choice(4, carriers, p=[0.05, 0.1, 0.15, 0.7])
        else:
            csi = np.full(carriers, 3)
        words = pack_word(in_phase, quadrature, csi)[self.carrier_at]

        tmcc_count = len(self.tmcc_reference)
        tmcc_levels = 32 * (1 - 2 * self.tmcc_phase(symbol).astype(np.int32))
        tmcc_levels += rng.integers(-amplitude, amplitude + 1, tmcc_count)
        tmcc_noise = rng.integers(-amplitude, amplitude + 1, tmcc_count)
        tmcc_words = pack_word(tmcc_levels, tmcc_noise, np.full(tmcc_count, 3))
        return words, tmcc_levels, tmcc_words

    def input_lines(self, symbol):
        """Carriers in arrival order as {tmcc, data} values."""
        config = self.config
        words, _, tmcc_words = self.received(symbol)
        data = words.reshape(SEGMENTS, config.segment_carriers).astype(np.int64)
        marks = (tmcc_words.reshape(SEGMENTS, config.segment_tmcc).astype(np.int64)) | (1 << 16)
        return np.concatenate([data, marks], axis=1).reshape(-1)


def pack_word(in_phase, quadrature, csi):
    in_phase = np.clip(in_phase, -64, 63)
    quadrature = np.clip(quadrature, -64, 63)
    return ((in_phase & 0x7F) | ((quadrature & 0x7F) << 7) | (np.asarray(csi) << 14)).astype(np.uint16)


def unpack_word(words):
    words = np.asarray(words, dtype=np.int32)
    in_phase = words & 0x7F
    quadrature = (words >> 7) & 0x7F
    in_phase = np.where(in_phase >= 64, in_phase - 128, in_phase)
    quadrature = np.where(quadrature >= 64, quadrature - 128, quadrature)
    return in_phase, quadrature, (words >> 14) & 3
