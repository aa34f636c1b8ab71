#!/usr/bin/env python3
import bisect
import random
import shutil
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import attn_model as model
from attn_model import Descriptor, Group

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LARGEST_D = (1 << 23) - 1
SMALLEST_D = -(1 << 23)
LARGEST_VALUE = model.e4m3_value(0x7E)
COMPUTED_KINDS = ("diag", "far", "edge")

POSITIVE_CODES = {}
for code in range(0x7F):
    POSITIVE_CODES.setdefault(model.e4m3_value(code), code)
POSITIVE_VALUES = sorted(POSITIVE_CODES)


# data

def value_limit(kexp):
    """Largest magnitude in units of 2^-9 that the bound 2^kexp allows."""
    if kexp + 9 < 0:
        return 0
    return min(1 << (kexp + 9), LARGEST_VALUE)


def quantize(real, limit=LARGEST_VALUE):
    """Nearest E4M3 code of magnitude at most limit. Small negatives give 0x80."""
    units = min(abs(real) * 512, limit)
    index = bisect.bisect_left(POSITIVE_VALUES, units)
    candidates = [v for v in POSITIVE_VALUES[max(index - 1, 0):index + 1] if v <= limit]
    value = min(candidates, key=lambda v: (abs(v - units), v))
    code = POSITIVE_CODES[value]
    return code | 0x80 if real < 0 else code


def gaussian_codes(rng, count, sigma, limit=LARGEST_VALUE):
    return [quantize(rng.gauss(0.0, sigma), limit) for _ in range(count)]


def gaussian_matrix(rng, sigma, limit=LARGEST_VALUE):
    return np.array([gaussian_codes(rng, 128, sigma, limit) for _ in range(128)], dtype=np.uint8)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.groups = []
        self.descriptors = []
        self.kinds = []
        self.blocks = {}
        self.block_bounds = {}
        self.used = set()

    def new_number(self, bits):
        while True:
            number = self.rng.getrandbits(bits)
            if number not in self.used and number:
                self.used.add(number)
                return number

    def add_block(self, k_codes, v_codes):
        block = self.new_number(32)
        self.blocks[block] = (np.asarray(k_codes, dtype=np.uint8), np.asarray(v_codes, dtype=np.uint8))
        self.block_bounds[block] = model.key_exponent(k_codes)
        return block

    def computed_block(self, kexp, reuse=0.0, k_sigma=1.0, v_sigma=1.0):
        fitting = [block for block, bound in self.block_bounds.items() if bound <= kexp]
        if fitting and self.rng.random() < reuse:
            return self.rng.choice(fitting)
        k_codes = gaussian_matrix(self.rng, k_sigma, value_limit(kexp))
        v_codes = gaussian_matrix(self.rng, v_sigma)
        return self.add_block(k_codes, v_codes)

    def add_group(self, group, descriptors, kinds):
        descriptors[-1].last = True
        self.groups.append(group)
        self.descriptors.extend(descriptors)
        self.kinds.extend(kinds)

    def poison(self, half, count):
        """Write NaN codes into K or V of the first computed block."""
        kinds = dict(zip((d.block for d in self.descriptors), self.kinds))
        block = next(b for b, kind in kinds.items() if kind in COMPUTED_KINDS)
        codes = self.blocks[block][half]
        for _ in range(count):
            codes[self.rng.randrange(128), self.rng.randrange(128)] = self.rng.choice([0x7F, 0xFF])

    def fill_spare_bits(self):
        """Random values in the ignored bits of every header and descriptor."""
        for group in self.groups:
            group.spare = self.rng.getrandbits(256) & model.HEADER_SPARE | 0x7FFF << 32
        for descriptor in self.descriptors:
            descriptor.spare = self.rng.randrange(4)

    def rows(self, count, sigma):
        return [gaussian_codes(self.rng, 128, sigma) for _ in range(count)]

    # bound test planning

    def edge_setting(self, norm, kexp_diag, shift, margin):
        """A kexp and a margin at which some D meets the bound with equality."""
        candidates = list(range(0, 10))
        self.rng.shuffle(candidates)
        for kexp in candidates + list(range(-1, -7, -1)):
            for trial in range(margin, min(margin + 512, 1 << 32)):
                limit, exact = model.bound_limit(norm, kexp, kexp_diag, shift, trial)
                if exact and limit < LARGEST_D:
                    return kexp, trial
        return None

    def bound_skip(self, norm, kexp_diag, shift, margin):
        candidates = list(range(-16, 10))
        self.rng.shuffle(candidates)
        for kexp in candidates:
            limit, _ = model.bound_limit(norm, kexp, kexp_diag, shift, margin)
            if limit < LARGEST_D:
                distance = self.rng.choice([limit + 1, limit + 1 + self.rng.randrange(4096),
                                            self.rng.randint(limit + 1, LARGEST_D)])
                return kexp, min(distance, LARGEST_D)
        return None

    def group(self, rows, shift, margin, kexp_diag, kinds, reuse=0.0, k_sigma=1.0, v_sigma=1.0,
              diagonal=None):
        rng = self.rng
        count = len(rows)
        norm = model.group_norm(rows)
        edge = None
        if "edge" in kinds or "over" in kinds:
            edge = self.edge_setting(norm, kexp_diag, shift, margin)
            if edge:
                margin = edge[1]

        descriptors = []
        planned = []
        for kind in kinds:
            if kind in ("edge", "over") and edge is None:
                kind = "diag" if kind == "edge" else "skip"
            skip = None
            if kind == "skip":
                skip = self.bound_skip(norm, kexp_diag, shift, margin)
                if skip is None:
                    kind = "masked"

            if kind == "diag":
                kexp = rng.randint(0, 9)
                if diagonal is not None:
                    distance = diagonal
                else:
                    distance = rng.choice([rng.randint(-(count - 1), 0), rng.randint(0, 16),
                                           rng.randint(0, 127)])
            elif kind == "far":
                kexp = rng.randint(0, 9)
                limit, _ = model.bound_limit(norm, kexp, kexp_diag, shift, margin)
                limit = min(limit, LARGEST_D)
                distance = rng.choice([limit, rng.randint(128, limit)]) if limit >= 128 else 127
            elif kind == "edge":
                kexp = edge[0]
                distance = model.bound_limit(norm, kexp, kexp_diag, shift, margin)[0]
            elif kind == "over":
                kexp = edge[0]
                distance = model.bound_limit(norm, kexp, kexp_diag, shift, margin)[0] + 1
            elif kind == "skip":
                kexp, distance = skip
            elif kind == "masked":
                kexp = rng.randint(-16, 15)
                distance = rng.choice([-count, rng.randint(SMALLEST_D, -count)])
            else:
                raise ValueError(kind)

            if kind in COMPUTED_KINDS:
                block = self.computed_block(kexp, reuse, k_sigma, v_sigma)
            else:
                block = self.new_number(32)
            descriptors.append(Descriptor(block, distance, kexp))
            planned.append(kind)

        group = Group(tag=self.new_number(16), kexp_diag=kexp_diag, rows=rows, shift=shift, margin=margin)
        self.add_group(group, descriptors, planned)
        return group, descriptors

    # output

    def run(self):
        result = model.run_tile(self.groups, self.descriptors, self.blocks)
        expected = {"diag": None, "far": None, "edge": None, "over": "bound", "skip": "bound",
                    "masked": "masked"}
        assert result.reasons == [expected[kind] for kind in self.kinds], self.name
        position = 0
        for group, members in zip(self.groups, model.split_groups(self.groups, self.descriptors)):
            norm = model.group_norm(group.rows)
            for descriptor in members:
                if self.kinds[position] == "edge":
                    best, worst = model.bound_terms(norm, descriptor.kexp, group.kexp_diag,
                                                    descriptor.distance, group.shift)
                    assert best == worst - (group.margin << 17)
                position += 1
        self.result = result
        return result

    def write(self):
        result = self.result
        fetched = []
        for descriptor, reason in zip(self.descriptors, result.reasons):
            if reason is None and descriptor.block not in fetched:
                fetched.append(descriptor.block)
        folder = CASES / self.name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

        q_lines = [beat for group in self.groups for beat in model.q_beats(group)]
        config = [len(self.groups), len(q_lines), len(self.descriptors), len(fetched), len(result.beats),
                  result.pairs, int(result.nan), result.computed, result.skipped, 0]
        write_hex(folder / "config.hex", config, 8)
        write_hex(folder / "groups.hex", [v for g in self.groups for v in (g.shift, g.margin)], 8)
        write_hex(folder / "q.hex", q_lines, 64)
        write_hex(folder / "desc.hex", [model.descriptor_word(d) for d in self.descriptors], 16)
        write_hex(folder / "blocks.hex", fetched, 8)
        write_hex(folder / "kv.hex", [beat for block in fetched for beat in model.kv_beats(*self.blocks[block])], 128)
        write_hex(folder / "part.hex", [last << 256 | data for last, data in result.beats], 65)
        return fetched


def write_hex(path, values, digits):
    lines = []
    for value in values:
        assert 0 <= value < 1 << (4 * digits), path
        lines.append(f"{value:0{digits}x}\n")
    path.write_text("".join(lines))


# formats

def codes_pairs(rng):
    """128 keys of 128 codes in which every pair of keys holds all 256 codes."""
    keys = []
    for _ in range(64):
        codes = list(range(256))
        rng.shuffle(codes)
        keys.append(codes[:128])
        keys.append(codes[128:])
    return np.array(keys, dtype=np.uint8)


NEAR_NAN = [0x7F ^ 1 << bit for bit in range(7)]


def near_nan(rng, index):
    """A code one bit away from NaN in bits 6:0, chosen by index, with a random sign."""
    return NEAR_NAN[index % 7] | rng.choice([0x00, 0x80])


SUBNORMALS = [0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x81, 0x82, 0x83, 0x84, 0x85, 0x86, 0x87]


def build_formats():
    case = Case("formats", 101)
    rng = case.rng
    subnormal_row = [SUBNORMALS[i % len(SUBNORMALS)] for i in range(128)]

    all_codes = case.add_block(codes_pairs(rng), codes_pairs(rng))

    k_codes = gaussian_matrix(rng, 1.0)
    v_codes = gaussian_matrix(rng, 1.0)
    k_codes[0, :] = 0x7E
    k_codes[1, :] = 0xFE
    k_codes[2, :] = 0x00
    k_codes[3, :] = 0x80
    k_codes[4, :] = subnormal_row
    k_codes[5, :] = [0x08, 0x88] * 64
    v_codes[0, :] = 0x7E
    v_codes[1, :] = 0xFE
    v_codes[2, :] = subnormal_row
    v_codes[3, :] = [0x7E, 0xFE] * 64
    extremes = case.add_block(k_codes, v_codes)

    k_codes = gaussian_matrix(rng, 0.05)
    v_codes = np.full((128, 128), 0x7E, dtype=np.uint8)
    v_codes[::7, :] = 0xFE
    largest_v = case.add_block(k_codes, v_codes)

    # score ties: 64 * 2^34 plus a last product of 2^16, 3 * 2^16 or 2^17 units of 2^-18
    k_codes = gaussian_matrix(rng, 1.0)
    for key, (top, low) in enumerate([(0x78, 0x30), (0x78, 0x3C), (0x78, 0x38), (0xF8, 0xB0)]):
        k_codes[key, :64] = top
        k_codes[key, 64] = low
        k_codes[key, 65:] = 0
    ties = case.add_block(k_codes, gaussian_matrix(rng, 2.0))

    order = list(range(256))
    rng.shuffle(order)
    rows = [order[:128], order[128:]]
    case.add_group(Group(case.new_number(16), 9, rows, 0, 0),
                   [Descriptor(all_codes, 3, 9), Descriptor(extremes, 130, 9), Descriptor(all_codes, -1, 9)],
                   ["diag", "far", "diag"])

    rows = [[0x7E] * 128, [0xFE] * 128, [0x00, 0x80] * 64, subnormal_row]
    case.add_group(Group(case.new_number(16), 9, rows, 15, 0),
                   [Descriptor(extremes, LARGEST_D, 9), Descriptor(largest_v, 127, 9),
                    Descriptor(all_codes, -2, 9), Descriptor(case.new_number(32), SMALLEST_D, 9)],
                   ["far", "far", "diag", "masked"])

    tie_row = [0x78] * 64 + [0x30] + [0x00] * 63
    rows = [tie_row, gaussian_codes(rng, 128, 0.3)]
    case.add_group(Group(case.new_number(16), 9, rows, 2, 0), [Descriptor(ties, 3, 9)], ["diag"])

    rows = [gaussian_codes(rng, 128, 30.0)]
    case.add_group(Group(case.new_number(16), 9, rows, 0, (1 << 32) - 1),
                   [Descriptor(all_codes, LARGEST_D, 9)], ["far"])

    carry_row, carry_block, carry_descriptor = carry_ties(case)
    lane_codes(case)

    result = case.run()
    q_codes = {int(c) for g in case.groups for row in g.rows for c in row}
    k_codes = {int(c) for b in case.blocks.values() for c in b[0].ravel()}
    v_codes = {int(c) for b in case.blocks.values() for c in b[1].ravel()}
    assert len(q_codes) == len(k_codes) == len(v_codes) == 256
    assert result.nan
    assert result.ties["score"] >= 2 and result.ties["add"] >= 1, result.ties
    assert result.ties["sum"] + result.ties["output"] >= 1, result.ties

    # rounding those ties up must change the partial
    k_values, v_values = (model.decode(codes) for codes in case.blocks[carry_block])
    q_values = model.decode(carry_row)
    exact = model.row_partial(q_values, k_values, v_values, carry_descriptor.distance, 0)
    plain_add = model.fp32_add
    model.fp32_add = add_carry_ties_up
    try:
        changed = model.row_partial(q_values, k_values, v_values, carry_descriptor.distance, 0)
    finally:
        model.fp32_add = plain_add
    assert model.partial_fp32(exact) != model.partial_fp32(changed)
    return case


def lane_codes(case):
    """A group in which every lane multiplies every K code, and every V code, in keys that count.

    Row r holds +-2^-9 in lane r at ranks 0 and 2 and in lane r + 16 at ranks
    1 and 3, and over the 128 keys these K dimensions hold each code once in
    each lane. A score is then four products of at most 0.875, so p never
    underflows and each product moves the row's partial. The V dimensions of
    each lane hold each code twice. The other query values are zeros and NaN
    codes of either sign.
    """
    rng = case.rng
    k_codes = np.zeros((128, 128), dtype=np.uint8)
    v_codes = np.zeros((128, 128), dtype=np.uint8)
    rows = [[rng.choice([0x00, 0x80, 0x7F, 0xFF]) for _ in range(128)] for _ in range(16)]
    for lane in range(32):
        used = (0, 2) if lane < 16 else (1, 3)
        unused = (1, 3) if lane < 16 else (0, 2)
        for ranks in (used, unused):
            codes = list(range(256))
            rng.shuffle(codes)
            for index, code in enumerate(codes):
                k_codes[index // 2, 32 * ranks[index % 2] + lane] = code
        codes = list(range(256)) * 2
        rng.shuffle(codes)
        for index, code in enumerate(codes):
            v_codes[index // 4, 32 * (index % 4) + lane] = code
        for rank in used:
            rows[lane % 16][32 * rank + lane] = rng.choice([0x01, 0x81])

    for lane in range(32):
        dimensions = range(lane, 128, 32)
        counted = [d for d in dimensions if any(model.decode(row[d]) for row in rows)]
        assert len(counted) == 2 and {int(c) for d in counted for c in k_codes[:, d]} == set(range(256))
        assert {int(c) for d in dimensions for c in v_codes[:, d]} == set(range(256))

    block = case.add_block(k_codes, v_codes)
    descriptor = Descriptor(block, 127, model.key_exponent(k_codes))
    case.add_group(Group(case.new_number(16), 9, rows, 15, 0), [descriptor], ["diag"])


def carry_ties(case):
    """A row whose bias adds all end in a tie after a carry into the next binade.

    Every key scores -(7 * 2^15 * 51200 + 2^10) units of 2^-18, a 24-bit
    significand ending in binary 01, and the distances are integers from
    30,000, so each sum is an odd multiple of the guard bit and rounds down
    to an even significand.
    """
    rng = case.rng
    row = [0x7E] * 100 + [0x00] * 27 + [0x18]
    k_codes = np.zeros((128, 128), dtype=np.uint8)
    k_codes[:, :100] = 0xB8
    k_codes[:, 127] = 0x98
    block = case.add_block(k_codes, gaussian_matrix(rng, 1.0))
    descriptor = Descriptor(block, 127 + 30000, model.key_exponent(k_codes))
    case.add_group(Group(case.new_number(16), 0, [row], 0, 0), [descriptor], ["far"])
    return row, block, descriptor


def add_carry_ties_up(a, b):
    """FP32 add that rounds a tie away from zero when the sum carries."""
    a_numerator, a_exponent = model.fp32_parts(a)
    b_numerator, b_exponent = model.fp32_parts(b)
    exponent = min(a_exponent, b_exponent)
    a_aligned = a_numerator << (a_exponent - exponent)
    b_aligned = b_numerator << (b_exponent - exponent)
    total = a_aligned + b_aligned
    bits, tie = model.round_fp32(total, exponent)
    carry = ((a_aligned < 0) == (b_aligned < 0)
             and abs(total).bit_length() > max(abs(a_aligned).bit_length(), abs(b_aligned).bit_length()))
    if tie and carry and abs(total) >> (abs(total).bit_length() - 24) & 1 == 0:
        bits += 1
    return bits, tie


# random traffic

KIND_WEIGHTS = {"diag": 5, "far": 3, "edge": 2, "over": 2, "skip": 5, "masked": 3}


def random_kinds(rng, count):
    return rng.choices(list(KIND_WEIGHTS), weights=list(KIND_WEIGHTS.values()), k=count)


def random_group(case, count, kinds, reuse=0.5):
    rng = case.rng
    shift = rng.randrange(16)
    margin = rng.choice([0, rng.randrange(256), rng.randrange(1 << 16), rng.randrange(1 << 24)])
    kexp_diag = rng.randint(-3, 9)
    q_sigma = rng.choice([0.02, 0.1, 0.3, 1.0])
    k_sigma = rng.choice([0.5, 1.0, 4.0])
    v_sigma = rng.choice([0.25, 1.0, 16.0])
    rows = case.rows(count, q_sigma)
    return case.group(rows, shift, margin, kexp_diag, kinds, reuse, k_sigma, v_sigma)


def build_random(name, seed, row_counts, descriptor_counts, budget, reuse=0.5, computed_each=True,
                 nan_half=None):
    """Random groups with at most budget computed rows, NaN codes in K (0) or V (1) if asked."""
    case = Case(name, seed)
    rng = case.rng
    used = 0
    for count in row_counts:
        kinds = random_kinds(rng, rng.choice(descriptor_counts))
        if computed_each and not any(kind in COMPUTED_KINDS for kind in kinds):
            kinds[rng.randrange(len(kinds))] = "diag"
        computed = sum(kind in COMPUTED_KINDS for kind in kinds)
        while used + computed * count > budget and computed > int(computed_each):
            index = max(i for i, kind in enumerate(kinds) if kind in COMPUTED_KINDS)
            kinds[index] = rng.choice(["skip", "masked", "over"])
            computed -= 1
        used += computed * count
        random_group(case, count, kinds, reuse)
    if nan_half is not None:
        case.poison(nan_half, 3)
    case.fill_spare_bits()
    case.run()
    assert case.result.nan == (nan_half is not None)
    return case


# directed scheduling cases

def build_shift_change():
    case = Case("shift_change", 606)
    rng = case.rng
    settings = [(0, 0), (15, 3), (4, 0)]
    plans = []
    for index, (shift, margin) in enumerate(settings):
        if index:
            margin = max(margin, needed_margin(plans[-1], shift))
        rows = case.rows(16, 0.1)
        group, descriptors = case.group(rows, shift, margin, 2, ["diag", "over", "skip"], 0.0, 1.0, 1.0,
                                        diagonal=112 + rng.randint(1, 3))
        assert case.kinds[-3:] == ["diag", "over", "skip"]
        plans.append((group, descriptors))
    case.run()

    # a wrong shift or margin on the earlier group must change its partials
    for (group, descriptors), (following, _) in zip(plans, plans[1:]):
        diagonal = descriptors[0]
        k_codes, v_codes = case.blocks[diagonal.block]
        last_row = model.decode(group.rows[15])
        start = diagonal.distance + 15
        own = model.row_partial(last_row, model.decode(k_codes), model.decode(v_codes), start, group.shift)
        other = model.row_partial(last_row, model.decode(k_codes), model.decode(v_codes), start, following.shift)
        assert model.partial_fp32(own) != model.partial_fp32(other)
        assert 0 < start - 127 <= 3
        norm = model.group_norm(group.rows)
        over = descriptors[1]
        assert model.skip_reason(norm, over.kexp, group.kexp_diag, over.distance, following.shift,
                                 following.margin, 16) is None
    return case


def needed_margin(plan, shift):
    """Margin under which the earlier group's first skipped block would be computed."""
    group, descriptors = plan
    over = descriptors[1]
    norm = model.group_norm(group.rows)
    slack = (norm << (over.kexp + 16)) + (norm << (group.kexp_diag + 16))
    needed = (max(over.distance - 127, 0) << (25 - shift)) - slack
    return max(0, -(-needed >> 17))


def build_all_skipped():
    case = Case("all_skipped", 707)
    case.group(case.rows(2, 0.1), 3, 0, 2, ["diag", "skip"])
    rows = case.rows(3, 0.1)
    rows[1][17] = 0xFF
    case.group(rows, 6, 40, 1, ["skip", "masked", "over", "skip", "masked"])
    case.group(case.rows(2, 0.3), 0, 1000, 4, ["skip", "diag", "masked", "far"])
    case.run()
    assert all(reason for reason in case.result.reasons[2:7]) and case.result.nan
    return case


def build_fill_gaps():
    case = Case("fill_gaps", 808)
    kinds = ["diag", "far", "skip", "diag", "far", "diag"]
    group, descriptors = case.group(case.rows(2, 0.3), 8, 2000, 3, kinds, 0.0, 2.0, 4.0)
    case.group(case.rows(1, 0.3), 1, 0, 3, ["diag", "diag"], 0.0, 2.0, 4.0)
    rows = case.rows(2, 0.3) + case.rows(1, 1.0)
    last_group, last_descriptors = case.group(rows, 5, 0, 3, ["edge", "diag"], 0.0, 2.0, 4.0)
    case.run()

    # the edge block turns on the norm of the last row alone
    assert case.kinds[-2:] == ["edge", "diag"]
    norms = [int(np.abs(model.decode(row)).sum()) for row in rows]
    assert norms[-1] > max(norms[:-1])
    edge = last_descriptors[0]
    assert model.skip_reason(max(norms[:-1]), edge.kexp, last_group.kexp_diag, edge.distance,
                             last_group.shift, last_group.margin, len(rows)) == "bound"

    # a block started before its last fill beat must show the stale beat in
    # row 0, whose key 127 is read about 531 cycles after the start
    owners = [g for g, members in zip(case.groups, model.split_groups(case.groups, case.descriptors))
              for _ in members]
    computed = [(owner, d) for owner, d, reason in zip(owners, case.descriptors, case.result.reasons)
                if reason is None]
    changed = False
    for index in range(2, len(computed)):
        owner, current = computed[index]
        k_codes, v_codes = case.blocks[current.block]
        stale = case.blocks[computed[index - 2][1].block][1]
        mixed = v_codes.copy()
        mixed[127, 64:] = stale[127, 64:]
        values = model.decode(owner.rows[0])
        good = model.row_partial(values, model.decode(k_codes), model.decode(v_codes), current.distance,
                                 owner.shift)
        bad = model.row_partial(values, model.decode(k_codes), model.decode(mixed), current.distance,
                                owner.shift)
        changed |= model.partial_fp32(good) != model.partial_fp32(bad)
    assert changed

    # stale K or V of either earlier buffer must change the partials
    computed = [d for d, kind in zip(descriptors, kinds) if kind in COMPUTED_KINDS]
    rows = [model.decode(row) for row in group.rows]
    for index in range(1, len(computed)):
        current = case.blocks[computed[index].block]
        for back in (1, 2):
            if index - back < 0:
                continue
            stale = case.blocks[computed[index - back].block]
            for mixed in ((stale[0], current[1]), (current[0], stale[1])):
                changed = False
                for row, values in enumerate(rows):
                    start = computed[index].distance + row
                    good = model.row_partial(values, model.decode(current[0]), model.decode(current[1]),
                                             start, group.shift)
                    bad = model.row_partial(values, model.decode(mixed[0]), model.decode(mixed[1]),
                                            start, group.shift)
                    changed |= model.partial_fp32(good) != model.partial_fp32(bad)
                assert changed
    return case


def build_workload():
    case = Case("workload", 909)
    layouts = [["skip", "skip", "far", "skip", "skip", "skip", "over", "diag"],
               ["skip", "skip", "masked", "skip", "skip", "diag"],
               ["over", "skip", "skip", "edge"]]
    for layout in layouts:
        case.group(case.rows(16, 0.1), 8, 0, 2, layout, 0.0, 1.0, 1.0, diagonal=case.rng.randint(0, 112))
    case.run()
    return case


def build_gated_hold():
    case = Case("gated_hold", 1010)
    case.group(case.rows(4, 0.1), 5, 100, 2, ["diag", "skip", "masked", "skip", "far", "skip"])
    case.group(case.rows(4, 0.1), 9, 0, 2, ["skip", "diag"])

    # codes one bit away from NaN at every byte of row beats and fill beats
    rng = case.rng
    rows = [[near_nan(rng, 4 * row + d // 32 + d % 32) for d in range(128)] for row in range(2)]
    _, descriptors = case.group(rows, 3, 0, 2, ["skip", "masked", "over"] * 6 + ["diag"])
    v_codes = case.blocks[descriptors[-1].block][1]
    for key in range(7):
        v_codes[key] = [near_nan(rng, key + d) for d in range(128)]
    case.fill_spare_bits()
    case.run()
    assert not case.result.nan

    # the queue fills behind the second computed block, which runs at the reset
    second = [index for index, reason in enumerate(case.result.reasons) if reason is None][1]
    assert len(case.descriptors) - second > 16
    return case


def build_axil():
    case = Case("axil", 404)
    rng = case.rng
    case.group(case.rows(1, 0.3), 2, 0, 3, ["diag"])

    # NaN codes in every row beat and in the first four fill beats
    rows = case.rows(4, 0.3)
    for row in rows:
        for word in range(4):
            row[32 * word + rng.randrange(32)] = rng.choice([0x7F, 0xFF])
    _, descriptors = case.group(rows, 4, 0, 3, ["diag", "skip"])
    k_codes = case.blocks[descriptors[0].block][0]
    for beat in range(4):
        k_codes[beat // 2, 64 * (beat % 2) + rng.randrange(64)] = rng.choice([0x7F, 0xFF])
    case.run()
    assert case.result.nan and case.result.computed == 2
    return case


SKIP_RUN_LAYOUTS = [(2, "cmbmc"), (2, "cmmmmc"), (2, "c" + "bm" * 7 + "c"), (7, "cmc"), (16, "cmc"),
                    (16, "c" + "mb" * 7 + "c"), (4, "cbm"), (2, "mbc"), (16, "c" + "bm" * 7 + "c")]


def build_skip_runs():
    """Runs of skipped blocks between two computed blocks, one run a group.

    In a layout, c is a computed block at distance 127, which passes the
    bound test whatever the norm, m a fully masked block at distance -R and
    b a block that fails the bound test. The computed blocks take two blocks
    in turn. The two groups before the last hold one run across the group
    boundary. The last group is the run that the testbench sends under
    back-pressure until the partial order queue is full.
    """
    case = Case("skip_runs", 1111)
    rng = case.rng
    blocks = [case.computed_block(rng.randint(0, 9)) for _ in range(2)]
    kinds = {"c": "diag", "m": "masked", "b": "skip"}
    computed = 0
    for count, layout in SKIP_RUN_LAYOUTS:
        rows = case.rows(count, 0.3)
        shift = rng.randrange(16)
        norm = model.group_norm(rows)
        descriptors = []
        for letter in layout:
            if letter == "c":
                block = blocks[computed % 2]
                computed += 1
                descriptors.append(Descriptor(block, 127, case.block_bounds[block]))
            elif letter == "m":
                descriptors.append(Descriptor(case.new_number(32), -count, rng.randint(-16, 15)))
            else:
                kexp, distance = case.bound_skip(norm, -16, shift, 0)
                descriptors.append(Descriptor(case.new_number(32), distance, kexp))
        case.add_group(Group(case.new_number(16), -16, rows, shift, 0), descriptors,
                       [kinds[letter] for letter in layout])
    case.run()
    return case


def build_all():
    cases = [build_formats()]
    cases.append(build_random("random", 202, [1, 16, 5, 9, 3, 12, 2, 7], [2, 3, 4, 5, 6], 48,
                              computed_each=False, nan_half=0))
    cases.append(build_random("stalls", 303, [6, 3, 8, 4], [2, 3, 4], 32, nan_half=1))
    cases.append(build_axil())
    for seed, name in enumerate(["reset_core", "reset_ctl", "reset_both"], 505):
        case = Case(name, seed)
        for _ in range(2):
            kinds = ["diag", case.rng.choice(["far", "edge", "skip", "over", "masked"])]
            if case.rng.random() < 0.5:
                kinds.append(case.rng.choice(["skip", "over", "masked"]))
            case.rng.shuffle(kinds)
            random_group(case, case.rng.randint(2, 4), kinds)
        case.run()
        cases.append(case)
    cases.append(build_shift_change())
    cases.append(build_all_skipped())
    cases.append(build_fill_gaps())
    cases.append(build_workload())
    cases.append(build_gated_hold())
    cases.append(build_skip_runs())
    return cases


README = """Test cases
==========

The case folders here are generated by ``model/make_cases.py`` from the
reference model in ``model/attn_model.py``, with fixed seeds, and must not be
edited by hand. The folders ``checks/`` and ``drc/`` are the exception. They
hold the hand-written damaged inputs on which the project's own checks are
seen to fail (``make check-faults``, ``make check-perf-skips-faults``,
``make check-power-faults`` and ``make drc-full-faults``), and ``drc/`` also
holds the stock rule list of the whole-die design rule run.
Regenerate the generated folders from the repository root with::

   python3 model/make_cases.py

Each folder is one testbench run, selected with ``+test=<folder>``, except
``skip_runs/``, which the ``all_skipped`` run reads after its own case from
release 2.2 on, one case of skipped blocks between two computed blocks at a
time. The files are plain hexadecimal for ``$readmemh``, one value per line.

.. list-table::
   :header-rows: 1

   * - file
     - width
     - content
   * - ``config.hex``
     - 32
     - groups, q beats, descriptors, block table size, part beats, computed
       pairs, expected ``STATUS.nan``, computed blocks, skipped blocks, zero
   * - ``groups.hex``
     - 32
     - ``SHIFT`` and ``MARGIN`` of each group, written before its header
   * - ``q.hex``
     - 256
     - q beats, each group's header followed by its row beats
   * - ``desc.hex``
     - 64
     - descriptors
   * - ``blocks.hex``
     - 32
     - block ids of the fill table, one for each block that is fetched
   * - ``kv.hex``
     - 512
     - 512 fill beats for each block of the table, in table order
   * - ``part.hex``
     - 257
     - expected part beats, ``part_last`` in the first digit

Skipped blocks are never fetched, so their ids are not in the fill table.
"""


def main():
    started = time.monotonic()
    cases = build_all()
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "README.rst").write_text(README)
    print(f"{'case':14} {'groups':>6} {'rows':>5} {'computed':>8} {'bound':>5} {'masked':>6} "
          f"{'beats':>6} {'pairs':>6} {'cycles':>7} {'blocks':>6} {'edge':>4}  ties")
    for case in cases:
        fetched = case.write()
        result = case.result
        rows = sum(len(g.rows) for g in case.groups)
        computed_rows = result.pairs // 128
        ties = ",".join(f"{stage}={count}" for stage, count in sorted(result.ties.items()) if count)
        print(f"{case.name:14} {len(case.groups):6} {rows:5} {result.computed:8} "
              f"{result.skipped - result.masked:5} {result.masked:6} {len(result.beats):6} "
              f"{result.pairs:6} {computed_rows * 512:7} {len(fetched):6} {case.kinds.count('edge'):4}  {ties}")
    print(f"time {time.monotonic() - started:.1f} s")


if __name__ == "__main__":
    main()
