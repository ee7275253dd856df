#!/usr/bin/env python3
"""Write score-compare vectors with the expected verdict from exact integers."""
import random
import sys

COV_MIN, COV_MAX = -(1 << 33), (1 << 33) - 1
VAR_MAX = (1 << 33) - 1


def beats(cov_s, var_s, cov_b, var_b):
    return cov_s * abs(cov_s) * var_b > cov_b * abs(cov_b) * var_s


def verdict(cov_s, var_s, eligible, has_best, cov_b, var_b):
    if not eligible or var_s == 0:
        return 0
    if not has_best:
        return 1
    return int(beats(cov_s, var_s, cov_b, var_b))


def near_ties(rng):
    """Candidate and best whose two products differ by one unit or one bit."""
    out = []
    # small operands, L - R = +-1
    for _ in range(40):
        cov_b = rng.randint(1, 1 << 16)
        var_s = rng.randint(1, VAR_MAX // (cov_b * cov_b))
        delta = rng.choice((-1, 1))
        var_b = cov_b * cov_b * var_s + delta
        if 0 < var_b <= VAR_MAX:
            sign = rng.choice((-1, 1))
            out.append((sign, var_s, sign * cov_b, var_b))
    # large operands, L - R = +-2^k
    for _ in range(40):
        c = 1 << rng.randint(20, 33)
        var_s = rng.randint(1, VAR_MAX - 1) & ~1
        var_b = var_s + rng.choice((-1, 1)) * (1 << rng.randint(0, 2))
        var_b = min(max(var_b, 1), VAR_MAX)
        for sign_s, sign_b in ((1, 1), (-1, -1), (1, -1), (-1, 1)):
            cs = sign_s * c if sign_s < 0 or c <= COV_MAX else COV_MAX
            cb = sign_b * c if sign_b < 0 or c <= COV_MAX else COV_MAX
            out.append((cs, var_s, cb, var_b))
    # one flipped bit in one operand of otherwise equal sides
    for _ in range(40):
        cov = rng.randint(1, COV_MAX)
        var = rng.randint(1, VAR_MAX)
        bit = rng.randint(0, 32)
        var2 = var ^ (1 << bit)
        if var2 == 0:
            continue
        sign = rng.choice((-1, 1))
        out.append((sign * cov, var, sign * cov, var2))
        out.append((sign * cov, var2, sign * cov, var))
    return out


def corners():
    big = [COV_MIN, COV_MIN + 1, COV_MAX, -COV_MAX, 0, 1, -1]
    vars_ = [0, 1, VAR_MAX, VAR_MAX - 1, 1 << 32]
    out = []
    for cs in big:
        for cb in big:
            for vs in vars_:
                for vb in (1, VAR_MAX, 1 << 32):
                    out.append((cs, vs, cb, vb))
    return out


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    rng = random.Random(seed)
    cases = []
    for cs, vs, cb, vb in corners():
        cases.append((cs, vs, 1, 1, cb, vb))
    for cs, vs, cb, vb in near_ties(rng):
        cases.append((cs, vs, 1, 1, cb, vb))
    # equal scores, the earlier position keeps its place
    for _ in range(100):
        cs = rng.randint(COV_MIN, COV_MAX)
        vs = rng.randint(1, VAR_MAX)
        cases.append((cs, vs, 1, 1, cs, vs))
        k = rng.randint(2, 3)
        if abs(cs) * k <= COV_MAX and vs * k * k <= VAR_MAX:
            cases.append((cs * k, vs * k * k, 1, 1, cs, vs))
    # no best yet, ineligible candidates
    for _ in range(100):
        cs = rng.randint(COV_MIN, COV_MAX)
        vs = rng.choice((0, rng.randint(1, VAR_MAX)))
        cases.append((cs, vs, rng.randint(0, 1), 0, rng.randint(COV_MIN, COV_MAX), rng.randint(0, VAR_MAX)))
        cases.append((cs, vs, 0, 1, 0, 1))
    # random over the whole range and over the range the engine can reach
    for _ in range(3000):
        if rng.random() < 0.5:
            cs, cb = rng.randint(COV_MIN, COV_MAX), rng.randint(COV_MIN, COV_MAX)
            vs, vb = rng.randint(0, VAR_MAX), rng.randint(1, VAR_MAX)
        else:
            lim = 1 << rng.randint(1, 30)
            cs, cb = rng.randint(-lim, lim), rng.randint(-lim, lim)
            vs, vb = rng.randint(0, lim), rng.randint(1, lim)
        cases.append((cs, vs, 1, 1, cb, vb))
    with open(path, "w") as f:
        for cs, vs, el, hb, cb, vb in cases:
            win = verdict(cs, vs, el, hb, cb, vb)
            f.write("%09x %09x %x %x %09x %09x %x\n" % (
                cs & ((1 << 34) - 1), vs, el, hb, cb & ((1 << 34) - 1), vb, win))
    print("%d vectors" % len(cases))


if __name__ == "__main__":
    main()
