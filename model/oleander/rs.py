"""RS(204,188) over GF(2^8) with p(x) = x^8 + x^4 + x^3 + x^2 + 1."""

import numpy as np

PRIMITIVE = 0x11D
N = 204
K = 188
PARITY = N - K
T = PARITY // 2

EXP = np.zeros(512, dtype=np.int32)
LOG = np.zeros(256, dtype=np.int32)
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE
EXP[255:510] = EXP[0:255]

MUL = np.zeros((256, 256), dtype=np.uint8)
_nonzero = np.arange(1, 256)
MUL[1:, 1:] = EXP[(LOG[_nonzero][:, None] + LOG[_nonzero][None, :]) % 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return int(EXP[LOG[a] + LOG[b]])


def gf_inv(a):
    return int(EXP[255 - LOG[a]])


def gf_pow(power):
    return int(EXP[power % 255])


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest term first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def _generator():
    poly = [1]
    for i in range(PARITY):
        root = gf_pow(i)
        shifted = [0] + poly
        scaled = [gf_mul(c, root) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


GENERATOR = _generator()


def encode(messages):
    """Append 16 parity bytes to each row of 188 message bytes."""
    messages = np.asarray(messages, dtype=np.uint8)
    count = messages.shape[0]
    feedback_taps = np.array(GENERATOR[:PARITY][::-1], dtype=np.uint8)
    register = np.zeros((count, PARITY), dtype=np.uint8)
    for column in range(K):
        feedback = messages[:, column] ^ register[:, 0]
        register[:, :-1] = register[:, 1:]
        register[:, -1] = 0
        register ^= MUL[feedback[:, None], feedback_taps[None, :]]
    return np.concatenate([messages, register], axis=1)


# Powers a^(i * (203 - k)) for syndrome i and byte k
_SYNDROME_POWERS = EXP[(np.arange(PARITY)[:, None] * (N - 1 - np.arange(N))[None, :]) % 255].astype(np.uint8)


def syndromes(packets):
    packets = np.asarray(packets, dtype=np.uint8)
    products = MUL[packets[:, None, :], _SYNDROME_POWERS[None, :, :]]
    return np.bitwise_xor.reduce(products, axis=2)


def berlekamp_massey(syndrome):
    """Error locator, lowest term first, from 16 syndromes."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(PARITY):
        discrepancy = syndrome[step]
        for i in range(1, length + 1):
            if i < len(locator):
                discrepancy ^= gf_mul(locator[i], syndrome[step - i])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_mul(discrepancy, gf_inv(previous_discrepancy))
        update = [0] * shift + [gf_mul(scale, c) for c in previous]
        size = max(len(locator), len(update))
        new = [(locator[i] if i < len(locator) else 0) ^ (update[i] if i < len(update) else 0)
               for i in range(size)]
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = new
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def decode_packet(packet, syndrome=None):
    """Return (corrected packet, corrected byte count, failed)."""
    packet = np.asarray(packet, dtype=np.uint8)
    if syndrome is None:
        syndrome = syndromes(packet[None, :])[0]
    syndrome = [int(s) for s in syndrome]
    if not any(syndrome):
        return packet.copy(), 0, False

    locator, length = berlekamp_massey(syndrome)
    degree = len(locator) - 1
    if length > T or degree != length:
        return packet.copy(), 0, True

    # Chien search over the 204 valid positions
    positions = []
    for k in range(N):
        location_inverse = gf_pow(-(N - 1 - k))
        if poly_eval(locator, location_inverse) == 0:
            positions.append(k)
    if len(positions) != degree:
        return packet.copy(), 0, True

    # Forney with the first root a^0
    evaluator = [0] * PARITY
    for i, coefficient in enumerate(locator):
        for j in range(PARITY - i):
            evaluator[i + j] ^= gf_mul(coefficient, syndrome[j])
    derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
    corrected = packet.copy()
    for k in positions:
        location = gf_pow(N - 1 - k)
        location_inverse = gf_inv(location)
        numerator = gf_mul(location, poly_eval(evaluator, location_inverse))
        denominator = poly_eval(derivative, location_inverse)
        value = gf_mul(numerator, gf_inv(denominator))
        if value == 0:
            return packet.copy(), 0, True
        corrected[k] ^= value
    return corrected, len(positions), False
