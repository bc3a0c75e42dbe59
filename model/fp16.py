# FP16 and FP32 number formats

import math
import struct
from fractions import Fraction

INF = math.inf

RD = "RD"
RU = "RU"
RZ = "RZ"
RN = "RN"

FP16_MAX = Fraction(65504)
FP16_POS_INF = 0x7C00
FP16_NEG_INF = 0xFC00
FP16_MAX_BITS = 0x7BFF
UNIT_SHIFT = 24


def is_inf(value):
    return isinstance(value, float) and math.isinf(value)


# FP32 encode and decode

def fp32_bits(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def fp32_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def fp32_value(bits):
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        if mantissa:
            raise ValueError("NaN input %08x" % bits)
        return -INF if sign else INF
    if exponent == 0:
        value = Fraction(mantissa, 1 << 149)
    else:
        value = Fraction(mantissa | (1 << 23)) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def fp32_sign(bits):
    return bits >> 31


# FP16 decode

def fp16_value(bits):
    value = FP16_VALUES[bits]
    if value is None:
        raise ValueError("NaN record %04x" % bits)
    return value


def fp16_decode(bits):
    sign = bits >> 15
    exponent = (bits >> 10) & 0x1F
    mantissa = bits & 0x3FF
    if exponent == 0x1F:
        if mantissa:
            raise ValueError("NaN record %04x" % bits)
        return -INF if sign else INF
    if exponent == 0:
        units = mantissa
    else:
        units = (mantissa | 0x400) << (exponent - 1)
    value = Fraction(units, 1 << UNIT_SHIFT)
    return -value if sign else value


FP16_VALUES = []


def fp16_encode_units(units):
    # units of 2^-24, at most 65504 * 2^24
    if units < 0x400:
        return units
    length = units.bit_length()
    exponent = length - 10
    mantissa = units >> (length - 11)
    assert mantissa << (length - 11) == units
    return (exponent << 10) | (mantissa & 0x3FF)


# Directed rounding of an exact value

for _bits in range(1 << 16):
    _exponent = (_bits >> 10) & 0x1F
    FP16_VALUES.append(None if _exponent == 0x1F and _bits & 0x3FF else fp16_decode(_bits))
del _bits, _exponent


def fp16_round(value, mode, negative_zero=False):
    if is_inf(value):
        return FP16_POS_INF if value > 0 else FP16_NEG_INF
    if value == 0:
        return 0x8000 if negative_zero else 0x0000

    negative = value < 0
    magnitude = -value if negative else value
    sign = 0x8000 if negative else 0

    # pick the rounding direction of the magnitude
    if mode == RZ:
        away = False
    elif mode == RD:
        away = negative
    elif mode == RU:
        away = not negative
    elif mode == RN:
        away = None
    else:
        raise ValueError(mode)

    # overflow per directed rounding
    if magnitude > FP16_MAX:
        if away is None:
            huge = magnitude >= 65520
        else:
            huge = away
        return sign | (FP16_POS_INF if huge else FP16_MAX_BITS)

    # find 2^e <= magnitude < 2^(e+1), clamped at the subnormal exponent
    numerator = magnitude.numerator
    denominator = magnitude.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < (denominator << exponent):
            exponent -= 1
    elif (numerator << -exponent) < denominator:
        exponent -= 1
    exponent = max(exponent, -14)

    # quotient in steps of 2^(e-10)
    shift = 10 - exponent
    if shift >= 0:
        divisor = denominator
        quotient, remainder = divmod(numerator << shift, divisor)
    else:
        divisor = denominator << -shift
        quotient, remainder = divmod(numerator, divisor)
    if remainder:
        if away is None:
            twice = 2 * remainder
            if twice > divisor or (twice == divisor and quotient & 1):
                quotient += 1
        elif away:
            quotient += 1

    units = quotient << (exponent + 14)
    if units > 65504 << UNIT_SHIFT:
        return sign | FP16_POS_INF
    return sign | fp16_encode_units(units)


def fp16_round_value(value, mode):
    return fp16_value(fp16_round(value, mode))


# Next value above

def fp16_nextup(bits):
    if bits == FP16_POS_INF:
        return FP16_POS_INF
    if bits == FP16_NEG_INF:
        return FP16_NEG_INF - 1
    if bits & 0x7FFF == 0:
        return 0x0001
    if bits & 0x8000:
        return bits - 1
    return bits + 1


def fp16_hex(bits):
    return "%04x" % bits
