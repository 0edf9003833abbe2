"""Group update and inversion from the plan's formulas, used until the reference model lands."""

from math import comb


def noise(sample, decisions, taps):
    """decisions holds d[k], d[k-1], d[k-2] as +1 or -1."""
    target = sum(tap * decision for tap, decision in zip(taps, decisions))
    return max(-511, sample - target)


def group_update(cov, products, valid, leak):
    """cov: [c11, c22, c12] loop values; products: per lane (p11, p22, p12); valid: per lane."""
    count = sum(valid)
    result = []
    for index, value in enumerate(cov):
        drive = 0
        for lane, lane_valid in enumerate(valid):
            if not lane_valid:
                continue
            after = sum(valid[lane + 1:])
            scaled = 256 * products[lane][index]
            drive += (scaled >> leak) - after * (scaled >> (2 * leak))
        value = value - count * (value >> leak) + comb(count, 2) * (value >> (2 * leak)) + drive
        result.append(value)
    return result


def invert(a, b, c, vref, det_floor):
    det = a * c - b * b
    if det <= 64 * det_floor:
        return 1024, 1024, True
    u1 = c - b
    u2 = a - b
    s = abs(u1) + abs(u2)
    weights = []
    for u in (u1, u2):
        if 4 * vref * s > det:
            q = 2048 * abs(u) // s
        else:
            q = 8192 * vref * abs(u) // det
        weights.append(-q if u < 0 else q)
    return weights[0], weights[1], False
