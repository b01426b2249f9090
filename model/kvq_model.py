"""Bit-exact reference model of the Chinquapin-KVQ quantizer and page format."""

from dataclasses import dataclass
from fractions import Fraction

import numpy as np

TOKENS = 32
CHANNELS = 128
BEATS_PER_TOKEN = 32
PAGE_BYTES = 4736
PAGE_BEATS = 296

KCODE_BYTE = 0
VCODE_BYTE = 2048
KPARAM_BYTE = 4096
VPARAM_BYTE = 4608

BF16_MAX = 0x7F7F
FP32_MAX = 0x7F7FFFFF
FP32_FLAT_LIMIT = 0x02800000

MIN_NORMAL = np.float32(2.0**-126)
FP32_OVERFLOW = 2.0**128


# input cleaning, same as bf16_clean and bf16_special in kvq_pkg

def bf16_clean(bits):
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0x00:
        return 0x0000
    if exponent == 0xFF and fraction != 0:
        return 0x0000
    if exponent == 0xFF:
        return (bits & 0x8000) | 0x7F7F
    return bits


def bf16_special(bits):
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    return exponent == 0xFF or (exponent == 0x00 and fraction != 0)


def clean_array(bits):
    bits = np.asarray(bits, dtype=np.uint16)
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    saturated = (bits & 0x8000) | 0x7F7F
    cleaned = np.where(exponent == 0xFF, saturated, bits)
    cleaned = np.where((exponent == 0x00) | ((exponent == 0xFF) & (fraction != 0)), 0, cleaned)
    return cleaned.astype(np.uint16)


def special_array(bits):
    bits = np.asarray(bits, dtype=np.uint16)
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    return (exponent == 0xFF) | ((exponent == 0x00) & (fraction != 0))


# exact values and RNE rounding

def _power_of_two(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


def _decode(bits, exponent_width, fraction_width):
    bias = (1 << (exponent_width - 1)) - 1
    sign = bits >> (exponent_width + fraction_width)
    exponent = (bits >> fraction_width) & ((1 << exponent_width) - 1)
    fraction = bits & ((1 << fraction_width) - 1)
    if exponent == (1 << exponent_width) - 1:
        raise ValueError(f"not a finite value: {bits:#x}")
    if exponent == 0:
        magnitude = fraction * _power_of_two(1 - bias - fraction_width)
    else:
        magnitude = ((1 << fraction_width) + fraction) * _power_of_two(exponent - bias - fraction_width)
    return -magnitude if sign else magnitude


def bf16_value(bits):
    return _decode(bits, 8, 7)


def fp32_value(bits):
    return _decode(bits, 8, 23)


def round_to_format(value, exponent_width, fraction_width):
    """Round a nonnegative rational RNE; returns (bits, overflow)."""
    value = Fraction(value)
    if value < 0:
        raise ValueError("negative value")
    if value == 0:
        return 0, False
    bias = (1 << (exponent_width - 1)) - 1
    infinity = ((1 << exponent_width) - 1) << fraction_width

    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if _power_of_two(exponent) > value:
        exponent -= 1
    exponent = max(exponent, 1 - bias)

    shift = fraction_width - exponent
    if shift >= 0:
        dividend = value.numerator << shift
        divisor = value.denominator
    else:
        dividend = value.numerator
        divisor = value.denominator << -shift
    significand, remainder = divmod(dividend, divisor)
    if 2 * remainder > divisor or (2 * remainder == divisor and significand & 1):
        significand += 1
    if significand == 1 << (fraction_width + 1):
        significand >>= 1
        exponent += 1

    if significand < 1 << fraction_width:
        return significand, False
    field = exponent + bias
    if field >= (1 << exponent_width) - 1:
        return infinity, True
    return (field << fraction_width) | (significand - (1 << fraction_width)), False


def fp32_round(value):
    return round_to_format(value, 8, 23)


def bf16_round(value):
    return round_to_format(value, 8, 7)


# range, reciprocal and scale

@dataclass(frozen=True)
class RangeParams:
    min_bits: int
    max_bits: int
    d_bits: int
    flat: bool
    r_bits: int
    scale_bits: int

    @property
    def zp_bits(self):
        return self.min_bits


def _check_cleaned(bits):
    if bits != bf16_clean(bits):
        raise ValueError(f"not a cleaned BF16 value: {bits:#06x}")


def params_from_d(d_bits):
    """Reciprocal and scale of an FP32 range d; returns (r_bits, scale_bits, flat)."""
    if d_bits < FP32_FLAT_LIMIT:
        return 0, 0, True
    d = fp32_value(d_bits)
    r_bits, r_overflow = bf16_round(15 / d)
    scale_bits, scale_overflow = bf16_round(d / 15)

    # both lie in the normal BF16 range for every d from 2^-122 up to FP32 max
    normal = all(0x0080 <= bits <= BF16_MAX for bits in (r_bits, scale_bits))
    if r_overflow or scale_overflow or not normal:
        raise AssertionError(f"r or scale out of the normal range for d {d_bits:#010x}")
    return r_bits, scale_bits, False


def range_detail(min_bits, max_bits):
    _check_cleaned(min_bits)
    _check_cleaned(max_bits)
    difference = bf16_value(max_bits) - bf16_value(min_bits)
    if difference < 0:
        raise ValueError(f"max {max_bits:#06x} below min {min_bits:#06x}")
    d_bits, overflow = fp32_round(difference)
    if overflow:
        d_bits = FP32_MAX
    r_bits, scale_bits, flat = params_from_d(d_bits)
    return RangeParams(min_bits, max_bits, d_bits, flat, r_bits, scale_bits)


def range_params(min_bits, max_bits):
    detail = range_detail(min_bits, max_bits)
    return detail.r_bits, detail.scale_bits, detail.flat


# quantizer lane

def _bf16_to_fp32(bits):
    return (np.asarray(bits, dtype=np.uint32) << 16).view(np.float32)


def lane_values(x_bits, zp_bits, r_bits):
    """Lane arithmetic on arrays; returns (y, q, code) with y and q as float32."""
    x_bits, zp_bits, r_bits = np.broadcast_arrays(
        clean_array(x_bits), np.asarray(zp_bits, dtype=np.uint16), np.asarray(r_bits, dtype=np.uint16))
    if np.any(zp_bits != clean_array(zp_bits)):
        raise ValueError("zero point is not a cleaned BF16 value")
    if np.any(special_array(r_bits)) or np.any(r_bits & 0x8000):
        raise ValueError("reciprocal is not a nonnegative normal BF16 value")
    x = _bf16_to_fp32(x_bits)
    zp = _bf16_to_fp32(zp_bits)
    r = _bf16_to_fp32(r_bits)
    if np.any(x < zp):
        raise ValueError("input below its zero point")

    # subtract
    # Both operands are BF16, so no exact difference lies between the FP32
    # overflow threshold 2^128 - 2^103 and 2^128. We therefore test the
    # float64 difference against 2^128 and keep those lanes out of the float32
    # subtract, which then never overflows. A subnormal difference of BF16
    # values is exact, so it raises no underflow either.
    overflow = x.astype(np.float64) - zp.astype(np.float64) >= FP32_OVERFLOW
    y = np.subtract(np.where(overflow, 0, x), np.where(overflow, 0, zp), dtype=np.float32)
    y = np.where(y < MIN_NORMAL, np.float32(0), y)
    y = np.where(overflow, np.float32(np.inf), y)

    # multiply
    # The float64 product of 24 and 8 significand bits is exact. Products
    # below 2^-126 or at 16 and above cannot change the code, so we pin them
    # to 0 and 16 and the float32 multiply stays clear of underflow and
    # overflow.
    finite_y = np.where(overflow, np.float32(0), y)
    product = finite_y.astype(np.float64) * r.astype(np.float64)
    tiny = product < 2.0**-126
    large = product >= 16.0
    pinned = tiny | large
    q = np.multiply(np.where(pinned, 0, finite_y), np.where(pinned, 0, r), dtype=np.float32)
    q = np.where(large, np.float32(16), q)
    q = np.where(overflow, np.float32(np.inf), q)

    # round and clamp
    bounded = np.where(overflow, np.float32(16), q)
    whole = np.floor(bounded)
    part = bounded - whole
    odd = np.fmod(whole, np.float32(2)) == 1
    up = (part > 0.5) | ((part == 0.5) & odd)
    code = np.minimum(whole + up, 15).astype(np.uint8)
    code = np.where(r_bits == 0, np.uint8(0), code)
    return y, q, code


def codes(x_bits, zp_bits, r_bits):
    return lane_values(x_bits, zp_bits, r_bits)[2]


def code(x_bits, zp_bits, r_bits):
    return int(codes(np.uint16(x_bits), np.uint16(zp_bits), np.uint16(r_bits)))


# group statistics and page

@dataclass
class GroupParams:
    key: list
    value: list
    special: bool

    def column(self, side, name):
        return np.array([getattr(entry, name) for entry in getattr(self, side)], dtype=np.uint32)


def _check_tokens(tokens):
    tokens = np.asarray(tokens)
    if tokens.shape != (TOKENS, 2 * CHANNELS):
        raise ValueError(f"expected {TOKENS} tokens of {2 * CHANNELS} BF16 values, got {tokens.shape}")
    if np.any(tokens < 0) or np.any(tokens > 0xFFFF):
        raise ValueError("token values must be 16-bit")
    return tokens.astype(np.uint16)


def group_params(tokens):
    tokens = _check_tokens(tokens)
    cleaned = clean_array(tokens)
    ordered = _bf16_to_fp32(cleaned)
    keys = cleaned[:, :CHANNELS]
    values = cleaned[:, CHANNELS:]
    key_order = ordered[:, :CHANNELS]
    value_order = ordered[:, CHANNELS:]

    key = []
    for channel in range(CHANNELS):
        low = int(keys[np.argmin(key_order[:, channel]), channel])
        high = int(keys[np.argmax(key_order[:, channel]), channel])
        key.append(range_detail(low, high))

    value = []
    for token in range(TOKENS):
        low = int(values[token, np.argmin(value_order[token])])
        high = int(values[token, np.argmax(value_order[token])])
        value.append(range_detail(low, high))

    return GroupParams(key, value, bool(np.any(special_array(tokens))))


def group_codes(tokens, params=None):
    """Key and value codes, each [token, channel]."""
    tokens = _check_tokens(tokens)
    if params is None:
        params = group_params(tokens)
    key_codes = codes(tokens[:, :CHANNELS], params.column("key", "zp_bits")[None, :],
                      params.column("key", "r_bits")[None, :])
    value_codes = codes(tokens[:, CHANNELS:], params.column("value", "zp_bits")[:, None],
                        params.column("value", "r_bits")[:, None])
    return key_codes, value_codes


def _pack_nibbles(codes_by_row):
    return (codes_by_row[..., 0::2] | (codes_by_row[..., 1::2] << 4)).astype(np.uint8)


def quantize_group(tokens):
    """Page of one group as 4,736 bytes, and its special flag."""
    tokens = _check_tokens(tokens)
    params = group_params(tokens)
    key_codes, value_codes = group_codes(tokens, params)

    # key codes, channel-group-major
    by_group = key_codes.reshape(TOKENS, 8, 16).transpose(1, 0, 2)
    key_bytes = _pack_nibbles(by_group).tobytes()

    # value codes, token-major
    value_bytes = _pack_nibbles(value_codes).tobytes()

    # parameters, scale then zero point
    key_params = np.stack([params.column("key", "scale_bits"), params.column("key", "zp_bits")], axis=1)
    value_params = np.stack([params.column("value", "scale_bits"), params.column("value", "zp_bits")], axis=1)
    parameter_bytes = key_params.astype("<u2").tobytes() + value_params.astype("<u2").tobytes()

    page = key_bytes + value_bytes + parameter_bytes
    assert len(page) == PAGE_BYTES
    return page, params.special


# stream and page beats

def token_beats(token):
    """32 AXI4-Stream beats of one token (128 key then 128 value BF16 words)."""
    token = np.asarray(token)
    if token.shape != (2 * CHANNELS,):
        raise ValueError(f"expected {2 * CHANNELS} BF16 values, got {token.shape}")
    beats = []
    for beat in range(BEATS_PER_TOKEN):
        word = 0
        for lane in range(8):
            word |= int(token[8 * beat + lane]) << (16 * lane)
        beats.append(word)
    return beats


def beats_token(beats):
    if len(beats) != BEATS_PER_TOKEN:
        raise ValueError(f"expected {BEATS_PER_TOKEN} beats")
    return np.array([(beat >> (16 * lane)) & 0xFFFF for beat in beats for lane in range(8)], dtype=np.uint16)


def page_beats(page):
    if len(page) != PAGE_BYTES:
        raise ValueError(f"expected {PAGE_BYTES} bytes")
    return [int.from_bytes(page[16 * beat:16 * beat + 16], "little") for beat in range(PAGE_BEATS)]
