"""Writes random and corner vectors for the estimate and inversion unit tests, with expected results."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
import rcb_model  # noqa: E402


def as_sign(bit):
    return 1 if bit else -1


# ESTIMATE

class Segment:
    def __init__(self, seeds, taps, leak):
        self.seeds = seeds          # record format c11, c22, c12
        self.taps = taps
        self.leak = leak
        self.groups = []            # (y1 list, y2 list, dec bits, era bits, stall cycles)
        self.cut = False            # reset while its groups are in flight, no snapshot


def expected_snapshot(segment, lanes):
    cov = rcb_model.seed(segment.seeds)
    for y1, y2, dec, era, _ in segment.groups:
        products = []
        valid = []
        for lane in range(lanes):
            decisions = [as_sign(dec >> (lane + 2) & 1), as_sign(dec >> (lane + 1) & 1), as_sign(dec >> lane & 1)]
            n1 = rcb_model.noise(y1[lane], decisions, segment.taps)
            n2 = rcb_model.noise(y2[lane], decisions, segment.taps)
            products.append((n1 * n1, n2 * n2, n1 * n2))
            valid.append((era >> lane) & 7 == 0)
        cov = rcb_model.cov_group_update(cov, products, valid, segment.leak)
    return rcb_model.snapshot(cov)


def stream_segment(rng, lanes, seeds, taps, leak, groups, first, sigma, erasure_rate, stall_rate):
    """Groups from one run of positions: decisions, erasures and samples share the history."""
    segment = Segment(seeds, taps, leak)
    count = groups * lanes + 2
    decisions = [rng.getrandbits(1) for _ in range(count)]
    erasures = [1 if rng.random() < erasure_rate else 0 for _ in range(count)]
    if first:
        erasures[0] = erasures[1] = 1
    for group in range(groups):
        base = group * lanes
        y1 = []
        y2 = []
        for lane in range(lanes):
            k = base + lane + 2
            target = sum(tap * as_sign(decisions[k - index]) for index, tap in enumerate(taps))
            for samples in (y1, y2):
                value = round(target / 3 + rng.gauss(0, sigma))
                samples.append(max(-128, min(127, value)))
        dec = sum(decisions[base + bit] << bit for bit in range(lanes + 2))
        era = sum(erasures[base + bit] << bit for bit in range(lanes + 2))
        stall = rng.choice([1, 2, 5]) if rng.random() < stall_rate else 0
        segment.groups.append((y1, y2, dec, era, stall))
    return segment


def random_seeds(rng):
    return [rng.randrange(1 << 21), rng.randrange(1 << 21), rng.randrange(-(1 << 21), 1 << 21)]


def random_taps(rng):
    return [rng.randrange(-128, 128) for _ in range(3)]


def estimate_segments(rng, lanes):
    full = 512 // lanes
    segments = []

    # ordinary traffic, both leak limits and the register reset value
    for leak in [6, 2, 10, 3, 4, 5, 7, 8, 9, 6, 2, 10]:
        seeds = random_seeds(rng) if rng.random() < 0.5 else [2048, 2048, 0]
        segments.append(stream_segment(rng, lanes, seeds, random_taps(rng), leak, full, rng.random() < 0.3,
                                       rng.choice([4, 20, 60]), rng.choice([0.0, 0.05, 0.3]), 0.2))

    # noise at both clip limits: taps of -128 give a target of +-384
    for leak in (2, 10, 6):
        segment = Segment([(1 << 21) - 1, 0, -(1 << 21)], [-128, -128, -128], leak)
        for group in range(full):
            low = group % 2 == 0
            dec = 0 if low else (1 << (lanes + 2)) - 1
            sample = -128 if low else 127
            other = rng.choice([-128, 127, 0])
            segment.groups.append(([sample] * lanes, [other if lane % 2 else sample for lane in range(lanes)],
                                   dec, 0, 0))
        segments.append(segment)

    # seeds at the record limits with quiet and loud noise
    for seeds in ([(1 << 21) - 1, (1 << 21) - 1, (1 << 21) - 1], [0, 0, -(1 << 21)], [1, 1, 0]):
        for sigma in (0, 100):
            segments.append(stream_segment(rng, lanes, seeds, random_taps(rng), rng.choice([2, 10]), full // 4,
                                           False, sigma, 0.1, 0.5))

    # every erasure pattern of a group, with loud random noise
    patterns = list(range(1 << (lanes + 2)))
    for leak in (2, 10, 5):
        segment = Segment(random_seeds(rng), random_taps(rng), leak)
        for era in patterns * 2:
            y1 = [rng.randrange(-128, 128) for _ in range(lanes)]
            y2 = [rng.randrange(-128, 128) for _ in range(lanes)]
            segment.groups.append((y1, y2, rng.getrandbits(lanes + 2), era, rng.choice([0, 0, 1])))
        segments.append(segment)

    # segments cut by a reset while their groups are in flight
    for groups in (full // 2, 3):
        segment = stream_segment(rng, lanes, random_seeds(rng), random_taps(rng), 6, groups, False, 40, 0.1, 0.2)
        segment.cut = True
        segments.insert(rng.randrange(1, len(segments)), segment)

    # short segments, a single group among them, with starts right after the snapshot
    for groups in (1, 1, 2, 3, 7):
        segments.append(stream_segment(rng, lanes, random_seeds(rng), random_taps(rng), rng.randrange(2, 11),
                                       groups, False, 40, 0.2, 0.5))
    return segments


def write_estimate(path, rng, lanes):
    segments = estimate_segments(rng, lanes)
    with open(path, "w") as out:
        for segment in segments:
            c11, c22, c12 = segment.seeds
            taps = sum((tap & 0xFF) << (8 * index) for index, tap in enumerate(segment.taps))
            gap = rng.choice([0, 0, 1, 3])
            tag = "A" if segment.cut else "S"
            out.write(f"{tag} {c11:x} {c22:x} {c12 & 0x3FFFFF:x} {taps:x} {segment.leak} {len(segment.groups)} {gap}\n")
            for y1, y2, dec, era, stall in segment.groups:
                word1 = sum((value & 0xFF) << (8 * lane) for lane, value in enumerate(y1))
                word2 = sum((value & 0xFF) << (8 * lane) for lane, value in enumerate(y2))
                out.write(f"G {word1:x} {word2:x} {dec:x} {era:x} {stall}\n")
            if segment.cut:
                continue
            snap11, snap22, snap12 = expected_snapshot(segment, lanes)
            out.write(f"E {snap11:x} {snap22:x} {snap12 & 0x3FFFFF:x}\n")
        out.write("X\n")
    return sum(1 for segment in segments if not segment.cut)


# INVERSION

def inversion_cases(rng):
    cases = []
    top = (1 << 21) - 1

    def add(a, b, c, vref, det_floor):
        cases.append((a, b, c, vref, det_floor))

    # segments as the estimate gives them: variances 1 to 10,000 in record units of 1/8
    for _ in range(400):
        v1 = rng.randrange(8, 80000)
        v2 = rng.randrange(8, 80000)
        rho = rng.uniform(-0.99, 0.99)
        b = int(rho * (v1 * v2) ** 0.5)
        add(v1, b, v2, rng.choice([rng.randrange(65536), 256, 100, 1]), rng.choice([0, rng.randrange(1 << 20)]))

    # full-range operands
    for _ in range(400):
        add(rng.randrange(top + 1), rng.randrange(-(1 << 21), 1 << 21), rng.randrange(top + 1),
            rng.randrange(65536), rng.choice([0, rng.randrange(1 << 32)]))

    # determinant at the floor and one above it
    for _ in range(60):
        a = rng.randrange(1, top + 1)
        c = rng.randrange(1, top + 1)
        limit = int((a * c) ** 0.5)
        b = rng.randrange(-limit, limit + 1)
        det = a * c - b * b
        det -= det % 64
        b = int(round((a * c - det) ** 0.5))
        det = a * c - b * b
        if det > 0 and det // 64 < (1 << 32):
            add(a, b, c, rng.randrange(65536), det // 64)
            add(a, b, c, rng.randrange(65536), (det - 1) // 64)
    add(64, 0, 1, 7, 1)
    add(65, 0, 1, 7, 1)

    # s = 0, negative and zero determinants
    for value in (0, 1, 5000, top):
        add(value, value, value, 256, 0)
    for _ in range(30):
        a = rng.randrange(top + 1)
        c = rng.randrange(top + 1)
        b = min(top, int((a * c) ** 0.5) + rng.randrange(1, 1000))
        add(a, rng.choice([b, -b]), c, rng.randrange(65536), 0)
    add(top, -(1 << 21), top, 65535, 0)

    # VREF at both ends, weights of both signs, both division branches
    for vref in (0, 65535):
        for _ in range(40):
            v1 = rng.randrange(1, top + 1)
            v2 = rng.randrange(1, top + 1)
            b = int(rng.uniform(-0.999, 0.999) * (v1 * v2) ** 0.5)
            add(v1, b, v2, vref, 0)
    add(top, 0, top, 65535, 0)
    add(top, 0, top, 0, 0)
    add(top, top - 1, top, 65535, 0)
    add(1, 0, top, 1, 0)
    add(top, 0, 1, 65535, 0)
    add(2, 1, 1, 65535, 0)
    add(top, top // 2 + 1, top // 2, 1, 0)
    return cases


def write_invert(path, rng):
    cases = inversion_cases(rng)
    with open(path, "w") as out:
        for index, (a, b, c, vref, det_floor) in enumerate(cases):
            if index % 100 == 50:
                # a reset in a random cycle of the computation
                out.write(f"A {a:x} {b & 0x3FFFFF:x} {c:x} {vref:x} {det_floor:x} 0 0 0 {rng.randrange(1, 33)}\n")
            w1, w2, hit = rcb_model.invert(a, c, b, vref, det_floor)
            assert -2048 <= w1 <= 2048 and -2048 <= w2 <= 2048 and abs(w1) + abs(w2) <= 2048 + 2
            gap = rng.choice([0, 0, 1, 4])
            out.write(f"I {a:x} {b & 0x3FFFFF:x} {c:x} {vref:x} {det_floor:x} "
                      f"{w1 & 0x1FFF:x} {w2 & 0x1FFF:x} {int(hit)} {gap}\n")
        out.write("X\n")
    return len(cases)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--invert")
    options = parser.parse_args()
    rng = random.Random(options.seed * 10 + options.lanes)
    segments = write_estimate(options.estimate, rng, options.lanes)
    print(f"{options.estimate}: {segments} segments")
    if options.invert:
        cases = write_invert(options.invert, rng)
        print(f"{options.invert}: {cases} cases")


if __name__ == "__main__":
    main()
