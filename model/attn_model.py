from collections import Counter
from dataclasses import dataclass, field

import numpy as np

INT32_MIN = -(1 << 31)
LOG2E = 0x3FB8AA3B
KEYS = 128
DIMENSIONS = 128

EXP_TABLE = (
    32768, 32415, 32066, 31720, 31379, 31041, 30706, 30376, 30048, 29725,
    29405, 29088, 28774, 28464, 28158, 27855, 27554, 27258, 26964, 26674,
    26386, 26102, 25821, 25543, 25268, 24995, 24726, 24460, 24196, 23936,
    23678, 23423, 23170, 22921, 22674, 22430, 22188, 21949, 21713, 21479,
    21247, 21019, 20792, 20568, 20347, 20127, 19911, 19696, 19484, 19274,
    19066, 18861, 18658, 18457, 18258, 18061, 17867, 17674, 17484, 17296,
    17109, 16925, 16743, 16562, 16384,
)


# e4m3 inputs, in units of 2^-9

def e4m3_is_nan(code):
    return code & 0x7F == 0x7F


def e4m3_value(code):
    if e4m3_is_nan(code):
        return 0
    exponent = (code >> 3) & 15
    mantissa = code & 7
    significand = 8 + mantissa if exponent else mantissa
    value = significand << (max(exponent, 1) - 1)
    return -value if code & 0x80 else value


E4M3_VALUES = np.array([e4m3_value(code) for code in range(256)], dtype=np.int64)
E4M3_NAN = np.array([e4m3_is_nan(code) for code in range(256)])


def decode(codes):
    return E4M3_VALUES[np.asarray(codes, dtype=np.int64)]


def has_nan(codes):
    return bool(E4M3_NAN[np.asarray(codes, dtype=np.int64)].any())


def key_exponent(codes):
    """Smallest kexp with every value of codes at most 2^kexp in magnitude."""
    largest = int(np.abs(decode(codes)).max())
    if largest == 0:
        return -16
    return (largest - 1).bit_length() - 9


# fp32 with round to nearest, ties to even

def round_fp32(numerator, exponent):
    """Round numerator * 2^exponent to FP32 bits. Returns (bits, tie)."""
    if numerator == 0:
        return 0, False
    sign = 0
    if numerator < 0:
        sign = 1
        numerator = -numerator
    drop = numerator.bit_length() - 24
    tie = False
    if drop > 0:
        kept = numerator >> drop
        rest = numerator - (kept << drop)
        half = 1 << (drop - 1)
        tie = rest == half
        if rest > half or (tie and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                drop += 1
        numerator = kept
    else:
        numerator <<= -drop
    biased = exponent + drop + 23 + 127
    if not 1 <= biased <= 254:
        raise ArithmeticError("fp32 result out of the normal range")
    return sign << 31 | biased << 23 | (numerator - (1 << 23)), tie


def rne32(numerator, exponent=0):
    return round_fp32(numerator, exponent)[0]


def fp32_parts(bits):
    """FP32 bits as (signed integer, exponent), zero as (0, 0)."""
    biased = (bits >> 23) & 255
    fraction = bits & 0x7FFFFF
    if biased == 0 and fraction == 0:
        return 0, 0
    if biased == 0 or biased == 255:
        raise ArithmeticError("fp32 operand is subnormal, infinite or NaN")
    numerator = fraction | 1 << 23
    return (-numerator if bits >> 31 else numerator), biased - 150


def fp32_add(a, b):
    a_num, a_exp = fp32_parts(a)
    b_num, b_exp = fp32_parts(b)
    exponent = min(a_exp, b_exp)
    total = (a_num << (a_exp - exponent)) + (b_num << (b_exp - exponent))
    return round_fp32(total, exponent)


def fp32_mul(a, b):
    a_num, a_exp = fp32_parts(a)
    b_num, b_exp = fp32_parts(b)
    return round_fp32(a_num * b_num, a_exp + b_exp)


# running max and exponential

def ceiling(x):
    """Return (c, g) for FP32 bits x: c = ceil(x), g = c * 2^16 - ceil(x * 2^16)."""
    numerator, exponent = fp32_parts(x)
    shift = exponent + 16
    if shift >= 0:
        rounded = numerator << shift
    else:
        rounded = -((-numerator) >> -shift)
    top = -((-rounded) >> 16)
    return top, (top << 16) - rounded


def exp2_fraction(g):
    index = g >> 10
    step = g & 1023
    upper = EXP_TABLE[index]
    return upper - (((upper - EXP_TABLE[index + 1]) * step) >> 10)


def probability(g, n):
    return exp2_fraction(g) >> n


def bias_bits(distance, shift):
    assert 0 <= distance < 1 << 24
    return rne32(-distance, -shift)


# bound test, in units of 2^-25

def group_norm(rows):
    return max(int(np.abs(decode(row)).sum()) for row in rows)


def bound_terms(norm, kexp, kexp_diag, distance, shift):
    best = (norm << (kexp + 16)) - (max(distance - 127, 0) << (25 - shift))
    worst = -(norm << (kexp_diag + 16))
    return best, worst


def skip_reason(norm, kexp, kexp_diag, distance, shift, margin, rows):
    """'masked', 'bound' or None for a computed block."""
    if distance + rows - 1 < 0:
        return "masked"
    best, worst = bound_terms(norm, kexp, kexp_diag, distance, shift)
    if best < worst - (margin << 17):
        return "bound"
    return None


def bound_limit(norm, kexp, kexp_diag, shift, margin):
    """Largest computed D and whether the bound is met with equality there."""
    slack = (norm << (kexp + 16)) + (norm << (kexp_diag + 16)) + (margin << 17)
    return 127 + (slack >> (25 - shift)), slack % (1 << (25 - shift)) == 0


# one row of one block

@dataclass
class Partial:
    running_max: int = INT32_MIN
    total: int = 0
    accumulators: np.ndarray = field(default_factory=lambda: np.zeros(DIMENSIONS, dtype=np.int64))


def row_partial(q_values, k_values, v_values, start, shift, ties=None):
    """Run keys 0..127 for one row. start is D + r, values are int64 arrays."""
    if ties is None:
        ties = Counter()
    scores = (k_values @ q_values).tolist()
    partial = Partial()
    accumulators = partial.accumulators
    running_max = INT32_MIN
    total = 0
    for key in range(KEYS):
        distance = start - key
        if distance < 0:
            continue

        score, tie = round_fp32(scores[key], -18)
        ties["score"] += tie
        x1, tie = fp32_add(score, bias_bits(distance, shift))
        ties["add"] += tie
        x, tie = fp32_mul(x1, LOG2E)
        ties["multiply"] += tie

        top, g = ceiling(x)
        new_max = max(running_max, top)
        increase = min(new_max - running_max, 63)
        p = probability(g, new_max - top)
        running_max = new_max

        total = (total >> increase) + (p << 17)
        accumulators >>= increase
        accumulators += (p * v_values[key]) >> 1

    assert total < 1 << 40
    assert int(np.abs(accumulators).max()) < 1 << 39
    partial.running_max = running_max
    partial.total = total
    return partial


def partial_fp32(partial, ties=None):
    """Return (sum bits, 128 output bits)."""
    if ties is None:
        ties = Counter()
    total, tie = round_fp32(partial.total, -32)
    ties["sum"] += tie
    outputs = []
    for value in partial.accumulators.tolist():
        bits, tie = round_fp32(value, -23)
        ties["output"] += tie
        outputs.append(bits)
    return total, outputs


# interface formats

def header_beat(tag, block, row, empty, running_max, total):
    return (tag | block << 16 | row << 48 | int(empty) << 52
            | (running_max & 0xFFFFFFFF) << 64 | total << 96)


def output_beats(outputs):
    beats = []
    for beat in range(16):
        word = 0
        for lane in range(8):
            word |= outputs[8 * beat + lane] << (32 * lane)
        beats.append(word)
    return beats


def pack_codes(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= int(code) << (8 * index)
    return word


HEADER_SPARE = ((1 << 256) - 1) ^ 0xFFFF01FF


def q_beats(group):
    rows = len(group.rows)
    assert group.spare & ~HEADER_SPARE == 0
    beats = [(rows - 1) | (group.kexp_diag & 31) << 4 | group.tag << 16 | group.spare]
    for row in group.rows:
        for word in range(4):
            beats.append(pack_codes(row[32 * word:32 * word + 32]))
    return beats


def descriptor_word(descriptor):
    assert 0 <= descriptor.spare < 4
    return (descriptor.block | (descriptor.distance & 0xFFFFFF) << 32
            | (descriptor.kexp & 31) << 56 | int(descriptor.last) << 61 | descriptor.spare << 62)


def kv_beats(k_codes, v_codes):
    beats = []
    for codes in (k_codes, v_codes):
        for key in range(KEYS):
            beats.append(pack_codes(codes[key][:64]))
            beats.append(pack_codes(codes[key][64:]))
    return beats


# tile

@dataclass
class Group:
    tag: int
    kexp_diag: int
    rows: list
    shift: int
    margin: int
    spare: int = 0


@dataclass
class Descriptor:
    block: int
    distance: int
    kexp: int
    last: bool = False
    spare: int = 0


@dataclass
class TileResult:
    beats: list = field(default_factory=list)
    nan: bool = False
    computed: int = 0
    skipped: int = 0
    masked: int = 0
    pairs: int = 0
    reasons: list = field(default_factory=list)
    ties: Counter = field(default_factory=Counter)


def split_groups(groups, descriptors):
    """Descriptors of each group, in order, ended by the last flag."""
    lists = [[]]
    for descriptor in descriptors:
        lists[-1].append(descriptor)
        if descriptor.last:
            lists.append([])
    if lists[-1] or len(lists) - 1 != len(groups):
        raise ValueError("descriptors do not match the groups")
    return lists[:-1]


def run_tile(groups, descriptors, blocks):
    """Expected part_ beats as (last, data) and STATUS.nan at the end.

    blocks maps a block id to its (K codes, V codes), each indexed [key][dimension].
    """
    result = TileResult()
    decoded = {}
    for group, members in zip(groups, split_groups(groups, descriptors)):
        rows = len(group.rows)
        assert 1 <= rows <= 16 and 0 <= group.shift <= 15 and 0 <= group.margin < 1 << 32
        result.nan |= any(has_nan(row) for row in group.rows)
        q_values = [decode(row) for row in group.rows]
        norm = group_norm(group.rows)

        for descriptor in members:
            reason = skip_reason(norm, descriptor.kexp, group.kexp_diag,
                                 descriptor.distance, group.shift, group.margin, rows)
            result.reasons.append(reason)
            if reason:
                result.skipped += 1
                result.masked += reason == "masked"
                for row in range(rows):
                    result.beats.append((1, header_beat(group.tag, descriptor.block, row, True, INT32_MIN, 0)))
                continue

            k_codes, v_codes = blocks[descriptor.block]
            if descriptor.block not in decoded:
                result.nan |= has_nan(k_codes) or has_nan(v_codes)
                decoded[descriptor.block] = (decode(k_codes), decode(v_codes))
            k_values, v_values = decoded[descriptor.block]
            result.computed += 1
            result.pairs += rows * KEYS

            for row in range(rows):
                partial = row_partial(q_values[row], k_values, v_values,
                                      descriptor.distance + row, group.shift, result.ties)
                total, outputs = partial_fp32(partial, result.ties)
                result.beats.append((0, header_beat(group.tag, descriptor.block, row, False,
                                                    partial.running_max, total)))
                beats = output_beats(outputs)
                result.beats.extend((int(index == 15), beat) for index, beat in enumerate(beats))
    return result
