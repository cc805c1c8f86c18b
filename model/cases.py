import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fp32 import from_float, to_float  # noqa: E402
from tester import evaluate  # noqa: E402
from unit import Unit, leaf_batches, pack_header, pack_triangle, result_fields  # noqa: E402

EPS = 2.0 ** -23
QNAN = 0x7FC00000
PINF = 0x7F800000
NINF = 0xFF800000
DENORMAL = 0x00000123
NEG_ZERO = 0x80000000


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


def slice_case():
    s = Stream("slice", 16)
    rng = random.Random(99)
    source = directed()
    extra = random_case("slice random", 1234, 120, 1, 16)
    batches = []
    total = 0
    # the shifted and reversed-axis edge groups repeat the others, so the slice skips them
    leaves = [leaf for leaf, label in zip(source.leaves, source.labels) if label not in ("shifted", "minus z")]
    for header, triangles in leaves + extra.leaves:
        s.leaf(header, triangles, header["ray_start"] == 1)
        tag = rng.randrange(16)
        start = 0
        while start < len(triangles):
            size = rng.randint(1, min(16, len(triangles) - start))
            batches.append((header, tag, triangles[start:start + size]))
            start += size
        total += len(triangles)
        if total >= 300:
            break
    s.slice_batches = batches
    s.slice_only = True
    return s


def all_cases():
    cases = [directed(), random_case("random1", 1, 600, 0, 16), random_case("random2", 2, 600, 0, 16),
             burst(), workload(), random_case("batch16", 16, 6000, 12, 16, batch_max=16)]
    cases += reset_pair()
    cases.append(slice_case())
    return cases
