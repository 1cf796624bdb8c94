#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_kurtosis.py
# Vector generator for the kpb_kurtosis unit test
# ----------------------------------------------------------------------------

"""Vectors for the kpb_kurtosis unit test."""

import argparse
import math
import os
import random

W = {"n": 9, "s1": 18, "s2": 27, "s3": 36, "s4": 45, "k": 16, "nmin": 9}


def pol_ab(n, s1, s2, s3, s4):
    a = n * s2 - s1 * s1
    b = n**3 * s4 - 4 * n * n * s1 * s3 + 6 * n * s1 * s1 * s2 - 3 * s1**4
    return a, b


def pol_pass(n, sums, k_lo, k_hi, a_min):
    a, b = pol_ab(n, *sums)
    return a >= max(a_min, 1) and k_lo * a * a <= 4096 * b <= k_hi * a * a


def golden(v):
    return int(
        v["n"] >= v["n_min"]
        and pol_pass(v["n"], v["v"], v["k_lo"], v["k_hi"], v["a_min"])
        and pol_pass(v["n"], v["h"], v["k_lo"], v["k_hi"], v["a_min"])
    )


def window_sums(xs):
    return (sum(xs), sum(x * x for x in xs), sum(x**3 for x in xs), sum(x**4 for x in xs))


def clip(x):
    return max(-512, min(511, int(x)))


def kurt4096(n, sums):
    """Floor and ceiling of 4096*B/A^2, or None when A <= 0."""
    a, b = pol_ab(n, *sums)
    if a <= 0:
        return None
    num, den = 4096 * b, a * a
    fl = num // den
    ce = -((-num) // den)
    return fl, ce


def k16(x):
    return max(0, min(0xFFFF, x))


def gen_samples(rng, kind, mask):
    """256 samples of one polarization, zero where mask is False."""
    xs = []
    if kind == "uniform":
        xs = [rng.randint(-512, 511) for _ in range(256)]
    elif kind == "gauss":
        sig = rng.choice([1, 3, 10, 40, 100, 200])
        mu = rng.choice([0, 0, 0, rng.randint(-50, 50)])
        xs = [clip(round(rng.gauss(mu, sig))) for _ in range(256)]
    elif kind == "sine":
        amp = rng.randint(1, 511)
        per = rng.uniform(2.5, 64)
        ph = rng.uniform(0, 2 * math.pi)
        on0 = rng.randint(0, 255)
        on1 = rng.randint(on0, 256)
        noise = rng.choice([0, 1, 5, 20])
        xs = []
        for i in range(256):
            s = amp * math.sin(2 * math.pi * i / per + ph) if on0 <= i < on1 else 0
            xs.append(clip(round(s + rng.gauss(0, noise))))
    elif kind == "pulsed":
        base = rng.choice([2, 10, 50])
        xs = [clip(round(rng.gauss(0, base))) for _ in range(256)]
        for _ in range(rng.randint(1, 6)):
            p0 = rng.randint(0, 255)
            amp = rng.randint(100, 511)
            for i in range(p0, min(256, p0 + rng.randint(1, 20))):
                xs[i] = clip(amp * math.sin(i) + rng.gauss(0, base))
    elif kind == "saturated":
        xs = [rng.choice([-512, 511]) for _ in range(256)]
    elif kind == "satmax":
        xs = [-512] * 256
    elif kind == "const":
        c = rng.randint(-512, 511)
        xs = [c] * 256
    elif kind == "twolevel":
        a = rng.randint(1, 512)
        xs = [a if (i % 2) else -a for i in range(256)]
        rng.shuffle(xs)
    elif kind == "sparse":
        xs = [0] * 256
        for _ in range(rng.randint(1, 8)):
            xs[rng.randint(0, 255)] = rng.randint(-512, 511)
    elif kind == "smallint":
        xs = [rng.randint(-2, 2) for _ in range(256)]
    else:
        raise ValueError(kind)
    return [x if m else 0 for x, m in zip(xs, mask)]


def gen_mask(rng):
    mode = rng.random()
    if mode < 0.35:
        return [True] * 256
    if mode < 0.7:
        p = rng.random()
        return [rng.random() >= p * 0.3 for _ in range(256)]
    if mode < 0.85:
        m = [True] * 256
        b0 = rng.randint(0, 255)
        for i in range(b0, min(256, b0 + rng.randint(1, 255))):
            m[i] = False
        return m
    if mode < 0.95:
        p = rng.random()
        return [rng.random() < p for _ in range(256)]
    return [False] * 256 if rng.random() < 0.5 else [i == 0 for i in range(256)]


KINDS = ["uniform", "gauss", "gauss", "sine", "pulsed", "saturated", "satmax",
         "const", "twolevel", "sparse", "smallint"]


def choose_bounds(rng, n, vs, hs):
    """k_lo, k_hi, a_min, n_min chosen near the window's own values."""
    kv = kurt4096(n, vs)
    kh = kurt4096(n, hs)
    cands = [k for k in (kv, kh) if k is not None]
    mode = rng.random()
    if len(cands) == 2 and mode < 0.5:
        # Both polarizations inside unless the offset pushes one out
        k_lo = k16(min(cands[0][0], cands[1][0]) + rng.choice([-1, 0, 0, 1, -rng.randint(0, 3000)]))
        k_hi = k16(max(cands[0][1], cands[1][1]) + rng.choice([-1, 0, 0, 1, rng.randint(0, 3000)]))
    elif cands and mode < 0.7:
        fl, ce = rng.choice(cands)
        k_lo = k16(fl + rng.choice([-1, 0, 0, 1, -rng.randint(0, 5000)]))
        k_hi = k16(ce + rng.choice([-1, 0, 0, 1, rng.randint(0, 5000)]))
    elif mode < 0.85:
        k_lo = rng.choice([0, 8192, 10240, 12288 - 2048])
        k_hi = rng.choice([12288 + 2048, 16384, 20480, 0xFFFF])
    else:
        k_lo = rng.randint(0, 0xFFFF)
        k_hi = rng.randint(k_lo, 0xFFFF)
    av, _ = pol_ab(n, *vs)
    ah, _ = pol_ab(n, *hs)
    m = rng.random()
    if m < 0.6:
        a_min = rng.choice([0, 0, 1, 2, 100])
    elif m < 0.85:
        a = rng.choice([av, ah])
        a_min = max(0, min(0xFFFF, a + rng.choice([-1, 0, 1])))
    else:
        a_min = rng.randint(0, 0xFFFF)
    m = rng.random()
    if m < 0.7:
        n_min = rng.choice([0, 1, 16, min(n, 128)])
    elif m < 0.9:
        n_min = max(0, min(511, n + rng.choice([-1, 0, 1])))
    else:
        n_min = rng.randint(0, 511)
    return k_lo, k_hi, a_min, n_min


def vec_window(rng):
    mask = gen_mask(rng)
    n = sum(mask)
    vk = rng.choice(KINDS)
    hk = vk if rng.random() < 0.5 else rng.choice(KINDS)
    vs = window_sums(gen_samples(rng, vk, mask))
    hs = window_sums(gen_samples(rng, hk, mask))
    k_lo, k_hi, a_min, n_min = choose_bounds(rng, n, vs, hs)
    return dict(n=n, v=vs, h=hs, k_lo=k_lo, k_hi=k_hi, a_min=a_min, n_min=n_min)


def vec_equal(rng):
    """Balanced +-a on m of N samples, where 4096*B/A^2 = 4096*N/m."""
    n = rng.randint(1, 256)
    def one():
        m = rng.choice([x for x in range(2, n + 1, 2)] or [0])
        a = rng.randint(1, 512)
        xs = [a] * (m // 2) + [-a] * (m // 2) + [0] * (n - m)
        return window_sums(xs)
    vs, hs = one(), one()
    cands = [k for k in (kurt4096(n, vs), kurt4096(n, hs)) if k is not None]
    if cands:
        fl, ce = rng.choice(cands)
        k_lo = k16(fl + rng.choice([-1, 0, 0, 1]))
        k_hi = k16(ce + rng.choice([-1, 0, 0, 1]))
        if len(cands) == 2 and rng.random() < 0.5:
            k_lo = k16(min(cands[0][0], cands[1][0]) + rng.choice([0, 0, 1]))
            k_hi = k16(max(cands[0][1], cands[1][1]) + rng.choice([-1, 0, 0]))
    else:
        k_lo, k_hi = 0, 0xFFFF
    return dict(n=n, v=vs, h=hs, k_lo=k_lo, k_hi=k_hi,
                a_min=rng.choice([0, 1]), n_min=rng.choice([0, n, n + 1]))


def rnd_field(rng, bits, signed):
    m = rng.random()
    if m < 0.15:
        u = rng.choice([0, (1 << bits) - 1, 1 << (bits - 1), (1 << (bits - 1)) - 1, 1])
    elif m < 0.3:
        u = rng.getrandbits(rng.randint(1, bits))
    else:
        u = rng.getrandbits(bits)
    if signed and u >= 1 << (bits - 1):
        u -= 1 << bits
    return u


def vec_raw(rng):
    n = rnd_field(rng, 9, False)
    def one():
        return (rnd_field(rng, 18, True), rnd_field(rng, 27, False),
                rnd_field(rng, 36, True), rnd_field(rng, 45, False))
    vs, hs = one(), one()
    if rng.random() < 0.5:
        k_lo, k_hi, a_min, n_min = choose_bounds(rng, n, vs, hs)
    else:
        k_lo, k_hi = rng.getrandbits(16), rng.getrandbits(16)
        a_min, n_min = rng.getrandbits(16), rng.getrandbits(9)
    return dict(n=n, v=vs, h=hs, k_lo=k_lo, k_hi=k_hi, a_min=a_min, n_min=n_min)


def vec_extreme(rng):
    """Corners of the port widths."""
    n = rng.choice([0, 1, 255, 256, 511])
    def one():
        return (rng.choice([-(1 << 17), (1 << 17) - 1, 0, -1, 1]),
                rng.choice([0, (1 << 27) - 1, 1]),
                rng.choice([-(1 << 35), (1 << 35) - 1, 0, -1]),
                rng.choice([0, (1 << 45) - 1, 1 << 44]))
    vs, hs = one(), one()
    k_lo, k_hi, a_min, n_min = choose_bounds(rng, n, vs, hs)
    return dict(n=n, v=vs, h=hs, k_lo=k_lo, k_hi=k_hi, a_min=a_min, n_min=n_min)


def passing_window(rng):
    """A consistent window with bounds chosen so that it passes."""
    for _ in range(100):
        mask = gen_mask(rng)
        n = sum(mask)
        if n < 2:
            continue
        vk = rng.choice(["uniform", "gauss", "sine", "pulsed", "saturated", "twolevel"])
        vs = window_sums(gen_samples(rng, vk, mask))
        hs = window_sums(gen_samples(rng, vk, mask))
        kv, kh = kurt4096(n, vs), kurt4096(n, hs)
        if kv is None or kh is None:
            continue
        k_lo, k_hi = min(kv[0], kh[0]), max(kv[1], kh[1])
        if k_hi > 0xFFFF:
            continue
        v = dict(n=n, v=vs, h=hs, k_lo=k_lo, k_hi=k_hi, a_min=0, n_min=n)
        if golden(v):
            return v
    return v


def bad_c_sums(rng, n, k_lo, k_hi):
    """Inconsistent sums with A >= 1 and C <= 0, or None if none is found."""
    for _ in range(50):
        s2 = rng.getrandbits(rng.randint(1, 27))
        lim = math.isqrt(max(0, n * s2 - 1))
        s1 = rng.randint(-min(lim, (1 << 17)), min(lim, (1 << 17) - 1))
        if s1 == 0:
            continue
        mag = (3 * s2 * s2) // (4 * abs(s1)) + rng.randint(0, 1 << rng.randint(0, 35))
        if mag >= (1 << 35):
            continue
        s3 = mag if s1 > 0 else -mag
        c = 3 * s2 * s2 - 4 * s1 * s3
        s4 = min((-c) // n - rng.randint(0, 3), (1 << 45) - 1)
        if s4 < 0:
            continue
        return (s1, s2, s3, s4)
    return None


def vec_one_off(rng):
    """A passing window with one condition moved onto or just past its edge."""
    v = passing_window(rng)
    n = v["n"]
    p = rng.choice(["v", "h"])
    a, _ = pol_ab(n, *v[p])
    m = rng.randrange(5)
    if m == 0 and a <= 0xFFFF + 1:
        v["a_min"] = max(0, min(0xFFFF, a + rng.choice([0, 1])))
    elif m == 1:
        v["n_min"] = min(511, n + rng.choice([0, 1]))
    elif m == 2:
        fl, ce = kurt4096(n, v[p])
        if rng.random() < 0.5:
            v["k_lo"] = k16(fl + rng.choice([0, 1]))
        else:
            v["k_hi"] = k16(ce + rng.choice([-1, 0]))
    else:
        for _ in range(200):
            s = bad_c_sums(rng, v["n"], v["k_lo"], v["k_hi"])
            if s is not None:
                v[p] = s
                break
            v = passing_window(rng)
    return v


def hexf(x, bits):
    return format(x & ((1 << bits) - 1), "x")


def fmt(v):
    f = [hexf(v["n"], 9)]
    for p in ("v", "h"):
        s1, s2, s3, s4 = v[p]
        f += [hexf(s1, 18), hexf(s2, 27), hexf(s3, 36), hexf(s4, 45)]
    f += [hexf(v["k_lo"], 16), hexf(v["k_hi"], 16), hexf(v["a_min"], 16),
          hexf(v["n_min"], 9), str(golden(v))]
    return " ".join(f)


def check_ranges(v):
    assert 0 <= v["n"] < 512
    for p in ("v", "h"):
        s1, s2, s3, s4 = v[p]
        assert -(1 << 17) <= s1 < (1 << 17)
        assert 0 <= s2 < (1 << 27)
        assert -(1 << 35) <= s3 < (1 << 35)
        assert 0 <= s4 < (1 << 45)


def main():
    ap = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--count", type=int, default=8000)
    ap.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "cases", "kurtosis_vectors.txt"))
    args = ap.parse_args()
    rng = random.Random(args.seed)
    vecs = []
    for i in range(args.count):
        r = i % 10
        if r < 4:
            v = vec_window(rng)
        elif r < 6:
            v = vec_equal(rng)
        elif r < 8:
            v = vec_raw(rng)
        elif r < 9:
            v = vec_one_off(rng)
        else:
            v = vec_extreme(rng)
        check_ranges(v)
        vecs.append(v)
    npass = sum(golden(v) for v in vecs)
    # Bounds on or one off 4096*B/A^2
    eq = near = 0
    for v in vecs:
        for p in ("v", "h"):
            a, b = pol_ab(v["n"], *v[p])
            if a < 1:
                continue
            for k in (v["k_lo"], v["k_hi"]):
                d = 4096 * b - k * a * a
                if d == 0:
                    eq += 1
                elif abs(d) <= a * a:
                    near += 1
    with open(args.out, "w") as f:
        f.write("# generated by tests/unit/gen_kurtosis.py --seed %d --count %d; "
                "fields: n v_s1 v_s2 v_s3 v_s4 h_s1 h_s2 h_s3 h_s4 k_lo k_hi a_min n_min pass\n"
                % (args.seed, args.count))
        for v in vecs:
            f.write(fmt(v) + "\n")
    print("gen_kurtosis: %d vectors, %d pass, %d exact-equality and %d one-off bounds, to %s"
          % (len(vecs), npass, eq, near, os.path.normpath(args.out)))


if __name__ == "__main__":
    main()
