import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from tester import pack_result, test_triangle  # noqa: E402

MARKER = 1 << 383
WORD = 0xFFFFFFFF


# beat formats

def pack_header(header, count=None, tag=0):
    org = header["org"]
    beat = org[0] | (org[1] << 32) | (org[2] << 64)
    beat |= (header["sx"] << 96) | (header["sy"] << 128) | (header["sz"] << 160)
    beat |= header["tmax"] << 192
    beat |= (header["kx"] << 224) | (header["ky"] << 226) | (header["kz"] << 228)
    beat |= header["lane"] << 230
    beat |= int(header["ray_start"]) << 233
    beat |= (header["count"] if count is None else count) << 234
    beat |= tag << 239
    return beat | MARKER


def unpack_header(beat):
    def word(i):
        return (beat >> (32 * i)) & WORD
    return {
        "org": (word(0), word(1), word(2)),
        "sx": word(3), "sy": word(4), "sz": word(5), "tmax": word(6),
        "kx": (beat >> 224) & 3, "ky": (beat >> 226) & 3, "kz": (beat >> 228) & 3,
        "lane": (beat >> 230) & 7,
        "ray_start": (beat >> 233) & 1,
        "count": (beat >> 234) & 31,
        "tag": (beat >> 239) & 15,
    }


def pack_triangle(triangle):
    beat = 0
    for index, vertex in enumerate((triangle["v0"], triangle["v1"], triangle["v2"])):
        for axis in range(3):
            beat |= vertex[axis] << (96 * index + 32 * axis)
    beat |= triangle["prim"] << 288

    # a marked triangle is still a triangle wherever one is due
    if triangle.get("marked"):
        beat |= MARKER
    return beat


def unpack_triangle(beat):
    def word(i):
        return (beat >> (32 * i)) & WORD
    return {
        "v0": (word(0), word(1), word(2)),
        "v1": (word(3), word(4), word(5)),
        "v2": (word(6), word(7), word(8)),
        "prim": word(9),
    }


# result fields

def result_fields(result):
    return {
        "lane": result & 7,
        "tag": (result >> 3) & 15,
        "hit": (result >> 7) & 1,
        "t": (result >> 8) & WORD,
        "u": (result >> 40) & WORD,
        "v": (result >> 72) & WORD,
        "prim": (result >> 104) & WORD,
    }


# closest-hit register

class Ray:
    def __init__(self, lane, tmax):
        self.lane = lane
        self.hit = 0
        self.t = tmax
        self.u = 0
        self.v = 0
        self.prim = 0
        self.leaves = 0
        self.triangles = 0

    def update(self, result):
        fields = result_fields(result)
        if not fields["hit"]:
            return
        better = (not self.hit or fields["t"] < self.t
                  or (fields["t"] == self.t and fields["prim"] < self.prim))
        if better:
            self.hit = 1
            self.t = fields["t"]
            self.u = fields["u"]
            self.v = fields["v"]
            self.prim = fields["prim"]

    def record(self, tag=0):
        return pack_result(self.lane, tag, self.hit, self.t, self.u, self.v, self.prim)

    def ray_line(self):
        return (min(self.leaves, 255) << 152) | (min(self.triangles, 255) << 144) | self.record()


# unit model

class Unit:
    def __init__(self):
        self.registers = [[None, None] for _ in range(8)]
        self.current = [0] * 8
        self.rays = []
        self.leaves = []
        self.discarded = 0

    def start_ray(self, lane, tmax):
        self.current[lane] ^= 1
        ray = Ray(lane, tmax)
        self.registers[lane][self.current[lane]] = ray
        self.rays.append(ray)
        return ray

    def run_leaf(self, header, triangles, tag=0):
        lane = header["lane"]
        if header["ray_start"]:
            self.start_ray(lane, header["tmax"])
        ray = self.registers[lane][self.current[lane]]
        if ray is None:
            raise ValueError("leaf on lane %d before its first ray start" % lane)
        ray.leaves += 1
        ray.triangles += len(triangles)
        results = []
        for triangle in triangles:
            result = test_triangle(dict(header, tag=tag), triangle)
            ray.update(result)
            results.append(result)
        self.leaves.append({"header": header, "triangles": triangles, "results": results, "ray": ray})
        return results

    def run_beats(self, beats):
        position = 0
        while position < len(beats):
            beat = beats[position]
            position += 1
            if not beat & MARKER:
                # a triangle beat where a header is expected is dropped
                self.discarded += 1
                continue
            header = unpack_header(beat)
            count = header["count"]
            triangles = [unpack_triangle(b) for b in beats[position:position + count]]
            if len(triangles) < count:
                raise ValueError("stream ends inside a leaf")
            position += count
            self.run_leaf(header, triangles)
        return self.rays


# slice queue stream

def split_batches(count, batch_max):
    sizes = []
    while count > 0:
        sizes.append(min(batch_max, count))
        count -= sizes[-1]
    return sizes


def slice_stream(batches):
    # batches: (header, tag, triangles); returns queue entries and expected results
    entries = []
    results = []
    for header, tag, triangles in batches:
        if not 1 <= len(triangles) <= 16:
            raise ValueError("batch of %d triangles" % len(triangles))
        entries.append(pack_header(header, count=len(triangles), tag=tag))
        for triangle in triangles:
            entries.append(pack_triangle(triangle))
            results.append(test_triangle(dict(header, tag=tag), triangle))
    return entries, results


def leaf_batches(leaves, batch_max):
    # leaves: (header, triangles) in stream order; tag is the leaf index on its lane modulo 16
    per_lane = [0] * 8
    batches = []
    for header, triangles in leaves:
        tag = per_lane[header["lane"]] % 16
        per_lane[header["lane"]] += 1
        start = 0
        for size in split_batches(len(triangles), batch_max):
            batches.append((header, tag, triangles[start:start + size]))
            start += size
    return batches
