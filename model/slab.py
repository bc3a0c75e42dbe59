# Ray and node conversion, FP16 and exact slab tests

from fractions import Fraction

from fp16 import (INF, RD, RN, RU, RZ, FP16_MAX, FP16_POS_INF, fp16_nextup, fp16_round,
                  fp16_value, fp32_sign, fp32_value, is_inf)

# Deliberate faults for the self-check, selected by name
FAULTS = set()
FAULT_NAMES = ("origin-nearest", "product-nearest", "single-origin", "inverse-overflow-inf")


class Ray:
    """FP32 ray as it arrives at ray_in, plus its tag."""

    def __init__(self, origin, direction, tmin, tmax, tag):
        self.origin = list(origin)
        self.direction = list(direction)
        self.tmin = tmin
        self.tmax = tmax
        self.tag = tag

    def data_word(self):
        fields = self.origin + self.direction + [self.tmin, self.tmax]
        word = 0
        for index, bits in enumerate(fields):
            word |= bits << (32 * index)
        return word


class Record:
    """Test record of one ray: FP16 fields and the values the lane works with."""

    def __init__(self, origin, inverse, tmin, tmax):
        self.origin = origin
        self.inverse = inverse
        self.tmin = tmin
        self.tmax = tmax
        self.refresh()

    def refresh(self):
        self.low = [fp16_value(bits) for bits in self.origin]
        self.high = [fp16_value(fp16_nextup(bits)) for bits in self.origin]
        if "single-origin" in FAULTS:
            self.high = [low if not is_inf(low) else high
                         for low, high in zip(self.low, self.high)]
        magnitudes = [bits & 0x7FFF for bits in self.inverse]
        self.magnitude = [fp16_value(bits) for bits in magnitudes]
        self.magnitude_high = [fp16_value(fp16_nextup(bits)) for bits in magnitudes]
        self.negative = [bits >> 15 for bits in self.inverse]
        self.tmin_value = fp16_value(self.tmin)
        self.tmax_value = fp16_value(self.tmax)

    def with_tmax(self, tmax_bits):
        return Record(self.origin, self.inverse, self.tmin, tmax_bits)

    def word(self):
        fields = self.origin + self.inverse + [self.tmin, self.tmax]
        word = 0
        for index, bits in enumerate(fields):
            word |= bits << (16 * index)
        return word


class Box16:
    def __init__(self, low, high):
        self.low_bits = low
        self.high_bits = high
        self.low = [fp16_value(bits) for bits in low]
        self.high = [fp16_value(bits) for bits in high]


# ray_convert

def convert_origin(bits):
    value = fp32_value(bits)
    if "origin-nearest" in FAULTS:
        value = max(-FP16_MAX, min(FP16_MAX, value))
        return fp16_round(value, RN, negative_zero=bool(fp32_sign(bits)))
    return fp16_round(value, RD, negative_zero=bool(fp32_sign(bits)))


def convert_inverse(bits):
    # A finite reciprocal above 65504 saturates to 65504, whose nextup is +inf, so the pair
    # still brackets it. Only a zero component gives +inf.
    sign = fp32_sign(bits) << 15
    magnitude = abs(fp32_value(bits))
    if magnitude == 0:
        return sign | FP16_POS_INF
    reciprocal = Fraction(0) if is_inf(magnitude) else 1 / magnitude
    if reciprocal > FP16_MAX and "inverse-overflow-inf" in FAULTS:
        return sign | FP16_POS_INF
    return sign | fp16_round(reciprocal, RZ)


def convert_tmax(bits):
    return fp16_round(fp32_value(bits), RU, negative_zero=bool(fp32_sign(bits)))


def convert_ray(ray):
    origin = [convert_origin(bits) for bits in ray.origin]
    inverse = [convert_inverse(bits) for bits in ray.direction]
    tmin = fp16_round(fp32_value(ray.tmin), RD, negative_zero=bool(fp32_sign(ray.tmin)))
    return Record(origin, inverse, tmin, convert_tmax(ray.tmax))


# node_convert

def convert_box(box32):
    low = [fp16_round(fp32_value(bits), RD, negative_zero=bool(fp32_sign(bits)))
           for bits in box32[:3]]
    high = [fp16_round(fp32_value(bits), RU, negative_zero=bool(fp32_sign(bits)))
            for bits in box32[3:]]
    return Box16(low, high)


# box_lane arithmetic on exact values

def subtract(left, right, mode):
    if is_inf(left) or is_inf(right):
        result = left - right
        assert result == result, "inf - inf in the lane"
        return result
    return fp16_value(fp16_round(left - right, mode))


def product(left, right, mode):
    left_zero = not is_inf(left) and left == 0
    right_zero = not is_inf(right) and right == 0
    if (left_zero and is_inf(right)) or (right_zero and is_inf(left)):
        return -INF if mode == RD else INF
    if is_inf(left) or is_inf(right):
        negative = (left < 0) != (right < 0)
        return -INF if negative else INF
    if "product-nearest" in FAULTS:
        mode = RN
    return fp16_value(fp16_round(left * right, mode))


def lane_hit(record, box):
    enter = record.tmin_value
    leave = record.tmax_value
    for axis in range(3):
        magnitude = record.magnitude[axis]
        magnitude_high = record.magnitude_high[axis]

        # lower bound on the bmin plane
        lower = subtract(box.low[axis], record.high[axis], RD)
        lower = product(lower, magnitude if lower >= 0 else magnitude_high, RD)

        # upper bound on the bmax plane
        upper = subtract(box.high[axis], record.low[axis], RU)
        upper = product(upper, magnitude_high if upper >= 0 else magnitude, RU)

        if record.negative[axis]:
            near, far = -upper, -lower
        else:
            near, far = lower, upper
        if near > enter:
            enter = near
        if far < leave:
            leave = far

        # stop at the first empty interval, the later axes cannot reopen it
        if enter > leave:
            return False
    return enter <= leave


# Exact FP32 slab test in real arithmetic

class ExactRay:
    def __init__(self, ray, tmax=None):
        self.origin = [fp32_value(bits) for bits in ray.origin]
        self.direction = [fp32_value(bits) for bits in ray.direction]
        self.tmin = fp32_value(ray.tmin)
        self.tmax = fp32_value(ray.tmax if tmax is None else tmax)
        for value in self.origin + self.direction:
            assert not is_inf(value), "infinite origin or direction is not generated"


def exact_box(box32):
    return [fp32_value(bits) for bits in box32]


def exact_hit(ray, box):
    enter = ray.tmin
    leave = ray.tmax
    for axis in range(3):
        origin = ray.origin[axis]
        direction = ray.direction[axis]
        low = box[axis]
        high = box[axis + 3]
        if direction == 0:
            if not low <= origin <= high:
                return False
            continue
        near = (low - origin) / direction
        far = (high - origin) / direction
        if direction < 0:
            near, far = far, near
        if near > enter:
            enter = near
        if far < leave:
            leave = far
        if enter > leave:
            return False
    return enter <= leave
