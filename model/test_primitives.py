import random
from fractions import Fraction

import pytest

from colcal_model import (LFSR_SEED, MAG_MAX, RECIP_TABLE, ZERO, fadd,
                          fcompare, fmul, fromint, frecip, ftofraction, fsub,
                          lane_sum, lfsr_step, pack_cov, pack_cross,
                          pack_diagonal, tofix, unpack_cov, unpack_cross,
                          unpack_diagonal, cross_reference)


def value(a):
    numerator, denominator = ftofraction(a)
    return Fraction(numerator, denominator)


def ulp(a):
    return Fraction(2) ** a[2]


def is_normal(a):
    sign, mag, exp = a
    if mag == 0:
        return a == ZERO
    return sign in (0, 1) and 1 << 14 <= mag <= MAG_MAX and -128 <= exp <= 127


def random_f(generator, exp_low=-40, exp_high=20):
    return (generator.randrange(2), generator.randrange(1 << 14, 1 << 15),
            generator.randrange(exp_low, exp_high))


# NUMBER FORMAT

def test_fromint_truncates_magnitude():
    generator = random.Random(1)
    for _ in range(5000):
        integer = generator.randrange(-(1 << 40), 1 << 40)
        point = generator.randrange(0, 40)
        result = fromint(integer, point)
        exact = Fraction(integer, 1 << point)
        assert is_normal(result)
        if integer == 0:
            assert result == ZERO
            continue
        assert (result[0] == 1) == (integer < 0)
        assert 0 <= abs(exact) - abs(value(result)) < ulp(result)


def test_fmul_within_one_ulp_below():
    generator = random.Random(2)
    for _ in range(20000):
        a = random_f(generator)
        b = random_f(generator)
        result = fmul(a, b)
        exact = value(a) * value(b)
        assert is_normal(result)
        assert result[0] == a[0] ^ b[0]
        assert 0 <= abs(exact) - abs(value(result)) < ulp(result)


def test_fadd_error_bound():
    generator = random.Random(3)
    for _ in range(20000):
        a = random_f(generator, -20, -10)
        b = random_f(generator, -20 - generator.randrange(0, 24), -10)
        result = fadd(a, b)
        exact = value(a) + value(b)
        larger_exp = max(a[2], b[2])
        assert is_normal(result)
        bound = Fraction(2) ** (larger_exp - 2) + (ulp(result) if result[1] else 0)
        assert abs(exact - value(result)) < bound
        if a[0] == b[0]:
            assert abs(value(result)) <= abs(exact)


def test_fadd_special_cases():
    one = fromint(1, 0)
    assert fadd(one, ZERO) == one
    assert fadd(ZERO, one) == one
    assert fsub(one, one) == ZERO
    assert value(fadd(fromint(3, 0), fromint(-5, 0))) == -2
    assert value(fadd(fromint(1, 0), fromint(1, 40))) == 1


def test_exponent_saturation():
    big = (0, MAG_MAX, 127)
    assert fmul(big, big) == (0, MAG_MAX, 127)
    assert fmul(fneg_of(big), big) == (1, MAG_MAX, 127)
    small = (0, 1 << 14, -128)
    assert fmul(small, small) == ZERO
    assert fadd(big, big) == (0, MAG_MAX, 127)


def fneg_of(a):
    return (1, a[1], a[2])


def test_frecip_every_mantissa():
    assert RECIP_TABLE[0] == 32514 and RECIP_TABLE[63] == 16448
    for index, entry in enumerate(RECIP_TABLE):
        assert entry == round(Fraction(1 << 22, 129 + 2 * index))
    worst = Fraction(0)
    for mag in range(1 << 14, 1 << 15):
        operand = (0, mag, -14)
        result = frecip(operand)
        assert is_normal(result)
        worst = max(worst, abs(value(result) * value(operand) - 1))
    assert worst < Fraction(1, 1 << 13)


def test_frecip_exponent_and_sign():
    assert value(frecip(fromint(4, 0))) == Fraction(1, 4) * value(frecip(fromint(1, 0)))
    assert frecip(fromint(-3, 0))[0] == 1
    assert frecip(ZERO) == (0, MAG_MAX, 127)


def test_tofix_floor():
    generator = random.Random(4)
    for _ in range(20000):
        a = random_f(generator, -40, 0)
        point = generator.randrange(0, 24)
        exact = value(a) * (1 << point)
        expected = max(-(1 << 23), min((1 << 23) - 1, exact.__floor__()))
        assert tofix(a, point) == expected
    assert tofix((0, MAG_MAX, 100), 0) == (1 << 23) - 1
    assert tofix((1, MAG_MAX, 100), 0) == -(1 << 23)
    assert tofix(ZERO, 9) == 0


def test_fcompare_matches_values():
    generator = random.Random(5)
    samples = [random_f(generator, -6, -2) for _ in range(200)] + [ZERO]
    for a in samples:
        for b in samples[:40]:
            expected = (value(a) > value(b)) - (value(a) < value(b))
            assert fcompare(a, b) == expected


def test_lfsr_period():
    state = LFSR_SEED
    seen = 0
    while True:
        state = lfsr_step(state)
        seen += 1
        if state == LFSR_SEED:
            break
    assert seen == 65535


# COVARIANCE WORD

def test_diagonal_dither_is_unbiased():
    generator = random.Random(6)
    for _ in range(300):
        element = (0, generator.randrange(1 << 14, 1 << 15), generator.randrange(-34, -3))
        codes = [pack_diagonal(element, dither) for dither in range(256)]
        mean = sum(value(unpack_diagonal(code)) for code in codes) / 256
        assert mean == value(element)
        for code in codes:
            stored = value(unpack_diagonal(code))
            assert abs(stored - value(element)) < value(element) / 64


def test_diagonal_limits():
    assert pack_diagonal(ZERO, 0) == 0
    assert pack_diagonal(fromint(-1, 0), 0) == 0
    assert pack_diagonal(fromint(1, 40), 255) == 0
    assert pack_diagonal(fromint(1 << 20, 0), 0) == 0x7FF
    assert value(unpack_diagonal(0x500)) == 1
    assert value(unpack_diagonal(0x000)) == Fraction(1, 1 << 20)
    for code in range(1, 0x800):
        assert value(unpack_diagonal(code)) > value(unpack_diagonal(code - 1))


def test_cross_dither_is_unbiased():
    generator = random.Random(7)
    for _ in range(200):
        reference = generator.randrange(16, 28)
        element = (generator.randrange(2), generator.randrange(1 << 14, 1 << 15),
                   reference - 34 - generator.randrange(1, 13))
        codes = [pack_cross(element, reference, dither) for dither in range(512)]
        mean = sum(value(unpack_cross(code, reference)) for code in codes) / 512
        assert mean == value(element)


def test_cross_limits():
    assert unpack_cross(pack_cross(ZERO, 20, 0), 20) == ZERO
    too_large = fromint(1 << 12, 0)
    assert value(unpack_cross(pack_cross(too_large, 20, 0), 20)) == Fraction(63, 32)
    too_small = fromint(1, 30)
    assert unpack_cross(pack_cross(too_small, 20, 0), 20) == ZERO


def test_cov_word_round_trip():
    p11 = fromint(3, 0)
    p12 = fromint(-1, 2)
    p22 = fromint(1, 4)
    word = pack_cov(p11, p12, p22, 0x8080)
    code11 = word & 0x7FF
    code22 = (word >> 11) & 0x7FF
    assert cross_reference(code11, code22) == ((21 + 16) >> 1) + 1
    unpacked = unpack_cov(word)
    assert [value(v) for v in unpacked] == [3, Fraction(-1, 4), Fraction(1, 16)]


# LANE

@pytest.mark.parametrize("seed", range(4))
def test_lane_sum_against_exact_formula(seed):
    generator = random.Random(seed)
    for _ in range(5000):
        x = generator.randrange(4096)
        gain = generator.randrange(1 << 14)
        offset = generator.randrange(-4096, 4096)
        pivot = generator.randrange(4096)
        quad = generator.randrange(-2048, 2048)
        s32, out, clip = lane_sum(x, gain, offset, pivot, quad)
        exact = (Fraction(gain, 8192) * (x - pivot) + pivot + Fraction(offset, 32)
                 + Fraction(quad * ((x * x) >> 12), 256 * 32))
        assert -Fraction(2, 32) < Fraction(s32, 32) - exact <= 0
        assert -(1 << 20) <= s32 < 1 << 20
        rounded = (Fraction(s32, 32) + Fraction(1, 2)).__floor__()
        assert clip == (rounded < 0 or rounded > 4095)
        assert out == min(max(rounded, 0), 4095)


def test_lane_sum_extremes_fit_21_bits():
    for x in (0, 4095):
        for gain in (0, (1 << 14) - 1):
            for pivot in (0, 4095):
                for quad in (-2048, 2047):
                    for offset in (-4096, 4095):
                        s32 = lane_sum(x, gain, offset, pivot, quad)[0]
                        assert -(1 << 20) <= s32 < 1 << 20
