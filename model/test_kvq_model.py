import math
import random
import subprocess
from fractions import Fraction

import numpy as np
import pytest

import gen_vectors
import kvq_model as model

PACKAGE = gen_vectors.ROOT / "rtl" / "kvq_pkg.sv"


@pytest.fixture(autouse=True)
def raise_on_fp_exceptions():
    with np.errstate(all="raise"):
        yield


# independent formulation
# Values are exact rationals throughout. Rounding compares the two grid
# neighbours of a value instead of shifting bits, and the BF16 encoding comes
# from a table of every pattern.

TWO = Fraction(2)
FP32_LARGEST = (2 - TWO**-23) * TWO**127
BF16_LARGEST = (2 - TWO**-7) * TWO**127
FLAT_LIMIT = TWO**-122


def nearest(value, significand_bits):
    if value == 0:
        return Fraction(0)
    exponent = max(-126, math.floor(math.log2(value)))
    while exponent > -126 and TWO**exponent > value:
        exponent -= 1
    while TWO**(exponent + 1) <= value:
        exponent += 1
    spacing = TWO**(exponent - significand_bits + 1)
    count = math.floor(value / spacing)
    below = count * spacing
    above = below + spacing
    if value - below < above - value:
        return below
    if value - below > above - value:
        return above
    return below if count % 2 == 0 else above


def bf16_meaning(bits):
    sign = -1 if bits & 0x8000 else 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0xFF:
        return None if fraction else sign * math.inf
    if exponent == 0:
        return sign * fraction * TWO**-133
    return sign * (128 + fraction) * TWO**(exponent - 134)


def oracle_input(bits):
    """Cleaned value and special flag of one BF16 word."""
    meaning = bf16_meaning(bits)
    if meaning is None:
        return Fraction(0), True
    if meaning == math.inf:
        return BF16_LARGEST, True
    if meaning == -math.inf:
        return -BF16_LARGEST, True
    if meaning != 0 and abs(meaning) < TWO**-126:
        return Fraction(0), True
    return Fraction(meaning), False


BF16_ENCODING = {}
for _bits in range(0x10000):
    _meaning = bf16_meaning(_bits)
    if _meaning is not None and abs(_meaning) != math.inf and _bits != 0x8000:
        BF16_ENCODING[Fraction(_meaning)] = _bits


def oracle_range(low, high):
    d = nearest(high - low, 24)
    if d > FP32_LARGEST:
        d = FP32_LARGEST
    if d < FLAT_LIMIT:
        return d, True, Fraction(0), Fraction(0)
    r = nearest(15 / d, 8)
    scale = nearest(d / 15, 8)
    assert TWO**-126 <= r <= BF16_LARGEST and TWO**-126 <= scale <= BF16_LARGEST
    return d, False, r, scale


def oracle_code(x, zp, r):
    if r == 0:
        return 0
    y = nearest(x - zp, 24)
    if y > FP32_LARGEST:
        return 15
    if y < TWO**-126:
        y = Fraction(0)
    q = nearest(y * r, 24)
    whole = math.floor(q)
    part = q - whole
    if part > Fraction(1, 2) or (part == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    return min(max(whole, 0), 15)


def oracle_page(tokens):
    cleaned = [[oracle_input(int(word)) for word in row] for row in tokens]
    special = any(flag for row in cleaned for _, flag in row)
    values = [[value for value, _ in row] for row in cleaned]
    page = bytearray(4736)

    def put_code(byte, index, code):
        page[byte] |= code << (4 * (index % 2))

    def put_params(byte, scale, zp):
        page[byte:byte + 2] = BF16_ENCODING[scale].to_bytes(2, "little")
        page[byte + 2:byte + 4] = BF16_ENCODING[zp].to_bytes(2, "little")

    for channel in range(128):
        column = [values[token][channel] for token in range(32)]
        low, high = min(column), max(column)
        _, _, r, scale = oracle_range(low, high)
        put_params(4096 + 4 * channel, scale, low)
        group, index = divmod(channel, 16)
        for token in range(32):
            put_code((32 * group + token) * 8 + index // 2, index, oracle_code(column[token], low, r))

    for token in range(32):
        row = values[token][128:]
        low, high = min(row), max(row)
        _, _, r, scale = oracle_range(low, high)
        put_params(4608 + 4 * token, scale, low)
        for channel in range(128):
            put_code(2048 + 64 * token + channel // 2, channel, oracle_code(row[channel], low, r))
    return bytes(page), special


# cleaning

def test_clean_matches_package(tmp_path):
    bench = tmp_path / "clean_dump.sv"
    bench.write_text(
        "module clean_dump;\n"
        "  import kvq_pkg::*;\n"
        "  int value;\n"
        "  initial begin\n"
        "    for (value = 0; value < 65536; value++) begin\n"
        "      $display(\"%04x %04x %0d\", value[15:0], bf16_clean(value[15:0]), bf16_special(value[15:0]));\n"
        "    end\n"
        "    $finish;\n"
        "  end\n"
        "endmodule\n")
    image = tmp_path / "clean_dump.vvp"
    subprocess.run(["iverilog", "-g2012", "-o", str(image), str(PACKAGE), str(bench)], check=True)
    output = subprocess.run(["vvp", "-n", str(image)], check=True, capture_output=True, text=True).stdout
    rows = [line.split() for line in output.splitlines() if not line.startswith(str(bench))]
    assert len(rows) == 65536
    for word, (text, cleaned, special) in enumerate(rows):
        assert int(text, 16) == word
        assert model.bf16_clean(word) == int(cleaned, 16), f"{word:#06x}"
        assert model.bf16_special(word) == bool(int(special)), f"{word:#06x}"


def test_clean_classes():
    cases = {
        0x7FC0: (0x0000, True), 0xFFC1: (0x0000, True), 0x7F81: (0x0000, True),
        0x7F80: (0x7F7F, True), 0xFF80: (0xFF7F, True),
        0x0001: (0x0000, True), 0x807F: (0x0000, True),
        0x8000: (0x0000, False), 0x0000: (0x0000, False),
        0x3F80: (0x3F80, False), 0xC2F7: (0xC2F7, False), 0x0080: (0x0080, False),
        0x7F7F: (0x7F7F, False), 0xFF7F: (0xFF7F, False),
    }
    for word, (cleaned, special) in cases.items():
        assert model.bf16_clean(word) == cleaned, f"{word:#06x}"
        assert model.bf16_special(word) == special, f"{word:#06x}"


def test_clean_array_matches_scalar():
    words = np.arange(0x10000, dtype=np.uint32).astype(np.uint16)
    cleaned = model.clean_array(words)
    special = model.special_array(words)
    for word in range(0x10000):
        expected, flag = oracle_input(word)
        assert bf16_meaning(int(cleaned[word])) == expected, f"{word:#06x}"
        assert bool(special[word]) == flag == model.bf16_special(word), f"{word:#06x}"
        assert model.bf16_clean(word) == cleaned[word]


# range, reciprocal and scale

def test_flat_when_max_equals_min():
    for word in (0x0000, 0x3FC0, 0xC0A0, 0x7F7F, 0x0080):
        assert model.range_params(word, word) == (0, 0, True)
        assert model.range_detail(word, word).zp_bits == word
        assert model.code(word, word, 0) == 0


def test_adjacent_normals_near_min_normal_are_flat():
    detail = model.range_detail(0x0080, 0x0081)
    assert detail.d_bits == 0x00010000
    assert detail.flat and detail.r_bits == 0 and detail.scale_bits == 0
    assert model.range_detail(0x8081, 0x8080).flat


def test_flat_limit():
    assert model.params_from_d(0x02800000)[2] is False
    assert model.params_from_d(0x027FFFFF) == (0, 0, True)
    assert model.params_from_d(0x00000001) == (0, 0, True)

    exact = model.range_detail(0x0000, 0x0280)
    assert exact.d_bits == 0x02800000 and not exact.flat
    assert exact.r_bits == 0x7E70 and exact.scale_bits == 0x0089

    below = model.range_detail(0x8087, 0x026F)
    assert model.fp32_value(below.d_bits) == TWO**-122 - TWO**-133
    assert below.flat


def test_reciprocal_would_overflow_without_flat_rule():
    detail = model.range_detail(0x0000, 0x0100)
    assert model.fp32_value(detail.d_bits) == TWO**-125
    assert detail.flat and detail.r_bits == 0 and detail.scale_bits == 0
    assert model.bf16_round(15 / TWO**-125)[1]


def test_range_saturates_at_fp32_max():
    for low in (0xFF7F, 0xFB80):
        detail = model.range_detail(low, 0x7F7F)
        assert detail.d_bits == model.FP32_MAX
        assert detail.r_bits == 0x0170 and detail.scale_bits == 0x7D89
    below = model.range_detail(0xFB7F, 0x7F7F)
    assert below.d_bits == 0x7F7FFF00
    assert model.code(0x7F7F, 0xFB80, 0x0170) == 15
    assert model.code(0x0000, 0xFF7F, 0x0170) == 15
    assert model.code(0xFF00, 0xFF7F, 0x0170) == 7
    assert model.code(0xFF7F, 0xFF7F, 0x0170) == 0


def test_rounding_ties_to_even():
    assert model.bf16_round(Fraction(257)) == (0x4380, False)
    assert model.bf16_round(Fraction(259)) == (0x4382, False)
    assert model.bf16_round(Fraction(2**129 - 2**120)) == (0x7F80, True)
    assert model.bf16_round(Fraction(2**128 - 2**119)) == (0x7F80, True)
    assert model.bf16_round(Fraction(2**128 - 2**119 - 1)) == (0x7F7F, False)
    assert model.fp32_round(1 + TWO**-24) == (0x3F800000, False)
    assert model.fp32_round(1 + 3 * TWO**-24) == (0x3F800002, False)
    assert model.fp32_round(TWO**-150) == (0x00000000, False)
    assert model.fp32_round(3 * TWO**-150) == (0x00000002, False)
    assert model.fp32_round(TWO**-126 - TWO**-150) == (0x00800000, False)


def test_scale_ties_round_to_even():
    down = model.range_detail(0x3F80, 0x4571)
    assert model.fp32_value(down.d_bits) == 3855
    assert model.bf16_value(down.scale_bits) == 256
    up = model.range_detail(0x4040, 0x4573)
    assert model.fp32_value(up.d_bits) == 3885
    assert model.bf16_value(up.scale_bits) == 260


def test_reciprocal_rounding():
    # 15/d never lands on a BF16 tie: its odd 9-bit significand would divide 15.
    for low, high, r_bits in ((0x0000, 0x416E, 0x3F81), (0xBF80, 0x416E, 0x3F72), (0x0000, 0x4171, 0x3F7F),
                              (0x3F80, 0x4200, 0x3EF8)):
        detail = model.range_detail(low, high)
        assert detail.r_bits == r_bits
        _, _, r, _ = oracle_range(model.bf16_value(low), model.bf16_value(high))
        assert model.bf16_value(detail.r_bits) == r


# lanes

def test_integer_rounding_ties():
    r_bits = model.range_params(0x0000, 0x4170)[0]
    assert r_bits == 0x3F80
    expected = {0.5: 0, 1.5: 2, 2.5: 2, 3.5: 4, 4.5: 4, 13.5: 14, 14.5: 14, 15.0: 15, 0.0: 0}
    for value, code in expected.items():
        assert model.code(gen_vectors.bf16_of(Fraction(value)), 0x0000, r_bits) == code, value


def test_subtract_ties():
    tie = gen_vectors.SUBTRACT_TIE
    above = gen_vectors.SUBTRACT_ABOVE_TIE
    assert model.bf16_value(tie) == -TWO**-21
    y = model.lane_values(0x3F80, 0xB440, 0x3F80)[0]
    assert Fraction(float(y)) == 1 + TWO**-22
    y = model.lane_values(0x3F80, 0xB380, 0x3F80)[0]
    assert Fraction(float(y)) == 1
    assert model.range_params(tie, 0x4170)[0] == 0x3F80
    assert model.range_params(above, 0x4170)[0] == 0x3F80
    for k in range(8, 15):
        word = gen_vectors.bf16_of(Fraction(2 * k + 1, 2))
        assert model.code(word, tie, 0x3F80) == k + (k % 2)
        assert model.code(word, above, 0x3F80) == k + 1


@pytest.mark.parametrize("low, high, word", gen_vectors.MULTIPLY_TIES)
def test_multiply_ties(low, high, word):
    r_bits = model.range_params(low, high)[0]
    y, q, code = model.lane_values(word, low, r_bits)
    exact = Fraction(float(y)) * model.bf16_value(r_bits)
    q = Fraction(float(q))
    assert q.denominator == 2 and q != exact
    assert int(code) == oracle_code(model.bf16_value(word), model.bf16_value(low), model.bf16_value(r_bits))
    assert int(code) == math.floor(q) + math.floor(q) % 2


def test_subnormal_difference_flushed():
    low, high, words = gen_vectors.FLUSH
    r_bits = model.range_params(low, high)[0]
    assert [model.code(word, low, r_bits) for word in words] == [0, 0, 1]
    y, _, _ = model.lane_values(0x0081, 0x0080, r_bits)
    assert float(y) == 0 and not np.signbit(y)


def test_subtract_overflow_gives_fifteen():
    y, q, code = model.lane_values(0x7F7F, 0xFB80, 0x0170)
    assert np.isinf(y) and np.isinf(q) and int(code) == 15
    y, _, _ = model.lane_values(0x7F7F, 0xFB7F, 0x0170)
    assert Fraction(float(y)) == TWO**128 - TWO**112


def test_flat_codes_are_zero():
    words = np.arange(0x10000, dtype=np.uint32).astype(np.uint16)
    cleaned = model.clean_array(words)
    values = (cleaned.astype(np.uint32) << 16).view(np.float32)
    assert not np.any(model.codes(words[values >= 0], 0x0000, 0x0000))
    assert not np.any(model.codes(words, 0xFF7F, 0x0000))


def test_lane_raises_no_fp_exception():
    words = np.arange(0x10000, dtype=np.uint32).astype(np.uint16)
    values = (model.clean_array(words).astype(np.uint32) << 16).view(np.float32)
    with np.errstate(all="raise"):
        with pytest.raises(FloatingPointError):
            np.float32(3e38) * np.float32(10)
        for zp in (0xFF7F, 0xFB80, 0x8080, 0x0000, 0x0080, 0x3F80, 0x7F00):
            above = words[values >= float(model.bf16_value(zp))]
            for r in (0x0000, 0x0080, 0x0170, 0x3F80, 0x7E70, 0x7F7F):
                codes = model.codes(above, zp, r)
                assert codes.max() <= 15


def test_against_oracle_random():
    rng = random.Random(4242)
    mismatches = []
    checked = 0

    def word(exponent):
        return (rng.getrandbits(1) << 15) | (min(max(exponent, 0), 255) << 7) | rng.getrandbits(7)

    for trial in range(4200):
        style = trial % 7
        if style == 0:
            words = [rng.getrandbits(16) for _ in range(12)]
        elif style == 1:
            center = rng.randint(1, 254)
            words = [word(center + rng.randint(-2, 2)) for _ in range(12)]
        elif style == 2:
            words = [word(rng.randint(0, 5)) for _ in range(12)]
        elif style == 3:
            words = [word(rng.randint(245, 255)) for _ in range(12)]
        elif style == 4:
            first, second = rng.randint(1, 254), rng.randint(1, 254)
            words = [word(rng.choice((first, second)) + rng.randint(-1, 1)) for _ in range(12)]
        elif style == 5:
            first = rng.getrandbits(16)
            words = [first, first ^ rng.choice((0, 0, 1, 0x8000))] * 6
        else:
            low = 0x8000 | (rng.randint(100, 125) << 7) | rng.getrandbits(7)
            high = gen_vectors.bf16_of(Fraction(rng.randint(20, 32), 2))
            words = [low, high] + gen_vectors.half_steps(0, 15)[:rng.randint(4, 10)]

        cleaned = [model.bf16_clean(item) for item in words]
        values = [oracle_input(item)[0] for item in words]
        assert [model.bf16_value(item) for item in cleaned] == values
        low_bits = cleaned[values.index(min(values))]
        high_bits = cleaned[values.index(max(values))]

        detail = model.range_detail(low_bits, high_bits)
        d, flat, r, scale = oracle_range(min(values), max(values))
        got = (model.fp32_value(detail.d_bits), detail.flat, model.bf16_value(detail.r_bits),
               model.bf16_value(detail.scale_bits))
        if got != (d, flat, r, scale):
            mismatches.append(("range", low_bits, high_bits))

        codes = model.codes(np.array(words, dtype=np.uint16), low_bits, detail.r_bits)
        for item, value, got_code in zip(words, values, codes):
            checked += 1
            if int(got_code) != oracle_code(value, min(values), r):
                mismatches.append(("code", item, low_bits, detail.r_bits))
    assert checked > 40000
    assert not mismatches, mismatches[:10]


# groups, pages and beats

def random_group(seed, style):
    rng = np.random.default_rng(seed)
    if style == "bits":
        return rng.integers(0, 0x10000, size=(32, 256)).astype(np.uint16)
    return gen_vectors.realistic_tokens(gen_vectors.Sampler(seed), 32)


@pytest.mark.parametrize("source", ["bits", "realistic", "special0", "special1"])
def test_group_against_oracle(source):
    if source.startswith("special"):
        group = int(source[-1])
        tokens = gen_vectors.special_tokens()[32 * group:32 * (group + 1)]
    else:
        tokens = random_group(9, source)
    page, special = model.quantize_group(tokens)
    expected, expected_special = oracle_page(tokens)
    assert special == expected_special
    differing = [index for index in range(len(page)) if page[index] != expected[index]]
    assert not differing, differing[:10]


def test_special_flag():
    tokens = np.full((32, 256), 0x3F80, dtype=np.uint16)
    tokens[5, 17] = 0x8000
    assert model.quantize_group(tokens)[1] is False
    for word in (0x0001, 0x7FC0, 0x7F80, 0xFF80, 0x807F):
        marked = tokens.copy()
        marked[31, 255] = word
        assert model.quantize_group(marked)[1] is True, f"{word:#06x}"


def test_page_layout_positions():
    tokens = np.zeros((32, 256), dtype=np.uint16)
    tokens[0, :128] = 0x4170
    tokens[1, 5] = 0x3F80
    tokens[0, 128:] = 0x0000
    tokens[3, 128 + 100] = 0x4170
    tokens[3, 128 + 7] = 0x3F80
    page, _ = model.quantize_group(tokens)
    # key channel 5 of token 1: channel group 0, byte 8 + 2, high nibble
    assert page[(32 * 0 + 1) * 8 + 2] == 0x10
    # token 0 keys all code 15
    for group in range(8):
        assert page[(32 * group) * 8:(32 * group) * 8 + 8] == b"\xff" * 8
    # value token 3: channel 100 low nibble, channel 7 high nibble
    assert page[2048 + 64 * 3 + 50] == 0x0F
    assert page[2048 + 64 * 3 + 3] == 0x10
    # key params of channel 0: scale 1 (0x3F80), zero point 0
    assert page[4096:4100] == bytes([0x80, 0x3F, 0x00, 0x00])
    # value params of token 0: flat
    assert page[4608:4612] == bytes(4)
    assert page[4608 + 12:4608 + 16] == bytes([0x80, 0x3F, 0x00, 0x00])
    beats = model.page_beats(page)
    assert beats[256] & 0xFFFFFFFF == 0x00003F80


def test_token_beats():
    token = np.arange(256, dtype=np.uint16) * 0x0101
    beats = model.token_beats(token)
    assert len(beats) == 32
    assert beats[0] & 0xFFFF == 0x0000 and (beats[0] >> 16) & 0xFFFF == 0x0101
    assert beats[1] & 0xFFFF == 8 * 0x0101
    assert (beats[17] >> 112) & 0xFFFF == (128 + 8 + 7) * 0x0101
    assert np.array_equal(model.beats_token(beats), token)


def test_special_case_targets():
    tokens = gen_vectors.special_tokens()
    groups = [tokens[:32], tokens[32:]]
    params = [model.group_params(group) for group in groups]
    assert [entry.special for entry in params] == [True, True]

    details = [entry for group in params for entry in group.key + group.value]
    d_values = {entry.d_bits for entry in details}
    assert {0x02800000, 0x027FE000, 0x01000000, 0x00010000, model.FP32_MAX, 0x7F7FFF00, 0} <= d_values
    flat_ranges = [entry for entry in details if entry.flat]
    assert any(entry.min_bits == entry.max_bits != 0 for entry in flat_ranges)
    assert any(entry.max_bits == 0x0100 and entry.min_bits == 0 for entry in flat_ranges)
    scales = {entry.scale_bits for entry in details}
    assert {0x4380, 0x4382} <= scales

    words = set(tokens.flatten().tolist())
    assert {0x7FC0, 0x7F80, 0xFF80, 0x0001, 0x8000} <= words
    assert not np.any(model.special_array(tokens[32:].flatten()[:-1]))

    # ties seen by the lanes
    tie_kinds = set()
    for group, entry in zip(groups, params):
        key_zp = entry.column("key", "zp_bits")[None, :]
        key_r = entry.column("key", "r_bits")[None, :]
        value_zp = entry.column("value", "zp_bits")[:, None]
        value_r = entry.column("value", "r_bits")[:, None]
        for words, zp, r in ((group[:, :128], key_zp, key_r), (group[:, 128:], value_zp, value_r)):
            y, q, _ = model.lane_values(words, zp, r)
            twice = np.where(np.isinf(q), np.float32(0), q) * 2
            for index in zip(*np.nonzero((twice == np.floor(twice)) & (np.fmod(twice, 2) == 1) & (r != 0))):
                difference = model.bf16_value(int(model.bf16_clean(int(words[index])))) - \
                    model.bf16_value(int(np.broadcast_to(zp, words.shape)[index]))
                exact = Fraction(float(y[index])) * model.bf16_value(int(np.broadcast_to(r, words.shape)[index]))
                if difference == Fraction(float(y[index])) and exact == Fraction(float(q[index])):
                    tie_kinds.add("exact")
                elif difference != Fraction(float(y[index])):
                    tie_kinds.add("subtract")
                else:
                    tie_kinds.add("multiply")
    assert tie_kinds == {"exact", "subtract", "multiply"}


def test_vector_files_are_current():
    assert gen_vectors.check_cases(gen_vectors.CASES) == []
