import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fp32 import ONE, fma, from_float, mul, rcp_seed, to_float  # noqa: E402
from tester import evaluate  # noqa: E402
from unit import Unit, leaf_batches, pack_header, pack_triangle, result_fields  # noqa: E402

EPS = 2.0 ** -23
QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
DENORMAL = 0x00000123
NEG_ZERO = 0x80000000
SIGN_BIT = 0x80000000


def f(value):
    return from_float(float(value))


def vec(x, y, z):
    return (f(x), f(y), f(z))


def tri(v0, v1, v2, prim):
    return {"v0": v0, "v1": v1, "v2": v2, "prim": prim & 0xFFFFFFFF}


# streams

class Stream:
    def __init__(self, name, batch_max=4):
        self.name = name
        self.batch_max = batch_max
        self.unit = Unit()
        self.leaves = []
        self.prefix = []
        self.started = set()
        self.labels = []
        self.slice_batches = None
        self.slice_only = False

    def leaf(self, header, triangles, ray_start=False, label=""):
        header = dict(header, ray_start=int(ray_start), count=len(triangles))
        if not ray_start and header["lane"] not in self.started:
            raise ValueError("%s: lane %d has no ray start" % (self.name, header["lane"]))
        self.started.add(header["lane"])
        results = self.unit.run_leaf(header, triangles)
        self.leaves.append((header, triangles))
        self.labels.append(label)
        return results

    def current_t(self, lane):
        ray = self.unit.registers[lane][self.unit.current[lane]]
        return ray.t

    def start_idle_lanes(self, header):
        for lane in range(8):
            if lane not in self.started:
                self.leaf(dict(header, lane=lane), [], ray_start=True)

    def beats(self):
        out = list(self.prefix)
        for header, triangles in self.leaves:
            out.append(pack_header(header))
            out.extend(pack_triangle(t) for t in triangles)
        return out

    def batches(self):
        if self.slice_batches is not None:
            return self.slice_batches
        return leaf_batches(self.leaves, self.batch_max)


# ray setup

def ray_header(lane, origin, direction, tmax, use_axis_3=False):
    magnitudes = [abs(d) for d in direction]
    kz = magnitudes.index(max(magnitudes))
    kx = (kz + 1) % 3
    ky = (kx + 1) % 3
    if direction[kz] < 0:
        kx, ky = ky, kx
    sx = direction[kx] / direction[kz]
    sy = direction[ky] / direction[kz]
    sz = 1.0 / direction[kz]
    if use_axis_3 and kz == 2:
        kz = 3
    return {
        "org": vec(*origin), "sx": f(sx), "sy": f(sy), "sz": f(sz),
        "tmax": f(tmax),
        "kx": kx, "ky": ky, "kz": kz, "lane": lane,
    }


def axis_ray(lane, tmax=100.0, origin=(0.0, 0.0, 0.0)):
    return ray_header(lane, origin, (0.0, 0.0, 1.0), tmax)


def flat(points, z, prim, offset=(0.0, 0.0, 0.0)):
    v = [vec(x + offset[0], y + offset[1], z + offset[2]) for x, y in points]
    return tri(v[0], v[1], v[2], prim)


def hit_count(results):
    return sum(result_fields(r)["hit"] for r in results)


def expect_hits(stream, results, want, label):
    got = hit_count(results)
    if got != want:
        raise AssertionError("%s %s: %d hits, expected %d" % (stream.name, label, got, want))


# directed geometry

def shared_edge_groups():
    groups = []
    square = [(-1, -1), (1, -1), (1, 1), (-1, 1)]
    # diagonal edge through the origin
    first = [square[0], square[2], square[3]]
    second = [square[0], square[1], square[2]]
    groups.append(("diagonal", [first, second]))
    # vertical edge x = 0 and horizontal edge y = 0
    groups.append(("vertical", [[(0, -1), (0, 1), (-2, 0)], [(0, -1), (2, 0), (0, 1)]]))
    groups.append(("horizontal", [[(-1, 0), (1, 0), (0, 2)], [(-1, 0), (0, -2), (1, 0)]]))
    # edge off-centre with the ray through its middle
    groups.append(("offset", [[(-3, -1), (1, 1), (-3, 3)], [(-3, -1), (5, -3), (1, 1)]]))
    return groups


def fan(points):
    return [[(0, 0), points[i], points[(i + 1) % len(points)]] for i in range(len(points))]


def fan_groups():
    hexagon = [(2, 0), (1, 2), (-1, 2), (-2, 0), (-1, -2), (1, -2)]
    square = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    odd = [(3, 1), (-1, 2), (-2, -1), (0, -3), (2, -2)]
    # t-junction: the shared vertex lies on the edge of the lower triangle
    junction = [[(-2, 0), (2, 0), (0, -2)], [(-2, 0), (0, 0), (-1, 2)],
                [(0, 0), (2, 0), (1, 2)], [(0, 0), (1, 2), (-1, 2)]]
    return [("hexagon fan", fan(hexagon)), ("square fan", fan(square)),
            ("odd fan", fan(odd)), ("t-junction", junction)]


def windings(triangles, mode):
    if mode == 0:
        return triangles
    if mode == 1:
        return [[t[0], t[2], t[1]] for t in triangles]
    return [t if i % 2 == 0 else [t[0], t[2], t[1]] for i, t in enumerate(triangles)]


def directed():
    s = Stream("directed")
    base = axis_ray(0)
    s.start_idle_lanes(base)

    # leaf sizes 0, 1 and 16
    lane = 1
    header = axis_ray(lane, 50.0)
    s.leaf(header, [], ray_start=True)
    s.leaf(header, [flat([(-1, -1), (1, -1), (0, 1)], 7.0, 100)])
    sixteen = [flat([(-1 - i, -1), (1 + i, -1), (0, 1 + i)], 20.0 - i, 101 + i) for i in range(16)]
    results = s.leaf(dict(header, tmax=f(7.0)), sixteen)
    expect_hits(s, results, 2, "sixteen")

    # shared edges, both windings and mixed, several ray set-ups
    prim = 1000
    setups = [
        ("z", lambda lane: axis_ray(lane, 100.0), (0.0, 0.0, 0.0), 3.0),
        ("shifted", lambda lane: axis_ray(lane, 100.0, origin=(5.0, -3.0, 1.0)), (5.0, -3.0, 1.0), 3.0),
        ("sheared", lambda lane: ray_header(lane, (0.0, 0.0, 0.0), (0.25, 0.5, 1.0), 100.0), (1.0, 2.0, 0.0), 4.0),
        ("minus z", lambda lane: ray_header(lane, (0.0, 0.0, 10.0), (0.0, 0.0, -1.0), 100.0, use_axis_3=True), (0.0, 0.0, 0.0), 4.0),
    ]
    lane = 2
    for setup_name, make, offset, z in setups:
        for name, group in shared_edge_groups() + fan_groups():
            for mode in range(3):
                header = make(lane)
                triangles = []
                for points in windings(group, mode):
                    triangles.append(flat(points, z, prim, offset))
                    prim += 1
                results = s.leaf(header, triangles, ray_start=True, label=setup_name)
                expect_hits(s, results, 1, "%s %s winding %d" % (setup_name, name, mode))
                lane = 2 + (lane - 1) % 3

    # ray along x through a shared edge
    header = ray_header(5, (-4.0, 0.0, 0.0), (1.0, 0.0, 0.0), 100.0)
    edge_tris = [tri(vec(0, -1, -1), vec(0, 1, 1), vec(0, -1, 1), 300), tri(vec(0, -1, -1), vec(0, 1, -1), vec(0, 1, 1), 301)]
    expect_hits(s, s.leaf(header, edge_tris, ray_start=True), 1, "x edge")

    # ray on the line of an edge but outside the triangle
    header = axis_ray(5, 100.0)
    line_tris = [flat([(1, 0), (3, 0), (2, 2)], 2.0, 310), flat([(1, 0), (2, -2), (3, 0)], 2.0, 311),
                 flat([(0, 1), (0, 3), (-2, 2)], 2.0, 312), flat([(-1, -1), (-3, -3), (-1, -3)], 2.0, 313)]
    expect_hits(s, s.leaf(header, line_tris, ray_start=True), 0, "edge line")

    # specials
    lane = 6
    good = [(-1, -1), (1, -1), (0, 1)]
    reference = flat(good, 8.0, 399)
    specials = [
        ("nan vertex", tri((QNAN, f(-1), f(2)), vec(1, -1, 2), vec(0, 1, 2), 400), 0),
        ("inf vertex", tri((PINF, f(-1), f(2)), vec(1, -1, 2), vec(0, 1, 2), 401), 0),
        ("minus inf z", tri(vec(-1, -1, 2), (f(1), f(-1), NINF), vec(0, 1, 2), 402), 0),
        ("denormal as zero", tri((DENORMAL, f(-1), f(2)), vec(1, -1, 2), (DENORMAL | 0x80000000, f(1), f(2)), 403), 1),
        ("negative zeros", tri((f(-1), f(-1), f(2)), (f(1), f(-1), f(2)), (NEG_ZERO, f(1), f(2)), 404), 1),
        ("all zero", tri((0, 0, 0), (0, 0, 0), (0, 0, 0), 405), 0),
        ("degenerate", flat([(-1, -1), (1, 1), (2, 2)], 2.0, 406), 0),
        ("behind", flat(good, -2.0, 407), 0),
        ("at origin plane", flat(good, 0.0, 408), 0),
        ("denormal z", tri((f(-1), f(-1), DENORMAL), (f(1), f(-1), DENORMAL), (f(0), f(1), DENORMAL), 409), 0),
        ("largest primitive ID", flat(good, 3.0, 0xFFFFFFFF), 1),
    ]
    for name, special, want in specials:
        header = axis_ray(lane, 100.0)
        results = s.leaf(header, [special, reference], ray_start=True)
        if result_fields(results[0])["hit"] != want:
            raise AssertionError("directed %s" % name)
        lane = 6 if lane == 7 else 7

    header_specials = [
        ("tmax inf", dict(axis_ray(6), tmax=PINF), 2),
        ("tmax nan", dict(axis_ray(6), tmax=QNAN), 0),
        ("tmax zero", dict(axis_ray(6), tmax=0), 0),
        ("tmax negative", dict(axis_ray(6), tmax=f(-5.0)), 0),
        ("tmax denormal", dict(axis_ray(6), tmax=DENORMAL), 0),
        ("sz denormal", dict(axis_ray(6), sz=DENORMAL), 0),
        ("sz inf", dict(axis_ray(6), sz=PINF), 0),
        ("sx nan", dict(axis_ray(6), sx=QNAN), 0),
        ("origin nan", dict(axis_ray(6), org=(0, QNAN, 0)), 0),
        ("origin denormal", dict(axis_ray(6), org=(DENORMAL, DENORMAL, NEG_ZERO)), 2),
        ("tmax between", dict(axis_ray(6), tmax=f(5.0)), 1),
    ]
    for name, header, want in header_specials:
        results = s.leaf(header, [flat(good, 2.0, 420), reference], ray_start=True)
        expect_hits(s, results, want, name)

    # equal distances, lower primitive ID wins in any order
    lane = 4
    twin_a = flat(good, 3.0, 20)
    twin_b = flat(good, 3.0, 9)
    twin_c = flat([(-2, -2), (2, -2), (0, 2)], 3.0, 14)
    orders = [[[twin_a, twin_b]], [[twin_b, twin_a]], [[twin_a], [twin_b]], [[twin_b], [twin_a]],
              [[twin_c, twin_a], [twin_b]], [[twin_a], [twin_c], [twin_b, twin_c]]]
    for order in orders:
        header = axis_ray(lane, 100.0)
        for index, triangles in enumerate(order):
            s.leaf(header, triangles, ray_start=index == 0)
        ray = s.unit.rays[-1]
        if ray.prim != 9:
            raise AssertionError("equal distance order")

    # hit that rounds to tmax: det = 1.25, T = 1.25 + 7e, tmax = 1 + 6e
    # edge functions U = 0.5, V = 0.5, W = 0.25, so T = 0.5 + 0.5 * bz + 0.25 with bz = 1 + 14e
    points = [(-1.5, -1.25), (1.0, 1.0), (1.0, 0.5)]
    header = dict(axis_ray(3), tmax=f(1.0 + 6 * EPS))
    bz = 1.0 + 14 * EPS
    rounding = tri(vec(points[0][0], points[0][1], 1.0), vec(points[1][0], points[1][1], bz),
                   vec(points[2][0], points[2][1], 1.0), 500)
    results = s.leaf(header, [rounding], ray_start=True)
    fields = result_fields(results[0])
    if not fields["hit"] or fields["t"] != f(1.0 + 6 * EPS):
        raise AssertionError("tmax rounding case: %s" % fields)
    detail = evaluate(dict(header, tag=0), rounding)
    if detail["det"] != f(1.25) or detail["T"] != f(1.25 + 7 * EPS) or detail["P"] != f(1.25 + 8 * EPS):
        raise AssertionError("tmax rounding case construction")
    # two such hits on one ray, the lower primitive ID wins
    s.leaf(header, [dict(rounding, prim=503), dict(rounding, prim=502)], ray_start=True)
    if s.unit.rays[-1].prim != 502 or s.unit.rays[-1].t != f(1.0 + 6 * EPS):
        raise AssertionError("tmax rounding pair")

    # huge determinant
    header = {"org": (0, 0, 0), "sx": 0, "sy": 0, "sz": f(1.0), "tmax": f(1.0), "kx": 0, "ky": 1, "kz": 2, "lane": 0}
    huge = tri(vec(-2.0 ** 62, -2.0 ** 63, 0.5), vec(2.0 ** 62, -2.0 ** 63, 0.5), vec(0.0, 2.0 ** 63, 0.5), 600)
    results = s.leaf(header, [huge], ray_start=True)
    fields = result_fields(results[0])
    if not fields["hit"] or fields["t"] != f(0.5):
        raise AssertionError("huge determinant: %s" % fields)
    tiny = tri(vec(-2.0 ** -62, -2.0 ** -63, 0.5), vec(2.0 ** -62, -2.0 ** -63, 0.5), vec(0.0, 2.0 ** -63, 0.5), 601)
    s.leaf(header, [tiny], ray_start=True)

    # a hit whose distance overflows to infinity. The limit is tmax * |det| with tmax infinite and |det|
    # below one, so only the infinite operand makes it infinite
    small = [(x * 2.0 ** -10, y * 2.0 ** -10) for x, y in [(-1.0, -1.0), (0.5, 1.0), (0.25, 0.0)]]
    far = flat(small, 2.0 ** 40, 430)
    far_header = plane_header(0, sz=f(2.0 ** 100), tmax=PINF)
    if not is_hit(far_header, far) or evaluate(dict(far_header, tag=0), far)["t"] != PINF:
        raise AssertionError("directed far hit")

    # the specials again, spread by the packer over every slice and both start slots
    for repeat in range(16):
        lane = repeat % 8
        pair = [far] if repeat % 2 == 0 else [flat(good, -2.0, 431), far]
        s.leaf(dict(far_header, lane=lane), pair, ray_start=True, label="repeat")
        for name, special, want in specials:
            pair = [special, reference] if repeat % 2 == 0 else [reference, special]
            s.leaf(axis_ray(lane, 100.0), pair, ray_start=True, label="repeat")
            lane = (lane + 1) % 8
        for name, header, want in header_specials:
            s.leaf(dict(header, lane=lane), [flat(good, 2.0, 420), reference], ray_start=True, label="repeat")
            lane = (lane + 1) % 8

    closest_key_pairs(s)
    return s


def closest_key_pairs(s):
    # a triangle with det = 1 and edge functions 0.25, 0.25 and 0.5, so that t equals its z exactly
    points = [(-1.0, -1.0), (0.5, 1.0), (0.25, 0.0)]

    # the base alternates with its complement, so every bit above the first difference is seen both
    # at zero and at one (exponents 124 and 131 are complements)
    keys = []
    for bit in range(62, -1, -1):
        base_t, base_prim = (0x3E25A5A5, 0x5AC3A55A) if bit % 2 == 0 else (0x41DA5A5A, 0xA53C5AA5)
        if bit >= 32:
            low = (base_t & ~(1 << (bit - 32)), base_prim)
            high = (base_t | (1 << (bit - 32)), base_prim)
        else:
            low = (base_t, base_prim & ~(1 << bit))
            high = (base_t, base_prim | (1 << bit))
        keys.append((bit, low, high))

    # each lane steps through its ray registers, so every key pair meets every register of every lane
    for step in range(len(keys) * 4):
        bit, low, high = keys[step // 4]
        for lane in range(8):
            header = plane_header(lane, tmax=PINF)
            triangles = [flat(points, to_float(t), prim) for t, prim in (high, low, high)]
            results = s.leaf(header, triangles, ray_start=True, label="keys")
            for result, (t, prim) in zip(results, (high, low, high)):
                fields = result_fields(result)
                if not fields["hit"] or fields["t"] != t or fields["prim"] != prim:
                    raise AssertionError("closest-hit key bit %d: %s" % (bit, fields))
            first = ((high[0] << 32) | high[1]) ^ ((low[0] << 32) | low[1])
            if first.bit_length() - 1 != bit or s.unit.rays[-1].prim != low[1] or s.unit.rays[-1].t != low[0]:
                raise AssertionError("closest-hit key bit %d pair" % bit)


def shear_cancellations():
    # the first vertex lies beside the ray at z = 1 + 2^-23, with shear 1 + d * 2^-23 and coordinate
    # 1 + (d + 1) * 2^-23, so its shear fma cancels to -d * 2^-46, a single bit at window position 1 to 23.
    # The two edges through that vertex carry it into the barycentrics.
    s = Stream("cancel")
    prim = 0x70000
    misses = [flat([(4, 4), (6, 4), (5, 6)], 2.0, 0x7FFF0 + k) for k in range(3)]

    # leaves of misses alone fill every slice queue ahead of the first group
    for leaf in range(32):
        s.leaf(plane_header(leaf % 8, tmax=f(100.0)), misses, ray_start=True)

    lane = 0
    for position in range(1, 24):
        d = 1 << (position - 1)
        for axis in range(2):
            near = (0, fp(0, 0, d + 1)) if axis else (fp(0, 0, d + 1), 0)
            far = (f(-1), f(1)) if axis else (f(1), f(-1))
            shear = [0, 0]
            shear[axis] = fp(0, 0, d)
            header = plane_header(0, sx=shear[0], sy=shear[1], tmax=f(100.0))
            triangle = plane_triangle([near, (f(1), f(1)), far], [fp(0, 0, 1), 0, 0], prim)
            detail = evaluate(dict(header, tag=0), triangle)
            if not detail["hit"] or detail["sheared"][0][axis] != fp(1, position - 47):
                raise AssertionError("shear cancellation at position %d: %s" % (position, detail))

            # two misses per leaf keep all eight testers busy, and eight leaves in a row then reach every slice
            for repeat in range(8):
                results = s.leaf(dict(header, lane=lane), [triangle] + misses[:2], ray_start=True)
                expect_hits(s, results, 1, "shear cancellation")
                lane = (lane + 1) % 8
            prim += 1
    return s


# random geometry

def unit_vector(rng):
    while True:
        d = [rng.uniform(-1, 1) for _ in range(3)]
        n = math.sqrt(sum(x * x for x in d))
        if 0.1 < n <= 1:
            return [x / n for x in d]


def random_triangle(rng, origin, direction, tmax, prim, hit_rate):
    kind = rng.random()
    size = 10 ** rng.uniform(-2, 1)
    if kind < hit_rate:
        t = rng.uniform(0.0, tmax * 1.3 if math.isfinite(tmax) else 200.0)
        point = [origin[i] + t * direction[i] for i in range(3)]
        weights = [rng.uniform(-0.15, 1) for _ in range(3)]
        if weights[2] < 0.05:
            weights[2] = 0.05
        r0 = [rng.uniform(-size, size) for _ in range(3)]
        r1 = [rng.uniform(-size, size) for _ in range(3)]
        r2 = [-(weights[0] * r0[i] + weights[1] * r1[i]) / weights[2] for i in range(3)]
        vertices = [[point[i] + r[i] for i in range(3)] for r in (r0, r1, r2)]
    elif kind < hit_rate + 0.05:
        # slivers and shared-vertex near hits
        t = rng.uniform(0.5, 50.0)
        point = [origin[i] + t * direction[i] for i in range(3)]
        vertices = [point, [point[i] + rng.uniform(-size, size) for i in range(3)],
                    [point[i] + rng.uniform(-size, size) * 1e-4 for i in range(3)]]
    else:
        centre = [rng.uniform(-30, 30) for _ in range(3)]
        vertices = [[centre[i] + rng.uniform(-size, size) * 3 for i in range(3)] for _ in range(3)]
    return tri(vec(*vertices[0]), vec(*vertices[1]), vec(*vertices[2]), prim)


class RandomRays:
    def __init__(self, stream, rng, hit_rate):
        self.stream = stream
        self.rng = rng
        self.hit_rate = hit_rate
        self.rays = [None] * 8
        self.prim = rng.randint(0, 1 << 20)

    def start(self, lane, count):
        rng = self.rng
        origin = [rng.uniform(-20, 20) for _ in range(3)]
        direction = unit_vector(rng)
        tmax = rng.choice([rng.uniform(5, 100), rng.uniform(5, 100), rng.uniform(5, 100), float("inf")])
        header = ray_header(lane, origin, direction, tmax, use_axis_3=rng.random() < 0.2)
        self.rays[lane] = {"origin": origin, "direction": direction, "header": header}
        return self.leaf(lane, count, True)

    def leaf(self, lane, count, ray_start=False):
        rng = self.rng
        ray = self.rays[lane]
        header = ray["header"]
        if not ray_start and rng.random() < 0.7:
            # traversal has seen the closest distance so far
            header = dict(header, tmax=self.stream.current_t(lane))
            ray["header"] = header
        tmax = to_float(header["tmax"])
        triangles = []
        for _ in range(count):
            self.prim = (self.prim + rng.randint(1, 3)) & 0xFFFFFFFF
            triangles.append(random_triangle(rng, ray["origin"], ray["direction"], tmax, self.prim, self.hit_rate))
        return self.stream.leaf(header, triangles, ray_start)


def random_case(name, seed, triangles, low, high, batch_max=4):
    s = Stream(name, batch_max)
    rng = random.Random(seed)
    rays = RandomRays(s, rng, 0.35)
    for lane in range(8):
        rays.start(lane, rng.randint(low, high))
    total = sum(len(t) for _, t in s.leaves)
    while total < triangles:
        lane = rng.randrange(8)
        count = rng.randint(low, high)
        if rng.random() < 0.25:
            rays.start(lane, count)
        else:
            rays.leaf(lane, count)
        total += count
    return s


def burst():
    s = Stream("burst")
    rng = random.Random(31)
    rays = RandomRays(s, rng, 0.4)
    for lane in range(8):
        if lane != 5:
            rays.start(lane, 2)
    rays.start(5, rng.randint(2, 4))
    for index in range(1, 20):
        if index == 12:
            rays.start(5, rng.randint(2, 4))
        else:
            rays.leaf(5, rng.randint(2, 4))
    rays.leaf(0, 3)
    return s


def workload():
    s = Stream("workload")
    rng = random.Random(7001)
    rays = RandomRays(s, rng, 0.08)
    total = 0
    while total < 12000:
        # every lane starts a new ray, then the rays continue interleaved
        for lane in range(8):
            total += len(rays.start(lane, rng.randint(4, 8)))
        pending = []
        for lane in range(8):
            pending += [lane] * rng.randint(2, 4)
        rng.shuffle(pending)
        for lane in pending:
            total += len(rays.leaf(lane, rng.randint(4, 8)))
    return s


def reset_pair():
    first = random_case("reset0", 4242, 60, 0, 6)
    second = random_case("reset1", 4243, 60, 0, 6)
    # beats left over from a record cut by the reset, dropped while a header is expected
    leftover = [pack_triangle(t) for t in first.leaves[-1][1][:3]] or [pack_triangle(tri(vec(0, 0, 1), vec(1, 0, 1), vec(0, 1, 1), 1))]
    second.prefix = leftover
    return [first, second]


def marked():
    s = Stream("marked")

    # v2.y of a marked triangle is 0x12345678, whose bits 232:230 and 242:239 would read as lane 1 and tag 8
    # in a header. The apex lies just above the ray, which passes at y = -0.5.
    apex = 0x12345678

    def wedge(z, prim, mark=False):
        return dict(tri(vec(-1, -1, z), vec(1, -1, z), (f(0), apex, f(z)), prim), marked=mark)

    def aside(z, prim):
        return flat([(2, -1), (4, -1), (3, 1)], z, prim)

    # lane 3 leaf with its second and fourth triangles marked
    header = axis_ray(3, 100.0, origin=(0.0, -0.5, 0.0))
    results = s.leaf(header, [wedge(6.0, 0x300), wedge(4.0, 0x301, True), aside(2.0, 0x302), wedge(3.0, 0x303, True)],
                     ray_start=True)
    expect_hits(s, results, 3, "lane 3")
    if s.unit.rays[-1].prim != 0x303:
        raise AssertionError("marked: the closest hit of lane 3 is not on a marked triangle")
    header = axis_ray(4, 50.0, origin=(0.0, -0.5, 0.0))
    expect_hits(s, s.leaf(header, [wedge(5.0, 0x400), wedge(2.0, 0x401)], ray_start=True), 2, "lane 4")

    # two batches for one slice queue, a marked triangle inside the first
    first = dict(axis_ray(2, 100.0, origin=(0.0, -0.5, 0.0)), ray_start=1)
    second = dict(axis_ray(3, 20.0, origin=(0.0, -0.5, 0.0)), ray_start=1)
    s.slice_batches = [(first, 5, [wedge(5.0, 0x100), wedge(3.0, 0x101, True), aside(2.0, 0x102)]),
                       (second, 7, [wedge(8.0, 0x200), aside(1.0, 0x201)])]
    return s


# arithmetic corners for the slice case

def fp(sign, exponent, fraction=0):
    return (sign << 31) | ((exponent + 127) << 23) | (fraction & 0x7FFFFF)


def plane_header(lane, sx=0, sy=0, sz=None, tmax=PINF, org=(0, 0, 0)):
    # sheared coordinates equal the vertex coordinates when sx = sy = 0 and the origin is zero
    return {"org": org, "sx": sx, "sy": sy, "sz": f(1.0) if sz is None else sz, "tmax": tmax,
            "kx": 0, "ky": 1, "kz": 2, "lane": lane}


def plane_triangle(points, zs, prim):
    v = [(points[i][0], points[i][1], zs[i]) for i in range(3)]
    return tri(v[0], v[1], v[2], prim)


def is_hit(header, triangle):
    return evaluate(dict(header, tag=0), triangle)["hit"]


def surround(rng, radius):
    # three points whose angular gaps are all below 180 degrees, so the origin is inside
    angle = rng.uniform(0, 2 * math.pi)
    points = []
    for step in range(3):
        theta = angle + step * 2 * math.pi / 3 + rng.uniform(-0.5, 0.5)
        r = radius * rng.uniform(0.5, 2.0)
        points.append([r * math.cos(theta), r * math.sin(theta)])
    return points


def translate_alignment(rng):
    # v - origin with exponent differences of 23 to 28, both operand orders, on every translate operation
    leaves = []
    prim = 0x10000
    # the smaller operand's fraction: exactly one (a tie at some differences), one ulp above, or random
    fractions = [lambda: 0, lambda: 1, lambda: rng.getrandbits(23)]
    index = 0
    for difference in range(23, 29):
        for component in range(3):
            for larger in ("vertex", "origin"):
                for subtract in (True, False):
                    for small_fraction in fractions:
                        for large_power in (True, False):
                            vertex = index % 3
                            index += 1
                            for attempt in range(50):
                                points = surround(rng, 2.0)
                                zs = [rng.uniform(1.0, 8.0) for _ in range(3)]
                                target = [points[k] + [zs[k]] for k in range(3)]
                                value = target[vertex][component]
                                sign = 1 if value < 0 else 0
                                exponent = int(math.floor(math.log2(abs(value))))
                                large = fp(0, exponent, 0 if large_power else rng.getrandbits(23))
                                small = fp(0, exponent - difference, small_fraction())
                                origin = [f(rng.uniform(-4.0, 4.0)) for _ in range(3)]
                                if larger == "vertex":
                                    chosen = large | (sign << 31)
                                    origin[component] = small | ((sign if subtract else 1 - sign) << 31)
                                else:
                                    origin[component] = large | ((1 - sign) << 31)
                                    chosen = small | (((1 - sign) if subtract else sign) << 31)
                                vertices = []
                                for k in range(3):
                                    coordinates = [f(to_float(origin[i]) + target[k][i]) for i in range(3)]
                                    if k == vertex:
                                        coordinates[component] = chosen
                                    vertices.append(tuple(coordinates))
                                triangle = tri(vertices[0], vertices[1], vertices[2], prim)
                                header = plane_header(index % 8, org=tuple(origin), tmax=f(1000.0))
                                if is_hit(header, triangle):
                                    break
                            else:
                                raise AssertionError("translate alignment: no hit for difference %d" % difference)
                            leaves.append((header, [triangle]))
                            prim += 1
    return leaves


def fma_range(rng):
    # results below 2^-126 and above the range in every FMA operation of the shear, edge, distance and normalize steps
    leaves = []
    prim = 0x20000
    one = f(1.0)
    lane = 0

    def add(header, triangles):
        nonlocal lane
        leaves.append((dict(header, lane=lane % 8), triangles))
        lane += 1

    # shear: product below the range with a zero addend, cancellation below the range, product above the range
    for vertex in range(3):
        for axis in range(2):
            for sign in range(2):
                for kind in ("product", "cancel", "overflow"):
                    # the vertex lies on the line x = 0 (or y = 0), the other two on its far side
                    height = rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 2.0)
                    spread = [rng.uniform(0.5, 2.0) for _ in range(4)]
                    near = [(0, f(height)), (f(spread[0]), f(-height * spread[1])), (f(-spread[2]), f(-height * spread[3]))]
                    if axis == 1:
                        near = [(y, x) for x, y in near]
                    points = [None, None, None]
                    for step in range(3):
                        points[(vertex + step) % 3] = near[step]
                    zs = [f(rng.uniform(1.0, 4.0)) for _ in range(3)]
                    shear = [0, 0]
                    point = list(points[vertex])
                    if kind == "product":
                        shear[axis] = fp(sign, -70, rng.getrandbits(23))
                        zs[vertex] = fp(0, -60, rng.getrandbits(23))
                    elif kind == "cancel":
                        shear[axis] = fp(sign, -52, rng.getrandbits(23))
                        zs[vertex] = fp(0, -52, rng.getrandbits(23))
                        product = to_float(shear[axis]) * to_float(zs[vertex])
                        point[axis] = from_float(product)
                    else:
                        shear[axis] = fp(sign, 100, rng.getrandbits(23))
                        zs[vertex] = fp(0, 40, rng.getrandbits(23))
                    points[vertex] = tuple(point)
                    header = plane_header(0, sx=shear[0], sy=shear[1])
                    add(header, [plane_triangle(points, zs, prim)])
                    prim += 1

    # edge products: vertex i on the y axis and vertex j on the x axis, so only x_i * y_j leaves the range
    for i in range(3):
        for j in range(3):
            if i == j:
                continue
            k = 3 - i - j
            for kind in ("under", "under", "over"):
                sx = rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 2.0)
                sy = rng.choice([-1.0, 1.0]) * rng.uniform(0.5, 2.0)
                if kind == "under":
                    small_x = fp(rng.getrandbits(1), -rng.randint(64, 100), rng.getrandbits(23))
                    small_y = fp(rng.getrandbits(1), -rng.randint(64, 100), rng.getrandbits(23))
                    far = 1.0
                else:
                    small_x = fp(rng.getrandbits(1), 65, rng.getrandbits(23))
                    small_y = fp(rng.getrandbits(1), 65, rng.getrandbits(23))
                    far = 2.0 ** 66
                points = [None, None, None]
                points[i] = (small_x, f(sy))
                points[j] = (f(sx), small_y)
                a = rng.uniform(0.5, 2.0) * far
                points[k] = (f(-sx * a), f(-sy * a))
                zs = [f(rng.uniform(1.0, 4.0)) for _ in range(3)]
                add(plane_header(0), [plane_triangle(points, zs, prim)])
                prim += 1

    # scaled test product tmax * |det|
    for kind in range(8):
        points = surround(rng, 0.05 if kind < 4 else 2.0)
        points = [(f(x), f(y)) for x, y in points]
        zs = [f(rng.uniform(1.0, 4.0)) for _ in range(3)]
        if kind < 4:
            tmax = fp(0, -126 + kind, rng.getrandbits(23))
        elif kind < 7:
            tmax = fp(0, 127, rng.getrandbits(23))
        else:
            tmax = 0x7F7FFFFF
        add(plane_header(0, tmax=tmax), [plane_triangle(points, zs, prim)])
        prim += 1

    # distance chain: p1 = U * Az, p2 and p3 by fma, T = Sz * p3
    for kind in ("p1", "p2", "p3", "t", "p1 over", "t over"):
        for repeat in range(2):
            radius = {"p1": 0.1, "p1 over": 4.0, "t": 0.01}.get(kind, 1.0)
            points = [(f(x), f(y)) for x, y in surround(rng, radius)]
            sz = one
            if kind == "p1":
                zs = [fp(0, -rng.randint(120, 126), rng.getrandbits(23)) for _ in range(3)]
            elif kind == "p1 over":
                zs = [fp(0, 127, rng.getrandbits(23)) for _ in range(3)]
            elif kind == "t":
                zs = [f(rng.uniform(1.0, 4.0)) for _ in range(3)]
                sz = fp(0, -125, rng.getrandbits(23))
            elif kind == "t over":
                zs = [f(rng.uniform(1024.0, 4096.0)) for _ in range(3)]
                sz = fp(0, 126, rng.getrandbits(23))
            else:
                zs = [fp(0, -100, rng.getrandbits(23)) for _ in range(3)]
                if kind == "p2":
                    zs[0] = fp(0, -103, rng.getrandbits(23))
                detail = evaluate(dict(plane_header(0), tag=0), plane_triangle(points, zs, prim))
                if kind == "p2":
                    p1 = to_float(mul(detail["u"], zs[0]))
                    zs[1] = f(-p1 / to_float(detail["v"]))
                else:
                    p2 = to_float(fma(detail["v"], zs[1], mul(detail["u"], zs[0])))
                    zs[2] = f(-p2 / to_float(detail["w"]))
            add(plane_header(0, sz=sz), [plane_triangle(points, zs, prim)])
            prim += 1

    # normalize: U * r, V * r and T * r just below 2^-126 when the determinant significand is near 2
    for kind in ("u", "v", "t"):
        for repeat in range(3):
            width = rng.uniform(1.6, 1.95)
            small = fp(0, -62, rng.getrandbits(20))
            tiny = fp(0, -64, 0)
            flat_points = [(f(-width), 0), (0, tiny | SIGN_BIT), (small, tiny)]
            if kind == "v":
                flat_points = [flat_points[2], flat_points[0], flat_points[1]]
            zs = [one, one, one]
            sz = one
            if kind == "t":
                flat_points = [(f(x), f(y)) for x, y in surround(rng, 2.0 ** -20)]
                detail = evaluate(dict(plane_header(0), tag=0), plane_triangle(flat_points, zs, prim))
                sz = f(2.0 ** -126 * 1.01 / abs(to_float(detail["T"])))
            add(plane_header(0, sz=sz), [plane_triangle(flat_points, zs, prim)])
            prim += 1
    return leaves


def adder_range(rng):
    # translate, edge and determinant sums below 2^-126 and above the range on both adders
    leaves = []
    prim = 0x28000
    lane = 0
    for vertex in range(3):
        for component in range(3):
            for kind in ("under", "over"):
                for attempt in range(50):
                    points = surround(rng, 2.0)
                    target = [points[k] + [rng.uniform(1.0, 8.0)] for k in range(3)]
                    origin = [f(rng.uniform(-4.0, 4.0)) for _ in range(3)]
                    if kind == "under":
                        origin[component] = fp(rng.getrandbits(1), -126, rng.getrandbits(22))
                        chosen = origin[component] + rng.randint(1, 1 << 20)
                    else:
                        sign = rng.getrandbits(1)
                        origin[component] = fp(sign, 127, rng.getrandbits(23))
                        chosen = fp(1 - sign, 127, rng.getrandbits(23))
                    vertices = []
                    for k in range(3):
                        coordinates = [f(to_float(origin[i]) + target[k][i]) for i in range(3)]
                        if k == vertex:
                            coordinates[component] = chosen
                        vertices.append(tuple(coordinates))
                    triangle = tri(vertices[0], vertices[1], vertices[2], prim)
                    header = plane_header(lane % 8, org=tuple(origin), tmax=f(1000.0))
                    if kind == "over" or is_hit(header, triangle):
                        break
                leaves.append((header, [triangle]))
                lane += 1
                prim += 1

    # an edge through the ray whose two products differ by less than 2^-126, so the edge is flushed to zero
    header = plane_header(3)
    triangles = []
    for edge in range(3):
        found = 0
        while found < 3:
            scale_ = 2.0 ** -62
            p = [rng.uniform(0.5, 2.0) * rng.choice([-1, 1]) for _ in range(2)]
            ratio = rng.uniform(0.5, 2.0)
            first = (f(p[0] * scale_), f(p[1] * scale_))
            second = [f(-p[0] * ratio * scale_), f(-p[1] * ratio * scale_)]
            second[rng.getrandbits(1)] += rng.randint(-2, 2)
            left = to_float(mul(second[0], first[1]))
            right = to_float(mul(second[1], first[0]))
            if not 0 < abs(left - right) < 2.0 ** -126:
                continue
            far = (f(-(p[1] + rng.uniform(-0.3, 0.3)) * rng.choice([-1, 1])), f((p[0] + rng.uniform(-0.3, 0.3)) * rng.choice([-1, 1])))
            ordered = [None, None, None]
            ordered[(edge + 1) % 3] = first
            ordered[(edge + 2) % 3] = tuple(second)
            ordered[edge] = far
            triangles.append(plane_triangle(ordered, [f(2.0)] * 3, prim))
            prim += 1
            found += 1
    leaves.append((header, triangles))

    # edge products near 2^127 with opposite signs, and edges near 2^127 summed in the determinant
    big = 2.0 ** 63.7
    over = [plane_triangle([(f(-big), f(-big)), (f(big), f(-big)), (f(0), f(big))], [f(2.0)] * 3, prim),
            plane_triangle([(f(-big), f(-1)), (f(big), f(-1)), (f(0), f(big))], [f(2.0)] * 3, prim + 1),
            plane_triangle([(f(-1), f(-big)), (f(1), f(-big)), (f(big), f(big))], [f(2.0)] * 3, prim + 2)]
    leaves.append((plane_header(4), over))
    return leaves


def edge_cancellations(rng):
    # an edge through or next to the ray, so the edge subtraction or the shear fma cancels most bits
    leaves = []
    prim = 0x30000
    for index in range(48):
        direction = unit_vector(rng)
        origin = [rng.uniform(-8, 8) for _ in range(3)]
        header = ray_header(index % 8, origin, direction, 1000.0)
        t = rng.uniform(1.0, 20.0)
        hit_point = [origin[i] + t * direction[i] for i in range(3)]
        along = unit_vector(rng)
        offset = 10 ** rng.uniform(-7, -3) * rng.choice([-1, 1])
        side = unit_vector(rng)
        b = [hit_point[i] + rng.uniform(0.5, 3) * along[i] + offset * side[i] for i in range(3)]
        c = [hit_point[i] - rng.uniform(0.5, 3) * along[i] for i in range(3)]
        a = [hit_point[i] + rng.uniform(0.5, 3) * side[i] * rng.choice([-1, 1]) for i in range(3)]
        if index % 4 == 3:
            # a vertex on the ray line, so its sheared x and y cancel in the fma
            a = [hit_point[i] + rng.uniform(-1e-5, 1e-5) for i in range(3)]
        vertices = [a, b, c]
        rng.shuffle(vertices)
        leaves.append((header, [tri(vec(*vertices[0]), vec(*vertices[1]), vec(*vertices[2]), prim)]))
        prim += 1
    return leaves


def integer_grid(rng):
    # coordinates of 12 to 14 significant bits, so the products are often exact ties or short of one by a sticky bit
    leaves = []
    prim = 0x40000
    for leaf in range(20):
        shear = [0, 0]
        if leaf % 2:
            shear = [f(rng.randint(-15, 15) / 16.0), f(rng.randint(-15, 15) / 16.0)]
        header = plane_header(leaf % 8, sx=shear[0], sy=shear[1], tmax=f(2.0 ** 20))
        triangles = []
        while len(triangles) < 12:
            radius = 2 ** rng.randint(11, 13)
            points = []
            for x, y in surround(rng, radius):
                points.append((f(round(x)), f(round(y))))
            zs = [f(rng.randint(1 << 10, 1 << 14)) for _ in range(3)]
            triangle = plane_triangle(points, zs, prim)
            if is_hit(header, triangle) or rng.random() < 0.1:
                triangles.append(triangle)
                prim += 1
        leaves.append((header, triangles))
    return leaves


def infinite_coordinates(rng):
    # an infinite sheared coordinate reaches the ownership compares, but its edge is then infinite or NaN and never zero
    leaves = []
    prim = 0x50000
    header = plane_header(5, tmax=PINF)
    triangles = []
    for vertex in range(3):
        for axis in range(3):
            for infinity in (PINF, NINF):
                points = [(f(-1), f(-1)), (f(1), f(-1)), (f(0), f(1))]
                zs = [f(2.0), f(2.0), f(2.0)]
                coordinates = [list(points[k]) + [zs[k]] for k in range(3)]
                coordinates[vertex][axis] = infinity
                triangles.append(tri(tuple(coordinates[0]), tuple(coordinates[1]), tuple(coordinates[2]), prim))
                prim += 1
    # two vertices at the same infinite height, and a shear that overflows to infinity
    triangles.append(tri((f(-1), PINF, f(2)), (f(1), PINF, f(2)), vec(0, -1, 2), prim))
    triangles.append(tri((NINF, f(1), f(2)), (NINF, f(-1), f(2)), vec(1, 0, 2), prim + 1))
    leaves.append((header, triangles))
    sheared = plane_header(6, sx=fp(0, 120), sy=fp(1, 120), tmax=PINF)
    leaves.append((sheared, [tri(vec(-1, -1, 2), (f(1), f(-1), fp(0, 20)), vec(0, 1, 2), prim + 2)]))
    return leaves


def tie_edges(rng):
    # one edge exactly through the ray, in each edge position, rising, falling and horizontal both ways, both windings
    leaves = []
    prim = 0x58000
    triangles = []
    for edge in range(3):
        for direction in ((1, 2), (-3, 1), (2, -1), (-1, -2), (1, 0), (-1, 0), (0, 1), (0, -1)):
            for side in (1, -1):
                first = rng.randint(1, 4)
                second = rng.randint(1, 4)
                start = (f(-first * direction[0]), f(-first * direction[1]))
                end = (f(second * direction[0]), f(second * direction[1]))
                reach = rng.randint(1, 4)
                along = rng.randint(-2, 2)
                third = (f(side * -direction[1] * reach + along * direction[0]), f(side * direction[0] * reach + along * direction[1]))
                ordered = [None, None, None]
                ordered[(edge + 1) % 3] = start
                ordered[(edge + 2) % 3] = end
                ordered[edge] = third
                triangles.append(plane_triangle(ordered, [f(rng.randint(1, 8))] * 3, prim))
                prim += 1
    for start in range(0, len(triangles), 16):
        leaves.append((plane_header(start // 16 % 8, tmax=f(100.0)), triangles[start:start + 16]))
    return leaves


def infinite_operands(rng):
    # an infinite first operand of a distance product while the other operand stays small
    leaves = []
    prim = 0x5C000
    for sign in (0, 1):
        points = [(f(x), f(y)) for x, y in surround(rng, 0.1)]
        triangle = plane_triangle(points, [f(1.0)] * 3, prim)
        leaves.append((plane_header(sign, sz=PINF | (sign << 31), tmax=PINF), [triangle]))
        prim += 1
    # one edge product overflows, so that edge is infinite while the other two stay finite
    big = f(1.5 * 2.0 ** 64)
    for edge in range(3):
        for sign in (1, -1):
            small = f(2.0 ** -4 * rng.uniform(1.0, 1.9))
            near = [(f(-1.0 * sign), big | (SIGN_BIT if sign < 0 else 0)), (big | (SIGN_BIT if sign < 0 else 0), f(-1.0 * sign)),
                    (small | (SIGN_BIT if sign > 0 else 0), small | (SIGN_BIT if sign > 0 else 0))]
            ordered = [None, None, None]
            ordered[(edge + 1) % 3] = near[0]
            ordered[(edge + 2) % 3] = near[1]
            ordered[edge] = near[2]
            zs = [f(2.0 ** -4 * rng.uniform(1.0, 1.9)) for _ in range(3)]
            leaves.append((plane_header(edge + 2), [plane_triangle(ordered, zs, prim)]))
            prim += 1
    return leaves


def seed_sensitive(detail):
    # a seed one unit off in its last place changes r for this determinant
    m = 0x3F800000 | (detail["det"] & 0x7FFFFF)
    seed = rcp_seed(m)

    def newton(r0):
        return fma(r0, fma(m ^ SIGN_BIT, r0, ONE), r0)

    r = newton(seed)
    return newton(seed + 256) != r or newton(seed - 256) != r


def seed_segments(rng, per_segment):
    # random hits, each of the 64 seed segments taken by several determinants that expose a seed error
    leaves = []
    prim = 0x60000
    counts = [0] * 64
    lane = 0
    while min(counts) < per_segment:
        direction = unit_vector(rng)
        origin = [rng.uniform(-20, 20) for _ in range(3)]
        header = ray_header(lane % 8, origin, direction, float("inf"), use_axis_3=rng.random() < 0.2)
        triangles = []
        for attempt in range(400):
            if len(triangles) == 16:
                break
            triangle = random_triangle(rng, origin, direction, 100.0, prim, 1.0)
            detail = evaluate(dict(header, tag=0), triangle)
            if not detail["hit"]:
                continue
            segment = (detail["det"] >> 17) & 63
            if counts[segment] >= per_segment or not seed_sensitive(detail):
                continue
            counts[segment] += 1
            triangles.append(triangle)
            prim += 1
        if triangles:
            leaves.append((header, triangles))
            lane += 1
    return leaves


def slice_case():
    s = Stream("slice", 16)
    rng = random.Random(99)
    source = directed()
    extra = random_case("slice random", 1234, 120, 1, 16)
    total = 0
    # the shifted and reversed-axis edge groups, the repeated specials and the closest-hit keys only
    # concern the top, so the slice skips them
    leaves = []
    for header, triangles in [leaf for leaf, label in zip(source.leaves, source.labels) if label not in ("shifted", "minus z", "repeat", "keys")] + extra.leaves:
        leaves.append((header, triangles))
        total += len(triangles)
        if total >= 300:
            break
    # each group draws from its own generator, so a change to one group leaves the others as they are
    groups = [translate_alignment, fma_range, adder_range, edge_cancellations, integer_grid, infinite_coordinates,
              tie_edges, infinite_operands, lambda rng: seed_segments(rng, 8)]
    for index, group in enumerate(groups):
        leaves += group(random.Random(2027 + index))
    batches = []
    for header, triangles in leaves:
        if "ray_start" not in header:
            header = dict(header, ray_start=1, count=len(triangles))
        s.leaf(header, triangles, header["ray_start"] == 1)
        tag = rng.randrange(16)
        start = 0
        while start < len(triangles):
            size = rng.randint(1, min(16, len(triangles) - start))
            batches.append((header, tag, triangles[start:start + size]))
            start += size
    s.slice_batches = batches
    s.slice_only = True
    return s


def all_cases():
    cases = [directed(), random_case("random1", 1, 600, 0, 16), random_case("random2", 2, 600, 0, 16),
             burst(), workload(), random_case("batch16", 16, 6000, 12, 16, batch_max=16), shear_cancellations()]
    cases += reset_pair()
    cases.append(slice_case())
    cases.append(marked())
    return cases
