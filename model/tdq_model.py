# ------------------------------------------------------------------
# tdq_model.py
# Bit-exact reference model of sumbing-tdq
# ------------------------------------------------------------------

from collections import namedtuple

BLOCK_ELEMENTS = 128
BEAT_ELEMENTS = 64
SLICES = 8
SLICE_LANES = 8
SLOTS = 512
RANKS = 32
CHOICES = 8

E4M3_MAX = 0x7E
E4M3_NAN = 0x7F
FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
BF16_NAN = 0x7FC0

SCALE_OFFSET = 8
SCALE_MAX = 254
SCALE_NAN = 0xFF


# ------------------------------------------------------------------
# Rounding helpers
# ------------------------------------------------------------------

def shift_round_even(value, shift):
    """value * 2**-shift for value >= 0, rounded to nearest even."""
    if shift <= 0:
        return value << -shift
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


# ------------------------------------------------------------------
# BF16 fields
# ------------------------------------------------------------------

def bf16_fields(bf16):
    return (bf16 >> 15) & 1, (bf16 >> 7) & 0xFF, bf16 & 0x7F


def bf16_flush(bf16):
    """Subnormal BF16 becomes signed zero."""
    sign, exponent, mantissa = bf16_fields(bf16)
    if exponent == 0 and mantissa != 0:
        return sign << 15
    return bf16 & 0xFFFF


def exp_max(elements):
    return max(bf16_fields(bf16_flush(x))[1] for x in elements)


def slice_exp_max(block, slice_index):
    lanes = range(SLICE_LANES * slice_index, SLICE_LANES * (slice_index + 1))
    owned = [block[i] for i in lanes] + [block[BEAT_ELEMENTS + i] for i in lanes]
    return exp_max(owned)


def scale_from_exp_max(max_exp):
    return min(max(max_exp - SCALE_OFFSET, 0), SCALE_MAX)


# ------------------------------------------------------------------
# Dispatch quantization
# ------------------------------------------------------------------

def e4m3_from_bf16(bf16, scale):
    sign, exponent, mantissa = bf16_fields(bf16_flush(bf16))
    sign_bit = sign << 7

    if exponent == 255:
        if mantissa != 0:
            return sign_bit | E4M3_NAN
        return sign_bit | E4M3_MAX
    if exponent == 0:
        return sign_bit

    # value = significand * 2**(top - 7), significand in 128..255
    significand = 0x80 | mantissa
    top = exponent - scale

    if top < -6:
        # E4M3 subnormal range, step 2**-9; a carry to 8 encodes 0x08 itself
        units = shift_round_even(significand, -(top + 2))
        return sign_bit | units

    kept = shift_round_even(significand, 4)
    if kept == 16:
        kept = 8
        top += 1
    if top > 8 or (top == 8 and kept > 14):
        return sign_bit | E4M3_MAX
    return sign_bit | ((top + 7) << 3) | (kept - 8)


def quantize_block(elements):
    if len(elements) != BLOCK_ELEMENTS:
        raise ValueError("a block has 128 elements")
    scale = scale_from_exp_max(exp_max(elements))
    return scale, [e4m3_from_bf16(x, scale) for x in elements]


def slice_word(e4m3_block, slice_index, beat):
    """64-bit store word of one slice and beat, byte i at [8i+7:8i]."""
    word = 0
    for i in range(SLICE_LANES):
        element = BEAT_ELEMENTS * beat + SLICE_LANES * slice_index + i
        word |= e4m3_block[element] << (8 * i)
    return word


# ------------------------------------------------------------------
# FP32 values as (sign, significand, exponent)
# ------------------------------------------------------------------

def fp32_is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def fp32_is_inf(x):
    return x & 0x7FFFFFFF == FP32_INF


def fp32_split(x):
    """Finite FP32 as (sign, integer significand, exponent of its LSB); subnormals read as zero."""
    sign = (x >> 31) & 1
    exponent = (x >> 23) & 0xFF
    if exponent == 0:
        return sign, 0, 0
    return sign, 0x800000 | (x & 0x7FFFFF), exponent - 150


def fp32_pack(sign, significand, lsb_exponent):
    """Round sign * significand * 2**lsb_exponent to FP32 (RNE, flush to zero, overflow to Inf)."""
    if significand == 0:
        return sign << 31
    width = significand.bit_length()
    shift = width - 24
    rounded = shift_round_even(significand, shift)
    lsb_exponent += shift
    if rounded >> 24:
        rounded >>= 1
        lsb_exponent += 1
    biased = lsb_exponent + 150
    if biased >= 255:
        return (sign << 31) | FP32_INF
    if biased < 1:
        return sign << 31
    return (sign << 31) | (biased << 23) | (rounded & 0x7FFFFF)


# ------------------------------------------------------------------
# Combine arithmetic
# ------------------------------------------------------------------

def e4m3_split(e4m3):
    """E4M3 as (sign, integer significand, exponent of its LSB)."""
    sign = (e4m3 >> 7) & 1
    exponent = (e4m3 >> 3) & 0xF
    mantissa = e4m3 & 0x7
    if exponent == 0:
        return sign, mantissa, -9
    return sign, 8 | mantissa, exponent - 10


def product_fp32(e4m3, scale, bf16_weight):
    e4m3 &= 0xFF
    scale &= 0xFF
    weight = bf16_flush(bf16_weight)
    weight_sign, weight_exponent, weight_mantissa = bf16_fields(weight)
    element_sign, element_significand, element_lsb = e4m3_split(e4m3)
    sign = element_sign ^ weight_sign

    if scale == SCALE_NAN:
        return FP32_NAN
    if e4m3 & 0x7F == E4M3_NAN:
        return FP32_NAN
    if weight_exponent == 255:
        if weight_mantissa != 0:
            return FP32_NAN
        if element_significand == 0:
            return FP32_NAN
        return (sign << 31) | FP32_INF

    if weight_exponent == 0 or element_significand == 0:
        return sign << 31

    # at most 12 significant bits, so the only rounding is at the range ends
    significand = element_significand * (0x80 | weight_mantissa)
    lsb_exponent = element_lsb + (scale - 127) + (weight_exponent - 134)
    return fp32_pack(sign, significand, lsb_exponent)


def add_fp32(a, b):
    a &= 0xFFFFFFFF
    b &= 0xFFFFFFFF

    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        if (a ^ b) >> 31:
            return FP32_NAN
        return a
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b

    sign_a, significand_a, lsb_a = fp32_split(a)
    sign_b, significand_b, lsb_b = fp32_split(b)
    if significand_a == 0 and significand_b == 0:
        return (sign_a & sign_b) << 31

    lsb = min(lsb_a, lsb_b)
    total = (-1) ** sign_a * (significand_a << (lsb_a - lsb))
    total += (-1) ** sign_b * (significand_b << (lsb_b - lsb))
    if total == 0:
        return 0
    return fp32_pack(1 if total < 0 else 0, abs(total), lsb)


def fp32_to_bf16(fp32):
    fp32 &= 0xFFFFFFFF
    if fp32_is_nan(fp32):
        return BF16_NAN
    sign = fp32 >> 31
    exponent = (fp32 >> 23) & 0xFF
    if exponent == 0:
        return sign << 15
    if exponent == 255:
        return fp32 >> 16

    # carry out of the mantissa steps the exponent, and into 255 gives Inf
    magnitude = shift_round_even(fp32 & 0x7FFFFFFF, 16)
    return (sign << 15) | magnitude


def _per_beat(value):
    if isinstance(value, (tuple, list)):
        return value[0], value[1]
    return value, value


def combine_block_fp32(contributions):
    accumulator = None
    for beat0, beat1, scale, weight in contributions:
        scales = _per_beat(scale)
        weights = _per_beat(weight)
        elements = list(beat0) + list(beat1)
        if len(elements) != BLOCK_ELEMENTS:
            raise ValueError("a contribution has two beats of 64 elements")
        products = []
        for index, element in enumerate(elements):
            beat = index // BEAT_ELEMENTS
            products.append(product_fp32(element, scales[beat], weights[beat]))
        if accumulator is None:
            accumulator = products
        else:
            accumulator = [add_fp32(a, p) for a, p in zip(accumulator, products)]
    if accumulator is None:
        raise ValueError("a block has at least one contribution")
    return accumulator


def combine_block(contributions):
    return [fp32_to_bf16(x) for x in combine_block_fp32(contributions)]


# ------------------------------------------------------------------
# Store addressing
# ------------------------------------------------------------------

def slot_location(slot):
    slot %= SLOTS
    bank_beat0 = (slot & 1) << 1
    bank_beat1 = bank_beat0 | 1
    row = slot >> 1
    scale_slice = slot & 7
    scale_row = slot >> 3
    return bank_beat0, bank_beat1, row, scale_slice, scale_row


def egress_reads(base, count):
    """Beat reads of one request as (slot, beat), in issue order."""
    return [((base + i // 2) % SLOTS, i % 2) for i in range(2 * (count + 1))]


# ------------------------------------------------------------------
# Routing and descriptors
# ------------------------------------------------------------------

Descriptor = namedtuple(
    "Descriptor",
    "token rank slot base count tag experts weight last")


def unpack_route(route_expert, route_weight):
    """Port words to lists of eight expert ids and eight BF16 weights."""
    experts = [(route_expert >> (8 * j)) & 0xFF for j in range(CHOICES)]
    weights = [(route_weight >> (16 * j)) & 0xFFFF for j in range(CHOICES)]
    return experts, weights


def descriptors(token, experts, weights, first, counters, base=0, count=0, tag=0):
    """Descriptors of one routing beat and the rank counters after it."""
    counters = [0] * RANKS if first else list(counters)

    # later choices overwrite earlier ones for a repeated expert
    chosen = {}
    for choice in range(CHOICES):
        chosen[experts[choice] & 0xFF] = weights[choice] & 0xFFFF

    rank_experts = [0] * RANKS
    rank_weights = [0] * RANKS
    for expert, weight in chosen.items():
        rank = expert >> 3
        local = expert & 7
        rank_experts[rank] |= 1 << local
        rank_weights[rank] |= weight << (16 * local)

    ranks = [rank for rank in range(RANKS) if rank_experts[rank]]
    result = []
    for position, rank in enumerate(ranks):
        result.append(Descriptor(
            token=token & 0xFFFF,
            rank=rank,
            slot=counters[rank],
            base=base % SLOTS,
            count=count,
            tag=tag & 0x7F,
            experts=rank_experts[rank],
            weight=rank_weights[rank],
            last=int(position == len(ranks) - 1)))
        counters[rank] = (counters[rank] + 1) & 0xFFFF
    return result, counters
