# ------------------------------------------------------------------
# test_tdq_model.py
# Rational-arithmetic checks of the reference model
# ------------------------------------------------------------------

import bisect
import os
import random
import sys
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tdq_model as model

NAN = "nan"
POS_INF = "+inf"
NEG_INF = "-inf"

FP32_MIN_NORMAL = Fraction(1, 2 ** 126)
FP32_LIMIT = Fraction(2 ** 128)


# ------------------------------------------------------------------
# Exact values of the formats
# ------------------------------------------------------------------

def bf16_value(x):
    sign = -1 if x & 0x8000 else 1
    exponent = (x >> 7) & 0xFF
    mantissa = x & 0x7F
    if exponent == 255:
        if mantissa:
            return NAN
        return POS_INF if sign > 0 else NEG_INF
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction(128 + mantissa, 128) * Fraction(2) ** (exponent - 127)


def e4m3_value(x):
    sign = -1 if x & 0x80 else 1
    exponent = (x >> 3) & 0xF
    mantissa = x & 7
    if exponent == 15 and mantissa == 7:
        return NAN
    if exponent == 0:
        return sign * Fraction(mantissa, 512)
    return sign * Fraction(8 + mantissa, 8) * Fraction(2) ** (exponent - 7)


def fp32_value(x):
    sign = -1 if x >> 31 else 1
    exponent = (x >> 23) & 0xFF
    mantissa = x & 0x7FFFFF
    if exponent == 255:
        if mantissa:
            return NAN
        return POS_INF if sign > 0 else NEG_INF
    if exponent == 0:
        return Fraction(0)
    return sign * Fraction(0x800000 + mantissa, 0x800000) * Fraction(2) ** (exponent - 127)


def floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    if Fraction(2) ** (exponent + 1) <= value:
        exponent += 1
    return exponent


def round_significant(value, bits):
    """Round a positive rational to the given significant bits, ties to even."""
    quantum = Fraction(2) ** (floor_log2(value) - bits + 1)
    return round(value / quantum) * quantum


def fp32_encode(sign, magnitude):
    """Bit pattern of a value that is already an FP32 normal number."""
    exponent = floor_log2(magnitude)
    mantissa = magnitude / Fraction(2) ** exponent - 1
    field = mantissa * 0x800000
    assert field.denominator == 1 and -126 <= exponent <= 127
    return (sign << 31) | ((exponent + 127) << 23) | int(field)


# ------------------------------------------------------------------
# Reference rules
# ------------------------------------------------------------------

E4M3_POSITIVE = sorted((e4m3_value(code), code) for code in range(0x7F))
E4M3_VALUES = [value for value, _ in E4M3_POSITIVE]


def reference_e4m3(x, scale):
    value = bf16_value(x)
    sign = 0x80 if x & 0x8000 else 0
    if value == NAN:
        return sign | 0x7F
    if value in (POS_INF, NEG_INF):
        return sign | 0x7E
    magnitude = abs(value) / Fraction(2) ** (scale - 127)
    if magnitude >= 448:
        return sign | 0x7E
    index = bisect.bisect_left(E4M3_VALUES, magnitude)
    upper_value, upper_code = E4M3_POSITIVE[index]
    if upper_value == magnitude or index == 0:
        return sign | upper_code
    lower_value, lower_code = E4M3_POSITIVE[index - 1]
    if magnitude - lower_value < upper_value - magnitude:
        return sign | lower_code
    if magnitude - lower_value > upper_value - magnitude:
        return sign | upper_code
    return sign | (lower_code if lower_code % 2 == 0 else upper_code)


def reference_scale(elements):
    exponents = [(x >> 7) & 0xFF for x in elements]
    largest = max(exponents)
    return min(254, max(0, largest - 8)), largest


def fp32_from_exact(value):
    """Exact rational to FP32 with the combine's range rules."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude < FP32_MIN_NORMAL:
        return sign << 31
    rounded = round_significant(magnitude, 24)
    if rounded >= FP32_LIMIT:
        return (sign << 31) | 0x7F800000
    return fp32_encode(sign, rounded)


def reference_product(f, scale, weight):
    element = e4m3_value(f)
    gain = bf16_value(weight)
    sign = ((f >> 7) ^ (weight >> 15)) & 1
    if scale == 0xFF or element == NAN or gain == NAN:
        return NAN
    if gain in (POS_INF, NEG_INF):
        if element == 0:
            return NAN
        return (sign << 31) | 0x7F800000
    exact = element * Fraction(2) ** (scale - 127) * gain
    if exact == 0:
        return sign << 31
    return fp32_from_exact(exact)


def reference_add(a, b):
    x = fp32_value(a)
    y = fp32_value(b)
    if NAN in (x, y):
        return NAN
    infinities = [v for v in (x, y) if v in (POS_INF, NEG_INF)]
    if len(infinities) == 2 and infinities[0] != infinities[1]:
        return NAN
    if infinities:
        return 0x7F800000 | (0x80000000 if infinities[0] == NEG_INF else 0)
    if x == 0 and y == 0:
        return 0x80000000 if (a >> 31) and (b >> 31) else 0
    return fp32_from_exact(x + y)


def reference_bf16(fp32):
    value = fp32_value(fp32)
    sign = fp32 >> 31
    if value == NAN:
        return 0x7FC0
    if value in (POS_INF, NEG_INF):
        return (sign << 15) | 0x7F80
    if value == 0:
        return sign << 15
    rounded = round_significant(abs(value), 8)
    if rounded >= FP32_LIMIT:
        return (sign << 15) | 0x7F80
    return fp32_encode(sign, rounded) >> 16


def nan_equal(actual, expected):
    if expected == NAN:
        return actual == model.FP32_NAN
    return actual == expected


def bf16(value):
    """BF16 pattern of a value that BF16 holds exactly."""
    sign = 1 if value < 0 else 0
    return fp32_encode(sign, abs(Fraction(value))) >> 16


def random_fp32(generator):
    choice = generator.random()
    sign = generator.getrandbits(1) << 31
    if choice < 0.05:
        return sign
    if choice < 0.1:
        return sign | generator.choice([1, 2, 253, 254]) << 23 | generator.getrandbits(23)
    return sign | generator.randint(1, 254) << 23 | generator.getrandbits(23)


# ------------------------------------------------------------------
# Quantization
# ------------------------------------------------------------------

class QuantizeTest(unittest.TestCase):

    def test_every_bf16_at_edge_scales(self):
        for scale in (0, 1, 119, 127, 135, 200, 246, 247):
            for x in range(0x10000):
                expected = reference_e4m3(x, scale)
                actual = model.e4m3_from_bf16(x, scale)
                if actual != expected:
                    self.fail(f"bf16 {x:04x} scale {scale}: {actual:02x} != {expected:02x}")

    def test_ties_to_even(self):
        cases = [
            (1.0625, 0x38),
            (1.1875, 0x3A),
            (-1.0625, 0xB8),
            (Fraction(1, 1024), 0x00),
            (Fraction(-1, 1024), 0x80),
            (Fraction(3, 1024), 0x02),
            (Fraction(5, 1024), 0x02),
            (Fraction(15, 1024), 0x08),
            (232, 0x76),
            (464, 0x7E),
        ]
        for value, expected in cases:
            self.assertEqual(model.e4m3_from_bf16(bf16(value), 127), expected, value)

    def test_saturation(self):
        for value, expected in [(448, 0x7E), (456, 0x7E), (480, 0x7E), (510, 0x7E),
                                (-510, 0xFE), (2 ** 100, 0x7E), (416, 0x7D)]:
            self.assertEqual(model.e4m3_from_bf16(bf16(value), 127), expected, value)

    def test_specials(self):
        self.assertEqual(model.e4m3_from_bf16(0x7F80, 100), 0x7E)
        self.assertEqual(model.e4m3_from_bf16(0xFF80, 100), 0xFE)
        self.assertEqual(model.e4m3_from_bf16(0x7FC1, 100), 0x7F)
        self.assertEqual(model.e4m3_from_bf16(0xFF81, 100), 0xFF)
        self.assertEqual(model.e4m3_from_bf16(0x0000, 0), 0x00)
        self.assertEqual(model.e4m3_from_bf16(0x8000, 0), 0x80)
        self.assertEqual(model.e4m3_from_bf16(0x0001, 0), 0x00)
        self.assertEqual(model.e4m3_from_bf16(0x807F, 0), 0x80)
        self.assertEqual(model.e4m3_from_bf16(bf16(-2 ** -20), 127), 0x80)

    def test_scale_clamp(self):
        zeros = [0x0000] * 64 + [0x8000] * 64
        self.assertEqual(model.quantize_block(zeros), (0, [0x00] * 64 + [0x80] * 64))
        self.assertEqual(model.exp_max(zeros), 0)

        subnormals = [0x0001, 0x807F] * 64
        self.assertEqual(model.exp_max(subnormals), 0)
        self.assertEqual(model.quantize_block(subnormals)[0], 0)

        for largest, scale in [(1, 0), (8, 0), (9, 1), (135, 127), (254, 246), (255, 247)]:
            block = [largest << 7] + [0x0000] * 127
            self.assertEqual(model.quantize_block(block)[0], scale, largest)

        for max_exp in range(256):
            self.assertEqual(model.scale_from_exp_max(max_exp), max(0, max_exp - 8))
        self.assertEqual(model.scale_from_exp_max(262), 254)
        self.assertEqual(model.scale_from_exp_max(300), 254)

    def test_random_blocks(self):
        generator = random.Random(11)
        for _ in range(200):
            centre = generator.randint(0, 255)
            block = []
            for _ in range(128):
                exponent = min(255, max(0, centre + generator.randint(-12, 3)))
                block.append(generator.getrandbits(1) << 15 | exponent << 7 | generator.getrandbits(7))
            scale, codes = model.quantize_block(block)
            expected_scale, largest = reference_scale(block)
            self.assertEqual(scale, expected_scale)
            self.assertEqual(model.exp_max(block), largest)
            self.assertEqual(codes, [reference_e4m3(x, scale) for x in block])
            self.assertLessEqual(scale, 247)

    def test_slice_exp_max_and_words(self):
        block = [0x3F80] * 128
        block[8 * 5 + 3] = 0x4780
        block[64 + 8 * 2 + 7] = 0x4800
        self.assertEqual(model.slice_exp_max(block, 5), 0x8F)
        self.assertEqual(model.slice_exp_max(block, 2), 0x90)
        self.assertEqual(model.slice_exp_max(block, 0), 0x7F)
        codes = list(range(128))
        self.assertEqual(model.slice_word(codes, 0, 0), 0x0706050403020100)
        self.assertEqual(model.slice_word(codes, 7, 1), 0x7F7E7D7C7B7A7978)


# ------------------------------------------------------------------
# Combine arithmetic
# ------------------------------------------------------------------

class ProductTest(unittest.TestCase):

    def test_every_element_against_rationals(self):
        generator = random.Random(5)
        weights = [0x3F80, 0xBF80, 0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80,
                   0x7FC0, 0xFFFF, 0x7F7F, 0x0080, 0x8080]
        weights += [generator.getrandbits(16) for _ in range(12)]
        for scale in (0, 1, 30, 127, 200, 254, 255):
            for weight in weights:
                for f in range(256):
                    expected = reference_product(f, scale, weight)
                    actual = model.product_fp32(f, scale, weight)
                    if not nan_equal(actual, expected):
                        self.fail(f"{f:02x} {scale} {weight:04x}: {actual:08x} != {expected}")

    def test_range_ends(self):
        self.assertEqual(model.product_fp32(0x7E, 254, 0x7F7F), 0x7F800000)
        self.assertEqual(model.product_fp32(0xFE, 254, 0x7F7F), 0xFF800000)
        self.assertEqual(model.product_fp32(0x01, 0, 0x0080), 0x00000000)
        self.assertEqual(model.product_fp32(0x81, 0, 0x0080), 0x80000000)

        # 2**-126 exactly is the smallest normal, and 2**128 is the first overflow
        self.assertEqual(model.product_fp32(0x38, 127, 0x0080), 0x00800000)
        self.assertEqual(model.product_fp32(0x30, 127, 0x0080), 0x00000000)
        self.assertEqual(model.product_fp32(0x38, 128, 0x7F00), 0x7F800000)
        self.assertEqual(model.product_fp32(0x34, 128, 0x7F00), 0x7F400000)

    def test_specials(self):
        self.assertEqual(model.product_fp32(0x7F, 127, 0x3F80), model.FP32_NAN)
        self.assertEqual(model.product_fp32(0xFF, 127, 0x3F80), model.FP32_NAN)
        self.assertEqual(model.product_fp32(0x38, 255, 0x3F80), model.FP32_NAN)
        self.assertEqual(model.product_fp32(0x00, 255, 0x3F80), model.FP32_NAN)
        self.assertEqual(model.product_fp32(0x38, 127, 0x7FC0), model.FP32_NAN)
        self.assertEqual(model.product_fp32(0x00, 127, 0x7F80), model.FP32_NAN)
        self.assertEqual(model.product_fp32(0x80, 127, 0xFF80), model.FP32_NAN)
        self.assertEqual(model.product_fp32(0x01, 127, 0x7F80), 0x7F800000)
        self.assertEqual(model.product_fp32(0x81, 127, 0x7F80), 0xFF800000)
        self.assertEqual(model.product_fp32(0x38, 127, 0x0001), 0x00000000)
        self.assertEqual(model.product_fp32(0x38, 127, 0x8001), 0x80000000)
        self.assertEqual(model.product_fp32(0x80, 127, 0x3F80), 0x80000000)
        self.assertEqual(model.product_fp32(0x80, 127, 0xBF80), 0x00000000)
        self.assertEqual(model.product_fp32(0x38, 127, 0x3F80), 0x3F800000)


class AddTest(unittest.TestCase):

    def check(self, a, b):
        expected = reference_add(a, b)
        actual = model.add_fp32(a, b)
        self.assertTrue(nan_equal(actual, expected), f"{a:08x} + {b:08x}: {actual:08x} != {expected}")

    def test_random_against_rationals(self):
        generator = random.Random(3)
        for _ in range(20000):
            a = random_fp32(generator)
            if generator.random() < 0.5:
                spread = generator.randint(-30, 30)
                exponent = min(254, max(1, ((a >> 23) & 0xFF) + spread))
                b = generator.getrandbits(1) << 31 | exponent << 23 | generator.getrandbits(23)
            else:
                b = random_fp32(generator)
            self.check(a, b)
            self.check(b, a)

    def test_cancellation(self):
        generator = random.Random(4)
        for _ in range(5000):
            a = random_fp32(generator)
            b = (a ^ 0x80000000) + generator.randint(-3, 3)
            if (b >> 23) & 0xFF in (0, 255) or (a >> 23) & 0xFF in (0, 255):
                continue
            self.check(a, b)

    def test_ties(self):
        self.check(0x3F800000, 0x33800000)
        self.assertEqual(model.add_fp32(0x3F800000, 0x33800000), 0x3F800000)
        self.assertEqual(model.add_fp32(0x3F800001, 0x33800000), 0x3F800002)
        self.assertEqual(model.add_fp32(0x3F800000, 0xB3800000), 0x3F7FFFFF)

    def test_zero_signs(self):
        self.assertEqual(model.add_fp32(0x80000000, 0x80000000), 0x80000000)
        self.assertEqual(model.add_fp32(0x00000000, 0x80000000), 0x00000000)
        self.assertEqual(model.add_fp32(0x80000000, 0x00000000), 0x00000000)
        self.assertEqual(model.add_fp32(0x00000000, 0x00000000), 0x00000000)
        self.assertEqual(model.add_fp32(0x40490FDB, 0xC0490FDB), 0x00000000)
        self.assertEqual(model.add_fp32(0xC0490FDB, 0x40490FDB), 0x00000000)
        self.assertEqual(model.add_fp32(0x80000000, 0xC0490FDB), 0xC0490FDB)

    def test_specials(self):
        self.assertEqual(model.add_fp32(0x7F800000, 0xFF800000), model.FP32_NAN)
        self.assertEqual(model.add_fp32(0xFF800000, 0x7F800000), model.FP32_NAN)
        self.assertEqual(model.add_fp32(0x7F800000, 0x7F800000), 0x7F800000)
        self.assertEqual(model.add_fp32(0xFF800000, 0x3F800000), 0xFF800000)
        self.assertEqual(model.add_fp32(0x7FC00000, 0x3F800000), model.FP32_NAN)
        self.assertEqual(model.add_fp32(0x3F800000, 0xFFC12345), model.FP32_NAN)

    def test_range_ends(self):
        self.assertEqual(model.add_fp32(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
        self.assertEqual(model.add_fp32(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)
        self.assertEqual(model.add_fp32(0x7F7FFFFF, 0x72800000), 0x7F7FFFFF)
        self.assertEqual(model.add_fp32(0x7F7FFFFF, 0x73000000), 0x7F800000)
        self.assertEqual(model.add_fp32(0x00C00000, 0x80800000), 0x00000000)
        self.assertEqual(model.add_fp32(0x80C00000, 0x00800000), 0x80000000)
        self.assertEqual(model.add_fp32(0x01000000, 0x80800000), 0x00800000)
        self.assertEqual(model.add_fp32(0x00800001, 0x80800000), 0x00000000)


class RoundBf16Test(unittest.TestCase):

    def test_random_against_rationals(self):
        generator = random.Random(6)
        for _ in range(30000):
            x = random_fp32(generator)
            if generator.random() < 0.2:
                x = (x & 0xFFFF0000) | generator.choice([0x8000, 0x7FFF, 0x8001, 0xFFFF])
            self.assertEqual(model.fp32_to_bf16(x), reference_bf16(x), f"{x:08x}")

    def test_cases(self):
        self.assertEqual(model.fp32_to_bf16(0x3F808000), 0x3F80)
        self.assertEqual(model.fp32_to_bf16(0x3F818000), 0x3F82)
        self.assertEqual(model.fp32_to_bf16(0x3F808001), 0x3F81)
        self.assertEqual(model.fp32_to_bf16(0xBF80FFFF), 0xBF81)
        self.assertEqual(model.fp32_to_bf16(0x7F7FFFFF), 0x7F80)
        self.assertEqual(model.fp32_to_bf16(0xFF7F8000), 0xFF80)
        self.assertEqual(model.fp32_to_bf16(0x7F7F7FFF), 0x7F7F)
        self.assertEqual(model.fp32_to_bf16(0x00800000), 0x0080)
        self.assertEqual(model.fp32_to_bf16(0x00000000), 0x0000)
        self.assertEqual(model.fp32_to_bf16(0x80000000), 0x8000)
        self.assertEqual(model.fp32_to_bf16(0x7F800000), 0x7F80)
        self.assertEqual(model.fp32_to_bf16(0xFF800000), 0xFF80)
        self.assertEqual(model.fp32_to_bf16(0xFFC00001), 0x7FC0)
        self.assertEqual(model.fp32_to_bf16(0x7F800001), 0x7FC0)


class CombineTest(unittest.TestCase):

    def reference_block(self, contributions):
        accumulator = None
        for beat0, beat1, scales, weights in contributions:
            elements = list(beat0) + list(beat1)
            products = [reference_product(f, scales[i // 64], weights[i // 64])
                        for i, f in enumerate(elements)]
            products = [model.FP32_NAN if p == NAN else p for p in products]
            if accumulator is None:
                accumulator = products
            else:
                accumulator = [reference_add(a, p) for a, p in zip(accumulator, products)]
                accumulator = [model.FP32_NAN if a == NAN else a for a in accumulator]
        return [reference_bf16(a) for a in accumulator]

    def test_random_blocks(self):
        generator = random.Random(8)
        for _ in range(40):
            contributions = []
            for _ in range(generator.randint(1, 8)):
                beats = [bytes(generator.getrandbits(8) for _ in range(64)) for _ in range(2)]
                scales = (generator.randint(100, 150), generator.randint(100, 150))
                weights = (generator.randint(0x3000, 0x4200) | generator.getrandbits(1) << 15,
                           generator.randint(0x3000, 0x4200))
                contributions.append((beats[0], beats[1], scales, weights))
            self.assertEqual(model.combine_block(contributions), self.reference_block(contributions))

    def test_first_contribution_loads(self):
        beat = bytes([0x80] * 64)
        contributions = [(beat, beat, 127, 0x3F80)]
        self.assertEqual(model.combine_block(contributions), [0x8000] * 128)
        contributions.append((beat, beat, 127, 0x3F80))
        self.assertEqual(model.combine_block(contributions), [0x8000] * 128)
        contributions.append((bytes([0x00] * 64), beat, 127, 0x3F80))
        self.assertEqual(model.combine_block(contributions), [0x0000] * 64 + [0x8000] * 64)

    def test_per_beat_values(self):
        beat = bytes([0x38] * 64)
        result = model.combine_block([(beat, beat, (127, 128), (0x3F80, 0xC000))])
        self.assertEqual(result, [0x3F80] * 64 + [0xC080] * 64)
        result = model.combine_block([(beat, beat, (255, 127), 0x3F80)])
        self.assertEqual(result, [0x7FC0] * 64 + [0x3F80] * 64)

    def test_inf_and_nan(self):
        beat = bytes([0x38] * 64)
        result = model.combine_block([(beat, beat, 127, 0x7F80), (beat, beat, 127, 0xFF80)])
        self.assertEqual(result, [0x7FC0] * 128)
        result = model.combine_block([(beat, beat, 254, 0x7F00), (beat, beat, 127, 0x3F80)])
        self.assertEqual(result, [0x7F80] * 128)


# ------------------------------------------------------------------
# Store addressing and descriptors
# ------------------------------------------------------------------

class StoreTest(unittest.TestCase):

    def test_slot_location(self):
        self.assertEqual(model.slot_location(0), (0, 1, 0, 0, 0))
        self.assertEqual(model.slot_location(1), (2, 3, 0, 1, 0))
        self.assertEqual(model.slot_location(0x1FF), (2, 3, 255, 7, 63))
        self.assertEqual(model.slot_location(0x10A), (0, 1, 0x85, 2, 0x21))
        seen = set()
        for slot in range(512):
            bank0, bank1, row, _, _ = model.slot_location(slot)
            seen.add((bank0, row))
            seen.add((bank1, row))
        self.assertEqual(len(seen), 1024)

    def test_egress_reads_wrap(self):
        self.assertEqual(model.egress_reads(511, 1), [(511, 0), (511, 1), (0, 0), (0, 1)])


class DescriptorTest(unittest.TestCase):

    def test_ranks_ascending_and_counters(self):
        experts = [200, 9, 17, 8, 255, 3, 16, 10]
        weights = [0x3F80 + j for j in range(8)]
        counters = list(range(32))
        result, after = model.descriptors(5, experts, weights, False, counters, base=509, count=3, tag=127)
        self.assertEqual([d.rank for d in result], [0, 1, 2, 25, 31])
        self.assertEqual([d.slot for d in result], [0, 1, 2, 25, 31])
        self.assertEqual([d.last for d in result], [0, 0, 0, 0, 1])
        self.assertEqual(result[1].experts, 0b00000111)
        self.assertEqual(result[1].weight, 0x3F83 | 0x3F81 << 16 | 0x3F87 << 32)
        self.assertEqual((result[0].base, result[0].count, result[0].tag), (509, 3, 127))
        expected = list(range(32))
        for rank in (0, 1, 2, 25, 31):
            expected[rank] += 1
        self.assertEqual(after, expected)

    def test_route_first_and_wrap(self):
        counters = [0xFFFF] * 32
        result, after = model.descriptors(1, [8] * 8, [0x3F80] * 8, False, counters)
        self.assertEqual(len(result), 1)
        self.assertEqual(result[0].slot, 0xFFFF)
        self.assertEqual(after[1], 0)
        result, after = model.descriptors(2, [8] * 8, [0x3F80] * 8, True, counters)
        self.assertEqual(result[0].slot, 0)
        self.assertEqual(after[1], 1)
        self.assertEqual(after[0], 0)

    def test_duplicate_expert_takes_last_weight(self):
        experts = [12, 12, 40, 12, 40, 41, 41, 12]
        weights = [0x1000 * (j + 1) for j in range(8)]
        result, _ = model.descriptors(0, experts, weights, True, [0] * 32)
        self.assertEqual([d.rank for d in result], [1, 5])
        self.assertEqual(result[0].experts, 1 << 4)
        self.assertEqual(result[0].weight, 0x8000 << 64)
        self.assertEqual(result[1].experts, 0b11)
        self.assertEqual(result[1].weight, 0x5000 | 0x7000 << 16)

    def test_unpack_route(self):
        experts, weights = model.unpack_route(0x0706050403020100, 0x8 << 112 | 0x1)
        self.assertEqual(experts, list(range(8)))
        self.assertEqual(weights, [1, 0, 0, 0, 0, 0, 0, 8])


if __name__ == "__main__":
    unittest.main()
