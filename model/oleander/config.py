"""Signal and chip configuration."""

from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil

SEGMENTS = 13
FRAME_SYMBOLS = 204
PACKET_BYTES = 204
BYTE_INTERLEAVE_DELAY = 2244
DECODE_BYTES = 2652
REPLAY_STEPS = 128
TRACEBACK_DEPTH = 64
BIT_INTERLEAVE_DELAY = 120
TMCC_ROWS = 4096
TMCC_BASE = 0x3FF000
TRANSMIT_BANK = 1 << 22

SEGMENT_CARRIERS = {1: 96, 2: 192, 3: 384}
SEGMENT_TMCC = {1: 1, 2: 2, 3: 4}
INTERLEAVE_MAX = {1: 16, 2: 8, 3: 4}
MODE1_INTERLEAVE = (0, 4, 8, 16)

MODULATION_BITS = {1: 2, 2: 4, 3: 6}
LANE_STEP = {1: 120, 2: 40, 3: 24}

RATES = (Fraction(1, 2), Fraction(2, 3), Fraction(3, 4), Fraction(5, 6), Fraction(7, 8))

# Sent bits of one puncture period as (step offset, 0 for X or 1 for Y)
PUNCTURE = {
    0: ((0, 0), (0, 1)),
    1: ((0, 0), (0, 1), (1, 1)),
    2: ((0, 0), (0, 1), (1, 1), (2, 0)),
    3: ((0, 0), (0, 1), (1, 1), (2, 0), (3, 1), (4, 0)),
    4: ((0, 0), (0, 1), (1, 1), (2, 1), (3, 1), (4, 0), (5, 1), (6, 0)),
}

GUARD_SAMPLES = {"1/4": 4, "1/8": 8, "1/16": 16, "1/32": 32}
MODE_SAMPLES = {1: 2048, 2: 4096, 3: 8192}


@dataclass(frozen=True)
class Layer:
    segments: int
    modulation: int
    rate_code: int
    interleave_code: int

    @property
    def bits(self):
        return MODULATION_BITS[self.modulation]

    @property
    def rate(self):
        return RATES[self.rate_code]

    @property
    def lane_step(self):
        return LANE_STEP[self.modulation]

    @property
    def period_steps(self):
        return self.rate.numerator

    def register(self):
        return (self.segments
                | self.modulation << 4
                | self.rate_code << 6
                | self.interleave_code << 9)


@dataclass
class LayerGeometry:
    """One layer's sizes in a given mode, and its place among the carriers."""

    layer: Layer
    mode: int
    first_carrier: int

    def __post_init__(self):
        layer = self.layer
        self.carriers = layer.segments * SEGMENT_CARRIERS[self.mode]
        self.bits = layer.bits
        self.rate = layer.rate
        self.interleave = MODE1_INTERLEAVE[layer.interleave_code] >> (self.mode - 1)
        coded = self.carriers * self.bits
        self.info_bits = coded * self.rate.numerator // self.rate.denominator
        assert self.info_bits * self.rate.denominator == coded * self.rate.numerator
        assert self.info_bits % 8 == 0
        self.symbol_bytes = self.info_bits // 8
        self.lag_steps = int(BIT_INTERLEAVE_DELAY * self.bits * self.rate)
        assert self.lag_steps == BIT_INTERLEAVE_DELAY * self.bits * self.rate
        self.lane_step = layer.lane_step
        self.modulation = layer.modulation
        self.rate_code = layer.rate_code

    @property
    def delay_min(self):
        return 95 * self.interleave + 3 + ceil(8 * DECODE_BYTES / self.info_bits)


@dataclass
class RunConfig:
    name: str
    layers: list
    delay: int
    symbols: int = 30
    mode: int = 1
    guard: str = "1/32"
    seed: int = 1
    byte_errors: tuple = (0, 0)
    noise: int = 4
    csi_spread: bool = True
    tmcc_change: bool = False
    frame_parity: int = -1
    note: str = ""
    geometry: list = field(init=False)

    def __post_init__(self):
        assert sum(layer.segments for layer in self.layers) == SEGMENTS
        self.geometry = []
        first = 0
        for layer in self.layers:
            self.geometry.append(LayerGeometry(layer, self.mode, first))
            first += self.geometry[-1].carriers

    @property
    def segment_carriers(self):
        return SEGMENT_CARRIERS[self.mode]

    @property
    def segment_tmcc(self):
        return SEGMENT_TMCC[self.mode]

    @property
    def data_carriers(self):
        return SEGMENTS * self.segment_carriers

    @property
    def symbol_carriers(self):
        return SEGMENTS * (self.segment_carriers + self.segment_tmcc)

    @property
    def symbol_period(self):
        samples = MODE_SAMPLES[self.mode]
        return 4 * (samples + samples // GUARD_SAMPLES[self.guard])

    @property
    def receive_rows(self):
        return 95 * INTERLEAVE_MAX[self.mode] + 1

    @property
    def delay_min(self):
        return max(geometry.delay_min for geometry in self.geometry)

    def layer_errors(self, number):
        """Byte errors per packet of a layer as (least, most)."""
        if isinstance(self.byte_errors, list):
            return self.byte_errors[number]
        return self.byte_errors

    def uniform_errors(self):
        ranges = {self.layer_errors(number) for number in range(len(self.layers))}
        if len(ranges) == 1:
            low, high = ranges.pop()
            if low == high:
                return low
        return None

    def layer_registers(self):
        registers = [layer.register() for layer in self.layers]
        return registers + [0] * (3 - len(registers))


def frequency_position(j, segment_carriers):
    """Position a(j) of deinterleaved carrier j."""
    s = j % SEGMENTS
    k = j // SEGMENTS
    return s * segment_carriers + (13 * (k + s)) % segment_carriers


def time_delay_index(j, segment_carriers):
    """m_i of carrier j, with i its index in its segment."""
    return (5 * (j % segment_carriers)) % 96
