import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp32  # noqa: E402

NAN = "nan"


# exact reference on rationals

def value(x):
    s = (x >> 31) & 1
    e = (x >> 23) & 0xFF
    f = x & 0x7FFFFF
    if e == 0xFF:
        return NAN if f else ("inf", s)
    if e == 0:
        return ("zero", s)
    v = Fraction(f | 0x800000) * Fraction(2) ** (e - 150)
    return -v if s else v


def ref_round(v):
    sign = 1 if v < 0 else 0
    a = abs(v)
    e = a.numerator.bit_length() - a.denominator.bit_length()
    while Fraction(2) ** e > a:
        e -= 1
    while Fraction(2) ** (e + 1) <= a:
        e += 1
    scaled = a / Fraction(2) ** (e - 23)
    q = scaled.numerator // scaled.denominator
    r = scaled - q
    if r > Fraction(1, 2) or (r == Fraction(1, 2) and q % 2 == 1):
        q += 1
    if q == 2 ** 24:
        q = 2 ** 23
        e += 1
    if e < -126:
        return sign << 31
    if e > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((e + 127) << 23) | (q - 2 ** 23)


def ref_fma(a, b, c):
    va, vb, vc = value(a), value(b), value(c)
    if NAN in (va, vb, vc):
        return 0x7FC00000
    ps = ((a ^ b) >> 31) & 1
    a_inf = isinstance(va, tuple) and va[0] == "inf"
    b_inf = isinstance(vb, tuple) and vb[0] == "inf"
    a_zero = isinstance(va, tuple) and va[0] == "zero"
    b_zero = isinstance(vb, tuple) and vb[0] == "zero"
    c_inf = isinstance(vc, tuple) and vc[0] == "inf"
    c_zero = isinstance(vc, tuple) and vc[0] == "zero"
    if (a_inf and b_zero) or (b_inf and a_zero):
        return 0x7FC00000
    if a_inf or b_inf:
        if c_inf and vc[1] != ps:
            return 0x7FC00000
        return (ps << 31) | 0x7F800000
    if c_inf:
        return (vc[1] << 31) | 0x7F800000
    prod = Fraction(0) if (a_zero or b_zero) else va * vb
    addend = Fraction(0) if c_zero else vc
    total = prod + addend
    if total == 0:
        prod_zero = a_zero or b_zero
        if prod_zero and c_zero and ps == 1 and vc[1] == 1:
            return 0x80000000
        return 0
    return ref_round(total)


def f32_of_double(d):
    return struct.unpack("<I", struct.pack("<f", d))[0]


# harness

class Counter:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.shown = 0

    def check(self, name, got, want):
        if got == want:
            self.passed += 1
            return True
        self.failed += 1
        if self.shown < 10:
            print("FAIL %s: got %08x want %08x" % (name, got, want))
            self.shown += 1
        return False


def h(x):
    return "%08x" % x


def check_fma(counter, a, b, c):
    counter.check("fma(%s,%s,%s)" % (h(a), h(b), h(c)), fp32.fma(a, b, c), ref_fma(a, b, c))


def check_add(counter, a, b):
    counter.check("add(%s,%s)" % (h(a), h(b)), fp32.add(a, b), ref_fma(a, 0x3F800000, b))
    counter.check("sub(%s,%s)" % (h(a), h(b)), fp32.sub(a, b), ref_fma(a, 0x3F800000, b ^ 0x80000000))


def check_mul(counter, a, b):
    counter.check("mul(%s,%s)" % (h(a), h(b)), fp32.mul(a, b), ref_fma(a, b, 0x80000000))


def check_vector_lines(counter, op, lines):
    for line in lines:
        words = [int(w, 16) for w in line.split()]
        if op == "fma":
            counter.check("vector " + line, words[3], ref_fma(words[0], words[1], words[2]))
        elif op == "add":
            counter.check("vector " + line, words[2], ref_fma(words[0], 0x3F800000, words[1]))
        elif op == "mul":
            counter.check("vector " + line, words[2], ref_fma(words[0], words[1], 0x80000000))


def directed(counter):
    one = 0x3F800000
    e24 = 0x33800000
    e23 = 0x34000000
    cases = [
        # ties to even and carries
        ("tie down", fp32.add(one, e24), one),
        ("tie up", fp32.add(0x3F800001, e24), 0x3F800002),
        ("carry to 2", fp32.add(0x3FFFFFFF, e24), 0x40000000),
        ("above tie", fp32.add(one, 0x33800001), 0x3F800001),
        ("mul carry", fp32.mul(0x3FFFFFFF, 0x3FFFFFFF), 0x407FFFFE),
        # cancellation
        ("exact cancel", fp32.fma(one, one, 0xBF800000), 0),
        ("residual", fp32.fma(0x3F800001, 0x3F800001, 0xBF800002), 0x28800000),
        ("sub near", fp32.sub(0x3F800001, one), e23),
        # overflow
        ("add overflow", fp32.add(fp32.MAX_NORMAL, fp32.MAX_NORMAL), 0x7F800000),
        ("round to overflow", fp32.add(fp32.MAX_NORMAL, 0x73000000), 0x7F800000),
        ("below overflow tie", fp32.add(fp32.MAX_NORMAL, 0x72FFFFFF), fp32.MAX_NORMAL),
        ("neg overflow", fp32.mul(0xFF000000, 0x40000000), 0xFF800000),
        # underflow at 2^-126
        ("exact min normal", fp32.mul(0x20800000, 0x1F800000), 0x00800000),
        ("tie rounds up to min normal", fp32.mul(0x1E918E00, 0x21612000), 0x00800000),
        ("below min normal", fp32.mul(0x00FFFFFF, 0x3EFFFFFF), 0),
        ("exact below min normal", fp32.mul(0x00FFFFFF, 0x3F000000), 0),
        ("neg flush keeps sign", fp32.mul(0x80FFFFFF, 0x3EFFFFFF), 0x80000000),
        ("cancel to tiny", fp32.sub(0x00800001, 0x00800000), 0),
        ("denormal input as zero", fp32.add(0x00000001, 0x00000001), 0),
        ("denormal times inf", fp32.mul(0x00000001, 0x7F800000), 0x7FC00000),
        # signed zeros
        ("-0 + -0", fp32.add(0x80000000, 0x80000000), 0x80000000),
        ("-0 + +0", fp32.add(0x80000000, 0), 0),
        ("mul -1 0", fp32.mul(0xBF800000, 0), 0x80000000),
        ("mul 1 0", fp32.mul(one, 0), 0),
        ("fma 0*-1 + -0", fp32.fma(0, 0xBF800000, 0x80000000), 0x80000000),
        ("fma 0*-1 + +0", fp32.fma(0, 0xBF800000, 0), 0),
        ("x - x", fp32.sub(0xC0490FDB, 0xC0490FDB), 0),
        # inf and nan
        ("inf - inf", fp32.sub(0x7F800000, 0x7F800000), 0x7FC00000),
        ("inf + inf", fp32.add(0x7F800000, 0x7F800000), 0x7F800000),
        ("inf * 0", fp32.mul(0x7F800000, 0x80000000), 0x7FC00000),
        ("inf * -2", fp32.mul(0x7F800000, 0xC0000000), 0xFF800000),
        ("-inf + 1", fp32.add(0xFF800000, one), 0xFF800000),
        ("nan payload", fp32.add(0xFFC12345, one), 0x7FC00000),
        ("neg nan", fp32.neg(0x7FC00000), 0xFFC00000),
        # scale
        ("scale up", fp32.scale(one, 5), 0x42000000),
        ("scale to flush", fp32.scale(0x80800000, -1), 0x80000000),
        ("scale to inf", fp32.scale(0x7F000000, 1), 0x7F800000),
        ("scale zero", fp32.scale(0x80000000, 100), 0x80000000),
        ("scale nan", fp32.scale(0x7FC00001, 3), 0x7FC00001),
        # seed
        ("seed 1.0", fp32.rcp_seed(one), one),
        ("seed 1.5", fp32.rcp_seed(0x3FC00000), 0x3F2AAB00),
    ]
    for name, got, want in cases:
        counter.check(name, got, want)

    comparisons = [
        (fp32.lt(0x80000000, 0), False), (fp32.eq(0x80000000, 0), True),
        (fp32.lt(0xBF800000, 0x80000000), True), (fp32.gt(0x7F800000, fp32.MAX_NORMAL), True),
        (fp32.eq(0x7FC00000, 0x7FC00000), False), (fp32.lt(0x7FC00000, one), False),
        (fp32.gt(0x7FC00000, one), False), (fp32.lt(0xC0000000, 0xBF800000), True),
        (fp32.is_zero(0x80000001), True), (fp32.is_nan(0xFF800001), True), (fp32.is_nan(0xFF800000), False),
    ]
    for index, (got, want) in enumerate(comparisons):
        counter.check("compare %d" % index, int(got), int(want))


def seed_table(counter):
    for i in range(64):
        for g in (0, 1, 255, 256, 511):
            m = 0x3F800000 | (i << 17) | (g << 8)
            c0 = (2 ** 23 // (64 + i) + 1) // 2
            c1 = (2 ** 23 // (65 + i) + 1) // 2
            r_fixed = c0 - (((c0 - c1) * g) >> 9)
            want = Fraction(r_fixed, 2 ** 16)
            got = value(fp32.rcp_seed(m))
            counter.check("seed %08x" % m, int(got == want), 1)
            error = abs(value(m) * got - 1)
            counter.check("seed accuracy %08x" % m, int(error < Fraction(1, 2 ** 13)), 1)


def random_cases(counter, seed, count):
    rng = random.Random(seed)
    for _ in range(count):
        a, b, c = fp32._hard_fma(rng)
        check_fma(counter, a, b, c)
        check_mul(counter, a, b)
        x, y = fp32._hard_add(rng)
        check_add(counter, x, y)
        r1, r2, r3 = rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32)
        check_fma(counter, r1, r2, r3)

        # double-precision cross-check of mul (product exact in double) outside the denormal range
        if not (fp32.is_nan(a) or fp32.is_nan(b)) and not (fp32.is_zero(a) or fp32.is_zero(b)):
            d = fp32.to_float(a) * fp32.to_float(b)
            want = f32_of_double(d) if abs(d) < 3.4e38 else 0
            if (want >> 23) & 0xFF not in (0, 0xFF):
                counter.check("mul double %s %s" % (h(a), h(b)), fp32.mul(a, b), want)
        if not (fp32.is_nan(x) or fp32.is_nan(y) or fp32.is_inf(x) or fp32.is_inf(y)):
            counter.check("lt %s %s" % (h(x), h(y)), int(fp32.lt(x, y)), int(finite_value(x) < finite_value(y)))


def finite_value(x):
    v = value(x)
    return Fraction(0) if isinstance(v, tuple) else v


def special_grid(counter):
    for a in fp32.SPECIALS:
        for b in fp32.SPECIALS:
            check_add(counter, a, b)
            check_mul(counter, a, b)
            for c in fp32.SPECIALS[:10]:
                check_fma(counter, a, b, c)


def writer(counter):
    for op in ("fma", "add", "mul"):
        check_vector_lines(counter, op, fp32.vectors(op, 3000, 7))


def run(count=20000):
    counter = Counter()
    directed(counter)
    seed_table(counter)
    special_grid(counter)
    random_cases(counter, 1, count)
    writer(counter)
    return counter


if __name__ == "__main__":
    total = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    result = run(total)
    print("%d passed, %d failed" % (result.passed, result.failed))
    sys.exit(1 if result.failed else 0)
