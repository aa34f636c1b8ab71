import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import attn_model as model


def float32_bits(value):
    return int(np.array(value, dtype=np.float32).view(np.uint32))


def random_fp32(rng, low, high):
    """Bits of a random normal FP32 value with an exponent in low..high."""
    exponent = rng.randint(low, high)
    return rng.getrandbits(1) << 31 | (exponent + 127) << 23 | rng.getrandbits(23)


def test_e4m3_every_code():
    for code in range(256):
        sign = -1 if code & 0x80 else 1
        exponent = (code >> 3) & 15
        mantissa = code & 7
        if exponent == 15 and mantissa == 7:
            assert model.e4m3_is_nan(code)
            assert model.e4m3_value(code) == 0
            continue
        if exponent:
            real = Fraction(2) ** (exponent - 7) * (1 + Fraction(mantissa, 8))
        else:
            real = Fraction(2) ** -6 * Fraction(mantissa, 8)
        assert not model.e4m3_is_nan(code)
        assert model.e4m3_value(code) == sign * real * 512
    assert model.e4m3_value(0x7E) == 448 * 512
    assert model.e4m3_value(0x80) == 0
    assert model.decode(list(range(256))).tolist() == [model.e4m3_value(c) for c in range(256)]


def test_rne32_integers_against_numpy():
    rng = random.Random(1)
    cases = []
    for _ in range(20000):
        length = rng.randint(1, 44)
        value = rng.getrandbits(length) | 1 << (length - 1)
        cases.append(-value if rng.getrandbits(1) else value)
    for kept in (1 << 23, (1 << 23) + 1, (1 << 24) - 1):
        for drop in (1, 5, 20):
            cases.append(kept << drop | 1 << (drop - 1))
            cases.append(-(kept << drop | 1 << (drop - 1)))
    ties = 0
    for value in cases:
        for exponent in (-18, -23, -32, 0):
            expected = float32_bits(np.float64(value) * 2.0 ** exponent)
            bits, tie = model.round_fp32(value, exponent)
            assert bits == expected, (value, exponent)
            ties += tie
    assert ties >= 18 * 4
    assert model.rne32(0, -18) == 0


def test_fp32_add_and_multiply_against_numpy():
    rng = random.Random(2)
    log2e = np.uint32(model.LOG2E).view(np.float32)
    assert float(log2e) == 1.44269502162933349609375
    ties = 0
    for _ in range(20000):
        a = random_fp32(rng, -20, 26)
        if rng.random() < 0.5:
            b = random_fp32(rng, -20, 26)
        else:
            b = model.bias_bits(rng.randrange(1 << 24), rng.randrange(16))
        if rng.random() < 0.05:
            b = a ^ 0x80000000
        fa = np.uint32(a).view(np.float32)
        fb = np.uint32(b).view(np.float32)
        bits, tie = model.fp32_add(a, b)
        assert bits == float32_bits(fa + fb), (hex(a), hex(b))
        ties += tie
        bits, _ = model.fp32_mul(a, model.LOG2E)
        assert bits == float32_bits(fa * log2e), hex(a)
        bits, _ = model.fp32_mul(a, b)
        if b & 0x7FFFFFFF:
            assert bits == float32_bits(fa * fb), (hex(a), hex(b))
    assert ties > 0


def test_exp_table_against_formula():
    for index, entry in enumerate(model.EXP_TABLE):
        exact = 2.0 ** (15 - index / 64)
        assert abs(exact - math.floor(exact) - 0.5) > 1e-6
        assert entry == round(exact)
    previous = 1 << 15
    worst = 0.0
    for g in range(1 << 16):
        value = model.exp2_fraction(g)
        assert value <= previous
        previous = value
        worst = max(worst, abs(value - 2.0 ** (15 - g / 65536)))
    assert worst < 2.0
    assert model.probability(0, 0) == 32768
    assert model.probability(0, 15) == 1
    assert model.probability(0, 16) == 0


def test_ceiling_hand_values():
    cases = {1.5: (2, 32768), -1.5: (-1, 32768), 3.0: (3, 0), 2.0 ** -20: (1, 65535),
             -(2.0 ** -20): (0, 0), 0.0: (0, 0)}
    for value, expected in cases.items():
        assert model.ceiling(float32_bits(value)) == expected, value


def test_bound_hand_cases():
    # norm 1000, kexp 2, kexp_diag 3, shift 4: U = 1000 * 2^18 - (D - 127) * 2^21
    assert model.bound_terms(1000, 2, 3, 502, 4) == (262144000 - 375 * 2 ** 21, -524288000)
    assert model.bound_limit(1000, 2, 3, 4, 0) == (502, True)
    assert model.skip_reason(1000, 2, 3, 502, 4, 0, 4) is None
    assert model.skip_reason(1000, 2, 3, 503, 4, 0, 4) == "bound"
    assert model.skip_reason(1000, 2, 3, 503, 4, 15, 4) == "bound"
    assert model.skip_reason(1000, 2, 3, 503, 4, 16, 4) is None
    assert model.skip_reason(1000, 2, 3, -4, 4, 0, 4) == "masked"
    assert model.skip_reason(1000, 2, 3, -3, 4, 0, 4) is None
    assert model.skip_reason(0, -16, -16, 127, 0, 0, 1) is None
    assert model.skip_reason(0, -16, -16, 128, 0, 0, 1) == "bound"


def test_row_hand_values():
    zero = np.zeros(128, dtype=np.int64)
    keys = np.zeros((128, 128), dtype=np.int64)
    values = np.zeros((128, 128), dtype=np.int64)
    values[0, :] = 512
    values[1, :] = 1024
    values[1, 5] = -1024

    partial = model.row_partial(zero, keys, values, 0, 0)
    total, outputs = model.partial_fp32(partial)
    assert partial.running_max == 0
    assert total == float32_bits(1.0)
    assert outputs[0] == float32_bits(1.0)

    # key 0 at distance 1: x = -log2(e), p = 24110; key 1 at distance 0 raises the max by 1
    partial = model.row_partial(zero, keys, values, 1, 0)
    total, outputs = model.partial_fp32(partial)
    assert partial.running_max == 0
    assert partial.total == (1 << 32) + 24110 * (1 << 16)
    assert total == float32_bits(1 + 24110 / 65536)
    assert outputs[0] == float32_bits(2 + 24110 / 65536)
    assert outputs[5] == float32_bits(-2 + 24110 / 65536)

    # key 0 at distance 2 gives p = 17739, keys 1 and 2 score -448 and add nothing
    query = zero.copy()
    query[0] = 512
    keys = np.zeros((128, 128), dtype=np.int64)
    keys[1:3, 0] = -229376
    values = np.zeros((128, 128), dtype=np.int64)
    values[0, 7] = -1
    values[0, 8] = 3
    partial = model.row_partial(query, keys, values, 2, 0)
    total, outputs = model.partial_fp32(partial)
    assert partial.running_max == -2
    assert total == float32_bits(17739 / 32768)
    assert partial.accumulators[7] == -8870 and partial.accumulators[8] == 26608
    assert outputs[7] == float32_bits(-8870 / 2 ** 23)

    partial = model.row_partial(zero, keys, values, -1, 0)
    assert partial.running_max == model.INT32_MIN
    assert model.partial_fp32(partial) == (0, [0] * 128)


def test_interface_packing():
    k_codes = [[(key + dim) & 0xFF for dim in range(128)] for key in range(128)]
    v_codes = [[(key * 3 + dim) & 0xFF for dim in range(128)] for key in range(128)]
    beats = model.kv_beats(k_codes, v_codes)
    assert len(beats) == 512
    assert (beats[2 * 5] >> (8 * 3)) & 0xFF == k_codes[5][3]
    assert (beats[2 * 5 + 1] >> (8 * 3)) & 0xFF == k_codes[5][67]
    assert (beats[256 + 2 * 7 + 1] >> (8 * 63)) & 0xFF == v_codes[7][127]

    group = model.Group(tag=0xBEEF, kexp_diag=-3, rows=[k_codes[0], k_codes[1]], shift=0, margin=0)
    beats = model.q_beats(group)
    assert beats[0] == 1 | 0b11101 << 4 | 0xBEEF << 16
    assert (beats[1 + 4 + 2] >> (8 * 4)) & 0xFF == k_codes[1][68]

    word = model.descriptor_word(model.Descriptor(block=0x12345678, distance=-2, kexp=-1, last=True))
    assert word == 0x12345678 | 0xFFFFFE << 32 | 0x1F << 56 | 1 << 61

    header = model.header_beat(0xBEEF, 0x12345678, 15, True, model.INT32_MIN, 0)
    assert header == 0xBEEF | 0x12345678 << 16 | 15 << 48 | 1 << 52 | 0x80000000 << 64


def test_tile_order_and_flags():
    rng = np.random.default_rng(3)
    k_codes = rng.integers(0, 0x7F, (128, 128))
    v_codes = rng.integers(0, 0x7F, (128, 128))
    rows = [list(rng.integers(0, 0x30, 128)) for _ in range(2)]
    group = model.Group(tag=7, kexp_diag=9, rows=rows, shift=3, margin=0)
    descriptors = [model.Descriptor(1, -2, 9), model.Descriptor(1, 5, 9), model.Descriptor(1, 1, 9, True)]
    result = model.run_tile([group], descriptors, {1: (k_codes, v_codes)})
    assert result.reasons == ["masked", None, None]
    assert len(result.beats) == 2 + 2 * 17 + 2 * 17
    assert [last for last, _ in result.beats[:3]] == [1, 1, 0]
    assert all(data >> 52 & 1 for _, data in result.beats[:2])
    assert result.beats[18][0] == 1 and result.beats[19][1] >> 48 & 15 == 1
    assert not result.nan
    k_codes[9, 9] = 0xFF
    assert model.run_tile([group], descriptors, {1: (k_codes, v_codes)}).nan


if __name__ == "__main__":
    failed = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass {name}")
            except Exception as error:
                failed += 1
                print(f"FAIL {name} {type(error).__name__} {error}")
    sys.exit(1 if failed else 0)
