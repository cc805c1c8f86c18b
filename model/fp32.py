import random
import sys

MASK = 0xFFFFFFFF
SIGN = 0x80000000
QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
ONE = 0x3F800000
NEG_ZERO = 0x80000000
MIN_NORMAL = 0x00800000
MAX_NORMAL = 0x7F7FFFFF


def fields(x):
    return (x >> 31) & 1, (x >> 23) & 0xFF, x & 0x7FFFFF


def is_nan(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF != 0


def is_inf(x):
    return (x >> 23) & 0xFF == 0xFF and x & 0x7FFFFF == 0


def is_zero(x):
    # exponent field 0 reads as zero, denormals included
    return (x >> 23) & 0xFF == 0


def sign_of(x):
    return (x >> 31) & 1


def neg(x):
    return (x ^ SIGN) & MASK


def abs_(x):
    return x & 0x7FFFFFFF


def round_pack(sign, mag, exp):
    # value = (-1)^sign * mag * 2^exp, mag > 0; ties to even, then flush or overflow
    width = mag.bit_length()
    if width > 24:
        shift = width - 24
        q = mag >> shift
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and q & 1):
            q += 1
            if q == 1 << 24:
                q >>= 1
                shift += 1
        exp += shift
    else:
        q = mag << (24 - width)
        exp -= 24 - width
    biased = exp + 150
    if biased < 1:
        return sign << 31
    if biased > 254:
        return (sign << 31) | PINF
    return (sign << 31) | (biased << 23) | (q & 0x7FFFFF)


def fma(a, b, c):
    sa, ea, fa = fields(a)
    sb, eb, fb = fields(b)
    sc, ec, fc = fields(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN
    ps = sa ^ sb
    a_zero = ea == 0
    b_zero = eb == 0
    c_zero = ec == 0

    # infinities
    if ea == 0xFF or eb == 0xFF:
        if a_zero or b_zero:
            return QNAN
        if ec == 0xFF and sc != ps:
            return QNAN
        return (ps << 31) | PINF
    if ec == 0xFF:
        return (sc << 31) | PINF

    # zero product
    if a_zero or b_zero:
        if c_zero:
            return NEG_ZERO if (ps and sc) else 0
        return c

    # exact product plus addend
    pm = (fa | 0x800000) * (fb | 0x800000)
    pe = ea + eb - 300
    if c_zero:
        return round_pack(ps, pm, pe)
    cm = fc | 0x800000
    ce = ec - 150
    base = min(pe, ce)
    total = (-pm if ps else pm) << (pe - base)
    total += (-cm if sc else cm) << (ce - base)
    if total == 0:
        return 0
    if total < 0:
        return round_pack(1, -total, base)
    return round_pack(0, total, base)


def add(a, b):
    return fma(a, ONE, b)


def sub(a, b):
    return add(a, neg(b))


def mul(a, b):
    return fma(a, b, NEG_ZERO)


def _key(x):
    # ordering key on values; zeros (and denormals) compare equal
    if is_zero(x):
        return 0
    if x >> 31:
        return -(x & 0x7FFFFFFF)
    return x & 0x7FFFFFFF


def lt(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _key(a) < _key(b)


def gt(a, b):
    return lt(b, a)


def eq(a, b):
    if is_nan(a) or is_nan(b):
        return False
    return _key(a) == _key(b)


def scale(x, k):
    s, e, f = fields(x)
    if e == 0:
        return s << 31
    if e == 0xFF:
        return x
    e += k
    if e < 1:
        return s << 31
    if e > 254:
        return (s << 31) | PINF
    return (s << 31) | (e << 23) | f


SEED_C0 = [(2 ** 23 // (64 + k) + 1) // 2 for k in range(65)]


def rcp_seed(m):
    f = m & 0x7FFFFF
    i = f >> 17
    g = (f >> 8) & 0x1FF
    d = SEED_C0[i] - SEED_C0[i + 1]
    r_fixed = SEED_C0[i] - ((d * g) >> 9)
    return round_pack(0, r_fixed, -16)


def to_float(x):
    import struct
    return struct.unpack("<f", struct.pack("<I", x & MASK))[0]


def from_float(v):
    import struct
    return struct.unpack("<I", struct.pack("<f", v))[0]


# vector writer

SPECIALS = [
    0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0x00000001, 0x807FFFFF, 0x00800000,
    0x80800000, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800001, 0x3FFFFFFF, 0x40000000,
    0x3F000000, 0x00FFFFFF, 0x33800000, 0x4B800000,
]


def _rand_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def _sparse(rng, low=100, high=154):
    frac = 0
    for _ in range(rng.randint(0, 3)):
        frac |= 1 << rng.randint(0, 22)
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | frac


def _hard_operand(rng):
    kind = rng.randint(0, 9)
    if kind == 0:
        return rng.choice(SPECIALS)
    if kind == 1:
        return rng.getrandbits(32)
    if kind == 2:
        return _sparse(rng)
    if kind == 3:
        return _rand_normal(rng, 1, 12)
    if kind == 4:
        return _rand_normal(rng, 240, 254)
    if kind == 5:
        return (rng.getrandbits(1) << 31) | (rng.randint(100, 154) << 23) | (0x7FFFFF - rng.randint(0, 3))
    return _rand_normal(rng, 100, 154)


def _hard_fma(rng):
    kind = rng.randint(0, 7)
    a = _hard_operand(rng)
    b = _hard_operand(rng)
    if kind == 0:
        c = _hard_operand(rng)
    elif kind in (1, 2):
        # near cancellation of the product
        p = mul(a, b)
        if is_nan(p) or is_inf(p) or is_zero(p):
            c = _hard_operand(rng)
        else:
            c = neg(p)
            if kind == 2:
                c = (c + rng.randint(-4, 4)) & MASK
    elif kind == 3:
        # sums that land near 2^-126
        a = _rand_normal(rng, 50, 80)
        eb = max(1, min(254, 128 - ((a >> 23) & 0xFF) + rng.randint(-1, 1)))
        b = (rng.getrandbits(1) << 31) | (eb << 23) | rng.getrandbits(23)
        c = (rng.getrandbits(1) << 31) | (rng.randint(1, 3) << 23) | rng.getrandbits(23)
    elif kind == 4:
        # sums that land near the top of the range
        a = _rand_normal(rng, 190, 254)
        eb = max(1, min(254, 254 - ((a >> 23) & 0xFF) + 127 + rng.randint(-1, 1)))
        b = (rng.getrandbits(1) << 31) | (eb << 23) | rng.getrandbits(23)
        c = _rand_normal(rng, 250, 254)
    elif kind == 5:
        # sparse operands give exact ties
        a = _sparse(rng)
        b = _sparse(rng)
        ec = ((a >> 23) & 0xFF) + ((b >> 23) & 0xFF) - 127 + rng.randint(-26, 26)
        c = _sparse(rng, max(1, min(254, ec)), max(1, min(254, ec)))
    else:
        ea = (a >> 23) & 0xFF
        eb_ = (b >> 23) & 0xFF
        ec = max(1, min(254, ea + eb_ - 127 + rng.randint(-3, 3)))
        c = (rng.getrandbits(1) << 31) | (ec << 23) | rng.getrandbits(23)
    return a & MASK, b & MASK, c & MASK


def _hard_add(rng):
    kind = rng.randint(0, 5)
    a = _hard_operand(rng)
    if kind == 0:
        b = _hard_operand(rng)
    elif kind == 1:
        b = neg(a)
    elif kind == 2:
        b = (neg(a) + rng.randint(-3, 3)) & MASK
    elif kind == 3:
        ea = (a >> 23) & 0xFF
        eb = max(1, min(254, ea + rng.randint(-25, 25)))
        b = _sparse(rng, eb, eb)
        a = _sparse(rng, ea if 0 < ea < 255 else 127, ea if 0 < ea < 255 else 127)
    elif kind == 4:
        a = _rand_normal(rng, 1, 4)
        b = neg(a) ^ rng.randint(0, 255)
    else:
        ea = (a >> 23) & 0xFF
        eb = max(1, min(254, ea + rng.randint(-2, 2)))
        b = (rng.getrandbits(1) << 31) | (eb << 23) | rng.getrandbits(23)
    return a & MASK, b & MASK


def vectors(op, count, seed):
    rng = random.Random(seed)
    lines = []
    if op == "seed":
        ms = [ONE, 0x3FFFFFFF, 0x3FFFFF00, 0x3F8000FF, 0x3F800100]
        for i in range(64):
            ms += [ONE | (i << 17), ONE | (i << 17) | 0x1FF00, ONE | (i << 17) | 0x100FF]
        for m in ms:
            lines.append("%08x %08x" % (m, rcp_seed(m)))
        while len(lines) < count:
            m = ONE | rng.getrandbits(23)
            lines.append("%08x %08x" % (m, rcp_seed(m)))
    elif op == "scale":
        for x in SPECIALS:
            for k in (-254, -127, -1, 0, 1, 127, 254):
                lines.append("%08x %08x %08x" % (x, k & MASK, scale(x, k)))
        while len(lines) < count:
            x = _hard_operand(rng)
            k = rng.randint(-160, 160)
            lines.append("%08x %08x %08x" % (x, k & MASK, scale(x, k)))
    elif op == "fma":
        for a in SPECIALS:
            for b in SPECIALS[:8]:
                for c in SPECIALS[:8]:
                    lines.append("%08x %08x %08x %08x" % (a, b, c, fma(a, b, c)))
        while len(lines) < count:
            a, b, c = _hard_fma(rng)
            lines.append("%08x %08x %08x %08x" % (a, b, c, fma(a, b, c)))
    elif op in ("add", "sub", "mul"):
        func = {"add": add, "sub": sub, "mul": mul}[op]
        for a in SPECIALS:
            for b in SPECIALS:
                lines.append("%08x %08x %08x" % (a, b, func(a, b)))
        while len(lines) < count:
            if op == "mul":
                a, b, _ = _hard_fma(rng)
            else:
                a, b = _hard_add(rng)
            lines.append("%08x %08x %08x" % (a, b, func(a, b)))
    else:
        raise SystemExit("unknown op %s (fma, add, sub, mul, seed, scale)" % op)
    return lines[:count]


def main(argv):
    if len(argv) != 5 or argv[1] != "vectors":
        sys.stderr.write("usage: fp32.py vectors OP N SEED  (OP: fma add sub mul seed scale)\n")
        return 2
    for line in vectors(argv[2], int(argv[3]), int(argv[4])):
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
