"""Bit-exact binary32 fused multiply-add of the tile, with a rational self-check and the tile bench vectors."""

import random
import sys
from fractions import Fraction
from pathlib import Path

CANONICAL_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000


def fields(word):
    return (word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7FFFFF


def is_nan(word):
    sign, exponent, fraction = fields(word)
    return exponent == 0xFF and fraction != 0


def fma(a, b, c, neg_prod=0, neg_add=0):
    """Return the binary32 word of (+-)a*b + (+-)c rounded once to nearest even."""
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    sign_a, exp_a, frac_a = fields(a)
    sign_b, exp_b, frac_b = fields(b)
    sign_c, exp_c, frac_c = fields(c)
    sign_p = sign_a ^ sign_b ^ (neg_prod & 1)
    sign_c ^= neg_add & 1

    # subnormal inputs read as signed zero
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    zero_c = exp_c == 0
    inf_a = exp_a == 0xFF
    inf_b = exp_b == 0xFF
    inf_c = exp_c == 0xFF

    # special operands
    if inf_a or inf_b:
        if zero_a or zero_b:
            return CANONICAL_NAN
        if inf_c and sign_c != sign_p:
            return CANONICAL_NAN
        return (sign_p << 31) | POSITIVE_INFINITY
    if inf_c:
        return (sign_c << 31) | POSITIVE_INFINITY

    # exact sum as integer times a power of two
    product_zero = zero_a or zero_b
    if product_zero:
        mant_p, exp_p = 0, 0
    else:
        mant_p = ((1 << 23) | frac_a) * ((1 << 23) | frac_b)
        exp_p = (exp_a - 150) + (exp_b - 150)
    if zero_c:
        mant_c, exp_c_val = 0, 0
    else:
        mant_c = (1 << 23) | frac_c
        exp_c_val = exp_c - 150
    if mant_p == 0 and mant_c == 0:
        sign = sign_p & sign_c
        return sign << 31
    if mant_p == 0:
        base = exp_c_val
    elif mant_c == 0:
        base = exp_p
    else:
        base = min(exp_p, exp_c_val)
    total = 0
    if mant_p:
        total += (-1 if sign_p else 1) * (mant_p << (exp_p - base))
    if mant_c:
        total += (-1 if sign_c else 1) * (mant_c << (exp_c_val - base))
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if total < 0 else total

    # round to 24 bits, nearest even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << (-shift)
    biased = base + shift + 23 + 127

    # flush after rounding, overflow to infinity
    if biased < 1:
        return sign << 31
    if biased >= 0xFF:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


# rational reference

def to_fraction(word):
    sign, exponent, fraction = fields(word)
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | fraction) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def round_fraction(value, sign_if_zero):
    if value == 0:
        return sign_if_zero << 31
    sign = 1 if value < 0 else 0
    magnitude = -value if value < 0 else value
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer % 2 == 1):
        integer += 1
    if integer == 1 << 24:
        integer >>= 1
        exponent += 1
    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | POSITIVE_INFINITY
    return (sign << 31) | ((exponent + 127) << 23) | (integer & 0x7FFFFF)


def reference_fma(a, b, c, neg_prod=0, neg_add=0):
    if is_nan(a) or is_nan(b) or is_nan(c):
        return CANONICAL_NAN
    sign_p = ((a >> 31) ^ (b >> 31) ^ neg_prod) & 1
    sign_c = ((c >> 31) ^ neg_add) & 1
    inf_p = ((a >> 23) & 0xFF) == 0xFF or ((b >> 23) & 0xFF) == 0xFF
    zero_p = ((a >> 23) & 0xFF) == 0 or ((b >> 23) & 0xFF) == 0
    inf_c = ((c >> 23) & 0xFF) == 0xFF
    if inf_p and zero_p:
        return CANONICAL_NAN
    if inf_p and inf_c and sign_p != sign_c:
        return CANONICAL_NAN
    if inf_p:
        return (sign_p << 31) | POSITIVE_INFINITY
    if inf_c:
        return (sign_c << 31) | POSITIVE_INFINITY
    product = to_fraction(a) * to_fraction(b)
    if neg_prod:
        product = -product
    addend = to_fraction(c)
    if neg_add:
        addend = -addend
    total = product + addend
    if total == 0:
        zero_product = product == 0
        zero_addend = addend == 0
        both_negative_zeros = zero_product and zero_addend and sign_p and sign_c
        return (1 if both_negative_zeros else 0) << 31
    return round_fraction(total, 0)


# test cases

def word(sign, exponent, fraction):
    return ((sign & 1) << 31) | ((exponent & 0xFF) << 23) | (fraction & 0x7FFFFF)


def corner_cases(rng):
    specials = [
        0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
        0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x00000001, 0x807FFFFF, 0x00800000,
        0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x40000000, 0x3F000000, 0x34000000,
        0x3F800001, 0x3F7FFFFF, 0x1F800000, 0x5F800000,
    ]
    cases = []
    for a in specials:
        for b in specials[:12]:
            c = rng.choice(specials)
            cases.append((a, b, c, rng.randint(0, 1), rng.randint(0, 1)))

    # near overflow
    for _ in range(20):
        a = word(rng.randint(0, 1), rng.randint(0xF0, 0xFE), rng.getrandbits(23))
        b = word(rng.randint(0, 1), rng.randint(0x7F, 0x90), rng.getrandbits(23))
        c = word(rng.randint(0, 1), rng.randint(0xF0, 0xFE), rng.getrandbits(23))
        cases.append((a, b, c, rng.randint(0, 1), rng.randint(0, 1)))
    cases.append((0x7F7FFFFF, 0x3F800000, 0x73800000, 0, 0))
    cases.append((0x7F7FFFFF, 0x3F800000, 0x73000000, 0, 0))
    cases.append((0x7F7FFFFF, 0x3F800000, 0x72FFFFFF, 0, 0))

    # cancellation
    for _ in range(40):
        a = word(rng.randint(0, 1), rng.randint(100, 150), rng.getrandbits(23))
        b = word(0, 127, rng.getrandbits(23))
        exact = to_fraction(a) * to_fraction(b)
        c = round_fraction(exact, 0) ^ (rng.randint(0, 3) if rng.random() < 0.5 else 0)
        cases.append((a, b, c, 0, 1))
    cases.append((0x3F800000, 0x3F800000, 0x3F800000, 0, 1))
    cases.append((0x3F800000, 0x3F800000, 0x3F800000, 1, 0))
    cases.append((0x80000000, 0x3F800000, 0x80000000, 0, 0))
    cases.append((0x00000000, 0xBF800000, 0x00000000, 0, 1))

    # subnormal inputs
    for _ in range(20):
        a = word(rng.randint(0, 1), 0, rng.getrandbits(23))
        b = word(rng.randint(0, 1), rng.randint(0, 254), rng.getrandbits(23))
        c = word(rng.randint(0, 1), rng.choice([0, 1, 100, 127]), rng.getrandbits(23))
        cases.append((a, b, c, rng.randint(0, 1), rng.randint(0, 1)))

    # results around 2^-126
    for _ in range(40):
        a = word(rng.randint(0, 1), rng.randint(60, 66), rng.getrandbits(23))
        b = word(rng.randint(0, 1), rng.randint(60, 66), rng.getrandbits(23))
        c = word(rng.randint(0, 1), rng.choice([0, 1, 2]), rng.getrandbits(23))
        cases.append((a, b, c, rng.randint(0, 1), rng.randint(0, 1)))
    cases.append((0x00FFFFFF, 0x3F7FFFFF, 0x00000000, 0, 0))
    cases.append((0x00800000, 0x3F7FFFFF, 0x00000000, 0, 0))
    cases.append((0x00800001, 0x3F7FFFFF, 0x00000000, 0, 0))
    cases.append((0x00800000, 0x3F7FFFFF, 0x80000000, 1, 0))
    cases.append((0x00800000, 0x3F800000, 0x00000000, 0, 0))
    cases.append((0x00800000, 0x3F800001, 0x80800000, 0, 0))
    return cases


def random_cases(rng, count):
    cases = []
    for _ in range(count):
        if rng.random() < 0.7:
            a = word(rng.randint(0, 1), rng.randint(110, 144), rng.getrandbits(23))
            b = word(rng.randint(0, 1), rng.randint(110, 144), rng.getrandbits(23))
            c = word(rng.randint(0, 1), rng.randint(100, 154), rng.getrandbits(23))
        else:
            a, b, c = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        cases.append((a, b, c, rng.randint(0, 1), rng.randint(0, 1)))
    return cases


def self_check(count):
    rng = random.Random(20260)
    cases = corner_cases(rng) + random_cases(rng, count)
    failures = 0
    for a, b, c, neg_prod, neg_add in cases:
        got = fma(a, b, c, neg_prod, neg_add)
        expected = reference_fma(a, b, c, neg_prod, neg_add)
        if got != expected:
            failures += 1
            if failures <= 10:
                print(f"mismatch a={a:08x} b={b:08x} c={c:08x} np={neg_prod} na={neg_add} "
                      f"fma={got:08x} reference={expected:08x}")
    return len(cases), failures


def write_vectors(path):
    rng = random.Random(1729)
    cases = corner_cases(rng) + random_cases(rng, 200)
    lines = ["// generated by model/fma.py; per case six words: a, b, c, neg_prod, neg_add, expected result"]
    for a, b, c, neg_prod, neg_add in cases:
        result = fma(a, b, c, neg_prod, neg_add)
        assert result == reference_fma(a, b, c, neg_prod, neg_add)
        lines += [f"{a:08x}", f"{b:08x}", f"{c:08x}", f"{neg_prod:08x}", f"{neg_add:08x}", f"{result:08x}"]
    Path(path).write_text("\n".join(lines) + "\n")
    return len(cases)


if __name__ == "__main__":
    total, failures = self_check(20000)
    print(f"fma self-check: {total} cases, {failures} mismatches against rational arithmetic")
    root = Path(__file__).resolve().parent.parent
    written = write_vectors(root / "tests" / "cases" / "fma_vectors.hex")
    print(f"wrote tests/cases/fma_vectors.hex with {written} cases")
    sys.exit(1 if failures else 0)
