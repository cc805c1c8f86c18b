import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fp32 import (ONE, abs_, add, eq, fma, gt, is_nan, is_zero, lt, mul, neg,  # noqa: E402
                  rcp_seed, scale, sub)


def axis(k):
    return 2 if k == 3 else k


def owns(p, q):
    # top-left rule on the sheared plane
    return gt(q[1], p[1]) or (eq(q[1], p[1]) and lt(q[0], p[0]))


def edge_passes(e, det, p, q):
    if gt(det, 0) and gt(e, 0):
        return True
    if lt(det, 0) and lt(e, 0):
        return True
    return is_zero(e) and (owns(p, q) != lt(det, 0))


def evaluate(header, triangle):
    org = header["org"]
    sx, sy, sz, tmax = header["sx"], header["sy"], header["sz"], header["tmax"]
    kx, ky, kz = axis(header["kx"]), axis(header["ky"]), axis(header["kz"])

    # translate
    a = [sub(triangle["v0"][i], org[i]) for i in range(3)]
    b = [sub(triangle["v1"][i], org[i]) for i in range(3)]
    c = [sub(triangle["v2"][i], org[i]) for i in range(3)]

    # shear
    sheared = []
    for p in (a, b, c):
        px = fma(neg(sx), p[kz], p[kx])
        py = fma(neg(sy), p[kz], p[ky])
        sheared.append((px, py))
    (ax, ay), (bx, by), (cx, cy) = sheared

    # edges
    u = sub(mul(cx, by), mul(cy, bx))
    v = sub(mul(ax, cy), mul(ay, cx))
    w = sub(mul(bx, ay), mul(by, ax))

    # determinant
    det = add(add(u, v), w)

    # distance
    p = mul(u, a[kz])
    p = fma(v, b[kz], p)
    p = fma(w, c[kz], p)
    t_raw = mul(sz, p)

    # scaled test
    s = (det >> 31) & 1
    t_signed = t_raw ^ (s << 31)
    limit = mul(tmax, abs_(det))

    # normalize
    m = 0x3F800000 | (det & 0x7FFFFF)
    exponent = ((det >> 23) & 0xFF) - 127
    r0 = rcp_seed(m)
    err = fma(neg(m), r0, ONE)
    r = fma(r0, err, r0)
    t_scaled = mul(t_signed, r)
    u_scaled = mul(u, r)
    v_scaled = mul(v, r)
    t = scale(t_scaled, -exponent)
    bu = scale(u_scaled, -exponent) ^ (s << 31)
    bv = scale(v_scaled, -exponent) ^ (s << 31)

    # hit decision
    pa, pb, pc = sheared
    no_nan = not any(is_nan(x) for x in (u, v, w, det, t_raw, limit))
    edges = (edge_passes(u, det, pb, pc), edge_passes(v, det, pc, pa), edge_passes(w, det, pa, pb))
    hit = no_nan and not is_zero(det) and all(edges) and gt(t_signed, 0) and lt(t_signed, limit)
    if not hit:
        t = bu = bv = 0
    return {
        "a": a, "b": b, "c": c, "sheared": sheared, "u": u, "v": v, "w": w, "det": det,
        "T": t_raw, "Ts": t_signed, "P": limit, "edges": edges, "hit": hit,
        "t": t, "bu": bu, "bv": bv,
    }


def pack_result(lane, tag, hit, t, u, v, prim):
    return ((lane & 7) | ((tag & 15) << 3) | (int(hit) << 7) | (t << 8) | (u << 40)
            | (v << 72) | ((prim & 0xFFFFFFFF) << 104))


def test_triangle(header, triangle):
    # miss results keep the triangle primitive ID
    result = evaluate(header, triangle)
    return pack_result(header["lane"], header.get("tag", 0), result["hit"], result["t"],
                       result["bu"], result["bv"], triangle["prim"])
